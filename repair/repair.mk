# ---------------------------------------------------------------------------
# repair.mk    Core-reset repair of the 1.4 line and of 1.5
# ---------------------------------------------------------------------------

.PHONY: repair-src lp-repair-src repair-core-reset lp-repair-core-reset repair-core-reset-bad \
        lp-repair-core-reset-bad repair-bench lp-repair-bench

REPAIR        := build/repair
REPAIR_CHECKS := $(REPAIR)/checks
LP_REPAIR     := build/lp_repair

# The directed case goes beside the drop floor's, and the bench patch on top
# of the locked ones. The 1.5 line takes the RTL repair after the power patch,
# whose clock gates hold the two registers.
REPAIR_CASES      := tests/cases/core_reset.svh
REPAIR_PATCHES    := $(COMPACT_ECO_PATCHES) repair/core_reset.patch repair/core_reset_tb.patch
LP_REPAIR_PATCHES := $(LP_PATCHES) repair/core_reset_lp.patch repair/core_reset_tb.patch

# $(1) name for messages, $(2) copy folder, $(3) patches
define repair_copy
$(call compact_eco_copy,$(1),$(2),$(3)); \
cp --parents $(REPAIR_CASES) $(2)/
endef

# ---------------------------------------------------------------------------
# Patched copies
# ---------------------------------------------------------------------------

# With ECO_SRC_READY=1 a make only checks a copy against its sum, as for
# the copies of 1.1 and 1.4, so that makes side by side never write it.
# $(1) name, $(2) folder, $(3) patches
ifeq ($(ECO_SRC_READY),1)
define repair_source
$(2)/sums/src.sum: FORCE
	$$(call content_sum_check,$$(COMPACT_ECO_INPUTS) $$(REPAIR_CASES) $(3),patches=$(3),$(1): FAIL$$(,) the patched copy in $(2)/src is missing or older than its sources; make $(1) first$$(,) since ECO_SRC_READY=1 makes no copy)

$(2)/design.json: $(2)/sums/src.sum
	@echo "$(1): FAIL, no design file $$@ of the patched copy; make $(1) first"; exit 1

$(1): $(2)/design.json
endef
else
define repair_source
$(2)/sums/src.sum: FORCE
	$$(call content_sum,$$(COMPACT_ECO_INPUTS) $$(REPAIR_CASES) $(3),patches=$(3))

$(2)/design.json: $(2)/sums/src.sum
	@rm -f $$@
	@$$(call repair_copy,$(1),$(2)/src,$(3))
	@python3 eco/design_paths.py $(2)/src > $$@.new
	@mv $$@.new $$@
	@echo "$(1): $(2)/src patched, design file $$@"

$(1): $(2)/design.json
endef
endif

$(eval $(call repair_source,repair-src,$(REPAIR),$(REPAIR_PATCHES)))
$(eval $(call repair_source,lp-repair-src,$(LP_REPAIR),$(LP_REPAIR_PATCHES)))

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

REPAIR_CASE_RUN := +test=core_reset +seed=1

# $(1) name, $(2) folder with design.json and src, $(3) plusargs source
define repair_bench
@$(call compact_eco_bench_files,$(2)/design.json,$(2)/bench,$(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))))
@$(3) | $(call COMPACT_ECO_BENCH,$(1),$(2)/design.json,$(2)/bench)
endef

repair-bench: $(REPAIR)/design.json
	$(call repair_bench,repair-bench,$(REPAIR),$(call compact_eco_design_list,$(REPAIR)/design.json,bench.plusargs))

lp-repair-bench: $(LP_REPAIR)/design.json
	$(call repair_bench,lp-repair-bench,$(LP_REPAIR),$(call compact_eco_design_list,$(LP_REPAIR)/design.json,bench.plusargs))

# The directed case alone, which the sign-off runs as the last phase of the
# reset runs
repair-core-reset: $(REPAIR)/design.json
	$(call repair_bench,repair-core-reset,$(REPAIR),echo '$(REPAIR_CASE_RUN)')
	@grep -h '^core reset answers: \|^core reset case: ' $(REPAIR)/bench/run.test=core_reset,seed=1.log

