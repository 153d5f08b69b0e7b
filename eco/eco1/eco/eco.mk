# ============================================================================
# eco.mk : patched source copy of ECO 1
# ============================================================================

ECO1_DIR     := $(BUILD_DIR)/eco1
ECO1_SRC     := $(ECO1_DIR)/src
ECO1_STAMP   := $(ECO1_DIR)/src.stamp
ECO1_LIST    := $(ECO1_DIR)/patches.list
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_COPIED  := rtl model tb tests scripts design.json
ECO1_RELEASE := $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco-src eco1-patch-list

eco-src: $(ECO1_STAMP)

# The list of patches is rewritten only when it changes, so that the copy is
# rebuilt when a patch is added to or left out of ECO_PATCHES.
$(ECO1_LIST): eco1-patch-list
	@mkdir -p $(ECO1_DIR)
	@echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

# The release sources are copied to a fresh folder and each patch is applied
# in the order of ECO_PATCHES. Offsets are accepted, fuzz is not. The old
# copy is removed first, so that a failed patch leaves no copy to run on, and
# the rejects stay in src.new.
$(ECO1_STAMP): $(ECO1_RELEASE) $(wildcard $(ECO_PATCHES)) $(ECO1_LIST)
	rm -rf $@ $(ECO1_SRC) $(ECO1_SRC).new
	@for file in $(ECO_PATCHES); do \
	  test -f $$file || { echo "eco-src: missing patch $$file"; exit 1; }; \
	done
	mkdir -p $(ECO1_SRC).new
	cp -a $(ECO1_COPIED) $(ECO1_SRC).new/
	@for file in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO1_SRC).new -i $$(readlink -f $$file) < /dev/null \
	    || { echo "eco-src: $$file does not apply cleanly"; exit 1; }; \
	done
	mv $(ECO1_SRC).new $(ECO1_SRC)
	touch $@
