# ---------------------------------------------------------------------------
# bist.mk    Memory BIST with planted faults, on the RTL
# ---------------------------------------------------------------------------

.PHONY: check-bist-fault check-bist-fault-bad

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
