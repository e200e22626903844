# Hand-off views and GDS

FINAL_RESULTS ?= $(RESULTS)
FINAL_ODB ?= $(FINAL_RESULTS)/6_final.odb
FINAL_GDS ?= $(FINAL_RESULTS)/6_final.gds
FINAL_V ?= $(FINAL_RESULTS)/6_final.v
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4

HANDOFF_SCRIPTS := $(CURDIR)/flow/handoff
HANDOFF_RUN = $(ORFS) run NUM_CORES=$(HANDOFF_THREADS) HANDOFF_ODB=$(FINAL_ODB)

.PHONY: handoff handoff-gds handoff-views handoff-density

handoff: handoff-gds handoff-views

# Seal ring and fill

# The die comes from the flow settings, with its origin at 0 0
DIE_AREA ?= $(shell sed -n 's/^export DIE_AREA *= *//p' $(CURDIR)/flow/config.mk)
CORE_AREA ?= $(shell sed -n 's/^export CORE_AREA *= *//p' $(CURDIR)/flow/config.mk)
DIE_WIDTH = $(shell awk 'BEGIN { print $(word 3,$(DIE_AREA)) - $(word 1,$(DIE_AREA)) }')
DIE_HEIGHT = $(shell awk 'BEGIN { print $(word 4,$(DIE_AREA)) - $(word 2,$(DIE_AREA)) }')

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
HANDOFF_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz
HANDOFF_ROW_FILLERS ?= $(shell sed -n 's/^export FILL_CELLS *= *//p' $(CURDIR)/flow/config.mk)
HANDOFF_GDS_WORK = $(HANDOFF_DIR)/gds

handoff-gds: $(HANDOFF_DIR)/alcove_fpe.gds

# Fill kept back from long routes: a drawn Metal2 to Metal5 shape of FILL_LONG_LENGTH um or more
# keeps the core fill FILL_LONG_MARGIN um away on its own layer, and with FILL_LONG_ADJACENT = 1
# none stands over or under it on the next routing layers. An empty length turns it off, as in
# release 1.1. Run fill-3 chose 50, 0.8 and 1 on the layout of run clean-7, where the whole DRC
# deck, density included, and LVS passed with them.
FILL_LONG_LENGTH ?= 50
FILL_LONG_MARGIN ?= 0.8
FILL_LONG_ADJACENT ?= 1

# The kit's seal ring cell takes its width along Y, so the die height goes in as width.
# The kit's Activ and GatPoly fill had not finished after 27 minutes on this die, so fill.py
# fills those layers, the Metal1 between the rails and Metal2 to Metal5 between the routes
# first. The kit's fill then adds Metal1 to TopMetal2 around them.
$(HANDOFF_DIR)/alcove_fpe.gds: $(FINAL_GDS) $(HANDOFF_SCRIPTS)/fill.py
	@mkdir -p $(HANDOFF_GDS_WORK)
	@echo "handoff: seal ring round the $(DIE_WIDTH) x $(DIE_HEIGHT) um die"
	$(HANDOFF_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) \
	  -rd input=$(FINAL_GDS) -rd output=$(HANDOFF_GDS_WORK)/sealed.gds
	@echo "handoff: Activ, GatPoly, Metal1 row and Metal2 to Metal5 core fill"
	$(HANDOFF_KLAYOUT) -r $(HANDOFF_SCRIPTS)/fill.py \
	  -rd design_in=$(HANDOFF_GDS_WORK)/sealed.gds -rd design_out=$(HANDOFF_GDS_WORK)/device_fill.gds \
	  -rd top_cell=alcove_fpe -rd row_fillers="$(HANDOFF_ROW_FILLERS)" -rd core_area="$(CORE_AREA)" \
	  -rd long_length="$(FILL_LONG_LENGTH)" -rd long_margin="$(FILL_LONG_MARGIN)" -rd long_adjacent="$(FILL_LONG_ADJACENT)"
	@echo "handoff: kit metal fill"
	$(HANDOFF_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd no_activ \
	  -rd output_file=$(HANDOFF_GDS_WORK)/filled.gds $(HANDOFF_GDS_WORK)/device_fill.gds
	mv $(HANDOFF_GDS_WORK)/filled.gds $@

# Density rules of the kit on the hand-off GDS
handoff-density: $(HANDOFF_DIR)/alcove_fpe.gds
	@rm -rf $(HANDOFF_DIR)/density
	@mkdir -p $(HANDOFF_DIR)/density
	$(PYTHON) $(KIT_KLAYOUT)/tech/drc/run_drc.py --path=$< --topcell=alcove_fpe --density_only \
	  --density_thr=$(HANDOFF_THREADS) --run_dir=$(HANDOFF_DIR)/density

# Views

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift bist capture
HANDOFF_MODEL_MODE ?= func
corner_name_slow := slow_1p08V_125C
corner_name_typ := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/alcove_fpe, .lef .v .spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alcove_fpe_$(corner).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/alcove_fpe_$(mode).sdc)

