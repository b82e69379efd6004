# The core clock's latest pin as the clock check counts it, and each stage
# of the paths to TERMS_SINKS with its cell and wire delay, on one layout
# and one wire model (record C1). TERMS_MODEL is check (the platform's wire
# RC alone, as the clock check estimates), stage (the tree stage's wire RC)
# or a SPEF file at ss.
TERMS ?= build/terms
TERMS_LAYOUT ?= $(BUILD)/cts/$(DESIGN).def
TERMS_MODEL ?= check
TERMS_NAME ?= $(basename $(notdir $(TERMS_LAYOUT)))_$(basename $(notdir $(TERMS_MODEL)))
TERMS_SINKS ?= u_adc_fifo.smp_i[7]$$_DFFE_PP0P_/CLK u_rotator.partial_valid$$_DFF_PP0_/CLK u_rst_free.meta$$_DFF_PN0_/CLK

.PHONY: clock-terms
clock-terms:
	@mkdir -p $(TERMS)
	@TERMS_LAYOUT=$(TERMS_LAYOUT) TERMS_MODEL=$(TERMS_MODEL) TERMS_SDC=constraints/func.sdc TERMS_SINKS='$(TERMS_SINKS)' \
	  $(call lay_out,scripts/clock_terms.tcl,$(TERMS)/$(TERMS_NAME).log) || { tail -5 $(TERMS)/$(TERMS_NAME).log; false; }
	@grep -E '^(figure|late|path|stage) ' $(TERMS)/$(TERMS_NAME).log
