include tools/checks.mk

CHECKS ?= build/checks$(SUFFIX)
CHECK_SETTINGS ?= flow/settings.tcl
CHECK_SDC ?= constraints/func.sdc
FLOORPLAN_DEF ?= $(BUILD)/floorplan/$(DESIGN).def
PLACED_DEF ?= $(BUILD)/place/$(DESIGN).def
CLOCK_STAGE ?= $(BUILD)/cts/$(DESIGN).odb
CLOCK_DEF ?= $(BUILD)/cts/$(DESIGN).def
CLOCK_SPEF_DIR ?=
CLOCK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
SCAN_DEF ?= $(BUILD)/final/$(DESIGN).def
SCAN_REPORT ?= $(BUILD)/place/reports/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
PLACED_STAGE ?= $(BUILD)/place/$(DESIGN).odb
SUPPLY_DEF ?= $(BUILD)/final/$(DESIGN).def
SUPPLY_CONFIG ?= signoff/$(DESIGN)$(SUFFIX).toml

# on a metal-only ECO: the spares that it uses, and the registers among them
CHECK_SPARES_USED ?=
CHECK_ECO_REGISTERS ?=
# the lost-lock flag's registers, added by release 1.3.1 on spare flops and
# synthesized into the chains since release 1.4
CHECK_SCAN_NAMED ?= u_regs.drop_before u_regs.locked_before u_regs.lost_seen u_regs.snapshot_hold[96] u_regs.status_lost
export CHECK_SPARES_USED CHECK_ECO_REGISTERS CHECK_SCAN_NAMED

CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

# A run passes on exit status 0 with a closing "N passed, 0 failed" line,
# N above 0. Its result lines are printed either way. Both macros read the
# run's exit status from the shell variable status.
judge = grep -E '^(pass|FAIL|MISS|info)  ' $(1); \
  tally=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(1) | tail -1); \
  if [ $$status -eq 0 ] && echo "$$tally" | grep -Eq '^[1-9][0-9]* passed, 0 failed$$'; then echo "$$tally"; \
  else tail -5 $(1); echo "$(2): failed, see $(1)"; false; fi

# A fault run passes when the check exits non-zero and prints the failure
# that the fault must cause.
expect_failure = if [ $$status -ne 0 ] && grep -Eq '$(2)' $(1); then echo "pass  $(3): $$(grep -E '$(2)' $(1) | head -1)"; \
  else echo "FAIL  $(3): no failure matching '$(2)', see $(1)"; false; fi

.PHONY: checks check-faults check-floorplan check-spares check-clocks check-scan check-xprop check-supply \
  check-floorplan-fault check-spares-fault check-clocks-fault check-scan-fault check-xprop-fault check-supply-fault \
  check-eco-lists-fault

checks: check-floorplan check-spares check-clocks check-scan check-xprop check-supply

check-faults: check-floorplan-fault check-spares-fault check-clocks-fault check-scan-fault check-xprop-fault \
  check-supply-fault

# floorplan and scan chains on the placed layout
check-floorplan: $(PLACED_STAGE)
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call check_layout,scripts/check_floorplan.tcl,$(CHECKS)/floorplan.log); \
	  status=$$?; $(call judge,$(CHECKS)/floorplan.log,check-floorplan)

check-floorplan-fault: $(PLACED_STAGE)
	@mkdir -p $(CHECKS)/faults
	@python3 scripts/break_def.py $(PLACED_DEF) $(CHECKS)/faults/broken.def
	@CHECK_DEF=$(CHECKS)/faults/broken.def CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call check_layout,scripts/check_floorplan.tcl,$(CHECKS)/faults/floorplan.log); \
	  status=$$?; \
	  $(call expect_failure,$(CHECKS)/faults/floorplan.log,^FAIL  macro u_state_mem1: .*not flush with the north,check-floorplan on a lifted macro) && \
	  $(call expect_failure,$(CHECKS)/faults/floorplan.log,^FAIL  pins adc and clk_adc: .*adc_valid east,check-floorplan on a pin on the wrong side)
	@CHECK_SCAN_NAMED="$(CHECK_SCAN_NAMED) u_adc_fifo.u_wr_rst.meta" CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) $(call check_layout,scripts/check_floorplan.tcl,$(CHECKS)/faults/floorplan_named.log); \
	  status=$$?; \
	  $(call expect_failure,$(CHECKS)/faults/floorplan_named.log,^FAIL  named registers on chains: .*outside: u_adc_fifo.u_wr_rst.meta,check-floorplan on a synchronizer named as a chained register)

