DESIGN := baradero_sce
# OUTLINE chooses the block: strip, the 4:1 block of release 1.4, or 2x1,
# the 2:1 slot of release 1.5. Each has its own settings and build folders.
OUTLINE ?= strip
ifeq ($(filter $(OUTLINE),strip 2x1),)
$(error OUTLINE is '$(OUTLINE)', neither strip nor 2x1)
endif
export OUTLINE
SUFFIX := $(if $(filter 2x1,$(OUTLINE)),_2x1,)
BUILD := build/flow$(SUFFIX)
export FLOW_BUILD := $(BUILD)
CHECKS ?= build/checks$(SUFFIX)
HANDOFF_CHECKS ?= build/checks$(SUFFIX)/handoff
PIN_FILE := $(if $(filter 2x1,$(OUTLINE)),flow/pins_2x1.txt,flow/pins.txt)
SIGNOFF_CONFIG := signoff/$(DESIGN)$(SUFFIX).toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FINAL := $(BUILD)/final/$(DESIGN)
SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
VIEWS := $(BUILD)/views/$(SRAM).lib $(BUILD)/views/$(SRAM).lef
OUTLINE_SETTINGS := flow/settings.tcl flow/outline_$(OUTLINE).tcl
SESSION := $(OUTLINE_SETTINGS) flow/session.tcl constraints/func.sdc constraints/layout.sdc tools/tools.mk
MODES := func shift
CORNERS := $(OUTLINE_SETTINGS) flow/corners.tcl constraints/func.sdc constraints/layout.sdc tools/tools.mk

include tools/tools.mk
include tools/equiv.mk
include scripts/checks.mk
include scripts/release_base.mk
include scripts/release_previous.mk
include scripts/eco.mk
include scripts/release_131.mk
include scripts/restart.mk
include scripts/calibration.mk
include scripts/handoff.mk
include scripts/unit_tests.mk
include scripts/speed.mk
include scripts/clock_terms.mk
include scripts/coverage.mk
include scripts/extra_regs_reset.mk
include scripts/extra_carrier_reset.mk
include scripts/extra_abandon.mk
include scripts/extra_window_reset.mk
include scripts/extra_sleep_reset.mk

.DELETE_ON_ERROR:

.PHONY: synth floorplan place cts route eco finish FORCE
synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/floorplan/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb $(BUILD)/place/$(DESIGN).png
cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
finish: $(FINAL).gds $(FINAL).png

# A stage runs again when the content of its inputs changes: each stamp
# holds their hashes and is rewritten only when these differ.
$(BUILD)/views.inputs: STAMPED = flow/sram_views.tcl $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib $(SRAM_VIEWS)/lef/$(SRAM).lef
$(BUILD)/synth.inputs: STAMPED = $(RTL) tools/synth.tcl tools/tools.mk constraints/func.sdc $(VIEWS)
$(BUILD)/floorplan.inputs: STAMPED = $(BUILD)/synth/$(DESIGN).v $(SESSION) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins.txt $(wildcard $(PIN_FILE)) flow/pdn.tcl flow/scan_swap.tcl flow/spares.tcl $(VIEWS)
$(BUILD)/place.inputs: STAMPED = $(BUILD)/floorplan/$(DESIGN).odb $(SESSION) flow/place.tcl flow/scan_stitch.tcl \
  flow/check_modes.tcl constraints/shift.sdc $(VIEWS)
$(BUILD)/picture.inputs: STAMPED = $(BUILD)/place/$(DESIGN).def flow/picture.tcl
$(BUILD)/cts.inputs: STAMPED = $(BUILD)/place/$(DESIGN).odb $(CORNERS) flow/cts.tcl $(VIEWS)
$(BUILD)/route.inputs: STAMPED = $(BUILD)/cts/$(DESIGN).odb $(CORNERS) flow/route.tcl $(VIEWS)
$(BUILD)/eco.inputs: STAMPED = $(BUILD)/route/$(DESIGN).odb $(CORNERS) flow/eco.tcl $(VIEWS)
$(BUILD)/final.inputs: STAMPED = $(BUILD)/eco/$(DESIGN).odb $(CORNERS) flow/final.tcl $(VIEWS)
$(BUILD)/stream.inputs: STAMPED = $(FINAL).def flow/stream.py $(BUILD)/views/$(SRAM).lef
$(BUILD)/final_picture.inputs: STAMPED = $(FINAL).def flow/final_picture.tcl

