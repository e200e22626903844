# alcove-fpe build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
PYTHON ?= python3

BUILD := $(CURDIR)/build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/alcove_fpe/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/alcove_fpe/base
CHECKS := $(BUILD)/checks
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(BUILD) NUM_CORES=$(NUM_CORES)
OPENROAD_PYTHON := openroad -python -no_splash -exit

export TMPDIR := /tmp

PLACED_ODB ?= $(RESULTS)/3_place.odb

.PHONY: ci synth floorplan place cts route finish ci-flow ci-global-place ci-flow-checks \
        check-floorplan check-floorplan-bad scan-capture layout-image layout-image-final clean-flow eco \
        signoff final-checks release power-record cts-report \
        clock-slew clock-slew-bad gate-place-bad gate-place-synthetic

# Test command: model, bench with mutants, own checks, flow through global placement and its checks
ci:
	bash scripts/ci.sh

# Flow stages, each restarted from the database that the stage before it saved
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# Timing ECO on the routed design, as a flow variant with its own final report and GDS
ECO_RESULTS := $(BUILD)/results/ihp-sg13g2/alcove_fpe/eco

eco:
	$(ORFS) finish
	$(MAKE) $(ECO_RESULTS)/6_final.gds

# The router's result follows its thread count: run eco-3 used 6
ECO_CORES ?= 6

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco.tcl flow/eco_clock_slew.tcl flow/clock_tree.tcl \
  flow/clock_balance.tcl
	mkdir -p $(ECO_RESULTS)
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=eco_route ECO_ODB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

# The hold repair on the extracted parasitics of the ECO's result (flow/eco_hold.tcl) writes
# 6_1_fill.odb again, and the report and GDS follow from it
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb flow/eco_hold.tcl
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) do-6_report do-gds
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl \
	  RUN_LOG_NAME_STEM=eco_hold ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef
	$(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ECO_CORES) do-6_report do-gds

# Sign-off: the flow to GDS, its timing ECO and hand-off set, the signoff command and the own
# checks. The run records its figures in runs/signoff.csv, which is committed after it, and each
# stage's wall time in SIGNOFF_OUT.times.
SIGNOFF_JOBS ?= 12

signoff:
	SIGNOFF_JOBS=$(SIGNOFF_JOBS) bash scripts/signoff_run.sh

# Own checks alone on the final layout
final-checks:
	bash scripts/final_checks.sh

# The release bars on the layout that make signoff built: nothing may be open. Over 10,000 cells
# the signoff command leaves the kit's extra DRC rules out here; make signoff runs them.
RELEASE_OUT ?= build/signoff-release/alcove_fpe

release:
	mkdir -p $(dir $(RELEASE_OUT))
	signoff run signoff/alcove_fpe.toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT) \
	  > $(RELEASE_OUT).log 2>&1; status=$$?; tail -n 60 $(RELEASE_OUT).log; exit $$status

# Power by unit and plan group on a signed-off layout, with the register activity of the RTL
# workload run and the estimate for the planned clock gates. Run power-1 used release 1.2's
# layout from run clean-10.
POWER_SIGNOFF ?= build/signoff/alcove_fpe
POWER_NETLIST ?= $(ECO_RESULTS)/6_final.v
POWER_DIR := build/power
POWER_GATES ?= 85
# clock gates in the netlist: 6 unit, 79 bank and the 14 of the SRAM wrappers
POWER_GATES_BUILT ?= 99

power-record:
	bash scripts/power_activity.sh $(POWER_NETLIST) $(POWER_DIR)
	python3 scripts/power_units.py --signoff $(POWER_SIGNOFF) --netlist $(POWER_NETLIST) \
	  --activity $(POWER_DIR)/activity.tsv --plan scripts/power_plan.tsv --busy $(POWER_DIR)/busy.txt \
	  --window-cycles $$(awk '/latency [0-9]+ cycles/ { sum += $$(NF - 1) } END { print sum + 0 }' \
	    $(POWER_DIR)/workload.log) --gates $(POWER_GATES) > $(POWER_DIR)/units.txt; \
	  status=$$?; cat $(POWER_DIR)/units.txt; exit $$status
	python3 scripts/gate_open.py $(POWER_SIGNOFF)/activity/activity.tcl --expect $(POWER_GATES_BUILT) \
	  > $(POWER_DIR)/gates.txt; status=$$?; cat $(POWER_DIR)/gates.txt; exit $$status

# Flow through global placement, held to constraints, macros and supplies
ci-flow:
	$(MAKE) --no-print-directory ci-global-place
	$(MAKE) --no-print-directory ci-flow-checks

# CI runs these two apart, so that detailed placement can start beside the checks
ci-global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

ci-flow-checks:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_grid.tcl RUN_LOG_NAME_STEM=ci_grid CI_ODB=$(RESULTS)/2_floorplan.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_check.tcl RUN_LOG_NAME_STEM=ci_check CI_ODB=$(RESULTS)/3_3_place_gp.odb

