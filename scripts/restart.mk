include tools/sim.mk

RESTART := build/restart
RESTART_RUNS := $(shell sed -n 's/^ *"\([a-z0-9_]*\)": restart_set.*/\1/p' tb/sce_tb_restart.svh)
BENCH_SOURCES := $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

# the memory model reports every access, which the logs leave out
quiet_memory = grep -v -E "^ *[0-9]+ (Reading|Writing) "

.PHONY: restart-set restart-four-state restart-table restart-faults

$(RESTART)/model/bench: $(BENCH_SOURCES) tb/sce_tb_restart.svh tools/sim.mk
	mkdir -p $(@D)
	$(call bench_build,$(@D),$(BENCH_SOURCES))

# Every run of the set in the two-state model, two at a time. A run that fails passes the target
# only when signoff/pending lists its miss.
restart-set: $(RESTART)/model/bench
	rm -rf $(RESTART)/two_state
	mkdir -p $(RESTART)/two_state
	printf '%s\n' $(RESTART_RUNS) | xargs -P 2 -I{} sh -c \
	  '$(call bench_run,$(RESTART)/model,+test=restart +restart={}) | $(quiet_memory) > $(RESTART)/two_state/{}.log'
	python3 scripts/restart_table.py $(RESTART)/two_state

# the same runs in four states, one at a time because each takes more than one core, where any X
# or Z on an output after reset fails the run
restart-four-state:
	rm -rf $(RESTART)/four_state
	mkdir -p $(RESTART)/four_state
	printf '%s\n' $(RESTART_RUNS) | xargs -P 1 -I{} sh -c \
	  '$(call bench_four_state,$(BENCH_SOURCES),+test=restart +restart={}) 2>&1 | $(quiet_memory) > $(RESTART)/four_state/{}.log'
	python3 scripts/restart_table.py $(RESTART)/four_state

restart-table:
	python3 scripts/restart_table.py $(RESTART)/two_state --four-state $(RESTART)/four_state --write doc/restart_runs.rst

# Each check fails once on a bad input: a sample dropped from the port's view, one repeated, and an
# unknown tuner_pwr_req, which only the four-state run can show.
restart-faults: $(RESTART)/model/bench
	mkdir -p $(RESTART)/faults
	$(call bench_run,$(RESTART)/model,+test=restart +restart=g32_worst +restart_fault=drop) | $(quiet_memory) > $(RESTART)/faults/drop.log
	$(call bench_run,$(RESTART)/model,+test=restart +restart=g32_worst +restart_fault=repeat) | $(quiet_memory) > $(RESTART)/faults/repeat.log
	$(call bench_four_state,$(BENCH_SOURCES),+test=restart +restart=g32_worst +restart_fault=unknown) 2>&1 | $(quiet_memory) > $(RESTART)/faults/unknown.log
	python3 scripts/restart_table.py --faults $(RESTART)/faults
