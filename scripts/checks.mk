# ---------------------------------------------------------------------------
# checks.mk    Own reset, scan, engine, latency and virus search checks
# ---------------------------------------------------------------------------

.PHONY: check-reset-x check-reset-x-bad check-scan-shift check-scan-shift-bad check-scan-shift-sdf \
        check-scan-shift-sdf-bad check-engines check-engines-bad check-unloaded-read-bad check-latency check-latency-bad \
        virus-search

CHECKS      := build/checks
SIM_SECONDS := 600
SRAM_MODELS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v) \
               $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------

# Every reset order that the interface allows, each on its own copy of the
# RTL top. The control outputs must be known from the end of each reset on,
# and each order must pass its checks of the state after it.
RESET_FILES = $(RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) tests/reset/reset_x_tb.sv

# $(1) file list, $(2) log
reset_x_sim = timeout $(SIM_SECONDS) $(SIM_RUN) -f $(1) --top reset_x_tb > $(2) 2>&1

check-reset-x:
	@mkdir -p $(CHECKS)/reset
	@printf '%s\n' $(RESET_FILES) > $(CHECKS)/reset/files.f
	@log=$(CHECKS)/reset/reset_x.log; status=0; \
	$(call reset_x_sim,$(CHECKS)/reset/files.f,$$log) || status=$$?; \
	grep -h '^reset_x:\|ERROR' $$log || true; \
	result=$$(sed -n 's/^reset_x: \([0-9]* control outputs, [0-9]* with X, [0-9]* of [0-9]* orders passed\),.*/\1/p' $$log); \
	[ $$status -ne 124 ] || result="timed out after $(SIM_SECONDS) s"; \
	if [ $$status -eq 0 ] && grep -q '^reset_x: [0-9]* control outputs, 0 with X, \([0-9]*\) of \1 orders passed,' $$log; then \
	    echo "check-reset-x: PASS, $$result"; \
	else \
	    echo "check-reset-x: FAIL, $${result:-no result} (exit $$status), see $$log"; exit 1; \
	fi

# The bad case must fail the reset check on seg_valid, and on nothing else
check-reset-x-bad:
	@mkdir -p $(CHECKS)/cases
	python3 tests/cases/seg_valid_no_reset.py rtl/segment_output.v $(CHECKS)/cases/segment_output.v
	@printf '%s\n' $(filter-out rtl/segment_output.v,$(RESET_FILES)) $(CHECKS)/cases/segment_output.v \
	    > $(CHECKS)/cases/reset_x_files.f
	@log=$(CHECKS)/cases/reset_x.log; \
	if $(call reset_x_sim,$(CHECKS)/cases/reset_x_files.f,$$log); then \
	    echo "check-reset-x-bad: the check passed a seg_valid without reset"; exit 1; \
	fi; \
	grep -h 'FAIL\|ERROR\|with X' $$log; \
	grep -q '^reset_x: seg_valid FAIL' $$log && grep -q '^reset_x: [0-9]* control outputs, 1 with X,' $$log \
	    && ! grep -q '^reset_x: order .* [1-9][0-9]* of [0-9]* state checks failed$$' $$log \
	    || { echo "check-reset-x-bad: the check failed, but not on seg_valid alone"; exit 1; }; \
	echo "check-reset-x-bad: the check failed on seg_valid, as it must"

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The check reads the layout as it stands and never starts the flow. It takes
# the layout's own netlist where that is as new as its database, and writes
# one from the database otherwise.
NETLIST_STAGE ?= place
SCAN_DB_place := $(PLACED)
SCAN_DB_final := $(FINAL)
SCAN_DB        = $(SCAN_DB_$(NETLIST_STAGE))
SCAN_WORK      = $(CHECKS)/scan_$(NETLIST_STAGE)
SCAN_CHAINS   := $(shell sed -n 's/^export SCAN_CHAINS *= *\([0-9]*\).*/\1/p' flow/config.mk)

SCAN_SHIFT = LIBERTY=$(CELL_TYP_LIB) SRAM_MODELS="$(SRAM_MODELS)" CHAINS=$(SCAN_CHAINS) \
             BENCH=tests/scan/scan_shift_tb.sv SIMULATE="$(SIM_RUN)" SECONDS=$(SIM_SECONDS) scripts/scan_shift.sh