$(BUILD)/synth.inputs: $(VIEWS)
$(BUILD)/floorplan.inputs: $(BUILD)/synth/$(DESIGN).v
$(BUILD)/place.inputs: $(BUILD)/floorplan/$(DESIGN).odb
$(BUILD)/picture.inputs: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/cts.inputs: $(BUILD)/place/$(DESIGN).odb
$(BUILD)/route.inputs: $(BUILD)/cts/$(DESIGN).odb
$(BUILD)/eco.inputs: $(BUILD)/route/$(DESIGN).odb
$(BUILD)/final.inputs: $(BUILD)/eco/$(DESIGN).odb
$(BUILD)/stream.inputs: $(FINAL).def
$(BUILD)/final_picture.inputs: $(FINAL).def

# The new list has a name of its own in each shell, because the two sides
# of make signoff read the views' stamp at the same time.
$(BUILD)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(STAMPED) > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "inputs of $* changed"; fi

$(VIEWS) &: $(BUILD)/views.inputs
	tclsh flow/sram_views.tcl $(BUILD)/views

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth.inputs
	mkdir -p $(@D)
	SRAM_LIB=$(BUILD)/views/$(SRAM).lib SRAM_LEF=$(BUILD)/views/$(SRAM).lef $(call synthesize,$(@D),constraints/func.sdc,$(RTL))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/floorplan.tcl,$(@D)/floorplan.log)

# The placed layout stands only where each mode's constraints reach every
# endpoint and find every object they name.
$(BUILD)/place/$(DESIGN).odb $(BUILD)/place/reports/scan_chains.txt &: $(BUILD)/place.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/place.tcl,$(@D)/place.log)
	for mode in $(MODES); do \
	  MODE_SDC=constraints/$$mode.sdc $(call lay_out,flow/check_modes.tcl,$(@D)/check_$$mode.log) \
	    || { tail -n 25 $(@D)/check_$$mode.log; rm -f $(BUILD)/place/$(DESIGN).odb; exit 1; }; \
	done

$(BUILD)/place/$(DESIGN).png: $(BUILD)/picture.inputs
	$(call draw,flow/picture.tcl,$(BUILD)/place/picture.log)

$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/cts.tcl,$(@D)/cts.log)

$(BUILD)/route/$(DESIGN).odb: $(BUILD)/route.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/route.tcl,$(@D)/route.log)

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/eco.tcl,$(@D)/eco.log)

$(FINAL).def: $(BUILD)/final.inputs
	mkdir -p $(@D)
	$(call lay_out,flow/final.tcl,$(@D)/final.log)

# the GDS is streamed with the DEF's LEF paths taken from the DEF's folder
$(FINAL).gds: $(BUILD)/stream.inputs
	python3 flow/stream.py $(FINAL).def $(BUILD)/views/$(SRAM).lef $@ > $(@D)/stream.log 2>&1

$(FINAL).png: $(BUILD)/final_picture.inputs
	$(call draw,flow/final_picture.tcl,$(@D)/picture.log)

# An outline's own pin file, written once from its accepted first
# floorplan and never again: the floorplan then fixes the pins from it, and
# the hand-off check compares the LEF with it.
.PHONY: pin-file
pin-file: $(BUILD)/floorplan/$(DESIGN).odb
	@if [ -e $(PIN_FILE) ]; then echo "$(PIN_FILE) exists: the pins are frozen"; exit 1; fi
	$(call lay_out,flow/pin_file.tcl,$(BUILD)/floorplan/pin_file.log)
	python3 scripts/freeze_pins.py $(BUILD)/floorplan/pins.lef "$(PIN_SOURCE)" > $(PIN_FILE).new
	mv $(PIN_FILE).new $(PIN_FILE)

# Hand-off views of a final layout, by default the flow's own. The
# parasitics are extracted by the open tools as in the sign-off. Each timing
# view is written in a session of its own corner, from the functional
# constraints without the input driving cell. Each mode's constraints are
# then resolved at every corner on the hand-off netlist and parasitics, by
# the open timer as in the sign-off, so that they no longer source the
# sign-off's helper. HANDOFF_FROM is a build folder with final/ and views/.
HANDOFF := build/handoff$(SUFFIX)
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FROM ?= $(BUILD)

