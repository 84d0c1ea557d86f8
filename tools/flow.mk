# Tool commands of the flow, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 8

# Versions that every stamp carries, so that a new tool reruns its stages
SYNTH_VERSION = $(shell $(GATESYN) --version 2>&1 | head -1)
PNR_VERSION = $(shell $(LAYPNR) -version 2>&1 | tail -1)
EQ_VERSION = $(shell $(EQCHECK) --version 2>&1 | head -1)

# Synthesis into folder $(1) at lane count $(2), units kept apart $(3)
define synthesize
	rm -rf $(1) && mkdir -p $(1)
	env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(1) CORRECTOR_LANES=$(2) KEEP_UNITS="$(3)" \
	    RTL_FILES="$(RTL_FILES)" SDC_FILE=$(SDC) THREADS=$(THREADS) \
	    $(GATESYN) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-6]|PROOF-001' $(1)/synth.log | cut -c1-200
endef

# One layout stage: flow/$(1).tcl, logged as $(RESULTS)/logs/$(2).log, with
# settings $(3) in its environment
define layout_stage
	mkdir -p $(RESULTS)/logs $(RESULTS)/reports
	env FLOW_DIR=$(CURDIR) RESULTS=$(RESULTS) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC) $(3) \
	    $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit -log $(RESULTS)/logs/$(or $(2),$(1)).log \
	    flow/$(1).tcl > /dev/null 2>&1 \
	    || { grep -E '^(Error|\[ERROR)' $(RESULTS)/logs/$(or $(2),$(1)).log | head -20; \
	         tail -20 $(RESULTS)/logs/$(or $(2),$(1)).log; exit 1; }
	$(LOG_CHECK) $(RESULTS)/logs/$(or $(2),$(1)).log
endef

# A session on a saved layout: the own checks' extraction and timing, the path
# classes, the hold-cell report and the abstract's read at a top level
LAYOUT_SESSION = $(LAYPNR) -no_init -no_splash -exit -threads 4

# Messages in a layout log that the flow takes as errors: a constraint that
# names nothing, a cell or pin that is not found.
LOG_CHECK = $(PYTHON) tools/log_check.py

# Picture of a DEF, drawn by OpenROAD's GUI without a display, since laypnr
# accepts save_image and writes no file
define draw
	rm -f $(2)
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(CURDIR) PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(1) IMAGE=$(2) \
	    $(OPENROAD) -no_init -no_splash -exit flow/image.tcl > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
	test -s $(2) || { tail -20 $(2).log; echo "draw: no picture $(2)"; exit 1; }
endef

# GDS of a routed DEF, merged with the cells' layouts by KLayout
define stream_gds
	$(KLAYOUT) -zz -rd def_file=$(1) -rd out=$(2) -rd platform=$(PLATFORM_DIR) -rd top=venosa_hdr \
	    -r scripts/merge_gds.py > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	tail -1 $(2).log
endef

# Equivalence of the placed netlist $(1) with the RTL, in folder $(2)
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
define prove_equal
	rm -rf $(2) && mkdir -p $(2)/in
	$(GATESYN) ref --top venosa_hdr $(if $(CORRECTOR_LANES),-G CORRECTOR_LANES=$(CORRECTOR_LANES)) \
	    $(addprefix --lib ,$(EQ_LIBS)) --lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	    --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(RTL_FILES) \
	    > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(PYTHON) tools/strip_port.py --port scan_out $(1) $(2)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	$(PYTHON) tools/eqcheck_job.py --libs "$(EQ_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib" --findings $(2)/in/findings.txt > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQCHECK) --config job.yaml > proof.log 2>&1; \
	    status=$$?; tail -15 proof.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: eqcheck ended with $$status, which is no pass"; exit 1; fi
endef
