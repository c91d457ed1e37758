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
