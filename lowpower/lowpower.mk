# ---------------------------------------------------------------------------
# lowpower.mk    Low-power revision of release 1.4
# ---------------------------------------------------------------------------

.PHONY: lp-src lp-src-ready-bad lp-bench lp-drop-floor lp-bist-fault lp-layout lp-signoff lp-reset-x \
        lp-power-windows lp-power-windows-bad lp-power lp-power-units-bad lp-gated-flops lp-gated-flops-bad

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

# The four-state reset check of the final netlist, with the revision's
# table of chain-end registers
lp-reset-x: COMPACT_CHAIN_ENDS = lowpower/reset_chain_ends.txt
lp-reset-x:
	@$(call compact_reset_x,lp-reset-x,$(LP_RESULTS)/6_final.v,$(LP_CHECKS)/reset)

# ---------------------------------------------------------------------------
# Power at three workloads
# ---------------------------------------------------------------------------

# The typical and idle windows come from the port waveform of the random
# run with seed 1, on the revision's RTL, and must equal the numbers that
# the measurement configurations hold
LP_PROBE := $(LP_CHECKS)/power_windows

lp-power-windows: $(LP_DESIGN)
	@$(call compact_eco_bench_files,$(LP_DESIGN),$(LP_PROBE),$(LP_RTL_FILES))
	@echo tests/power/port_probe.sv >> $(LP_PROBE)/files.f
	@timeout $(SIM_SECONDS) $(SIM_RUN) -f $(LP_PROBE)/files.f $(call SIM_TOPS,segment_fitter_tb port_probe) \
	    +test=random +seed=1 +probe_vcd=$(LP_PROBE)/random1.vcd > $(LP_PROBE)/random1.log 2>&1 \
	    && grep -q '^BENCH PASS$$' $(LP_PROBE)/random1.log \
	    || { tail -5 $(LP_PROBE)/random1.log; echo "lp-power-windows: FAIL, the random run did not pass"; exit 1; }
	@python3 scripts/power_windows.py $(LP_PROBE)/random1.vcd | tee $(LP_PROBE)/windows.txt
	@status=0; for workload in typical idle; do \
	    for config in signoff/segment_fitter_compact_$$workload.toml signoff/segment_fitter_lp_$$workload.toml; do \
	        python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
	            print(power["from_ns"], power["to_ns"])' $$config > $(LP_PROBE)/$$workload.window; \
	        read start stop < $(LP_PROBE)/$$workload.window; \
	        case $$workload in \
	            typical) line=$$(sed -n 's/^traffic: \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' $(LP_PROBE)/windows.txt);; \
	            idle)    line=$$(sed -n 's/^idle: \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p' $(LP_PROBE)/windows.txt);; \
	        esac; \
	        if awk -v a="$$start" -v b="$$stop" -v line="$$line" 'BEGIN { split(line, w, " "); \
	            exit !(line != "" && a >= w[1] - 10 && a <= w[1] + 1000 && b <= w[2] + 10 && b >= w[2] - 1000) }'; then \
	            echo "lp-power-windows: $$config window $$start to $$stop ns lies on the $$workload stretch $$line"; \
	        else \
	            echo "lp-power-windows: FAIL, $$config window $$start to $$stop ns against the $$workload stretch $${line:-none}"; status=1; \
	        fi; \
	    done; \
	done; exit $$status

# The bad case cuts the segment port out of the waveform, so the script
# must refuse it
lp-power-windows-bad: lp-power-windows
	@grep -v ' seg_valid \| seg_ready ' $(LP_PROBE)/random1.vcd > $(LP_PROBE)/no_seg.vcd
	@log=$(LP_PROBE)/no_seg.log; \
	if python3 scripts/power_windows.py $(LP_PROBE)/no_seg.vcd > $$log 2>&1; then \
	    cat $$log; echo "lp-power-windows-bad: a waveform without the segment port was read"; exit 1; \
	fi; \
	cat $$log; grep -q '^power_windows: FAIL, .* has no seg_ready, seg_valid$$' $$log \
	    || { echo "lp-power-windows-bad: the script failed, but not on the missing port"; exit 1; }; \
	echo "lp-power-windows-bad: the waveform without the segment port was refused, as it must"