.PHONY: handoff handoff-views ci signoff
handoff: $(FINAL).gds $(FINAL).def
	$(MAKE) handoff-views HANDOFF_FROM=$(BUILD)

handoff-views: export FLOW_BUILD = $(HANDOFF_FROM)
handoff-views:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs
	cp $(HANDOFF_FROM)/final/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds
	grep -v '^ *set_driving_cell' constraints/func.sdc > $(HANDOFF)/logs/timing_view.sdc
	HANDOFF_DIR=$(HANDOFF) $(call lay_out,flow/abstract.tcl,$(HANDOFF)/logs/abstract.log)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner openroad -threads 2 -no_splash -exit scripts/extract_handoff.tcl \
	    > $(HANDOFF)/logs/extract_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF)/logs/extract_$$corner.log; exit 1; }; \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/logs/timing_view.sdc \
	    $(call lay_out,flow/timing_view.tcl,$(HANDOFF)/logs/timing_view_$$corner.log) || exit 1; \
	done
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_MODE_SDC=constraints/$$mode.sdc \
	    openroad -threads 2 -no_splash -exit scripts/write_handoff_sdc.tcl > $(HANDOFF)/logs/sdc_$${mode}_$$corner.log 2>&1 \
	    || { tail -n 20 $(HANDOFF)/logs/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	ls -l $(HANDOFF)

# continuous integration: the rtl's checks, and both blocks placed side by
# side, each in its own build folder, with the early sign-off and the
# floorplan check; make stops at the first failure. The layout targets are
# phony, so they take a static pattern rule: make looks up no plain pattern
# rule for a phony target, and up to commit 8f75393 ci-layout-strip and
# ci-layout-2x1 ran nothing ("Nothing to be done").
.PHONY: ci-rtl ci-layout-strip ci-layout-2x1
ci:
	$(MAKE) -j 3 -O ci-rtl ci-layout-strip ci-layout-2x1

ci-rtl:
	python3 -m pytest -q model
	python3 scripts/gen_sine_table.py --check
	python3 tests/mutants/prove.py
	python3 tests/mutants/prove.py --bad
	$(MAKE) unit-tests unit-tests-fault
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/ci
	$(MAKE) bench-90 bench-90-fault
	$(MAKE) extra-benches extra-benches-fault
	$(MAKE) extra-benches-four-state extra-benches-four-state-fault

ci-layout-strip ci-layout-2x1: ci-layout-%:
	$(MAKE) OUTLINE=$* place
	$(MAKE) OUTLINE=$* equiv-place
	signoff run signoff/$(DESIGN)$(if $(filter 2x1,$*),_2x1).toml -D flow=build/flow$(if $(filter 2x1,$*),_2x1) \
	  --early build/flow$(if $(filter 2x1,$*),_2x1)/place/$(DESIGN).def --out build/signoff/early_$*
	$(MAKE) OUTLINE=$* check-floorplan check-floorplan-fault

# the further benches of the block's top, each with its fault run on a copy
# of the RTL with the mechanism that it tests put back as it was
.PHONY: extra-benches extra-benches-fault
extra-benches: extra-abandon extra-regs-reset extra-carrier-reset extra-window-reset extra-sleep-reset
extra-benches-fault: extra-abandon-fault extra-regs-reset-fault extra-carrier-reset-fault extra-window-reset-fault \
  extra-sleep-reset-fault

# The same runs in four states, with the period that the sign-off appends.
# The fault run takes a copy of the RTL with every fault patch of the
# further benches applied, on which every run must fail.
EXTRA_FOUR_STATE := build/extra/four_state
EXTRA_FAULT_PATCHES := tests/extra/abandon_fault.patch tests/extra/regs_reset_fault_held.patch \
  tests/extra/regs_reset_fault_handshake.patch tests/extra/carrier_reset_fault.patch \
  tests/extra/window_reset_fault.patch tests/extra/sleep_reset_fault.patch
extra_four_state_runs = python3 scripts/extra_runs.py --out $(1) --jobs 3 $(2) -- \
  '$(call top_bench_four_state,{top},{files},{plusargs} +period_ns=13.333)'

.PHONY: extra-benches-four-state extra-benches-four-state-fault
extra-benches-four-state:
	@rm -rf $(EXTRA_FOUR_STATE)/design && mkdir -p $(EXTRA_FOUR_STATE)
	@status=0; $(call extra_four_state_runs,$(EXTRA_FOUR_STATE)/design,) > $(EXTRA_FOUR_STATE)/design.log 2>&1 \
	  || status=$$?; $(call judge,$(EXTRA_FOUR_STATE)/design.log,extra-benches-four-state)

extra-benches-four-state-fault:
	@rm -rf $(EXTRA_FOUR_STATE)/fault
	@mkdir -p $(EXTRA_FOUR_STATE)/fault && cp -r rtl $(EXTRA_FOUR_STATE)/fault/
	@for patch in $(EXTRA_FAULT_PATCHES); do patch -s -p1 -d $(EXTRA_FOUR_STATE)/fault < $$patch || exit 1; done
	@status=0; $(call extra_four_state_runs,$(EXTRA_FOUR_STATE)/fault/runs,--rtl $(EXTRA_FOUR_STATE)/fault/rtl --expect-fail) \
	  > $(EXTRA_FOUR_STATE)/fault.log 2>&1 || status=$$?; $(call judge,$(EXTRA_FOUR_STATE)/fault.log,extra-benches-four-state-fault)

# Sign-off of both blocks of the checkout's RTL, the strip and the 2:1
# slot. Release 1.7's commit is rebuilt first (scripts/release_previous.mk),
# whose final layouts are the frozen starts of the two blocks, and the two
# sides then run side by side, each step's wall time appended to
# build/times.txt. A verdict of OPEN exits 0 and the checks still run; FAIL
# stops that side. SIGNOFF_FLAGS=--record writes each run's figures. At most
# SIGNOFF_AT_ONCE sign-off runs go at once (scripts/signoff_slot.sh): in run
# S22 three at once ran the machine (47 GB) out of memory. Release 1.3.1's
# ECO form (make signoff-1.3.1) and the metal-only ECO stage are not part
# of it.
SIGNOFF_JOBS ?= 5
SIGNOFF_AT_ONCE ?= 2
export SIGNOFF_SLOT = $(CURDIR)/scripts/signoff_slot.sh $(SIGNOFF_AT_ONCE) $(abspath build/signoff_slots)

# The release run's clock check reads the final layout with the sign-off's
# extracted parasitics (record C1), each side its own: the paths are spelt
# from the outline's suffix, since FINAL and SIGNOFF_PARASITICS are set when
# this file is read, for the default outline (in run S24 the slot's check
# read the strip's layout).
release_clocks = CLOCK_STAGE=build/flow$(1)/final/$(DESIGN).def CLOCK_DEF=build/flow$(1)/final/$(DESIGN).def \
  CLOCK_SPEF_DIR=build/signoff/$(DESIGN)$(1)/parasitics

.PHONY: signoff-strip signoff-2x1
signoff:
	@mkdir -p $(dir $(TIMES)) && rm -f $(TIMES)
	@$(call timed,release 1.7 rebuilt,$(MAKE) -j 2 release-previous)
	@$(call timed,views,$(MAKE) OUTLINE=strip $(VIEWS))
	@$(call timed,90 MHz bench model,$(MAKE) speed-generated $(SPEED_MODEL))
	$(MAKE) -j 2 -O signoff-strip signoff-2x1
	@cat $(TIMES)

# The strip: its layout, hand-off views, the sign-off, the project's own
# checks and their fault runs, the hand-off check and a timing run of the
# same layout with the core at 75 MHz. The rtl's own benches run once for
# both blocks, since both are built from the same rtl files: the 90 MHz
# bench, calibration and restart set and the further benches of the top on
# this side.
signoff-strip: export OUTLINE = strip
signoff-strip:
	@$(call timed,strip layout,$(MAKE) -j 1 finish)
	@$(call timed,strip hand-off views,$(MAKE) -j 1 handoff)
	@$(call timed,strip signoff,$(SIGNOFF_SLOT) signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call timed,strip checks,$(MAKE) -j 1 checks check-faults $(call release_clocks,))
	@$(call timed,90 MHz bench,$(MAKE) -j 1 bench-90 bench-90-fault)
	@$(call timed,further benches,$(MAKE) -j 1 extra-benches extra-benches-fault)
	@$(call timed,90 MHz calibration,$(MAKE) -j 1 calibration-90 calibration-90-fault)
	@$(call timed,90 MHz restart set,$(MAKE) -j 1 restart-set-90 restart-four-state-90)
	@$(call timed,strip hand-off check,$(MAKE) -j 1 handoff-check)
	@$(call timed,strip 75 MHz timing,$(SIGNOFF_SLOT) signoff run signoff/$(DESIGN).toml --only timing -D core_period=13.333 \
	  -j $(SIGNOFF_JOBS) --out build/signoff/timing-75)

# The slot: the same steps on its layout, and on this side the 90 MHz bench
# on its hand-off netlist and in four states, the restart faults at 90 MHz
# and the merged coverage.
signoff-2x1: export OUTLINE = 2x1
signoff-2x1:
	@$(call timed,slot layout,$(MAKE) -j 1 finish)
	@$(call timed,slot hand-off views,$(MAKE) -j 1 handoff)
	@$(call timed,slot signoff,$(SIGNOFF_SLOT) signoff run signoff/$(DESIGN)_2x1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS))
	@$(call timed,slot checks,$(MAKE) -j 1 checks check-faults $(call release_clocks,_2x1))
	@$(call timed,90 MHz bench at gate level,$(MAKE) -j 1 bench-90-gates bench-90-gates-fault)
	@$(call timed,90 MHz bench in four states,$(MAKE) -j 1 bench-90-four-state bench-90-four-state-fault)
	@$(call timed,90 MHz restart faults,$(MAKE) -j 1 restart-faults-90)
	@$(call timed,merged coverage,$(MAKE) -j 1 coverage-merged coverage-merged-fault)
	@$(call timed,slot hand-off check,$(MAKE) -j 1 handoff-check)
	@$(call timed,slot 75 MHz timing,$(SIGNOFF_SLOT) signoff run signoff/$(DESIGN)_2x1.toml --only timing -D core_period=13.333 \
	  -j $(SIGNOFF_JOBS) --out build/signoff/timing-75_2x1)


