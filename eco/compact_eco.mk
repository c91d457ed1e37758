# ---------------------------------------------------------------------------
# compact_eco.mk    Drop floor of release 1.4 on the compact derivative
# ---------------------------------------------------------------------------

.PHONY: compact-eco-src compact-eco-src-ready-bad

COMPACT_ECO        := build/compact_eco
COMPACT_ECO_SRC    := $(COMPACT_ECO)/src
COMPACT_ECO_DESIGN := $(COMPACT_ECO)/design.json

# The patches of 1.4 go on top of those of 1.1
COMPACT_ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/drop_floor.patch eco/drop_floor_tb.patch

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

COMPACT_ECO_INPUTS   = $(ECO_COPIED) $(COMPACT_ECO_PATCHES) eco/design_paths.py
COMPACT_ECO_SETTINGS = patches=$(COMPACT_ECO_PATCHES)

# ECO_SRC_READY=1 checks the copy against its sum and makes none, as for
# the copy of 1.1
ifeq ($(ECO_SRC_READY),1)
$(COMPACT_ECO)/sums/src.sum: FORCE
	$(call content_sum_check,$(COMPACT_ECO_INPUTS),$(COMPACT_ECO_SETTINGS),compact-eco-src: FAIL$(,) the patched copy in $(COMPACT_ECO_SRC) is missing or older than its sources; make compact-eco-src first$(,) since ECO_SRC_READY=1 makes no copy)

$(COMPACT_ECO_DESIGN): $(COMPACT_ECO)/sums/src.sum
	@echo "compact-eco-src: FAIL, no design file $@ of the patched copy; make compact-eco-src first"; exit 1
else
$(COMPACT_ECO)/sums/src.sum: FORCE
	$(call content_sum,$(COMPACT_ECO_INPUTS),$(COMPACT_ECO_SETTINGS))

$(COMPACT_ECO_DESIGN): $(COMPACT_ECO)/sums/src.sum
	@rm -f $@
	@$(call eco_copy,compact-eco-src,$(COMPACT_ECO_SRC),$(COMPACT_ECO_PATCHES))
	@python3 eco/design_paths.py $(COMPACT_ECO_SRC) > $@.new
	@mv $@.new $@
	@echo "compact-eco-src: $(COMPACT_ECO_SRC) patched, design file $@"
endif

compact-eco-src: $(COMPACT_ECO_DESIGN)

# The bad case reads a folder that holds no patched copy, which a make with
# ECO_SRC_READY=1 must refuse without making one
COMPACT_ECO_READY_CASE := $(CHECKS)/cases/compact_eco_ready

compact-eco-src-ready-bad:
	@rm -rf $(COMPACT_ECO_READY_CASE); mkdir -p $(COMPACT_ECO_READY_CASE)
	@log=$(CHECKS)/cases/compact_eco_ready.log; \
	if $(MAKE) --no-print-directory ECO_SRC_READY=1 COMPACT_ECO=$(COMPACT_ECO_READY_CASE) compact-eco-src > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-src-ready-bad: the make read a patched copy that is not there"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^compact-eco-src: FAIL, the patched copy in $(COMPACT_ECO_READY_CASE)/src is missing or older than its sources; make compact-eco-src first' $$log \
	    && [ -z "$$(ls -A $(COMPACT_ECO_READY_CASE))" ] \
	    || { echo "compact-eco-src-ready-bad: the make failed, but not on the missing copy alone"; exit 1; }; \
	echo "compact-eco-src-ready-bad: the make stopped on the missing copy, as it must"
