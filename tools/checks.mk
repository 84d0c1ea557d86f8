# Simulator of the project's own checks, included by checks/checks.mk

POPPY ?= poppy

# Four-state run from an unknown start, without delays: file list $(1), top $(2),
# include folder $(3), log $(4). The exit status goes into the log, which the
# check then reads, so that a crash or a compile error fails it.
define simulate
	$(POPPY) sim -f $(1) --top $(2) -I $(3) --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 \
	    --cache $(CHECKS)/cache > $(4) 2>&1; echo "simulator exit $$?" >> $(4)
endef
