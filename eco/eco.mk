# Release 1.2: the defect-count ECO on the release 1.1 database, included by the Makefile

ECO_PATCH_DIR = eco/defect_count
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/model.patch $(ECO_PATCH_DIR)/tb.patch
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src

.PHONY: eco-source eco-bench

# The frozen sources, copied and patched; the vectors come from the patched model
eco-source: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(wildcard model/*.py) $(wildcard tb/*.sv tb/*.sh tb/*.txt tb/models/*.sv) design.json
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tb/vectors
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)/tb/vectors
	cd $(ECO_SRC)/model && $(PYTHON) make_vectors.py ../tb/vectors > ../vectors.log
	touch $@

# The patched testbench with the binner's queue probe
eco-bench: $(ECO_SRC)/patched
	BUILD_DIR=$(CURDIR)/$(ECO)/bench sh $(ECO_SRC)/tb/run_verilator.sh
