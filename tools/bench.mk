# Testbench runs in Poppy, four-state, one per line of tb/runs.txt, with the binner's
# queue probe
# Use: make -f tools/bench.mk bench-poppy [BENCH_RUNS="workload edges"]

POPPY ?= poppy
BENCH_BUILD ?= build/bench/poppy
BENCH_RTL ?= $(sort $(wildcard rtl/*.sv))
BENCH_FILES = $(BENCH_RTL) tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv \
              tb/queue_slack_probe.sv tb/venosa_hdr_tb.sv
BENCH_PERIOD_NS ?= 0.909
BENCH_SEED ?= 1
BENCH_RUNS ?=

.PHONY: bench-poppy

bench-poppy:
	mkdir -p $(BENCH_BUILD)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_BUILD)/files.f
	status=0; \
	while read -r plusargs; do \
	    name=$${plusargs#+test=}; name=$${name%% *}; \
	    if [ -n "$(BENCH_RUNS)" ] && ! echo " $(BENCH_RUNS) " | grep -q " $$name "; then continue; fi; \
	    $(POPPY) sim -f $(BENCH_BUILD)/files.f -D QUEUE_SLACK_PROBE --top venosa_hdr_tb --timescale 1ns/1ps \
	        --seed $(BENCH_SEED) --threads 4 --build-threads 4 --cache $(BENCH_BUILD)/cache \
	        $$plusargs +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$name.log 2>&1; \
	    result=$$(tail -1 $(BENCH_BUILD)/$$name.log); \
	    echo "$$name: $$result"; \
	    [ "$$result" = "BENCH PASS" ] || status=1; \
	done < tb/runs.txt; \
	exit $$status
