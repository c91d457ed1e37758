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