lp-repair-core-reset: $(LP_REPAIR)/design.json
	$(call repair_bench,lp-repair-core-reset,$(LP_REPAIR),echo '$(REPAIR_CASE_RUN)')
	@grep -h '^core reset answers: \|^core reset case: ' $(LP_REPAIR)/bench/run.test=core_reset,seed=1.log

# The bad cases make the copy with the bench patch but without the RTL
# repair, as released. The directed run must then fail on a read returned
# as performed with neither value and on both table words.
# $(1) name, $(2) case folder, $(3) patches without the repair
define repair_case_bad
@mkdir -p $(2)
@( $(call repair_copy,$(1),$(2)/src,$(3)) )
@python3 eco/design_paths.py $(2)/src > $(2)/design.json
@$(call compact_eco_bench_files,$(2)/design.json,$(2)/bench,$(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))))
@log=$(2)/bench_runs.log; run=$(2)/bench/run.test=core_reset,seed=1.log; \
if echo '$(REPAIR_CASE_RUN)' | $(call COMPACT_ECO_BENCH,$(1),$(2)/design.json,$(2)/bench) > $$log 2>&1; then \
    cat $$log; echo "$(1): the directed run passed on the RTL without the repair"; exit 1; \
fi; \
cat $$log; \
grep -h '^core reset answers: \|^core reset case: ' $$run; \
grep -q 'marked performed, expected 0123 or 0140 or the error flag' $$run \
    && grep -q 'read of 069a returned 0000, expected 1234' $$run \
    && grep -q 'read of 0242 returned 0000, expected 0abc' $$run \
    || { echo "$(1): the run failed, but not on the three defects"; exit 1; }; \
echo "$(1): the run failed on a read answered as performed with 0000 and on both table words, as it must"
endef

repair-core-reset-bad:
	$(call repair_case_bad,repair-core-reset-bad,$(REPAIR_CHECKS)/cases/core_reset,$(filter-out repair/core_reset.patch,$(REPAIR_PATCHES)))

lp-repair-core-reset-bad:
	$(call repair_case_bad,lp-repair-core-reset-bad,$(LP_REPAIR)/checks/cases/core_reset,$(filter-out repair/core_reset_lp.patch,$(LP_REPAIR_PATCHES)))

# ---------------------------------------------------------------------------
# BIST fault bench
# ---------------------------------------------------------------------------

# The fault bench on a copy, with the runs of its sign-off configuration
# $(1) name, $(2) folder with design.json and src, $(3) configuration
define repair_bist_fault
@mkdir -p $(2)/bist
@{ printf '%s\n' $(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))) tests/models/kit_cells.v $(SRAM_MODELS); \
   $(call compact_eco_design_list,$(2)/design.json,bench.inc) | sed -n 's/^./+incdir+&/p'; \
   printf '%s\n' $(addprefix $(2)/src/,$(BENCH_FILES)); } > $(2)/bist/files.f
@python3 -c 'import sys, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    print("\n".join(run for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[2] \
                    for run in bench["plusargs"]))' $(3) $(FAULT_TOP) > $(2)/bist/runs.txt
@$(call BENCH_RUNS,$(1),$(2)/bist) < $(2)/bist/runs.txt
endef

.PHONY: repair-bist-fault lp-repair-bist-fault

repair-bist-fault: $(REPAIR)/design.json
	$(call repair_bist_fault,repair-bist-fault,$(REPAIR),$(REPAIR_CONFIG))

lp-repair-bist-fault: $(LP_REPAIR)/design.json
	$(call repair_bist_fault,lp-repair-bist-fault,$(LP_REPAIR),$(LP_REPAIR_CONFIG))

# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------

