# Release 1.2: the defect-count ECO on the release 1.1 database, included by the Makefile

ECO_PATCH_DIR = eco/defect_count
ECO_PATCHES = $(ECO_PATCH_DIR)/rtl.patch $(ECO_PATCH_DIR)/model.patch $(ECO_PATCH_DIR)/tb.patch
ECO = $(BUILD)/eco
ECO_SRC = $(ECO)/src

.PHONY: eco-source eco-bench eco-test-model eco-signoff-ci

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
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g; s#\+vectors=tb/vectors#+vectors=$(ECO_SRC)/tb/vectors#g' $(ECO_SRC)/design.json
	touch $@

# The units' smoke tests on the patched RTL, with the defect count's checks
.PHONY: eco-units

eco-units: $(ECO_SRC)/patched
	RTL_DIR=$(ECO_SRC)/rtl DEFINES=-DDEFECT_COUNT BUILD_DIR=$(CURDIR)/$(ECO)/rtl_back \
	    sh tests/cases/run_back_end_smoke.sh 4 > $(ECO)/back_end_smoke_4.log
	RTL_DIR=$(ECO_SRC)/rtl DEFINES=-DDEFECT_COUNT BUILD_DIR=$(CURDIR)/$(ECO)/rtl_back \
	    sh tests/cases/run_back_end_smoke.sh 5 > $(ECO)/back_end_smoke_5.log
	RTL_DIR=$(ECO_SRC)/rtl DEFINES=-DDEFECT_COUNT BUILD_DIR=$(CURDIR)/$(ECO)/rtl_front \
	    sh tests/cases/front_end_run.sh tests/cases/front_end_framer_tb.sv tests/cases/front_end_register_tb.sv

# The patched testbench with the binner's queue probe
eco-bench: $(ECO_SRC)/patched
	SOURCE_DIR=$(CURDIR)/$(ECO_SRC) BUILD_DIR=$(CURDIR)/$(ECO)/bench sh scripts/run_bench.sh

# The defect-count cases of the patched model
eco-test-model: $(ECO_SRC)/patched
	$(PYTHON) tests/cases/defect_count_model_test.py $(ECO_SRC)/model

# The patched testbench in the ECO's sign-off configuration, beside the 1.1 one in CI
eco-signoff-ci: $(ECO_SRC)/patched
	$(SIGNOFF) run signoff/venosa_hdr_defect_count.toml --only lock,design,bench --out $(BUILD)/signoff-ci-eco

# Views, sign-off and own checks of the ECO layout: the 1.1 targets, run on the
# ECO's folders. The ECO's GDS is built by its own stages, never by the 1.1 rules.
ECO_CONFIG = signoff/venosa_hdr_defect_count.toml
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO)/flow/6_final.gds RESULTS=$(ECO)/flow \
           NETLIST=$(ECO)/synth/venosa_hdr.v SYNTH_DIR=$(ECO)/synth CHECKS=$(ECO)/checks \
           STITCH_REPORT=$(ECO)/flow/reports/scan_chains.txt FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def \
           TREE_DEF=$(RESULTS)/4_1_tree.def SIGNOFF_CONFIG=$(ECO_CONFIG)

.PHONY: eco-views eco-own-checks eco-hold-cells

# The 1.2 views, with pins and outline held to the 1.1 LEF
eco-views: $(ECO)/flow/6_final.gds views
	$(ECO_MAKE) views
	$(PYTHON) scripts/compare_lef.py --reference $(RESULTS)/views/venosa_hdr.lef \
	    --lef $(ECO)/flow/views/venosa_hdr.lef > $(ECO)/flow/views/lef_compare.txt \
	    || { cat $(ECO)/flow/views/lef_compare.txt; exit 1; }
	cat $(ECO)/flow/views/lef_compare.txt

eco-own-checks: $(ECO)/flow/6_final.gds
	$(ECO_MAKE) own-checks

eco-hold-cells: $(ECO)/flow/6_final.gds
	$(ECO_MAKE) hold-cells

# The ECO's sign-off alone, then its own checks (SIGNOFF_FLAGS as for the release's)
.PHONY: eco-signoff-run
eco-signoff-run: $(ECO_SRC)/patched $(ECO)/flow/6_final.gds
	$(ECO_MAKE) signoff-run SIGNOFF_OUT=$(BUILD)/signoff-eco

# The patched copy's RTL files: the frozen list and any file that the patch adds
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(sort $(RTL_FILES) \
                $(shell sed -n 's#^+++ [^/]*/\(rtl/[^[:space:]]*\.sv\).*#\1#p' $(ECO_PATCH_DIR)/rtl.patch 2>/dev/null)))
ECO_SYNTH = $(ECO)/synth
ECO_NETLIST = $(ECO_SYNTH)/venosa_hdr.v
ECO_RESULTS = $(ECO)/flow
ECO_STAMPS = $(ECO)/stamps

.PHONY: eco-synth eco-equivalence

$(ECO_STAMPS):
	mkdir -p $@

# Synthesis of the patched copy, with the script and settings of release 1.1
eco-synth: $(ECO_NETLIST)