# CORE_RATE in the register block: every value of the range, derived values
# and reload. The fault run rounds 2^15 / K for the weight, which loses the
# 2^6 of release 1.3.1 at 525, and must fail.
RATE_UNIT := $(UNITS)/rate
rate_sources = $(1)/sce_sync.sv $(1)/sce_regs.sv tests/units/regs_core_rate_tb.sv

.PHONY: unit-rate unit-rate-fault
unit-tests: unit-rate
unit-tests-fault: unit-rate-fault

unit-rate:
	@rm -rf $(RATE_UNIT)
	@mkdir -p $(RATE_UNIT)
	@$(call unit_build,$(RATE_UNIT),regs_core_rate_tb,$(call rate_sources,rtl))
	@status=0; $(RATE_UNIT)/model/bench $(call unit_coverage,$(RATE_UNIT)) > $(RATE_UNIT)/run.log 2>&1 || status=$$?; \
	  grep -q '^DONE errors=0' $(RATE_UNIT)/run.log || status=1; $(call judge,$(RATE_UNIT)/run.log,unit-rate)

unit-rate-fault:
	@rm -rf $(RATE_UNIT)_fault
	@mkdir -p $(RATE_UNIT)_fault/rtl
	@cp rtl/sce_sync.sv rtl/sce_regs.sv $(RATE_UNIT)_fault/rtl/
	@test $$(grep -c "23'd67200" $(RATE_UNIT)_fault/rtl/sce_regs.sv) -eq 1
	@sed -i "s/23'd67200/23'd65536/" $(RATE_UNIT)_fault/rtl/sce_regs.sv
	@$(call unit_build,$(RATE_UNIT)_fault,regs_core_rate_tb,$(call rate_sources,$(RATE_UNIT)_fault/rtl))
	@status=0; $(RATE_UNIT)_fault/model/bench > $(RATE_UNIT)_fault/run.log 2>&1 || status=$$?; \
	  grep -q '^DONE errors=0' $(RATE_UNIT)_fault/run.log || status=1; \
	  $(call expect_failure,$(RATE_UNIT)_fault/run.log,^FAIL  rate 525 written: weight 62,unit-rate with the weight round(2^15 / K))
