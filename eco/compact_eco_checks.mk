# ---------------------------------------------------------------------------
# compact_eco_checks.mk    Mask list and spare use of the metal-only ECO
# ---------------------------------------------------------------------------

.PHONY: compact-eco-masks compact-eco-masks-bad compact-eco-spares compact-eco-spares-bad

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
