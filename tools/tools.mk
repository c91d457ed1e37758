# ---------------------------------------------------------------------------
# tools.mk    Command lines of synthesis and layout
# ---------------------------------------------------------------------------

# Synthesis of NETLIST from RTL_FILES. The constraints source signoff's
# port-budget procedures, which the synthesis tool reads only from a folder
# named on its command line.
SYNTH_COMMAND = gatesyn tools/synth.tcl top=$(DESIGN) rtl="$(RTL_FILES)" \
                sdc=constraints/flow.sdc sdc_dir=/opt/signoff \
                tech_lef=$(TECH_LEF) cell_lef=$(CELL_LEF) cell_lib=$(CELL_SLOW_LIB) \
                macro_libs="$(SRAM_SLOW_LIBS)" \
                netlist=$(NETLIST) reports=$(BUILD)/synth threads=$(THREADS)

# Layout: OpenROAD's command line and Tcl, also as OPENROAD_EXE of the flow
LAYOUT_EXE   := $(shell command -v laypnr)
LAYOUT_RUN    = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit
