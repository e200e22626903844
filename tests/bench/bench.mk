# Bench targets of the frozen testbench

BENCH_DIR := build/bench

.PHONY: bench-trace bench-trace-bad

# Workload run against its result trace
bench-trace:
	BUILD_DIR=$(BENCH_DIR)/trace bash tests/bench/run.sh +test=workload

# The workload run on a trace with one byte moved by one cycle must fail on that byte
bench-trace-bad:
	@mkdir -p $(BENCH_DIR)/trace
	BUILD_DIR=$(BENCH_DIR)/trace bash tests/bench/run.sh "+test=workload +trace_case=workload_trace_moved"; \
	  if [ $$? -eq 0 ]; then echo "bench-trace-bad: the run passed on the moved trace"; exit 1; fi
	@log=$(BENCH_DIR)/trace/_test-workload__trace_case-workload_trace_moved.log; \
	  expected=$$(cat tests/cases/workload_trace_moved/expected.txt); \
	  [ -n "$$expected" ] || { echo "bench-trace-bad: tests/cases/workload_trace_moved/expected.txt is empty"; exit 1; }; \
	  grep -qF "ERROR workload: $$expected" $$log \
	    || { echo "bench-trace-bad: the run did not fail on the moved byte ($$expected)"; exit 1; }; \
	  echo "bench-trace-bad: the run failed on the moved byte, as it must"
