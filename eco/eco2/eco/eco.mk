# ============================================================================
# eco.mk : patched source copy of ECO 2
# ============================================================================

ECO2_DIR     := $(BUILD_DIR)/eco2
ECO2_SRC     := $(ECO2_DIR)/src
ECO2_STAMP   := $(ECO2_DIR)/src.stamp
ECO2_LIST    := $(ECO2_DIR)/patches.list
ECO_PATCHES  ?= eco/rtl.patch eco/model.patch eco/tb.patch
ECO2_COPIED  := rtl model tb tests scripts design.json
ECO2_RELEASE := $(shell find $(ECO2_COPIED) -type f -not -name '*.pyc' 2>/dev/null)

.PHONY: eco-src eco2-patch-list

eco-src: $(ECO2_STAMP)

# The list of patches is rewritten only when it changes, so that the copy is
# made again when a patch joins or leaves ECO_PATCHES.
$(ECO2_LIST): eco2-patch-list
	@mkdir -p $(ECO2_DIR)
	@echo "$(ECO_PATCHES)" | cmp -s - $@ || echo "$(ECO_PATCHES)" > $@

# Offsets are accepted, fuzz is not. A patch that fails leaves no copy, and
# its rejected hunks stay in src.new.
$(ECO2_STAMP): $(ECO2_RELEASE) $(wildcard $(ECO_PATCHES)) $(ECO2_LIST)
	rm -rf $@ $(ECO2_SRC) $(ECO2_SRC).new
	@for file in $(ECO_PATCHES); do \
	  test -f $$file || { echo "eco-src: missing patch $$file"; exit 1; }; \
	done
	mkdir -p $(ECO2_SRC).new
	cp -a $(ECO2_COPIED) $(ECO2_SRC).new/
	@for file in $(ECO_PATCHES); do \
	  echo "patch -p1 < $$file"; \
	  patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(ECO2_SRC).new -i $$(readlink -f $$file) < /dev/null \
	    || { echo "eco-src: $$file does not apply cleanly"; exit 1; }; \
	done
	mv $(ECO2_SRC).new $(ECO2_SRC)
	touch $@
