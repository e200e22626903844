# Revision 1.2 start and GDS against release 1.1

.PHONY: eco-manifest eco-start eco-start-check eco-start-check-bad eco-gds-compare eco-gds-compare-bad

ECO_MANIFEST ?= $(CURDIR)/eco/release-1.1.manifest
ECO_START_DIR := $(CURDIR)/build/eco_start
START_ODB ?= $(ECO_RESULTS)/6_final.odb
START_GDS ?= $(BUILD)/handoff/alcove_fpe.gds
MANIFEST_SCRIPTS := $(CURDIR)/scripts/start_instances.py $(CURDIR)/scripts/release_manifest.py

# Instance list of a database: $(1) the database, $(2) the list
define start_instances
	@mkdir -p $(ECO_START_DIR)
	$(OPENROAD_PYTHON) $(CURDIR)/scripts/start_instances.py --odb $(1) --out $(2)
endef

# Items of one kind that a check log failed, one a line: $(1) the log, $(2) the kind
named_failures = sed -n 's/^release_manifest: FAIL $(2) \([^:]*\):.*/\1/p' $(1) | sort -u

# Manifest of a release build, for committing under eco/
RELEASE_ODB ?= $(START_ODB)
RELEASE_GDS ?= $(START_GDS)
RELEASE_SOURCE ?=

eco-manifest:
	@test -n "$(RELEASE_SOURCE)" || { echo "eco-manifest: give RELEASE_SOURCE, the release's commit and run"; exit 1; }
	$(call start_instances,$(RELEASE_ODB),$(ECO_START_DIR)/release.instances)
	$(PYTHON) $(CURDIR)/scripts/release_manifest.py write --manifest $(ECO_START_DIR)/release.manifest \
	  --instances $(ECO_START_DIR)/release.instances --gds $(RELEASE_GDS) --source "$(RELEASE_SOURCE)"

# The rebuilt start against the manifest. The revision 1.2 ECO depends on ECO_START_OK, so it
# never starts from a base that differs from release 1.1.
ECO_START_OK := $(ECO_START_DIR)/start.ok

eco-start-check:
	@rm -f $(ECO_START_OK)
	$(call start_instances,$(START_ODB),$(ECO_START_DIR)/start.instances)
	$(PYTHON) $(CURDIR)/scripts/release_manifest.py check --manifest $(ECO_MANIFEST) \
	  --instances $(ECO_START_DIR)/start.instances --gds $(START_GDS)
	touch $(ECO_START_OK)

$(ECO_START_OK): $(START_GDS) $(ECO_MANIFEST) $(MANIFEST_SCRIPTS)
	$(MAKE) --no-print-directory eco-start-check

# The check through its stamp, repeated only when the start, the manifest or the scripts changed.
# The stamp's rule names it by its absolute path, so callers use this target, not the path.
eco-start: $(ECO_START_OK)

# The same check on a copy of the start with one spare cell moved
eco-start-check-bad:
	@mkdir -p $(ECO_START_DIR)
	CASE_IN=$(START_ODB) CASE_OUT=$(ECO_START_DIR)/moved.odb \
	  openroad -no_splash -no_init -exit tests/cases/eco_start_moved/move.tcl
	$(call start_instances,$(ECO_START_DIR)/moved.odb,$(ECO_START_DIR)/moved.instances)
	$(PYTHON) $(CURDIR)/scripts/release_manifest.py check --manifest $(ECO_MANIFEST) \
	  --instances $(ECO_START_DIR)/moved.instances --gds $(START_GDS) > $(ECO_START_DIR)/moved.log; \
	  status=$$?; cat $(ECO_START_DIR)/moved.log; \
	  if [ $$status -ne 1 ]; then echo "eco-start-check-bad: the check gave status $$status, not a failure"; exit 1; fi
	@$(call named_failures,$(ECO_START_DIR)/moved.log,instance) > $(ECO_START_DIR)/moved.named
	@sort tests/cases/eco_start_moved/expected.txt | diff - $(ECO_START_DIR)/moved.named \
	  || { echo "eco-start-check-bad: the instances named differ from tests/cases/eco_start_moved/expected.txt"; exit 1; }
	@if grep -q "^release_manifest: FAIL layer" $(ECO_START_DIR)/moved.log; then \
	  echo "eco-start-check-bad: a GDS layer failed, where only the moved cell differs"; exit 1; fi
	@echo "eco-start-check-bad: the check failed on the moved cell alone: $$(cat $(ECO_START_DIR)/moved.named)"

# Revision 1.2's hand-off GDS on the held layers, against the manifest and, when REFERENCE_GDS is
# given, against that file too
ECO_GDS ?= $(BUILD)/handoff-1.2/alcove_fpe.gds
REFERENCE_GDS ?=

eco-gds-compare:
	$(PYTHON) $(CURDIR)/scripts/release_manifest.py check --manifest $(ECO_MANIFEST) --gds $(ECO_GDS) \
	  $(if $(REFERENCE_GDS),--reference-gds $(REFERENCE_GDS))

# The comparison on a copy of the start's GDS with a TopMetal2 shape, the Activ fill cell's shape
# and a Metal3 shape moved and every cell renamed. The two held layers alone must fail, against
# the manifest and against the original.
eco-gds-compare-bad:
	@mkdir -p $(ECO_START_DIR)
	$(PYTHON) tests/cases/eco_gds_moved/move_shapes.py --gds $(START_GDS) --out $(ECO_START_DIR)/moved.gds
	$(PYTHON) $(CURDIR)/scripts/release_manifest.py check --manifest $(ECO_MANIFEST) \
	  --gds $(ECO_START_DIR)/moved.gds --reference-gds $(START_GDS) > $(ECO_START_DIR)/moved_gds.log; \
	  status=$$?; cat $(ECO_START_DIR)/moved_gds.log; \
	  if [ $$status -ne 1 ]; then echo "eco-gds-compare-bad: the comparison gave status $$status, not a failure"; exit 1; fi
	@$(call named_failures,$(ECO_START_DIR)/moved_gds.log,layer) > $(ECO_START_DIR)/moved_gds.named
	@sort tests/cases/eco_gds_moved/expected.txt | diff - $(ECO_START_DIR)/moved_gds.named \
	  || { echo "eco-gds-compare-bad: the layers named differ from tests/cases/eco_gds_moved/expected.txt"; exit 1; }
	@test "$$(grep -c '^release_manifest: FAIL layer' $(ECO_START_DIR)/moved_gds.log)" \
	  -eq "$$(( 2 * $$(wc -l < tests/cases/eco_gds_moved/expected.txt) ))" \
	  || { echo "eco-gds-compare-bad: a layer did not fail against both the manifest and the original"; exit 1; }
	@echo "eco-gds-compare-bad: the comparison failed on the moved layers alone:" $$(cat $(ECO_START_DIR)/moved_gds.named)
