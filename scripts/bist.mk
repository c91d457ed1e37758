# ---------------------------------------------------------------------------
# bist.mk    Memory BIST with planted faults, on RTL and routed netlist
# ---------------------------------------------------------------------------

.PHONY: check-bist-fault check-bist-fault-bad bist-final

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
# check it reads the layout as it stands and never starts the flow.
BIST_FINAL     := $(CHECKS)/bist_final
BIST_NETLIST   ?= $(RESULTS)/6_final.v
BIST_CORNERS   := slow fast
BIST_SECONDS   := 1800
SDF_PICK_slow  := max
SDF_PICK_fast  := min
SDF_SCOPE      := $(FAULT_TOP).bench.dut
CELL_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
FINAL_FILES     = $(CELL_MODELS) $(SRAM_MODELS) $(BIST_NETLIST) $(BENCH_FILES)

bist-final:
	@mkdir -p $(BIST_FINAL)
	@for file in $(BIST_NETLIST) $(FINAL) $(VIEWS)/$(DESIGN)_views.sdc \
	    $(foreach corner,$(BIST_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef); do \
	    [ -s $$file ] || { echo "bist-final: FAIL, no $$file (make views writes the views)"; exit 1; }; \
	done
	@for corner in $(BIST_CORNERS); do \
	    DB=$(FINAL) SDC=$(VIEWS)/$(DESIGN)_views.sdc SPEF=$(VIEWS)/$(DESIGN)_$$corner.spef \
	        LIBERTY="$$(case $$corner in slow) echo $(LIBS_slow);; fast) echo $(LIBS_fast);; esac)" \
	        RC_FILE=$(RC_FILE) SDF=$(BIST_FINAL)/$$corner.sdf \
	        $(NETLIST_RUN) flow/write_sdf.tcl > $(BIST_FINAL)/$$corner.sdf.log 2>&1 \
	        || { tail -5 $(BIST_FINAL)/$$corner.sdf.log; echo "bist-final: FAIL, no $$corner SDF"; exit 1; }; \
	done
	@printf '%s\n' $(FINAL_FILES) > $(BIST_FINAL)/files.f
	@NAME=bist-final TOP=$(FAULT_TOP) FILES=$(BIST_FINAL)/files.f WORK=$(BIST_FINAL) \
	    CORNERS="$(BIST_CORNERS)" SECONDS=$(BIST_SECONDS) FAULT_MACRO=3 FAULT_BIT=5 FAULT_VALUE=0 \
	    NOTES="$(SIM_DELAY_NOTES)" \
	    $(foreach corner,$(BIST_CORNERS),SIMULATE_$(corner)="$(DELAY_SIM_RUN) $(call SIM_SDF,$(SDF_PICK_$(corner)),$(SDF_SCOPE),$(BIST_FINAL)/$(corner).sdf,$(BIST_FINAL)/$(corner).@RUN@.tchk.txt)") \
	    scripts/bist_final.sh
