# Release 1.6's commit, rebuilt by its own make files in a folder of its
# own. Each final DEF must equal its release run's (S28 for both blocks), by
# SHA-256, and is the frozen start of the same block in this release.
PREVIOUS_COMMIT := bc4ff44ff3a6941f189dc3cfe257076ac55a963d
PREVIOUS_SOURCE := build/release-1.6
PREVIOUS_DEF_SHA256_strip := ba9277084e06527ff1c35193998fd25e48dcb3cb2378a98d1b7e01b7f7ee4306
PREVIOUS_DEF_SHA256_2x1 := 5adf3755c676e9da266570af2fdfbffb01bbca47abb4065d5bd077a9dd7785de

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
