# ---------------------------------------------------------------------------
# compact_eco_checks.mk    Mask list and spare use of the metal-only ECO
# ---------------------------------------------------------------------------

.PHONY: compact-eco-masks compact-eco-masks-bad compact-eco-spares compact-eco-spares-bad compact-eco-final-copy compact-eco-signoff \
        compact-spare-check compact-spare-check-bad

COMPACT_ECO_RESULTS  = $(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/spare_eco
COMPACT_BASE_GDS     = $(COMPACT_RESULTS)/6_final.gds
COMPACT_BASE_DEF     = $(COMPACT_RESULTS)/6_final.def
COMPACT_ECO_GDS      = $(COMPACT_ECO_RESULTS)/6_final.gds
COMPACT_ECO_DEF      = $(COMPACT_ECO_RESULTS)/6_final.def
COMPACT_ECO_CHECKS   = $(COMPACT_ECO)/checks
KIT_LAYERS           = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# ---------------------------------------------------------------------------
# Mask list
# ---------------------------------------------------------------------------

# The base's and the ECO's GDS layer by layer, each flattened and XORed.
# Every front-end and contact layer must be equal, and the metal and via
# layers that differ are the ECO's mask list.
compact-eco-masks:
	@[ -s $(COMPACT_BASE_GDS) ] && [ -s $(COMPACT_ECO_GDS) ] \
	    || { echo "compact-eco-masks: FAIL, no GDS of the base or the ECO"; exit 1; }
	@mkdir -p $(COMPACT_ECO_CHECKS)
	$(PYTHON_EXE) eco/mask_compare.py --base $(COMPACT_BASE_GDS) --changed $(COMPACT_ECO_GDS) \
	    --layers $(KIT_LAYERS) --report $(COMPACT_ECO_CHECKS)/masks.txt

# The bad case moves one inverter of the ECO's GDS one site east, so the
# comparison must fail on the front-end layers of that cell
compact-eco-masks-bad:
	@[ -s $(COMPACT_BASE_GDS) ] && [ -s $(COMPACT_ECO_GDS) ] \
	    || { echo "compact-eco-masks-bad: FAIL, no GDS of the base or the ECO"; exit 1; }
	@mkdir -p $(COMPACT_ECO_CHECKS)/cases
	@$(PYTHON_EXE) tests/cases/gds_cell_moved.py $(COMPACT_ECO_GDS) $(COMPACT_ECO_CHECKS)/cases/cell_moved.gds
	@log=$(COMPACT_ECO_CHECKS)/cases/masks_cell_moved.log; \
	if $(PYTHON_EXE) eco/mask_compare.py --base $(COMPACT_BASE_GDS) --changed $(COMPACT_ECO_CHECKS)/cases/cell_moved.gds \
	    --layers $(KIT_LAYERS) --report $(COMPACT_ECO_CHECKS)/cases/masks_cell_moved.txt > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-masks-bad: the comparison passed a moved cell"; exit 1; \
	fi; \
	grep "FAIL" $$log; \
	grep -q "^mask_compare: FAIL Activ is a front-end or contact layer and differs$$" $$log \
	    && grep -q "^mask_compare: FAIL GatPoly is a front-end or contact layer and differs$$" $$log \
	    && grep -q "^mask_compare: FAIL Cont is a front-end or contact layer and differs$$" $$log \
	    || { echo "compact-eco-masks-bad: the comparison failed, but not on the moved cell's layers"; exit 1; }; \
	rm -f $(COMPACT_ECO_CHECKS)/cases/cell_moved.gds; \
	echo "compact-eco-masks-bad: the comparison failed on the front-end layers of the moved cell, as it must"

# ---------------------------------------------------------------------------
# Spare use
# ---------------------------------------------------------------------------

# Spares whose pins left their tie nets, by type, and the cells of the base
# layers, which must all stand as in the base
compact-eco-spares:
	@[ -s $(COMPACT_BASE_DEF) ] && [ -s $(COMPACT_ECO_DEF) ] \
	    || { echo "compact-eco-spares: FAIL, no final DEF of the base or the ECO"; exit 1; }
	@mkdir -p $(COMPACT_ECO_CHECKS)
	python3 eco/spare_use.py --base $(COMPACT_BASE_DEF) --changed $(COMPACT_ECO_DEF) \
	    --report $(COMPACT_ECO_CHECKS)/spares.txt

# The bad case takes one more spare, moves a spare inverter one site and
# resizes a cell of the design in a copy of the ECO's DEF. The count must
# take the spare and fail on the moved and the resized cell alone.
compact-eco-spares-bad:
	@[ -s $(COMPACT_BASE_DEF) ] && [ -s $(COMPACT_ECO_DEF) ] \
	    || { echo "compact-eco-spares-bad: FAIL, no final DEF of the base or the ECO"; exit 1; }
	@mkdir -p $(COMPACT_ECO_CHECKS)/cases
	@python3 tests/cases/def_spare_faults.py $(COMPACT_ECO_DEF) $(COMPACT_ECO_CHECKS)/cases/spare_faults.def
	@log=$(COMPACT_ECO_CHECKS)/cases/spare_faults.log; \
	if python3 eco/spare_use.py --base $(COMPACT_BASE_DEF) --changed $(COMPACT_ECO_CHECKS)/cases/spare_faults.def \
	    --report $(COMPACT_ECO_CHECKS)/cases/spare_faults.txt > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-spares-bad: the count passed a moved and a resized cell"; exit 1; \
	fi; \
	grep "FAIL\|used spare_00_nand2" $$log; \
	grep -q "^spare_use: used spare_00_nand2 (sg13g2_nand2_1): .*A on " $$log \
	    && grep -q "^spare_use: FAIL 1 cells resized, such as " $$log \
	    && grep -q "^spare_use: FAIL 1 cells moved, such as spare_01_inv$$" $$log \
	    && grep -q "^spare_use: FAIL, 2 failures$$" $$log \
	    || { echo "compact-eco-spares-bad: the count failed, but not on the two faults alone"; exit 1; }; \
	echo "compact-eco-spares-bad: the count took the spare and failed on the moved and the resized cell, as it must"

# ---------------------------------------------------------------------------
# Sign-off steps
# ---------------------------------------------------------------------------

# The ECO's final layout, written by the flow as its spare_eco variant, is
# copied under the names of the flow's final stage into a folder of its own,
# so that the block's views and checks read it as they read the base and
# never share a folder with the base's.
COMPACT_ECO_WORK   = $(COMPACT_ECO)/flow
COMPACT_ECO_COPY   = $(COMPACT_ECO_WORK)/results/ihp-sg13g2/$(DESIGN)/base
COMPACT_ECO_FINAL  = $(COMPACT_ECO_COPY)/6_final.odb
COMPACT_ECO_FILES := odb def v sdc spef gds

ifneq ($(abspath $(COMPACT_ECO_WORK)),$(abspath $(BUILD)))
$(COMPACT_ECO_WORK)/sums/final.sum: $(SPARE_GDS) FORCE
	@for kind in $(COMPACT_ECO_FILES); do \
	    [ -s $(COMPACT_ECO_RESULTS)/6_final.$$kind ] || { echo "compact-eco-final: FAIL, no $(COMPACT_ECO_RESULTS)/6_final.$$kind; make compact-eco-route first"; exit 1; }; \
	done
	$(call content_sum,$(foreach kind,$(COMPACT_ECO_FILES),$(COMPACT_ECO_RESULTS)/6_final.$(kind)),)

$(COMPACT_ECO_FINAL): $(COMPACT_ECO_WORK)/sums/final.sum
	@mkdir -p $(COMPACT_ECO_COPY) $(COMPACT_ECO_WORK)/reports/ihp-sg13g2/$(DESIGN)/base $(COMPACT_ECO_WORK)/logs/ihp-sg13g2/$(DESIGN)/base
	for kind in $(COMPACT_ECO_FILES); do cp $(COMPACT_ECO_RESULTS)/6_final.$$kind $(COMPACT_ECO_COPY)/; done
	cp $(COMPACT_RESULTS)/*.sdc $(COMPACT_ECO_COPY)/
	cp $(COMPACT_ECO_RESULTS)/6_final.sdc $(COMPACT_ECO_COPY)/6_final.sdc
endif

compact-eco-final-copy: $(COMPACT_ECO_FINAL)

COMPACT_ECO_RUN          ?= $(RUN)_compact_eco
COMPACT_ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
COMPACT_ECO_KEEP = -o $(COMPACT_ECO_FINAL) -o $(COMPACT_ECO_COPY)/6_final.gds
COMPACT_ECO_AS_BLOCK = BUILD=$(COMPACT_ECO_WORK) FLOW_CONFIG=$(COMPACT_FLOW) THREADS=$(COMPACT_THREADS) \
                       RTL_FILES="$(COMPACT_ECO_RTL_FILES)" LAYOUT_INPUTS="$(COMPACT_INPUTS)" \
                       HANDOFF=$(COMPACT_ECO)/handoff CHECKS=$(COMPACT_ECO_CHECKS) SIGNOFF_DIR=$(COMPACT_ECO)/signoff \
                       SIGNOFF_CONF=$(COMPACT_ECO_CONFIG) SIGNOFF_NAME=compact-eco-signoff RUN=$(COMPACT_ECO_RUN) \
                       SIGNOFF_ARGS="$(COMPACT_ECO_SIGNOFF_ARGS)" \
                       BENCH_FILES="+incdir+$(COMPACT_ECO_SRC)/tests/cases $(addprefix $(COMPACT_ECO_SRC)/,$(BENCH_FILES))" \
                       SIGNOFF_KEEP="$(COMPACT_ECO_KEEP)" \
                       COMPACT_ECO_RESET_NETLIST=$(COMPACT_ECO_COPY)/6_final.v \
                       SIGNOFF_BEFORE="compact-eco-spares compact-eco-reset-x check-clock check-hold-buffers" \
                       SIGNOFF_AFTER="$(SIGNOFF_AFTER) compact-eco-masks compact-eco-masks-bad compact-eco-spares-bad compact-eco-reset-x-bad"

# The block's sign-off steps on the ECO's final layout. The mapping's bad
# case and the equivalence with its bad case follow in the top make, since
# the block's folders and flow settings of the steps' make would send their
# prerequisites into other layouts' rules (run R23).
compact-eco-signoff: $(COMPACT_ECO_FINAL) $(COMPACT_ECO_DESIGN)
	@$(MAKE) --no-print-directory signoff-block $(COMPACT_ECO_AS_BLOCK) $(COMPACT_ECO_KEEP)
	@failed=""; \
	for check in compact-eco-equivalence compact-eco-equivalence-bad compact-eco-map-bad; do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "compact-eco-signoff: failed:$$failed" | tee -a $(COMPACT_ECO)/signoff/steps.log; exit 1; fi; \
	echo "compact-eco-signoff: the equivalence and the mapping's bad case passed" | tee -a $(COMPACT_ECO)/signoff/steps.log

# One of the block's steps on the ECO's final layout, such as
# compact-eco-block-check-clock
compact-eco-block-%: $(COMPACT_ECO_FINAL) $(COMPACT_ECO_DESIGN)
	@$(MAKE) --no-print-directory $* $(COMPACT_ECO_AS_BLOCK) $(COMPACT_ECO_KEEP)

# ---------------------------------------------------------------------------
# Spares near the change
# ---------------------------------------------------------------------------

# Before the base is frozen, the change of release 1.4 is synthesized over
# the spare types with at most half of the spares of each type that lie
# within 150 um of each engine's drop net, so that those spares hold it
# twice over. The check runs on the base's final layout.
SPARE_CHECK = cd eco && python3 spare_check.py --lef $(abspath $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)) \
              --liberty $(CELL_SLOW_LIB) --netlist $(abspath $(COMPACT_RESULTS)/6_final.v)

compact-spare-check:
	@[ -s $(COMPACT_RESULTS)/6_final.v ] && [ -s $(COMPACT_BASE_DEF) ] || { echo "compact-spare-check: FAIL, no final base layout"; exit 1; }
	@mkdir -p $(COMPACT)/checks
	$(SPARE_CHECK) --def $(abspath $(COMPACT_BASE_DEF)) --report $(abspath $(COMPACT)/checks/spare_check.txt)

# The bad case moves every spare within 250 um of engine 0's mask registers
# 500 um north in a copy of the base's DEF, so the check must fail on
# engine 0 alone
compact-spare-check-bad:
	@[ -s $(COMPACT_RESULTS)/6_final.v ] && [ -s $(COMPACT_BASE_DEF) ] || { echo "compact-spare-check-bad: FAIL, no final base layout"; exit 1; }
	@mkdir -p $(COMPACT)/cases
	@python3 tests/cases/def_spares_far.py $(COMPACT_BASE_DEF) $(COMPACT)/cases/spares_far.def
	@log=$(COMPACT)/cases/spare_check.log; \
	if ( $(SPARE_CHECK) --def $(abspath $(COMPACT)/cases/spares_far.def) --report $(abspath $(COMPACT)/cases/spare_check.txt) ) > $$log 2>&1; then \
	    cat $$log; echo "compact-spare-check-bad: the check passed without spares near engine 0"; exit 1; \
	fi; \
	grep "^spare_check: " $$log; \
	grep -q "^spare_check: FAIL engine 0: no circuit of at most" $$log \
	    && ! grep -q "^spare_check: FAIL engine 1" $$log \
	    && grep -q "^spare_check: FAIL, 1 of 2 engines without room$$" $$log \
	    || { echo "compact-spare-check-bad: the check failed, but not on engine 0 alone"; exit 1; }; \
	rm -f $(COMPACT)/cases/spares_far.def; \
	echo "compact-spare-check-bad: the check failed on engine 0 without spares near its drop logic, as it must"