handoff-views: $(HANDOFF_VIEWS)

$(HANDOFF_DIR)/alcove_fpe.lef: $(FINAL_ODB) $(HANDOFF_SCRIPTS)/abstract.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=handoff_lef \
	  HANDOFF_OUT=$@

# The models read the flow's SPEF when there is one
$(HANDOFF_DIR)/alcove_fpe_%.lib: $(FINAL_ODB) $(wildcard $(FINAL_SPEF)) \
                                 $(CURDIR)/constraints/alcove_fpe_$(HANDOFF_MODEL_MODE).sdc \
                                 $(HANDOFF_SCRIPTS)/timing_model.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/timing_model.tcl RUN_LOG_NAME_STEM=handoff_lib_$* \
	  HANDOFF_CORNER=$* HANDOFF_CORNER_NAME=$(corner_name_$*) \
	  HANDOFF_SDC=$(CURDIR)/constraints/alcove_fpe_$(HANDOFF_MODEL_MODE).sdc \
	  HANDOFF_SPEF=$(wildcard $(FINAL_SPEF)) HANDOFF_OUT=$@

$(HANDOFF_DIR)/alcove_fpe_%.sdc: $(FINAL_ODB) $(CURDIR)/constraints/alcove_fpe_%.sdc \
                                 $(HANDOFF_SCRIPTS)/mode_sdc.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/mode_sdc.tcl RUN_LOG_NAME_STEM=handoff_sdc_$* \
	  HANDOFF_SDC=$(CURDIR)/constraints/alcove_fpe_$*.sdc HANDOFF_OUT=$@

$(HANDOFF_DIR)/alcove_fpe.v: $(FINAL_V)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Copy the flow's SPEF, or extract one from the routed database
$(HANDOFF_DIR)/alcove_fpe.spef: $(FINAL_ODB) $(wildcard $(FINAL_SPEF)) $(HANDOFF_SCRIPTS)/extract.tcl
	@mkdir -p $(HANDOFF_DIR)
	@rm -f $@ $@.part
	@if [ -f $(FINAL_SPEF) ]; then \
	  echo "handoff: copying $(FINAL_SPEF)"; \
	  cp $(FINAL_SPEF) $@; \
	else \
	  echo "handoff: no $(FINAL_SPEF), extracting $(FINAL_ODB)"; \
	  $(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/extract.tcl RUN_LOG_NAME_STEM=handoff_spef \
	    HANDOFF_OUT=$@.part && mv $@.part $@; \
	fi

# Pad list and scan chains

.PHONY: pad-list scan-chains

handoff: pad-list

pad-list: $(HANDOFF_DIR)/alcove_fpe_pads.csv

# Fail on a pad order that differs from the interface document
$(HANDOFF_DIR)/alcove_fpe_pads.csv: $(FINAL_ODB) $(CURDIR)/doc/interface.rst $(CURDIR)/scripts/pad_list.py
	@mkdir -p $(HANDOFF_DIR)
	$(OPENROAD_PYTHON) $(CURDIR)/scripts/pad_list.py --odb $(FINAL_ODB) \
	  --interface $(CURDIR)/doc/interface.rst --out $@

handoff: scan-chains

scan-chains: $(HANDOFF_DIR)/alcove_fpe_scan_chains.txt

# The stitching step's list is checked flop by flop against the final netlist. Give
# SCAN_SHIFT_LOG, the log of scripts/scan_shift_sim.py on the same netlist, to check the lengths.
SCAN_CHAIN_LIST ?= $(RESULTS)/scan_chains.txt
SCAN_SHIFT_LOG ?=

$(HANDOFF_DIR)/alcove_fpe_scan_chains.txt: $(FINAL_V) $(SCAN_CHAIN_LIST) $(CURDIR)/scripts/scan_chains.py
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) $(CURDIR)/scripts/scan_chains.py --netlist $(FINAL_V) --chains $(SCAN_CHAIN_LIST) \
	  $(if $(SCAN_SHIFT_LOG),--shift-log $(SCAN_SHIFT_LOG)) --out $@

