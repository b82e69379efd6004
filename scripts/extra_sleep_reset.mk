# A sleep command in the first clk_reg cycle after a core reset, while the FFT engine holds a
# complete window or has one open, then a lock and a sleep with the context valid. The include needs top_bench_build from
# tools/sim.mk and judge and expect_failure from scripts/checks.mk.
EXTRA_SLEEP_RESET := build/extra_sleep_reset
EXTRA_SLEEP_RESET_TOP := sce_sleep_reset_tb
EXTRA_SLEEP_RESET_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"))') tests/extra/sleep_reset_tb.sv

# Each run with the core clock period that it gives ahead of the sign-off's 13.333 ns, as in
# the extra bench's plusargs of signoff/baradero_sce.toml.
EXTRA_SLEEP_RESET_RUNS := complete_4k_g32:13.333 complete_4k_g32b:11.111 complete_4k_g4:13.333 complete_2k_g16:11.111 \
  open_2k_g16:11.111 open_2k_g8:13.333 open_4k_g32:13.333 open_2k_g32:11.111 open_4k_g32_off:11.111
EXTRA_SLEEP_RESET_FAILURE := ^ERROR .*(sleep after the reset: .*out of the demapper port at the entry|wake after the reset: .* before the first window start)

.PHONY: extra-sleep-reset extra-sleep-reset-fault

# model build: folder, rtl folder
extra_sleep_reset_build = rm -rf $(1)/model; mkdir -p $(1)/model; \
  $(call top_bench_build,$(1)/model,$(EXTRA_SLEEP_RESET_TOP),$(addprefix $(2)/,$(RTL)) $(EXTRA_SLEEP_RESET_BENCH)) \
  || { tail -20 $(1)/model/build.log; false; }

# every run, three at a time, each log in folder/runs: folder
extra_sleep_reset_runs = rm -rf $(1)/runs; mkdir -p $(1)/runs; \
  printf '%s\n' $(EXTRA_SLEEP_RESET_RUNS) | tr ':' ' ' | xargs -P 3 -L 1 sh -c \
  '$(1)/model/bench +test=$$0 +period_ns=$$1 +period_ns=13.333 > $(1)/runs/$$0.log 2>&1; true'

# A run passes when its last line is BENCH PASS.
extra-sleep-reset:
	@mkdir -p $(EXTRA_SLEEP_RESET)/design
	@$(call extra_sleep_reset_build,$(EXTRA_SLEEP_RESET)/design,.)
	@$(call extra_sleep_reset_runs,$(EXTRA_SLEEP_RESET)/design)
	@passed=0; failed=0; for run in $(EXTRA_SLEEP_RESET_RUNS); do name=$${run%%:*}; log=$(EXTRA_SLEEP_RESET)/design/runs/$$name.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	    echo "pass  sleep-reset $$name: $$(grep -E '^test ' $$log)"; passed=$$((passed + 1)); \
	  else echo "FAIL  sleep-reset $$name: $$(grep -m1 -E '^ERROR|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done > $(EXTRA_SLEEP_RESET)/design/runs.log; echo "$$passed passed, $$failed failed" >> $(EXTRA_SLEEP_RESET)/design/runs.log; \
	  status=0; $(call judge,$(EXTRA_SLEEP_RESET)/design/runs.log,extra-sleep-reset)

# The same runs on a copy of the RTL whose drain neither waits for a window from before the reset
# before its first carrier comes nor holds one open: each must fail at the entry or after the wake.
extra-sleep-reset-fault:
	@rm -rf $(EXTRA_SLEEP_RESET)/fault
	@mkdir -p $(EXTRA_SLEEP_RESET)/fault
	@cp -r rtl $(EXTRA_SLEEP_RESET)/fault/rtl
	@cd $(EXTRA_SLEEP_RESET)/fault && patch -p1 --quiet < $(CURDIR)/tests/extra/sleep_reset_fault.patch
	@$(call extra_sleep_reset_build,$(EXTRA_SLEEP_RESET)/fault,$(EXTRA_SLEEP_RESET)/fault)
	@$(call extra_sleep_reset_runs,$(EXTRA_SLEEP_RESET)/fault)
	@result=0; for run in $(EXTRA_SLEEP_RESET_RUNS); do name=$${run%%:*}; log=$(EXTRA_SLEEP_RESET)/fault/runs/$$name.log; \
	  status=1; [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && status=0; \
	  $(call expect_failure,$$log,$(EXTRA_SLEEP_RESET_FAILURE),extra-sleep-reset $$name on the unmended drain) || result=1; \
	done; exit $$result
