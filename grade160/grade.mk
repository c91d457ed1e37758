# ---------------------------------------------------------------------------
# grade.mk    160 MHz grade of release 1.1
# ---------------------------------------------------------------------------

include tools/grade.mk

.PHONY: grade-src grade-constraints grade-constraints-bad grade-signoff grade-bist-fault grade-bist-fault-bad \
        grade-ring-phases grade-ring-phases-bad grade-ring-5ns grade-check-floorplan-bad

GRADE         := build/grade160
GRADE_PERIOD  := 6.25
GRADE_SDC     := $(GRADE)/constraints
GRADE_DESIGN  := $(GRADE)/design.json
GRADE_CONFIG  := signoff/segment_fitter_160.toml
GRADE_FLOW    := grade160/config.mk
GRADE_WORK    := $(GRADE)/flow
GRADE_RESULTS := $(GRADE_WORK)/results/ihp-sg13g2/$(DESIGN)/base
GRADE_FINAL   := $(GRADE_RESULTS)/6_final.odb
GRADE_THREADS ?= 8
GRADE_SYNTH_EFFORT ?= high

# The grade's own synthesis files, and the block's settings and the grade's
# scripts, which its flow reads
GRADE_SYNTH_INPUTS = tools/grade.mk tools/synth_grade.tcl
GRADE_INPUTS       = flow/config.mk $(sort $(wildcard grade160/*.tcl))

# ---------------------------------------------------------------------------
# Constraints and design file
# ---------------------------------------------------------------------------

# The block's constraints with clk_core at the grade's period: the core
# period and the reset bound of one core period change, and nothing else
GRADE_PERIOD_LINES := functional.sdc:core_period test.sdc:reset_bound

$(GRADE)/sums/constraints.sum: FORCE
	$(call content_sum,$(wildcard constraints/*.sdc),period=$(GRADE_PERIOD) lines=$(GRADE_PERIOD_LINES))

# $(1) block's folder, $(2) folder of the copy
define grade_constraints
rm -rf $(2); mkdir -p $(2); \
cp $(1)/*.sdc $(2)/; \
for line in $(GRADE_PERIOD_LINES); do \
    file=$${line%%:*}; name=$${line#*:}; \
    sed -i "s/^set $$name 7\.142$$/set $$name $(GRADE_PERIOD)/" $(2)/$$file; \
done; \
changed=0; for file in $(1)/*.sdc; do \
    changed=$$((changed + $$(diff $$file $(2)/$${file##*/} | grep -c '^>' || true))); \
done; \
[ "$$changed" = "$(words $(GRADE_PERIOD_LINES))" ] \
    || { echo "grade-constraints: FAIL, $$changed lines changed, expected $(words $(GRADE_PERIOD_LINES))"; exit 1; }; \
grep -q '^set core_period $(GRADE_PERIOD)$$' $(2)/functional.sdc \
    || { echo "grade-constraints: FAIL, no core period of $(GRADE_PERIOD) ns"; exit 1; }
endef

$(GRADE_SDC)/flow.sdc: $(GRADE)/sums/constraints.sum
	@$(call grade_constraints,constraints,$(GRADE_SDC).new)
	@rm -rf $(GRADE_SDC); mv $(GRADE_SDC).new $(GRADE_SDC)
	@echo "grade-constraints: $(GRADE_SDC) with clk_core at $(GRADE_PERIOD) ns"

grade-constraints: $(GRADE_SDC)/flow.sdc