# Both repaired designs are laid out anew on the outline and pins of the 1.4
# base, as 1.5 is: the 1.4 line with the compact base's settings, 1.5.1 with
# those of 1.5. The spare-cell ECO of 1.4 is not needed for either.
REPAIR_CONFIG      := signoff/segment_fitter_compact_repair.toml
REPAIR_FLOW        := repair/config.mk
REPAIR_WORK        := $(REPAIR)/flow
REPAIR_RESULTS     := $(REPAIR_WORK)/results/ihp-sg13g2/$(DESIGN)/base
REPAIR_FINAL       := $(REPAIR_RESULTS)/6_final.odb
REPAIR_THREADS     ?= 8
REPAIR_CHAIN_ENDS  := repair/reset_chain_ends.txt

LP_REPAIR_CONFIG     := signoff/segment_fitter_lp_repair.toml
LP_REPAIR_WORK       := $(LP_REPAIR)/flow
LP_REPAIR_RESULTS    := $(LP_REPAIR_WORK)/results/ihp-sg13g2/$(DESIGN)/base
LP_REPAIR_FINAL      := $(LP_REPAIR_RESULTS)/6_final.odb
LP_REPAIR_CHECKS     := $(LP_REPAIR)/checks
LP_REPAIR_CHAIN_ENDS := repair/reset_chain_ends_lp.txt

REPAIR_RUN    ?= $(RUN)_repair
LP_REPAIR_RUN ?= $(RUN)_lp_repair
REPAIR_SIGNOFF_ARGS    ?= $(SIGNOFF_ARGS)
LP_REPAIR_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

# $(1) folder, $(2) flow settings, $(3) work folder, $(4) configuration,
# $(5) name of the sign-off, $(6) run, $(7) sign-off arguments, $(8) reset check
repair_as_block = BUILD=$(3) FLOW_CONFIG=$(2) THREADS=$(REPAIR_THREADS) \
                  RTL_FILES="$(addprefix $(1)/src/,$(sort $(wildcard rtl/*.v)))" \
                  LAYOUT_INPUTS="$(LP_INPUTS) $(filter-out $(LP_FLOW),$(2))" \
                  HANDOFF=$(1)/handoff CHECKS=$(1)/checks SIGNOFF_DIR=$(1)/signoff \
                  SIGNOFF_CONF=$(4) SIGNOFF_NAME=$(5) RUN=$(6) SIGNOFF_ARGS="$(7)" \
                  BENCH_FILES="+incdir+$(1)/src/tests/cases $(addprefix $(1)/src/,$(BENCH_FILES))" \
                  SIGNOFF_BEFORE="check-floorplan $(8) check-clock check-hold-buffers" \
                  SIGNOFF_AFTER="$(SIGNOFF_AFTER) broadcast-slack" \
                  FLOORPLAN_TARGETS=$(COMPACT_TARGETS) \
                  FLOORPLAN_CONFIGS="flow/config.mk $(COMPACT_FLOW) $(LP_FLOW) $(filter-out $(LP_FLOW),$(2))"

REPAIR_AS_BLOCK    = $(call repair_as_block,$(REPAIR),$(REPAIR_FLOW),$(REPAIR_WORK),$(REPAIR_CONFIG),repair-signoff,$(REPAIR_RUN),$(REPAIR_SIGNOFF_ARGS),repair-reset-x)
LP_REPAIR_AS_BLOCK = $(call repair_as_block,$(LP_REPAIR),$(LP_FLOW),$(LP_REPAIR_WORK),$(LP_REPAIR_CONFIG),lp-repair-signoff,$(LP_REPAIR_RUN),$(LP_REPAIR_SIGNOFF_ARGS),lp-repair-reset-x)

.PHONY: repair-layout lp-repair-layout repair-signoff lp-repair-signoff repair-reset-x lp-repair-reset-x \
        repair-view-compare

repair-layout: $(REPAIR)/design.json compact-layout
	@$(MAKE) --no-print-directory final gds $(REPAIR_AS_BLOCK)

lp-repair-layout: $(LP_REPAIR)/design.json compact-layout
	@$(MAKE) --no-print-directory final gds $(LP_REPAIR_AS_BLOCK)

