# ---------------------------------------------------------------------------
# bist.mk    Memory BIST with planted faults, on RTL and routed netlist
# ---------------------------------------------------------------------------

.PHONY: check-bist-fault check-bist-fault-bad bist-final bist-final-bad bist-final-late-bad bist-final-watch-bad

BIST_WORK    := $(CHECKS)/bist
FAULT_TOP    := segment_fitter_fault_tb
BENCH_FILES  := tb/fit_model.sv tb/fit_stimulus.sv tb/segment_fitter_tb.sv tb/segment_fitter_fault_tb.sv
FAULT_FILES   = $(RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) $(BENCH_FILES)

# The runs are those of the extra bench in the sign-off configuration
FAULT_RUNS = python3 -c 'import sys, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    print("\n".join(run for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[2] \
                    for run in bench["plusargs"]))' signoff/$(DESIGN).toml $(FAULT_TOP)

# $(1) name for messages, $(2) work folder
BENCH_RUNS = NAME=$(1) TOP=$(FAULT_TOP) FILES=$(2)/files.f WORK=$(2) SIMULATE="$(SIM_RUN)" \
             SECONDS=$(SIM_SECONDS) scripts/bench_runs.sh

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# Every run of the extra bench: stuck-at bits that the BIST must find in
# exactly their macro, and clean runs under the checks bound inside
check-bist-fault:
	@mkdir -p $(BIST_WORK)
	@printf '%s\n' $(FAULT_FILES) > $(BIST_WORK)/files.f
	@$(FAULT_RUNS) > $(BIST_WORK)/runs.txt
	@$(call BENCH_RUNS,check-bist-fault,$(BIST_WORK)) < $(BIST_WORK)/runs.txt

# The bad case plants the fault in macro 3 and has the bench expect macro 4,
# so the run must fail on the BIST_FAIL read-back
check-bist-fault-bad:
	@mkdir -p $(CHECKS)/cases/bist
	@printf '%s\n' $(FAULT_FILES) > $(CHECKS)/cases/bist/files.f
	@log=$(CHECKS)/cases/bist/bench_runs.log; \
	if echo "+test=bist +fault_macro=3 +fault_bit=5 +fault_value=0 +bist_fail=4" \
	    | $(call BENCH_RUNS,check-bist-fault,$(CHECKS)/cases/bist) > $$log 2>&1; then \
	    cat $$log; echo "check-bist-fault-bad: the run passed with the fault in another macro"; exit 1; \
	fi; \
	cat $$log; \
	grep -q 'BIST_FAIL 0008, expected 0010' $$log \
	    || { echo "check-bist-fault-bad: the run failed, but not on the BIST_FAIL read-back"; exit 1; }; \
	echo "check-bist-fault-bad: the run failed on macro 3 against the expected macro 4, as it must"

# ---------------------------------------------------------------------------
# Routed netlist
# ---------------------------------------------------------------------------

# The bench's BIST run and one fault run on the final netlist, with the
# routed delays of each corner and scan held off by the bench. Like the scan
# check it reads the layout as it stands and never starts the flow. The
# bench runs clk_core at BENCH_PERIOD (ns) where given, else at its own
# default period. Every timing-check message fails its run unless it is of
# a kind that the check accepts by name.
BIST_FINAL     := $(CHECKS)/bist_final
BIST_NETLIST   ?= $(RESULTS)/6_final.v
BIST_CORNERS   := slow fast
BIST_SECONDS   := 1800
BENCH_PERIOD   ?=
SDF_PICK_slow  := max
SDF_PICK_fast  := min
SDF_SCOPE      := $(FAULT_TOP).bench.dut
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FINAL_FILES     = $(CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLIST) $(BENCH_FILES)
BENCH_SOURCE    = $(filter %/segment_fitter_tb.sv,$(BENCH_FILES))
PIN_WATCH_TOP  := bist_pin_watch
BIST_PERIOD     = $(or $(BENCH_PERIOD),$(shell sed -n 's/^ *real *period_ns *= *\([0-9.]*\);.*/\1/p' $(BENCH_SOURCE)))