# spare groups: kinds, fixed places, ties and reach
check-spares: $(PLACED_STAGE)
	@mkdir -p $(CHECKS)
	@CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call check_layout,scripts/check_spares.tcl,$(CHECKS)/spares.log); \
	  status=$$?; $(call judge,$(CHECKS)/spares.log,check-spares)

# The band's middle group shifted 200 um east, then the register port's
# group. The script names the group that it moved, and the check must name
# it too.
check-spares-fault: $(PLACED_STAGE)
	@mkdir -p $(CHECKS)/faults
	@CHECK_SETTINGS=$(CHECK_SETTINGS) python3 scripts/break_spares.py $(PLACED_DEF) $(CHECKS)/faults/spares.def band \
	  > $(CHECKS)/faults/spares_moved.txt 2>&1; status=$$?; cat $(CHECKS)/faults/spares_moved.txt; exit $$status
	@CHECK_DEF=$(CHECKS)/faults/spares.def CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call check_layout,scripts/check_spares.tcl,$(CHECKS)/faults/spares.log); \
	  status=$$?; group=$$(cut -d' ' -f3 $(CHECKS)/faults/spares_moved.txt); \
	  $(call expect_failure,$(CHECKS)/faults/spares.log,^FAIL  spares unmoved: .*moved: .*'"$$group"'_,check-spares on a moved group) && \
	  $(call expect_failure,$(CHECKS)/faults/spares.log,^FAIL  spare reach: ,check-spares on a group too far)
	@CHECK_SETTINGS=$(CHECK_SETTINGS) python3 scripts/break_spares.py $(PLACED_DEF) $(CHECKS)/faults/spares_register.def register \
	  > $(CHECKS)/faults/spares_register_moved.txt 2>&1; status=$$?; cat $(CHECKS)/faults/spares_register_moved.txt; exit $$status
	@CHECK_DEF=$(CHECKS)/faults/spares_register.def CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) \
	  $(call check_layout,scripts/check_spares.tcl,$(CHECKS)/faults/spares_register.log); \
	  status=$$?; group=$$(cut -d' ' -f3 $(CHECKS)/faults/spares_register_moved.txt); \
	  $(call expect_failure,$(CHECKS)/faults/spares_register.log,^FAIL  register group: group '"$${group#spare_}"' ,check-spares on the register group moved away)

# the sign-off configuration's supply sources against the met5 straps of
# the final DEF
check-supply: $(SUPPLY_DEF)
	@mkdir -p $(CHECKS)
	@python3 scripts/supply_sources.py --check $(SUPPLY_CONFIG) $(SUPPLY_DEF) > $(CHECKS)/supply.log 2>&1; \
	  status=$$?; $(call judge,$(CHECKS)/supply.log,check-supply)

# the first VSS source moved 10 um along its strap in a copy of the
# configuration
check-supply-fault: $(SUPPLY_DEF)
	@mkdir -p $(CHECKS)/faults
	@sed '/^sources\.VSS/ s/\["met5", 5\.0, /["met5", 15.0, /' $(SUPPLY_CONFIG) > $(CHECKS)/faults/supply.toml
	@python3 scripts/supply_sources.py --check $(CHECKS)/faults/supply.toml $(SUPPLY_DEF) > $(CHECKS)/faults/supply.log 2>&1; \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/supply.log,^FAIL  sources.VSS: .*not a strap end \["met5". 15\.0.,check-supply on a changed source)

