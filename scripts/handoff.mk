HANDOFF_CHECKS ?= $(CHECKS)/handoff
HANDOFF_DEF ?= $(BUILD)/final/$(DESIGN).def
# the proof of the netlist against the rtl: equiv-eco for a metal-only ECO
HANDOFF_PROOF ?= equiv-handoff
HANDOFF_TIMER = openroad -threads 1 -no_splash -exit
PIN_FILE ?= flow/pins.txt
TRACKS ?= $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl

# timing check of a hand-off folder: script, folder, mode, corner, way, check folder
handoff_timing = CHECK_SETTINGS=flow/settings.tcl CHECK_HANDOFF=$(2) CHECK_MODE=$(3) CHECK_CORNER=$(4) CHECK_WAY=$(5) \
  CHECK_REPORTS=$(6)/reports $(if $(filter compare,$(5)),tclsh,$(HANDOFF_TIMER)) $(1) > $(6)/$(5)_$(3)_$(4).log 2>&1

# Both readings of one mode and corner side by side, then their comparison:
# check folder, hand-off folder, mode, corner. Their lines are appended to
# the check folder's log.
handoff_sdc = { $(call handoff_timing,scripts/check_handoff_sdc.tcl,$(2),$(3),$(4),project,$(1)); } & \
  $(call handoff_timing,scripts/check_handoff_sdc.tcl,$(2),$(3),$(4),handoff,$(1)); \
  handoff_status=$$?; wait $$! || handoff_status=1; \
  $(call handoff_timing,scripts/check_handoff_sdc.tcl,$(2),$(3),$(4),compare,$(1)) || handoff_status=1; \
  for way in handoff compare; do grep -E '^(pass|FAIL)  ' $(1)/$${way}_$(3)_$(4).log; \
    grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(1)/$${way}_$(3)_$(4).log \
      || echo "FAIL  $(3) SDC at $(4): no closing tally, see $(1)/$${way}_$(3)_$(4).log"; done >> $(1)/handoff.log; \
  [ $$handoff_status -eq 0 ] || echo "FAIL  $(3) SDC at $(4): a session failed, see $(1)/*_$(3)_$(4).log" >> $(1)/handoff.log

.PHONY: handoff-check handoff-check-fault

# The hand-off views read back: pins against the final DEF and the frozen
# pin file, each SDC
# against the project's, a top around the LEF and Liberty in each mode at
# each corner, and the netlist against the rtl. Every part runs, and the
# tally of all their lines decides.
handoff-check:
	@rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)/reports
	@log=$(HANDOFF_CHECKS)/handoff.log; : > $$log; \
	python3 scripts/check_handoff_pins.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF_DEF) $(PIN_FILE) > $(HANDOFF_CHECKS)/pins.log 2>&1; \
	  status=$$?; grep -E '^(pass|FAIL)  ' $(HANDOFF_CHECKS)/pins.log >> $$log; \
	  [ $$status -eq 0 ] || echo "FAIL  pins: exit $$status, see $(HANDOFF_CHECKS)/pins.log" >> $$log; \
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_sdc,$(HANDOFF_CHECKS),$(HANDOFF),$${mode},$${corner}); \
	done; done; \
	for mode in $(MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_timing,scripts/check_handoff_top.tcl,$(HANDOFF),$${mode},$${corner},top,$(HANDOFF_CHECKS)); \
	  status=$$?; grep -E '^(pass|FAIL)  ' $(HANDOFF_CHECKS)/top_$${mode}_$$corner.log >> $$log; \
	  grep -Eq '^[1-9][0-9]* passed, 0 failed$$' $(HANDOFF_CHECKS)/top_$${mode}_$$corner.log && [ $$status -eq 0 ] \
	    || echo "FAIL  $$mode top at $$corner: exit $$status, see $(HANDOFF_CHECKS)/top_$${mode}_$$corner.log" >> $$log; \
	done; done; \
	$(MAKE) --no-print-directory $(HANDOFF_PROOF) HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v ECO_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  > $(HANDOFF_CHECKS)/equiv.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'equivalent' $(HANDOFF_CHECKS)/equiv.log; then \
	    echo "pass  netlist against the rtl with scan_en and test_mode at 0: equivalent" >> $$log; \
	  else echo "FAIL  netlist against the rtl: exit $$status, $$(tail -n 1 $(HANDOFF_CHECKS)/equiv.log)" >> $$log; fi; \
	echo "$$(grep -c '^pass  ' $$log) passed, $$(grep -c '^FAIL  ' $$log) failed" >> $$log; \
	status=0; $(call judge,$$log,handoff-check)

