# ---------------------------------------------------------------------------
# lef_route.mk    Command line of the routed LEF read-back
# ---------------------------------------------------------------------------

# The read-back keeps a thread count of its own. THREADS stands in the
# content sums of the layout stages, so a change of it would redo them.
LEF_ROUTE_THREADS := 4
LEF_ROUTE_RUN      = $(LAYOUT_EXE) -no_init -no_splash -threads $(LEF_ROUTE_THREADS) -exit
