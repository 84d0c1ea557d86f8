# The project's own sign-off checks on the final layout, included by the Makefile

CHECKS ?= $(BUILD)/checks
CHECK_LEF = $(LEF_FILES)
FINAL_DEF ?= $(RESULTS)/6_final.def
FINAL_NETLIST ?= $(RESULTS)/6_final.v
SYNTH_NETLIST ?= $(NETLIST)
FLOORPLAN_DEF ?= $(RESULTS)/2_floorplan.def
TREE_DEF ?= $(RESULTS)/4_1_tree.def
STITCH_REPORT ?= $(RESULTS)/reports/scan_chains.txt
SKEW_SCHEDULE ?= checks/skew_schedule.tsv
SLEW_SDC ?= $(SDC) $(SHIFT_SDC)
SLEW_RUNS ?= func:SS func:FF shift:SS shift:FF
OWN_CHECKS = scan-shift reset-x utilization clock-tree skew-schedule vt-share hold-area clock-slew spare-cells \
             sram-clocks-open

include tools/checks.mk

# Sub-makes read the same files as this one
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

.PHONY: own-checks test-checks signoff-run $(addprefix check-,$(OWN_CHECKS))

# Every check runs, and the target fails at the end if any failed.
own-checks:
	mkdir -p $(CHECKS)
	status=0; \
	for check in $(OWN_CHECKS); do \
	    $(CHECKS_MAKE) check-$$check || status=1; \
	done; \
	cat $(addprefix $(CHECKS)/,$(addsuffix .out,$(OWN_CHECKS))) > $(CHECKS)/summary.txt; \
	grep -E '^(FIGURE|PASS|FAIL|NOT APPLICABLE)' $(CHECKS)/summary.txt; \
	exit $$status

# One check: its lines go to the screen and to $(CHECKS)/NAME.out
define judge
	$(1) > $(CHECKS)/$(2).out 2>&1; status=$$?; cat $(CHECKS)/$(2).out; exit $$status
endef

# Simulation models of the kit's cells
$(CHECKS)/cells.v: checks/cell_models.py
	mkdir -p $(CHECKS)
	$(PYTHON) checks/cell_models.py --platform $(PLATFORM_DIR) --out $@

# Scan shift through every chain of the final netlist
check-scan-shift: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/scan
	$(PYTHON) checks/sim_netlist.py $(FINAL_NETLIST) --out $(CHECKS)/scan/netlist.v --chains $(CHECKS)/scan/chains.svh \
	    --table $(CHECKS)/scan/chains.tsv --stitch-report $(STITCH_REPORT)
	printf '%s\n' $(CHECKS)/cells.v tb/models/fakeram_256x128.sv $(CHECKS)/scan/netlist.v checks/scan_shift_tb.sv \
	    > $(CHECKS)/scan/files.f
	$(call simulate,$(CHECKS)/scan/files.f,scan_shift_tb,$(CHECKS)/scan,$(CHECKS)/scan/run.log)
	$(call judge,$(PYTHON) checks/scan_shift.py --log $(CHECKS)/scan/run.log --chains $(CHECKS)/scan/chains.tsv \
	    --report $(CHECKS)/scan_shift.txt,scan-shift)

# Both resets from an unknown start, on the synthesized and the final netlist
RESET_NETLISTS ?= synth:$(SYNTH_NETLIST) final:$(FINAL_NETLIST)

