# ---------------------------------------------------------------------------
# repair.mk    Core-reset repair of the 1.4 line and of 1.5
# ---------------------------------------------------------------------------

.PHONY: repair-src lp-repair-src repair-core-reset lp-repair-core-reset repair-core-reset-bad \
        lp-repair-core-reset-bad repair-bench lp-repair-bench

REPAIR        := build/repair
REPAIR_CHECKS := $(REPAIR)/checks
LP_REPAIR     := build/lp_repair

# The directed case goes beside the drop floor's, and the bench patch on top
# of the locked ones. The 1.5 line takes the RTL repair after the power patch,
# whose clock gates hold the two registers.
REPAIR_CASES      := tests/cases/core_reset.svh
REPAIR_PATCHES    := $(COMPACT_ECO_PATCHES) repair/core_reset.patch repair/core_reset_tb.patch
LP_REPAIR_PATCHES := $(LP_PATCHES) repair/core_reset_lp.patch repair/core_reset_tb.patch

# $(1) name for messages, $(2) copy folder, $(3) patches
define repair_copy
$(call compact_eco_copy,$(1),$(2),$(3)); \
cp --parents $(REPAIR_CASES) $(2)/
endef

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------

# $(1) name, $(2) folder, $(3) patches
define repair_source
$(2)/sums/src.sum: FORCE
	$$(call content_sum,$$(COMPACT_ECO_INPUTS) $$(REPAIR_CASES) $(3),patches=$(3))

$(2)/design.json: $(2)/sums/src.sum
	@rm -f $$@
	@$$(call repair_copy,$(1),$(2)/src,$(3))
	@python3 eco/design_paths.py $(2)/src > $$@.new
	@mv $$@.new $$@
	@echo "$(1): $(2)/src patched, design file $$@"

$(1): $(2)/design.json
endef

$(eval $(call repair_source,repair-src,$(REPAIR),$(REPAIR_PATCHES)))
$(eval $(call repair_source,lp-repair-src,$(LP_REPAIR),$(LP_REPAIR_PATCHES)))

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

REPAIR_CASE_RUN := +test=core_reset +seed=1

# $(1) name, $(2) folder with design.json and src, $(3) plusargs source
define repair_bench
@$(call compact_eco_bench_files,$(2)/design.json,$(2)/bench,$(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))))
@$(3) | $(call COMPACT_ECO_BENCH,$(1),$(2)/design.json,$(2)/bench)
endef

repair-bench: $(REPAIR)/design.json
	$(call repair_bench,repair-bench,$(REPAIR),$(call compact_eco_design_list,$(REPAIR)/design.json,bench.plusargs))

lp-repair-bench: $(LP_REPAIR)/design.json
	$(call repair_bench,lp-repair-bench,$(LP_REPAIR),$(call compact_eco_design_list,$(LP_REPAIR)/design.json,bench.plusargs))

# The directed case alone, which the sign-off runs as the last phase of the
# reset runs
repair-core-reset: $(REPAIR)/design.json
	$(call repair_bench,repair-core-reset,$(REPAIR),echo '$(REPAIR_CASE_RUN)')
	@grep -h '^core reset answers: \|^core reset case: ' $(REPAIR)/bench/run.test=core_reset,seed=1.log

lp-repair-core-reset: $(LP_REPAIR)/design.json
	$(call repair_bench,lp-repair-core-reset,$(LP_REPAIR),echo '$(REPAIR_CASE_RUN)')
	@grep -h '^core reset answers: \|^core reset case: ' $(LP_REPAIR)/bench/run.test=core_reset,seed=1.log

# The bad cases make the copy with the bench patch but without the RTL
# repair, as released. The directed run must then fail on a read returned
# as performed with neither value and on both table words.
# $(1) name, $(2) case folder, $(3) patches without the repair
define repair_case_bad
@mkdir -p $(2)
@( $(call repair_copy,$(1),$(2)/src,$(3)) )
@python3 eco/design_paths.py $(2)/src > $(2)/design.json
@$(call compact_eco_bench_files,$(2)/design.json,$(2)/bench,$(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))))
@log=$(2)/bench_runs.log; run=$(2)/bench/run.test=core_reset,seed=1.log; \
if echo '$(REPAIR_CASE_RUN)' | $(call COMPACT_ECO_BENCH,$(1),$(2)/design.json,$(2)/bench) > $$log 2>&1; then \
    cat $$log; echo "$(1): the directed run passed on the RTL without the repair"; exit 1; \
fi; \
cat $$log; \
grep -h '^core reset answers: \|^core reset case: ' $$run; \
grep -q 'marked performed, expected 0123 or 0140 or the error flag' $$run \
    && grep -q 'read of 069a returned 0000, expected 1234' $$run \
    && grep -q 'read of 0242 returned 0000, expected 0abc' $$run \
    || { echo "$(1): the run failed, but not on the three defects"; exit 1; }; \
echo "$(1): the run failed on a read answered as performed with 0000 and on both table words, as it must"
endef

repair-core-reset-bad:
	$(call repair_case_bad,repair-core-reset-bad,$(REPAIR_CHECKS)/cases/core_reset,$(filter-out repair/core_reset.patch,$(REPAIR_PATCHES)))

lp-repair-core-reset-bad:
	$(call repair_case_bad,lp-repair-core-reset-bad,$(LP_REPAIR)/checks/cases/core_reset,$(filter-out repair/core_reset_lp.patch,$(LP_REPAIR_PATCHES)))
