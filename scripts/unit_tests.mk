# Unit benches for the correlator's angle and the integer-offset search,
# each against a bit-exact reference, and their mutant runs. Both run in
# Verilator on one thread with the kit's cell and macro models, as the bench
# does. The include needs judge and expect_failure from scripts/checks.mk.
UNITS := build/units
UNIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# UNIT_COVERAGE=1 builds the benches with coverage points, which each run writes to coverage.dat in
# its folder (make coverage-merged)
unit_coverage = $(if $(UNIT_COVERAGE),$(call coverage_file,$(1)/coverage.dat))

# model build: folder, top, sources
unit_build = verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  $(if $(UNIT_COVERAGE),$(coverage_build_option)) -DFUNCTIONAL -DUNIT_DELAY= --top-module $(2) --Mdir $(1)/model -o bench $(3) \
  -v $(UNIT_CELLS)/primitives.v -v $(UNIT_CELLS)/sky130_fd_sc_hd.v > $(1)/build.log 2>&1 \
  || { tail -20 $(1)/build.log; false; }

angle_sources = $(addprefix $(1)/,sce_pkg.sv sce_sram_512x32.sv sce_clock_gate.sv sce_gi_corr.sv) \
  tests/units/gi_corr_angle_tb.sv $(UNIT_SRAM)
step_sources = $(addprefix $(1)/,sce_pkg.sv sce_sram_512x32.sv sce_clock_gate.sv sce_gi_corr.sv) \
  tests/units/gi_corr_step_tb.sv $(UNIT_SRAM)
offset_sources = $(addprefix $(1)/,sce_pkg.sv sce_clock_gate.sv sce_cpilot.sv) tests/units/cpilot_offset_tb.sv
gap_sources = $(addprefix $(1)/,sce_pkg.sv sce_sync.sv sce_clock_gate.sv sce_sequencer.sv) tests/units/sequencer_gap_tb.sv

# The macro models print every access, so those lines are dropped from the
# log. The checks need the bench's closing DONE line, so a run that stops
# early fails although the pipe hides its exit status.

# run and check: folder, rtl folder
define unit_angle
@rm -rf $(1)
@mkdir -p $(1)
@python3 tests/units/gi_corr_angle.py stimulus $(1)/stimulus.txt
@$(call unit_build,$(1),gi_corr_angle_tb,$(call angle_sources,$(2)))
@$(1)/model/bench +stimulus=$(1)/stimulus.txt $(call unit_coverage,$(1)) | grep -v ' Reading \| Writing ' > $(1)/run.log
endef

define unit_step
@rm -rf $(1)
@mkdir -p $(1)
@python3 tests/units/gi_corr_step.py stimulus $(1)/stimulus.txt $(1)/steps.txt
@$(call unit_build,$(1),gi_corr_step_tb,$(call step_sources,$(2)))
@$(1)/model/bench +stimulus=$(1)/stimulus.txt +steps=$(1)/steps.txt $(call unit_coverage,$(1)) | grep -v ' Reading \| Writing ' > $(1)/run.log
endef

define unit_offset
@rm -rf $(1)
@mkdir -p $(1)
@python3 tests/units/cpilot_offset.py stimulus $(1)/stimulus.txt
@$(call unit_build,$(1),cpilot_offset_tb,$(call offset_sources,$(2)))
@$(1)/model/bench +stimulus=$(1)/stimulus.txt $(call unit_coverage,$(1)) > $(1)/run.log
endef

define unit_gap
@rm -rf $(1)
@mkdir -p $(1)
@$(call unit_build,$(1),sequencer_gap_tb,$(call gap_sources,$(2)))
@$(1)/model/bench $(call unit_coverage,$(1)) > $(1)/run.log 2>&1 || true
endef

.PHONY: unit-tests unit-tests-fault unit-angle unit-offset unit-step unit-gap unit-angle-fault unit-offset-fault \
  unit-step-fault unit-gap-fault

unit-tests: unit-angle unit-offset unit-step unit-gap

unit-tests-fault: unit-angle-fault unit-offset-fault unit-step-fault unit-gap-fault

