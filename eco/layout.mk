# Release 2.2: the frame-done metal fix on release 2.1's routed database, included by the Makefile
# Each stage saves its result in $(ECO_RESULTS) and reruns when its inputs'
# content changes. Release 2.1's results are read, never written.

ECO ?= $(BUILD)/eco
ECO_RESULTS ?= $(ECO)/flow
ECO_STAMPS ?= $(ECO)/stamps
ECO_CHANGES ?= eco/frame_done/changes.tsv
FROZEN_RESULTS ?= $(BUILD)/flow
ECO_START = $(FROZEN_RESULTS)/6_final.odb
ECO_LAYOUT = ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES) ECO_RESULTS=$(ECO_RESULTS)
CELL_LEF_FILES = $(filter-out %fakeram_256x128.lef,$(LEF_FILES))

.PHONY: eco-apply eco-route eco-final eco-picture

$(ECO_STAMPS)/.folder:
	mkdir -p $(ECO_STAMPS) $(ECO_RESULTS)/reports
	touch $@

# The ECO's own sub-make sets RESULTS to its folder, where these rules would
# stand over release 2.1's: they are left out there.
ifneq ($(RESULTS),$(ECO_RESULTS))

# Every net that the list reroutes has its release 2.1 wiring in M1 to M5.
$(ECO_RESULTS)/reports/eco_nets.txt: $(ECO_CHANGES) scripts/eco_nets.py $(FROZEN_RESULTS)/6_final.def | $(ECO_STAMPS)/.folder
	$(PYTHON) scripts/eco_nets.py --def $(FROZEN_RESULTS)/6_final.def --changes $(ECO_CHANGES) --report $@.new \
	    || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

# The change list applied by query, and the revision net's tie end moved
eco-apply: $(ECO_RESULTS)/1_splice.def

$(ECO_STAMPS)/apply: $(ECO_RESULTS)/reports/eco_nets.txt $(ECO_CHANGES) flow/eco_apply.tcl flow/libraries.tcl \
                     scripts/eco_splice.py FORCE | $(ECO_STAMPS)/.folder
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(FROZEN_RESULTS)/6_final.def $(CELL_LEF_FILES) \
	    --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/1_splice.def: RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/1_splice.def: $(ECO_STAMPS)/apply
	$(call layout_stage,eco_apply,,$(ECO_LAYOUT))
	$(PYTHON) scripts/eco_splice.py --def $(ECO_RESULTS)/1_apply.def --changes $(ECO_CHANGES) --lef $(CELL_LEF_FILES) \
	    --out $@.new --report $(ECO_RESULTS)/reports/eco_splice.txt
	mv $@.new $@

# The changed nets routed with the others held, and spliced into the patched DEF
eco-route: $(ECO_RESULTS)/2_route.def

$(ECO_STAMPS)/route: $(ECO_RESULTS)/1_splice.def flow/eco_route.tcl flow/libraries.tcl flow/settings.tcl \
                     scripts/eco_merge.py FORCE | $(ECO_STAMPS)/.folder
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_RESULTS)/eco_nets.txt --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/2_route.def: RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/2_route.def: $(ECO_STAMPS)/route
	$(call layout_stage,eco_route,,$(ECO_LAYOUT))
	$(PYTHON) scripts/eco_merge.py --def $(ECO_RESULTS)/1_splice.def --routed $(ECO_RESULTS)/2_routed_nets.def \
	    --nets $(ECO_RESULTS)/eco_nets.txt --out $@.new --report $(ECO_RESULTS)/reports/eco_merge.txt
	mv $@.new $@

# Final database, checks and GDS. Fill is release 2.1's, which the fix keeps.
eco-final: $(ECO_RESULTS)/6_final.gds

$(ECO_STAMPS)/final: $(ECO_RESULTS)/2_route.def flow/eco_finish.tcl flow/libraries.tcl flow/settings.tcl \
                     scripts/merge_gds.py $(SDC) FORCE | $(ECO_STAMPS)/.folder
	$(PYTHON) scripts/stamp.py $@ $(filter-out FORCE,$^) $(ECO_CHANGES) --setting "tool=$(PNR_VERSION)"

$(ECO_RESULTS)/6_final.gds: RESULTS := $(ECO_RESULTS)
$(ECO_RESULTS)/6_final.gds: $(ECO_STAMPS)/final
	$(call layout_stage,eco_finish,,$(ECO_LAYOUT))
	test ! -s $(ECO_RESULTS)/reports/eco_drc.rpt || { head -20 $(ECO_RESULTS)/reports/eco_drc.rpt; exit 1; }
	grep -q 'Found 0 net violations' $(ECO_RESULTS)/logs/eco_finish.log
	grep -q 'Found 0 pin violations' $(ECO_RESULTS)/logs/eco_finish.log
	$(call stream_gds,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.gds)
	$(call draw,$(ECO_RESULTS)/6_final.def,$(ECO_RESULTS)/6_final.png)

# The fix's wiring over the cells around it
eco-picture: $(ECO_RESULTS)/6_final_fix.png

$(ECO_RESULTS)/6_final_fix.png: $(ECO_RESULTS)/6_final.gds flow/eco_image.tcl
	rm -f $@
	env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(ECO_RESULTS)/6_final.def \
	    NETS=$(ECO_RESULTS)/eco_nets.txt IMAGE=$@ $(OPENROAD) -no_init -no_splash -exit flow/eco_image.tcl \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	test -s $@

endif
