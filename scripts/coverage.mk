include tools/coverage.mk

# Line and branch coverage of the RTL from the locked bench, the 90 MHz bench and the unit benches,
# merged by scripts/coverage_merge.py and reported beside the sign-off's figure for the locked bench
# alone. Every run must pass, and every point file must be read.
COVERAGE := build/coverage
COVERAGE_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(p.split()[0].split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
COVERAGE_UNITS := angle step offset gap rate
COVERAGE_SIGNOFF := 98.19% of lines and 91.12% of branches in sign-off run S20
COVERAGE_LEFT_OUT := --left-out "restart set at 75 and 90 MHz (make restart-set, restart-set-90)" \
  --left-out "calibration benches at 75 and 90 MHz (make calibration, calibration-90)" \
  --left-out "four-state runs, gate-level runs, fault runs, and the benches of the scan, unknown-output and gating checks"

.PHONY: coverage-merged coverage-merged-fault coverage-locked coverage-speed coverage-units

$(COVERAGE)/locked/model/bench: $(BENCH_SOURCES) tb/sce_tb_restart.svh tools/sim.mk tools/coverage.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call bench_coverage_build,$(@D),$(BENCH_SOURCES)) || { tail -20 $(@D)/build.log; false; }

$(COVERAGE)/speed/model/bench: $(SPEED_SOURCES) tests/speed/sce_tb_restart_90.svh tools/speed.mk tools/coverage.mk
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call speed_coverage_build,$(@D),$(SPEED_SOURCES)) || { tail -20 $(@D)/build.log; false; }

# the locked bench's runs at the periods of design.json, as the sign-off runs them
coverage-locked: $(COVERAGE)/locked/model/bench
	@rm -rf $(COVERAGE)/locked/runs
	@status=0; python3 scripts/speed_runs.py --out $(COVERAGE)/locked/runs --jobs 3 \
	  --per-run "$(call coverage_file,$(COVERAGE)/locked/runs/{}.dat)" -- $< > $(COVERAGE)/locked/runs.log 2>&1 || status=$$?; \
	  $(call judge,$(COVERAGE)/locked/runs.log,coverage-locked)

coverage-speed: speed-generated $(COVERAGE)/speed/model/bench
	@rm -rf $(COVERAGE)/speed/runs
	@status=0; python3 scripts/speed_runs.py --out $(COVERAGE)/speed/runs --jobs 3 \
	  --per-run "$(call coverage_file,$(COVERAGE)/speed/runs/{}.dat)" -- $(COVERAGE)/speed/model/bench +period_ns=$(SPEED_PERIOD_NS) \
	  > $(COVERAGE)/speed/runs.log 2>&1 || status=$$?; \
	  $(call judge,$(COVERAGE)/speed/runs.log,coverage-speed)

coverage-units:
	@$(MAKE) --no-print-directory unit-tests UNITS=$(COVERAGE)/units UNIT_COVERAGE=1

coverage-merged: coverage-locked coverage-speed coverage-units
	@status=0; python3 scripts/coverage_merge.py --out $(COVERAGE)/report.txt --reference "$(COVERAGE_SIGNOFF)" \
	  --group "locked bench" $(foreach run,$(COVERAGE_RUNS),$(COVERAGE)/locked/runs/$(run).dat) \
	  --group "90 MHz bench" $(foreach run,$(COVERAGE_RUNS),$(COVERAGE)/speed/runs/$(run).dat) \
	  --group "unit benches" $(foreach unit,$(COVERAGE_UNITS),$(COVERAGE)/units/$(unit)/coverage.dat) \
	  $(COVERAGE_LEFT_OUT) > $(COVERAGE)/merge.log 2>&1 || status=$$?; \
	  sed -n '/^merged up to/,/^sign-off/p' $(COVERAGE)/merge.log; \
	  $(call judge,$(COVERAGE)/merge.log,coverage-merged)

$(COVERAGE)/locked/runs/workload.dat:
	@$(MAKE) --no-print-directory coverage-locked

# one point file of the locked bench cut short, and one missing
coverage-merged-fault: $(COVERAGE)/locked/runs/workload.dat
	@mkdir -p $(COVERAGE)/fault
	@head -c 2000 $(COVERAGE)/locked/runs/workload.dat > $(COVERAGE)/fault/workload.dat
	@status=0; python3 scripts/coverage_merge.py --group "locked bench" $(COVERAGE)/fault/workload.dat \
	  $(COVERAGE)/fault/missing.dat > $(COVERAGE)/fault/merge.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(COVERAGE)/fault/merge.log,^FAIL  read .*workload.dat: line [0-9]+ unparsed,coverage-merged on a point file cut short) && \
	  $(call expect_failure,$(COVERAGE)/fault/merge.log,^FAIL  read .*missing.dat: missing,coverage-merged on a missing point file)
