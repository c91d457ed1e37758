# ---------------------------------------------------------------------------
# lockstep.mk    Release 1.5 against 1.4 in one simulation
# ---------------------------------------------------------------------------

.PHONY: lp-lockstep lp-lockstep-short lp-lockstep-bad

# The 1.5 copy is the one that make lp-src makes. The bad case plants a
# fault in a copy of its own.
LOCKSTEP_FAULT := tests/faults/lp_gate_enable.patch

LOCKSTEP_WORK      := $(CHECKS)/lockstep
LOCKSTEP_CASE      := $(CHECKS)/cases/lp_lockstep
LOCKSTEP_SEED      ?= 1
LOCKSTEP_TOP       := lockstep_tb

# Run lengths in clk_core cycles, time limits and the macros of the BIST in
# mid-run
LOCKSTEP_CYCLES          ?= 200000
LOCKSTEP_SECONDS         ?= 1800
LOCKSTEP_BIST_MASK       ?= 0FFF
LOCKSTEP_SHORT_CYCLES    ?= 20000
LOCKSTEP_SHORT_SECONDS   ?= 120
LOCKSTEP_SHORT_BIST_MASK ?= 0080

# ---------------------------------------------------------------------------
# Copies
# ---------------------------------------------------------------------------

# The 1.5 modules renamed with a suffix in a folder of the run, since both
# releases use the same module names. The SRAM macros and the kit's cells
# keep one name for both.
# $(1) 1.5 copy folder, $(2) run folder
define lockstep_files
rm -rf $(2)/lp_rtl; mkdir -p $(2); \
python3 tests/lockstep/rename_modules.py --suffix _lp --output $(2)/lp_rtl $(1)/rtl/*.v; \
{ printf '%s\n' $(COMPACT_ECO_RTL_FILES) $(2)/lp_rtl/*.v tests/models/kit_cells.v $(SRAM_MODELS) \
      $(COMPACT_ECO_SRC)/tb/fit_model.sv $(COMPACT_ECO_SRC)/tb/fit_stimulus.sv tests/lockstep/lockstep_tb.sv; } \
    > $(2)/files.f
endef

$(LOCKSTEP_WORK)/files.f: $(LP_DESIGN) $(COMPACT_ECO_DESIGN) tests/lockstep/rename_modules.py FORCE
	@$(call lockstep_files,$(LP_SRC),$(LOCKSTEP_WORK))

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

# A run passes on exit 0 with the PASS line and no FAIL line.
# $(1) name for messages, $(2) run folder, $(3) log, $(4) cycles, $(5) BIST
# mask, $(6) time limit in seconds
define lockstep_run
start=$$(date +%s); \
status=0; \
timeout $(6) $(SIM_RUN) -f $(2)/files.f --top $(LOCKSTEP_TOP) \
    +seed=$(LOCKSTEP_SEED) +cycles=$(4) +bist_mask=$(5) > $(3) 2>&1 || status=$$?; \
elapsed=$$(( $$(date +%s) - start )); \
grep -h '^lockstep: ' $(3) || true; \
if [ $$status -eq 0 ] && grep -q '^lockstep: PASS, $(4) clk_core cycles, 0 differences$$' $(3) \
    && ! grep -q '^lockstep: FAIL' $(3); then \
    echo "$(1): PASS ($$elapsed s)"; \
else \
    reason="exit $$status"; [ $$status -eq 124 ] && reason="timed out after $(6) s"; \
    echo "$(1): FAIL ($$reason, $$elapsed s), see $(3)"; \
    grep -h '^ERROR\|^Error\|error:' $(3) | head -5; \
    false; \
fi
endef

lp-lockstep: $(LOCKSTEP_WORK)/files.f
	@$(call lockstep_run,lp-lockstep,$(LOCKSTEP_WORK),$(LOCKSTEP_WORK)/full.log,$(LOCKSTEP_CYCLES),$(LOCKSTEP_BIST_MASK),$(LOCKSTEP_SECONDS))

lp-lockstep-short: $(LOCKSTEP_WORK)/files.f
	@$(call lockstep_run,lp-lockstep-short,$(LOCKSTEP_WORK),$(LOCKSTEP_WORK)/short.log,$(LOCKSTEP_SHORT_CYCLES),$(LOCKSTEP_SHORT_BIST_MASK),$(LOCKSTEP_SHORT_SECONDS))

# The bad case plants a gate enable that misses one of its load conditions
# in a copy of 1.5. The short run must stop on the first differing output,
# not on a failed build or a time-out.
lp-lockstep-bad: $(COMPACT_ECO_DESIGN)
	@rm -rf $(LOCKSTEP_CASE); mkdir -p $(LOCKSTEP_CASE)
	@$(call compact_eco_copy,lp-lockstep-bad,$(LOCKSTEP_CASE)/src,$(LP_PATCHES) $(LOCKSTEP_FAULT))
	@$(call lockstep_files,$(LOCKSTEP_CASE)/src,$(LOCKSTEP_CASE))
	@log=$(LOCKSTEP_CASE)/short.log; \
	if ( $(call lockstep_run,lp-lockstep-bad,$(LOCKSTEP_CASE),$$log,$(LOCKSTEP_SHORT_CYCLES),$(LOCKSTEP_SHORT_BIST_MASK),$(LOCKSTEP_SHORT_SECONDS)) ); then \
	    echo "lp-lockstep-bad: the run passed with the planted gate enable"; exit 1; \
	fi; \
	grep -q '^lockstep: FAIL at cycle [0-9]*, port [a-z_]*: 1\.4 [0-9a-fA-FxXzZ]*, 1\.5 [0-9a-fA-FxXzZ]*$$' $$log \
	    && [ $$(grep -c '^lockstep: FAIL' $$log) -eq 1 ] \
	    && ! grep -q '^lockstep: PASS' $$log \
	    || { echo "lp-lockstep-bad: the run failed, but not at a differing output"; exit 1; }; \
	echo "lp-lockstep-bad: the run failed at the first differing output, as it must"
