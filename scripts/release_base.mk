# Release 1.3, the taped-out base of the metal-only change of release 1.3.1,
# rebuilt by its own make files from its commit in a folder of its own. Its
# final DEF must equal that of sign-off run S14, by SHA-256.
BASE_COMMIT := 48f8138e02e237d0c9edd08a86283e5f8f5646ce
BASE_SOURCE := build/release-1.3
BASE_FLOW := $(BASE_SOURCE)/build/flow
BASE_DEF_SHA256 := 047b55ec036ed9b5398c8f1777b7f10e64a6b9285039c513c8633b3a70dfd4e1

.PHONY: release-base

# The base's make runs without this make's variables, so that nothing of the
# new release reaches its stages.
release-base:
	@if [ "$$(cat $(BASE_SOURCE)/COMMIT 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
	  rm -rf $(BASE_SOURCE) && mkdir -p $(BASE_SOURCE) && \
	  git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE) && echo $(BASE_COMMIT) > $(BASE_SOURCE)/COMMIT; \
	fi
	env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS -u FLOW_BUILD -u OUTLINE $(MAKE) -C $(BASE_SOURCE) finish > $(BASE_SOURCE)/finish.log 2>&1 \
	  || { tail -n 20 $(BASE_SOURCE)/finish.log; exit 1; }
	echo "$(BASE_DEF_SHA256)  $(BASE_FLOW)/final/$(DESIGN).def" | sha256sum --check