ifneq ($(abspath $(REPAIR_FINAL)),$(abspath $(FINAL)))
$(REPAIR_FINAL): repair-layout ;
endif
ifneq ($(abspath $(LP_REPAIR_FINAL)),$(abspath $(FINAL)))
$(LP_REPAIR_FINAL): lp-repair-layout ;
endif

repair-signoff: $(REPAIR)/design.json repair-layout
	@$(MAKE) --no-print-directory signoff-block $(REPAIR_AS_BLOCK)

lp-repair-signoff: $(LP_REPAIR)/design.json lp-repair-layout
	@$(MAKE) --no-print-directory signoff-block $(LP_REPAIR_AS_BLOCK)

# One of the block's steps on a repaired layout, such as repair-block-place
repair-block-%: $(REPAIR)/design.json FORCE
	@$(MAKE) --no-print-directory $* $(REPAIR_AS_BLOCK)

lp-repair-block-%: $(LP_REPAIR)/design.json FORCE
	@$(MAKE) --no-print-directory $* $(LP_REPAIR_AS_BLOCK)

# The four-state reset check of each final netlist, with its own table of
# chain-end registers
repair-reset-x: COMPACT_CHAIN_ENDS = $(REPAIR_CHAIN_ENDS)
repair-reset-x:
	@$(call compact_reset_x,repair-reset-x,$(REPAIR_RESULTS)/6_final.v,$(REPAIR_CHECKS)/reset)

lp-repair-reset-x: COMPACT_CHAIN_ENDS = $(LP_REPAIR_CHAIN_ENDS)
lp-repair-reset-x:
	@$(call compact_reset_x,lp-repair-reset-x,$(LP_REPAIR_RESULTS)/6_final.v,$(LP_REPAIR_CHECKS)/reset)

# The Liberty views of both repaired layouts against the 1.4 base's, arc by
# arc, from the hand-off folders that their sign-offs write
REPAIR_VIEW_CORNERS := slow fast

repair-view-compare:
	@status=0; \
	for corner in $(REPAIR_VIEW_CORNERS); do \
	    for level in $(REPAIR) $(LP_REPAIR); do \
	        python3 eco/liberty_compare.py --before $(COMPACT)/handoff/$(DESIGN)_$$corner.lib \
	            --after $$level/handoff/$(DESIGN)_$$corner.lib --name "$$(basename $$level) $$corner" || status=1; \
	    done; \
	done; \
	exit $$status

# ---------------------------------------------------------------------------
# Lockstep
# ---------------------------------------------------------------------------

# Release 1.5.1 against 1.4.1 in one simulation, as 1.5 runs against 1.4
LP_REPAIR_LOCKSTEP := $(LP_REPAIR)/lockstep

.PHONY: lp-repair-lockstep

