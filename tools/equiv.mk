EQUIV := $(BUILD)/equiv
EQUIV_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
EQUIV_SRAM := $(BUILD)/views/$(SRAM).lib

.PHONY: equiv-synth equiv-place

# fresh folder: folder, job file
define equiv_prepare
rm -rf $(1)
mkdir -p $(1)/in $(1)/out
cp $(EQUIV_CELLS) $(1)/in/cells.lib
cp $(EQUIV_SRAM) $(1)/in/sram.lib
cp $(2) $(1)/job.yaml
endef

# reference from the rtl: folder, options
equiv_reference = gatesyn ref --top $(DESIGN) --lib $(EQUIV_CELLS) --lib $(EQUIV_SRAM) $(2) \
	-o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL) > $(1)/reference.log 2>&1

# EQUIV_BREAK=1 changes one gate of the netlist copy, to see the check fail
equiv_break = $(if $(EQUIV_BREAK),python3 tools/equiv/break_gate.py $(1)/in/netlist.v)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real path with the inputs in in/. Only exit 0
# passes: 1 is a difference and 2 no answer within the budget.
equiv_run = cd "$$(readlink -f $(1))" && \
	if eqcheck --config job.yaml > eqcheck.out 2>&1; then grep Verdict eqcheck.out; \
	else status=$$?; tail -n 20 eqcheck.out; echo "eqcheck exit $$status in $(1)"; exit 1; fi

equiv-synth: $(BUILD)/synth/$(DESIGN).v $(VIEWS)
	$(call equiv_prepare,$(EQUIV)/synth,tools/equiv/synth.yaml)
	$(call equiv_reference,$(EQUIV)/synth)
	cp $< $(EQUIV)/synth/in/netlist.v
	$(call equiv_break,$(EQUIV)/synth)
	$(call equiv_run,$(EQUIV)/synth)

# The scan outputs are left out of both designs, because the rtl ties them
# low and the chains stitched after placement drive them.
equiv-place: $(BUILD)/place/$(DESIGN).odb $(VIEWS)
	$(call equiv_prepare,$(EQUIV)/place,tools/equiv/place.yaml)
	$(call equiv_reference,$(EQUIV)/place,--remove-port scan_out)
	EQUIV_LAYOUT=$< EQUIV_NETLIST=$(EQUIV)/place/in/netlist.v $(call lay_out,tools/equiv/place_netlist.tcl,$(EQUIV)/place/netlist.log)
	$(call equiv_break,$(EQUIV)/place)
	$(call equiv_run,$(EQUIV)/place)

# The hand-off netlist against the rtl with scan_en and test_mode at 0,
# without the scan outputs as in equiv-place, on two threads. The clock tree
# stage's copies of the register gates are folded back into their gates
# first: eqcheck found no partner for them and gave no answer in 2,400 s
# (run S12), also with cloned_gates: allow. The last line
# says "equivalent", "not equivalent" (exit 1) or "no answer" (exit 2 or
# another failure), for the hand-off check.
HANDOFF_NETLIST ?= build/handoff/$(DESIGN).v

.PHONY: equiv-handoff
equiv-handoff: $(VIEWS)
	@test -f $(HANDOFF_NETLIST) || { echo "no hand-off netlist $(HANDOFF_NETLIST)"; echo "no answer"; exit 1; }
	$(call equiv_prepare,$(EQUIV)/handoff,tools/equiv/handoff.yaml)
	$(call equiv_reference,$(EQUIV)/handoff,--remove-port scan_out)
	python3 tools/equiv/drop_scan_outputs.py $(HANDOFF_NETLIST) $(EQUIV)/handoff/in/without_scan.v
	python3 tools/equiv/merge_gate_copies.py $(EQUIV)/handoff/in/without_scan.v $(EQUIV)/handoff/in/netlist.v
	rm $(EQUIV)/handoff/in/without_scan.v
	$(call equiv_break,$(EQUIV)/handoff)
	@cd "$$(readlink -f $(EQUIV)/handoff)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep Verdict eqcheck.out || tail -n 20 eqcheck.out; \
	  case $$status in 0) echo "equivalent";; 1) echo "not equivalent"; exit 1;; *) echo "no answer"; exit 1;; esac

# The metal-only ECO's netlist against its changed rtl, as equiv-handoff
# does, with the clock tree's gate copies folded first. The spare cells that
# drive nothing are left out of the copy, since eqcheck takes unread
# registers only with resets that this job does not set.
.PHONY: equiv-eco
equiv-eco: RTL = $(ECO_FILES)
equiv-eco: $(VIEWS)
	@test -f $(ECO_OUT)/final/$(DESIGN).v || { echo "no ECO netlist $(ECO_OUT)/final/$(DESIGN).v"; echo "no answer"; exit 1; }
	$(call equiv_prepare,$(ECO_OUT)/equiv,tools/equiv/eco.yaml)
	$(call equiv_reference,$(ECO_OUT)/equiv,--remove-port scan_out)
	python3 tools/equiv/drop_scan_outputs.py $(ECO_OUT)/final/$(DESIGN).v $(ECO_OUT)/equiv/in/without_scan.v
	python3 tools/equiv/drop_idle_spares.py $(ECO_OUT)/equiv/in/without_scan.v $(ECO_OUT)/equiv/in/in_use.v
	python3 tools/equiv/merge_gate_copies.py $(ECO_OUT)/equiv/in/in_use.v $(ECO_OUT)/equiv/in/netlist.v
	rm $(ECO_OUT)/equiv/in/without_scan.v $(ECO_OUT)/equiv/in/in_use.v
	$(call equiv_break,$(ECO_OUT)/equiv)
	@cd "$$(readlink -f $(ECO_OUT)/equiv)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep Verdict eqcheck.out || tail -n 20 eqcheck.out; \
	  case $$status in 0) echo "equivalent";; 1) echo "not equivalent"; exit 1;; *) echo "no answer"; exit 1;; esac