# The bad case moves the block's core period, so that the copy's line no
# longer matches and fewer lines change than the grade names
grade-constraints-bad:
	@rm -rf $(GRADE)/cases/constraints; mkdir -p $(GRADE)/cases/constraints/block
	@cp constraints/*.sdc $(GRADE)/cases/constraints/block/
	@sed -i 's/^set core_period 7\.142$$/set core_period 7.1420/' $(GRADE)/cases/constraints/block/functional.sdc
	@log=$(GRADE)/cases/constraints/copy.log; \
	if ( $(call grade_constraints,$(GRADE)/cases/constraints/block,$(GRADE)/cases/constraints/copy) ) > $$log 2>&1; then \
	    echo "grade-constraints-bad: a block period that did not match was copied"; exit 1; \
	fi; \
	cat $$log; grep -q 'grade-constraints: FAIL, 1 lines changed, expected 2' $$log \
	    || { echo "grade-constraints-bad: the copy failed, but not on the count"; exit 1; }; \
	echo "grade-constraints-bad: the copy failed on the period line, as it must"

$(GRADE_DESIGN): $(ECO_DESIGN) $(GRADE_SDC)/flow.sdc grade160/design_file.py
	@mkdir -p $(@D)
	python3 grade160/design_file.py --design $(ECO_DESIGN) --period $(GRADE_PERIOD) \
	    --config $(GRADE_FLOW) --sdc $(GRADE_SDC)/flow.sdc > $@.new
	@mv $@.new $@

grade-src: $(GRADE_DESIGN)

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The block's stages, rules and checks in the grade's folders, with the
# patched RTL, the grade's constraints, synthesis and flow settings
GRADE_RUN ?= $(RUN)_160
GRADE_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
GRADE_AS_BLOCK = BUILD=$(GRADE_WORK) FLOW_CONFIG=$(GRADE_FLOW) SDC_DIR=$(GRADE_SDC) THREADS=$(GRADE_THREADS) \
                 RTL_FILES="$(ECO_RTL_FILES)" SYNTH_COMMAND='$$(GRADE_SYNTH_COMMAND)' \
                 SYNTH_EXTRA="$(GRADE_SYNTH_INPUTS)" LAYOUT_INPUTS="$(GRADE_INPUTS)" ECO_SCRIPT=grade160/eco.tcl \
                 HANDOFF=$(GRADE)/handoff CHECKS=$(GRADE)/checks SIGNOFF_DIR=$(GRADE)/signoff \
                 SIGNOFF_CONF=$(GRADE_CONFIG) SIGNOFF_NAME=grade-signoff RUN=$(GRADE_RUN) SIGNOFF_ARGS="$(GRADE_SIGNOFF_ARGS)" \
                 BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" BENCH_PERIOD=$(GRADE_PERIOD) \
                 ECO_RESET_NETLIST=$(GRADE_RESULTS)/6_final.v \
                 SIGNOFF_BEFORE="check-floorplan eco-reset-x check-clock check-hold-buffers"

# The block's sign-off steps on the grade's final layout, with the floorplan
# check and the four-state reset check of the ECO's netlist bench on the
# grade's netlist. The grade's pins and its frozen footprint come from the
# final layout of 1.1, which make signoff builds beside it.
grade-signoff: $(GRADE_DESIGN) $(ECO_FINAL)
	@$(MAKE) --no-print-directory signoff-block $(GRADE_AS_BLOCK)

# One of the block's steps on the grade, such as grade-place or grade-check-clock
grade-%: $(GRADE_DESIGN) FORCE
	@$(MAKE) --no-print-directory $* $(GRADE_AS_BLOCK)

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# The runs of the fault bench in the grade's configuration, on the patched
# copy, each at the grade's period
GRADE_FAULT_WORK := $(CHECKS)/grade_bist
GRADE_FAULT_RUNS  = $(ECO_FAULT_RUNS) | sed 's/$$/ +period_ns=$(GRADE_PERIOD)/'

grade-bist-fault: private ECO_CONFIG = $(GRADE_CONFIG)
grade-bist-fault: $(ECO_DESIGN)
	@mkdir -p $(GRADE_FAULT_WORK)
	@printf '%s\n' $(ECO_FAULT_FILES) > $(GRADE_FAULT_WORK)/files.f
	@$(GRADE_FAULT_RUNS) > $(GRADE_FAULT_WORK)/runs.txt
	@grep -c 'period_ns=$(GRADE_PERIOD)$$' $(GRADE_FAULT_WORK)/runs.txt | grep -qv '^0$$' \
	    || { echo "grade-bist-fault: FAIL, no run in $(GRADE_CONFIG)"; exit 1; }
	@$(call BENCH_RUNS,grade-bist-fault,$(GRADE_FAULT_WORK)) < $(GRADE_FAULT_WORK)/runs.txt

# The bad case plants the fault in macro 3 and has the bench expect macro 4
# at the grade's period, so the run must fail on the BIST_FAIL read-back
grade-bist-fault-bad: $(ECO_DESIGN)
	@mkdir -p $(CHECKS)/cases/grade_bist
	@printf '%s\n' $(ECO_FAULT_FILES) > $(CHECKS)/cases/grade_bist/files.f
	@log=$(CHECKS)/cases/grade_bist/bench_runs.log; \
	if echo "+test=bist +fault_macro=3 +fault_bit=5 +fault_value=0 +bist_fail=4 +period_ns=$(GRADE_PERIOD)" \
	    | $(call BENCH_RUNS,grade-bist-fault,$(CHECKS)/cases/grade_bist) > $$log 2>&1; then \
	    cat $$log; echo "grade-bist-fault-bad: the run passed with the fault in another macro"; exit 1; \
	fi; \
	cat $$log; \
	grep -q 'BIST_FAIL 0008, expected 0010' $$log \
	    || { echo "grade-bist-fault-bad: the run failed, but not on the BIST_FAIL read-back"; exit 1; }; \
	echo "grade-bist-fault-bad: the run failed on macro 3 against the expected macro 4, as it must"

# ---------------------------------------------------------------------------
# Ring crossing at other phases
# ---------------------------------------------------------------------------

# The ring runs of the design file at periods beside the grade's, one of
# them a whole fraction of the ring's 50 ns. Every run must pass, and its
# ring clock's rising edges must have met every phase bin of the core clock.
GRADE_RING_PERIODS := 6.17 6.33 10.0
GRADE_RING_WORK    := $(CHECKS)/grade_ring

# $(1) periods
grade_ring_runs = $(call eco_design_list,bench.plusargs) | grep '^+test=ring' \
                  | while read -r run; do for period in $(1); do echo "$$run +period_ns=$$period"; done; done

# $(1) name for messages, $(2) work folder: the last line of each run's ring
# clock, which must give every bin
define ring_phase_bins
failed=0; \
for log in $(2)/run.*.log; do \
    run=$$(basename $$log .log); run=$${run#run.}; \
    line=$$(grep -h '^ring clock: ' $$log | tail -n 1); \
    if [ -z "$$line" ]; then \
        echo "$(1): $$run: FAIL, no ring clock line"; failed=1; \
    elif echo "$$line" | grep -q ' in \([0-9][0-9]*\) of \1 bins$$'; then \
        echo "$(1): $$run: $${line#ring clock: }"; \
    else \
        echo "$(1): $$run: FAIL, $${line#ring clock: }"; failed=1; \
    fi; \
done; \
[ $$failed -eq 0 ] && echo "$(1): PASS, every run met every phase bin of clk_core"
endef

# $(1) name for messages, $(2) work folder, $(3) periods, $(4) runs expected
define grade_ring
mkdir -p $(2) && rm -f $(2)/run.*.log; \
$(call eco_bench_files,$(1),$(2),$(ECO_RTL_FILES)); \
$(call grade_ring_runs,$(3)) > $(2)/runs.txt; \
[ $$(wc -l < $(2)/runs.txt) -eq $(4) ] || { echo "$(1): FAIL, expected $(4) ring runs"; exit 1; }; \
status=0; \
$(call ECO_BENCH,$(1),$(2)) < $(2)/runs.txt || status=1; \
( $(call ring_phase_bins,$(1),$(2)) ) || status=1; \
exit $$status
endef

grade-ring-phases: $(ECO_DESIGN)
	@$(call grade_ring,grade-ring-phases,$(GRADE_RING_WORK),$(GRADE_RING_PERIODS),9)

# The same runs at 5 ns, ten core periods to a ring period. ring_traffic
# with seed 1 misses its bar of table writes with one possible slot there,
# so the target is a listed miss and stays out of CI and make signoff.
grade-ring-5ns: $(ECO_DESIGN)
	@$(call grade_ring,grade-ring-5ns,$(CHECKS)/grade_ring_5ns,5.0,3)

# The first bad case hands the core the command word of the previous
# request, so the ring run must fail on the register values read back. The
# second runs a copy of the bench whose ring clock keeps its period, so at
# 10 ns the run must meet one phase bin and the check must fail on it.
GRADE_RING_CASE := $(CHECKS)/cases/grade_ring

grade-ring-phases-bad: $(ECO_DESIGN)
	@mkdir -p $(GRADE_RING_CASE)/rtl $(GRADE_RING_CASE)/held/tb
	@sed 's/^\( *\)cmd_wdata <= held_wdata_q;/\1cmd_wdata <= cmd_wdata;/' $(ECO_SRC)/rtl/ring_bridge.v > $(GRADE_RING_CASE)/rtl/ring_bridge.v
	@! cmp -s $(ECO_SRC)/rtl/ring_bridge.v $(GRADE_RING_CASE)/rtl/ring_bridge.v \
	    || { echo "grade-ring-phases-bad: no command word to change"; exit 1; }
	@$(call eco_bench_files,grade-ring-phases,$(GRADE_RING_CASE), \
	    $(filter-out %/ring_bridge.v,$(ECO_RTL_FILES)) $(GRADE_RING_CASE)/rtl/ring_bridge.v)
	@log=$(GRADE_RING_CASE)/bench_runs.log; \
	if echo '+test=ring +period_ns=6.17' | $(call ECO_BENCH,grade-ring-phases,$(GRADE_RING_CASE)) > $$log 2>&1; then \
	    cat $$log; echo "grade-ring-phases-bad: the ring run passed with a stale command word"; exit 1; \
	fi; \
	cat $$log; grep -q '^grade-ring-phases: test=ring,period_ns=6.17 FAIL' $$log \
	    || { echo "grade-ring-phases-bad: the check failed, but not on the ring run"; exit 1; }; \
	echo "grade-ring-phases-bad: the ring run failed with a stale command word, as it must"
	@held=$(GRADE_RING_CASE)/held; \
	sed 's/^\( *localparam longint RING_WANDER_FS *= *\).*;/\164'"'"'d0;/' $(ECO_SRC)/tb/segment_fitter_tb.sv > $$held/tb/segment_fitter_tb.sv; \
	! cmp -s $(ECO_SRC)/tb/segment_fitter_tb.sv $$held/tb/segment_fitter_tb.sv \
	    || { echo "grade-ring-phases-bad: no wander of the ring clock to take out"; exit 1; }; \
	$(call eco_bench_files,grade-ring-phases,$$held,$(ECO_RTL_FILES)); \
	sed -i 's#^$(ECO_SRC)/tb/segment_fitter_tb.sv$$#'$$held'/tb/segment_fitter_tb.sv#' $$held/files.f; \
	grep -q "^$$held/tb/segment_fitter_tb.sv$$" $$held/files.f || { echo "grade-ring-phases-bad: bench copy not in the file list"; exit 1; }; \
	rm -f $$held/run.*.log; log=$$held/check.log; \
	if ( echo '+test=ring +period_ns=10.0' | $(call ECO_BENCH,grade-ring-phases,$$held) && $(call ring_phase_bins,grade-ring-phases,$$held) ) > $$log 2>&1; then \
	    cat $$log; echo "grade-ring-phases-bad: the check passed a ring clock held at 50 ns"; exit 1; \
	fi; \
	cat $$log; grep -q '^grade-ring-phases: test=ring,period_ns=10.0: FAIL, .* in 1 of 32 bins$$' $$log \
	    || { echo "grade-ring-phases-bad: the check failed, but not on the phase bins"; exit 1; }; \
	echo "grade-ring-phases-bad: the check failed on a ring clock held at 50 ns, as it must"

# ---------------------------------------------------------------------------
# Floorplan check of the grade's settings
# ---------------------------------------------------------------------------

# The bad case gives the grade's settings a halo of 20 um, which the check
# must refuse although the block's settings keep 40 um
GRADE_PLACED := $(GRADE_RESULTS)/3_place.def

grade-check-floorplan-bad:
	@[ -s $(GRADE_PLACED) ] || { echo "grade-check-floorplan-bad: FAIL, no placed grade layout $(GRADE_PLACED)"; exit 1; }
	@mkdir -p $(GRADE)/cases
	@{ cat $(GRADE_FLOW); echo 'export MACRO_PLACE_HALO = 20 20'; } > $(GRADE)/cases/config.mk
	@log=$(GRADE)/cases/check_floorplan.log; \
	if STAGE=placed DEF=$(GRADE_PLACED) CONFIG="flow/config.mk $(GRADE)/cases/config.mk" LEFS="$(LEFS)" \
	    FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "grade-check-floorplan-bad: the check passed a halo of 20 um in the grade's settings"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -q "FAIL  setting MACRO_PLACE_HALO = 20 20, target 40.0 40.0" $$log \
	    && grep -q "^floorplan: FAIL, 1 findings$$" $$log \
	    || { echo "grade-check-floorplan-bad: the check failed, but not on the halo alone"; exit 1; }; \
	echo "grade-check-floorplan-bad: the check refused the grade's halo, as it must"