# Timing with the metal fill
# Defined after the views, whose mode list it reads when make reads the rule
# Each mode at the slow corner for setup and the fast corner for hold, on the kit's extraction
# with and without the hand-off GDS's fill, at sign-off's capacitance scale of each corner
FILL_TIMING_DIR = $(abspath $(HANDOFF_DIR))/fill_timing
FILL_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
fill_scale_slow := 1.12
fill_scale_fast := 0.88
FILL_TIMING_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,slow fast,$(FILL_TIMING_DIR)/$(mode)_$(corner).log))

.PHONY: fill-timing

fill-timing: $(FILL_TIMING_RUNS)
	@grep -h "largest loss\|worst" $^

$(FILL_TIMING_DIR)/fill.txt: $(HANDOFF_DIR)/alcove_fpe.gds $(HANDOFF_SCRIPTS)/fill_shapes.py
	@mkdir -p $(FILL_TIMING_DIR)
	klayout -b -rd gds=$< -rd out=$@ -r $(HANDOFF_SCRIPTS)/fill_shapes.py

$(FILL_TIMING_DIR)/fill.spef: $(FILL_TIMING_DIR)/fill.txt $(FINAL_ODB) $(HANDOFF_SCRIPTS)/fill_extract.tcl
	FILL_ODB=$(FINAL_ODB) FILL_SHAPES=$< FILL_RULES=$(FILL_RULES) FILL_SPEF=$@ \
	  openroad -no_splash -exit $(HANDOFF_SCRIPTS)/fill_extract.tcl > $(FILL_TIMING_DIR)/fill_extract.log

$(FILL_TIMING_DIR)/nofill.spef: $(FINAL_ODB) $(HANDOFF_SCRIPTS)/fill_extract.tcl
	@mkdir -p $(FILL_TIMING_DIR)
	FILL_ODB=$(FINAL_ODB) FILL_SHAPES= FILL_RULES=$(FILL_RULES) FILL_SPEF=$@ \
	  openroad -no_splash -exit $(HANDOFF_SCRIPTS)/fill_extract.tcl > $(FILL_TIMING_DIR)/nofill_extract.log

$(FILL_TIMING_DIR)/%.log: $(FILL_TIMING_DIR)/fill.spef $(FILL_TIMING_DIR)/nofill.spef $(HANDOFF_SCRIPTS)/fill_timing.tcl
	@mkdir -p $(FILL_TIMING_DIR)/$*
	$(HANDOFF_RUN) RUN_SCRIPT=$(HANDOFF_SCRIPTS)/fill_timing.tcl RUN_LOG_NAME_STEM=fill_timing_$* \
	  FILL_ODB=$(FINAL_ODB) FILL_WORK=$(FILL_TIMING_DIR)/$* FILL_SPEF_DIR=$(FILL_TIMING_DIR) \
	  FILL_MODE=$(word 1,$(subst _, ,$*)) FILL_CORNER=$(word 2,$(subst _, ,$*)) \
	  FILL_SCALE=$(fill_scale_$(word 2,$(subst _, ,$*))) \
	  FILL_SDC=$(CURDIR)/constraints/alcove_fpe_$(word 1,$(subst _, ,$*)).sdc > $@.partial
	mv $@.partial $@
