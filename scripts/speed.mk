include tools/speed.mk

# The 90 MHz benches of release 1.4, generated from the locked benches by scripts/gen_speed_bench.py.
# The include needs BENCH_KIT and BENCH_CELLS from tools/sim.mk, and judge and expect_failure from
# scripts/checks.mk.
SPEED := build/speed
SPEED_PERIOD_NS := 11.111
SPEED_TOP := tests/speed/baradero_sce_tb_90.sv
SPEED_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(d["files"] + [f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"]))') $(SPEED_TOP)
SPEED_GENERATED := $(SPEED_TOP) tests/speed/sce_tb_restart_90.svh tests/speed/sce_sequencer_calibration_90_tb.sv
SPEED_MODEL := $(SPEED)/model/bench

# runs that resume from a sleep or check a calibration window, which follow the field
SPEED_FAULT_RUNS := sleep,restart,resume_offset,regs

.PHONY: speed-generated bench-90 bench-90-fault

speed-generated:
	@python3 scripts/gen_speed_bench.py --check

$(SPEED_MODEL): $(SPEED_SOURCES) tests/speed/sce_tb_restart_90.svh tools/speed.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call speed_bench_build,$(@D),$(SPEED_SOURCES)) || { tail -20 $(@D)/build.log; false; }

# the twelve runs of the bench, three at a time, with the field at 630
bench-90: speed-generated $(SPEED_MODEL)
	@rm -rf $(SPEED)/runs
	@status=0; python3 scripts/speed_runs.py --out $(SPEED)/runs --jobs 3 -- \
	  $(call speed_bench_run,$(dir $(SPEED_MODEL)),+period_ns=$(SPEED_PERIOD_NS)) > $(SPEED)/runs.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED)/runs.log,bench-90)

# the same runs with the field left at its reset value of 525: those listed must fail
bench-90-fault: speed-generated $(SPEED_MODEL)
	@rm -rf $(SPEED)/fault
	@status=0; python3 scripts/speed_runs.py --out $(SPEED)/fault --jobs 3 --expect-fail $(SPEED_FAULT_RUNS) -- \
	  $(call speed_bench_run,$(dir $(SPEED_MODEL)),+period_ns=$(SPEED_PERIOD_NS) +core_rate=525) \
	  > $(SPEED)/fault.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED)/fault.log,bench-90-fault)
