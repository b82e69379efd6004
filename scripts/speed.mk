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

# Runs that must fail with the field at 525. resume_offset passes even so, because its resume error
# at G = N/4 stays inside the resume search.
SPEED_FAULT_RUNS := sleep,restart,regs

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

# The restart set at 90 MHz, with runs let past the 50,000-cycle limit so that lock and cycles are
# reported apart. A run that fails passes the target only when signoff/pending lists its miss.
SPEED_RESTART := $(SPEED)/restart
SPEED_RESTART_RUNS = $(shell sed -n 's/^ *"\([a-z0-9_]*\)": restart_set.*/\1/p' tests/speed/sce_tb_restart_90.svh)
SPEED_RESTART_RUN = +period_ns=$(SPEED_PERIOD_NS) +test=restart +restart={}

.PHONY: restart-set-90 restart-four-state-90 restart-table-90 restart-search-90

restart-set-90: speed-generated $(SPEED_MODEL)
	rm -rf $(SPEED_RESTART)/two_state
	mkdir -p $(SPEED_RESTART)/two_state
	printf '%s\n' $(SPEED_RESTART_RUNS) | xargs -P 3 -I{} sh -c \
	  '$(call speed_bench_run,$(dir $(SPEED_MODEL)),$(SPEED_RESTART_RUN)) | $(quiet_memory) > $(SPEED_RESTART)/two_state/{}.log'
	python3 scripts/restart_table.py --speed 90 $(SPEED_RESTART)/two_state

# one run at a time, as at 75 MHz
restart-four-state-90: speed-generated
	rm -rf $(SPEED_RESTART)/four_state
	mkdir -p $(SPEED_RESTART)/four_state
	printf '%s\n' $(SPEED_RESTART_RUNS) | xargs -P 1 -I{} sh -c \
	  '$(call speed_bench_four_state,$(SPEED_SOURCES),$(SPEED_RESTART_RUN)) 2>&1 | $(quiet_memory) > $(SPEED_RESTART)/four_state/{}.log'
	python3 scripts/restart_table.py --speed 90 $(SPEED_RESTART)/four_state

restart-table-90:
	python3 scripts/restart_table.py --speed 90 $(SPEED_RESTART)/two_state --four-state $(SPEED_RESTART)/four_state \
	  --write doc/restart_runs_90.rst

# Burst start swept around the position at which the resume peak moves to the next symbol, for the
# worst run of each guard and mode. The generator takes the worst positions into the 90 MHz set.
SPEED_SWEEPS := g32_worst:41-57 g32_band_end:40-56 g16_worst:89-105 g8_worst:169-185 g4_worst:345-361 \
  k32_worst:89-105 k4_worst:700-716

restart-search-90: speed-generated $(SPEED_MODEL)
	rm -rf $(SPEED_RESTART)/search
	mkdir -p $(SPEED_RESTART)
	@status=0; python3 scripts/restart_search.py --out $(SPEED_RESTART)/search --jobs 3 $(addprefix --sweep ,$(SPEED_SWEEPS)) -- \
	  $(call speed_bench_run,$(dir $(SPEED_MODEL)),+period_ns=$(SPEED_PERIOD_NS)) > $(SPEED_RESTART)/search.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED_RESTART)/search.log,restart-search-90)

# Sleep-clock calibration at 90 MHz in both simulators, the runs of make calibration with the field at
# 630. The model's check reads the field from each log's header.
SPEED_CALIBRATION := $(SPEED)/calibration
SPEED_CALIBRATION_FILES := $(SPEED_CALIBRATION)/sources.f
SPEED_CALIBRATION_TOP := tests/speed/sce_sequencer_calibration_90_tb.sv
SPEED_CALIBRATION_MODEL := $(SPEED_CALIBRATION)/model/Vsce_sequencer_calibration_90_tb
SPEED_CALIBRATION_LOGS := $(foreach run,$(CALIBRATION_RUNS),$(SPEED_CALIBRATION)/two_state/$(run).log \
  $(SPEED_CALIBRATION)/four_state/$(run).log)

.PHONY: calibration-90 calibration-90-fault

