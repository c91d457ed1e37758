# ---------------------------------------------------------------------------
# grade.mk    Synthesis command line of the 160 MHz grade
# ---------------------------------------------------------------------------

# The block's synthesis of the patched RTL against the grade's constraints,
# through a hook that raises the effort of the one synthesis run
GRADE_SYNTH_COMMAND = gatesyn tools/synth_grade.tcl top=$(DESIGN) rtl="$(RTL_FILES)" \
                      sdc=$(SDC_DIR)/flow.sdc sdc_dir=/opt/signoff \
                      tech_lef=$(TECH_LEF) cell_lef=$(CELL_LEF) cell_lib=$(CELL_SLOW_LIB) \
                      macro_libs="$(SRAM_SLOW_LIBS)" \
                      netlist=$(NETLIST) reports=$(BUILD)/synth threads=$(THREADS) \
                      effort=$(GRADE_SYNTH_EFFORT)
