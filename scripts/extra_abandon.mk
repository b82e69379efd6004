# Windows that the FFT engine abandons: the window-move ramp and the sleep entry after a context
# load that puts the grid back into a window under way. The include needs top_bench_build from
# tools/sim.mk and judge and expect_failure from scripts/checks.mk.
EXTRA_ABANDON := build/extra_abandon
EXTRA_ABANDON_TOP := sce_abandon_tb
EXTRA_ABANDON_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"))') tests/extra/abandon_tb.sv

# Each run with the core clock period that it gives ahead of the sign-off's 13.333 ns, as in
# the extra bench's plusargs of signoff/baradero_sce.toml.
EXTRA_ABANDON_RUNS := move_2k_g32:13.333 move_2k_g16:13.333 move_2k_g8:11.111 sleep_2k_g32:11.111 \
  sleep_2k_g16:13.333 sleep_2k_g8:11.111
EXTRA_ABANDON_FAILURE := ^ERROR .*(the first with the moved window|the off count has not started)

.PHONY: extra-abandon extra-abandon-fault

# model build: folder, rtl folder
extra_abandon_build = rm -rf $(1)/model; mkdir -p $(1)/model; \
  $(call top_bench_build,$(1)/model,$(EXTRA_ABANDON_TOP),$(addprefix $(2)/,$(RTL)) $(EXTRA_ABANDON_BENCH)) \
  || { tail -20 $(1)/model/build.log; false; }

# every run, three at a time, each log in folder/runs: folder
extra_abandon_runs = rm -rf $(1)/runs; mkdir -p $(1)/runs; \
  printf '%s\n' $(EXTRA_ABANDON_RUNS) | tr ':' ' ' | xargs -P 3 -L 1 sh -c \
  '$(1)/model/bench +test=$$0 +period_ns=$$1 +period_ns=13.333 > $(1)/runs/$$0.log 2>&1; true'

# A run passes when its last line is BENCH PASS.
extra-abandon:
	@mkdir -p $(EXTRA_ABANDON)/design
	@$(call extra_abandon_build,$(EXTRA_ABANDON)/design,.)
	@$(call extra_abandon_runs,$(EXTRA_ABANDON)/design)
	@passed=0; failed=0; for run in $(EXTRA_ABANDON_RUNS); do name=$${run%%:*}; log=$(EXTRA_ABANDON)/design/runs/$$name.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	    echo "pass  abandon $$name: $$(grep -E '^test ' $$log)"; passed=$$((passed + 1)); \
	  else echo "FAIL  abandon $$name: $$(grep -m1 -E '^ERROR|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done > $(EXTRA_ABANDON)/design/runs.log; echo "$$passed passed, $$failed failed" >> $(EXTRA_ABANDON)/design/runs.log; \
	  status=0; $(call judge,$(EXTRA_ABANDON)/design/runs.log,extra-abandon)

# The same runs on a copy of the RTL whose move tag and drain count take every window start for a
# symbol that comes back: each must fail on the move's ramp or on the sleep drain.
extra-abandon-fault:
	@rm -rf $(EXTRA_ABANDON)/fault
	@mkdir -p $(EXTRA_ABANDON)/fault
	@cp -r rtl $(EXTRA_ABANDON)/fault/rtl
	@cd $(EXTRA_ABANDON)/fault && patch -p1 --quiet < $(CURDIR)/tests/extra/abandon_fault.patch
	@$(call extra_abandon_build,$(EXTRA_ABANDON)/fault,$(EXTRA_ABANDON)/fault)
	@$(call extra_abandon_runs,$(EXTRA_ABANDON)/fault)
	@result=0; for run in $(EXTRA_ABANDON_RUNS); do name=$${run%%:*}; log=$(EXTRA_ABANDON)/fault/runs/$$name.log; \
	  status=1; [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && status=0; \
	  $(call expect_failure,$$log,$(EXTRA_ABANDON_FAILURE),extra-abandon $$name on the unmended count) || result=1; \
	done; exit $$result
