# ---------------------------------------------------------------------------
# equivalence.mk    Command lines of the equivalence proof
# ---------------------------------------------------------------------------

# Equivalence of a layout netlist with the RTL. The checker refuses paths
# through symbolic links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below. Scan is held off and
# the scan outputs, which the RTL ties low, are taken off both sides.
EQUIV_DIR     = $(realpath $(BUILD))/equivalence
EQUIV_LIBS    = $(foreach lib,$(SLOW_LIBS),--lib $(lib))
EQUIV_REF     = gatesyn ref --top $(DESIGN) $(EQUIV_LIBS) --remove-port scan_out \
                --findings $(EQUIV_DIR)/in/rtl.findings -o $(EQUIV_DIR)/in/rtl.v $(abspath $(RTL_FILES))
EQUIV_JOB     = sed -e 's|@NETLIST@|in/$(1).v|' -e 's|@NAME@|$(1)|g' \
                -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
                tools/equivalence.yaml > $(EQUIV_DIR)/$(1).yaml
EQUIV_COMMAND = cd $(EQUIV_DIR) && eqcheck --config $(1).yaml > $(1).out 2>&1; status=$$?; \
                grep -h "Verdict" $(1).out | sed 's/.*Verdict: /equivalence $(1): /'; exit $$status

# Surviving mutants of the sign-off's draw against the RTL, both from the real
# reset with the macros compared at their pins. The checker reads word-level
# cells in the reference only, so each mutant copy is synthesized.
MUTANT_DIR     = $(EQUIV_DIR)/mutant_$(1)
MUTANT_SYNTH   = gatesyn tools/synth.tcl top=$(DESIGN) rtl="$(sort $(wildcard $(call MUTANT_DIR,$(1))/*.v))" \
                 sdc=constraints/flow.sdc sdc_dir=/opt/signoff \
                 tech_lef=$(TECH_LEF) cell_lef=$(CELL_LEF) cell_lib=$(CELL_SLOW_LIB) \
                 macro_libs="$(SRAM_SLOW_LIBS)" \
                 netlist=$(EQUIV_DIR)/in/mutant_$(1).full.v reports=$(call MUTANT_DIR,$(1))/reports threads=$(THREADS)
MUTANT_JOB     = sed -e 's|@NETLIST@|in/mutant_$(1).v|' -e 's|@NAME@|mutant_$(1)|g' \
                 -e "s|@LIBS@|$(foreach lib,$(SLOW_LIBS),'$(lib)',)|" -e 's|,\]|]|' -e 's|@THREADS@|$(THREADS)|' \
                 tools/equivalence_reset.yaml > $(EQUIV_DIR)/mutant_$(1).yaml
