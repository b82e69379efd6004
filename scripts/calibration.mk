include tools/calibration.mk

# Sleep-clock calibration at the true clock ratio, in both simulators. A
# run is named by its sleep crystal: offset in ppm, edge jitter in ns.
CALIBRATION := build/calibration
CALIBRATION_LIST := tb/unit/sce_sequencer_calibration.f
CALIBRATION_SOURCES := $(shell cat $(CALIBRATION_LIST)) rtl/sce_clock_gate.sv
# The bench's list predates the register gates: the gates' wrapper and the
# kit's cell models join it in a list of the build's own.
CALIBRATION_FILES := $(CALIBRATION)/sources.f
CALIBRATION_MODEL := $(CALIBRATION)/model/Vsce_sequencer_calibration_tb
CALIBRATION_RUNS := slow fast nominal rough

calibration_slow := +ppm=-20 +jitter_ns=5 +seed=1
calibration_fast := +ppm=20 +jitter_ns=5 +seed=2
calibration_nominal := +ppm=0 +jitter_ns=0 +seed=3
calibration_rough := +ppm=20 +jitter_ns=13.333 +seed=4

CALIBRATION_LOGS := $(foreach run,$(CALIBRATION_RUNS),$(CALIBRATION)/two_state/$(run).log $(CALIBRATION)/four_state/$(run).log)

.PHONY: calibration calibration-fault

calibration: $(CALIBRATION_LOGS)
	@status=0; python3 -m model.calibration $^ > $(CALIBRATION)/check.log 2>&1 || status=$$?; \
	  $(call judge,$(CALIBRATION)/check.log,calibration)

$(CALIBRATION_FILES): $(CALIBRATION_LIST)
	@mkdir -p $(@D)
	@{ cat $<; echo rtl/sce_clock_gate.sv; echo -DFUNCTIONAL; echo -DUNIT_DELAY=; \
	  echo -v $(BENCH_CELLS)/primitives.v; echo -v $(BENCH_CELLS)/sky130_fd_sc_hd.v; } > $@

$(CALIBRATION_MODEL): $(CALIBRATION_FILES) $(CALIBRATION_SOURCES)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@$(call calibration_build,$(@D),$(CALIBRATION_FILES)) || { tail -20 $(@D)/build.log; false; }

# A bench that stops early leaves a log without its closing line, which the
# model's check fails.
$(CALIBRATION)/two_state/%.log: $(CALIBRATION_MODEL)
	@mkdir -p $(@D)
	@echo "two-state calibration run $*"
	@$(call calibration_run,$(dir $<),$(calibration_$*)) > $@ 2>&1 || true

$(CALIBRATION)/four_state/%.log: $(CALIBRATION_FILES) $(CALIBRATION_SOURCES)
	@mkdir -p $(@D)
	@echo "four-state calibration run $*"
	@$(call calibration_simulate,$(CALIBRATION_FILES),$(calibration_$*)) > $@ 2>&1 || true

# The crystal moves from +20 to -20 ppm during the off time, and one
# off count is read one higher by the model. Both must fail.
calibration-fault: $(CALIBRATION)/two_state/nominal.log $(CALIBRATION_FILES)
	@mkdir -p $(CALIBRATION)/faults
	@$(call calibration_simulate,$(CALIBRATION_FILES),+ppm=20 +off_ppm=-20 +jitter_ns=5 +seed=5 +first_windows=1 +cases=1) \
	  > $(CALIBRATION)/faults/drift.log 2>&1 || true
	@status=0; python3 -m model.calibration $(CALIBRATION)/faults/drift.log > $(CALIBRATION)/faults/drift_check.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(CALIBRATION)/faults/drift_check.log,^FAIL  .*error .* against G/8,calibration with a crystal that moves 40 ppm while off)
	@status=0; python3 -m model.calibration --fault off-count $< > $(CALIBRATION)/faults/count_check.log 2>&1 || status=$$?; \
	  $(call expect_failure,$(CALIBRATION)/faults/count_check.log,^FAIL  .*resume words .* against the model,calibration with an off count one too high)
