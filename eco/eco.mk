# ---------------------------------------------------------------------------
# eco.mk    Patched copy of release 1.1 and its checks
# ---------------------------------------------------------------------------

.PHONY: eco-src eco-src-bad eco-bench eco-bench-bad eco-synth eco-bist-fault eco-bist-fault-bad

ECO         := build/eco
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

$(ECO)/sums/src.sum: FORCE
	$(call content_sum,$(ECO_COPIED) $(ECO_PATCHES) eco/design_paths.py,patches=$(ECO_PATCHES))

$(ECO_DESIGN): $(ECO)/sums/src.sum
	@rm -f $@
	@$(call eco_copy,eco-src,$(ECO_SRC),$(ECO_PATCHES))
	@python3 eco/design_paths.py $(ECO_SRC) > $@.new
	@mv $@.new $@
	@echo "eco-src: $(ECO_SRC) patched, design file $@"

eco-src: $(ECO_DESIGN)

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
	    | grep -q ', expected id [0-9a-f]* mask [0-9a-f]* chi \(0[1-9a-f]\|[1-9a-f][0-9a-f]\)[0-9a-f][0-9a-f] ' \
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

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): NETLIST = $(ECO_NETLIST)
$(ECO_NETLIST): BUILD = $(ECO)
$(ECO_NETLIST): THREADS = $(ECO_THREADS)
$(ECO_NETLIST): $(ECO)/sums/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

$(ECO_BASE_NETLIST): RTL_FILES = $(sort $(wildcard rtl/*.v))
$(ECO_BASE_NETLIST): NETLIST = $(ECO_BASE_NETLIST)
$(ECO_BASE_NETLIST): BUILD = $(ECO)/base
$(ECO_BASE_NETLIST): THREADS = $(ECO_THREADS)
$(ECO_BASE_NETLIST): $(ECO)/sums/synth_base.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The changed modules alone, at both releases, where the cells of the change
# are not lost among the moves of a whole synthesis
ECO_UNITS := config_registers segment_output

$(ECO)/units/eco/%/synth/netlist.v: RTL_FILES = $(ECO_SRC)/rtl/$*.v $(ECO_SRC)/rtl/sram_sp.v
$(ECO)/units/eco/%/synth/netlist.v: BUILD = $(ECO)/units/eco/$*
$(ECO)/units/base/%/synth/netlist.v: RTL_FILES = rtl/$*.v rtl/sram_sp.v
$(ECO)/units/base/%/synth/netlist.v: BUILD = $(ECO)/units/base/$*
$(ECO)/units/%/synth/netlist.v: DESIGN = $(notdir $(patsubst %/synth/netlist.v,%,$@))
$(ECO)/units/%/synth/netlist.v: NETLIST = $@
$(ECO)/units/%/synth/netlist.v: THREADS = $(ECO_THREADS)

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
	echo "eco-synth: $$((eco - base)) cells and $$((eco_flops - base_flops)) flip-flops added"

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
                 segments_at_offer kept_over_reset

ECO_CASE_RUN_or_equal           := +test=random +seed=2
ECO_CASE_RUN_wrong_field        := +test=random +seed=2
ECO_CASE_RUN_gap_renumbered     := +test=random +seed=1
ECO_CASE_RUN_suppressed_8bit    := +test=random +seed=1
ECO_CASE_RUN_late_ceiling       := +test=random +seed=2
ECO_CASE_RUN_offered_dropped    := +test=random +seed=3
ECO_CASE_RUN_segments_at_offer  := +test=random +seed=3
ECO_CASE_RUN_kept_over_reset    := +test=resets +seed=1

ECO_CASE_SAYS_or_equal          := , expected id [0-9a-f]{2} mask 00 chi ffff
ECO_CASE_SAYS_wrong_field       := not sent, though CHI_CEILING [0-9a-f]{4} sends
ECO_CASE_SAYS_gap_renumbered    := segment after [0-9]{3} held back carries ID
ECO_CASE_SAYS_suppressed_8bit   := read of 1015 returned 00[0-9a-f]{2}, expected 0[1-9a-f]
ECO_CASE_SAYS_late_ceiling      := not sent, though CHI_CEILING|above CHI_CEILING
ECO_CASE_SAYS_offered_dropped   := seg_valid fell before the transfer
ECO_CASE_SAYS_segments_at_offer := read of 1014 returned
ECO_CASE_SAYS_kept_over_reset   := read 1008 in the first cycle after core reset.* expected ffff

ECO_CASE_WHAT_or_equal          := a segment not fitted, lost at the reset ceiling
ECO_CASE_WHAT_wrong_field       := a segment below the ceiling held back
ECO_CASE_WHAT_gap_renumbered    := the ID after a gap of more than 256
ECO_CASE_WHAT_suppressed_8bit   := the SUPPRESSED count after a gap of more than 256
ECO_CASE_WHAT_late_ceiling      := a segment judged after the answer of a write
ECO_CASE_WHAT_offered_dropped   := an offered segment withdrawn
ECO_CASE_WHAT_segments_at_offer := SEGMENTS read while a segment is offered
ECO_CASE_WHAT_kept_over_reset   := CHI_CEILING read in the first cycle after a core reset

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
    elif grep -m3 '^BENCH FAIL' $$work/run.$$run.log | grep -qE '$(ECO_CASE_SAYS_$(1))'; then \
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