# The ECO's lists with their first line dropped: the spare flop then in use
# reads as a spare off its tie, and the new register as a flop outside the
# chains that nothing names.
check-eco-lists-fault:
	@mkdir -p $(CHECKS)/faults
	@tail -n +2 $(CHECK_SPARES_USED) > $(CHECKS)/faults/spares_used.txt
	@tail -n +2 $(CHECK_ECO_REGISTERS) > $(CHECKS)/faults/registers.txt
	@CHECK_SPARES_USED=$(CHECKS)/faults/spares_used.txt CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) $(call check_layout,scripts/check_spares.tcl,$(CHECKS)/faults/spares_eco.log); \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/spares_eco.log,^FAIL  spare inputs tied: [0-9]+ off.*spare_g,check-spares on a spare in use left off the list)
	@CHECK_ECO_REGISTERS=$(CHECKS)/faults/registers.txt CHECK_DEF=$(PLACED_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  CHECK_SETTINGS=$(CHECK_SETTINGS) $(call check_layout,scripts/check_floorplan.tcl,$(CHECKS)/faults/floorplan_eco.log); \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/floorplan_eco.log,^FAIL  flops outside the chains: .* 1 others,check-floorplan on a new register left off the list)

# insertion delay and skew after the clock tree, at each corner
check-clocks: $(CLOCK_STAGE)
	@mkdir -p $(CHECKS)
	@result=0; for corner in $(CLOCK_CORNERS); do \
	  CHECK_DEF=$(CLOCK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_SDC=$(CHECK_SDC) CHECK_CORNER=$$corner \
	    CHECK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$$corner.spef) $(call check_layout,scripts/check_clocks.tcl,$(CHECKS)/clocks_$$corner.log); \
	  status=$$?; $(call judge,$(CHECKS)/clocks_$$corner.log,check-clocks) || result=1; \
	done; exit $$result

# the placed layout has no clock tree yet
check-clocks-fault: $(PLACED_STAGE)
	@mkdir -p $(CHECKS)/faults
	@CHECK_DEF=$(PLACED_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_SDC=$(CHECK_SDC) \
	  CHECK_CORNER=$(firstword $(CLOCK_CORNERS)) \
	  $(call check_layout,scripts/check_clocks.tcl,$(CHECKS)/faults/clocks.log); \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/clocks.log,^FAIL  clk_core at ,check-clocks without a clock tree)

# scan shift through every chain
$(CHECKS)/scan/$(DESIGN).v: $(SCAN_DEF) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$(SCAN_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) CHECK_NETLIST=$@ \
	  $(call check_layout,scripts/write_netlist.tcl,$(@D)/netlist.log) || { tail -5 $(@D)/netlist.log; false; }

# The model build is left unoptimized: the netlist compiles in about a
# minute that way, and in far longer at the default level.
$(CHECKS)/scan/model/Vscan_shift_tb: $(CHECKS)/scan/$(DESIGN).v tests/scan/scan_shift_tb.sv tests/scan/sram_idle.sv
	@rm -rf $(@D)
	@verilator --binary --timing -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
	  --x-initial unique --x-assign unique --top-module scan_shift_tb -j 4 --build-jobs 4 \
	  -MAKEFLAGS "VM_PARALLEL_BUILDS=1 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(@D) \
	  $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(CHECKS)/scan/$(DESIGN).v \
	  tests/scan/sram_idle.sv tests/scan/scan_shift_tb.sv > $(CHECKS)/scan/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan/build.log; false; }

check-scan: $(CHECKS)/scan/model/Vscan_shift_tb $(SCAN_REPORT)
	@echo "scan shift of $(SCAN_DEF) against $(SCAN_REPORT)"
	@$< +verilator+rand+reset+2 +verilator+seed+1 +chains=$(SCAN_REPORT) > $(CHECKS)/scan/shift.log 2>&1; \
	  status=$$?; $(call judge,$(CHECKS)/scan/shift.log,check-scan)

