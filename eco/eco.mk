# Release 2.2: the frame-done metal fix on release 2.1's routed database, included by the Makefile

ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src
ECO_RESULTS = $(ECO)/flow
ECO_STAMPS = $(ECO)/stamps
ECO_CHANGES = eco/frame_done/changes.tsv
ECO_PATCH_DIR = eco/frame_done

# Release 2.1's results, which the fix starts from and never writes
FROZEN_RESULTS = $(BUILD)/flow

# The RTL patch, and the model's and the bench's once they exist
ECO_PATCHES := $(sort $(ECO_PATCH_DIR)/rtl.patch $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_SOURCES := $(RTL_FILES) design.json $(wildcard designs/*.json model/*.py tb/*.sv tb/*.sh tb/*.txt tb/pending \
               tb/models/*.sv)

# The patched copy's RTL files: the frozen list and any file that a patch adds
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(sort $(RTL_FILES) \
                 $(shell sed -n 's#^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*#\1#p' $(ECO_PATCHES) 2>/dev/null)))
ECO_SYNTH = $(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH)/venosa_hdr.v

ECO_CONFIGS = signoff/venosa_hdr_frame_done.toml signoff/venosa_hdr_frame_done_1200mhz.toml

# Release 2.1's views, checks and hold-cell report on the fix's layout. The
# chains, floorplan and clock tree are release 2.1's, so their reports come
# from its folder, and the spare-cell check reads the change list.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_RESULTS)/6_final.gds -o $(ECO_NETLIST) RESULTS=$(ECO_RESULTS) \
           NETLIST=$(ECO_NETLIST) SYNTH_DIR=$(ECO_SYNTH) CHECKS=$(ECO)/checks \
           STITCH_REPORT=$(FROZEN_RESULTS)/reports/scan_chains.txt FLOORPLAN_DEF=$(FROZEN_RESULTS)/2_floorplan.def \
           TREE_DEF=$(FROZEN_RESULTS)/4_1_tree.def SPARE_CHANGES=$(ECO_CHANGES) SIGNOFF_CONFIGS="$(ECO_CONFIGS)"

# The sub-make above runs with RESULTS set to the fix's folder, where these
# rules are not needed and the netlist's would stand over the Makefile's.
ifneq ($(RESULTS),$(ECO_RESULTS))

.PHONY: eco-source eco-synth eco-bench eco-units eco-signoff-ci eco-precheck eco-views eco-own-checks eco-hold-cells eco-signoff

$(ECO_STAMPS):
	mkdir -p $@

# The frozen sources copied and patched. The vectors come from the patched
# model. Every bench run gets the copy's vectors folder as a plusarg, because
# sign-off runs the bench from the project's root, where tb/vectors are
# release 2.1's.
eco-source: $(ECO_SRC)/patched

$(ECO_STAMPS)/source: $(ECO_PATCHES) $(ECO_SOURCES) FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^)

$(ECO_SRC)/patched: $(ECO_STAMPS)/source
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb design.json designs $(ECO_SRC)/
	rm -rf $(ECO_SRC)/tb/vectors $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -d $(ECO_SRC) -p1 -s -N -F 0 -r - --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SRC)/tb/vectors
	cd $(ECO_SRC)/model && $(PYTHON) make_vectors.py ../tb/vectors > ../vectors.log
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g; s#\+vectors=tb/vectors#+vectors=$(ECO_SRC)/tb/vectors#g' \
	    $(ECO_SRC)/design.json $(ECO_SRC)/designs/*.json
	sed -i -E '/\+vectors=/!s#"(\+test=[^"]*)"#"\1 +vectors=$(ECO_SRC)/tb/vectors"#' \
	    $(ECO_SRC)/design.json $(ECO_SRC)/designs/*.json
	printf '%s\n' $(ECO_PATCHES) > $@

# Synthesis of the patched copy with the release's script and settings: the
# equivalence reference of both configurations
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth: $(ECO_SRC)/patched $(SDC) tools/synth.tcl FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(ECO_RTL_FILES) $(SDC) tools/synth.tcl --setting "lanes=$(CORRECTOR_LANES)" \
	    --setting "tool=$(SYNTH_VERSION)" --setting "platform=$(PLATFORM_DIR)"

$(ECO_NETLIST): private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call synthesize,$(ECO_SYNTH),$(CORRECTOR_LANES),)

# The patched testbench with the binner's queue probe, at each period of
# BENCH_PERIODS
eco-bench: $(ECO_SRC)/patched
	status=0; \
	for period in $(BENCH_PERIODS); do \
	    echo "patched bench at $$period ns"; \
	    PERIOD_NS=$$period SOURCE_DIR=$(CURDIR)/$(ECO_SRC) BUILD_DIR=$(CURDIR)/$(ECO)/bench/$$period \
	        sh scripts/run_bench.sh $(BENCH_RUNS) || status=1; \
	done; \
	exit $$status

# The register file's unit bench of FRAME_DONE on the patched RTL, which places a
# clear and a read in exact core cycles around a finish, as the top-level bench
# across the asynchronous crossing cannot, and its case: it must fail on a copy
# in which the clear wins over a finish
eco-units: $(ECO_SRC)/patched
	RTL_DIR=$(ECO_SRC)/rtl BUILD_DIR=$(CURDIR)/$(ECO)/rtl_front \
	    sh tests/cases/front_end_run.sh tests/cases/frame_done_register_tb.sv
	RTL_DIR=$(CURDIR)/$(ECO_SRC)/rtl BUILD_DIR=$(CURDIR)/$(ECO)/clear_wins \
	    sh tests/cases/frame_done_clear_wins.sh

# The patched RTL is the one shipped, so its mutants and coverage run here, at
# 1.1 GHz, since they judge the RTL and the bench, which both grades share.
eco-signoff-ci: $(ECO_SRC)/patched
	status=0; \
	$(SIGNOFF) run signoff/venosa_hdr_frame_done.toml --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff-ci/venosa_hdr_frame_done || status=1; \
	$(SIGNOFF) run signoff/venosa_hdr_frame_done_1200mhz.toml --only lock,design,bench \
	    --out $(BUILD)/signoff-ci/venosa_hdr_frame_done_1200mhz || status=1; \
	exit $$status

# The masks that a fix on M2 to M5 may change: V1 vias land on M1 pins.
ECO_MASKS = M1 M2 M3 M4 M5 V1 V2 V3 V4

# Release 2.1's views from the fix's layout, with the LEF held to the pin
# reference and the spare-cell table, then the layers whose shapes differ
# from release 2.1's GDS: the masks that the fix changes
eco-views: eco-final eco-synth
	$(ECO_MAKE) views
	$(PYTHON) scripts/gds_layer_diff.py --before $(FROZEN_RESULTS)/6_final.gds --after $(ECO_RESULTS)/6_final.gds \
	    --report $(ECO_RESULTS)/views/changed_layers.txt --allowed $(ECO_MASKS)
	cat $(ECO_RESULTS)/views/changed_layers.txt

# The equivalence and RTL checks of the 1.1 GHz fix configuration on the change
# list applied before any routing (the apply stage's DEF with the revision
# net's tie end moved): the connections alone must give the patched RTL.
eco-precheck: eco-apply eco-synth
	$(SIGNOFF) run signoff/venosa_hdr_frame_done.toml --only equiv,rtl -D fix_def=$(ECO_RESULTS)/1_splice.def \
	    --out $(BUILD)/signoff-precheck/venosa_hdr_frame_done

eco-own-checks: eco-final eco-synth
	$(ECO_MAKE) own-checks

eco-hold-cells: eco-final
	$(ECO_MAKE) hold-cells

# The fix's sign-off: the checks before routing, its views, both grades'
# configurations into SIGNOFF_OUT, the own checks and the hold-cell report.
# Every part runs, and the target fails at the end if any failed.
eco-signoff: eco-source eco-synth eco-final
	status=0; \
	$(MAKE) --no-print-directory eco-precheck || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(ECO_MAKE) signoff-run || status=1; \
	$(ECO_MAKE) hold-cells || status=1; \
	exit $$status

endif
