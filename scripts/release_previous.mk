# Release 1.7's commit, rebuilt by its own make files in a folder of its
# own. Each final DEF must equal its release run's (S31 for the strip, S32 for the slot), by
# SHA-256, and is the frozen start of the same block in this release.
PREVIOUS_COMMIT := dee9b2913d59a3fdcf496f3ff40f152ea73ccf9e
PREVIOUS_SOURCE := build/release-1.7
PREVIOUS_DEF_SHA256_strip := 557704e583dfe9f0451de05efe6a73479e1c5cbdc0ab7e6f1a7f330251b31ae5
PREVIOUS_DEF_SHA256_2x1 := 4fef02faa0a4c1258f6be3ab0234b0bc61d633d97d1c2de7bed0301fad0eabc2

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
