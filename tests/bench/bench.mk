# Bench targets of the frozen testbench

BENCH_DIR := build/bench
BENCH_JOBS ?= 3

.PHONY: bench-trace bench-trace-bad bench-mutants bench-mutants-bad

# Workload run against its result trace
bench-trace:
	bash tests/bench/build.sh rtl $(BENCH_DIR)/trace $(BENCH_JOBS)
	$(BENCH_DIR)/trace/obj/Valcove_fpe_tb +test=workload +period_ns=10 > $(BENCH_DIR)/trace/workload.log 2>&1; \
	  grep -E "ERROR|trace" $(BENCH_DIR)/trace/workload.log; grep -v "^- " $(BENCH_DIR)/trace/workload.log | tail -n 1 | grep -qx "BENCH PASS"

# The workload run on a trace with one byte moved by one cycle must fail on that byte
bench-trace-bad:
	bash tests/bench/build.sh rtl $(BENCH_DIR)/trace $(BENCH_JOBS)
	@log=$(BENCH_DIR)/trace/workload_moved.log; \
	  $(BENCH_DIR)/trace/obj/Valcove_fpe_tb +test=workload +trace_case=workload_trace_moved +period_ns=10 > $$log 2>&1; \
	  grep -E "ERROR|BENCH" $$log; \
	  if grep -v "^- " $$log | tail -n 1 | grep -qx "BENCH PASS"; then echo "bench-trace-bad: the run passed on the moved trace"; exit 1; fi; \
	  expected=$$(cat tests/cases/workload_trace_moved/expected.txt); \
	  [ -n "$$expected" ] || { echo "bench-trace-bad: tests/cases/workload_trace_moved/expected.txt is empty"; exit 1; }; \
	  grep -qF "ERROR workload: $$expected" $$log \
	    || { echo "bench-trace-bad: the run did not fail on the moved byte ($$expected)"; exit 1; }; \
	  echo "bench-trace-bad: the run failed on the moved byte, as it must"

# Hand-written mutants of the clock gating faults, each against the run that must catch it
BENCH_MUTANTS_AT_ONCE ?= 2
BENCH_MUTANT_JOBS ?= 1

bench-mutants:
	bash tests/bench/mutants.sh -m $(BENCH_MUTANTS_AT_ONCE) -j $(BENCH_MUTANT_JOBS) -o $(BENCH_DIR)/mutants

# A mutant that changes nothing must survive and a text that the file lacks must fail, so the
# check fails
bench-mutants-bad:
	@mkdir -p $(BENCH_DIR)
	bash tests/bench/mutants.sh -l tests/cases/bench_mutants_equivalent/mutants.txt -m $(BENCH_MUTANTS_AT_ONCE) \
	  -j $(BENCH_MUTANT_JOBS) -o $(BENCH_DIR)/mutants_bad > $(BENCH_DIR)/mutants_bad.log 2>&1; \
	  status=$$?; cat $(BENCH_DIR)/mutants_bad.log; \
	  if [ $$status -ne 1 ]; then echo "bench-mutants-bad: the check gave status $$status, not a failure"; exit 1; fi
	@grep -q "^bench-mutants: SURVIVED framer_start_one_cycle_late:" $(BENCH_DIR)/mutants_bad.log \
	  || { echo "bench-mutants-bad: the mutant that changes nothing was not reported as a survivor"; exit 1; }
	@grep -q "^bench-mutants: FAIL absent_text: not applied" $(BENCH_DIR)/mutants_bad.log \
	  || { echo "bench-mutants-bad: the text that the file lacks was not reported as not applied"; exit 1; }
	@echo "bench-mutants-bad: the check failed on the survivor and on the text not found, as it must"
