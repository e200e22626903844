# Revision 1.2: metal-only ECO of the register file on release 1.1's database

ECO1_START ?= $(START_ODB)
ECO1_RESULTS := $(BUILD)/results/ihp-sg13g2/alcove_fpe/eco1
ECO1_WORK := $(BUILD)/eco1
ECO1_HANDOFF := $(BUILD)/handoff-1.2
ECO1_SCRIPTS := $(CURDIR)/flow/eco1
ECO1_PYTHON := $(ECO1_SCRIPTS)/logic.py $(ECO1_SCRIPTS)/plan.py $(ECO1_SCRIPTS)/defwires.py

# The scratch router's result follows its thread count: run eco1-1 used 4
ECO1_CORES ?= 4
ECO1_ROUTE_ITERATIONS ?= 8

ECO1_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_ENV = ECO1_START=$(ECO1_START) ECO1_OUT=$(ECO1_WORK) ECO1_CORES=$(ECO1_CORES) \
  ECO1_TECH_LEF=$(IHP_LEF)/sg13g2_tech.lef ECO1_LIBERTY=$(ECO1_LIBERTY) \
  ECO1_LEFS="$(IMAGE_LEFS)" FLOW_DIR_PROJECT=$(CURDIR)/flow \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1

.PHONY: eco1 eco1-layout eco1-handoff

eco1: eco1-layout eco1-handoff

eco1-layout: $(ECO1_RESULTS)/6_final.gds

# Map the change onto spares and reconnect them
$(ECO1_WORK)/patched.odb: $(ECO_START_OK) $(ECO1_SCRIPTS)/patch.py $(ECO1_SCRIPTS)/verify.py $(ECO1_PYTHON)
	@mkdir -p $(ECO1_WORK)
	$(ECO1_ENV) $(OPENROAD_PYTHON) $(ECO1_SCRIPTS)/patch.py 2>&1 | tee $(ECO1_WORK)/patch.log
	@grep -q "nets changed" $(ECO1_WORK)/patch.log
	$(OPENROAD_PYTHON) $(ECO1_SCRIPTS)/verify.py --start $(ECO1_START) --patched $@ \
	  --liberty $(ECO1_LIBERTY) 2>&1 | tee $(ECO1_WORK)/verify.log
	@grep -q "every item passed" $(ECO1_WORK)/verify.log || { rm -f $@; exit 1; }

# The same simulation on a patched database with one bit left out of an all-ones term
.PHONY: eco1-verify-bad

eco1-verify-bad: $(ECO1_WORK)/patched.odb
	CASE_IN=$< CASE_OUT=$(ECO1_WORK)/rewired.odb \
	  openroad -no_splash -no_init -exit tests/cases/eco1_verify_bad/rewire.tcl
	$(OPENROAD_PYTHON) $(ECO1_SCRIPTS)/verify.py --start $(ECO1_START) --patched $(ECO1_WORK)/rewired.odb \
	  --liberty $(ECO1_LIBERTY) > $(ECO1_WORK)/rewired.log 2>&1; status=$$?; cat $(ECO1_WORK)/rewired.log; \
	  if [ $$status -eq 0 ]; then echo "eco1-verify-bad: the simulation passed a wrong counter"; exit 1; fi
	@sed -n 's/^verify: FAIL \([a-z_]*\):.*/\1/p' $(ECO1_WORK)/rewired.log | sort | diff tests/cases/eco1_verify_bad/expected.txt - \
	  || { echo "eco1-verify-bad: other items failed than tests/cases/eco1_verify_bad/expected.txt"; exit 1; }
	@echo "eco1-verify-bad: the simulation failed on the segment counter alone"

# Global routes of the whole patched design
$(ECO1_WORK)/all.guide: $(ECO1_WORK)/patched.odb $(ECO1_SCRIPTS)/guides.tcl
	$(ECO1_ENV) ECO1_PATCHED=$< ECO1_GUIDES=$@ openroad -no_splash -exit $(ECO1_SCRIPTS)/guides.tcl \
	  > $(ECO1_WORK)/guides.log 2>&1

# Scratch DEF with every untouched net held as special wiring
$(ECO1_WORK)/scratch_in.def: $(ECO1_WORK)/all.guide $(ECO1_SCRIPTS)/hold_nets.py
	$(PYTHON) $(ECO1_SCRIPTS)/hold_nets.py $(IHP_LEF)/sg13g2_tech.lef $(ECO1_WORK)/patched.def \
	  $(ECO1_WORK)/changed_nets.txt $@ $< $(ECO1_WORK)/changed.guide

# Route the changed nets alone
# The scratch router's checker takes the held nets' boxes one by one, so it can report a
# spacing that the merged wires of the real design do not have. The routing and DRC checks
# of sign-off judge the spliced result.
$(ECO1_WORK)/scratch_out.def: $(ECO1_WORK)/scratch_in.def $(ECO1_SCRIPTS)/scratch_route.tcl
	$(ECO1_ENV) ECO1_SCRATCH_IN=$< ECO1_SCRATCH_OUT=$@ ECO1_GUIDES=$(ECO1_WORK)/changed.guide \
	  ECO1_ROUTE_ITERATIONS=$(ECO1_ROUTE_ITERATIONS) \
	  openroad -no_splash -exit $(ECO1_SCRIPTS)/scratch_route.tcl > $(ECO1_WORK)/scratch.log 2>&1
	@grep "Number of violations" $(ECO1_WORK)/scratch.log | tail -n 1
	@grep -A2 "violation type" $(ECO1_WORK)/scratch_drc.rpt || true

# Splice the new wiring into the patched design and read it back
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_WORK)/scratch_out.def $(ECO1_SCRIPTS)/splice.py $(ECO1_SCRIPTS)/final_db.tcl
	$(PYTHON) $(ECO1_SCRIPTS)/splice.py $(ECO1_WORK)/patched.def $< $(ECO1_WORK)/changed_nets.txt \
	  $(ECO1_WORK)/start.def $(ECO1_WORK)/final.def | tee $(ECO1_WORK)/splice.log
	@mkdir -p $(ECO1_RESULTS)
	$(ECO1_ENV) ECO1_FINAL_DEF=$(ECO1_WORK)/final.def ECO1_FINAL_ODB=$@ \
	  openroad -no_splash -exit $(ECO1_SCRIPTS)/final_db.tcl > $(ECO1_WORK)/final_db.log 2>&1
	cp $(RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_1_fill.sdc

# Final report, netlist, parasitics and GDS of the ECO
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 NUM_CORES=$(ECO1_CORES) do-6_report do-gds

# Hand-off set of revision 1.2, beside release 1.1's
eco1-handoff: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff FINAL_RESULTS=$(ECO1_RESULTS) HANDOFF_DIR=$(ECO1_HANDOFF)


# Small picture of the final layout with the changed nets in red
.PHONY: eco1-image

eco1-image: $(ECO1_RESULTS)/6_final.gds
	klayout -zz -rd design=$(ECO1_RESULTS)/6_final.def -rd changed=$(ECO1_WORK)/changed.def \
	  -rd png=$(BUILD)/alcove_fpe_eco1.png -rd width=800 -rd lefs="$(IMAGE_LEFS)" \
	  -r $(ECO1_SCRIPTS)/layout_image.py