# $(1) name, $(2) corners, $(3) work folder, $(4) files that must exist besides
define routed_sdf
mkdir -p $(3); \
for file in $(4) $(FINAL) $(VIEWS)/$(DESIGN)_views.sdc \
    $(foreach corner,$(2),$(VIEWS)/$(DESIGN)_$(corner).spef); do \
    [ -s $$file ] || { echo "$(1): FAIL, no $$file (make views writes the views)"; exit 1; }; \
done; \
for corner in $(2); do \
    DB=$(FINAL) SDC=$(VIEWS)/$(DESIGN)_views.sdc SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
        LIBERTY="$$(case $$corner in slow) echo $(LIBS_slow);; fast) echo $(LIBS_fast);; esac)" \
        RC_FILE=$(RC_FILE) SDF=$(3)/$$corner.sdf \
        $(NETLIST_RUN) flow/write_sdf.tcl > $(3)/$$corner.sdf.log 2>&1 \
        || { tail -5 $(3)/$$corner.sdf.log; echo "$(1): FAIL, no $$corner SDF"; exit 1; }; \
done
endef

# $(1) name, $(2) corners, $(3) expected macro, $(4) work folder
define bist_final
$(call routed_sdf,$(1),$(2),$(4),$(BIST_NETLIST)); \
$(call bist_runs,$(1),$(2),$(3),$(4))
endef

# The runs alone, on the SDF files that the work folder holds already
define bist_runs
printf '%s\n' $(FINAL_FILES) > $(4)/files.f; \
NAME=$(1) TOPS="$(call SIM_TOPS,$(FAULT_TOP) $(PIN_WATCH_TOP))" FILES=$(4)/files.f WORK=$(4) \
    CORNERS="$(2)" SECONDS=$(BIST_SECONDS) FAULT_MACRO=3 FAULT_BIT=5 FAULT_VALUE=0 EXPECT_MACRO=$(3) \
    PERIOD="$(BENCH_PERIOD)" NOTES="$(SIM_DELAY_NOTES)" CHECK_PERIOD="$(BIST_PERIOD)" \
    NETLIST=$(BIST_NETLIST) LIBERTY=$(CELL_TYP_LIB) CONFIG=$(SIGNOFF_CONF) SCOPE=$(SDF_SCOPE) \
    $(foreach corner,$(2),SIMULATE_$(corner)="$(DELAY_SIM_RUN) $(call SIM_SDF,$(SDF_PICK_$(corner)),$(SDF_SCOPE),$(4)/$(corner).sdf,$(4)/$(corner).@RUN@.tchk.txt)" \
        SDF_$(corner)=$(4)/$(corner).sdf PICK_$(corner)=$(SDF_PICK_$(corner))) \
    scripts/bist_final.sh
endef

bist-final:
	@$(call bist_final,bist-final,$(BIST_CORNERS),3,$(BIST_FINAL))

# The bad case has the bench expect macro 4 at the fast corner, so the fault
# run must fail with macro 3 reported
bist-final-bad:
	@log=$(CHECKS)/cases/bist_final.log; mkdir -p $(CHECKS)/cases; \
	if ( $(call bist_final,bist-final,fast,4,$(CHECKS)/cases/bist_final) ) > $$log 2>&1; then \
	    cat $$log; echo "bist-final-bad: the fault run passed with macro 4 expected"; exit 1; \
	fi; \
	grep '^bist-final fast: \(clean\|fault\)\|^BENCH FAIL' $$log; \
	grep -q '^bist-final fast: clean PASS' $$log \
	    && grep -q '^bist-final fast: fault on macro 3 bit 5 stuck at 0, reported macro 3, FAIL' $$log \
	    || { echo "bist-final-bad: the check failed, but not on the fault run alone"; exit 1; }; \
	echo "bist-final-bad: the fault run failed with macro 3 reported against macro 4, as it must"

# The late bad case moves one functional flop's data wire into the setup
# window before the next edge in the slow SDF. A flop of the converter's
# drift pipeline takes a new value with every hit of the clean run, which
# must fail on that flop alone.
LATE_FLOPS := u_converter.drift_q*

