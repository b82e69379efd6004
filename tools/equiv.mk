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

# The hand-off netlist against the rtl with scan_en and test_mode at 0, in
# two proofs that must both pass: the rtl against the synthesis netlist that
# the layout was built from, with free registers, then that netlist against
# the hand-off netlist with the registers paired by name. One proof of the
# rtl against the hand-off netlist spent 1,740 s of 2,416 searching for a
# relation between the registers behind the clock tree (run S12). The first
# proof takes the stages of the same synthesis run as hints, which eqcheck
# checks rather than believes.
#
# The second proof leaves out the scan outputs as in equiv-place, and runs
# after the clock tree stage's copies of each register gate are folded back
# into their gate, because a fault in the enable of a gate makes its copies
# unmatched registers (exit 2) instead of a difference. Only the spare flops
# and clock gates may lack a partner, since nothing reads them.
# EQUIV_BREAK=1 changes a nand2 of the hand-off netlist, EQUIV_BREAK=synth
# the same nand2 in both netlists, which only the first proof can see, and
# EQUIV_BREAK=copy the enable of a gate copy. EQUIV_SPARES=N adds N spare
# groups to the hand-off netlist. The last line says "equivalent", "not
# equivalent" or "no answer", for the hand-off check.
HANDOFF_NETLIST ?= build/handoff/$(DESIGN).v
HANDOFF_SYNTH ?= $(BUILD)/synth/$(DESIGN).v
HANDOFF_STAGES ?= $(BUILD)/synth/stages
HANDOFF_EQUIV := $(EQUIV)/handoff

# one proof of the hand-off equivalence: folder, name
equiv_step = cd "$$(readlink -f $(1))" || exit 1; start=$$(date +%s); \
	eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	echo "$(2): eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; \
	grep Verdict eqcheck.out || tail -n 20 eqcheck.out; \
	echo $$status > status

.PHONY: equiv-handoff
equiv-handoff: $(VIEWS)
	@test -f $(HANDOFF_NETLIST) || { echo "no hand-off netlist $(HANDOFF_NETLIST)"; echo "no answer"; exit 1; }
	@test -f $(HANDOFF_SYNTH) || { echo "no synthesis netlist $(HANDOFF_SYNTH)"; echo "no answer"; exit 1; }
	@test -f $(HANDOFF_STAGES)/hints.lec || { echo "no synthesis stages $(HANDOFF_STAGES)"; echo "no answer"; exit 1; }
	rm -rf $(HANDOFF_EQUIV)
	$(call equiv_prepare,$(HANDOFF_EQUIV)/rtl,tools/equiv/handoff_rtl.yaml)
	$(call equiv_prepare,$(HANDOFF_EQUIV)/layout,tools/equiv/handoff_layout.yaml)
	$(call equiv_reference,$(HANDOFF_EQUIV)/rtl)
	cp $(HANDOFF_EQUIV)/rtl/in/ref.v.boxes $(HANDOFF_EQUIV)/layout/in/
	cp $(HANDOFF_SYNTH) $(HANDOFF_EQUIV)/rtl/in/netlist.v
	cp -r $(HANDOFF_STAGES) $(HANDOFF_EQUIV)/rtl/in/stages
	python3 tools/equiv/drop_scan_outputs.py $(HANDOFF_NETLIST) $(HANDOFF_EQUIV)/layout/without_scan.v
	$(if $(EQUIV_SPARES),python3 tools/equiv/add_spare_cells.py $(HANDOFF_EQUIV)/layout/without_scan.v $(HANDOFF_EQUIV)/layout/without_scan.v $(EQUIV_SPARES))
	$(if $(filter 1,$(EQUIV_BREAK)),python3 tools/equiv/break_gate.py $(HANDOFF_EQUIV)/layout/without_scan.v)
	$(if $(filter synth,$(EQUIV_BREAK)),python3 tools/equiv/break_gate.py $(HANDOFF_EQUIV)/layout/without_scan.v $(HANDOFF_EQUIV)/rtl/in/netlist.v)
	$(if $(filter copy,$(EQUIV_BREAK)),python3 tools/equiv/break_gate.py --copy $(HANDOFF_EQUIV)/layout/without_scan.v)
	@python3 tools/equiv/merge_gate_copies.py $(HANDOFF_EQUIV)/layout/without_scan.v $(HANDOFF_EQUIV)/layout/in/netlist.v \
	  || { echo "no answer"; exit 1; }
	rm $(HANDOFF_EQUIV)/layout/without_scan.v
	python3 tools/equiv/drop_scan_outputs.py $(HANDOFF_EQUIV)/rtl/in/netlist.v $(HANDOFF_EQUIV)/layout/in/synth.v
	@$(call equiv_step,$(HANDOFF_EQUIV)/rtl,rtl against the synthesis netlist)
	@$(call equiv_step,$(HANDOFF_EQUIV)/layout,synthesis netlist against the hand-off netlist)
	@rtl=$$(cat $(HANDOFF_EQUIV)/rtl/status); layout=$$(cat $(HANDOFF_EQUIV)/layout/status); \
	  if [ $$layout -eq 0 ]; then python3 tools/equiv/one_sided.py $(HANDOFF_EQUIV)/layout/out/report.json \
	    $(HANDOFF_EQUIV)/layout/in/netlist.v || layout=3; fi; \
	  if [ $$rtl -eq 0 ] && [ $$layout -eq 0 ]; then echo "equivalent"; \
	  elif [ $$rtl -eq 1 ] || [ $$layout -eq 1 ]; then echo "not equivalent"; exit 1; \
	  else echo "no answer"; exit 1; fi

# The metal-only ECO's netlist (by default the stage's, for the hand-off
# check the hand-off netlist) against its changed rtl, as equiv-handoff
# does, with the clock tree's gate copies folded first. The spare cells that
# drive nothing are left out of the copy, since eqcheck takes unread
# registers only with resets that this job does not set.
ECO_NETLIST ?= $(ECO_OUT)/final/$(DESIGN).v

.PHONY: equiv-eco
equiv-eco: RTL = $(ECO_FILES)
equiv-eco: $(VIEWS)
	@test -f $(ECO_NETLIST) || { echo "no ECO netlist $(ECO_NETLIST)"; echo "no answer"; exit 1; }
	$(call equiv_prepare,$(ECO_OUT)/equiv,tools/equiv/eco.yaml)
	$(call equiv_reference,$(ECO_OUT)/equiv,--remove-port scan_out)
	python3 tools/equiv/drop_scan_outputs.py $(ECO_NETLIST) $(ECO_OUT)/equiv/in/without_scan.v
	python3 tools/equiv/drop_idle_spares.py $(ECO_OUT)/equiv/in/without_scan.v $(ECO_OUT)/equiv/in/in_use.v
	python3 tools/equiv/merge_gate_copies.py $(ECO_OUT)/equiv/in/in_use.v $(ECO_OUT)/equiv/in/netlist.v
	rm $(ECO_OUT)/equiv/in/without_scan.v $(ECO_OUT)/equiv/in/in_use.v
	$(call equiv_break,$(ECO_OUT)/equiv)
	@cd "$$(readlink -f $(ECO_OUT)/equiv)" && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep Verdict eqcheck.out || tail -n 20 eqcheck.out; \
	  case $$status in 0) echo "equivalent";; 1) echo "not equivalent"; exit 1;; *) echo "no answer"; exit 1;; esac
