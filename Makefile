# Venosa-HDR implementation flow
# Each stage reruns when the checksums of its inputs change, not their dates.

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
# Empty: the lane count that the RTL sets
CORRECTOR_LANES ?=
BUILD ?= build
RESULTS ?= $(BUILD)/flow
SYNTH_DIR = $(RESULTS)/synth
STAMPS = $(RESULTS)/stamps

include tools/flow.mk

RTL_FILES = $(sort $(wildcard rtl/*.sv))
NETLIST = $(SYNTH_DIR)/venosa_hdr.v
LEF_FILES = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LIB_FILES = $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
            SIMPLE_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
            AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
EQ_LIBS = $(LIB_FILES)

# Constraints by mode. The one layout is closed at the 1.2 GHz grade's period,
# so synthesis and every layout stage take the grade's set. The 1.1 GHz set
# times the same layout in the venosa_hdr sign-off and in the views.
SDC = constraints/1200mhz/func.sdc
SHIFT_SDC = constraints/1200mhz/shift.sdc
SDC_1100MHZ = constraints/func.sdc
SHIFT_SDC_1100MHZ = constraints/shift.sdc

# Each speed grade's constraints are written from one source per mode, and CI
# fails when a committed file differs from what the generator writes.
.PHONY: constraints check-constraints
constraints:
	$(PYTHON) scripts/constraints.py

check-constraints:
	$(PYTHON) scripts/constraints.py --check
	$(PYTHON) tests/cases/constraints_test.py

.PHONY: bench test-units pictures all synth floorplan place cts route final cell-counts ci ci-flow ci-checks-case \
        check-floorplan equivalence signoff-early signoff-ci signoff release test-flow clean FORCE
.DELETE_ON_ERROR:

all: final

$(STAMPS):
	mkdir -p $@

# Synthesis
synth: $(NETLIST)

$(STAMPS)/synth: $(RTL_FILES) $(SDC) tools/synth.tcl FORCE | $(STAMPS)
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --setting "lanes=$(CORRECTOR_LANES)" \
	    --setting "tool=$(SYNTH_VERSION)" --setting "platform=$(PLATFORM_DIR)"

$(NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),$(CORRECTOR_LANES),)

# Cell counts by unit at both lane counts, from runs that keep the units apart
cell-counts: $(RESULTS)/cell_counts.txt

$(RESULTS)/cell_counts.txt: $(STAMPS)/synth scripts/cell_counts.py
	$(call synthesize,$(RESULTS)/counts/flat4,4,)
	$(call synthesize,$(RESULTS)/counts/flat5,5,)
	$(call synthesize,$(RESULTS)/counts/units4,4,$(UNITS))
	$(call synthesize,$(RESULTS)/counts/units5,5,$(UNITS))
	$(PYTHON) scripts/cell_counts.py --flat 4=$(RESULTS)/counts/flat4 --flat 5=$(RESULTS)/counts/flat5 \
	    --units 4=$(RESULTS)/counts/units4 --units 5=$(RESULTS)/counts/units5 > $@
	cat $@

# The register port and file stay flat, since the constraints name their
# crossing registers by flat names; they are counted with the top.
UNITS = pixel_framer align_buffer hdr_merge line_pool bank_scheduler defect_corrector binner window_stream \
        line_sequencer line_statistics

# Floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(NETLIST) $(SDC) scripts/floorplan.py scripts/pins.py scripts/netlist.py \
                     flow/floorplan.tcl flow/libraries.tcl flow/settings.tcl flow/pdn.tcl flow/scan_swap.tcl flow/spare_cells.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) --setting "tool=$(PNR_VERSION)"

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	$(PYTHON) scripts/floorplan.py --netlist $(NETLIST) --lef $(LEF_FILES) --settings flow/settings.tcl \
	    --tcl $(RESULTS)/floorplan_plan.tcl --json $(RESULTS)/floorplan_plan.json
	$(PYTHON) scripts/pins.py --netlist $(NETLIST) --plan $(RESULTS)/floorplan_plan.json --tcl $(RESULTS)/pins.tcl
	$(call layout_stage,floorplan)

# Placement: a first global placement, the scan stitch by location, then the
# timing-driven placement and repair
$(STAMPS)/place_first: $(RESULTS)/2_floorplan.odb $(SDC) flow/place_first.tcl flow/spare_cells.tcl flow/libraries.tcl \
                     flow/settings.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/2_floorplan.def --setting "tool=$(PNR_VERSION)"

$(RESULTS)/3_1_first.odb: $(STAMPS)/place_first
	$(call layout_stage,place_first)

$(STAMPS)/place_global: $(RESULTS)/3_1_first.odb $(SDC) scripts/scan_stitch.py flow/place_global.tcl flow/scan_stitch.tcl flow/spare_cells.tcl \
                        flow/libraries.tcl flow/settings.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/3_1_first.def $(LEF_FILES) \
	    --setting "tool=$(PNR_VERSION)"

$(RESULTS)/3_2_global.odb: $(STAMPS)/place_global
	$(PYTHON) scripts/scan_stitch.py --def $(RESULTS)/3_1_first.def --lef $(LEF_FILES) \
	    --settings flow/settings.tcl --tcl $(RESULTS)/scan_chains.tcl --report $(RESULTS)/reports/scan_chains.txt
	$(call layout_stage,place_global)

$(STAMPS)/place: $(RESULTS)/3_2_global.odb $(SDC) flow/place.tcl flow/libraries.tcl flow/settings.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/3_2_global.def --setting "tool=$(PNR_VERSION)"

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(call layout_stage,place)
	$(PYTHON) scripts/check_floorplan.py --legal --def $(RESULTS)/3_place.def --plan $(RESULTS)/floorplan_plan.json \
	    --lef $(LEF_FILES) --settings flow/settings.tcl --limits signoff/venosa_hdr.limits.toml > $(RESULTS)/reports/3_place_check.txt \
	    || { grep FAULT $(RESULTS)/reports/3_place_check.txt; exit 1; }
	$(call draw,$(RESULTS)/3_place.def,$(RESULTS)/3_place.png)

place: $(RESULTS)/3_place.odb

# Clock tree, with the SRAMs hung early on the register tree and the clk_reg
# tree delayed to clk_core's latency, the scan chains stitched again within
# its leaf clusters, then hold repair in both modes: the functional mode
# repairs setup too.
cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts: $(RESULTS)/3_place.odb $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/sram_launch_leaves.tcl flow/scan_leaf.tcl \
               flow/scan_stitch.tcl flow/spare_cells.tcl scripts/scan_stitch.py flow/repair_mode.tcl flow/libraries.tcl flow/settings.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/3_place.def $(LEF_FILES) \
	    --setting "tool=$(PNR_VERSION)"

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(call layout_stage,cts)
	$(PYTHON) scripts/scan_stitch.py --leaf --def $(RESULTS)/4_1_tree.def --lef $(LEF_FILES) \
	    --settings flow/settings.tcl --tcl $(RESULTS)/scan_chains_leaf.tcl --report $(RESULTS)/reports/scan_chains.txt
	$(call layout_stage,scan_leaf)
	$(call layout_stage,repair_mode,4_2_repair_func,REPAIR_MODE=func REPAIR_FROM=4_1_scan REPAIR_TO=4_2_repair)
	$(call layout_stage,repair_mode,4_3_repair_shift,REPAIR_MODE=shift SDC_FILE=$(SHIFT_SDC) \
	    REPAIR_FROM=4_2_repair REPAIR_TO=4_cts)

# Routing
route: $(RESULTS)/5_route.odb

$(STAMPS)/route: $(RESULTS)/4_cts.odb $(SDC) $(SHIFT_SDC) flow/route.tcl flow/route_shift.tcl \
                 flow/libraries.tcl flow/settings.tcl FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/4_cts.def --setting "tool=$(PNR_VERSION)"

$(RESULTS)/5_route.odb: $(STAMPS)/route
	$(call layout_stage,route)
	$(call layout_stage,route_shift,route_shift,SDC_FILE=$(SHIFT_SDC))

# Fill, final views and GDS
final: $(RESULTS)/6_final.gds

$(STAMPS)/final: $(RESULTS)/5_route.odb flow/finish.tcl flow/sram_launch_leaves.tcl flow/libraries.tcl flow/settings.tcl scripts/merge_gds.py FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/5_route.def --setting "tool=$(PNR_VERSION)"

$(RESULTS)/6_final.gds: $(STAMPS)/final
	$(call layout_stage,finish)
	$(call stream_gds,$(RESULTS)/6_final.def,$(RESULTS)/6_final.gds)
	$(call draw,$(RESULTS)/6_final.def,$(RESULTS)/6_final.png)

# Hand-off views of the final layout. Each corner's parasitics, and each
# timing model, come from a session with that corner alone, since a session
# with several gives every model the slow corner's clock-to-output. Each
# mode's constraints are written at both grades' periods
# (venosa_hdr_1200mhz_MODE.sdc and venosa_hdr_1100mhz_MODE.sdc), and each
# mode's timing model at each corner from each grade's constraints
# (venosa_hdr_GRADE_MODE_CORNER.lib), each held to the block's own timing
# under the same constraints.
VIEWS = $(RESULTS)/views
VIEW_CORNERS = SS TT FF
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# The slot that every abstract keeps: release 1.2's outline and pins (name,
# direction, layer, rectangle), written by scripts/lef_pins.py from its LEF
PIN_REFERENCE = reference/venosa_hdr_1.2_pins.tsv

# Block metal near the pins, which the LEF's openings must not expose
OPENING_SHAPES = $(RESULTS)/reports/opening_shapes.txt

# The abstract routed at a small top level: a port facing each pin, a supply
# grid on Pad, and the router's global and detailed route
TRIAL = $(RESULTS)/trial

# The models' arcs are compared with the block's own timing of a few ports of
# each group, at one input slew (ps) and the outputs' load (fF).
MODEL_GROUPS = pix win reg scan
MODEL_GROUPS_shift = scan_en
MODEL_SLEW = 30
MODEL_LOAD = 4

# Timing model of grade $(1) and mode $(2) at corner $(3), and the block's own
# timing of its chosen arcs, each in a session of its own. Both read the mode's
# constraints without set_driving_cell, which the model would add to every arc,
# and without the clocks' source latency. That latency stands for the top's own
# clock arrivals, which the top times the model with, and the timer would also
# add it to the arcs of every port of the clock.
define timing_model
	$(call layout_stage,model,model_$(1)_$(2)_$(3),VIEWS=$(VIEWS) VIEW_CORNER=$(3) VIEW_MODE=$(1)_$(2) \
	    SDC_FILE=$(VIEWS)/model_$(1)_$(2).sdc)
	$(call layout_stage,model_arcs,model_arcs_$(1)_$(2)_$(3),VIEWS=$(VIEWS) VIEW_CORNER=$(3) VIEW_MODE=$(1)_$(2) \
	    SDC_FILE=$(VIEWS)/model_$(1)_$(2).sdc MODEL_GROUPS="$(MODEL_GROUPS) $(MODEL_GROUPS_$(2))" MODEL_SLEW=$(MODEL_SLEW) MODEL_LOAD=$(MODEL_LOAD))
endef

# The speed grades, the first the one the layout is closed at, and each
# grade's constraints of each mode
GRADES = 1200mhz 1100mhz
SDC_func_1200mhz = $(SDC)
SDC_shift_1200mhz = $(SHIFT_SDC)
SDC_func_1100mhz = $(SDC_1100MHZ)
SDC_shift_1100mhz = $(SHIFT_SDC_1100MHZ)

.PHONY: views
views: $(VIEWS)/check.txt

$(STAMPS)/views: $(RESULTS)/6_final.gds $(SDC) $(SHIFT_SDC) $(SDC_1100MHZ) $(SHIFT_SDC_1100MHZ) rtl/venosa_hdr.sv flow/views.tcl flow/model.tcl \
                 flow/model_arcs.tcl flow/libraries.tcl flow/opening_shapes.tcl flow/trial_route.tcl \
                 scripts/check_views.py scripts/lef_openings.py scripts/read_abstract.tcl scripts/trial_top.py \
                 scripts/trial_route.py scripts/skew_schedule_view.py checks/skew_schedule.tsv \
                 scripts/compare_lef.py scripts/lef_pins.py $(PIN_REFERENCE) checks/spare_cells.py FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/6_final.def --setting "tool=$(PNR_VERSION)" \
	    --setting "model=$(MODEL_GROUPS) shift=$(MODEL_GROUPS_shift) $(MODEL_SLEW) $(MODEL_LOAD) grades=$(GRADES)"

$(VIEWS)/check.txt: $(STAMPS)/views
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/venosa_hdr.gds
	$(call layout_stage,views,views_SS,VIEWS=$(VIEWS) VIEW_CORNER=SS VIEW_LAYOUT=1)
	$(call layout_stage,opening_shapes,,OPENING_SHAPES=$(OPENING_SHAPES))
	$(PYTHON) scripts/lef_openings.py --lef $(VIEWS)/venosa_hdr.lef --tech $(TECH_LEF) --shapes $(OPENING_SHAPES)
	rm -rf $(TRIAL) $(RESULTS)/reports/trial_route.txt && mkdir -p $(TRIAL)
	$(PYTHON) scripts/trial_top.py --lef $(VIEWS)/venosa_hdr.lef --out $(TRIAL)/trial_top.v
	$(call layout_stage,trial_route,,VIEWS=$(VIEWS) TRIAL=$(TRIAL))
	$(PYTHON) scripts/trial_route.py --summary $(TRIAL)/trial_route.txt --drc $(TRIAL)/trial_route_drc.rpt \
	    --lef $(VIEWS)/venosa_hdr.lef --shapes $(OPENING_SHAPES) --report $(RESULTS)/reports/trial_route.txt
	$(call layout_stage,views,views_TT,VIEWS=$(VIEWS) VIEW_CORNER=TT)
	$(call layout_stage,views,views_FF,VIEWS=$(VIEWS) VIEW_CORNER=FF)
	$(call layout_stage,views,views_func,VIEWS=$(VIEWS) VIEW_CORNER=SS VIEW_MODE=1200mhz_func SDC_FILE=$(SDC))
	$(call layout_stage,views,views_shift,VIEWS=$(VIEWS) VIEW_CORNER=SS VIEW_MODE=1200mhz_shift SDC_FILE=$(SHIFT_SDC))
	$(call layout_stage,views,views_func_1100mhz,VIEWS=$(VIEWS) VIEW_CORNER=SS VIEW_MODE=1100mhz_func \
	    SDC_FILE=$(SDC_1100MHZ))
	$(call layout_stage,views,views_shift_1100mhz,VIEWS=$(VIEWS) VIEW_CORNER=SS VIEW_MODE=1100mhz_shift \
	    SDC_FILE=$(SHIFT_SDC_1100MHZ))
	grep -v -e '^set_driving_cell' -e '^set_clock_latency -source' $(SDC_func_1200mhz) > $(VIEWS)/model_1200mhz_func.sdc
	grep -v -e '^set_driving_cell' -e '^set_clock_latency -source' $(SDC_shift_1200mhz) > $(VIEWS)/model_1200mhz_shift.sdc
	grep -v -e '^set_driving_cell' -e '^set_clock_latency -source' $(SDC_func_1100mhz) > $(VIEWS)/model_1100mhz_func.sdc
	grep -v -e '^set_driving_cell' -e '^set_clock_latency -source' $(SDC_shift_1100mhz) > $(VIEWS)/model_1100mhz_shift.sdc
	$(call timing_model,1200mhz,func,SS)
	$(call timing_model,1200mhz,func,TT)
	$(call timing_model,1200mhz,func,FF)
	$(call timing_model,1200mhz,shift,SS)
	$(call timing_model,1200mhz,shift,TT)
	$(call timing_model,1200mhz,shift,FF)
	$(call timing_model,1100mhz,func,SS)
	$(call timing_model,1100mhz,func,TT)
	$(call timing_model,1100mhz,func,FF)
	$(call timing_model,1100mhz,shift,SS)
	$(call timing_model,1100mhz,shift,TT)
	$(call timing_model,1100mhz,shift,FF)
	rm $(foreach grade,$(GRADES),$(VIEWS)/model_$(grade)_func.sdc $(VIEWS)/model_$(grade)_shift.sdc)
	$(PYTHON) scripts/check_views.py --views $(VIEWS) --top venosa_hdr --rtl rtl/venosa_hdr.sv \
	    --def $(RESULTS)/6_final.def --corners $(VIEW_CORNERS) --modes func shift --groups $(MODEL_GROUPS) \
	    --mode-groups shift=$(MODEL_GROUPS_shift) --tech $(TECH_LEF) --libraries $(LEF_FILES) --session "$(LAYOUT_SESSION)" \
	    --shapes $(OPENING_SHAPES) --grades $(GRADES) > $(VIEWS)/views_check.txt \
	    || { cat $(VIEWS)/views_check.txt; exit 1; }
	$(PYTHON) scripts/compare_lef.py --reference $(PIN_REFERENCE) --lef $(VIEWS)/venosa_hdr.lef \
	    > $(VIEWS)/lef_compare.txt || { cat $(VIEWS)/lef_compare.txt; exit 1; }
	cat $(VIEWS)/views_check.txt $(VIEWS)/lef_compare.txt > $@
	cat $@
	$(MAKE) --no-print-directory skew-view
	$(MAKE) --no-print-directory spare-view

# Checks
check-floorplan: $(RESULTS)/3_2_global.odb
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_2_global.def --plan $(RESULTS)/floorplan_plan.json \
	    --lef $(LEF_FILES) --settings flow/settings.tcl --limits signoff/venosa_hdr.limits.toml

# An endpoint fails only if no mode constrains it: in the functional mode
# scan_en holds the scan inputs off, and the shift mode times them.
ci-flow: $(RESULTS)/3_2_global.odb
	$(call layout_stage,ci_checks,ci_checks_func,CI_MODE=func SDC_FILE=$(SDC))
	$(call layout_stage,ci_checks,ci_checks_shift,CI_MODE=shift SDC_FILE=$(SHIFT_SDC))
	$(PYTHON) scripts/ci_unconstrained.py $(RESULTS)/reports/ci_unconstrained_func.txt \
	    $(RESULTS)/reports/ci_unconstrained_shift.txt

equivalence: $(RESULTS)/eq/proof.log

$(STAMPS)/equivalence: $(RESULTS)/3_2_global.odb $(RTL_FILES) tools/*.py tools/flow.mk FORCE
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(RESULTS)/3_2_global.v --setting "tool=$(EQ_VERSION)"

$(RESULTS)/eq/proof.log: $(STAMPS)/equivalence
	$(call prove_equal,$(RESULTS)/3_2_global.v,$(RESULTS)/eq)

# Both speed grades sign off the one layout, venosa_hdr at 1.1 GHz and then
# venosa_hdr_1200mhz, one run at a time. Every run goes on after a failure, and
# the target fails at the end.
SIGNOFF_CONFIGS = signoff/venosa_hdr.toml signoff/venosa_hdr_1200mhz.toml

signoff-early: $(RESULTS)/3_place.odb
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run $$config --early $(RESULTS)/3_place.def \
	        --out $(BUILD)/signoff-early/$$(basename $$config .toml) || status=1; \
	done; \
	exit $$status

# Mutants and coverage judge the RTL and the bench, which both grades share, so
# they run at 1.1 GHz alone.
signoff-ci:
	status=0; \
	$(SIGNOFF) run signoff/venosa_hdr.toml --only lock,design,bench,mutants,coverage \
	    --out $(BUILD)/signoff-ci/venosa_hdr || status=1; \
	$(SIGNOFF) run signoff/venosa_hdr_1200mhz.toml --only lock,design,bench \
	    --out $(BUILD)/signoff-ci/venosa_hdr_1200mhz || status=1; \
	exit $$status

# The checks' own cases; those of the CI checks change the placed design
test-flow: $(RESULTS)/3_2_global.odb
	$(PYTHON) scripts/run_flow_cases.py tests/cases

ci-checks-case: $(RESULTS)/3_2_global.odb
	$(call layout_stage,ci_checks,ci_checks_case,CI_MODE=case CI_EDIT=$(CI_EDIT))

# The testbench runs with the binner's queue probe, which sign-off's build of the
# bench leaves out, at each clk_core period of BENCH_PERIODS (ns) in a folder of its
# own. BENCH_RUNS picks entries of tb/runs.txt by name.
BENCH_RUNS ?=
BENCH_PERIODS ?= 0.909 0.833
bench:
	status=0; \
	for period in $(BENCH_PERIODS); do \
	    echo "bench at $$period ns"; \
	    start=$$(date +%s); \
	    PERIOD_NS=$$period BUILD_DIR=$(CURDIR)/$(BUILD)/bench/$$period sh scripts/run_bench.sh $(BENCH_RUNS) \
	        || status=1; \
	    echo "bench at $$period ns took $$(( $$(date +%s) - start )) s"; \
	done; \
	exit $$status

# The model's own cases, the vectors' regeneration, the units' smoke tests, the
# register file's unit bench of FRAME_DONE with its clear-wins mutant, and the
# frame-edge bench. The unit bench alone places a clear in the cycle of a
# frame's finish. The frame-edge bench aims reads through the register port at
# the cycles around a finish, placing each frame by the core's access time, and
# runs frames whose eof comes on the first beat of a row.
UNITS_BUILD = $(abspath $(BUILD))

test-units:
	mkdir -p $(BUILD)
	$(PYTHON) tests/cases/model_test.py
	$(PYTHON) tests/cases/defect_count_model_test.py
	$(PYTHON) tests/cases/vectors_test.py
	BUILD_DIR=$(UNITS_BUILD)/reset_hold_case sh tests/cases/reset_hold_case.sh
	BUILD_DIR=$(UNITS_BUILD)/rtl_back sh tests/cases/run_back_end_smoke.sh 4 > $(BUILD)/back_end_smoke_4.log
	BUILD_DIR=$(UNITS_BUILD)/rtl_back sh tests/cases/run_back_end_smoke.sh 5 > $(BUILD)/back_end_smoke_5.log
	BUILD_DIR=$(UNITS_BUILD)/rtl_front sh tests/cases/front_end_run.sh tests/cases/front_end_framer_tb.sv \
	    tests/cases/front_end_register_tb.sv
	$(PYTHON) tests/cases/views_cases.py
	$(PYTHON) tests/cases/cell_models_test.py
	BUILD_DIR=$(UNITS_BUILD)/revision_tie_swap sh tests/cases/revision_tie_swap.sh
	BUILD_DIR=$(UNITS_BUILD)/frame_done_register sh tests/cases/front_end_run.sh tests/cases/frame_done_register_tb.sv
	RTL_DIR=$(CURDIR)/rtl BUILD_DIR=$(UNITS_BUILD)/frame_done_clear_wins sh tests/cases/frame_done_clear_wins.sh
	BUILD_DIR=$(UNITS_BUILD)/sram_clocks_open_case sh tests/cases/sram_clocks_open_case.sh
	BUILD_DIR=$(UNITS_BUILD)/frame_edges sh tests/cases/frame_edges.sh
	$(PYTHON) tests/cases/sram_enables_test.py
	$(PYTHON) tests/cases/power_breakdown_test.py

# The scan-shift check's failing case breaks a chain of the placed netlist
test-checks: $(RESULTS)/3_place.odb

ci: check-constraints test-units bench test-flow test-checks signoff-ci ci-flow check-floorplan equivalence signoff-early
	@echo "ci: $(words $^) passed, 0 failed"

# Pictures for the README and the run records: the final floorplan without
# routing, the same with the spare groups marked, the same with the SRAM
# clock gates and branch marked, the final layout, small, and
# the congestion markers of the first global route over the placed die
pictures: export RESOLUTION = 0.5
pictures: $(RESULTS)/6_final.gds
	$(PYTHON) scripts/floorplan_picture.py --def $(RESULTS)/6_final.def --lef $(LEF_FILES) \
	    --png $(RESULTS)/6_final_floorplan.png
	$(PYTHON) scripts/floorplan_picture.py --def $(RESULTS)/6_final.def --lef $(LEF_FILES) --spares \
	    --png $(RESULTS)/6_final_spares.png
	$(PYTHON) scripts/floorplan_picture.py --def $(RESULTS)/6_final.def --lef $(LEF_FILES) --sram-clock \
	    --png $(RESULTS)/6_final_sram_clock.png
	$(call draw,$(RESULTS)/6_final.def,$(RESULTS)/6_final_small.png)
	$(PYTHON) scripts/congestion_map.py --def $(RESULTS)/3_place.def \
	    --markers $(RESULTS)/reports/5_route_congestion.rpt --png $(RESULTS)/5_route_congestion.png

# The whole sign-off: the layout goes to GDS and views once, the command runs
# for each grade into build/signoff/NAME/, then the project's own checks and
# the hold cells run once. Everything runs, and the target fails at the end if
# any part failed. SIGNOFF_FLAGS (such as --record) go to every run of the
# command.
signoff: $(RESULTS)/6_final.gds views
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	exit $$status

# The same with the release bars, under which nothing may stay open
SIGNOFF_RELEASE_OUT ?= $(BUILD)/signoff-release

release: $(RESULTS)/6_final.gds views
	status=0; \
	$(MAKE) --no-print-directory signoff-run SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)" \
	    SIGNOFF_OUT=$(SIGNOFF_RELEASE_OUT) || status=1; \
	$(MAKE) --no-print-directory hold-cells || status=1; \
	exit $$status

# An earlier release rebuilt from this repository's history: commit $(1)
# checked out under folder $(2) and verified, and that commit's own `make
# signoff` run there, with its SIGNOFF lines printed at the end
define rebuild_release
	rm -rf $(2)
	git clone --quiet --no-checkout . $(2)
	git -C $(2) checkout --quiet --detach $(1)
	test "$$(git -C $(2) rev-parse HEAD)" = $(1)
	cd $(2) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES make signoff \
	    > signoff.log 2>&1; \
	status=$$?; \
	grep '^SIGNOFF ' signoff.log; \
	tail -n 3 signoff.log; \
	exit $$status
endef

# Release 1.2: its make signoff lays out release 1.1, applies the defect-count
# ECO to it and signs off both databases. It is not part of this release's
# sign-off.
RELEASE_1_2_COMMIT = c243d04b343f337ea483d7384129b4acc43b65b9
RELEASE_1_2_DIR = $(BUILD)/release-1.2

# Release 1.3: its make signoff lays out revision 2 at 1.1 GHz and signs it
# off as venosa_hdr. It is not part of this release's sign-off either.
RELEASE_1_3_COMMIT = 04cd53880b04c774a8b93c265788f7852c31e470
RELEASE_1_3_DIR = $(BUILD)/release-1.3

# Release 2.0: its make signoff lays out revision 2 at 0.833 ns and signs the
# one layout off as venosa_hdr and as venosa_hdr_1200mhz, without spare cells.
RELEASE_2_0_COMMIT = 9defff067d98c7fb20f42c114914fa01f3855933
RELEASE_2_0_DIR = $(BUILD)/release-2.0

# Release 2.1: its make signoff lays out revision 2 with the spare cells and
# signs the one layout off as venosa_hdr and as venosa_hdr_1200mhz.
RELEASE_2_1_COMMIT = ab08cf692d9bd3c64cfd85b22a43f106391c1de0
RELEASE_2_1_DIR = $(BUILD)/release-2.1

# Release 2.2: its make signoff lays out release 2.1, applies the frame-done
# metal fix to that routed database and signs off both layouts, each at both
# grades. It is not part of this release's sign-off.
RELEASE_2_2_COMMIT = 3c305d33e84ca19b3b5c465fa440a5ae37ca8927
RELEASE_2_2_DIR = $(BUILD)/release-2.2

# Release 3.0: its make signoff lays out revision 3 with the SRAM clock gates
# and signs the one layout off at both grades. It is not part of this
# release's sign-off.
RELEASE_3_0_COMMIT = 271ccd1f1db06f748cafd42fa3c055958a1e5efd
RELEASE_3_0_DIR = $(BUILD)/release-3.0

.PHONY: release-1.2 release-1.3 release-2.0 release-2.1 release-2.2 release-3.0
release-1.2:
	$(call rebuild_release,$(RELEASE_1_2_COMMIT),$(RELEASE_1_2_DIR))

release-1.3:
	$(call rebuild_release,$(RELEASE_1_3_COMMIT),$(RELEASE_1_3_DIR))

release-2.0:
	$(call rebuild_release,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0_DIR))

release-2.1:
	$(call rebuild_release,$(RELEASE_2_1_COMMIT),$(RELEASE_2_1_DIR))

release-2.2:
	$(call rebuild_release,$(RELEASE_2_2_COMMIT),$(RELEASE_2_2_DIR))

release-3.0:
	$(call rebuild_release,$(RELEASE_3_0_COMMIT),$(RELEASE_3_0_DIR))

# The pin reference written again from the rebuilt release 1.2 LEF, beside the
# committed one, which it must equal
.PHONY: pin-reference
pin-reference:
	$(PYTHON) scripts/lef_pins.py --lef $(RELEASE_1_2_DIR)/build/eco/flow/views/venosa_hdr.lef --release 1.2 \
	    --out $(BUILD)/venosa_hdr_1.2_pins.tsv
	diff $(PIN_REFERENCE) $(BUILD)/venosa_hdr_1.2_pins.tsv && echo "PASS pin reference: equal to $(PIN_REFERENCE)"

clean:
	rm -rf $(RESULTS)

# The command of a layout session, for the runners of the checks' cases
.PHONY: layout-session
layout-session:
	@echo '$(LAYOUT_SESSION)'

FORCE:

# The project's own checks on the final layout
include checks/checks.mk

# Worst slack by path class on the final layout, one timing session for each
# mode and corner. The parasitics are the own extraction at every corner, or
# DIR/CORNER.spef with PATH_SPEF_DIR=DIR, such as the sign-off's. Shift is also
# timed at TT, for hold between the two clock ports.
# Every session runs; the report then fails on any session that did not finish.
PATH_REPORTS ?= $(RESULTS)/reports
PATH_SESSIONS = func:SS func:FF shift:SS shift:TT shift:FF
PATH_WORST = 10

.PHONY: path-classes
path-classes: $(PATH_REPORTS)/path_classes.tsv

$(PATH_REPORTS)/path_classes.tsv: $(SDC) $(SHIFT_SDC) flow/path_classes.tcl flow/timing_session.tcl \
                                  flow/path_class_table.tcl scripts/path_classes.py \
                                  $(if $(PATH_SPEF_DIR),,$(CHECKS)/layout/final.spef)
	mkdir -p $(PATH_REPORTS)/path_classes
	for run in $(PATH_SESSIONS); do \
	    mode=$${run%%:*}; corner=$${run#*:}; \
	    sdc=$$(if [ $$mode = func ]; then echo $(SDC); else echo $(SHIFT_SDC); fi); \
	    worst=$$(if [ $$run = func:SS ]; then echo $(PATH_WORST); else echo 0; fi); \
	    env FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) MODE=$$mode CORNER=$$corner DEF_FILE=$(FINAL_DEF) \
	        SPEF_FILE=$(if $(PATH_SPEF_DIR),$(PATH_SPEF_DIR)/$$corner.spef,$(CHECKS)/layout/final.spef) \
	        SDC_FILE=$$sdc WORST=$$worst OUT=$(PATH_REPORTS)/path_classes \
	        $(LAYOUT_SESSION) flow/path_classes.tcl \
	        > $(PATH_REPORTS)/path_classes/$${mode}_$$corner.log 2>&1 || true; \
	done
	$(PYTHON) scripts/path_classes.py $(foreach run,$(PATH_SESSIONS),--session $(subst :, ,$(run)) \
	    $(PATH_REPORTS)/path_classes/$(subst :,_,$(run)).tsv $(PATH_REPORTS)/path_classes/$(subst :,_,$(run)).log) \
	    --worst $(PATH_REPORTS)/path_classes/worst_func_SS.tsv $(PATH_WORST) --folder $(PATH_REPORTS)/path_classes \
	    --report $(PATH_REPORTS)/path_classes.txt --table $(PATH_REPORTS)/path_classes.tsv \
	    || { cat $(PATH_REPORTS)/path_classes.txt; rm -f $(PATH_REPORTS)/path_classes.tsv; exit 1; }
	cat $(PATH_REPORTS)/path_classes.txt

# Hold cells of the final layout by whether their fanout reaches scan inputs or
# functional pins
.PHONY: hold-cells
hold-cells:
	mkdir -p $(PATH_REPORTS)
	env PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) TREE_DEF=$(TREE_DEF) REPORT=$(PATH_REPORTS)/hold_cells.txt \
	    $(LAYOUT_SESSION) flow/hold_cells.tcl > $(PATH_REPORTS)/hold_cells.log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(PATH_REPORTS)/hold_cells.log; exit 1; }
	grep '^hold cells: ' $(PATH_REPORTS)/hold_cells.log
	cat $(PATH_REPORTS)/hold_cells.txt

# The skew schedule of the final layout as a document for the chip's top level
.PHONY: skew-view
skew-view: $(CHECKS)/layout/arrivals_SS.tsv $(CHECKS)/layout/arrivals_FF.tsv $(PATH_REPORTS)/path_classes.tsv
	mkdir -p $(VIEWS)
	$(PYTHON) scripts/skew_schedule_view.py --schedule $(SKEW_SCHEDULE) $(ARRIVAL_CORNERS) \
	    --path-classes $(PATH_REPORTS)/path_classes.tsv --out $(VIEWS)/skew_schedule.rst


# Failing setup endpoints by path class on the final layout, one func session at
# SS with each grade's functional constraints, as scripts/constraints.py writes
# them. It is not part of the sign-off, and it fails only when a session or the
# report fails.
CENSUS_REPORTS ?= $(PATH_REPORTS)/census
CENSUS_SESSIONS = 833:$(SDC) 909:$(SDC_1100MHZ)

.PHONY: census
census: $(CENSUS_REPORTS)/census.txt

$(CENSUS_REPORTS)/census.txt: $(SDC) $(SDC_1100MHZ) flow/census.tcl flow/timing_session.tcl flow/path_class_table.tcl \
                              scripts/census.py scripts/census_flops.py checks/utilization.py $(RTL_FILES) \
                              $(if $(PATH_SPEF_DIR),,$(CHECKS)/layout/final.spef) FORCE
	rm -rf $(CENSUS_REPORTS) && mkdir -p $(CENSUS_REPORTS)
	for run in $(CENSUS_SESSIONS); do \
	    period=$${run%%:*}; \
	    env FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) CENSUS_NAME=func_SS_$$period DEF_FILE=$(FINAL_DEF) \
	        SPEF_FILE=$(if $(PATH_SPEF_DIR),$(PATH_SPEF_DIR)/SS.spef,$(CHECKS)/layout/final.spef) \
	        SDC_FILE=$${run#*:} OUT=$(CENSUS_REPORTS) \
	        $(LAYOUT_SESSION) flow/census.tcl > $(CENSUS_REPORTS)/func_SS_$$period.log 2>&1 || true; \
	done
	$(PYTHON) checks/utilization.py --def $(FLOORPLAN_DEF) --lef $(CHECK_LEF) \
	    --report $(CENSUS_REPORTS)/utilization.txt > /dev/null || true
	$(PYTHON) scripts/census.py report $(foreach run,$(CENSUS_SESSIONS),--session $(firstword $(subst :, ,$(run))) \
	    $(CENSUS_REPORTS) func_SS_$(firstword $(subst :, ,$(run)))) --rtl rtl --lef $(CHECK_LEF) \
	    --utilization $(CENSUS_REPORTS)/utilization.txt --report $(CENSUS_REPORTS)/census.txt \
	    || { cat $(CENSUS_REPORTS)/census.txt; rm -f $(CENSUS_REPORTS)/census.txt; exit 1; }
	cat $(CENSUS_REPORTS)/census.txt
