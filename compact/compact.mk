# ---------------------------------------------------------------------------
# compact.mk    Compact derivative of release 1.1 at 65% utilization
# ---------------------------------------------------------------------------

.PHONY: compact-signoff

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
                   HANDOFF=$(COMPACT)/handoff CHECKS=$(COMPACT)/checks SIGNOFF_DIR=$(COMPACT)/signoff \
                   SIGNOFF_CONF=$(COMPACT_CONFIG) SIGNOFF_NAME=compact-signoff RUN=$(COMPACT_RUN) \
                   SIGNOFF_ARGS="$(COMPACT_SIGNOFF_ARGS)" \
                   BENCH_FILES="$(addprefix $(ECO_SRC)/,$(BENCH_FILES))" \
                   ECO_RESET_NETLIST=$(COMPACT_RESULTS)/6_final.v \
                   SIGNOFF_BEFORE="check-floorplan eco-reset-x check-clock check-hold-buffers" \
                   FLOORPLAN_TARGETS=$(COMPACT_TARGETS)

# The block's sign-off steps on the derivative's final layout. Its pins come
# in the order of the final layout of 1.1, which make signoff builds beside it.
compact-signoff: $(ECO_DESIGN) $(ECO_FINAL)
	@$(MAKE) --no-print-directory signoff-block $(COMPACT_AS_BLOCK)

# One of the block's steps on the derivative, such as compact-place
compact-%: $(ECO_DESIGN) FORCE
	@$(MAKE) --no-print-directory $* $(COMPACT_AS_BLOCK)

