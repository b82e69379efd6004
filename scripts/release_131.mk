# Release 1.3.1 in its ECO form: release 1.3's sources with the change's
# patch applied, in a folder of their own, the metal-only change made from
# that copy's RTL and constraints on release 1.3 rebuilt from its commit,
# and the change's own sign-off run with the copy as the project's root.
# The include needs BASE_COMMIT, BASE_SOURCE and BASE_FLOW from
# scripts/release_base.mk.
ECO_131_COMMIT := dd0ee8b3a628265840f450a57c82c0e2d7697b06
ECO_131_PATCH := eco/release-1.3.1.patch
ECO_131_PATHS := rtl tb model doc/spec.rst runs/signoff.csv
ECO_131_SOURCE := build/release-1.3.1
ECO_131_OUT := $(ECO_131_SOURCE)/build/metal_eco
ECO_131_SIGNOFF := build/signoff/release-1.3.1
ECO_131_JOBS ?= 4
TIMES ?= build/times.txt
ECO_131_VARIABLES = ECO_ROOT=$(ECO_131_SOURCE) ECO_RTL=$(ECO_131_SOURCE)/design.json ECO_OUT=$(ECO_131_OUT) \
  ECO_BASE=$(BASE_FLOW)

# one step of a release run, its wall time appended to the times file
# whether it passes or not: name, commands
timed = start=$$(date +%s); { $(2); }; status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(abspath $(TIMES)); exit $$status

.PHONY: eco-patch-1.3.1 release-1.3.1-source signoff-1.3.1

# The patch is the difference between the two release commits over the
# change's RTL, bench and model, the specification that design.json names
# and the sign-off figures that the record compares against.
eco-patch-1.3.1:
	{ echo "Release 1.3.1 against release 1.3, written by make eco-patch-1.3.1 (scripts/release_131.mk)"; \
	  echo "as the difference of commits $(BASE_COMMIT) and $(ECO_131_COMMIT)"; \
	  echo "over $(ECO_131_PATHS)."; echo; \
	  git diff --no-color --no-ext-diff --no-renames --src-prefix=a/ --dst-prefix=b/ \
	    $(BASE_COMMIT) $(ECO_131_COMMIT) -- $(ECO_131_PATHS); } > $(ECO_131_PATCH)

# The copy is unpacked from release 1.3's commit and patched. A hunk that
# does not apply exactly fails the step before anything is changed.
release-1.3.1-source:
	rm -rf $(ECO_131_SOURCE) && mkdir -p $(ECO_131_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(ECO_131_SOURCE)
	patch -p1 --batch --fuzz=0 --dry-run -d $(ECO_131_SOURCE) -i $(CURDIR)/$(ECO_131_PATCH)
	patch -p1 --batch --fuzz=0 -d $(ECO_131_SOURCE) -i $(CURDIR)/$(ECO_131_PATCH)

# From a clean checkout: the base, the copy, the change, its sign-off and
# the mask comparison with the base. A verdict of OPEN exits 0 and the
# comparison still runs; FAIL stops here. SIGNOFF_FLAGS=--record renews the
# copy's runs/signoff.csv.
signoff-1.3.1:
	@mkdir -p $(dir $(TIMES))
	@$(call timed,release-1.3.1 release-base,$(MAKE) release-base)
	@$(call timed,release-1.3.1 source,$(MAKE) release-1.3.1-source)
	@$(call timed,release-1.3.1 metal-eco,$(MAKE) metal-eco $(ECO_131_VARIABLES))
	@$(call timed,release-1.3.1 signoff,cd $(ECO_131_SOURCE) && $(or $(SIGNOFF_SLOT),env) signoff run $(CURDIR)/eco/$(DESIGN).toml \
	  -D base=$(abspath $(BASE_FLOW)) -j $(ECO_131_JOBS) $(SIGNOFF_FLAGS) --out $(abspath $(ECO_131_SIGNOFF)))
	@$(call timed,release-1.3.1 metal-eco-checks,$(MAKE) metal-eco-checks $(ECO_131_VARIABLES))
