# ---------------------------------------------------------------------------
# lowpower.mk    Low-power revision of release 1.4
# ---------------------------------------------------------------------------

.PHONY: lp-src lp-src-ready-bad lp-bench lp-drop-floor lp-bist-fault lp-layout lp-signoff lp-power

LP         := build/lowpower
LP_SRC     := $(LP)/src
LP_DESIGN  := $(LP)/design.json
LP_CONFIG  := signoff/segment_fitter_lp.toml
LP_FLOW    := lowpower/config.mk
LP_WORK    := $(LP)/flow
LP_RESULTS := $(LP_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LP_FINAL   := $(LP_RESULTS)/6_final.odb
LP_CHECKS  := $(LP)/checks
LP_THREADS ?= 8

# The power patch goes on top of the patches of 1.4
LP_PATCHES   := $(COMPACT_ECO_PATCHES) lowpower/power.patch
LP_RTL_FILES  = $(addprefix $(LP_SRC)/,$(sort $(wildcard rtl/*.v)))

# The 1.4 base's placed DEF gives the outline and the pins
LP_START_DEF := $(COMPACT_RESULTS)/3_place.def

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

LP_SRC_INPUTS   = $(COMPACT_ECO_INPUTS) lowpower/power.patch
LP_SRC_SETTINGS = patches=$(LP_PATCHES)

ifeq ($(ECO_SRC_READY),1)
$(LP)/sums/src.sum: FORCE
	$(call content_sum_check,$(LP_SRC_INPUTS),$(LP_SRC_SETTINGS),lp-src: FAIL$(,) the patched copy in $(LP_SRC) is missing or older than its sources; make lp-src first$(,) since ECO_SRC_READY=1 makes no copy)

$(LP_DESIGN): $(LP)/sums/src.sum
	@echo "lp-src: FAIL, no design file $@ of the patched copy; make lp-src first"; exit 1
else
$(LP)/sums/src.sum: FORCE
	$(call content_sum,$(LP_SRC_INPUTS),$(LP_SRC_SETTINGS))

$(LP_DESIGN): $(LP)/sums/src.sum
	@rm -f $@
	@$(call compact_eco_copy,lp-src,$(LP_SRC),$(LP_PATCHES))
	@python3 eco/design_paths.py $(LP_SRC) > $@.new
	@mv $@.new $@
	@echo "lp-src: $(LP_SRC) patched, design file $@"
endif

lp-src: $(LP_DESIGN)

# The bad case reads a folder that holds no patched copy
LP_READY_CASE := $(LP_CHECKS)/cases/lp_ready

lp-src-ready-bad:
	@rm -rf $(LP_READY_CASE); mkdir -p $(LP_READY_CASE)
	@log=$(LP_CHECKS)/cases/lp_ready.log; \
	if $(MAKE) --no-print-directory ECO_SRC_READY=1 LP=$(LP_READY_CASE) lp-src > $$log 2>&1; then \
	    cat $$log; echo "lp-src-ready-bad: the make read a patched copy that is not there"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^lp-src: FAIL, the patched copy in $(LP_READY_CASE)/src is missing or older than its sources; make lp-src first' $$log \
	    && [ -z "$$(ls -A $(LP_READY_CASE))" ] \
	    || { echo "lp-src-ready-bad: the make failed, but not on the missing copy alone"; exit 1; }; \
	echo "lp-src-ready-bad: the make stopped on the missing copy, as it must"

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

LP_BENCH_WORK := $(LP_CHECKS)/bench

lp-bench: $(LP_DESIGN)
	@$(call compact_eco_bench_files,$(LP_DESIGN),$(LP_BENCH_WORK),$(LP_RTL_FILES))
	@$(call compact_eco_design_list,$(LP_DESIGN),bench.plusargs) \
	    | $(call COMPACT_ECO_BENCH,lp-bench,$(LP_DESIGN),$(LP_BENCH_WORK))

lp-drop-floor: $(LP_DESIGN)
	@$(call compact_eco_bench_files,$(LP_DESIGN),$(LP_BENCH_WORK),$(LP_RTL_FILES))
	@echo '$(COMPACT_ECO_FLOOR_RUN)' \
	    | $(call COMPACT_ECO_BENCH,lp-drop-floor,$(LP_DESIGN),$(LP_BENCH_WORK))
	@grep -h '^drop floor: ' $(LP_BENCH_WORK)/run.test=drop_floor.log

LP_FAULT_WORK := $(LP_CHECKS)/bist

lp-bist-fault: $(LP_DESIGN)
	@mkdir -p $(LP_FAULT_WORK)
	@{ printf '%s\n' $(LP_RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS); \
	   $(call compact_eco_design_list,$(LP_DESIGN),bench.inc) | sed -n 's/^./+incdir+&/p'; \
	   printf '%s\n' $(addprefix $(LP_SRC)/,$(BENCH_FILES)); } > $(LP_FAULT_WORK)/files.f
	@python3 -c 'import sys, tomllib; \
	    config = tomllib.load(open(sys.argv[1], "rb")); \
	    print("\n".join(run for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[2] \
	                    for run in bench["plusargs"]))' $(LP_CONFIG) $(FAULT_TOP) > $(LP_FAULT_WORK)/runs.txt
	@$(call BENCH_RUNS,lp-bist-fault,$(LP_FAULT_WORK)) < $(LP_FAULT_WORK)/runs.txt

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The block's stages, rules and checks in the revision's folders, with the
# power patch's RTL, the block's constraints and synthesis, and the compact
# base's flow settings with the revision's outline and pins
LP_INPUTS = $(COMPACT_INPUTS) $(LP_FLOW) $(sort $(wildcard lowpower/*.tcl)) $(LP_START_DEF)

LP_RUN ?= $(RUN)_lp
LP_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
LP_AS_BLOCK = BUILD=$(LP_WORK) FLOW_CONFIG=$(LP_FLOW) THREADS=$(LP_THREADS) \
              RTL_FILES="$(LP_RTL_FILES)" LAYOUT_INPUTS="$(LP_INPUTS)" \
              HANDOFF=$(LP)/handoff CHECKS=$(LP_CHECKS) SIGNOFF_DIR=$(LP)/signoff \
              SIGNOFF_CONF=$(LP_CONFIG) SIGNOFF_NAME=lp-signoff RUN=$(LP_RUN) \
              SIGNOFF_ARGS="$(LP_SIGNOFF_ARGS)" \
              BENCH_FILES="+incdir+$(LP_SRC)/tests/cases $(addprefix $(LP_SRC)/,$(BENCH_FILES))" \
              SIGNOFF_BEFORE="check-floorplan lp-reset-x check-clock check-hold-buffers" \
              SIGNOFF_AFTER="$(SIGNOFF_AFTER) broadcast-slack" \
              FLOORPLAN_TARGETS=$(COMPACT_TARGETS) FLOORPLAN_CONFIGS="flow/config.mk $(COMPACT_FLOW) $(LP_FLOW)"

# The revision's final layout and GDS, made once by the top make
lp-layout: $(LP_DESIGN) compact-layout
	@$(MAKE) --no-print-directory final gds $(LP_AS_BLOCK)

ifneq ($(abspath $(LP_FINAL)),$(abspath $(FINAL)))
$(LP_FINAL): lp-layout ;
endif

lp-signoff: $(LP_DESIGN) lp-layout
	@$(MAKE) --no-print-directory signoff-block $(LP_AS_BLOCK)

# One of the block's steps on the revision, such as lp-place
lp-%: $(LP_DESIGN) FORCE
	@$(MAKE) --no-print-directory $* $(LP_AS_BLOCK)

# The four-state reset check of the final netlist
lp-reset-x:
	@$(call compact_reset_x,lp-reset-x,$(LP_RESULTS)/6_final.v,$(LP_CHECKS)/reset)
