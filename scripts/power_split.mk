SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
include tools/sim.mk

POWER_SPLIT := build/power_split
RELEASE := c7402f7
RELEASE_SIGNOFF ?= /var/cache/baradero/release2_build/signoff/baradero_sce
RELEASE_FILES = $(shell git show $(RELEASE):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: power-split power-split-loads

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

power-split: $(POWER_SPLIT)/loads.log scripts/power_split.py
	python3 scripts/power_split.py --signoff $(RELEASE_SIGNOFF) --registers $(POWER_SPLIT)/registers.tsv \
	  --loads $(POWER_SPLIT)/loads.log > $(POWER_SPLIT)/tables.rst
