# ---------------------------------------------------------------------------
# spare_eco.mk    Metal-only ECO of release 1.4 on the compact base
# ---------------------------------------------------------------------------

.PHONY: compact-eco-map compact-eco-map-bad compact-eco-route compact-eco-final compact-eco-equivalence compact-eco-equivalence-bad

# The ECO starts from the compact base's final layout and writes the flow's
# spare_eco variant beside it, in the base's work folder
SPARE_ECO        := $(COMPACT_ECO)/spare
SPARE_PATCH      := $(SPARE_ECO)/patch.txt
SPARE_RESULTS    := $(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/spare_eco
SPARE_LOGS       := $(COMPACT_WORK)/logs/ihp-sg13g2/$(DESIGN)/spare_eco
SPARE_REPORTS    := $(COMPACT_WORK)/reports/ihp-sg13g2/$(DESIGN)/spare_eco
SPARE_ROUTED     := $(SPARE_RESULTS)/6_1_fill.odb
SPARE_GDS        := $(SPARE_RESULTS)/6_final.gds
SPARE_THREADS    ?= 4
SPARE_FLOW        = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile FLOW_VARIANT=spare_eco \
                    DESIGN_CONFIG=$(abspath $(COMPACT_FLOW)) WORK_HOME=$(abspath $(COMPACT_WORK)) \
                    SYNTH_NETLIST_FILES=$(abspath $(COMPACT_WORK)/synth/$(DESIGN).v) NUM_CORES=$(SPARE_THREADS)

# ---------------------------------------------------------------------------
# Mapping
# ---------------------------------------------------------------------------

# The cut points in the base's final netlist and the new drop over the spare
# types, proved against the resynthesized patched RTL
SPARE_MAP = python3 eco/spare_map.py --lef $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
            --liberty $(CELL_SLOW_LIB)

$(SPARE_ECO)/sums/map.sum: $(COMPACT_FINAL) $(COMPACT_ECO_NETLIST) FORCE
	$(call content_sum,$(COMPACT_RESULTS)/6_final.v $(COMPACT_ECO_NETLIST) eco/spare_map.py eco/eco_netlist.py,)

$(SPARE_PATCH): $(SPARE_ECO)/sums/map.sum
	@mkdir -p $(@D)
	$(SPARE_MAP) --netlist $(COMPACT_RESULTS)/6_final.v --reference $(COMPACT_ECO_NETLIST) \
	    --patch $@.new --report $(SPARE_ECO)/map.txt 2>&1 | tee $(SPARE_ECO)/map.log
	@mv $@.new $@

compact-eco-map: $(SPARE_PATCH)
	@grep -v '^  ' $(SPARE_ECO)/map.log
	@cat $<

# The bad case takes the synthesis of release 1.1, which still drops from
# four hits, as the reference, so the proof must refute the registers
# behind the new drop
compact-eco-map-bad: $(COMPACT_FINAL) $(ECO_NETLIST)
	@mkdir -p $(SPARE_ECO)/cases
	@log=$(SPARE_ECO)/cases/map_old_reference.log; \
	if $(SPARE_MAP) --netlist $(COMPACT_RESULTS)/6_final.v --reference $(ECO_NETLIST) \
	    --patch $(SPARE_ECO)/cases/patch.txt --report $(SPARE_ECO)/cases/map.txt > $$log 2>&1; then \
	    grep -v '^spare-map:   ' $$log; echo "compact-eco-map-bad: the map was proved against the RTL of release 1.1"; exit 1; \
	fi; \
	grep -v '^spare-map:   ' $$log; \
	grep -q '^spare-map: FAIL, 18 register inputs differ from the resynthesized RTL' $$log \
	    || { echo "compact-eco-map-bad: the map failed, but not on the 18 registers behind the drop"; exit 1; }; \
	echo "compact-eco-map-bad: the proof refuted the registers behind the new drop, as it must"

# ---------------------------------------------------------------------------
# Binding and routing
# ---------------------------------------------------------------------------

# The spares bound and wired on the base's final database, written as the
# fill stage of the flow's spare_eco variant. With SPARE_HOLD=1 the changed
# nets are routed in a scratch session around the other nets' wiring, which
# is held, and spliced into the patched DEF; with SPARE_HOLD=0 the router
# routes them incrementally on the database and may move their neighbours.
SPARE_HOLD       ?= 1
SPARE_PIN_MARGIN ?= 0.2

# The changed nets stay below Metal4, so that only the nets that they
# replace change the upper masks
SPARE_TOP_LAYER  ?= Metal3
SPARE_LAYOUT_ENV  = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" LEFS="$(LEFS)"

$(SPARE_ECO)/sums/route.sum: $(SPARE_PATCH) FORCE
	$(call content_sum,$(SPARE_PATCH) $(COMPACT_FINAL) $(COMPACT_RESULTS)/6_final.sdc eco/spare_route.tcl eco/spare_hold.tcl \
	    eco/def_splice.py eco/spare_read.tcl tools/tools.mk,threads=$(SPARE_THREADS) hold=$(SPARE_HOLD) margin=$(SPARE_PIN_MARGIN) top=$(SPARE_TOP_LAYER))

$(SPARE_ROUTED): private THREADS = $(SPARE_THREADS)
$(SPARE_ROUTED): $(SPARE_ECO)/sums/route.sum
	@mkdir -p $(@D) $(SPARE_LOGS) $(SPARE_REPORTS)
	@rm -f $(SPARE_REPORTS)/released_nets.txt
	DB=$(COMPACT_FINAL) SDC=$(COMPACT_RESULTS)/6_final.sdc PATCH=$(SPARE_PATCH) OUTPUT=$@ REPORTS=$(SPARE_REPORTS) \
	    $(if $(filter 1,$(SPARE_HOLD)),HELD_DEF=$(SPARE_ECO)/patched.def) $(SPARE_LAYOUT_ENV) \
	    $(LAYOUT_RUN) eco/spare_route.tcl > $(SPARE_LOGS)/spare_route.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/spare_route.log; exit 1; }