calibration-90: speed-generated $(SPEED_CALIBRATION_LOGS)
	@status=0; python3 -m model.calibration $(SPEED_CALIBRATION_LOGS) > $(SPEED_CALIBRATION)/check.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED_CALIBRATION)/check.log,calibration-90)

$(SPEED_CALIBRATION_FILES): $(CALIBRATION_LIST)
	@mkdir -p $(@D)
	@{ grep -v '^tb/unit/sce_sequencer_calibration_tb.sv$$' $<; echo $(SPEED_CALIBRATION_TOP); echo rtl/sce_clock_gate.sv; \
	  echo -DFUNCTIONAL; echo -DUNIT_DELAY=; echo -v $(BENCH_CELLS)/primitives.v; echo -v $(BENCH_CELLS)/sky130_fd_sc_hd.v; } > $@

$(SPEED_CALIBRATION_MODEL): $(SPEED_CALIBRATION_FILES) $(CALIBRATION_SOURCES) $(SPEED_CALIBRATION_TOP)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call speed_calibration_build,$(@D),$(SPEED_CALIBRATION_FILES)) || { tail -20 $(@D)/build.log; false; }

# A bench that stops early leaves a log without its closing line, which the model's check fails.
$(SPEED_CALIBRATION)/two_state/%.log: $(SPEED_CALIBRATION_MODEL)
	@mkdir -p $(@D)
	@echo "two-state calibration run $* at 90 MHz"
	@$(call speed_calibration_run,$(dir $<),$(calibration_$*)) > $@ 2>&1 || true

$(SPEED_CALIBRATION)/four_state/%.log: $(SPEED_CALIBRATION_FILES) $(CALIBRATION_SOURCES) $(SPEED_CALIBRATION_TOP)
	@mkdir -p $(@D)
	@echo "four-state calibration run $* at 90 MHz"
	@$(call speed_calibration_simulate,$(SPEED_CALIBRATION_FILES),$(calibration_$*)) > $@ 2>&1 || true

# The nominal run with the field left at 525: the gap cycles of each wake-up count 20% long, so the
# advance misses the elapsed samples by more than G/8.
calibration-90-fault: $(SPEED_CALIBRATION_MODEL)
	@mkdir -p $(SPEED_CALIBRATION)/faults
	@$(call speed_calibration_run,$(dir $<),$(calibration_nominal) +core_rate=525) > $(SPEED_CALIBRATION)/faults/rate.log 2>&1 || true
	@status=0; python3 -m model.calibration $(SPEED_CALIBRATION)/faults/rate.log > $(SPEED_CALIBRATION)/faults/rate_check.log 2>&1 \
	  || status=$$?; \
	  $(call expect_failure,$(SPEED_CALIBRATION)/faults/rate_check.log,^FAIL  .*error .* against G/8,calibration at 90 MHz with the field at 525)

# The twelve runs in four states, two at a time, judged as in two states. The bench checks every
# output for X and Z after reset, which only this simulation can show.
SPEED_FOUR_STATE := $(SPEED)/four_state

.PHONY: bench-90-four-state bench-90-four-state-fault

bench-90-four-state: speed-generated
	@rm -rf $(SPEED_FOUR_STATE)
	@status=0; python3 scripts/speed_runs.py --out $(SPEED_FOUR_STATE) --jobs 2 -- \
	  $(call speed_bench_four_state,$(SPEED_SOURCES),+period_ns=$(SPEED_PERIOD_NS)) > $(SPEED_FOUR_STATE).log 2>&1 \
	  || status=$$?; $(call judge,$(SPEED_FOUR_STATE).log,bench-90-four-state)

# tuner_pwr_req forced to X for three core cycles in the restart run
bench-90-four-state-fault: speed-generated
	@rm -rf $(SPEED_FOUR_STATE)_fault
	@status=0; python3 scripts/speed_runs.py --out $(SPEED_FOUR_STATE)_fault --only restart --expect-fail restart -- \
	  $(call speed_bench_four_state,$(SPEED_SOURCES),+period_ns=$(SPEED_PERIOD_NS) +restart_fault=unknown) \
	  > $(SPEED_FOUR_STATE)_fault.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED_FOUR_STATE)_fault.log,bench-90-four-state-fault) && \
	  { grep -q '^pass  restart .*fails: ERROR .*unknown output' $(SPEED_FOUR_STATE)_fault.log \
	  || { echo "bench-90-four-state-fault: restart failed, but not on an unknown output"; false; }; }