# $(1) name for messages; leaves the netlist's path in the shell variable netlist
define scan_netlist
mkdir -p $(SCAN_WORK); \
[ -n "$(SCAN_DB)" ] || { echo "$(1): FAIL, NETLIST_STAGE=$(NETLIST_STAGE) is neither place nor final"; exit 1; }; \
[ -s $(SCAN_DB) ] || { echo "$(1): FAIL, no layout at $(SCAN_DB)"; exit 1; }; \
netlist=$(SCAN_DB:.odb=.v); \
if [ ! -s $$netlist ] || [ $$netlist -ot $(SCAN_DB) ]; then \
    netlist=$(SCAN_WORK)/$(notdir $(SCAN_DB:.odb=.v)); \
    DB=$(SCAN_DB) NETLIST=$$netlist $(NETLIST_RUN) flow/write_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 \
        || { tail -5 $(SCAN_WORK)/netlist.log; echo "$(1): FAIL, no netlist written from $(SCAN_DB)"; exit 1; }; \
fi; \
echo "scan_shift: netlist $$netlist"
endef

check-scan-shift:
	@$(call scan_netlist,check-scan-shift); \
	NAME=check-scan-shift NETLIST=$$netlist WORK=$(SCAN_WORK) $(SCAN_SHIFT)

# The bad case must fail the trace on its cut chain and the simulation on
# its clock gate
check-scan-shift-bad:
	@$(call scan_netlist,check-scan-shift-bad); \
	cases=$(CHECKS)/cases; mkdir -p $$cases; \
	python3 scripts/scan_chains.py --liberty $(CELL_TYP_LIB) --netlist $$netlist --chains $(SCAN_CHAINS) \
	    --include $$cases/scan_intact.svh --report $$cases/scan_intact.txt > $$cases/scan_intact.log 2>&1 \
	    || { tail -3 $$cases/scan_intact.log; echo "check-scan-shift-bad: the intact netlist fails the trace already"; exit 1; }; \
	python3 tests/cases/scan_faults.py $$netlist $$cases/scan_intact.txt $$cases/scan_faults.v; \
	log=$$cases/scan_faults.log; \
	if NAME=check-scan-shift NETLIST=$$cases/scan_faults.v WORK=$$cases/scan_faults $(SCAN_SHIFT) > $$log 2>&1; then \
	    echo "check-scan-shift-bad: the check passed a netlist with scan faults"; exit 1; \
	fi; \
	grep -h 'FAIL' $$log; \
	grep -q '^scan_chains: FAIL chains are unbalanced' $$log \
	    && grep -q '^scan_chains: FAIL [0-9]* scan flops are on no chain' $$log \
	    && grep -q 'scan_shift: chain [0-9]* FAIL' $$log \
	    || { echo "check-scan-shift-bad: the check failed, but not on both faults"; exit 1; }; \
	echo "check-scan-shift-bad: the check failed on the cut chain and the gated clock, as it must"

# ---------------------------------------------------------------------------
# Scan shift with routed delays
# ---------------------------------------------------------------------------

# The shift bench on the final netlist with the routed delays and timing
# checks of both sign-off corners, side by side, and a second top that
# times scan_out against the bench's strobe. The delays are those that
# bist-final takes. The SDF comes from the final layout, so the netlist is
# the final one whatever NETLIST_STAGE says.
SHIFT_SDF_WORK    := $(CHECKS)/scan_sdf
SHIFT_SDF_CORNERS := slow fast
SHIFT_SDF_SCOPE   := scan_shift_tb.dut
SHIFT_SDF_FILES    = $(CELL_MODELS) $(SRAM_MODELS) tests/scan/scan_shift_tb.sv tests/scan/scan_strobe.sv
PHYSICAL_CELLS    := sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp

# $(1) name, $(2) corners, $(3) work folder; the netlist is in the shell
# variable netlist
define shift_sdf
NAME=$(1) NETLIST=$$netlist WORK=$(3) LIBERTY=$(CELL_TYP_LIB) CHAINS=$(SCAN_CHAINS) \
    FILES="$(SHIFT_SDF_FILES)" MODELS="$(CELL_MODELS) $(SRAM_MODELS)" DEF=$(FINAL:.odb=.def) \
    PHYSICAL="$(PHYSICAL_CELLS)" SCOPE=$(SHIFT_SDF_SCOPE) CORNERS="$(2)" SECONDS=$(SIM_SECONDS) \
    $(foreach corner,$(2),SDF_$(corner)=$(3)/$(corner).sdf PICK_$(corner)=$(SDF_PICK_$(corner)) \
        SIMULATE_$(corner)="$(DELAY_SIM_RUN) $(SIM_SDF_PORTS) $(call SIM_SDF,$(SDF_PICK_$(corner)),$(SHIFT_SDF_SCOPE),$(3)/$(corner).sdf,$(3)/$(corner).tchk.txt)") \
    scripts/scan_shift_sdf.sh