$(LP_REPAIR_LOCKSTEP)/files.f: $(REPAIR)/design.json $(LP_REPAIR)/design.json tests/lockstep/rename_modules.py FORCE
	@rm -rf $(@D)/lp_rtl; mkdir -p $(@D)
	@python3 tests/lockstep/rename_modules.py --suffix _lp --output $(@D)/lp_rtl $(LP_REPAIR)/src/rtl/*.v
	@{ printf '%s\n' $(addprefix $(REPAIR)/src/,$(sort $(wildcard rtl/*.v))) $(@D)/lp_rtl/*.v tests/models/kit_cells.v \
	      $(SRAM_MODELS) $(REPAIR)/src/tb/fit_model.sv $(REPAIR)/src/tb/fit_stimulus.sv tests/lockstep/lockstep_tb.sv; } > $@

lp-repair-lockstep: $(LP_REPAIR_LOCKSTEP)/files.f
	@$(call lockstep_run,lp-repair-lockstep,$(LP_REPAIR_LOCKSTEP),$(LP_REPAIR_LOCKSTEP)/full.log,$(LOCKSTEP_CYCLES),$(LOCKSTEP_BIST_MASK),$(LOCKSTEP_SECONDS))

# ---------------------------------------------------------------------------
# Power at the typical and idle workloads
# ---------------------------------------------------------------------------

# Each release's windows come from the port waveform of the random run with
# seed 1 on its own repaired copy, since the repair patches the bench, and
# must equal the numbers that its two measurement configurations hold. A
# window passes as in make lp-power-windows.
REPAIR_PROBE_RUN := +test=random +seed=1

# $(1) name, $(2) folder with design.json and src, $(3) probe folder
define repair_power_probe
@$(call compact_eco_bench_files,$(2)/design.json,$(3),$(addprefix $(2)/src/,$(sort $(wildcard rtl/*.v))))
@echo tests/power/port_probe.sv >> $(3)/files.f
@timeout $(SIM_SECONDS) $(SIM_RUN) -f $(3)/files.f $(call SIM_TOPS,segment_fitter_tb port_probe) \
    $(REPAIR_PROBE_RUN) +probe_vcd=$(3)/random1.vcd > $(3)/random1.log 2>&1 \
    && grep -q '^BENCH PASS$$' $(3)/random1.log \
    || { tail -5 $(3)/random1.log; echo "$(1): FAIL, the random run on $(2) did not pass"; exit 1; }
@echo "$(1): $(2)"
@python3 scripts/power_windows.py $(3)/random1.vcd | tee $(3)/windows.txt
endef

# $(1) name, $(2) windows report, $(3) typical configuration, $(4) idle configuration
define repair_window_check
status=0; for entry in typical:traffic:$(3) idle:idle:$(4); do \
    workload=$${entry%%:*}; stretch=$${entry#*:}; stretch=$${stretch%%:*}; config=$${entry##*:}; \
    window=$$(python3 -c 'import sys, tomllib; power = tomllib.load(open(sys.argv[1], "rb"))["power"]; \
        print(power["from_ns"], power["to_ns"])' $$config); \
    line=$$(sed -n "s/^$$stretch: \([0-9.]*\) to \([0-9.]*\) ns.*/\1 \2/p" $(2)); \
    if awk -v window="$$window" -v line="$$line" 'BEGIN { split(window, a, " "); split(line, w, " "); \
        exit !(window != "" && line != "" && a[1] >= w[1] - 10 && a[1] <= w[1] + 1000 && a[2] <= w[2] + 10 && a[2] >= w[2] - 1000) }'; then \
        echo "$(1): $$config window $$window ns lies on the $$workload stretch $$line"; \
    else \
        echo "$(1): FAIL, $$config window $${window:-none} ns against the $$workload stretch $${line:-none}"; status=1; \
    fi; \
done; exit $$status
endef

REPAIR_PROBE    := $(REPAIR_CHECKS)/power_windows
LP_REPAIR_PROBE := $(LP_REPAIR_CHECKS)/power_windows

.PHONY: repair-power-windows repair-power-windows-bad repair-power

repair-power-windows: $(REPAIR)/design.json $(LP_REPAIR)/design.json
	$(call repair_power_probe,repair-power-windows,$(REPAIR),$(REPAIR_PROBE))
	$(call repair_power_probe,repair-power-windows,$(LP_REPAIR),$(LP_REPAIR_PROBE))
	@status=0; \
	( $(call repair_window_check,repair-power-windows,$(REPAIR_PROBE)/windows.txt,signoff/segment_fitter_compact_repair_typical.toml,signoff/segment_fitter_compact_repair_idle.toml) ) || status=1; \
	( $(call repair_window_check,repair-power-windows,$(LP_REPAIR_PROBE)/windows.txt,signoff/segment_fitter_lp_repair_typical.toml,signoff/segment_fitter_lp_repair_idle.toml) ) || status=1; \
	exit $$status

# The bad case moves the typical window of a copy of 1.5.1's configuration
# 2 us later, which the window check must refuse. The window script's own
# bad case is make lp-power-windows-bad.
REPAIR_WINDOW_CASES := $(LP_REPAIR_CHECKS)/cases/power_windows

