# Revision 1.2: the patched copy, its synthesis and its own bench runs

ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_INPUTS := design.json eco/design_json.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py) \
               $(shell find tests/cases -type f)
ECO1_CORES ?= 4

.PHONY: eco-sources eco-synth eco-synth-count eco-synth-count-bad eco-bench eco-bench-bad \
        eco-full-count eco-gates eco-gates-release eco-mutants eco-mutants-bad

# Copy of the sources with the patch applied, and its design description
eco-sources: $(ECO1_DIR)/design.json

$(ECO1_DIR)/design.json: $(ECO1_PATCH) $(ECO1_INPUTS)
	rm -rf $(ECO1_SOURCE) $@
	mkdir -p $(ECO1_SOURCE)/tests
	cp -r rtl tb model $(ECO1_SOURCE)/
	cp -r tests/cases $(ECO1_SOURCE)/tests/
	rm -rf $(ECO1_SOURCE)/model/__pycache__
	patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE) -i $(CURDIR)/$(ECO1_PATCH)
	$(PYTHON) eco/design_json.py design.json $(ECO1_SOURCE) $@

# The flow's own synthesis of the copy, the equivalence reference of revision 1.2
ECO1_SYNTH_VARIANT := eco1_synth
ECO1_SYNTH := $(BUILD)/results/ihp-sg13g2/alcove_fpe/$(ECO1_SYNTH_VARIANT)/1_2_yosys.v
ECO1_FILES = $$($(PYTHON) -c "import json, sys; print(' '.join('$(CURDIR)/' + name for name in json.load(open(sys.argv[1]))['files']))" $(ECO1_DIR)/design.json)

eco-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_DIR)/design.json flow/config.mk
	rm -rf $(foreach folder,results logs reports objects,$(BUILD)/$(folder)/ihp-sg13g2/alcove_fpe/$(ECO1_SYNTH_VARIANT))
	$(ORFS) FLOW_VARIANT=$(ECO1_SYNTH_VARIANT) NUM_CORES=$(ECO1_CORES) VERILOG_FILES="$(ECO1_FILES)" synth

# Cells of the copy's synthesis against release 1.1's, and against a netlist far off, which must fail
RELEASE_SYNTH ?= $(RESULTS)/1_2_yosys.v
RELEASE_FINAL ?= $(ECO_RESULTS)/6_final.v

eco-synth-count:
	$(PYTHON) eco/cell_count.py $(RELEASE_SYNTH) $(ECO1_SYNTH)

eco-synth-count-bad:
	@if $(PYTHON) eco/cell_count.py $(RELEASE_FINAL) $(ECO1_SYNTH); then \
	  echo "cell_count.py passed a netlist far from the synthesis"; exit 1; fi; \
	echo "cell_count.py refused a netlist far from the synthesis, as it must"

# Drop counter runs on the patched RTL, preloaded a few counts below 0xFFFF
ECO1_PRELOADED := drop_segments drop_sweeps drop_both drop_read drop_resets
ECO1_RUNS := $(foreach test,$(ECO1_PRELOADED),"+test=$(test) +preload") "+test=chip_id"
ECO1_JOBS ?= 4

eco-bench: $(ECO1_DIR)/design.json
	bash eco/bench.sh -p -j $(ECO1_JOBS) -o $(ECO1_DIR)/bench_preload $(ECO1_RUNS)

# The same runs with release 1.1's register file must each fail, the ID run on ID and the
# others on DROP_COUNT
eco-bench-bad: $(ECO1_DIR)/design.json
	bash eco/bench.sh -p -x -r rtl/reg_file.sv -j $(ECO1_JOBS) -o $(ECO1_DIR)/bench_bad $(ECO1_RUNS)

# Hand-written mutants of the saturation and the ID against the same runs, outside CI: each must
# fail a run. The bad list holds a rewrite that changes nothing, which must survive, and a text
# that the file lacks, which must fail as not applied.
ECO1_MUTANTS_AT_ONCE ?= 2

eco-mutants: $(ECO1_DIR)/design.json
	bash eco/mutants.sh -m $(ECO1_MUTANTS_AT_ONCE) -j $(ECO1_JOBS) -o $(ECO1_DIR)/mutants $(ECO1_RUNS)

eco-mutants-bad: $(ECO1_DIR)/design.json
	bash eco/mutants.sh -l tests/cases/eco_mutants_equivalent/mutants.txt -m $(ECO1_MUTANTS_AT_ONCE) \
	  -j $(ECO1_JOBS) -o $(ECO1_DIR)/mutants_bad $(ECO1_RUNS) > $(ECO1_DIR)/mutants_bad.log 2>&1; \
	  status=$$?; cat $(ECO1_DIR)/mutants_bad.log; \
	  if [ $$status -ne 1 ]; then echo "eco-mutants-bad: the check gave status $$status, not a failure"; exit 1; fi
	@grep -q "^eco-mutants: SURVIVED segment_limit_decimal:" $(ECO1_DIR)/mutants_bad.log \
	  || { echo "eco-mutants-bad: the rewrite that changes nothing was not reported as a survivor"; exit 1; }
	@grep -q "^eco-mutants: FAIL absent_text: not applied" $(ECO1_DIR)/mutants_bad.log \
	  || { echo "eco-mutants-bad: the text that the file lacks was not reported as not applied"; exit 1; }
	@if grep -q "^eco-mutants: CAUGHT" $(ECO1_DIR)/mutants_bad.log; then \
	  echo "eco-mutants-bad: a mutant was caught where none must be"; exit 1; fi
	@echo "eco-mutants-bad: the check failed on the survivor and on the text not found, as it must"

# Each field from 0 past 0xFFFF with real events alone, outside CI
eco-full-count: $(ECO1_DIR)/design.json
	bash eco/bench.sh -j 1 -o $(ECO1_DIR)/bench +test=drop_full

# The preloaded runs on a netlist, outside the sign-off command, by default the synthesis of the
# copy. Release 1.1's two netlists must take the preload and then fail at the limit.
ECO1_NETLIST ?= $(ECO1_SYNTH)
ECO1_GATES ?= $(ECO1_DIR)/gates/eco1_synth

eco-gates: $(ECO1_DIR)/design.json
	bash eco/gates.sh -j $(ECO1_JOBS) -o $(ECO1_GATES) $(ECO1_NETLIST) $(ECO1_RUNS)

eco-gates-release: $(ECO1_DIR)/design.json
	bash eco/gates.sh -w -j $(ECO1_JOBS) -o $(ECO1_DIR)/gates/release_synth $(RELEASE_SYNTH) \
	  $(foreach test,$(ECO1_PRELOADED),"+test=$(test) +preload")
	bash eco/gates.sh -w -j $(ECO1_JOBS) -o $(ECO1_DIR)/gates/release_final $(RELEASE_FINAL) \
	  $(foreach test,$(ECO1_PRELOADED),"+test=$(test) +preload")