bist-final-late-bad:
	@work=$(CHECKS)/cases/bist_late; log=$$work/run.log; \
	$(call routed_sdf,bist-final-late-bad,slow,$$work,$(BIST_NETLIST)); \
	mv $$work/slow.sdf $$work/intact.sdf; \
	python3 tests/cases/bist_late_data.py $(BIST_NETLIST) $$work/intact.sdf $$work/slow.sdf '$(LATE_FLOPS)' \
	    $(BIST_PERIOD) > $$work/edit.log 2>&1 \
	    || { cat $$work/edit.log; echo "bist-final-late-bad: no SDF edited"; exit 1; }; \
	head -1 $$work/edit.log; \
	victim=$$(sed -n 's/^victim //p' $$work/edit.log); \
	if ( $(call bist_runs,bist-final,slow,3,$$work) ) > $$log 2>&1; then \
	    cat $$log; echo "bist-final-late-bad: the run passed with the data of $$victim late"; exit 1; \
	fi; \
	grep '^bist-final slow: \(clean\|fault\)[ ,]\|^bist-final: ' $$log; \
	grep -h '^other: ' $$work/slow.clean.checks.txt $$work/slow.fault.checks.txt > $$work/other.txt; \
	head -2 $$work/other.txt; \
	[ -s $$work/other.txt ] && ! grep -vF "on $$victim at " $$work/other.txt > /dev/null \
	    && grep -q '^bist-final slow: clean PASS' $$log \
	    && grep -q '^bist-final slow: fault on .* PASS$$' $$log \
	    && ! grep -q '^bist-final slow: [a-z]*: FAIL' $$log \
	    || { echo "bist-final-late-bad: the run failed, but not on the late data input of $$victim alone"; exit 1; }; \
	echo "bist-final-late-bad: the run failed on the late data input of $$victim, as it must"

# The watch's bad case swaps D and SCD in a copy of the watch of a fast clean
# run in which the watch placed messages on one pin. Those messages then fall
# on D of a flop fed by a lockup latch, which no accepted kind covers, and
# the verdict must fail on them alone.
bist-final-watch-bad:
	@work=$(CHECKS)/cases/bist_watch; run=$(BIST_FINAL)/fast.clean; mkdir -p $$work; \
	grep -q 'placed on one pin by the pin watch' $$run.checks.txt 2>/dev/null \
	    || { echo "bist-final-watch-bad: FAIL, $$run.checks.txt holds no message that the pin watch placed"; exit 1; }; \
	sed 's/ D$$/ @/; s/ SCD$$/ D/; s/ @$$/ SCD/' $$run.watch.txt > $$work/watch.txt; \
	if python3 scripts/bist_checks.py --name bist-final-watch-bad --run fast.clean --log $$run.log \
	    --report $$run.tchk.txt --sdf $(BIST_FINAL)/fast.sdf --pick $(SDF_PICK_fast) --scope $(SDF_SCOPE) \
	    --netlist $(BIST_NETLIST) --liberty $(CELL_TYP_LIB) --config $(SIGNOFF_CONF) --period $(BIST_PERIOD) \
	    --watch $$work/watch.txt --record $$work/checks.txt > $$work/run.log 2>&1; then \
	    cat $$work/run.log; echo "bist-final-watch-bad: the verdict passed with D and SCD swapped"; exit 1; \
	fi; \
	grep '^other: ' $$work/checks.txt | head -2; \
	placed=$$(sed -n 's/.*, \([0-9]*\) placed on one pin by the pin watch$$/\1/p' $$run.checks.txt); \
	swapped=$$(grep -c '^other: .*: D, limit ' $$work/checks.txt); \
	[ "$$swapped" = "$$placed" ] && [ "$$(grep -c '^other: ' $$work/checks.txt)" = "$$placed" ] \
	    || { echo "bist-final-watch-bad: the verdict failed, but not on the $$placed swapped messages alone"; exit 1; }; \
	echo "bist-final-watch-bad: the verdict failed on $$placed messages placed on D, as it must"