endef

check-scan-shift-sdf check-scan-shift-sdf-bad: override NETLIST_STAGE = final

check-scan-shift-sdf:
	@$(call scan_netlist,check-scan-shift-sdf); \
	$(call routed_sdf,check-scan-shift-sdf,$(SHIFT_SDF_CORNERS),$(SHIFT_SDF_WORK)); \
	$(call shift_sdf,check-scan-shift-sdf,$(SHIFT_SDF_CORNERS),$(SHIFT_SDF_WORK))

# The bad case makes one scan flop's clock late in the fast SDF, so that a
# scan data change falls inside its hold window, and the wire to scan_out[3]
# 25 ns late, past the strobe. The run must fail on a timing check of that
# flop's scan input and on the strobe.
check-scan-shift-sdf-bad:
	@$(call scan_netlist,check-scan-shift-sdf-bad); \
	work=$(CHECKS)/cases/scan_sdf; \
	$(call routed_sdf,check-scan-shift-sdf-bad,fast,$(CHECKS)/cases/scan_sdf); \
	python3 scripts/scan_chains.py --liberty $(CELL_TYP_LIB) --netlist $$netlist --chains $(SCAN_CHAINS) \
	    --include $$work/intact.svh --report $$work/intact.txt > $$work/intact.log 2>&1 \
	    || { tail -3 $$work/intact.log; echo "check-scan-shift-sdf-bad: the intact netlist fails the trace already"; exit 1; }; \
	mv $$work/fast.sdf $$work/intact.sdf; \
	python3 tests/cases/scan_clock_delay.py $$netlist $$work/intact.txt $$work/intact.sdf $$work/fast.sdf \
	    > $$work/edit.log 2>&1 || { cat $$work/edit.log; echo "check-scan-shift-sdf-bad: no SDF edited"; exit 1; }; \
	head -1 $$work/edit.log; \
	python3 tests/cases/scan_out_late.py $$work/fast.sdf 'scan_out[3]' 25; \
	victim=$$(sed -n 's/^victim //p' $$work/edit.log); \
	log=$$work/run.log; \
	if ( $(call shift_sdf,check-scan-shift-sdf,fast,$(CHECKS)/cases/scan_sdf) ) > $$log 2>&1; then \
	    cat $$log; echo "check-scan-shift-sdf-bad: the run passed with the clock of $$victim late"; exit 1; \
	fi; \
	grep -F "$$victim" $$log | head -3; grep '^check-scan-shift-sdf: ' $$log; \
	grep -F "timing check \$$setup" $$log | grep -F "on $$victim: " | grep 'SCD of a chain flop' > /dev/null \
	    || { echo "check-scan-shift-sdf-bad: the run failed, but not on the scan input of $$victim"; exit 1; }; \
	grep -q 'scan_strobe: FAIL, [1-9][0-9]* of [0-9]* scan_out changes at or after the strobe' $$log \
	    || { echo "check-scan-shift-sdf-bad: the run failed, but not on the late scan_out[3]"; exit 1; }; \
	echo "check-scan-shift-sdf-bad: the run failed on the scan input of $$victim and on the late scan_out[3], as it must"

# ---------------------------------------------------------------------------
# Engine count
# ---------------------------------------------------------------------------

# The testbench at the engine counts that the specification allows besides
# the design's own. A second top sets the count in the design and in the
# testbench, whose own source stays the one that sign-off runs.
ENGINE_COUNTS := 1 3
ENGINE_RUNS   := +test=power_virus,+test=bank_fill,+test=random +seed=1,+test=random +seed=2,+test=random +seed=3,\
                 +test=ring,+test=ring_traffic +seed=1,+test=ring_traffic +seed=2,+test=bist,\
                 +test=resets +seed=1,+test=resets +seed=2,+test=edge
ENGINE_FILES   = $(RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) \
                 tb/fit_model.sv tb/fit_stimulus.sv tb/segment_fitter_tb.sv tests/engines/engine_count.sv
ENGINE_SIM     = $(SIM_RUN) $(call SIM_TOPS,segment_fitter_tb engine_count)

# $(1) work folder
engine_files = mkdir -p $(1) && printf '%s\n' $(ENGINE_FILES) > $(1)/files.f

