SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
include tools/sim.mk

POWER_SPLIT := build/power_split
RELEASE := c7402f7
RELEASE_SIGNOFF ?= /var/cache/baradero/release2_build/signoff/baradero_sce
RELEASE_FILES = $(shell git show $(RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: power-split power-split-loads power-split-faults

# the release's RTL from git, so that the working tree may move on
$(POWER_SPLIT)/rtl/baradero_sce.sv:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(RELEASE_FILES); do git show $(RELEASE):$$file > $(@D)/$$(basename $$file); done

$(POWER_SPLIT)/probed.v: $(POWER_SPLIT)/rtl/baradero_sce.sv scripts/power_load_probe.py scripts/power_load_stubs.v
	PROBE_RTL="$(addprefix $(POWER_SPLIT)/rtl/,$(notdir $(RELEASE_FILES)))" PROBE_OUT=$(POWER_SPLIT) \
	  yosys -q -l $(POWER_SPLIT)/yosys.log -y scripts/power_load_probe.py

$(POWER_SPLIT)/model/bench: $(POWER_SPLIT)/probed.v scripts/power_load_probe.sv $(BENCH_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call bench_build,$(@D),$(POWER_SPLIT)/probed.v scripts/power_load_probe.sv $(BENCH_FILES))

# the workload run with the sign-off's seed; a run that does not pass leaves no counts
$(POWER_SPLIT)/loads.log: $(POWER_SPLIT)/model/bench
	$(call bench_run,$(POWER_SPLIT)/model,+test=workload +verilator+seed+1) | grep -v -E "^ *[0-9]+ (Reading|Writing) " > $@.part
	grep -q '^BENCH PASS' $@.part
	mv $@.part $@

power-split-loads: $(POWER_SPLIT)/loads.log

SPLIT_INPUTS = --signoff $(RELEASE_SIGNOFF) --registers $(POWER_SPLIT)/registers.tsv

$(POWER_SPLIT)/whatif.txt: $(POWER_SPLIT)/loads.log scripts/power_split.py
	python3 scripts/power_split.py $(SPLIT_INPUTS) --loads $< --write-whatif $@ > /dev/null

# the final netlist's power again, with each macro and register clock pin at its access or load share
$(POWER_SPLIT)/whatif_instances.tsv: $(POWER_SPLIT)/whatif.txt scripts/power_whatif.tcl
	SIGNOFF_DIR=$(RELEASE_SIGNOFF) OVERRIDES=$< OUT=$@.part \
	  openroad -no_splash -no_init -threads 1 -exit scripts/power_whatif.tcl > $(POWER_SPLIT)/whatif.log 2>&1
	mv $@.part $@

power-split: $(POWER_SPLIT)/whatif_instances.tsv
	python3 scripts/power_split.py $(SPLIT_INPUTS) --loads $(POWER_SPLIT)/loads.log --whatif $< > $(POWER_SPLIT)/tables.rst
	cat $(POWER_SPLIT)/tables.rst

# each bad input must stop the split: a missing probe count, a run that did not pass, a group sum off by 0.01 mW
power-split-faults: $(POWER_SPLIT)/loads.log
	rm -rf $(POWER_SPLIT)/faults
	mkdir -p $(POWER_SPLIT)/faults/signoff/power $(POWER_SPLIT)/faults/signoff/layout $(POWER_SPLIT)/faults/signoff/activity
	grep -v '^LOAD 5 ' $< > $(POWER_SPLIT)/faults/missing.log
	grep -v '^BENCH PASS' $< > $(POWER_SPLIT)/faults/failed.log
	ln -s $(RELEASE_SIGNOFF)/power/instances.tsv $(RELEASE_SIGNOFF)/power/clocks.log $(POWER_SPLIT)/faults/signoff/power/
	ln -s $(RELEASE_SIGNOFF)/layout/final.v $(POWER_SPLIT)/faults/signoff/layout/
	ln -s $(RELEASE_SIGNOFF)/activity/activity.tcl $(POWER_SPLIT)/faults/signoff/activity/
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["figures"]["clock_power_mw"] += 0.01; json.dump(d, open(sys.argv[2], "w"))' \
	  $(RELEASE_SIGNOFF)/report.json $(POWER_SPLIT)/faults/signoff/report.json
	python3 scripts/power_split.py $(SPLIT_INPUTS) --loads $(POWER_SPLIT)/faults/missing.log 2>&1 > /dev/null | grep 'no count for 1 probes'
	python3 scripts/power_split.py $(SPLIT_INPUTS) --loads $(POWER_SPLIT)/faults/failed.log 2>&1 > /dev/null | grep 'did not pass'
	python3 scripts/power_split.py --signoff $(POWER_SPLIT)/faults/signoff --registers $(POWER_SPLIT)/registers.tsv \
	  --loads $< 2>&1 > /dev/null | grep 'group clock: 12.4437 mW here, 12.4537 mW in the report'
