# Drop counter and ID runs

DROP_DIR := build/drop
DROP_PRELOADED := drop_segments drop_sweeps drop_both drop_read drop_resets
DROP_RUNS := $(foreach test,$(DROP_PRELOADED),"+test=$(test) +preload") "+test=chip_id"
DROP_JOBS ?= 4

.PHONY: drop-bench drop-bench-bad drop-full-count drop-gates drop-gates-final drop-gates-bad \
        drop-mutants drop-mutants-bad

# Preloaded runs on the RTL, the counters a few below 0xFFFF
drop-bench:
	bash tests/drop/bench.sh -p -j $(DROP_JOBS) -o $(DROP_DIR)/bench_preload $(DROP_RUNS)

# Register file without the saturation and with release 1.1's ID
DROP_BAD_EDITS := tests/cases/drop_bench_bad/edits.txt
DROP_BAD_REG_FILE := $(DROP_DIR)/bad/reg_file.sv

$(DROP_BAD_REG_FILE): rtl/reg_file.sv $(DROP_BAD_EDITS) tests/drop/edit.py
	$(PYTHON) tests/drop/edit.py $(DROP_BAD_EDITS) --source rtl/reg_file.sv --target $@

# The same runs on it must each fail, the ID run on ID and the others on DROP_COUNT
drop-bench-bad: $(DROP_BAD_REG_FILE)
	bash tests/drop/bench.sh -p -x -r $(DROP_BAD_REG_FILE) -j $(DROP_JOBS) -o $(DROP_DIR)/bench_bad $(DROP_RUNS)

# Each field from 0 past 0xFFFF with real events alone, outside CI
drop-full-count:
	bash tests/drop/bench.sh -j 1 -o $(DROP_DIR)/bench +test=drop_full

# Preloaded runs on the flow's synthesis, or on any netlist given as DROP_NETLIST
DROP_NETLIST ?= $(RESULTS)/1_2_yosys.v
DROP_GATES ?= $(DROP_DIR)/gates/synth

drop-gates:
	bash tests/drop/gates.sh -j $(DROP_JOBS) -o $(DROP_GATES) $(DROP_NETLIST) $(DROP_RUNS)

# Preloaded runs on the final netlist
DROP_FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v

drop-gates-final:
	bash tests/drop/gates.sh -j $(DROP_JOBS) -o $(DROP_DIR)/gates/final $(DROP_FINAL_NETLIST) $(DROP_RUNS)

# The flow's synthesis of the bad register file must take the preload and then fail at the
# limit in every preloaded run
DROP_BAD_VARIANT := drop_bad
DROP_BAD_SYNTH := $(BUILD)/results/ihp-sg13g2/alcove_fpe/$(DROP_BAD_VARIANT)/1_2_yosys.v
DROP_BAD_FILES = $$($(PYTHON) -c "import json, sys; print(' '.join('$(CURDIR)/' + (sys.argv[2] if name == 'rtl/reg_file.sv' else name) for name in json.load(open(sys.argv[1]))['files']))" design.json $(DROP_BAD_REG_FILE))

$(DROP_BAD_SYNTH): $(DROP_BAD_REG_FILE) design.json flow/config.mk $(wildcard rtl/*.sv)
	rm -rf $(foreach folder,results logs reports objects,$(BUILD)/$(folder)/ihp-sg13g2/alcove_fpe/$(DROP_BAD_VARIANT))
	$(ORFS) FLOW_VARIANT=$(DROP_BAD_VARIANT) NUM_CORES=$(DROP_JOBS) VERILOG_FILES="$(DROP_BAD_FILES)" synth

drop-gates-bad: $(DROP_BAD_SYNTH)
	bash tests/drop/gates.sh -w -j $(DROP_JOBS) -o $(DROP_DIR)/gates/bad $(DROP_BAD_SYNTH) \
	  $(foreach test,$(DROP_PRELOADED),"+test=$(test) +preload")

# Hand-written mutants of the saturation and the ID, outside CI, each of which must fail a run
DROP_MUTANTS_AT_ONCE ?= 2
DROP_MUTANT_JOBS ?= 2

drop-mutants:
	bash tests/drop/mutants.sh -m $(DROP_MUTANTS_AT_ONCE) -j $(DROP_MUTANT_JOBS) -o $(DROP_DIR)/mutants $(DROP_RUNS)

# A rewrite that changes nothing must survive and a text that the file lacks must fail as not
# applied, so the check must fail with both reported and no mutant caught
drop-mutants-bad:
	@mkdir -p $(DROP_DIR)
	bash tests/drop/mutants.sh -l tests/cases/drop_mutants_equivalent/mutants.txt -m $(DROP_MUTANTS_AT_ONCE) \
	  -j $(DROP_MUTANT_JOBS) -o $(DROP_DIR)/mutants_bad $(DROP_RUNS) > $(DROP_DIR)/mutants_bad.log 2>&1; \
	  status=$$?; cat $(DROP_DIR)/mutants_bad.log; \
	  if [ $$status -ne 1 ]; then echo "drop-mutants-bad: the check gave status $$status, not a failure"; exit 1; fi
	@grep -q "^drop-mutants: SURVIVED segment_limit_decimal:" $(DROP_DIR)/mutants_bad.log \
	  || { echo "drop-mutants-bad: the rewrite that changes nothing was not reported as a survivor"; exit 1; }
	@grep -q "^drop-mutants: FAIL absent_text: not applied" $(DROP_DIR)/mutants_bad.log \
	  || { echo "drop-mutants-bad: the text that the file lacks was not reported as not applied"; exit 1; }
	@if grep -q "^drop-mutants: CAUGHT" $(DROP_DIR)/mutants_bad.log; then \
	  echo "drop-mutants-bad: a mutant was caught where none must be"; exit 1; fi
	@echo "drop-mutants-bad: the check failed on the survivor and on the text not found, as it must"