# every chain one flop longer in the report than in the netlist
check-scan-fault: $(CHECKS)/scan/model/Vscan_shift_tb $(SCAN_REPORT)
	@mkdir -p $(CHECKS)/faults
	@awk '{ $$4 = $$4 + 1; print }' $(SCAN_REPORT) > $(CHECKS)/faults/scan_chains.txt
	@$< +verilator+rand+reset+2 +verilator+seed+1 +chains=$(CHECKS)/faults/scan_chains.txt \
	  > $(CHECKS)/faults/shift.log 2>&1; \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/shift.log,^FAIL  scan chain 0 .*the shift gives,check-scan on wrong chain lengths)

# four-state run from X
XPROP_FILES = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $(SRAM_MODEL)

check-xprop: $(XPROP_NETLIST) tests/xprop/xprop_tb.sv
	@mkdir -p $(CHECKS)/xprop
	@echo "four-state run of $(XPROP_NETLIST)"
	@$(call check_simulate,xprop_tb,$(CHECKS)/xprop/xprop.log,$(XPROP_FILES) $(XPROP_NETLIST) tests/xprop/xprop_tb.sv); \
	  status=$$?; $(call judge,$(CHECKS)/xprop/xprop.log,check-xprop)

# the sequencer's flops without their resets
check-xprop-fault: $(XPROP_NETLIST) tests/xprop/xprop_tb.sv
	@mkdir -p $(CHECKS)/faults
	@python3 scripts/drop_resets.py $(XPROP_NETLIST) $(CHECKS)/faults/no_reset.v u_sequencer
	@$(call check_simulate,xprop_tb,$(CHECKS)/faults/xprop.log,$(XPROP_FILES) $(CHECKS)/faults/no_reset.v tests/xprop/xprop_tb.sv); \
	  status=$$?; $(call expect_failure,$(CHECKS)/faults/xprop.log,^FAIL  .*tuner_pwr_req is x,check-xprop on flops without reset)

# Clock gates against the workload run: a monitor written from the RTL is
# built into the bench, and its counts are judged against the enables and
# the committed idle-edge bounds.
GATING := build/gating
GATING_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
GATING_BOUNDS := tests/gating/idle_bounds.txt
GATING_TIMEOUT := 120

.PHONY: check-gating check-gating-fault gating-bounds gating-mutants

# monitor and bench model of one RTL copy: folder, RTL folder
gating_model = python3 scripts/gating_monitor.py --rtl-dir $(2) --out-dir $(1) > $(1)/monitor.log 2>&1 \
	  || { cat $(1)/monitor.log; false; }; \
	mkdir -p $(1)/model; \
	$(call bench_build,$(1)/model,$(addprefix $(2)/,$(RTL)) $(GATING_BENCH) $(1)/gating_monitor.sv) \
	  || { tail -20 $(1)/model/build.log; false; }

# workload run of a model and its judgement: folder, plusargs
gating_run = status=0; timeout $(GATING_TIMEOUT) $(call bench_run,$(1)/model,+test=workload $(2)) 2>&1 \
	  | grep -v -E "^ *[0-9]+ (Reading|Writing) " > $(1)/workload.log || status=1; \
	python3 scripts/gating_check.py $(1)/manifest.txt $(1)/workload.log --bounds $(GATING_BOUNDS) > $(1)/check.log 2>&1 \
	  || status=1

$(GATING)/design/model/bench: $(RTL) $(GATING_BENCH) scripts/gating_monitor.py
	@rm -rf $(GATING)/design
	@mkdir -p $(GATING)/design
	@$(call gating_model,$(GATING)/design,.)

check-gating: $(GATING)/design/model/bench
	@$(call gating_run,$(GATING)/design); \
	  sed -n '/^macro/,/^$$/p;/^register group/,/^$$/p' $(GATING)/design/check.log; \
	  $(call judge,$(GATING)/design/check.log,check-gating)

