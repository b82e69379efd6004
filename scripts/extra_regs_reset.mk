# Resets of one domain alone against the two handshakes of the register block: the held status word
# at a core reset, and the transfer handshake after a reg reset. Each fault run builds the bench on a
# copy of the RTL with one of the two mechanisms put back. The include needs top_bench_build from
# tools/sim.mk, and judge and expect_failure from scripts/checks.mk.
REGS_RESET := build/extra/regs_reset
REGS_RESET_TOP := sce_regs_reset_tb
REGS_RESET_BENCH := $(shell python3 -c 'import json; d = json.load(open("design.json")); \
  print(" ".join(f for f in d["bench"]["files"] if f != "tb/baradero_sce_tb.sv"))') tests/extra/regs_reset_tb.sv

# each run as test:core period in ns, 90 MHz and 75 MHz
REGS_RESET_HELD := held_word:11.111 held_word:13.333 held_sleep:11.111 held_sleep:13.333
REGS_RESET_HANDSHAKE := handshake_sleep:11.111 handshake_sleep:13.333 handshake_threshold:11.111 \
  handshake_threshold:13.333 handshake_rate:11.111 handshake_rate:13.333
REGS_RESET_RUNS := $(REGS_RESET_HELD) $(REGS_RESET_HANDSHAKE)
comma := ,

# model of one RTL folder: output folder, rtl folder
regs_reset_build = rm -rf $(1); mkdir -p $(1)/model; \
  $(call top_bench_build,$(1)/model,$(REGS_RESET_TOP),$(addprefix $(2)/,$(notdir $(RTL))) $(REGS_RESET_BENCH)) \
  || { tail -20 $(1)/model/build.log; false; }

# Runs, three at a time, and a summary with a result line for each: folder, runs. A run passes when
# it exits with 0 and closes with BENCH PASS. The memory model's access lines are left out.
regs_reset_runs = printf '%s\n' $(2) | xargs -P 3 -I{} sh -c 'test=$${1%%:*}; period=$${1\#\#*:}; \
    start=$$(date +%s%N); { $(1)/model/bench +test=$$test +period_ns=$$period 2>&1; echo "exit status $$?"; } \
    | grep -v " Reading \| Writing " > $(1)/$${test}_$$period.log; \
    echo $$(( ($$(date +%s%N) - start) / 100000000 )) > $(1)/$${test}_$$period.tenths' sh {}; \
  for run in $(2); do test=$${run%%:*}; period=$${run\#\#*:}; log=$(1)/$${test}_$$period.log; \
    tenths=$$(cat $(1)/$${test}_$$period.tenths); \
    if [ "$$(grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log \
      && [ "$$(tail -1 $$log)" = "exit status 0" ]; then \
      echo "pass  $$test at $$period ns: $$((tenths / 10)).$$((tenths % 10)) s"; \
    else echo "FAIL  $$test at $$period ns: $$(grep -m1 -E '^(ERROR|%Error)' $$log)"; fi; \
  done > $(1)/summary.log; \
  failed=$$(grep -c '^FAIL' $(1)/summary.log); \
  echo "$$(grep -c '^pass' $(1)/summary.log) passed, $$failed failed" >> $(1)/summary.log; \
  status=$$([ $$failed -eq 0 ] && echo 0 || echo 1)

# a copy of rtl/ with a patch applied: folder, patch
regs_reset_fault_rtl = rm -rf $(1); mkdir -p $(1); cp -r rtl $(1)/; patch -s -p1 -d $(1) < $(2)

.PHONY: extra-regs-reset extra-regs-reset-fault

extra-regs-reset:
	@$(call regs_reset_build,$(REGS_RESET)/design,rtl)
	@$(call regs_reset_runs,$(REGS_RESET)/design,$(REGS_RESET_RUNS)); \
	  $(call judge,$(REGS_RESET)/design/summary.log,extra-regs-reset)

# The held word reset to zeros must give a CALIBRATION read of 0, and the handshake without its
# acknowledge wait and with the rate's acknowledge taken from the toggle a lost SLEEP_LENGTH write.
extra-regs-reset-fault:
	@$(call regs_reset_fault_rtl,$(REGS_RESET)/held_rtl,tests/extra/regs_reset_fault_held.patch)
	@$(call regs_reset_build,$(REGS_RESET)/held,$(REGS_RESET)/held_rtl/rtl)
	@$(call regs_reset_runs,$(REGS_RESET)/held,$(REGS_RESET_HELD)); \
	  $(call expect_failure,$(REGS_RESET)/held/summary.log,^FAIL  held_word at 11.111 ns: .*CALIBRATION read .* reads 0$(comma) expected 9142857,held_word with the held word reset to zeros) && \
	  $(call expect_failure,$(REGS_RESET)/held/summary.log,^FAIL  held_sleep at 11.111 ns: .*STATUS 0+ does not show sleeping,held_sleep with the held word reset to zeros) && \
	  { [ $$(grep -c '^FAIL' $(REGS_RESET)/held/summary.log) -eq 4 ] \
	    || { cat $(REGS_RESET)/held/summary.log; echo "extra-regs-reset-fault: not every held run failed"; false; }; }
	@$(call regs_reset_fault_rtl,$(REGS_RESET)/handshake_rtl,tests/extra/regs_reset_fault_handshake.patch)
	@$(call regs_reset_build,$(REGS_RESET)/handshake,$(REGS_RESET)/handshake_rtl/rtl)
	@$(call regs_reset_runs,$(REGS_RESET)/handshake,$(REGS_RESET_HANDSHAKE)); \
	  $(call expect_failure,$(REGS_RESET)/handshake/summary.log,^FAIL  handshake_sleep at 11.111 ns: .*off count after it: tuner_pwr_req rose 3[0-2] sleep edges,handshake_sleep with the handshake unmended) && \
	  $(call expect_failure,$(REGS_RESET)/handshake/summary.log,^FAIL  handshake_threshold at 11.111 ns: .*expected idle from the stop,handshake_threshold with the handshake unmended) && \
	  $(call expect_failure,$(REGS_RESET)/handshake/summary.log,^FAIL  handshake_rate at 11.111 ns: .*CORE_RATE derivation: tuner_pwr_req rose,handshake_rate with the handshake unmended) && \
	  { [ $$(grep -c '^FAIL' $(REGS_RESET)/handshake/summary.log) -eq 6 ] \
	    || { cat $(REGS_RESET)/handshake/summary.log; echo "extra-regs-reset-fault: not every handshake run failed"; false; }; }