ifeq ($(SPARE_HOLD),1)
	DEF=$(SPARE_ECO)/patched.def CHANGED=$(SPARE_REPORTS)/touched_nets.txt RELEASED=$(SPARE_REPORTS)/released_nets.txt \
	    PIN_MARGIN=$(SPARE_PIN_MARGIN) OUTPUT=$(SPARE_ECO)/held_route.def DRC_REPORT=$(SPARE_REPORTS)/spare_hold_drc.rpt \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(SPARE_TOP_LAYER) $(SPARE_LAYOUT_ENV) \
	    $(LAYOUT_RUN) eco/spare_hold.tcl > $(SPARE_LOGS)/spare_hold.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/spare_hold.log; exit 1; }
	cat $(SPARE_REPORTS)/touched_nets.txt $(SPARE_REPORTS)/released_nets.txt > $(SPARE_REPORTS)/changed_nets.txt
	python3 eco/def_splice.py --patched $(SPARE_ECO)/patched.def --routed $(SPARE_ECO)/held_route.def \
	    --changed $(SPARE_REPORTS)/changed_nets.txt --output $(SPARE_ECO)/spliced.def
	DEF=$(SPARE_ECO)/spliced.def SDC=$(COMPACT_RESULTS)/6_final.sdc OUTPUT=$@ ANTENNA_REPORT=$(SPARE_REPORTS)/spare_route_antennas.rpt \
	    $(SPARE_LAYOUT_ENV) $(LAYOUT_RUN) eco/spare_read.tcl > $(SPARE_LOGS)/spare_read.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/spare_read.log; exit 1; }
endif

# The flow's final report and GDS merge of the variant, with the pins on
# their drawing datatype as in the base's GDS
$(SPARE_ECO)/sums/final.sum: $(SPARE_ROUTED) FORCE
	$(call content_sum,$(SPARE_ROUTED) $(SPARE_ROUTED:.odb=.sdc) flow/gds_pins.py tools/tools.mk $(COMPACT_FLOW),threads=$(SPARE_THREADS))

