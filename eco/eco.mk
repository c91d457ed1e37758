# ---------------------------------------------------------------------------
# eco.mk    Patched copy of release 1.1 and its checks
# ---------------------------------------------------------------------------

.PHONY: eco-src eco-src-bad eco-src-ready-bad eco-bench eco-bench-bad eco-synth eco-bist-fault eco-bist-fault-bad

ECO         := build/eco

# The 1.0 layout by its own path, which stays put when the block's checks
# run on the ECO with BUILD set to the ECO's folder
BASE_BUILD   := build/flow
BASE_RESULTS := $(BASE_BUILD)/results/ihp-sg13g2/$(DESIGN)/base
BASE_FINAL   := $(BASE_RESULTS)/6_final.odb
ECO_SRC     := $(ECO)/src
ECO_DESIGN  := $(ECO)/design.json
ECO_COPIED  := $(sort $(wildcard rtl/* tb/*)) design.json doc/specification.rst

# Patches apply in this order, the testbench's on top of the RTL's
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)

ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/*.v)))

# A value of the patched design file, a list one item a line: $(1) key,
# such as bench.top or bench.plusargs
eco_design_list = python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda value, key: value[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(value if isinstance(value, str) else "\n".join(value))' $(ECO_DESIGN) $(1)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# patch runs without fuzz and refuses a reversed patch, so a hunk whose
# context has moved stops the copy instead of landing near its place.
# $(1) name for messages, $(2) copy folder, $(3) patches
define eco_copy
rm -rf $(2); \
mkdir -p $(2); \
cp --parents $(ECO_COPIED) $(2)/; \
for patch in $(3); do \
    echo "$(1): $$patch"; \
    patch -d $(2) -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < $$patch \
        || { echo "$(1): FAIL, $$patch does not apply to the copy"; exit 1; }; \
done
endef

ECO_SRC_INPUTS   = $(ECO_COPIED) $(ECO_PATCHES) eco/design_paths.py
ECO_SRC_SETTINGS = patches=$(ECO_PATCHES)

# Makes that run side by side, as in CI and make signoff, would each write
# the sums of the patched copy and the reset bench. With ECO_SRC_READY=1 a
# make only checks both copies against their sums and stops where one is
# missing or out of date, so make eco-src runs once before such makes.
ECO_SRC_READY ?=
ECO_NOT_READY  = make eco-src first, since ECO_SRC_READY=1 makes no copy

ifeq ($(ECO_SRC_READY),1)
$(ECO)/sums/src.sum: FORCE
	$(call content_sum_check,$(ECO_SRC_INPUTS),$(ECO_SRC_SETTINGS),eco-src: FAIL$(,) the patched copy in $(ECO_SRC) is missing or older than its sources; $(ECO_NOT_READY))

$(ECO_DESIGN): $(ECO)/sums/src.sum
	@echo "eco-src: FAIL, no design file $@ of the patched copy; $(ECO_NOT_READY)"; exit 1
else ifeq ($(ECO_SRC_READY),)
$(ECO)/sums/src.sum: FORCE
	$(call content_sum,$(ECO_SRC_INPUTS),$(ECO_SRC_SETTINGS))

$(ECO_DESIGN): $(ECO)/sums/src.sum
	@rm -f $@
	@$(call eco_copy,eco-src,$(ECO_SRC),$(ECO_PATCHES))
	@python3 eco/design_paths.py $(ECO_SRC) > $@.new
	@mv $@.new $@
	@echo "eco-src: $(ECO_SRC) patched, design file $@"
else
$(error ECO_SRC_READY is 1 or empty, not $(ECO_SRC_READY))
endif

eco-src: $(ECO_DESIGN)

# The bad case reads a folder that holds no patched copy, which a make with
# ECO_SRC_READY=1 must refuse without making one
ECO_READY_CASE := $(CHECKS)/cases/eco_ready

eco-src-ready-bad:
	@rm -rf $(ECO_READY_CASE); mkdir -p $(ECO_READY_CASE)
	@log=$(CHECKS)/cases/eco_ready.log; \
	if $(MAKE) --no-print-directory ECO_SRC_READY=1 ECO=$(ECO_READY_CASE) eco-src > $$log 2>&1; then \
	    cat $$log; echo "eco-src-ready-bad: the make read a patched copy that is not there"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^eco-src: FAIL, the patched copy in $(ECO_READY_CASE)/src is missing or older than its sources; make eco-src first' $$log \
	    && [ -z "$$(ls -A $(ECO_READY_CASE))" ] \
	    || { echo "eco-src-ready-bad: the make failed, but not on the missing copy alone"; exit 1; }; \
	echo "eco-src-ready-bad: the make stopped on the missing copy, as it must"

# The bad case adds a patch whose first context line no longer matches the
# copy, which patch would take with its default fuzz. The copy must stop on
# that patch.
eco-src-bad:
	@log=$(CHECKS)/cases/eco_src.log; mkdir -p $(CHECKS)/cases; \
	if ( $(call eco_copy,eco-src,$(CHECKS)/cases/eco_src,$(ECO_PATCHES) tests/cases/eco_moved_context.patch) ) \
	    > $$log 2>&1; then \
	    cat $$log; echo "eco-src-bad: the copy took a patch whose context has moved"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^eco-src: FAIL, tests/cases/eco_moved_context.patch does not apply' $$log \
	    && ! grep -q 'FAIL, eco/' $$log \
	    || { echo "eco-src-bad: the copy failed, but not on the moved context"; exit 1; }; \
	echo "eco-src-bad: the copy stopped on the moved context, as it must"

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# Every run of the patched design file in the simulator, with the kit's
# models of the macros, as sign-off runs them in Verilator
ECO_BENCH_WORK := $(CHECKS)/eco_bench

# $(1) name for messages, $(2) work folder, $(3) RTL files
define eco_bench_files
mkdir -p $(2); \
{ printf '%s\n' $(3) tests/models/kit_cells.v $(SRAM_MODELS); \
  $(call eco_design_list,bench.files); } > $(2)/files.f
endef

# $(1) name for messages, $(2) work folder
ECO_BENCH = NAME=$(1) TOP=$$($(call eco_design_list,bench.top)) FILES=$(2)/files.f WORK=$(2) \
            SIMULATE="$(SIM_RUN)" SECONDS=$(SIM_SECONDS) scripts/bench_runs.sh

eco-bench: $(ECO_DESIGN)
	@$(call eco_bench_files,eco-bench,$(ECO_BENCH_WORK),$(ECO_RTL_FILES))
	@$(call eco_design_list,bench.plusargs) | $(call ECO_BENCH,eco-bench,$(ECO_BENCH_WORK))

# The bad case resets the ceiling to 0x00FF in a copy of the patched RTL, so
# the random run must miss a segment above it that the model expects
ECO_BAD_CASE := $(CHECKS)/cases/eco_bench

eco-bench-bad: $(ECO_DESIGN)
	@mkdir -p $(ECO_BAD_CASE)/rtl
	@sed 's/chi_ceiling  <= 16'"'"'hFFFF;/chi_ceiling  <= 16'"'"'h00FF;/' $(ECO_SRC)/rtl/config_registers.v \
	    > $(ECO_BAD_CASE)/rtl/config_registers.v
	@! cmp -s $(ECO_SRC)/rtl/config_registers.v $(ECO_BAD_CASE)/rtl/config_registers.v \
	    || { echo "eco-bench-bad: no reset value of the ceiling to change"; exit 1; }
	@$(call eco_bench_files,eco-bench,$(ECO_BAD_CASE), \
	    $(filter-out %/config_registers.v,$(ECO_RTL_FILES)) $(ECO_BAD_CASE)/rtl/config_registers.v)
	@log=$(ECO_BAD_CASE)/bench_runs.log; \
	if echo '+test=random +seed=1' | $(call ECO_BENCH,eco-bench,$(ECO_BAD_CASE)) > $$log 2>&1; then \
	    cat $$log; echo "eco-bench-bad: the run passed with the ceiling reset to 0x00FF"; exit 1; \
	fi; \
	cat $$log; \
	grep '^BENCH FAIL random: .* segment [0-9]* (candidate ' $(ECO_BAD_CASE)/run.test=random,seed=1.log \
	    | grep ', expected id [0-9a-f]* mask [0-9a-f]* chi \(0[1-9a-f]\|[1-9a-f][0-9a-f]\)[0-9a-f][0-9a-f] ' > /dev/null \
	    || { echo "eco-bench-bad: the run failed, but not on a missing segment above the ceiling"; exit 1; }; \
	echo "eco-bench-bad: the run failed on the segments held back at reset, as it must"

# ---------------------------------------------------------------------------
# Synthesis estimate
# ---------------------------------------------------------------------------

# The patched copy and the 1.0 RTL, each with the settings of the block's
# own synthesis, so that the difference comes from the same run of the tool
ECO_NETLIST      := $(ECO)/synth/$(DESIGN).v
ECO_BASE_NETLIST := $(ECO)/base/synth/$(DESIGN).v
ECO_THREADS      ?= 4

# Cells and flip-flops of a synthesis report: $(1) report
synth_count = awk '$$3 == "cells" && !cells { cells = $$1 } $$NF ~ /^sg13g2_(s?df|dfrbp)/ { flops += $$1 } \
    END { if (!cells) exit 1; print cells, flops + 0 }' $(1)

$(ECO)/sums/synth.sum: $(ECO_DESIGN) FORCE
	$(call content_sum,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc),top=$(DESIGN))

$(ECO)/sums/synth_base.sum: FORCE
	$(call content_sum,$(sort $(wildcard rtl/*.v)) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc),top=$(DESIGN))

$(ECO_NETLIST): private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): private NETLIST = $(ECO_NETLIST)
$(ECO_NETLIST): private BUILD = $(ECO)
$(ECO_NETLIST): private THREADS = $(ECO_THREADS)
$(ECO_NETLIST): $(ECO)/sums/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO_BASE_NETLIST): private RTL_FILES = $(sort $(wildcard rtl/*.v))
$(ECO_BASE_NETLIST): private NETLIST = $(ECO_BASE_NETLIST)
$(ECO_BASE_NETLIST): private BUILD = $(ECO)/base
$(ECO_BASE_NETLIST): private THREADS = $(ECO_THREADS)
$(ECO_BASE_NETLIST): $(ECO)/sums/synth_base.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The changed modules alone, at both releases, where the cells of the change
# are not lost among the moves of a whole synthesis
ECO_UNITS := config_registers segment_output

$(ECO)/units/eco/%/synth/netlist.v: private RTL_FILES = $(ECO_SRC)/rtl/$*.v $(ECO_SRC)/rtl/sram_sp.v
$(ECO)/units/eco/%/synth/netlist.v: private BUILD = $(ECO)/units/eco/$*
$(ECO)/units/base/%/synth/netlist.v: private RTL_FILES = rtl/$*.v rtl/sram_sp.v
$(ECO)/units/base/%/synth/netlist.v: private BUILD = $(ECO)/units/base/$*
$(ECO)/units/%/synth/netlist.v: private DESIGN = $(notdir $(patsubst %/synth/netlist.v,%,$@))
$(ECO)/units/%/synth/netlist.v: private NETLIST = $@
$(ECO)/units/%/synth/netlist.v: private THREADS = $(ECO_THREADS)

$(ECO)/units/eco/%/synth/netlist.v: $(ECO)/sums/synth.sum
	@mkdir -p $(@D)
	@$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO)/units/base/%/synth/netlist.v: $(ECO)/sums/synth_base.sum
	@mkdir -p $(@D)
	@$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

ECO_UNIT_NETLISTS = $(foreach unit,$(ECO_UNITS),$(ECO)/units/base/$(unit)/synth/netlist.v \
                                                 $(ECO)/units/eco/$(unit)/synth/netlist.v)

eco-synth: $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(ECO_UNIT_NETLISTS)
	@for unit in $(ECO_UNITS); do \
	    read base base_flops < <($(call synth_count,$(ECO)/units/base/$$unit/synth/synth_cells.txt)) \
	        || { echo "eco-synth: FAIL, no cell count of $$unit at 1.0"; exit 1; }; \
	    read eco eco_flops < <($(call synth_count,$(ECO)/units/eco/$$unit/synth/synth_cells.txt)) \
	        || { echo "eco-synth: FAIL, no cell count of $$unit at 1.1"; exit 1; }; \
	    echo "eco-synth: $$unit alone, $$base cells at 1.0, $$eco at 1.1, $$((eco - base)) and $$((eco_flops - base_flops)) flip-flops added"; \
	done
	@read base base_flops < <($(call synth_count,$(ECO)/base/synth/synth_cells.txt)) \
	    || { echo "eco-synth: FAIL, no cell count in $(ECO)/base/synth/synth_cells.txt"; exit 1; }; \
	read eco eco_flops < <($(call synth_count,$(ECO)/synth/synth_cells.txt)) \
	    || { echo "eco-synth: FAIL, no cell count in $(ECO)/synth/synth_cells.txt"; exit 1; }; \
	echo "eco-synth: 1.0 $$base cells with $$base_flops flip-flops, 1.1 $$eco cells with $$eco_flops flip-flops"; \
	echo "eco-synth: $$((eco - base)) cells and $$((eco_flops - base_flops)) flip-flops added"; \
	read flow flow_flops < <($(call synth_count,$(BASE_BUILD)/synth/synth_cells.txt)) \
	    || { echo "eco-synth: FAIL, no cell count in $(BASE_BUILD)/synth/synth_cells.txt"; exit 1; }; \
	echo "eco-synth: the layout's 1.0 netlist has $$flow cells with the macros, $$((eco - flow)) fewer than 1.1"

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# The runs of the fault bench in the ECO's sign-off configuration, on the
# patched copy. A fault planted in the project's RTL reaches the copy, since
# the copy is made again whenever that RTL changes.
ECO_CONFIG     := eco/segment_fitter_eco.toml
ECO_FAULT_WORK := $(CHECKS)/eco_bist
ECO_FAULT_FILES = $(ECO_RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) $(addprefix $(ECO_SRC)/,$(BENCH_FILES))

ECO_FAULT_RUNS = python3 -c 'import sys, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    print("\n".join(run for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[2] \
                    for run in bench["plusargs"]))' $(ECO_CONFIG) $(FAULT_TOP)

eco-bist-fault: $(ECO_DESIGN)
	@mkdir -p $(ECO_FAULT_WORK)
	@printf '%s\n' $(ECO_FAULT_FILES) > $(ECO_FAULT_WORK)/files.f
	@$(ECO_FAULT_RUNS) > $(ECO_FAULT_WORK)/runs.txt
	@$(call BENCH_RUNS,eco-bist-fault,$(ECO_FAULT_WORK)) < $(ECO_FAULT_WORK)/runs.txt

# The bad case plants the fault in macro 3 and has the bench expect macro 4,
# so the run must fail on the BIST_FAIL read-back
eco-bist-fault-bad: $(ECO_DESIGN)
	@mkdir -p $(CHECKS)/cases/eco_bist
	@printf '%s\n' $(ECO_FAULT_FILES) > $(CHECKS)/cases/eco_bist/files.f
	@log=$(CHECKS)/cases/eco_bist/bench_runs.log; \
	if echo "+test=bist +fault_macro=3 +fault_bit=5 +fault_value=0 +bist_fail=4" \
	    | $(call BENCH_RUNS,eco-bist-fault,$(CHECKS)/cases/eco_bist) > $$log 2>&1; then \
	    cat $$log; echo "eco-bist-fault-bad: the run passed with the fault in another macro"; exit 1; \
	fi; \
	cat $$log; \
	grep -q 'BIST_FAIL 0008, expected 0010' $$log \
	    || { echo "eco-bist-fault-bad: the run failed, but not on the BIST_FAIL read-back"; exit 1; }; \
	echo "eco-bist-fault-bad: the run failed on macro 3 against the expected macro 4, as it must"

# ---------------------------------------------------------------------------
# Bad cases of the ceiling checks
# ---------------------------------------------------------------------------

.PHONY: eco-ceiling-bad

# Each case patches a copy of the patched RTL with tests/cases/eco_CASE.patch
# and runs one bench run, whose first failures must include the case's
# message. The target passes only when every case fails for its reason.
ECO_CASE_WORK := $(CHECKS)/cases/eco_ceiling
ECO_CASES     := or_equal wrong_field gap_renumbered suppressed_8bit late_ceiling offered_dropped \
                 segments_at_offer kept_over_reset flush_counted flush_held_lost repeat_renumbered \
                 gap_256_shown

ECO_CASE_RUN_or_equal           := +test=random +seed=2
ECO_CASE_RUN_wrong_field        := +test=random +seed=2
ECO_CASE_RUN_gap_renumbered     := +test=random +seed=1
ECO_CASE_RUN_suppressed_8bit    := +test=random +seed=1
ECO_CASE_RUN_late_ceiling       := +test=random +seed=2
ECO_CASE_RUN_offered_dropped    := +test=random +seed=3
ECO_CASE_RUN_segments_at_offer  := +test=random +seed=3
ECO_CASE_RUN_kept_over_reset    := +test=resets +seed=1
ECO_CASE_RUN_flush_counted      := +test=bist
ECO_CASE_RUN_flush_held_lost    := +test=bist
ECO_CASE_RUN_repeat_renumbered  := +test=random +seed=1
ECO_CASE_RUN_gap_256_shown      := +test=random +seed=1

ECO_CASE_SAYS_or_equal          := , expected id [0-9a-f]{2} mask 00 chi ffff
ECO_CASE_SAYS_wrong_field       := not sent, though CHI_CEILING [0-9a-f]{4} sends
ECO_CASE_SAYS_gap_renumbered    := segment after [0-9]{3} held back carries ID
ECO_CASE_SAYS_suppressed_8bit   := read of 1015 returned 00[0-9a-f]{2}, expected 0[1-9a-f]
ECO_CASE_SAYS_late_ceiling      := not sent, though CHI_CEILING|above CHI_CEILING
ECO_CASE_SAYS_offered_dropped   := seg_valid fell before the transfer
ECO_CASE_SAYS_segments_at_offer := read of 1014 returned
ECO_CASE_SAYS_kept_over_reset   := read 1008 in the first cycle after core reset.* expected ffff
ECO_CASE_SAYS_flush_counted     := SEGMENTS [0-9a-f]{4} after a BIST start with a transfer in its first cycle
ECO_CASE_SAYS_flush_held_lost   := SUPPRESSED [0-9a-f]{4} after a BIST start with a held-back segment judged in its first cycle
ECO_CASE_SAYS_repeat_renumbered := on either side of 255 held-back segments give a gap of 0, expected 255
ECO_CASE_SAYS_gap_256_shown     := on either side of 256 held-back segments give a gap of 1, expected 0

ECO_CASE_WHAT_or_equal          := a segment not fitted, lost at the reset ceiling
ECO_CASE_WHAT_wrong_field       := a segment below the ceiling held back
ECO_CASE_WHAT_gap_renumbered    := the ID after a gap of more than 256
ECO_CASE_WHAT_suppressed_8bit   := the SUPPRESSED count after a gap of more than 256
ECO_CASE_WHAT_late_ceiling      := a segment judged after the answer of a write
ECO_CASE_WHAT_offered_dropped   := an offered segment withdrawn
ECO_CASE_WHAT_segments_at_offer := SEGMENTS read while a segment is offered
ECO_CASE_WHAT_kept_over_reset   := CHI_CEILING read in the first cycle after a core reset
ECO_CASE_WHAT_flush_counted     := a transfer in the first cycle of a BIST flush
ECO_CASE_WHAT_flush_held_lost   := a held-back segment judged in the first cycle of a BIST flush
ECO_CASE_WHAT_repeat_renumbered := the equal IDs around a gap of 255
ECO_CASE_WHAT_gap_256_shown     := the consecutive IDs around a gap of 256

# $(1) case; adds a failed case to the shell variable failed
define eco_case
work=$(ECO_CASE_WORK)/$(1); rm -rf $$work; mkdir -p $$work; cp -r $(ECO_SRC)/rtl $$work/; \
run=$$(echo '$(ECO_CASE_RUN_$(1))' | sed 's/^+//; s/ +/,/g'); \
if ! patch -d $$work -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < tests/cases/eco_$(1).patch; then \
    echo "eco-ceiling-bad: $(1): FAIL, tests/cases/eco_$(1).patch does not apply to the copy"; failed="$$failed $(1)"; \
else \
    $(call eco_bench_files,eco-ceiling-bad,$$work,$(addprefix $$work/rtl/,$(notdir $(ECO_RTL_FILES)))); \
    if echo '$(ECO_CASE_RUN_$(1))' | $(call ECO_BENCH,eco-ceiling-bad,$$work) > $$work/bench_runs.log 2>&1; then \
        echo "eco-ceiling-bad: $(1): FAIL, run $$run passed"; failed="$$failed $(1)"; \
    elif grep -m3 '^BENCH FAIL' $$work/run.$$run.log | grep -E '$(ECO_CASE_SAYS_$(1))' > /dev/null; then \
        grep -m1 -E '$(ECO_CASE_SAYS_$(1))' $$work/run.$$run.log | cut -c1-160; \
        echo "eco-ceiling-bad: $(1): run $$run failed on $(ECO_CASE_WHAT_$(1)), as it must"; \
    else \
        grep -m3 '^BENCH FAIL\|^ERROR' $$work/run.$$run.log | cut -c1-160; \
        echo "eco-ceiling-bad: $(1): FAIL, run $$run failed, but not on $(ECO_CASE_WHAT_$(1))"; failed="$$failed $(1)"; \
    fi; \
fi;
endef

eco-ceiling-bad: $(ECO_DESIGN)
	@failed=""; \
	$(foreach case,$(ECO_CASES),$(call eco_case,$(case))) \
	if [ -n "$$failed" ]; then echo "eco-ceiling-bad: FAIL in$$failed"; exit 1; fi; \
	echo "eco-ceiling-bad: all $(words $(ECO_CASES)) cases failed for their reason, as they must"

# ---------------------------------------------------------------------------
# Layout ECO
# ---------------------------------------------------------------------------

# The ECO starts from the signed-off layout of release 1.0.1. Only the new
# and resized cells are placed, and only the nets whose pins changed are
# routed again.
ECO_START    := $(BASE_FINAL)
ECO_PATCH    := $(ECO)/patch/patch.txt
ECO_LAYOUT   := $(ECO)/layout
ECO_PLACED   := $(ECO_LAYOUT)/eco_place.odb
ECO_ROUTED   := $(ECO_LAYOUT)/eco_route.odb
ECO_NEW_FLOPS := 33

ECO_LAYOUT_ENV = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) \
                 REPORTS=$(ECO_LAYOUT) SCAN_FLOP_MAP="$(SCAN_FLOP_MAP)" SCAN_CHAINS=$(SCAN_CHAINS)

# The flow's settings, read from its configuration, which names the
# platform in a way that this Makefile can't include
flow_setting = $(shell awk '/^export $(1) /{on = 1} on {line = $$0; more = line ~ /\\$$/; \
                      sub(/^export $(1) *= */, "", line); sub(/\\$$/, "", line); printf "%s ", line; \
                      if (!more) on = 0}' $(FLOW_CONFIG))