$(ECO_STAMPS)/synth: $(ECO_SRC)/patched $(SDC) tools/synth.tcl FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(ECO_RTL_FILES) $(SDC) tools/synth.tcl --setting "lanes=$(CORRECTOR_LANES)" \
	    --setting "tool=$(SYNTH_VERSION)" --setting "platform=$(PLATFORM_DIR)"

$(ECO_NETLIST): RTL_FILES := $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_STAMPS)/synth
	$(call synthesize,$(ECO_SYNTH),$(CORRECTOR_LANES),)

# The ECO netlist proved equal to the patched RTL
eco-equivalence: $(ECO)/eq/proof.log

$(ECO_STAMPS)/equivalence: $(ECO_NETLIST) tools/*.py tools/flow.mk FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(ECO_NETLIST) $(ECO_RTL_FILES) $(wildcard tools/*.py) tools/flow.mk \
	    --setting "tool=$(EQ_VERSION)"

$(ECO)/eq/proof.log: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/eq/proof.log: SYNTH_DIR := $(ECO_SYNTH)
$(ECO)/eq/proof.log: $(ECO_STAMPS)/equivalence
	$(call prove_equal,$(ECO_NETLIST),$(ECO)/eq)

# The ECO scripts' own cases
.PHONY: eco-test-cases
eco-test-cases:
	$(PYTHON) scripts/eco_cases.py tests/cases tools/cases

# The ECO's own views and checks run a sub-make with RESULTS set to its
# folder, where these rules would stand over the release's: they are left out
# there.
ifneq ($(RESULTS),$(ECO_RESULTS))

# Layout stages on the release's routed database before fill, each saving a
# database in $(ECO_RESULTS). The release's results are read, never written.
FROZEN_RESULTS = $(BUILD)/flow
ECO_START = $(FROZEN_RESULTS)/5_route.odb
ECO_PLAN = $(ECO_RESULTS)/eco_cones_plan.tcl
ECO_LAYOUT = FLOW_DIR=$(CURDIR) ECO_START=$(ECO_START) ECO_PLAN=$(ECO_PLAN)

.PHONY: eco-cones eco-place eco-scan eco-repair eco-route eco-final eco

eco: eco-final

# Cones: new registers by name, changed ones by the equivalence point search
# on their D pins, copied into the database; gates left without loads are
# removed.
eco-cones: $(ECO_RESULTS)/1_cones.odb

$(ECO_STAMPS)/cone_plan: $(ECO_NETLIST) $(NETLIST) scripts/eco_cones.py scripts/netlist.py tools/eco_compare.py \
                         tools/flow.mk FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(LEF_FILES) $(EQ_LIBS) \
	    $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib --setting "tool=$(EQ_VERSION)"

$(ECO_PLAN): $(ECO_STAMPS)/cone_plan
	mkdir -p $(ECO_RESULTS)/reports
	$(call compare_points,$(NETLIST),$(ECO_NETLIST),$(ECO)/points,$(ECO_RESULTS)/reports/eco_points.txt)
	$(PYTHON) scripts/eco_cones.py --before $(NETLIST) --after $(ECO_NETLIST) --lef $(LEF_FILES) \
	    --changed $(ECO_RESULTS)/reports/eco_points.txt --plan $@ --report $(ECO_RESULTS)/reports/eco_cones_analysis.txt

$(ECO_STAMPS)/cones: $(ECO_PLAN) $(ECO_START) flow/eco_cones.tcl flow/eco_common.tcl flow/libraries.tcl flow/settings.tcl \
                     FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(FROZEN_RESULTS)/5_route.def --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/1_cones.odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/1_cones.odb: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/1_cones.odb: $(ECO_STAMPS)/cones
	$(call layout_stage,eco_cones,,$(ECO_LAYOUT))
	head -5 $(ECO_RESULTS)/reports/eco_cones.txt

# Placement near the loads, with every start cell locked and checked in place
eco-place: $(ECO_RESULTS)/2_place.odb

$(ECO_STAMPS)/place: $(ECO_RESULTS)/1_cones.odb flow/eco_place.tcl flow/eco_common.tcl flow/libraries.tcl \
                     flow/settings.tcl FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/1_cones.def --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/2_place.odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/2_place.odb: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/2_place.odb: $(ECO_STAMPS)/place
	$(call layout_stage,eco_place,,$(ECO_LAYOUT))
	grep '^eco: ' $(ECO_RESULTS)/logs/eco_place.log

# Scan: each new flip-flop after its nearest clk_core chain flip-flop with the
# same clock source, on that flip-flop's leaf clock net
eco-scan: $(ECO_RESULTS)/3_scan.odb

$(ECO_STAMPS)/scan: $(ECO_RESULTS)/2_place.odb $(ECO_PLAN) $(FROZEN_RESULTS)/scan_chains_leaf.tcl scripts/eco_scan.py \
                    scripts/scan_stitch.py scripts/netlist.py flow/eco_scan.tcl flow/libraries.tcl flow/settings.tcl \
                    FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/2_place.def $(LEF_FILES) \
	    --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/3_scan.odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/3_scan.odb: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/3_scan.odb: $(ECO_STAMPS)/scan
	$(PYTHON) scripts/eco_scan.py --def $(ECO_RESULTS)/2_place.def --lef $(LEF_FILES) \
	    --chains $(FROZEN_RESULTS)/scan_chains_leaf.tcl --plan $(ECO_PLAN) --tcl $(ECO_RESULTS)/eco_scan_plan.tcl \
	    --report $(ECO_RESULTS)/reports/scan_chains.txt > $(ECO_RESULTS)/reports/eco_scan.txt \
	    || { cat $(ECO_RESULTS)/reports/eco_scan.txt; exit 1; }
	tail -1 $(ECO_RESULTS)/reports/eco_scan.txt
	$(call layout_stage,eco_scan,,$(ECO_LAYOUT))
	grep '^eco: .* stitched' $(ECO_RESULTS)/logs/eco_scan.log

# Repair of the changed nets on global-route parasitics, in both modes: setup
# and hold in func, hold in shift
eco-repair: $(ECO_RESULTS)/4_repair.odb

$(ECO_STAMPS)/repair: $(ECO_RESULTS)/3_scan.odb $(SDC) $(SHIFT_SDC) flow/eco_repair.tcl flow/eco_common.tcl \
                      flow/libraries.tcl flow/settings.tcl FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/3_scan.def --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/4_repair.odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/4_repair.odb: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/4_repair.odb: $(ECO_STAMPS)/repair
	$(call layout_stage,eco_repair,eco_repair_func,$(ECO_LAYOUT) REPAIR_MODE=func REPAIR_FROM=3_scan \
	    REPAIR_TO=4_1_repair)
	$(call layout_stage,eco_repair,eco_repair_shift,$(ECO_LAYOUT) REPAIR_MODE=shift SDC_FILE=$(SHIFT_SDC) \
	    REPAIR_FROM=4_1_repair REPAIR_TO=4_repair)
	grep -h '^eco: ' $(ECO_RESULTS)/logs/eco_repair_func.log $(ECO_RESULTS)/logs/eco_repair_shift.log

# Incremental route of the changed nets, then repair on extracted wires in
# both modes
eco-route: $(ECO_RESULTS)/5_route.odb

$(ECO_STAMPS)/route: $(ECO_RESULTS)/4_repair.odb $(SDC) $(SHIFT_SDC) flow/eco_route.tcl flow/eco_common.tcl \
                     flow/libraries.tcl flow/settings.tcl FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/4_repair.def --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/5_route.odb: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/5_route.odb: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/5_route.odb: $(ECO_STAMPS)/route
	$(call layout_stage,eco_route,eco_route_func,$(ECO_LAYOUT) ROUTE_MODE=func ROUTE_FROM=4_repair ROUTE_TO=5_1_route)
	$(call layout_stage,eco_route,eco_route_shift,$(ECO_LAYOUT) ROUTE_MODE=shift SDC_FILE=$(SHIFT_SDC) \
	    ROUTE_FROM=5_1_route ROUTE_TO=5_route)
	grep -h '^eco: ' $(ECO_RESULTS)/logs/eco_route_func.log $(ECO_RESULTS)/logs/eco_route_shift.log

# Fill, final views, the ECO's figures against the start, GDS and pictures;
# the ECO's own picture marks its new cells over the placed cells
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/final: $(ECO_RESULTS)/5_route.odb flow/eco_finish.tcl flow/eco_common.tcl scripts/eco_picture.py \
                     flow/libraries.tcl flow/settings.tcl scripts/merge_gds.py FORCE | $(ECO_STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/5_route.def --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/6_final.gds: private RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/6_final.gds: private NETLIST := $(ECO_NETLIST)
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/final
	$(call layout_stage,eco_finish,,$(ECO_LAYOUT))
	grep '^eco: ' $(ECO_RESULTS)/logs/eco_finish.log
	$(call stream_gds,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.gds)
	$(call draw,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.png)
	$(PYTHON) scripts/eco_picture.py --def $(ECO_RESULTS)/6_final.def --lef $(LEF_FILES) \
	    --cells $(ECO_RESULTS)/reports/eco_cells.txt --png $(ECO_RESULTS)/6_final_eco.png

# Pictures of the ECO layout for the README and the run records: the floorplan
# and the small layout picture as for the release, beside the ECO's own picture
.PHONY: eco-pictures
eco-pictures: export RESOLUTION = 0.5
eco-pictures: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/floorplan_picture.py --def $(ECO_RESULTS)/6_final.def --lef $(LEF_FILES) \
	    --png $(ECO_RESULTS)/6_final_floorplan.png
	$(call draw,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final_small.png)

# The committed frozen table must list exactly the cells that this ECO removed
# and the clock sinks it added
.PHONY: eco-frozen
eco-frozen: $(ECO_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_frozen.py --report $(ECO_RESULTS)/reports/eco_cones.txt \
	    --check signoff/venosa_hdr_defect_count.frozen.toml

endif