$(SPARE_GDS): $(SPARE_ECO)/sums/final.sum
	cp $(SPARE_ROUTED:.odb=.sdc) $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_FLOW) do-6_report > $(SPARE_LOGS)/6_report_make.log 2>&1 || { tail -20 $(SPARE_LOGS)/6_report_make.log; exit 1; }
	$(SPARE_FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged > $(SPARE_LOGS)/6_gds_make.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/6_gds_make.log; exit 1; }
	klayout -b -r flow/gds_pins.py -rd input_gds=$(SPARE_RESULTS)/6_1_merged.gds -rd output_gds=$@ \
	    -rd pin_datatype=$(PIN_DATATYPE) -rd drawing_datatype=$(DRAWING_DATATYPE) > $(SPARE_LOGS)/6_gds_pins.log 2>&1

compact-eco-route: $(SPARE_GDS)
	@grep -h '^spare_route: \|^spare_hold: \|^spare_read: ' $(SPARE_LOGS)/spare_route.log \
	    $(if $(filter 1,$(SPARE_HOLD)),$(SPARE_LOGS)/spare_hold.log $(SPARE_LOGS)/spare_read.log)
	@grep -h 'Number of violations' $(SPARE_LOGS)/spare_$(if $(filter 1,$(SPARE_HOLD)),hold,route).log | tail -1

compact-eco-final: $(SPARE_GDS)
	@for kind in odb def v sdc spef gds; do \
	    [ -s $(SPARE_RESULTS)/6_final.$$kind ] || { echo "compact-eco-final: FAIL, no $(SPARE_RESULTS)/6_final.$$kind"; exit 1; }; \
	done
	@ls -l $(SPARE_RESULTS)/6_final.*

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The ECO's final netlist against the patched RTL of release 1.4, as make
# eco-equivalence proves the netlist of release 1.1. The scan outputs,
# which the RTL ties low, leave the netlist's port list.
SPARE_EQUIV := $(COMPACT_ECO)/equivalence

$(SPARE_EQUIV)/in/rtl.v: private BUILD = $(COMPACT_ECO)
$(SPARE_EQUIV)/in/rtl.v: private RTL_FILES = $(COMPACT_ECO_RTL_FILES)
$(SPARE_EQUIV)/in/rtl.v: $(COMPACT_ECO)/sums/synth.sum
	@mkdir -p $(@D)
	$(EQUIV_REF) > $(SPARE_EQUIV)/rtl.log 2>&1 || { tail $(SPARE_EQUIV)/rtl.log; exit 1; }

$(SPARE_EQUIV)/in/final.v: $(SPARE_GDS)
	@mkdir -p $(@D)
	sed -e '/^module $(DESIGN) (/,/);/{/^    scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	    $(SPARE_RESULTS)/6_final.v > $@
	grep -q '^ wire \[7:0\] scan_out;' $@

compact-eco-equivalence: private BUILD = $(COMPACT_ECO)
compact-eco-equivalence: $(SPARE_EQUIV)/in/rtl.v $(SPARE_EQUIV)/in/final.v
	$(call EQUIV_JOB,final)
	$(call EQUIV_COMMAND,final)

# The bad case puts the first moved load back onto its cut net in a copy of
# the netlist, so that one register of engine 0 reads the old drop again.
# With the registers free the checker then finds no relation between them
# and ends without a proof (exit 2) rather than with a difference, since the
# fault reaches no output within a cycle; either verdict fails the case.
compact-eco-equivalence-bad: private BUILD = $(COMPACT_ECO)
compact-eco-equivalence-bad: $(SPARE_EQUIV)/in/rtl.v $(SPARE_EQUIV)/in/final.v
	python3 tests/cases/spare_unbound.py $(SPARE_EQUIV)/in/final.v $(SPARE_PATCH) $(SPARE_EQUIV)/in/spare_unbound.v
	$(call EQUIV_JOB,spare_unbound)
	@if ( $(call EQUIV_COMMAND,spare_unbound) ); then \
	    echo "compact-eco-equivalence-bad: a netlist with the old drop passed"; exit 1; \
	fi; \
	grep -q "NOT-EQUIVALENT (exit 1)\|INCONCLUSIVE (exit 2): no-proof no relation between the registers was found" \
	    $(SPARE_EQUIV)/spare_unbound.out \
	    || { echo "compact-eco-equivalence-bad: the check failed, but on neither a difference nor the registers"; exit 1; }; \
	echo "compact-eco-equivalence-bad: the netlist with the old drop was not proved, as it must"