SCAN_FLOP_MAP := $(strip $(call flow_setting,SCAN_FLOP_MAP))

.PHONY: eco-netlist eco-netlist-bad eco-place eco-route eco-final eco-compare-bad eco-scan-shift eco-check-floorplan eco-scan-hold eco-scan-hold-bad eco-compare eco-signoff eco-picture

$(ECO)/sums/patch.sum: $(ECO_NETLIST) $(BASE_FINAL) FORCE
	$(call content_sum,$(ECO_NETLIST) $(BASE_RESULTS)/6_final.v eco/changed_registers.txt eco/eco_netlist.py,flops=$(ECO_NEW_FLOPS))

$(ECO_PATCH): $(ECO)/sums/patch.sum
	@mkdir -p $(@D)
	python3 eco/eco_netlist.py --old $(BASE_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	    --registers eco/changed_registers.txt --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	    --liberty $(CELL_SLOW_LIB) \
	    --new-flops $(ECO_NEW_FLOPS) --patch $@.new --report $(@D)/report.txt
	@mv $@.new $@

eco-netlist: $(ECO_PATCH)
	@cat $(ECO)/patch/report.txt | grep -v '^  '

# The bad case leaves SUPPRESSED out of the register list, so the names
# outside the list must differ between the netlists
eco-netlist-bad: $(ECO_NETLIST)
	@mkdir -p $(CHECKS)/cases
	@grep -v 'suppressed_q' eco/changed_registers.txt > $(CHECKS)/cases/eco_registers.txt
	@log=$(CHECKS)/cases/eco_netlist.log; \
	if python3 eco/eco_netlist.py --old $(BASE_RESULTS)/6_final.v --new $(ECO_NETLIST) \
	    --registers $(CHECKS)/cases/eco_registers.txt --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
	    --liberty $(CELL_SLOW_LIB) --new-flops $(ECO_NEW_FLOPS) --patch $(CHECKS)/cases/eco_patch.txt \
	    --report $(CHECKS)/cases/eco_patch_report.txt > $$log 2>&1; then \
	    cat $$log; echo "eco-netlist-bad: the patch was written without SUPPRESSED in the list"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^eco-netlist: FAIL, 16 registers outside the list differ in name' $$log \
	    || { echo "eco-netlist-bad: the script failed, but not on the 16 registers"; exit 1; }; \
	echo "eco-netlist-bad: the script failed on the registers left out, as it must"

$(ECO)/sums/place.sum: $(ECO_PATCH) $(BASE_FINAL) FORCE
	$(call content_sum,$(ECO_PATCH) $(ECO_START) eco/eco_place.tcl tools/tools.mk $(FLOW_CONFIG),threads=$(ECO_THREADS))

$(ECO_PLACED): private THREADS = $(ECO_THREADS)
$(ECO_PLACED): $(ECO)/sums/place.sum
	@mkdir -p $(@D)
	DB=$(ECO_START) SDC=$(BASE_RESULTS)/6_final.sdc PATCH=$(ECO_PATCH) OUTPUT=$@ TOUCHED=$(ECO_LAYOUT)/touched_nets.txt \
	    $(ECO_LAYOUT_ENV) $(LAYOUT_RUN) eco/eco_place.tcl 2>&1 | tee $(ECO_LAYOUT)/eco_place.log

eco-place: $(ECO_PLACED)
	@grep '^eco_place: \(cells\|chain\|estimated\)' $(ECO_LAYOUT)/eco_place.log

$(ECO)/sums/route.sum: $(ECO_PLACED) FORCE
	$(call content_sum,$(ECO_PLACED) $(ECO_PLACED:.odb=.fill) $(ECO_PLACED:.odb=.cells) $(ECO_LAYOUT)/touched_nets.txt \
	    eco/eco_route.tcl flow/write_def.tcl tools/tools.mk,threads=$(ECO_THREADS))

$(ECO_ROUTED): private THREADS = $(ECO_THREADS)
$(ECO_ROUTED): $(ECO)/sums/route.sum
	DB=$(ECO_PLACED) SDC=$(BASE_RESULTS)/6_final.sdc OUTPUT=$@ TOUCHED=$(ECO_LAYOUT)/touched_nets.txt \
	    FILL=$(ECO_PLACED:.odb=.fill) NEW_CELLS=$(ECO_PLACED:.odb=.cells) $(ECO_LAYOUT_ENV) $(LAYOUT_RUN) eco/eco_route.tcl 2>&1 | tee $(ECO_LAYOUT)/eco_route.log
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# The flow's own GDS merge and pin step, in a work folder of the ECO, so
# that the 1.0 results are never written
ECO_WORK    := $(ECO)/flow
ECO_RESULTS := $(ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
ECO_FLOW     = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(ECO_WORK)) \
               SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) NUM_CORES=$(ECO_THREADS)

