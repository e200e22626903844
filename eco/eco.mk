# Revision 1.2: the patched copy, its synthesis and its own bench runs

ECO1_DIR := build/eco1
ECO1_SOURCE := $(ECO1_DIR)/src
ECO1_PATCH := eco/eco1.patch
ECO1_INPUTS := design.json eco/design_json.py $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py) \
               $(shell find tests/cases -type f)

.PHONY: eco-sources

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