# the bounds, written from a design run after the design's gates change
gating-bounds: $(GATING)/design/model/bench
	@$(call gating_run,$(GATING)/design); \
	  grep -q '^BENCH PASS$$' $(GATING)/design/workload.log && grep -q '^gating monitor end$$' $(GATING)/design/workload.log
	python3 scripts/gating_bounds.py $(GATING)/design/workload.log $(GATING_BOUNDS)

# every macro's gate enable tied high in a copy of the RTL
check-gating-fault:
	@rm -rf $(GATING)/fault
	@mkdir -p $(GATING)/fault
	@python3 scripts/gating_mutants.py --fault --out-dir $(GATING)/fault/rtl_copy
	@$(call gating_model,$(GATING)/fault,$(GATING)/fault/rtl_copy)
	@$(call gating_run,$(GATING)/fault); \
	  $(call expect_failure,$(GATING)/fault/check.log,^FAIL  u_gi_corr.u_corr_mem0: .* [1-9][0-9]* edges without access,check-gating with a macro clocked in every cycle)

# Each gate's mutants, one build, two runs at a time. A mutant is caught
# when the check fails, and the list of those caught and missed is left in
# the folder.
gating-mutants: $(GATING)/design/model/bench
	@rm -rf $(GATING)/mutants
	@mkdir -p $(GATING)/mutants
	@python3 scripts/gating_mutants.py --out-dir $(GATING)/mutants/rtl_copy
	@cp $(GATING)/design/manifest.txt $(GATING)/design/gating_monitor.sv $(GATING)/mutants/
	@mkdir -p $(GATING)/mutants/model
	@$(call bench_build,$(GATING)/mutants/model,$(addprefix $(GATING)/mutants/rtl_copy/,$(RTL)) $(GATING_BENCH) $(GATING)/mutants/gating_monitor.sv) \
	  || { tail -20 $(GATING)/mutants/model/build.log; false; }
	@cut -d' ' -f1 $(GATING)/mutants/rtl_copy/mutants.txt | xargs -P 2 -I{} sh -c \
	  'mkdir -p $(GATING)/mutants/{}; ln -s ../model $(GATING)/mutants/{}/model; cp $(GATING)/mutants/manifest.txt $(GATING)/mutants/{}/; \
	  $(call gating_run,$(GATING)/mutants/{},+gating_mutant={})' ; true
	@while read number where kind; do \
	  if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(GATING)/mutants/$$number/check.log; then \
	    echo "caught  $$number $$where $$kind: $$(grep -E '^FAIL  ' $(GATING)/mutants/$$number/check.log | head -1)"; \
	  else echo "missed  $$number $$where $$kind"; fi; \
	done < $(GATING)/mutants/rtl_copy/mutants.txt | tee $(GATING)/mutants/results.txt

# Path classes of a stage at ss, worst slack and count of endpoints within
# CLASSES_SLACK ns of failing, in each mode (item 4 of release 1.4):
#   make path-classes CLASSES_STAGE=place
CLASSES_STAGE ?= place
CLASSES_SLACK ?= 1.5
CLASSES := $(BUILD)/classes/$(CLASSES_STAGE)

.PHONY: path-classes
path-classes:
	@mkdir -p $(CLASSES)
	@for mode in $(MODES); do \
	  CLASSES_DB=$(BUILD)/$(CLASSES_STAGE)/$(DESIGN).odb CLASSES_SDC=constraints/$$mode.sdc CLASSES_SLACK=$(CLASSES_SLACK) \
	    CLASSES_PROPAGATED=$(if $(filter place floorplan,$(CLASSES_STAGE)),0,1) CLASSES_OUT=$(CLASSES)/$$mode.txt \
	    $(call lay_out,scripts/path_classes.tcl,$(CLASSES)/$$mode.log) || exit 1; \
	  python3 scripts/path_classes.py $(CLASSES)/$$mode.txt > $(CLASSES)/$${mode}_classes.txt || exit 1; \
	  echo "$$mode, $(CLASSES_STAGE):"; cat $(CLASSES)/$${mode}_classes.txt; \
	done
