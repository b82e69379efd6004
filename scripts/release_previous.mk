# Release 1.5's commit, which builds release 1.4's strip and release 1.5's
# slot, rebuilt by its own make files in a folder of its own. Each final DEF
# must equal its release run's (S20 for the strip, S26 for the slot), by
# SHA-256, and is the frozen start of the same block in this release.
PREVIOUS_COMMIT := a2a816c4396718c613bfa880fbada5bcbd032352
PREVIOUS_SOURCE := build/release-1.5
PREVIOUS_DEF_SHA256_strip := 6d6de81a3c3ee49cfbbf132aba75e529995cd32dee48373409101210f203ecdb
PREVIOUS_DEF_SHA256_2x1 := 4e75e207b2faa1a8991cdfafb441a36c840836d592c95c4d6ff97018a400ca28

.PHONY: release-previous release-previous-strip release-previous-2x1

release-previous: release-previous-strip release-previous-2x1

$(PREVIOUS_SOURCE)/COMMIT:
	rm -rf $(PREVIOUS_SOURCE) && mkdir -p $(PREVIOUS_SOURCE)
	git archive $(PREVIOUS_COMMIT) | tar -x -C $(PREVIOUS_SOURCE)
	echo $(PREVIOUS_COMMIT) > $@

# The previous release's make runs without this make's variables, so that
# nothing of the new release reaches its stages.
release-previous-strip release-previous-2x1: release-previous-%: $(PREVIOUS_SOURCE)/COMMIT
	test "$$(cat $<)" = "$(PREVIOUS_COMMIT)"
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u FLOW_BUILD -u OUTLINE $(MAKE) -C $(PREVIOUS_SOURCE) OUTLINE=$* finish \
	  > $(PREVIOUS_SOURCE)/finish_$*.log 2>&1 || { tail -n 20 $(PREVIOUS_SOURCE)/finish_$*.log; exit 1; }
	echo "$(PREVIOUS_DEF_SHA256_$*)  $(PREVIOUS_SOURCE)/build/flow$(if $(filter 2x1,$*),_2x1)/final/$(DESIGN).def" | sha256sum --check