repair-power-windows-bad: repair-power-windows
	@rm -rf $(REPAIR_WINDOW_CASES); mkdir -p $(REPAIR_WINDOW_CASES)
	@awk '$$1 == "from_ns" { $$3 = sprintf("%.1f", $$3 + 2000) } 1' signoff/segment_fitter_lp_repair_typical.toml \
	    > $(REPAIR_WINDOW_CASES)/late_typical.toml
	@log=$(REPAIR_WINDOW_CASES)/late_typical.log; late=$(REPAIR_WINDOW_CASES)/late_typical.toml; \
	if ( $(call repair_window_check,repair-power-windows,$(LP_REPAIR_PROBE)/windows.txt,$(REPAIR_WINDOW_CASES)/late_typical.toml,signoff/segment_fitter_lp_repair_idle.toml) ) > $$log 2>&1; then \
	    cat $$log; echo "repair-power-windows-bad: a typical window 2 us late was taken"; exit 1; \
	fi; \
	cat $$log; grep -q "^repair-power-windows: FAIL, $$late window [0-9.]* [0-9.]* ns against the typical stretch " $$log \
	    && [ $$(grep -c FAIL $$log) -eq 1 ] \
	    || { echo "repair-power-windows-bad: the check failed, but not on the late window alone"; exit 1; }; \
	echo "repair-power-windows-bad: the late typical window was refused, as it must"

# Each workload's power in a sign-off run of its own, two side by side with
# four cores each, then by unit and class. The virus figures are those of
# each release's own sign-off run, which make repair-signoff and make
# lp-repair-signoff leave.
REPAIR_POWER         := $(REPAIR)/power
REPAIR_POWER_JOBS    ?= 2
REPAIR_POWER_THREADS ?= 4
REPAIR_POWER_CONFIGS  = repair_typical:signoff/segment_fitter_compact_repair_typical.toml \
                        repair_idle:signoff/segment_fitter_compact_repair_idle.toml \
                        lp_repair_typical:signoff/segment_fitter_lp_repair_typical.toml \
                        lp_repair_idle:signoff/segment_fitter_lp_repair_idle.toml
REPAIR_POWER_RUNS     = repair_virus:$(REPAIR)/signoff/full lp_repair_virus:$(LP_REPAIR)/signoff/full \
                        $(foreach entry,$(REPAIR_POWER_CONFIGS),$(firstword $(subst :, ,$(entry))):$(REPAIR_POWER)/$(firstword $(subst :, ,$(entry))))

repair-power: $(REPAIR)/design.json $(LP_REPAIR)/design.json
	@mkdir -p $(REPAIR_POWER)
	@status=0; \
	printf '%s\n' $(REPAIR_POWER_CONFIGS) | xargs -P $(REPAIR_POWER_JOBS) -I{} sh -c 'name=$${1%%:*}; config=$${1#*:}; \
	    start=$$(date +%s); \
	    $(SIGNOFF_COMMAND) $$config -j $(REPAIR_POWER_THREADS) --only power --out $(REPAIR_POWER)/$$name > $(REPAIR_POWER)/$$name.log 2>&1; \
	    result=$$?; echo "repair-power: $$name, $$config, $$(( $$(date +%s) - start )) s, exit $$result" >> $(REPAIR_POWER)/$$name.log; \
	    exit $$result' _ {} || status=1; \
	for entry in $(REPAIR_POWER_CONFIGS); do \
	    name=$${entry%%:*}; grep -h '^PASS \|^FAIL \|^SIGNOFF \|^repair-power: ' $(REPAIR_POWER)/$$name.log; \
	done; \
	for entry in $(REPAIR_POWER_RUNS); do \
	    name=$${entry%%:*}; run=$${entry#*:}; \
	    python3 scripts/power_units.py $$run --label $$name --tsv $(REPAIR_POWER)/$$name.tsv \
	        > $(REPAIR_POWER)/$$name.txt 2>&1 || status=1; \
	    head -1 $(REPAIR_POWER)/$$name.txt; \
	done; exit $$status