check-engines:
	@$(call engine_files,$(CHECKS)/engines)
	@start=$$(date +%s); failed=""; \
	for count in $(ENGINE_COUNTS); do \
	    NAME=check-engines ENGINES=$$count RUNS='$(ENGINE_RUNS)' FILES=$(CHECKS)/engines/files.f \
	        WORK=$(CHECKS)/engines SIMULATE="$(ENGINE_SIM)" TIME_LIMIT=$(SIM_SECONDS) \
	        scripts/engine_runs.sh || failed="$$failed $$count"; \
	done; \
	counts=$$(echo $(ENGINE_COUNTS) | sed 's/ /, /g'); \
	if [ -n "$$failed" ]; then echo "check-engines: FAIL at ENGINES =$$failed of $$counts"; exit 1; fi; \
	echo "check-engines: PASS at ENGINES = $$counts in $$(( $$(date +%s) - start )) s"

# The bad case tells the testbench two engines of a design with three, and
# must fail on the BIST time and on the throughput
check-engines-bad:
	@$(call engine_files,$(CHECKS)/cases/engines)
	@log=$(CHECKS)/cases/engines/engine_runs.log; \
	if NAME=check-engines ENGINES=3 BENCH_ENGINES=2 RUNS='+test=bist,+test=power_virus' \
	    FILES=$(CHECKS)/cases/engines/files.f WORK=$(CHECKS)/cases/engines SIMULATE="$(ENGINE_SIM)" \
	    TIME_LIMIT=$(SIM_SECONDS) scripts/engine_runs.sh > $$log 2>&1; then \
	    cat $$log; echo "check-engines-bad: the check passed a testbench told two engines of three"; exit 1; \
	fi; \
	grep -h 'FAIL' $$log; \
	grep -q '^BENCH FAIL bist: .*BIST of 12 macros done [0-9]* core cycles after its start, above' $$log \
	    && grep -q '^BENCH FAIL power_virus: .*cycles per four-pass candidate, expected 64.00 with 2 engines' $$log \
	    || { echo "check-engines-bad: the check failed, but not on the BIST time and the throughput"; exit 1; }; \
	echo "check-engines-bad: the check failed on the BIST time and the throughput, as it must"

# ---------------------------------------------------------------------------
# Reads of unloaded table entries
# ---------------------------------------------------------------------------

# The bad case has the first phase of ring_traffic read r(t) bin 255 of the
# hit's multilayer, which no write of the run loads, so the run must stop on
# the testbench's own error for that read
UNLOADED_CASE := $(CHECKS)/cases/unloaded_read

check-unloaded-read-bad:
	@mkdir -p $(UNLOADED_CASE)/tb
	@sed 's/^\( *ring_read_model(ADDR_RT + 512 \* m + 2 \* \)bin\( + op % 2);\)$$/\1255\2/' tb/segment_fitter_tb.sv \
	    > $(UNLOADED_CASE)/tb/segment_fitter_tb.sv
	@[ $$(diff tb/segment_fitter_tb.sv $(UNLOADED_CASE)/tb/segment_fitter_tb.sv | grep -c '^>') -eq 1 ] \
	    || { echo "check-unloaded-read-bad: expected one read of the testbench to change"; exit 1; }
	@printf '%s\n' $(RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) tb/fit_model.sv tb/fit_stimulus.sv \
	    $(UNLOADED_CASE)/tb/segment_fitter_tb.sv > $(UNLOADED_CASE)/files.f
	@log=$(UNLOADED_CASE)/bench_runs.log; run=$(UNLOADED_CASE)/run.test=ring_traffic,seed=1.log; rm -f $$run; \
	if echo '+test=ring_traffic +seed=1' | NAME=check-unloaded-read TOP=segment_fitter_tb FILES=$(UNLOADED_CASE)/files.f \
	    WORK=$(UNLOADED_CASE) SIMULATE="$(SIM_RUN)" SECONDS=$(SIM_SECONDS) scripts/bench_runs.sh > $$log 2>&1; then \
	    cat $$log; echo "check-unloaded-read-bad: the run passed with a read of r(t) bin 255"; exit 1; \
	fi; \
	cat $$log; \
	grep '^BENCH FAIL ring_traffic: .*: bench: ring read of table entry [0-9a-f]*, which no write has loaded$$' $$run > $$log.found; \
	[ -s $$log.found ] && [ "$$(tail -n 1 $$run)" = "BENCH FAIL ring_traffic: 1 errors" ] \
	    || { echo "check-unloaded-read-bad: the run failed, but not on the read of an unloaded entry"; exit 1; }; \
	echo "check-unloaded-read-bad: the run stopped on the read of an unloaded entry, as it must"