# The restart faults of make restart-faults on g32_worst at 90 MHz: a sample dropped from the port's
# view and one repeated in the two-state model, and an unknown tuner_pwr_req in four states.
SPEED_RESTART_FAULT := +period_ns=$(SPEED_PERIOD_NS) +test=restart +restart=g32_worst

.PHONY: restart-faults-90

restart-faults-90: speed-generated $(SPEED_MODEL)
	rm -rf $(SPEED_RESTART)/faults
	mkdir -p $(SPEED_RESTART)/faults
	$(call speed_bench_run,$(dir $(SPEED_MODEL)),$(SPEED_RESTART_FAULT) +restart_fault=drop) | $(quiet_memory) \
	  > $(SPEED_RESTART)/faults/drop.log
	$(call speed_bench_run,$(dir $(SPEED_MODEL)),$(SPEED_RESTART_FAULT) +restart_fault=repeat) | $(quiet_memory) \
	  > $(SPEED_RESTART)/faults/repeat.log
	$(call speed_bench_four_state,$(SPEED_SOURCES),$(SPEED_RESTART_FAULT) +restart_fault=unknown) 2>&1 | $(quiet_memory) \
	  > $(SPEED_RESTART)/faults/unknown.log
	python3 scripts/restart_table.py --speed 90 --faults $(SPEED_RESTART)/faults

# The twelve runs on a gate netlist, by default the hand-off netlist of the build, four at a time.
# The bench holds test_mode and scan_en low.
GATE_NETLIST ?= $(HANDOFF)/$(DESIGN).v
SPEED_GATES := $(SPEED)/gates
SPEED_GATE_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"))') $(SPEED_TOP)

.PHONY: bench-90-gates bench-90-gates-fault

bench-90-gates: speed-generated
	@test -f $(GATE_NETLIST) || { echo "bench-90-gates: no gate netlist $(GATE_NETLIST)"; false; }
	@rm -rf $(SPEED_GATES)/runs
	@mkdir -p $(SPEED_GATES)
	@echo "90 MHz bench on $(GATE_NETLIST)"
	@status=0; python3 scripts/speed_runs.py --out $(SPEED_GATES)/runs --jobs 4 -- \
	  $(call speed_gates_run,$(SPEED_GATE_BENCH) $(GATE_NETLIST),+period_ns=$(SPEED_PERIOD_NS)) \
	  > $(SPEED_GATES)/runs.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED_GATES)/runs.log,bench-90-gates)

# the buffer that drives fft_smp_i[0] made an inverter in a copy of the netlist, seen by samples_2k
bench-90-gates-fault: speed-generated
	@test -f $(GATE_NETLIST) || { echo "bench-90-gates-fault: no gate netlist $(GATE_NETLIST)"; false; }
	@rm -rf $(SPEED_GATES)/fault
	@mkdir -p $(SPEED_GATES)/fault
	@python3 scripts/break_netlist.py $(GATE_NETLIST) $(SPEED_GATES)/fault/netlist.v
	@status=0; python3 scripts/speed_runs.py --out $(SPEED_GATES)/fault/runs --only samples_2k --expect-fail samples_2k -- \
	  $(call speed_gates_run,$(SPEED_GATE_BENCH) $(SPEED_GATES)/fault/netlist.v,+period_ns=$(SPEED_PERIOD_NS)) \
	  > $(SPEED_GATES)/fault.log 2>&1 || status=$$?; \
	  $(call judge,$(SPEED_GATES)/fault.log,bench-90-gates-fault) && \
	  { grep -q '^pass  samples_2k .*fails: ERROR .*fft-port sample [0-9]* is' $(SPEED_GATES)/fault.log \
	  || { echo "bench-90-gates-fault: samples_2k failed, but not on a sample"; false; }; }
