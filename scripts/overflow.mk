# Global route alone on a clock tree database, its congestion report and a
# map of the overflowed gcell edges. BUILD holds cts/ and views/, as the
# flow's build folder does; BEFORE names an earlier congestion report for
# the map.
#   make -f scripts/overflow.mk BUILD=build/flow [BEFORE=...] overflow-map

include tools/tools.mk

BUILD ?= build/flow
DESIGN := baradero_sce
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
OVERFLOW := $(BUILD)/overflow
BEFORE ?=
WINDOW ?= 850 380 4050 880

.PHONY: overflow-map

overflow-map:
	mkdir -p $(OVERFLOW)
	FLOW_BUILD=$(BUILD) $(call lay_out,scripts/global_route_overflow.tcl,$(OVERFLOW)/route.log)
	python3 scripts/overflow_map.py $(OVERFLOW)/congestion.rpt $(OVERFLOW)/$(DESIGN).def \
	  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(BUILD)/views/$(SRAM).lef \
	  --wide $(OVERFLOW)/wide_nets.txt --png $(OVERFLOW)/map.png --window $(WINDOW) \
	  $(if $(BEFORE),--before $(BEFORE)) | tee $(OVERFLOW)/map.txt
