# Windows across a core reset: the window-move ramp and the sleep entry after a core reset while
# the FFT engine holds a complete window or has one open. The include needs top_bench_build from
# tools/sim.mk and judge and expect_failure from scripts/checks.mk.
EXTRA_WINDOW_RESET := build/extra_window_reset
EXTRA_WINDOW_RESET_TOP := sce_window_reset_tb
EXTRA_WINDOW_RESET_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"))') tests/extra/window_reset_tb.sv

# Each run with the core clock period that it gives ahead of the sign-off's 13.333 ns, as in
# the extra bench's plusargs of signoff/baradero_sce.toml.
EXTRA_WINDOW_RESET_RUNS := move_complete_g32:13.333 move_open_g16:13.333 move_complete_g8:11.111 \
  move_open_g8:11.111 sleep_complete_g16:13.333 sleep_open_g32:13.333 sleep_complete_g32:11.111 sleep_open_g8:11.111
EXTRA_WINDOW_RESET_FAILURE := ^ERROR .*(with the moved window|before the moved one|out of the demapper port at the entry)

.PHONY: extra-window-reset extra-window-reset-fault

# model build: folder, rtl folder
extra_window_reset_build = rm -rf $(1)/model; mkdir -p $(1)/model; \
  $(call top_bench_build,$(1)/model,$(EXTRA_WINDOW_RESET_TOP),$(addprefix $(2)/,$(RTL)) $(EXTRA_WINDOW_RESET_BENCH)) \
  || { tail -20 $(1)/model/build.log; false; }

# every run, three at a time, each log in folder/runs: folder
extra_window_reset_runs = rm -rf $(1)/runs; mkdir -p $(1)/runs; \
  printf '%s\n' $(EXTRA_WINDOW_RESET_RUNS) | tr ':' ' ' | xargs -P 3 -L 1 sh -c \
  '$(1)/model/bench +test=$$0 +period_ns=$$1 +period_ns=13.333 > $(1)/runs/$$0.log 2>&1; true'

# A run passes when its last line is BENCH PASS.
extra-window-reset:
	@mkdir -p $(EXTRA_WINDOW_RESET)/design
	@$(call extra_window_reset_build,$(EXTRA_WINDOW_RESET)/design,.)
	@$(call extra_window_reset_runs,$(EXTRA_WINDOW_RESET)/design)
	@passed=0; failed=0; for run in $(EXTRA_WINDOW_RESET_RUNS); do name=$${run%%:*}; log=$(EXTRA_WINDOW_RESET)/design/runs/$$name.log; \
	  if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q '%Error' $$log; then \
	    echo "pass  window-reset $$name: $$(grep -E '^test ' $$log)"; passed=$$((passed + 1)); \
	  else echo "FAIL  window-reset $$name: $$(grep -m1 -E '^ERROR|%Error' $$log)"; failed=$$((failed + 1)); fi; \
	done > $(EXTRA_WINDOW_RESET)/design/runs.log; echo "$$passed passed, $$failed failed" >> $(EXTRA_WINDOW_RESET)/design/runs.log; \
	  status=0; $(call judge,$(EXTRA_WINDOW_RESET)/design/runs.log,extra-window-reset)

# The same runs on a copy of the RTL whose move tag and drain count leave out the windows that come
# back across a core reset: each must fail on the move's ramp or on the sleep drain.
extra-window-reset-fault:
	@rm -rf $(EXTRA_WINDOW_RESET)/fault
	@mkdir -p $(EXTRA_WINDOW_RESET)/fault
	@cp -r rtl $(EXTRA_WINDOW_RESET)/fault/rtl
	@cd $(EXTRA_WINDOW_RESET)/fault && patch -p1 --quiet < $(CURDIR)/tests/extra/window_reset_fault.patch
	@$(call extra_window_reset_build,$(EXTRA_WINDOW_RESET)/fault,$(EXTRA_WINDOW_RESET)/fault)
	@$(call extra_window_reset_runs,$(EXTRA_WINDOW_RESET)/fault)
	@result=0; for run in $(EXTRA_WINDOW_RESET_RUNS); do name=$${run%%:*}; log=$(EXTRA_WINDOW_RESET)/fault/runs/$$name.log; \
	  status=1; [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && status=0; \
	  $(call expect_failure,$$log,$(EXTRA_WINDOW_RESET_FAILURE),extra-window-reset $$name on the unmended count) || result=1; \
	done; exit $$result