unit-angle:
	$(call unit_angle,$(UNITS)/angle,rtl)
	@status=0; python3 tests/units/gi_corr_angle.py check $(UNITS)/angle/stimulus.txt $(UNITS)/angle/run.log \
	  > $(UNITS)/angle/check.log 2>&1 || status=$$?; $(call judge,$(UNITS)/angle/check.log,unit-angle)

unit-step:
	$(call unit_step,$(UNITS)/step,rtl)
	@status=0; python3 tests/units/gi_corr_step.py check $(UNITS)/step/stimulus.txt $(UNITS)/step/steps.txt \
	  $(UNITS)/step/run.log > $(UNITS)/step/check.log 2>&1 || status=$$?; $(call judge,$(UNITS)/step/check.log,unit-step)

unit-gap:
	$(call unit_gap,$(UNITS)/gap,rtl)
	@status=0; python3 tests/units/sequencer_gap.py $(UNITS)/gap/run.log > $(UNITS)/gap/check.log 2>&1 || status=$$?; \
	  $(call judge,$(UNITS)/gap/check.log,unit-gap)

unit-offset:
	$(call unit_offset,$(UNITS)/offset,rtl)
	@status=0; python3 tests/units/cpilot_offset.py check $(UNITS)/offset/stimulus.txt $(UNITS)/offset/run.log \
	  > $(UNITS)/offset/check.log 2>&1 || status=$$?; $(call judge,$(UNITS)/offset/check.log,unit-offset)

# mutant 23 of run ci_l21: bit 6 of the angle inverted at cfo_frac
unit-angle-fault:
	@python3 tests/units/mutate.py 23 $(UNITS)/mutant23/rtl
	$(call unit_angle,$(UNITS)/mutant23/run,$(UNITS)/mutant23/rtl)
	@status=0; python3 tests/units/gi_corr_angle.py check $(UNITS)/mutant23/run/stimulus.txt \
	  $(UNITS)/mutant23/run/run.log > $(UNITS)/mutant23/check.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(UNITS)/mutant23/check.log,^FAIL  2K G code 0: .*first difference: expected CFO at sample,unit-angle with mutant 23)

# mutant 94 of run ci_l21: the gate of shift sum 11 never opens
unit-offset-fault:
	@python3 tests/units/mutate.py 94 $(UNITS)/mutant94/rtl
	$(call unit_offset,$(UNITS)/mutant94/run,$(UNITS)/mutant94/rtl)
	@status=0; python3 tests/units/cpilot_offset.py check $(UNITS)/mutant94/run/stimulus.txt \
	  $(UNITS)/mutant94/run/run.log > $(UNITS)/mutant94/check.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(UNITS)/mutant94/check.log,^FAIL  2K shift \+3: expected int_offset \+3,unit-offset with mutant 94)

# mutant 26: peak_pos off by 8 samples moves the window that the integer step's rule drops
unit-step-fault:
	@python3 tests/units/mutate.py 26 $(UNITS)/mutant26/rtl
	$(call unit_step,$(UNITS)/mutant26/run,$(UNITS)/mutant26/rtl)
	@status=0; python3 tests/units/gi_corr_step.py check $(UNITS)/mutant26/run/stimulus.txt \
	  $(UNITS)/mutant26/run/steps.txt $(UNITS)/mutant26/run/run.log > $(UNITS)/mutant26/check.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(UNITS)/mutant26/check.log,^FAIL  2K G code 0: .*first difference,unit-step with mutant 26)

# mutant 91: bit 6 of remainder_sum - core_rate stuck at 0, seen only when K is lowered below R
unit-gap-fault:
	@python3 tests/units/mutate.py 91 $(UNITS)/mutant91/rtl
	$(call unit_gap,$(UNITS)/mutant91/run,$(UNITS)/mutant91/rtl)
	@status=0; python3 tests/units/sequencer_gap.py $(UNITS)/mutant91/run/run.log > $(UNITS)/mutant91/check.log 2>&1 \
	  || status=$$?; $(call expect_failure,$(UNITS)/mutant91/check.log,^FAIL  840 to 480 after 8 cycles .*expected Q,unit-gap with mutant 91)