# The check on seven bad inputs: a LEF with adc_valid one met3 track off
# its DEF place and its frozen place, a func SDC whose adc inputs arrive
# 0.1 ns early, a shift SDC whose scan inputs arrive 0.1 ns early, a
# hand-off netlist with one nand2 changed to a nor2, the same change in the
# synthesis netlist too, which only the proof against the rtl can see, and
# a copy of a register gate with another gate's enable. The top reads the
# bad shift SDC against the flat slacks of the intact one, because flat
# slacks of the bad SDC would move with it.
handoff-check-fault:
	@rm -rf $(HANDOFF_CHECKS)/faults && mkdir -p $(HANDOFF_CHECKS)/faults/handoff $(HANDOFF_CHECKS)/reports
	@python3 scripts/break_handoff.py lef $(HANDOFF)/$(DESIGN).lef $(HANDOFF_CHECKS)/faults/moved_pin.lef $(TRACKS)
	@python3 scripts/check_handoff_pins.py $(HANDOFF_CHECKS)/faults/moved_pin.lef $(HANDOFF_DEF) $(PIN_FILE) > $(HANDOFF_CHECKS)/faults/pins.log 2>&1; \
	  status=$$?; $(call expect_failure,$(HANDOFF_CHECKS)/faults/pins.log,^FAIL  pin direction.*adc_valid shapes,handoff-check on a moved LEF pin) && \
	  $(call expect_failure,$(HANDOFF_CHECKS)/faults/pins.log,^FAIL  pin edge.*against the pin file.*adc_valid shapes,handoff-check on a LEF pin off the pin file)
	@for file in $(HANDOFF)/*; do ln -s $$(readlink -f $$file) $(HANDOFF_CHECKS)/faults/handoff/; done
	@rm $(HANDOFF_CHECKS)/faults/handoff/$(DESIGN)_func_ss_100C_1v60.sdc
	@python3 scripts/break_handoff.py sdc $(HANDOFF)/$(DESIGN)_func_ss_100C_1v60.sdc $(HANDOFF_CHECKS)/faults/handoff/$(DESIGN)_func_ss_100C_1v60.sdc
	@mkdir -p $(HANDOFF_CHECKS)/faults/reports; : > $(HANDOFF_CHECKS)/faults/handoff.log; \
	  $(call handoff_sdc,$(HANDOFF_CHECKS)/faults,$(HANDOFF_CHECKS)/faults/handoff,func,ss_100C_1v60); \
	  status=$$handoff_status; $(call expect_failure,$(HANDOFF_CHECKS)/faults/handoff.log,^FAIL  .*differ from the project,handoff-check on a changed SDC value)
	@rm $(HANDOFF_CHECKS)/faults/handoff/$(DESIGN)_shift_ss_100C_1v60.sdc
	@python3 scripts/break_handoff.py scan $(HANDOFF)/$(DESIGN)_shift_ss_100C_1v60.sdc $(HANDOFF_CHECKS)/faults/handoff/$(DESIGN)_shift_ss_100C_1v60.sdc
	@$(call handoff_timing,scripts/check_handoff_sdc.tcl,$(HANDOFF),shift,ss_100C_1v60,handoff,$(HANDOFF_CHECKS)/faults); \
	  $(call handoff_timing,scripts/check_handoff_top.tcl,$(HANDOFF_CHECKS)/faults/handoff,shift,ss_100C_1v60,top,$(HANDOFF_CHECKS)/faults); \
	  status=$$?; $(call expect_failure,$(HANDOFF_CHECKS)/faults/top_shift_ss_100C_1v60.log,^FAIL  ss_100C_1v60 shift scan ports. max: slack at the top,handoff-check on a changed shift scan delay)
	@$(MAKE) --no-print-directory equiv-handoff HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v EQUIV_BREAK=1 > $(HANDOFF_CHECKS)/faults/equiv.log 2>&1; \
	  status=$$?; $(call expect_failure,$(HANDOFF_CHECKS)/faults/equiv.log,^not equivalent$$,handoff-check on a changed gate)
	@$(MAKE) --no-print-directory equiv-handoff HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v EQUIV_BREAK=synth > $(HANDOFF_CHECKS)/faults/equiv_synth.log 2>&1; \
	  status=$$?; $(call expect_failure,$(HANDOFF_CHECKS)/faults/equiv_synth.log,^rtl against the synthesis netlist: .* exit 1 ,handoff-check on a gate changed in synthesis)
	@$(MAKE) --no-print-directory equiv-handoff HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v EQUIV_BREAK=copy > $(HANDOFF_CHECKS)/faults/equiv_copy.log 2>&1; \
	  status=$$?; $(call expect_failure,$(HANDOFF_CHECKS)/faults/equiv_copy.log,^gate copy .*: GATE from,handoff-check on a gate copy with another enable)

# The hand-off parasitics beside the sign-off's and beside the router's own
# extraction of the same layout, with the same rules and cut resistances,
# at each corner. The timing view is then written from the router's, to
# show what its heavier wires would do to the view's slacks.
PARASITICS_CHECKS ?= $(CHECKS)/parasitics
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)$(SUFFIX)/parasitics
WORST_PATHS ?= runs/s12-worst-paths.txt

.PHONY: handoff-parasitics handoff-parasitics-fault
handoff-parasitics:
	rm -rf $(PARASITICS_CHECKS) && mkdir -p $(PARASITICS_CHECKS)/router
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(PARASITICS_CHECKS)/router HANDOFF_CORNER=$$corner \
	    $(call lay_out,scripts/extract_handoff.tcl,$(PARASITICS_CHECKS)/router/extract_$$corner.log) || exit 1; \
	  HANDOFF_DIR=$(PARASITICS_CHECKS)/router HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/logs/timing_view.sdc \
	    $(call lay_out,flow/timing_view.tcl,$(PARASITICS_CHECKS)/router/timing_view_$$corner.log) || exit 1; \
	  python3 scripts/compare_spef.py --worst-paths $(WORST_PATHS) --nets 'clk_core_trunk_*' \
	    signoff=$(SIGNOFF_PARASITICS)/$$corner.spef handoff=$(HANDOFF)/$(DESIGN)_$$corner.spef \
	    router=$(PARASITICS_CHECKS)/router/$(DESIGN)_$$corner.spef > $(PARASITICS_CHECKS)/$$corner.txt \
	    || { cat $(PARASITICS_CHECKS)/$$corner.txt; exit 1; }; \
	done
	grep -H '^worst slack' $(HANDOFF)/logs/timing_view_*.log $(PARASITICS_CHECKS)/router/timing_view_*.log

# The comparison on two bad inputs made from the hand-off SPEF at ff: a
# *CAP keyword misspelt, and the net of a clk_core worst-path stage
# (u_farrow._03698_) deleted.
handoff-parasitics-fault: FAULT_SPEF = $(HANDOFF)/$(DESIGN)_ff_n40C_1v95.spef
handoff-parasitics-fault: FAULTS = $(PARASITICS_CHECKS)/faults
handoff-parasitics-fault:
	@rm -rf $(FAULTS) && mkdir -p $(FAULTS)
	@sed '0,/^\*CAP$$/s//*CAPS/' $(FAULT_SPEF) > $(FAULTS)/keyword.spef
	@python3 scripts/compare_spef.py handoff=$(FAULT_SPEF) bad=$(FAULTS)/keyword.spef > $(FAULTS)/keyword.txt 2>&1; \
	  status=$$?; $(call expect_failure,$(FAULTS)/keyword.txt,^FAIL  .*line not read: \*CAPS,compare_spef on a misspelt keyword)
	@net=$$(grep -m1 ' u_farrow\\\._03698_$$' $(FAULT_SPEF) | cut -d' ' -f1); \
	  awk -v net="$$net" '$$1 == "*D_NET" && $$2 == net { skip = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $(FAULT_SPEF) > $(FAULTS)/net.spef
	@python3 scripts/compare_spef.py --worst-paths $(WORST_PATHS) handoff=$(FAULT_SPEF) bad=$(FAULTS)/net.spef > $(FAULTS)/net.txt 2>&1; \
	  status=$$?; $(call expect_failure,$(FAULTS)/net.txt,^FAIL  bad: no net u_farrow\._03698_$$,compare_spef on a missing worst-path net)