check-reset-x: $(CHECKS)/cells.v
	mkdir -p $(CHECKS)/reset
	for run in $(RESET_NETLISTS); do \
	    name=$${run%%:*}; \
	    $(PYTHON) checks/sim_netlist.py $${run#*:} --out $(CHECKS)/reset/$$name.v || exit 1; \
	    printf '%s\n' $(CHECKS)/cells.v tb/models/fakeram_256x128.sv $(CHECKS)/reset/$$name.v \
	        checks/reset_x_tb.sv > $(CHECKS)/reset/$$name.f; \
	    $(call simulate,$(CHECKS)/reset/$$name.f,reset_x_tb,$(CHECKS)/reset,$(CHECKS)/reset/$$name.log); \
	done
	$(call judge,$(PYTHON) checks/reset_x.py $(foreach run,$(RESET_NETLISTS),\
	    --run $(firstword $(subst :, ,$(run))) $(CHECKS)/reset/$(firstword $(subst :, ,$(run))).log) \
	    --report $(CHECKS)/reset_x.txt,reset-x)

# Utilization at the floorplan
check-utilization:
	mkdir -p $(CHECKS)
	$(call judge,$(PYTHON) checks/utilization.py --def $(FLOORPLAN_DEF) --lef $(CHECK_LEF) \
	    --target 54 --tolerance 1 --report $(CHECKS)/utilization.txt,utilization)

# Extracted parasitics and clock arrivals, one corner a session
$(CHECKS)/layout/final.spef: $(FINAL_DEF) checks/extract.tcl checks/rename_nets.tcl tools/flow.mk
	mkdir -p $(CHECKS)/layout
	env FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(FINAL_DEF) SPEF_FILE=$@ \
	    $(LAYOUT_SESSION) checks/extract.tcl > $(CHECKS)/layout/extract.log 2>&1 \
	    || { rm -f $@; tail -5 $(CHECKS)/layout/extract.log; exit 1; }

$(CHECKS)/layout/arrivals_%.tsv: $(CHECKS)/layout/final.spef $(SDC) checks/clock_arrivals.tcl
	env FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$* DEF_FILE=$(FINAL_DEF) SPEF_FILE=$< SDC_FILE=$(SDC) \
	    ARRIVALS=$@ $(LAYOUT_SESSION) checks/clock_arrivals.tcl \
	    > $(CHECKS)/layout/arrivals_$*.log 2>&1 || rm -f $@

ARRIVAL_CORNERS = $(foreach corner,SS FF,--corner $(corner) $(CHECKS)/layout/arrivals_$(corner).tsv \
                  $(CHECKS)/layout/arrivals_$(corner).log)

check-clock-tree: $(CHECKS)/layout/arrivals_SS.tsv $(CHECKS)/layout/arrivals_FF.tsv
	$(call judge,$(PYTHON) checks/clock_tree.py $(ARRIVAL_CORNERS) --report $(CHECKS)/clock_tree.txt,clock-tree)

check-skew-schedule: $(CHECKS)/layout/arrivals_SS.tsv $(CHECKS)/layout/arrivals_FF.tsv
	$(call judge,$(PYTHON) checks/skew_schedule.py --schedule $(SKEW_SCHEDULE) $(ARRIVAL_CORNERS) \
	    --report $(CHECKS)/skew_schedule.txt,skew-schedule)

# Cell mix of the final layout
check-vt-share:
	mkdir -p $(CHECKS)
	$(call judge,$(PYTHON) checks/vt_share.py --def $(FINAL_DEF) --lef $(CHECK_LEF) \
	    --report $(CHECKS)/vt_share.txt,vt-share)

check-hold-area:
	mkdir -p $(CHECKS)
	$(call judge,$(PYTHON) checks/hold_area.py --def $(FINAL_DEF) --before $(TREE_DEF) --lef $(CHECK_LEF) \
	    --report $(CHECKS)/hold_area.txt,hold-area)

# Spare groups and revision ties in the synthesized netlist and the final layout,
# and the farthest register from a group
SPARE_SOURCES = --top rtl/venosa_hdr.sv --register-file rtl/reg_file.sv --group rtl/spare_group.sv \
                --revision rtl/revision_ties.sv
SPARE_INPUTS = --netlist $(SYNTH_NETLIST) --def $(FINAL_DEF) --floorplan $(FLOORPLAN_DEF) --lef $(CHECK_LEF) \
               $(SPARE_SOURCES)

check-spare-cells:
	mkdir -p $(CHECKS)
	$(call judge,$(PYTHON) checks/spare_cells.py $(SPARE_INPUTS) --report $(CHECKS)/spare_cells.txt,spare-cells)

# The same check's table of the groups and revision bits, for a later metal fix
.PHONY: spare-view
spare-view:
	mkdir -p $(VIEWS)
	$(PYTHON) checks/spare_cells.py $(SPARE_INPUTS) --report $(VIEWS)/spare_cells_check.txt \
	    --table $(VIEWS)/spare_cells.rst > /dev/null || { cat $(VIEWS)/spare_cells_check.txt; exit 1; }

# Clock-path slew, measured only where an SDC sets a limit
check-clock-slew:
	mkdir -p $(CHECKS)/layout
	if grep -qs -e '-clock_path' $(SLEW_SDC); then \
	    $(CHECKS_MAKE) $(CHECKS)/layout/final.spef || exit 1; \
	    for run in $(SLEW_RUNS); do \
	        mode=$${run%%:*}; corner=$${run#*:}; \
	        sdc=$$(echo $(SLEW_SDC) | tr ' ' '\n' | grep "/$$mode.sdc$$"); \
	        env FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DEF_FILE=$(FINAL_DEF) \
	            SPEF_FILE=$(CHECKS)/layout/final.spef SDC_FILE=$$sdc SLEWS=$(CHECKS)/layout/slews_$${mode}_$$corner.tsv \
	            $(LAYOUT_SESSION) checks/clock_slew.tcl \
	            > $(CHECKS)/layout/slews_$${mode}_$$corner.log 2>&1; \
	    done; \
	fi
	$(call judge,$(PYTHON) checks/clock_slew.py --sdc $(SLEW_SDC) --report $(CHECKS)/clock_slew.txt \
	    $(if $(shell grep -s -e '-clock_path' $(SLEW_SDC)),--slews $(foreach run,$(SLEW_RUNS),\
	    $(run):$(CHECKS)/layout/slews_$(subst :,_,$(run)).tsv:$(CHECKS)/layout/slews_$(subst :,_,$(run)).log)),clock-slew)

# The locked bench's runs at both grades' periods with every SRAM clock gate held open,
# so that a macro's unknown read data after an idle cycle reaches any consumer that takes it
SRAM_CHECK_RTL ?= rtl
SRAM_CHECK_PERIODS ?= 0.909 0.833

.PHONY: test-sram-clocks-open
check-sram-clocks-open:
	mkdir -p $(CHECKS)
	$(call judge,$(PYTHON) checks/sram_clocks_open.py --rtl $(SRAM_CHECK_RTL) --periods $(SRAM_CHECK_PERIODS) \
	    --build $(CHECKS)/sram_clocks_open,sram-clocks-open)

test-sram-clocks-open:
	BUILD_DIR=$(CURDIR)/$(BUILD)/sram_clocks_open_case sh tests/cases/sram_clocks_open_case.sh

# Each SRAM's enabled cycles in the workload run, derived from its frame plan, against
# ce_in, the macro clock and the macro power of each grade's sign-off. It reads the
# sign-off's outputs, so signoff-run runs it after the sign-off command.
SRAM_ENABLES_CONFIGS ?= venosa_hdr venosa_hdr_1200mhz

.PHONY: sram-enables test-sram-enables
sram-enables:
	$(PYTHON) scripts/sram_enables.py --platform $(PLATFORM_DIR) $(addprefix $(SIGNOFF_OUT)/,$(SRAM_ENABLES_CONFIGS))

test-sram-enables:
	$(PYTHON) tests/cases/sram_enables_test.py

# Each grade's workload power by part, by SRAM macro and by unit, from the
# sign-off's report and per-instance power table and the final netlist, written
# beside the sign-off's outputs as CONFIG.power_breakdown.txt and .tsv. It fails
# when the table does not add up to the report or a cell has no unit.
POWER_CONFIGS ?= $(SRAM_ENABLES_CONFIGS)

.PHONY: power-breakdown test-power-breakdown
power-breakdown:
	status=0; \
	for config in $(POWER_CONFIGS); do \
	    $(PYTHON) scripts/power_breakdown.py --signoff $(SIGNOFF_OUT)/$$config --netlist $(FINAL_NETLIST) \
	        --limits signoff/$$config.limits.toml --table $(SIGNOFF_OUT)/$$config.power_breakdown.tsv \
	        > $(SIGNOFF_OUT)/$$config.power_breakdown.txt || status=1; \
	    tail -1 $(SIGNOFF_OUT)/$$config.power_breakdown.txt; \
	done; \
	exit $$status

test-power-breakdown:
	$(PYTHON) tests/cases/power_breakdown_test.py

# Each check fails on a bad input of its own
test-checks:
	$(PYTHON) checks/run_cases.py tests/cases

# The sign-off command on each configuration in turn, each into a folder of its
# name under SIGNOFF_OUT, then the SRAM enabled-cycle check and the power
# breakdown on their outputs and the project's own checks once
SIGNOFF_OUT ?= $(BUILD)/signoff
SIGNOFF_CONFIGS ?= signoff/venosa_hdr.toml

signoff-run:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    $(SIGNOFF) run $$config --out $(SIGNOFF_OUT)/$$(basename $$config .toml) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(CHECKS_MAKE) sram-enables || status=1; \
	$(CHECKS_MAKE) power-breakdown || status=1; \
	$(CHECKS_MAKE) own-checks || status=1; \
	exit $$status
