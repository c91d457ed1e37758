# ---------------------------------------------------------------------------
# sim.mk    Command lines of the simulations
# ---------------------------------------------------------------------------

CHECK_THREADS ?= 4

# Four-state simulation, compiled and run at once. The kit's SRAM models take
# their functional form, and no cell model carries delays or timing checks.
SIM_RUN = poppy sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) -DFUNCTIONAL -nospecify

# Tops of a run, such as a testbench and a file of parameter settings beside it
SIM_TOPS = $(foreach top,$(1),--top $(top))

# Netlist of a saved layout
NETLIST_RUN = $(LAYOUT_EXE) -no_init -no_splash -threads $(CHECK_THREADS) -exit

# Netlist with routed delays: the kit's timing models, one thread a run
# since the runs of both corners go side by side. Timing checks are written to a
# report and never turn a value to X.
DELAY_SIM_RUN = poppy sim --seed 1 --threads 1 --build-threads 1

# $(1) min or max, $(2) instance, $(3) SDF, $(4) timing-check report
SIM_SDF = -sdf $(1):$(2)=$(3) -tchk_report $(4)

# The simulator leaves out the wires onto the annotated instance's own
# ports unless told, so an output such as scan_out would miss its last wire
SIM_SDF_PORTS = -sdf_port_wires

# The simulator's own summary lines of annotation and timing checks
SIM_DELAY_NOTES = grep -h '^\[sdf\]\|^\[tchk\]'