# Clock tree report on a database after the tree, one OpenSTA session a corner
CTS_REPORT_ODB ?= $(RESULTS)/4_cts.odb
CTS_REPORT_DIR ?= $(BUILD)/cts_report
CTS_REPORT_CORNERS ?= slow typ fast

cts-report:
	@mkdir -p $(CTS_REPORT_DIR)
	@for corner in $(CTS_REPORT_CORNERS); do \
	  echo "cts-report: $(CTS_REPORT_ODB) at $$corner"; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cts_report.tcl RUN_LOG_NAME_STEM=cts_report_$$corner \
	    CTS_REPORT_ODB=$(abspath $(CTS_REPORT_ODB)) CTS_REPORT_CORNER=$$corner \
	    > $(CTS_REPORT_DIR)/$$corner.log 2>&1 || { tail -n 20 $(CTS_REPORT_DIR)/$$corner.log; exit 1; }; \
	  grep -q '^cts report: done' $(CTS_REPORT_DIR)/$$corner.log || { echo "cts-report: $$corner did not finish"; exit 1; }; \
	  sed -n '/^cts report: /,$$p' $(CTS_REPORT_DIR)/$$corner.log | grep -v '^\[WARNING STA-1212\]'; \
	done

# Clock slew at every clock tree pin of the final layout, each mode and corner in its own session
CLOCK_SLEW_ODB ?= $(ECO_RESULTS)/6_final.odb
CLOCK_SLEW_BAD := $(CHECKS)/clock_slew_bad

clock-slew:
	bash scripts/clock_slew_check.sh $(CLOCK_SLEW_ODB)

# The same check on a copy with one leaf buffer of the register tree downsized to sg13g2_buf_1,
# read with the original's parasitics, since the nets are the same
clock-slew-bad:
	@mkdir -p $(CLOCK_SLEW_BAD)
	CASE_IN=$(CLOCK_SLEW_ODB) CASE_OUT=$(CLOCK_SLEW_BAD)/6_final.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/clock_slew_bad/downsize.tcl
	for spef in 6_final.spef 6_final_slow.spef 6_final_fast.spef; do \
	  ln -sf $(abspath $(dir $(CLOCK_SLEW_ODB)))/$$spef $(CLOCK_SLEW_BAD)/$$spef; done
	CLOCK_SLEW_OUT=$(CLOCK_SLEW_BAD)/check bash scripts/clock_slew_check.sh $(CLOCK_SLEW_BAD)/6_final.odb \
	  > $(CLOCK_SLEW_BAD)/check.log 2>&1; status=$$?; cat $(CLOCK_SLEW_BAD)/check.log; \
	  if [ $$status -eq 0 ]; then echo "clock-slew-bad: the check passed a downsized leaf"; exit 1; fi
	@leaf=$$(cat $(CLOCK_SLEW_BAD)/6_final.odb.leaf); \
	  grep -q "^  $$leaf/X " $(CLOCK_SLEW_BAD)/check.log || { echo "clock-slew-bad: $$leaf/X is not among the failing pins"; exit 1; }; \
	  echo "clock-slew-bad: caught the downsized leaf $$leaf"

# Gate placement on a globally placed database whose RTL, as the hook is told, has a u_cg_ gate
# that the design lacks: the hook must stop
GATE_PLACE_ODB ?= $(RESULTS)/3_3_place_gp.odb

gate-place-bad:
	@mkdir -p $(CHECKS)
	CASE_IN=$(GATE_PLACE_ODB) FLOW_DIR_PROJECT=$(CURDIR)/flow \
	  GATE_PLACE_SOURCES=$(CURDIR)/tests/cases/gate_place_bad/gated_unit.sv \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/gate_place_bad/run.tcl \
	  > $(CHECKS)/gate_place_bad.log 2>&1; status=$$?; cat $(CHECKS)/gate_place_bad.log; \
	  if [ $$status -eq 0 ]; then echo "gate-place-bad: the hook passed a design without its gates"; exit 1; fi
	@grep -q "found 0 unit gates and 0 bank gates" $(CHECKS)/gate_place_bad.log && \
	  grep -q "RTL instantiates 1 u_cg_ clock gates" $(CHECKS)/gate_place_bad.log && \
	  echo "gate-place-bad: the hook stopped on the missing gate"

# Gate placement on the same database with two synthetic unit gates and a bank gate added far
# from their flops: the hook must find and move all three
gate-place-synthetic:
	@mkdir -p $(CHECKS)
	CASE_IN=$(GATE_PLACE_ODB) CASE_OUT=$(CHECKS)/gate_place_synthetic.odb \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/gate_place_synthetic/add_gates.tcl
	CASE_IN=$(CHECKS)/gate_place_synthetic.odb FLOW_DIR_PROJECT=$(CURDIR)/flow \
	  GATE_PLACE_SOURCES=$(CURDIR)/tests/cases/gate_place_bad/gated_unit.sv \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/gate_place_bad/run.tcl \
	  > $(CHECKS)/gate_place_synthetic.log 2>&1 || { cat $(CHECKS)/gate_place_synthetic.log; exit 1; }
	@cat $(CHECKS)/gate_place_synthetic.log
	@grep -q "found 2 unit gates and 1 bank gates" $(CHECKS)/gate_place_synthetic.log && \
	  grep -q "moved 3 of 3 gates" $(CHECKS)/gate_place_synthetic.log && \
	  echo "gate-place-synthetic: every gate found and moved"

# Floorplan and scan targets on the placed design
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(PLACED_ODB) --config flow/config.mk

# The same check on a placed design with a swapped pad, a turned macro and a routing layer too high
check-floorplan-bad:
	@mkdir -p $(CHECKS)
	CASE_IN=$(PLACED_ODB) CASE_OUT=$(CHECKS)/floorplan_bad.odb \
	  openroad -no_splash -no_init -exit tests/cases/floorplan_bad/break.tcl
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --odb $(CHECKS)/floorplan_bad.odb \
	  --config tests/cases/floorplan_bad/config.mk > $(CHECKS)/floorplan_bad.log; \
	  status=$$?; cat $(CHECKS)/floorplan_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@while read -r item; do \
	  grep -q "^FAIL $$item:" $(CHECKS)/floorplan_bad.log || { echo "$$item was not caught"; exit 1; }; \
	  echo "caught $$item"; \
	done < tests/cases/floorplan_bad/expected.txt

# Scan capture, macro input test points and test-mode exit on the placed netlist, each also on
# its bad input. The chain list comes from the database's folder unless PLACED_CHAINS is given.
CAPTURE_DIR := $(CURDIR)/build/dft/capture
PLACED_CHAINS ?= $(dir $(PLACED_ODB))scan_chains.txt

scan-capture:
	@mkdir -p $(CAPTURE_DIR)
	echo "read_db $(PLACED_ODB); write_verilog $(CAPTURE_DIR)/placed.v" > $(CAPTURE_DIR)/write_verilog.tcl
	openroad -no_splash -no_init -exit $(CAPTURE_DIR)/write_verilog.tcl > $(CAPTURE_DIR)/write_verilog.log 2>&1
	SCAN_CAPTURE_BUILD=$(CAPTURE_DIR) bash tests/scan/capture.sh $(CAPTURE_DIR)/placed.v $(PLACED_CHAINS)

# Small picture of the placed design
IHP_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
IMAGE_LEFS := $(IHP_LEF)/sg13g2_tech.lef $(IHP_LEF)/sg13g2_stdcell.lef $(IHP_LEF)/sg13g2_io.lef \
              $(IHP_LEF)/bondpad_70x70.lef \
              $(foreach size,1024x64 512x32 512x64 256x64,$(SRAM_LEF)/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

IMAGE_STAGE ?= place
IMAGE_ODB ?= $(RESULTS)/3_place.odb
IMAGE_LAYERS ?= TopMetal Metal5 OUTLINE PLACEMENT

layout-image:
	@mkdir -p $(CHECKS)
	echo "read_db $(IMAGE_ODB); write_def $(CHECKS)/alcove_fpe_$(IMAGE_STAGE).def" > $(CHECKS)/write_def.tcl
	openroad -no_splash -no_init -exit $(CHECKS)/write_def.tcl
	CASE_IN=$(IMAGE_ODB) CASE_OUT=$(CHECKS)/gates_$(IMAGE_STAGE).txt \
	  openroad -no_splash -no_init -exit flow/gate_marks.tcl
	klayout -zz -rd design=$(CHECKS)/alcove_fpe_$(IMAGE_STAGE).def -rd png=$(BUILD)/alcove_fpe_$(IMAGE_STAGE).png \
	  -rd width=800 -rd lefs="$(IMAGE_LEFS)" -rd layers="$(IMAGE_LAYERS)" \
	  -rd marks=$(CHECKS)/gates_$(IMAGE_STAGE).txt -r flow/layout_image.py

# Small picture of the final layout
layout-image-final:
	$(MAKE) layout-image IMAGE_STAGE=final IMAGE_ODB=$(ECO_RESULTS)/6_final.odb \
	  IMAGE_LAYERS="TopMetal Metal4 Metal3"

clean-flow:
	rm -rf $(BUILD)

# Any other flow target, such as orfs-clean_floorplan
orfs-%:
	$(ORFS) $*

# Hand-off set from the ECO's final database
FINAL_RESULTS := $(ECO_RESULTS)
include flow/finish.mk

# Own drop counter runs and bench checks on bad inputs
include tests/drop/drop.mk
include tests/bench/bench.mk
