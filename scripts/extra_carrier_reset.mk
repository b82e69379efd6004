# The bench of a core reset inside a symbol's carriers, on the block's top. Its runs are those of its
# [[extra_bench]] entry in signoff/baradero_sce.toml, each with the period that the sign-off adds
# last. The include needs RTL from the Makefile, top_bench_build and BENCH_KIT from tools/sim.mk, and
# judge and expect_failure from scripts/checks.mk.
CARRIER_RESET := build/extra/carrier_reset
CARRIER_RESET_TOP := sce_carrier_reset_tb
CARRIER_RESET_BENCH := tb/sce_tb_fft_model.sv tb/sce_tb_dmp_monitor.sv tb/sce_tb_reg_host.sv \
  tests/extra/carrier_reset_tb.sv
CARRIER_RESET_PATCH := tests/extra/carrier_reset_fault.patch

carrier_reset_plusargs = python3 -c 'import tomllib; \
  benches = tomllib.load(open("signoff/baradero_sce.toml", "rb")).get("extra_bench", []); \
  print("\n".join(p for b in benches if b["top"] == "$(CARRIER_RESET_TOP)" for p in b["plusargs"]))'

# build on the rtl/ folder under a root: model folder, root
define carrier_reset_build
@rm -rf $(1)
@mkdir -p $(1)
@$(call top_bench_build,$(1),$(CARRIER_RESET_TOP),$(addprefix $(2)/,$(RTL)) $(CARRIER_RESET_BENCH)) \
  || { tail -20 $(1)/build.log; false; }
endef

# Every run in turn, one result line each and the tally. A run passes on BENCH PASS with no BENCH
# FAIL and no error line. The memory model's access lines are left out of the logs: model folder, log
# folder, summary file.
define carrier_reset_runs
@rm -rf $(2)
@mkdir -p $(2)
@$(carrier_reset_plusargs) > $(2)/plusargs.txt
@passed=0; failed=0; \
  while read -r args; do \
    name=$$(echo "$$args" | tr -d + | tr ' ' ,); log=$(2)/$$name.log; \
    $(1)/bench $$args +period_ns=13.333 < /dev/null 2>&1 | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > $$log; \
    wall=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $$log); \
    if grep -qx 'BENCH PASS' $$log && ! grep -q -e 'BENCH FAIL' -e '^ERROR' -e '^%Error' $$log; then \
      passed=$$((passed + 1)); echo "pass  $$name: $$(grep '^NOTE' $$log | tail -1 | cut -d: -f2- | cut -c2-) ($$wall s)"; \
    else \
      failed=$$((failed + 1)); echo "FAIL  $$name: $$(grep -m 1 -e '^ERROR' -e '^%Error' $$log || echo 'no BENCH PASS')"; \
    fi; \
  done < $(2)/plusargs.txt > $(3); \
  echo "$$passed passed, $$failed failed" >> $(3)
endef

.PHONY: extra-carrier-reset extra-carrier-reset-fault

extra-carrier-reset:
	$(call carrier_reset_build,$(CARRIER_RESET)/model,.)
	$(call carrier_reset_runs,$(CARRIER_RESET)/model,$(CARRIER_RESET)/runs,$(CARRIER_RESET)/runs.log)
	@status=0; $(call judge,$(CARRIER_RESET)/runs.log,extra-carrier-reset)

# The patch puts back the carrier numbering that starts at the first carrier after the release.
# Every run must then fail, and first on a demapper word from the rest of the cut symbol.
extra-carrier-reset-fault:
	@rm -rf $(CARRIER_RESET)/fault
	@mkdir -p $(CARRIER_RESET)/fault
	@cp -r rtl $(CARRIER_RESET)/fault/rtl
	@patch -s -p1 -d $(CARRIER_RESET)/fault < $(CARRIER_RESET_PATCH)
	$(call carrier_reset_build,$(CARRIER_RESET)/fault/model,$(CARRIER_RESET)/fault)
	$(call carrier_reset_runs,$(CARRIER_RESET)/fault/model,$(CARRIER_RESET)/fault/runs,$(CARRIER_RESET)/fault/runs.log)
	@status=0; grep -q '^[1-9][0-9]* passed, 0 failed$$' $(CARRIER_RESET)/fault/runs.log || status=1; \
	  $(call expect_failure,$(CARRIER_RESET)/fault/runs.log,^FAIL  .*is from the rest of the cut symbol$$,extra-carrier-reset with the fault) && \
	  runs=$$(grep -c . $(CARRIER_RESET)/fault/runs/plusargs.txt); \
	  first=$$(grep -c '^FAIL  .*is from the rest of the cut symbol$$' $(CARRIER_RESET)/fault/runs.log); \
	  if [ $$first -eq $$runs ]; then echo "pass  each of the $$runs runs fails first on the rest of the cut symbol"; \
	  else echo "FAIL  $$first of $$runs runs fail first on the rest of the cut symbol"; false; fi