# ---------------------------------------------------------------------------
# Queueing latency
# ---------------------------------------------------------------------------

# The two bench runs that hold seg_ready high and offer every hit group
# without gaps. Each measures every seed's latency and fails on one above the
# bound of its engine count.
LATENCY_FILES  = $(RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS) \
                 tb/fit_model.sv tb/fit_stimulus.sv tb/segment_fitter_tb.sv
LATENCY_RUNS  := +test=power_virus +test=bank_fill

# $(1) name for messages, $(2) work folder
LATENCY_BENCH = NAME=$(1) TOP=segment_fitter_tb FILES=$(2)/files.f WORK=$(2) SIMULATE="$(SIM_RUN)" \
                SECONDS=$(SIM_SECONDS) scripts/bench_runs.sh

check-latency:
	@mkdir -p $(CHECKS)/latency
	@printf '%s\n' $(LATENCY_FILES) > $(CHECKS)/latency/files.f
	@printf '%s\n' $(LATENCY_RUNS) | $(call LATENCY_BENCH,check-latency,$(CHECKS)/latency)
	@worst=""; \
	for run in $(patsubst +test=%,%,$(LATENCY_RUNS)); do \
	    log=$(CHECKS)/latency/run.test=$$run.log; \
	    grep -h '^FIGURE .*latency\|^latency bound' $$log; \
	    cycles=$$(sed -n 's/^FIGURE .*latency_worst_cycles //p' $$log); \
	    bound=$$(sed -n 's/^latency bound \([0-9]*\) cycles.*/\1/p' $$log); \
	    [ -n "$$cycles" ] && [ -n "$$bound" ] || { echo "check-latency: FAIL, no latency figure in $$log"; exit 1; }; \
	    worst="$$worst$${worst:+, }$$run $$cycles"; \
	done; \
	echo "check-latency: PASS, worst latency $$worst cycles, bound $$bound"

# The bad case lowers the bound below the worst latency of the power_virus
# run, which must then fail on the latency and on nothing else
check-latency-bad:
	@mkdir -p $(CHECKS)/cases/latency
	@printf '%s\n' $(LATENCY_FILES) > $(CHECKS)/cases/latency/files.f
	@log=$(CHECKS)/cases/latency/bench_runs.log; \
	run=$(CHECKS)/cases/latency/run.test=power_virus,latency_bound=8000.log; \
	if echo '+test=power_virus +latency_bound=8000' \
	    | $(call LATENCY_BENCH,check-latency,$(CHECKS)/cases/latency) > $$log 2>&1; then \
	    cat $$log; echo "check-latency-bad: the run passed with its worst latency above the bound"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^BENCH FAIL power_virus: .*cycles from seed acceptance to segment, above the bound of 8000$$' $$run \
	    && ! grep '^BENCH FAIL' $$run | grep -v 'above the bound of 8000$$\|: [0-9]* errors$$' | grep . > /dev/null \
	    || { echo "check-latency-bad: the run failed, but not on the latency alone"; exit 1; }; \
	echo "check-latency-bad: the run failed on a latency above 8000 cycles, as it must"

# ---------------------------------------------------------------------------
# Virus search
# ---------------------------------------------------------------------------

# A wider search than the power-virus run's own, for the highest share of
# hits that change side in a pass. It reports and checks nothing else.
VIRUS_FILES  := tb/fit_model.sv tb/fit_stimulus.sv tb/virus_search_tb.sv
VIRUS_STARTS ?= 24
VIRUS_STEPS  ?= 20000

virus-search:
	@mkdir -p $(CHECKS)/virus
	@printf '%s\n' $(VIRUS_FILES) > $(CHECKS)/virus/files.f
	@timeout $(SIM_SECONDS) $(SIM_RUN) -f $(CHECKS)/virus/files.f --top virus_search_tb \
	    +starts=$(VIRUS_STARTS) +steps=$(VIRUS_STEPS) > $(CHECKS)/virus/search.log 2>&1 \
	    || { tail -5 $(CHECKS)/virus/search.log; echo "virus-search: FAIL, the search did not finish"; exit 1; }
	@grep '^virus_search:' $(CHECKS)/virus/search.log
	@grep -q '^virus_search: [0-9]* starts' $(CHECKS)/virus/search.log \
	    || { echo "virus-search: FAIL, no summary line"; exit 1; }
