# ---------------------------------------------------------------------------
# compact.mk    Compact derivative of release 1.1 at 65% utilization
# ---------------------------------------------------------------------------

.PHONY: compact-signoff compact-check-floorplan-bad compact-spares-bad compact-spare-chains-bad

COMPACT         := build/compact
COMPACT_CONFIG  := signoff/segment_fitter_compact.toml
COMPACT_FLOW    := compact/config.mk
COMPACT_WORK    := $(COMPACT)/flow
COMPACT_RESULTS := $(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/base
COMPACT_FINAL   := $(COMPACT_RESULTS)/6_final.odb
COMPACT_TARGETS := scripts/floorplan_compact.tcl
COMPACT_THREADS ?= 8

# The block's settings and scripts, the derivative's own and the grade's
# scripts that it shares, which its flow reads
COMPACT_INPUTS = flow/config.mk $(sort $(wildcard compact/*.tcl)) \
                 $(addprefix grade160/,post_floorplan.tcl macro_ties.tcl post_global_place.tcl read_registers.tcl port_buffers.tcl)

# The final DEF of 1.1, whose pin order compact/pins.tcl reads, joins the
# placement's sum, so that a new DEF redoes the placement. Its path is the
# one that compact/config.mk gives, taken relative to the project.
COMPACT_START_DEF := $(patsubst $(CURDIR)/%,%,$(abspath $(subst $$(WORK_HOME),$(COMPACT_WORK), \
                     $(shell sed -n 's/^export COMPACT_START_DEF *= *//p' $(COMPACT_FLOW)))))

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# The block's stages, rules and checks in the derivative's folders, with the
# patched RTL, the block's constraints and synthesis and the derivative's
# flow settings
COMPACT_RUN ?= $(RUN)_compact
COMPACT_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_AS_BLOCK = BUILD=$(COMPACT_WORK) FLOW_CONFIG=$(COMPACT_FLOW) THREADS=$(COMPACT_THREADS) \
                   RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_INPUTS="$(COMPACT_INPUTS)" \
                   PLACE_EXTRA="$(or $(COMPACT_START_DEF),$(error no COMPACT_START_DEF in $(COMPACT_FLOW)))" \
                   HANDOFF=$(COMPACT)/handoff CHECKS=$(COMPACT)/checks SIGNOFF_DIR=$(COMPACT)/signoff \
                   SIGNOFF_CONF=$(COMPACT_CONFIG) SIGNOFF_NAME=compact-signoff RUN=$(COMPACT_RUN) \
                   SIGNOFF_ARGS="$(COMPACT_SIGNOFF_ARGS)" \
                   BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
                   ECO_RESET_NETLIST=$(COMPACT_RESULTS)/6_final.v \
                   SIGNOFF_BEFORE="check-floorplan compact-spare-check compact-base-reset-x check-clock check-hold-buffers" \
                   SIGNOFF_AFTER="$(SIGNOFF_AFTER) broadcast-slack compact-spare-chains-bad compact-spare-check-bad" \
                   FLOORPLAN_TARGETS=$(COMPACT_TARGETS)

# The block's sign-off steps on the derivative's final layout. Its pins come
# in the order of the final layout of 1.1, which make signoff builds beside it.
compact-signoff: $(ECO_DESIGN) $(ECO_FINAL)
	@$(MAKE) --no-print-directory signoff-block $(COMPACT_AS_BLOCK)

# One of the block's steps on the derivative, such as compact-place
compact-%: $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory $* $(COMPACT_AS_BLOCK)

# ---------------------------------------------------------------------------
# Floorplan check of the derivative's regions
# ---------------------------------------------------------------------------

# The bad case moves engine 1's bank_b 100 um north in a copy of the placed
# layout. The bank then also covers placed cells, so the check must fail on
# the bank's region and on the cells in its halo, and on nothing else.
COMPACT_PLACED := $(COMPACT_RESULTS)/3_place.odb

compact-check-floorplan-bad:
	@[ -s $(COMPACT_PLACED) ] || { echo "compact-check-floorplan-bad: FAIL, no placed compact layout $(COMPACT_PLACED)"; exit 1; }
	@mkdir -p $(COMPACT)/cases
	@DB=$(COMPACT_PLACED) DEF=$(COMPACT)/cases/bank_out_of_region.def \
	    $(LAYOUT_RUN) tests/cases/bank_out_of_region.tcl > $(COMPACT)/cases/bank_out_of_region.log 2>&1 \
	    || { tail -5 $(COMPACT)/cases/bank_out_of_region.log; exit 1; }
	@log=$(COMPACT)/cases/check_floorplan.log; \
	if STAGE=placed DEF=$(COMPACT)/cases/bank_out_of_region.def CONFIG="flow/config.mk $(COMPACT_FLOW)" LEFS="$(LEFS)" \
	    FLOORPLAN_TARGETS=$(COMPACT_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "compact-check-floorplan-bad: the check passed a bank out of its region"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -q "FAIL  gen_engine\[1\]\.u_bank\.u_bank_b at .*, target (" $$log \
	    && grep -q "FAIL  macros at least two halos apart, and [1-9][0-9]* standard cells inside a halo" $$log \
	    && grep -q "^floorplan: FAIL, 2 findings$$" $$log \
	    || { echo "compact-check-floorplan-bad: the check failed, but not on the bank's region alone"; exit 1; }; \
	echo "compact-check-floorplan-bad: the check failed on engine 1's bank_b out of its region, as it must"

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Two bad cases of the spare checks. In a copy of the placed layout one tie
# cell takes the inputs of another and a spare NAND2 is left free to move,
# so the floorplan check must fail on both. In a copy of the final netlist
# the first spare flop is clocked from the clock tree, so the chain trace
# must fail on it.
COMPACT_FINAL_NETLIST := $(COMPACT_RESULTS)/6_final.v

compact-spares-bad:
	@[ -s $(COMPACT_PLACED) ] || { echo "compact-spares-bad: FAIL, no placed compact layout $(COMPACT_PLACED)"; exit 1; }
	@mkdir -p $(COMPACT)/cases
	@DB=$(COMPACT_PLACED) DEF=$(COMPACT)/cases/spare_faults.def \
	    $(LAYOUT_RUN) tests/cases/spare_faults.tcl > $(COMPACT)/cases/spare_faults.log 2>&1 \
	    || { tail -5 $(COMPACT)/cases/spare_faults.log; exit 1; }
	@log=$(COMPACT)/cases/check_floorplan_spares.log; \
	if STAGE=placed DEF=$(COMPACT)/cases/spare_faults.def CONFIG="flow/config.mk $(COMPACT_FLOW)" LEFS="$(LEFS)" \
	    FLOORPLAN_TARGETS=$(COMPACT_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "compact-spares-bad: the floorplan check passed an overloaded tie and a loose spare"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -q "FAIL  spare spare_00_nand2 is PLACED, not fixed in place" $$log \
	    && grep -q "FAIL  2 spare tie cells drive more than eight inputs or nothing" $$log \
	    && grep -q "^floorplan: FAIL, 2 findings$$" $$log \
	    || { echo "compact-spares-bad: the floorplan check failed, but not on the two spare faults alone"; exit 1; }
	@echo "compact-spares-bad: the floorplan check failed on the overloaded tie and the loose spare, as it must"

compact-spare-chains-bad:
	@[ -s $(COMPACT_FINAL_NETLIST) ] || { echo "compact-spare-chains-bad: FAIL, no final compact netlist"; exit 1; }
	@mkdir -p $(COMPACT)/cases
	@python3 tests/cases/spare_flop_clocked.py $(COMPACT_FINAL_NETLIST) $(COMPACT)/cases/spare_flop_clocked.v
	@log=$(COMPACT)/cases/scan_chains_spare.log; \
	if python3 scripts/scan_chains.py --liberty $(CELL_TYP_LIB) --netlist $(COMPACT)/cases/spare_flop_clocked.v \
	    --chains $(SCAN_CHAINS) --include $(COMPACT)/cases/spare_chains.svh --report $(COMPACT)/cases/spare_chains.txt > $$log 2>&1; then \
	    echo "compact-spare-chains-bad: the chain trace passed a clocked spare flop"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -q "^scan_chains: FAIL spare flop spare_00_dff has CLK from " $$log \
	    && grep -q "^scan_chains: FAIL, 1 failures$$" $$log \
	    || { echo "compact-spare-chains-bad: the chain trace failed, but not on the spare flop alone"; exit 1; }
	@echo "compact-spare-chains-bad: the chain trace failed on the clocked spare flop, as it must"