# Each workload's power in a sign-off run of its own, for the 1.4 base and
# the revision, then by unit and class. Three runs go side by side.
LP_POWER := $(LP)/power
LP_POWER_CONFIGS = base14_virus:signoff/segment_fitter_compact.toml base14_typical:signoff/segment_fitter_compact_typical.toml \
                   base14_idle:signoff/segment_fitter_compact_idle.toml lp_virus:$(LP_CONFIG) \
                   lp_typical:signoff/segment_fitter_lp_typical.toml lp_idle:signoff/segment_fitter_lp_idle.toml

lp-power:
	@mkdir -p $(LP_POWER)
	@printf '%s\n' $(LP_POWER_CONFIGS) | xargs -P 3 -I{} sh -c 'name=$${1%%:*}; config=$${1#*:}; \
	    $(SIGNOFF_COMMAND) $$config --only power --out $(LP_POWER)/$$name > $(LP_POWER)/$$name.log 2>&1' _ {}
	@status=0; for entry in $(LP_POWER_CONFIGS); do \
	    name=$${entry%%:*}; \
	    python3 scripts/power_units.py $(LP_POWER)/$$name --label $$name --tsv $(LP_POWER)/$$name.tsv \
	        > $(LP_POWER)/$$name.txt 2>&1 || status=1; \
	    head -1 $(LP_POWER)/$$name.txt; \
	done; exit $$status

# The bad case drops the clock tree's rows from a copy of a run's
# instances, so the sum by unit must miss the run's power figure
lp-power-units-bad:
	@[ -s $(LP_POWER)/lp_virus/power/instances.tsv ] || { echo "lp-power-units-bad: FAIL, no power run in $(LP_POWER)/lp_virus; make lp-power first"; exit 1; }
	@rm -rf $(LP_POWER)/cases/short; mkdir -p $(LP_POWER)/cases/short/power
	@cp -r $(LP_POWER)/lp_virus/report.json $(LP_POWER)/lp_virus/activity $(LP_POWER)/cases/short/
	@grep -v '^clkbuf_' $(LP_POWER)/lp_virus/power/instances.tsv > $(LP_POWER)/cases/short/power/instances.tsv
	@log=$(LP_POWER)/cases/short.log; \
	if python3 scripts/power_units.py $(LP_POWER)/cases/short > $$log 2>&1; then \
	    cat $$log; echo "lp-power-units-bad: a run without its clock tree was summed"; exit 1; \
	fi; \
	cat $$log; grep -q '^power_units: FAIL, instances sum to [0-9.]* mW against power_mw [0-9.]*$$' $$log \
	    || { echo "lp-power-units-bad: the script failed, but not on the sum"; exit 1; }; \
	echo "lp-power-units-bad: the instances without the clock tree were refused, as it must"

# ---------------------------------------------------------------------------
# Gated flip-flops
# ---------------------------------------------------------------------------

# The clock gates ahead of each flip-flop of the final netlists of the 1.4
# base and the revision, with the gates of 1.4, which stop whole units,
# named apart
LP_UNIT_GATES := lowpower/unit_gates.txt

lp-gated-flops:
	@for netlist in $(COMPACT_RESULTS)/6_final.v $(LP_RESULTS)/6_final.v; do \
	    echo "lp-gated-flops: $$netlist"; \
	    python3 scripts/gated_flops.py $$netlist --unit-gates $(LP_UNIT_GATES) || exit 1; \
	done

# The bad case names a unit gate that the netlist does not hold
lp-gated-flops-bad:
	@mkdir -p $(LP_CHECKS)/cases
	@{ cat $(LP_UNIT_GATES); echo "u_solver.u_missing_gate.u_cell"; } > $(LP_CHECKS)/cases/unit_gates.txt
	@log=$(LP_CHECKS)/cases/gated_flops.log; \
	if python3 scripts/gated_flops.py $(LP_RESULTS)/6_final.v --unit-gates $(LP_CHECKS)/cases/unit_gates.txt > $$log 2>&1; then \
	    cat $$log; echo "lp-gated-flops-bad: a gate missing from the netlist was taken"; exit 1; \
	fi; \
	cat $$log; grep -q '^gated_flops: FAIL, unit gates not in the netlist: u_solver.u_missing_gate.u_cell$$' $$log \
	    || { echo "lp-gated-flops-bad: the script failed, but not on the missing gate"; exit 1; }; \
	echo "lp-gated-flops-bad: the missing unit gate was refused, as it must"