# In the ECO's sign-off steps the block's GDS is this one, and it is kept as
# it stands, so the rule is left out there
ifneq ($(abspath $(ECO_GDS)),$(abspath $(GDS)))
$(ECO)/sums/gds.sum: $(ECO_ROUTED) FORCE
	$(call content_sum,$(ECO_ROUTED:.odb=.def) flow/gds_pins.py tools/tools.mk $(FLOW_CONFIG),threads=$(ECO_THREADS))

$(ECO_GDS): $(ECO)/sums/gds.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
	cp $(ECO_ROUTED:.odb=.def) $(ECO_RESULTS)/6_final.def
	$(ECO_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	klayout -b -r flow/gds_pins.py -rd input_gds=$(ECO_RESULTS)/6_1_merged.gds -rd output_gds=$@ \
	    -rd pin_datatype=$(PIN_DATATYPE) -rd drawing_datatype=$(DRAWING_DATATYPE) 2>&1 | tee $(ECO_LAYOUT)/gds_pins.log
endif

# The ECO's final layout beside its GDS, under the names of the flow's
# final stage, so that the block's own views and checks read it as they
# read the 1.0 layout. The constraints are those of 1.0.
ECO_FINAL := $(ECO_RESULTS)/6_final.odb

ifneq ($(abspath $(ECO_FINAL)),$(abspath $(FINAL)))
$(ECO_WORK)/sums/final.sum: $(ECO_GDS) FORCE
	$(call content_sum,$(ECO_ROUTED) $(ECO_ROUTED:.odb=.v) $(ECO_GDS) $(BASE_RESULTS)/6_final.sdc,)

$(ECO_FINAL): $(ECO_WORK)/sums/final.sum
	@mkdir -p $(ECO_WORK)/reports/ihp-sg13g2/$(DESIGN)/base
	cp $(ECO_ROUTED) $@
	cp $(ECO_ROUTED:.odb=.v) $(@:.odb=.v)
	cp $(BASE_RESULTS)/6_final.sdc $(@:.odb=.sdc)
	cmp -s $(ECO_ROUTED:.odb=.def) $(@:.odb=.def)
endif

eco-final: $(ECO_FINAL)

# Cells and wires against the start, with the pins and the outline
ECO_COMPARE = python3 eco/eco_compare.py --start $(BASE_RESULTS)/6_final.def

eco-route: $(ECO_GDS)
	@grep '^eco_route: ' $(ECO_LAYOUT)/eco_route.log
	@grep 'Number of violations' $(ECO_LAYOUT)/eco_route.log | tail -1
	@$(ECO_COMPARE) --result $(ECO_ROUTED:.odb=.def) --report $(ECO_LAYOUT)/compare.txt | grep -v '^eco-compare:   '
	@ls -l $(ECO_GDS)

eco-compare: $(ECO_ROUTED)
	@$(ECO_COMPARE) --result $(ECO_ROUTED:.odb=.def) --report $(ECO_LAYOUT)/compare.txt | grep -v '^eco-compare:   '

# The bad case moves one cell of 1.0 by a site in a copy of the result,
# which the comparison must report
eco-compare-bad: $(ECO_ROUTED)
	@mkdir -p $(CHECKS)/cases
	@awk '!done && /^    - _0[0-9]*_ sg13g2_(inv|nand2)_1 \+ PLACED/ { $$7 = $$7 + 480; done = 1 } { print }' \
	    $(ECO_ROUTED:.odb=.def) > $(CHECKS)/cases/eco_moved.def
	@log=$(CHECKS)/cases/eco_compare.log; \
	if $(ECO_COMPARE) --result $(CHECKS)/cases/eco_moved.def --report $(CHECKS)/cases/eco_compare.txt > $$log 2>&1; then \
	    cat $$log; echo "eco-compare-bad: the comparison passed a moved cell"; exit 1; \
	fi; \
	grep -v '^eco-compare:   ' $$log; \
	grep -q '^eco-compare: FAIL, 1 unchanged cells moved' $$log \
	    || { echo "eco-compare-bad: the comparison failed, but not on the moved cell"; exit 1; }; \
	echo "eco-compare-bad: the comparison failed on the moved cell, as it must"

# ---------------------------------------------------------------------------
# Checks of the ECO netlist
# ---------------------------------------------------------------------------

# The scan shift bench and its chain trace on the routed ECO netlist
eco-scan-shift: $(ECO_ROUTED)
	@NAME=eco-scan-shift NETLIST=$(ECO_ROUTED:.odb=.v) WORK=$(CHECKS)/eco_scan $(SCAN_SHIFT)

# The floorplan check of the placed stage on the routed ECO layout
eco-check-floorplan: $(ECO_ROUTED)
	STAGE=placed DEF=$(ECO_ROUTED:.odb=.def) CONFIG=flow/config.mk LEFS="$(LEFS)" FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(ECO_LAYOUT)/check_floorplan.log

# Hold of the scan hops into and out of the new flops in shift mode, from
# the ECO's own extraction. The margin is that of the repair.
# $(1) margin in ns
eco_scan_hold = MARGIN=$(1) DB=$(ECO_ROUTED) MODE_SDC=constraints/shift.sdc NEW_CELLS=$(ECO_ROUTED:.odb=.cells) \
                SPEF_SLOW=$(ECO_LAYOUT)/eco_slow.spef SPEF_FAST=$(ECO_LAYOUT)/eco_fast.spef \
                $(ECO_LAYOUT_ENV) $(LAYOUT_RUN) eco/eco_scan_hold.tcl

eco-scan-hold: $(ECO_ROUTED)
	@$(call eco_scan_hold,0.05) > $(ECO_LAYOUT)/scan_hold.log 2>&1; status=$$?; \
	grep '^scan_hold:\|Error' $(ECO_LAYOUT)/scan_hold.log; \
	[ $$status -eq 0 ] && echo "eco-scan-hold: PASS" || { echo "eco-scan-hold: FAIL"; exit 1; }

# The bad case asks for a margin of 1 ns, which no scan hop has
eco-scan-hold-bad: $(ECO_ROUTED)
	@mkdir -p $(CHECKS)/cases
	@log=$(CHECKS)/cases/eco_scan_hold.log; \
	if $(call eco_scan_hold,1.0) > $$log 2>&1; then \
	    grep '^scan_hold:' $$log; echo "eco-scan-hold-bad: the check passed a 1 ns margin"; exit 1; \
	fi; \
	grep '^scan_hold: [0-9]* scan hops\|Error' $$log; \
	grep -q '^scan_hold: [0-9]* scan hops of the new flops, worst .* [1-9][0-9]* under 1.000 ns' $$log \
	    || { echo "eco-scan-hold-bad: the check failed, but not on the hops"; exit 1; }; \
	echo "eco-scan-hold-bad: the check failed on the hops under 1 ns, as it must"

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------

# The block's sign-off steps on the ECO's final layout: the folders of the
# flow, the views, the checks and the sign-off move to the ECO's, the
# fault bench is the patched one, and the ECO's own checks join the lists.
# The final layout and its GDS are kept as they are, so that the 1.0 rules
# never rebuild them in the ECO's folder.
ECO_RUN          ?= $(RUN)_eco
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ECO_KEEP = -o $(ECO_FINAL) -o $(ECO_GDS)
ECO_AS_BLOCK = BUILD=$(ECO_WORK) HANDOFF=$(ECO)/handoff CHECKS=$(ECO)/checks SIGNOFF_DIR=$(ECO)/signoff \
               SIGNOFF_CONF=$(ECO_CONFIG) SIGNOFF_NAME=eco-signoff RUN=$(ECO_RUN) SIGNOFF_ARGS="$(ECO_SIGNOFF_ARGS)" \
               BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" SIGNOFF_KEEP="$(ECO_KEEP)" \
               SIGNOFF_BEFORE="eco-compare eco-check-floorplan eco-scan-hold eco-reset-x check-clock check-hold-buffers" \
               SIGNOFF_AFTER="$(SIGNOFF_AFTER) eco-picture"

eco-signoff: eco-final $(ECO_DESIGN)
	@$(MAKE) --no-print-directory signoff-block $(ECO_AS_BLOCK) $(ECO_KEEP)

# One of the block's steps on the ECO layout, such as eco-block-check-clock
eco-block-%: eco-final $(ECO_DESIGN)
	@$(MAKE) --no-print-directory $* $(ECO_AS_BLOCK) $(ECO_KEEP)

# The ECO's cells over the placement of 1.0
ECO_PICTURE := $(ECO)/$(DESIGN)_eco_cells.png

eco-picture: $(ECO_PICTURE)

$(ECO_PICTURE): $(ECO_FINAL) eco/eco_picture.py
	klayout -zz -r eco/eco_picture.py -rd def_file=$(ECO_FINAL:.odb=.def) -rd lefs="$(filter-out $(TECH_LEF),$(LEFS))" \
	    -rd cell_list=$(ECO_ROUTED:.odb=.cells) -rd png=$@ -rd height=800
# Reset from X on the ECO netlist
# ---------------------------------------------------------------------------

.PHONY: eco-reset-x eco-reset-x-bad eco-reset-x-rtl

# The reset check of 1.0, patched for the flat netlist and the registers of
# 1.1, on the routed ECO netlist with the kit's cell and SRAM models. The
# netlist is read as it stands, and no layout step is started for it.
ECO_RESET_NETLIST ?= $(ECO_LAYOUT)/eco_route.v
ECO_RESET_WORK    := $(CHECKS)/eco_reset
ECO_RESET_BENCH   := $(ECO)/reset/tests/reset/reset_x_tb.sv

ECO_RESET_INPUTS := tests/reset/reset_x_tb.sv eco/reset_x.patch

ifeq ($(ECO_SRC_READY),1)
$(ECO)/sums/reset.sum: FORCE
	$(call content_sum_check,$(ECO_RESET_INPUTS),patches=eco/reset_x.patch,eco-reset-x: FAIL$(,) the patched reset bench in $(ECO)/reset is missing or older than its sources; $(ECO_NOT_READY))

$(ECO_RESET_BENCH): $(ECO)/sums/reset.sum
	@echo "eco-reset-x: FAIL, no patched reset bench $@; $(ECO_NOT_READY)"; exit 1
else
$(ECO)/sums/reset.sum: FORCE
	$(call content_sum,$(ECO_RESET_INPUTS),patches=eco/reset_x.patch)

# A copy that the patch did not take is removed, so that no run finds it
$(ECO_RESET_BENCH): $(ECO)/sums/reset.sum
	@rm -rf $(ECO)/reset
	@mkdir -p $(ECO)/reset
	@cp --parents tests/reset/reset_x_tb.sv $(ECO)/reset/
	@patch -d $(ECO)/reset -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < eco/reset_x.patch \
	    || { rm -rf $(ECO)/reset; echo "eco-reset-x: FAIL, eco/reset_x.patch does not apply to the copy"; exit 1; }
	@echo "eco-reset-x: $@ patched"
endif

# make eco-src makes the reset bench's copy too, for the makes after it
eco-src: $(ECO_RESET_BENCH)

# $(1) name for messages, $(2) netlist, $(3) work folder
define eco_reset_files
[ -s $(2) ] || { echo "$(1): FAIL, no netlist $(2)"; exit 1; }; \
mkdir -p $(3); \
printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(ECO_RESET_BENCH) > $(3)/files.f
endef

# $(1) file list, $(2) log, $(3) further options
eco_reset_sim = timeout $(SIM_SECONDS) $(SIM_RUN) $(3) -f $(1) --top reset_x_tb > $(2) 2>&1

# The bench gives the reason why the scan outputs are sampled but not judged
# $(1) name for messages, $(2) work folder, $(3) further options
define eco_reset_x
log=$(2)/reset_x.log; status=0; \
$(call eco_reset_sim,$(2)/files.f,$$log,$(3)) || status=$$?; \
grep -h '^reset_x: \(order\|.* FAIL\)\|ERROR' $$log || true; \
result=$$(sed -n 's/^reset_x: \([0-9]* control outputs, [0-9]* with X, [0-9]* of [0-9]* orders passed\),.*/\1/p' $$log); \
scan=$$(grep -c '^reset_x: scan_out\[[0-9]\] unchecked, .* [1-9][0-9]* of [0-9]* after release$$' $$log || true); \
[ $$status -ne 124 ] || result="timed out after $(SIM_SECONDS) s"; \
if [ $$status -eq 0 ] && grep -q '^reset_x: [0-9]* control outputs, 0 with X, \([0-9]*\) of \1 orders passed,' $$log; then \
    echo "$(1): PASS, $$result, scan_out unchecked with X on $$scan of 8 after release"; \
else \
    echo "$(1): FAIL, $${result:-no result} (exit $$status), see $$log"; exit 1; \
fi
endef

eco-reset-x: $(ECO_RESET_BENCH)
	@$(call eco_reset_files,eco-reset-x,$(ECO_RESET_NETLIST),$(ECO_RESET_WORK))
	@$(call eco_reset_x,eco-reset-x,$(ECO_RESET_WORK))

# The same bench on the patched RTL, with the macro pins at their RTL paths
eco-reset-x-rtl: $(ECO_DESIGN) $(ECO_RESET_BENCH)
	@mkdir -p $(ECO_RESET_WORK)/rtl
	@printf '%s\n' $(ECO_RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) $(ECO_RESET_BENCH) \
	    > $(ECO_RESET_WORK)/rtl/files.f
	@$(call eco_reset_x,eco-reset-x-rtl,$(ECO_RESET_WORK)/rtl,-DRESET_X_RTL)

# The bad case holds bit 0 of CHI_CEILING through the core reset in a copy
# of the netlist. The orders from X must read that bit as X, and the core
# resets after a write of 0 must leave it at 0, with no control output X.
ECO_RESET_CASE := $(CHECKS)/cases/eco_reset

eco-reset-x-bad: $(ECO_RESET_BENCH)
	@[ -s $(ECO_RESET_NETLIST) ] || { echo "eco-reset-x-bad: FAIL, no netlist $(ECO_RESET_NETLIST)"; exit 1; }
	@mkdir -p $(ECO_RESET_CASE)
	@python3 tests/cases/eco_ceiling_no_reset.py $(ECO_RESET_NETLIST) $(ECO_RESET_CASE)/netlist.v
	@$(call eco_reset_files,eco-reset-x-bad,$(ECO_RESET_CASE)/netlist.v,$(ECO_RESET_CASE))
	@log=$(ECO_RESET_CASE)/reset_x.log; \
	if ( $(call eco_reset_x,eco-reset-x,$(ECO_RESET_CASE)) ) > $(ECO_RESET_CASE)/check.log 2>&1; then \
	    cat $(ECO_RESET_CASE)/check.log; echo "eco-reset-x-bad: the check passed a CHI_CEILING bit without reset"; exit 1; \
	fi; \
	grep -h 'read 1008\|with X\|^reset_x: order' $$log | sed 's/^ERROR: [^ ]* //'; \
	from_x=$$(grep -c 'reset_x: \(core released first\|ring released first\|both released together\): read 1008: header 1f and fff[xX], expected 1f and ffff' $$log || true); \
	held=$$(grep -c 'reset_x: \(core reset alone\|core reset during BIST\): read 1008: header 1f and fffe, expected 1f and ffff' $$log || true); \
	alone=$$(grep -c '^reset_x: order [1236], .*: FAIL, X on none in [0-9]* samples, 1 of [0-9]* state checks failed$$' $$log || true); \
	[ $$from_x -eq 3 ] && [ $$held -eq 2 ] && [ $$alone -eq 4 ] \
	    && grep -q '^reset_x: [0-9]* control outputs, 0 with X,' $$log \
	    || { echo "eco-reset-x-bad: the check failed, but not on CHI_CEILING bit 0 alone"; exit 1; }; \
	echo "eco-reset-x-bad: the check failed on the read-back of CHI_CEILING bit 0 in 5 orders, as it must"

# ---------------------------------------------------------------------------
# Equivalence of the ECO netlist
# ---------------------------------------------------------------------------

.PHONY: eco-equivalence eco-equivalence-bad

# The routed ECO netlist against the patched RTL, as make equivalence proves
# the placed 1.0 netlist against the 1.0 RTL
ECO_EQUIV := $(ECO)/equivalence

$(ECO_EQUIV)/in/rtl.v: private BUILD = $(ECO)
$(ECO_EQUIV)/in/rtl.v: private RTL_FILES = $(ECO_RTL_FILES)
$(ECO_EQUIV)/in/rtl.v: $(ECO)/sums/synth.sum
	@mkdir -p $(@D)
	$(EQUIV_REF) > $(ECO_EQUIV)/rtl.log 2>&1 || { tail $(ECO_EQUIV)/rtl.log; exit 1; }

$(ECO_EQUIV)/in/final.v: $(ECO_WORK)/sums/final.sum
	@mkdir -p $(@D)
	sed -e '/^module $(DESIGN) (/,/);/{/^    scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(ECO_ROUTED:.odb=.v) > $@
	grep -q '^ wire \[7:0\] scan_out;' $@

eco-equivalence: private BUILD = $(ECO)
eco-equivalence: $(ECO_EQUIV)/in/rtl.v $(ECO_EQUIV)/in/final.v
	$(call EQUIV_JOB,final)
	$(call EQUIV_COMMAND,final)

# The bad case turns the first NAND gate of the ECO's own cells into a NOR,
# which the proof must find
eco-equivalence-bad: private BUILD = $(ECO)
eco-equivalence-bad: $(ECO_EQUIV)/in/rtl.v $(ECO_EQUIV)/in/final.v
	awk 'done != 1 && /^ sg13g2_nand2_1 eco_/ { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	    $(ECO_EQUIV)/in/final.v > $(ECO_EQUIV)/in/eco_swapped.v
	@! cmp -s $(ECO_EQUIV)/in/final.v $(ECO_EQUIV)/in/eco_swapped.v \
	    || { echo "eco-equivalence-bad: no NAND gate among the ECO's cells"; exit 1; }
	$(call EQUIV_JOB,eco_swapped)
	@if ( $(call EQUIV_COMMAND,eco_swapped) ); then \
	    echo "eco-equivalence-bad: a netlist with a swapped ECO gate passed"; exit 1; \
	fi; \
	grep -q "NOT-EQUIVALENT (exit 1)" $(ECO_EQUIV)/eco_swapped.out \
	    || { echo "eco-equivalence-bad: the check failed, but gave no difference"; exit 1; }; \
	echo "eco-equivalence-bad: the swapped gate was found, as it must"

# ---------------------------------------------------------------------------
# Figures against 1.0.1
# ---------------------------------------------------------------------------

.PHONY: eco-figures

# The sign-off figures of both layouts in one table for the run record
eco-figures:
	python3 eco/compare_runs.py --before $(SIGNOFF_DIR)/full/report.json --after $(ECO)/signoff/full/report.json \
	    --run $(RUN) --output runs/eco_figures_$(shell echo $(RUN) | tr A-Z a-z).rst
