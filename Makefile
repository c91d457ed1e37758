# ---------------------------------------------------------------------------
# Makefile    Synthesis, layout and hand-off views of segment_fitter
# ---------------------------------------------------------------------------

DESIGN     := segment_fitter
RTL_FILES  ?= $(sort $(wildcard rtl/*.v))
THREADS    ?= 8
FLOW_CONFIG ?= flow/config.mk

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      := $(foreach size,256x16 256x32 256x48 256x64,RM_IHPSG13_1P_$(size)_c2_bm_bist)

TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_TYP_LIB   := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_FAST_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_TYP_LIBS  := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
SRAM_FAST_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
SLOW_LIBS      := $(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
TYP_LIBS       := $(CELL_TYP_LIB) $(SRAM_TYP_LIBS)
FAST_LIBS      := $(CELL_FAST_LIB) $(SRAM_FAST_LIBS)
LIBS_slow      := $(SLOW_LIBS)
LIBS_typ       := $(TYP_LIBS)
LIBS_fast      := $(FAST_LIBS)
RC_FILE        := $(PLATFORM)/setRC.tcl
RCX_RULES      := $(PLATFORM)/rcx_patterns.rules
LEFS           := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

BUILD      := build/flow
SUMS       := $(BUILD)/sums
NETLIST    := $(BUILD)/synth/$(DESIGN).v
RESULTS    := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
LOGS       := $(BUILD)/logs/ihp-sg13g2/$(DESIGN)/base
REPORTS    := $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN  := $(RESULTS)/2_floorplan.odb
PLACED     := $(RESULTS)/3_place.odb
CTS_DB     := $(RESULTS)/4_cts.odb
GRT_DB     := $(RESULTS)/5_1_grt.odb
ROUTED     := $(RESULTS)/5_route.odb
ECO_DB     := $(RESULTS)/5_4_eco.odb
FINAL      := $(RESULTS)/6_final.odb
GDS        := $(RESULTS)/6_final.gds
VIEWS      := $(BUILD)/views
HANDOFF    := build/handoff
CORNERS    := slow typ fast
MODES      := func bist shift capture flow

include tools/tools.mk
include tools/lef_route.mk
include tools/sim.mk
include tools/equivalence.mk
include scripts/checks.mk
include scripts/bist.mk
include eco/eco.mk
include eco/compact_eco.mk
include grade160/grade.mk
include compact/compact.mk
include eco/compact_eco_reset.mk
include eco/spare_eco.mk
include eco/compact_eco_checks.mk
include lowpower/lowpower.mk
include tests/lockstep/lockstep.mk
include repair/repair.mk
include scripts/period_timing.mk

SHELL      := /bin/bash
, := ,
.SHELLFLAGS := -o pipefail -ec

.PHONY: all synth floorplan place cts grt route eco final gds handoff views ci flow-ci equivalence equivalence-bad \
        equivalence-mutants prove-mutants \
        check-constraints check-placed check-floorplan check-floorplan-bad \
        check-clock check-clock-bad check-hold-buffers check-hold-buffers-bad \
        report-place report-cts report-grt report-route report-final picture picture-final picture-units signoff signoff-block check-final-defs ir-map-bad worst-paths worst-paths-bad \
        check-lef check-lef-bad check-lef-route check-lef-route-bad check-views-timing check-views-timing-bad \
        clean-flow FORCE
all: place

# ---------------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------------

# A stage's sum file changes only when the content of its inputs changes, so
# a stage reruns on new content and never on a new time stamp alone. Each
# make writes the new sum to a file of its own, named by the shell's process,
# so that two makes that check an unchanged stage at once never remove each
# other's file. A changed stage must still be built by one make alone.
define content_sum
	@mkdir -p $(@D); new=$@.$$$$.new; \
	{ echo '$(2)'; sha256sum $(1); } > $$new || { rm -f $$new; exit 1; }; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# The check of a sum that an earlier make wrote, for makes beside others,
# which must not write it: $(3) message when it is missing or its inputs changed
define content_sum_check
	@{ echo '$(2)'; sha256sum $(1); } | cmp -s - $@ || { echo "$(3)"; exit 1; }
endef

# A grade or variant of the block names its own constraint folder and the
# files that its synthesis, its layout and its placement alone read besides
# the block's
SDC_DIR       ?= constraints
SYNTH_EXTRA   ?=
LAYOUT_INPUTS ?=
PLACE_EXTRA   ?=

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard $(SDC_DIR)/*.sdc) $(SYNTH_EXTRA)
FLOORPLAN_INPUTS = $(NETLIST) tools/tools.mk $(FLOW_CONFIG) flow/outline.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_taps.tcl $(wildcard $(SDC_DIR)/*.sdc) $(LAYOUT_INPUTS)
PLACE_INPUTS     = $(SUMS)/floorplan.sum tools/tools.mk $(FLOW_CONFIG) flow/scan_stitch.tcl flow/pins.tcl $(LAYOUT_INPUTS) \
                   $(PLACE_EXTRA)
CTS_INPUTS       = $(SUMS)/place.sum tools/tools.mk $(FLOW_CONFIG) flow/cts_prepare.tcl \
                   flow/scan_enable_tree.tcl flow/clock_trunk.tcl flow/cts_repair.tcl $(wildcard $(SDC_DIR)/*.sdc) $(LAYOUT_INPUTS)
GRT_INPUTS       = $(SUMS)/cts.sum tools/tools.mk $(FLOW_CONFIG) flow/route_setup.tcl $(LAYOUT_INPUTS)
ROUTE_INPUTS     = $(SUMS)/grt.sum tools/tools.mk $(FLOW_CONFIG) $(LAYOUT_INPUTS)
ECO_INPUTS       = $(SUMS)/route.sum tools/tools.mk $(FLOW_CONFIG) flow/eco.tcl $(LAYOUT_INPUTS)
FINAL_INPUTS     = $(SUMS)/eco.sum tools/tools.mk $(FLOW_CONFIG) $(LAYOUT_INPUTS)
GDS_INPUTS       = $(SUMS)/final.sum tools/tools.mk $(FLOW_CONFIG) flow/gds_pins.py $(LAYOUT_INPUTS)
VIEWS_INPUTS     = $(SUMS)/final.sum tools/tools.mk flow/abstract.tcl flow/timing_model.tcl flow/extract.tcl $(LAYOUT_INPUTS)

$(SUMS)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL: rtl/*.v is empty and RTL_FILES is unset"; exit 1; }
	$(call content_sum,$(SYNTH_INPUTS),top=$(DESIGN))

$(SUMS)/floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS),threads=$(THREADS))

$(SUMS)/place.sum: $(FLOORPLAN) FORCE
	$(call content_sum,$(PLACE_INPUTS),threads=$(THREADS))

$(SUMS)/cts.sum: $(PLACED) FORCE
	$(call content_sum,$(CTS_INPUTS),threads=$(THREADS))

$(SUMS)/grt.sum: $(CTS_DB) FORCE
	$(call content_sum,$(GRT_INPUTS),threads=$(THREADS))

$(SUMS)/route.sum: $(GRT_DB) FORCE
	$(call content_sum,$(ROUTE_INPUTS),threads=$(THREADS))

$(SUMS)/eco.sum: $(ROUTED) FORCE
	$(call content_sum,$(ECO_INPUTS),threads=$(THREADS))

$(SUMS)/final.sum: $(ECO_DB) FORCE
	$(call content_sum,$(FINAL_INPUTS),threads=$(THREADS))

$(SUMS)/gds.sum: $(FINAL) FORCE
	$(call content_sum,$(GDS_INPUTS),threads=$(THREADS))

$(SUMS)/views.sum: $(FINAL) FORCE
	$(call content_sum,$(VIEWS_INPUTS),threads=$(THREADS))

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) 2>&1 | tee $(BUILD)/synth/synth.log

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------

# The flow's stages run one after another, also where make signoff runs
# the layouts side by side
FLOW = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS)

floorplan: $(FLOORPLAN)
place: $(PLACED)

# The flow reads flow.sdc from a copy in its results folder, so the files
# that it sources go beside that copy
$(FLOORPLAN): $(SUMS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp $(SDC_DIR)/*.sdc $(RESULTS)/
	$(FLOW) do-yosys do-1_synth do-floorplan
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

$(PLACED): $(SUMS)/place.sum
	$(FLOW) do-place
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Clock tree and routing
# ---------------------------------------------------------------------------

cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTED)

$(CTS_DB): $(SUMS)/cts.sum
	$(FLOW) do-cts
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# Global routing stops on overflow, so detailed routing never starts on it
$(GRT_DB): $(SUMS)/grt.sum
	$(FLOW) do-5_1_grt
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

$(ROUTED): $(SUMS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$(RESULTS)/5_2_route.odb DEF=$(RESULTS)/5_2_route.def $(LAYOUT_RUN) flow/write_def.tcl
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# ---------------------------------------------------------------------------
# ECO and final
# ---------------------------------------------------------------------------

eco: $(ECO_DB)
final: $(FINAL)

# The ECO repairs what the routed layout still misses, in place. A grade
# may run the block's script through one of its own.
ECO_SCRIPT ?= flow/eco.tcl

$(ECO_DB): $(SUMS)/eco.sum
	DB=$(ROUTED) SDC=$(ROUTED:.odb=.sdc) OUTPUT=$@ REPORTS=$(REPORTS) \
	    SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) \
	    $(LAYOUT_RUN) $(ECO_SCRIPT) 2>&1 | tee $(LOGS)/5_4_eco.log
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# The flow's final report starts from the ECO's layout in place of its
# own fill stage, which adds no metal fill here
$(FINAL): $(SUMS)/final.sum
	cp $(ECO_DB) $(RESULTS)/6_1_fill.odb
	cp $(ECO_DB:.odb=.sdc) $(RESULTS)/6_1_fill.sdc
	$(FLOW) do-6_final.sdc do-6_report

# ---------------------------------------------------------------------------
# GDS and hand-off views
# ---------------------------------------------------------------------------

gds: $(GDS)
VIEW_FILES := $(VIEWS)/$(DESIGN).lef $(foreach corner,$(CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_$(corner).spef) \
              $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).sdc
views: $(VIEW_FILES) $(HANDOFF)/MANIFEST.txt
handoff: gds views

# The pin stage makes sure that every pin of the block is also drawn on its
# metal's drawing datatype, which DRC and LVS read. In this kit a metal's pin
# purpose is datatype 2 and its drawing datatype 0 (20 is its mask purpose).
PIN_DATATYPE     := 2
DRAWING_DATATYPE := 0

$(GDS): $(SUMS)/gds.sum
	$(FLOW) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	klayout -b -r flow/gds_pins.py -rd input_gds=$(RESULTS)/6_1_merged.gds -rd output_gds=$@ \
	    -rd pin_datatype=$(PIN_DATATYPE) -rd drawing_datatype=$(DRAWING_DATATYPE) 2>&1 | tee $(LOGS)/6_gds_pins.log

$(VIEWS)/$(DESIGN).v: $(SUMS)/views.sum
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.v $@

$(VIEWS)/$(DESIGN).sdc: $(SUMS)/views.sum
	@mkdir -p $(@D)
	cp $(RESULTS)/6_final.sdc $@

$(VIEWS)/$(DESIGN).lef: $(SUMS)/views.sum
	@mkdir -p $(@D)
	DB=$(FINAL) LEF=$@ $(LAYOUT_RUN) flow/abstract.tcl 2>&1 | tee $(VIEWS)/abstract.log

# OpenROAD extracts the hand-off parasitics from the final DEF. The layout
# tool's own extraction of R04 held 2% more wire capacitance and missed the
# sign-off's func setup slack by 0.103 ns in make check-views-timing.
$(VIEWS)/$(DESIGN)_nominal.spef: $(SUMS)/views.sum
	@mkdir -p $(@D)
	LEFS="$(LEFS)" DEF=$(FINAL:.odb=.def) RCX_RULES=$(RCX_RULES) SPEF=$@ \
	    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl 2>&1 | tee $(VIEWS)/extract.log

# Each corner's parasitics scale the extracted capacitance by that corner's
# spread, as sign-off does
SPREAD_slow := 1.12
SPREAD_typ  := 1
SPREAD_fast := 0.88

$(VIEWS)/$(DESIGN)_%.spef: $(VIEWS)/$(DESIGN)_nominal.spef
	sed '0,/^\*C_UNIT 1 PF/s//*C_UNIT $(SPREAD_$*) PF/' $< > $@
	grep -q '^\*C_UNIT $(SPREAD_$*) PF' $@

# Each corner's timing view is written in a session of its own, since a
# session with several corners gives the fast view the slow clock-to-output.
# The constraints lose the ports' driving cells, which the integrating level
# gives again.
$(VIEWS)/$(DESIGN)_views.sdc: $(SUMS)/views.sum
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $@

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/$(DESIGN)_views.sdc
	DB=$(FINAL) SDC=$(VIEWS)/$(DESIGN)_views.sdc SPEF=$< CORNER=$* LIBERTY="$(LIBS_$*)" \
	    LIB=$@ RC_FILE=$(RC_FILE) $(LAYOUT_RUN) flow/timing_model.tcl 2>&1 | tee $(VIEWS)/$(DESIGN)_$*.log

# ---------------------------------------------------------------------------
# Hand-off folder
# ---------------------------------------------------------------------------

# The views, the GDS and the constraints of every sign-off mode in one
# folder, with a manifest. The mode files source the mode-independent ones,
# which travel with them.
SIGNOFF_MODES := func bist shift capture
MODE_SDCS      = $(foreach mode,$(SIGNOFF_MODES),$(SDC_DIR)/$(mode).sdc)
SOURCED_SDCS   = $(SDC_DIR)/functional.sdc $(SDC_DIR)/test.sdc $(SDC_DIR)/environment.sdc

# $(1) file, $(2) corner or mode, $(3) producer
manifest_line = printf '%-30s %-22s %s\n' '$(1)' '$(2)' '$(3)'

$(HANDOFF)/MANIFEST.txt: $(VIEW_FILES) $(GDS) $(MODE_SDCS) $(SOURCED_SDCS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/constraints
	cp $(VIEW_FILES) $(HANDOFF)/
	cp $(GDS) $(HANDOFF)/$(DESIGN).gds
	cp $(MODE_SDCS) $(SOURCED_SDCS) $(HANDOFF)/constraints/
	@{ echo "Hand-off views of $(DESIGN), written by make views at commit $$(git rev-parse --short HEAD)"; \
	  echo "from the final layout $(FINAL:.odb=.def)"; echo; \
	  $(call manifest_line,File,Corner or mode,Produced by); \
	  $(call manifest_line,$(DESIGN).gds,all,GDS merge of the final layout with pins on the drawing datatype (make gds)); \
	  $(call manifest_line,$(DESIGN).lef,all,abstract of the final layout (flow/abstract.tcl)); \
	  $(call manifest_line,$(DESIGN).v,all,netlist of the final layout without physical cells); \
	  $(call manifest_line,$(DESIGN).sdc,all modes at once,layout constraints ($(SDC_DIR)/flow.sdc) as written by the final stage); \
	  $(foreach corner,$(CORNERS), \
	    $(call manifest_line,$(DESIGN)_$(corner).spef,$(corner),OpenROAD extraction of the final DEF (flow/extract.tcl)$(,) capacitance times $(SPREAD_$(corner))); \
	    $(call manifest_line,$(DESIGN)_$(corner).lib,$(corner),timing model of the final layout and that SPEF (flow/timing_model.tcl));) \
	  $(foreach mode,$(SIGNOFF_MODES), \
	    $(call manifest_line,constraints/$(mode).sdc,$(mode),sign-off constraints of the mode);) \
	  $(call manifest_line,constraints/functional.sdc,func and bist,clocks$(,) ports and crossings$(,) sourced by those modes); \
	  $(call manifest_line,constraints/test.sdc,shift and capture,test clock and ports$(,) sourced by those modes); \
	  $(call manifest_line,constraints/environment.sdc,every mode,drivers$(,) loads and derates$(,) sourced by the above); \
	  echo; \
	  echo "The mode constraints take their port budgets from the mean clock arrival, through"; \
	  echo "/opt/signoff/sdc.tcl of the sign-off installation, and need the parasitics read first."; \
	} > $@
	@cat $@

# ---------------------------------------------------------------------------
# Read-back of the hand-off views
# ---------------------------------------------------------------------------

VIEWS_CHECK := $(BUILD)/views_check

# The LEF abstract in OpenROAD with the kit's technology LEF, against the
# routed DEF
CHECK_LEF = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(filter-out $(TECH_LEF),$(LEFS))" DEF=$(FINAL:.odb=.def) \
            openroad -no_init -no_splash -threads 1 -exit scripts/check_lef.tcl

check-lef: views
	@mkdir -p $(VIEWS_CHECK)
	@log=$(VIEWS_CHECK)/check_lef.log; status=0; \
	LEF=$(HANDOFF)/$(DESIGN).lef $(CHECK_LEF) > $$log 2>&1 || status=$$?; \
	grep -h "^check_lef:" $$log || tail -20 $$log; \
	[ $$status -eq 0 ] && grep -q "^check_lef: PASS$$" $$log

# Each bad case must fail the LEF check on its own faults and on nothing
# else: a moved pin with an open layer, the 1.0 abstract, whose
# obstructions cover the pins, and a hole away from any pin
LEF_CASES := lef_faults lef_whole_layers lef_stray_hole

# $(1) case, $(2) its faults, $(3) patterns that its log must all hold
lef_bad_case = log=$(BUILD)/cases/$(1).log; \
	if LEF=$(BUILD)/cases/$(1).lef $(CHECK_LEF) > $$log 2>&1; then \
	    echo "check-lef-bad: the check passed a LEF with $(2)"; exit 1; \
	fi; \
	grep -h "^check_lef:" $$log || tail -20 $$log; \
	for pattern in $(3); do \
	    grep -q "$$pattern" $$log || { echo "check-lef-bad: the check failed, but not on $(2) ($$pattern)"; exit 1; }; \
	done; \
	echo "check-lef-bad: the check failed on $(2), as it must"

check-lef-bad: views
	@mkdir -p $(BUILD)/cases
	$(foreach case,$(LEF_CASES),python3 tests/cases/$(case).py $(HANDOFF)/$(DESIGN).lef $(BUILD)/cases/$(case).lef;)
	@$(call lef_bad_case,lef_faults,a moved pin and an open layer,\
	    "FAIL pins: 192 of 193" "^check_lef:   hit_valid at Metal3 W" "FAIL obstruction Metal3")
	@$(call lef_bad_case,lef_whole_layers,the obstructions of 1.0,\
	    "FAIL clearance: 0 of 201" "FAIL access: 0 of 191" "FAIL$(,) 2 of the checks above failed")
	@$(call lef_bad_case,lef_stray_hole,a hole away from any pin,\
	    "FAIL obstruction Metal3: 1 regions" "FAIL$(,) 1 of the checks above failed")

# The LEF abstract read back as the chip reads it. A scratch top of the
# kit's rows holds the block as a macro, buffers beside its west, east and
# south edges wired to pins there, and TopMetal2 straps tapped onto a VDD
# and a VSS pin. The layout tool routes it, and the script judges pin
# access, the nets, the taps and the router's violations.
LEF_ROUTE = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) DESIGN=$(DESIGN) TRACKS=flow/tracks.tcl \
            $(LEF_ROUTE_RUN) scripts/lef_route.tcl

check-lef-route: views
	@mkdir -p $(VIEWS_CHECK)
	@log=$(VIEWS_CHECK)/lef_route.log; status=0; \
	LEF=$(HANDOFF)/$(DESIGN).lef NETLIST=$(VIEWS_CHECK)/lef_route.v DRC_REPORT=$(VIEWS_CHECK)/lef_route_drc.rpt \
	    $(LEF_ROUTE) > $$log 2>&1 || status=$$?; \
	grep -h "^lef_route: \(PASS\|FAIL\|  \)" $$log || tail -20 $$log; \
	[ $$status -eq 0 ] && grep -q "^lef_route: PASS$$" $$log

# The routers at hand enter an edge pin under an obstruction of its own
# block without a fault, so the bad case, the 1.0 abstract, must fail the
# script's own access and tap checks, and nothing else
check-lef-route-bad: views
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/lef_whole_layers.py $(HANDOFF)/$(DESIGN).lef $(BUILD)/cases/lef_whole_layers.lef
	@log=$(BUILD)/cases/lef_route.log; \
	if LEF=$(BUILD)/cases/lef_whole_layers.lef NETLIST=$(BUILD)/cases/lef_route.v DRC_REPORT=$(BUILD)/cases/lef_route_drc.rpt \
	    $(LEF_ROUTE) > $$log 2>&1; then \
	    echo "check-lef-route-bad: the read-back passed the 1.0 abstract"; exit 1; \
	fi; \
	grep -h "^lef_route: \(PASS\|FAIL\)" $$log || tail -20 $$log; \
	grep -q "FAIL access: 0 of " $$log && grep -q "FAIL taps: .* VDD on an obstruction" $$log \
	    && grep -q "FAIL taps: .* VSS on an obstruction" $$log && grep -q "FAIL, 3 of the checks above failed" $$log \
	    || { echo "check-lef-route-bad: the read-back failed, but not on pin access and the taps"; exit 1; }; \
	echo "check-lef-route-bad: the 1.0 abstract failed on pin access and the taps, as it must"

# The final netlist with each corner's SPEF and each mode's SDC from the
# hand-off folder, one corner per OpenROAD session, against the worst slack
# of the sign-off run
VIEWS_JOBS ?= 4

# $(1) mode, $(2) corner, $(3) SPEF, $(4) log
views_timing = LEFS="$(LEFS)" LIBERTY="$(LIBS_$(2))" NETLIST=$(HANDOFF)/$(DESIGN).v DESIGN=$(DESIGN) \
               SPEF=$(3) SDC=$(HANDOFF)/constraints/$(1).sdc MODE=$(1) CORNER=$(2) \
               openroad -no_init -no_splash -threads 1 -exit scripts/views_timing.tcl > $(4) 2>&1

$(VIEWS_CHECK)/timing_%.log: $(HANDOFF)/MANIFEST.txt scripts/views_timing.tcl
	@mkdir -p $(@D)
	$(call views_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(HANDOFF)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef,$@) \
	    || { tail -20 $@; exit 1; }

VIEWS_TIMING_LOGS := $(foreach mode,$(SIGNOFF_MODES),$(foreach corner,slow fast,$(VIEWS_CHECK)/timing_$(mode)_$(corner).log))

check-views-timing: views
	$(MAKE) --no-print-directory $(SIGNOFF_KEEP) -j $(VIEWS_JOBS) $(VIEWS_TIMING_LOGS)
	python3 scripts/views_slack.py --report $(SIGNOFF_RUN)/report.json --modes "$(SIGNOFF_MODES)" $(VIEWS_TIMING_LOGS)

# The bad case drops the parasitics of the net into the worst setup
# endpoint, and must fail on that net
BAD_SPEF_NET := _049505_

check-views-timing-bad: views $(VIEWS_CHECK)/timing_func_fast.log
	@mkdir -p $(BUILD)/cases
	python3 tests/cases/spef_drop_net.py $(HANDOFF)/$(DESIGN)_slow.spef $(BUILD)/cases/dropped_net.spef $(BAD_SPEF_NET)
	$(call views_timing,func,slow,$(BUILD)/cases/dropped_net.spef,$(BUILD)/cases/views_timing.log)
	@log=$(BUILD)/cases/views_slack.log; \
	if python3 scripts/views_slack.py --name check-views-timing-bad --report $(SIGNOFF_RUN)/report.json \
	    --modes func $(BUILD)/cases/views_timing.log $(VIEWS_CHECK)/timing_func_fast.log > $$log 2>&1; then \
	    cat $$log; echo "check-views-timing-bad: the check passed a SPEF without $(BAD_SPEF_NET)"; exit 1; \
	fi; \
	cat $$log; grep -q "FAIL func     setup slow: .* 1 unannotated" $$log \
	    || { echo "check-views-timing-bad: the check failed, but not on the dropped net"; exit 1; }; \
	echo "check-views-timing-bad: the check failed on the dropped net, as it must"

# ---------------------------------------------------------------------------
# Stage reports
# ---------------------------------------------------------------------------

# Slack at both corners, area and utilization of a stage, with the
# parasitics that the stage has
STAGE_REPORT = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RC_FILE=$(RC_FILE) RCX_RULES=$(RCX_RULES) \
               $(LAYOUT_RUN) flow/stage_report.tcl

report-place: $(PLACED)
	STAGE=place DB=$< SDC=$(<:.odb=.sdc) PARASITICS=placement $(STAGE_REPORT) > $(REPORTS)/report_place.txt
	@grep "^stage" $(REPORTS)/report_place.txt

report-cts: $(CTS_DB)
	STAGE=cts DB=$< SDC=$(<:.odb=.sdc) PARASITICS=placement $(STAGE_REPORT) > $(REPORTS)/report_cts.txt
	@grep "^stage" $(REPORTS)/report_cts.txt

report-grt: $(GRT_DB)
	STAGE=grt DB=$< SDC=$(<:.odb=.sdc) PARASITICS=global_routing $(STAGE_REPORT) > $(REPORTS)/report_grt.txt
	@grep "^stage" $(REPORTS)/report_grt.txt
	@grep -h "GRT-9010\|GRT-9011" $(LOGS)/5_1_grt.log | tail -2

report-route: $(ROUTED)
	STAGE=route DB=$< SDC=$(<:.odb=.sdc) PARASITICS=extract $(STAGE_REPORT) > $(REPORTS)/report_route.txt
	@grep "^stage" $(REPORTS)/report_route.txt
	@echo "route: $$(grep -c '^violation type' $(REPORTS)/5_route_drc.rpt || true) violations left by the router"

report-final: $(FINAL) views
	STAGE=final DB=$< SDC=$(<:.odb=.sdc) PARASITICS=extracted SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef \
	    SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef $(STAGE_REPORT) > $(REPORTS)/report_final.txt
	@grep "^stage" $(REPORTS)/report_final.txt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# The README's test command: every landing check, with a pass count
ci:
	scripts/ci.sh

# CI: synthesis to placement, then constraints, legality and floorplan targets
flow-ci: check-constraints check-placed check-floorplan

check-constraints: $(PLACED)
	@for mode in $(MODES); do \
	    log=$(BUILD)/check_constraints_$$mode.log; \
	    DB=$(PLACED) SDC=$(SDC_DIR)/$$mode.sdc LIBERTY="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	        $(LAYOUT_RUN) flow/check_constraints.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    grep -h "^constraints:" $$log; \
	done

check-placed: $(PLACED)
	DB=$(PLACED) $(LAYOUT_RUN) flow/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

# The block's settings, then those of a grade's own flow settings; the
# block's targets unless a derivative names its own
FLOORPLAN_CONFIGS  = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))
FLOORPLAN_TARGETS ?= scripts/floorplan_block.tcl

check-floorplan: $(PLACED)
	STAGE=floorplan DEF=$(FLOORPLAN:.odb=.def) CONFIG="$(FLOORPLAN_CONFIGS)" LEFS="$(LEFS)" FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	STAGE=placed DEF=$(PLACED:.odb=.def) CONFIG="$(FLOORPLAN_CONFIGS)" LEFS="$(LEFS)" FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee -a $(BUILD)/check_floorplan.log

# The bad case must fail the floorplan check on engine 0's banks under two
# halos, on the cells in the halo and on the t0 table's pins, and on
# nothing else
check-floorplan-bad: $(PLACED)
	@mkdir -p $(BUILD)/cases
	DB=$(PLACED) DEF=$(BUILD)/cases/macro_in_halo.def \
	    $(LAYOUT_RUN) tests/cases/macro_in_halo.tcl > $(BUILD)/cases/macro_in_halo.log 2>&1
	@log=$(BUILD)/cases/check_floorplan.log; \
	if STAGE=placed DEF=$(BUILD)/cases/macro_in_halo.def CONFIG=flow/config.mk LEFS="$(LEFS)" FLOORPLAN_TARGETS=$(FLOORPLAN_TARGETS) \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -Eq '^floorplan: FAIL  gen_engine\\?\[0\\?\]\.u_bank\.u_bank_b\.gen_macro\.u_macro and gen_engine\\?\[0\\?\]\.u_bank\.u_bank_a\.gen_macro\.u_macro are [0-9.]+ um apart, under two halos$$' $$log \
	    && grep -Eq '^floorplan: FAIL  macros at least two halos apart, and [1-9][0-9]* standard cells inside a halo$$' $$log \
	    && grep -Eq '^floorplan: FAIL  u_converter\.u_t0_ml0\.gen_macro\.u_macro in the west column, .* pins facing north' $$log \
	    && grep -q '^floorplan: FAIL, 3 findings$$' $$log \
	    || { echo "check-floorplan-bad: the check failed, but not on the case's faults alone"; exit 1; }; \
	echo "check-floorplan-bad: the check failed on engine 0's banks under two halos, the cells in the halo and the t0 table's pins, as it must"

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# The placed netlist, with its scan chains stitched, against the RTL. The
# scan outputs leave the netlist's port list, as the RTL ties them low.
$(BUILD)/equivalence/in/rtl.v: $(SUMS)/synth.sum
	@mkdir -p $(@D)
	$(EQUIV_REF) > $(BUILD)/equivalence/rtl.log 2>&1 || { tail $(BUILD)/equivalence/rtl.log; exit 1; }

$(BUILD)/equivalence/in/placed.v: $(PLACED)
	@mkdir -p $(@D)
	DB=$(PLACED) NETLIST=$@.full $(LAYOUT_RUN) flow/write_netlist.tcl > $(BUILD)/equivalence/netlist.log 2>&1
	sed -e '/^module $(DESIGN) (/,/);/{/^    scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' $@.full > $@
	grep -q '^ wire \[7:0\] scan_out;' $@

equivalence: $(BUILD)/equivalence/in/rtl.v $(BUILD)/equivalence/in/placed.v
	$(call EQUIV_JOB,placed)
	$(call EQUIV_COMMAND,placed)

# The bad case must be found not equivalent
equivalence-bad: $(BUILD)/equivalence/in/rtl.v $(BUILD)/equivalence/in/placed.v
	tests/cases/swapped_gate.sh $(BUILD)/equivalence/in/placed.v $(BUILD)/equivalence/in/swapped_gate.v
	$(call EQUIV_JOB,swapped_gate)
	@if ( $(call EQUIV_COMMAND,swapped_gate) ); then \
	    echo "equivalence-bad: a netlist with a swapped gate passed"; exit 1; \
	fi; \
	grep -q "NOT-EQUIVALENT (exit 1)" $(BUILD)/equivalence/swapped_gate.out \
	    || { echo "equivalence-bad: the check failed, but gave no difference"; exit 1; }; \
	echo "equivalence-bad: the swapped gate was found, as it must"

# Mutants of fit_engine that the sign-off's draw leaves alive, each proved
# against the RTL from the reset
ENGINE_MUTANTS := 24 96 109

.SECONDARY: $(foreach n,$(ENGINE_MUTANTS),$(BUILD)/equivalence/in/mutant_$(n).v $(BUILD)/equivalence/mutant_$(n)/fit_engine.v)

$(BUILD)/equivalence/mutant_%/fit_engine.v: tests/cases/engine_mutant.py $(RTL_FILES)
	python3 tests/cases/engine_mutant.py $* rtl $(@D)

$(BUILD)/equivalence/in/mutant_%.v: $(BUILD)/equivalence/mutant_%/fit_engine.v
	@mkdir -p $(@D)
	$(call MUTANT_SYNTH,$*) > $(BUILD)/equivalence/mutant_$*.synth.log 2>&1 \
	    || { tail $(BUILD)/equivalence/mutant_$*.synth.log; exit 1; }
	sed -e '/^module $(DESIGN)(/,/);/s/, scan_out);/);/' -e 's/^  output \[7:0\] scan_out;/  wire [7:0] scan_out;/' $(@:.v=.full.v) > $@
	grep -q '^  wire \[7:0\] scan_out;' $@

equivalence-mutant-%: $(BUILD)/equivalence/in/rtl.v $(BUILD)/equivalence/in/mutant_%.v
	$(call MUTANT_JOB,$*)
	$(call EQUIV_COMMAND,mutant_$*)

equivalence-mutants: $(foreach n,$(ENGINE_MUTANTS),equivalence-mutant-$(n))

# Invariant proofs of the same mutants by k-induction, with their bad cases
FORMAL_JOBS ?= 2

prove-mutants:
	OUT=build/formal JOBS=$(FORMAL_JOBS) scripts/prove_mutants.sh

# ---------------------------------------------------------------------------
# Clock tree and hold buffer checks
# ---------------------------------------------------------------------------

CLOCK_REPORT = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RC_FILE=$(RC_FILE) \
               $(LAYOUT_RUN) scripts/clock_report.tcl

# Insertion and skew of clk_core, clk_ring and test_clk on the routed
# layout, with each corner's extracted parasitics
check-clock: $(FINAL) views
	DB=$(FINAL) SDC=$(FINAL:.odb=.sdc) SPEF_SLOW=$(VIEWS)/$(DESIGN)_slow.spef SPEF_FAST=$(VIEWS)/$(DESIGN)_fast.spef \
	    $(CLOCK_REPORT) 2>&1 | tee $(REPORTS)/clock_report.log | grep "^clock:"

# The bad case must fail the clock check on both insertion and skew
check-clock-bad: $(CTS_DB)
	@mkdir -p $(BUILD)/cases
	DB=$(CTS_DB) OUTPUT=$(BUILD)/cases/late_macro_clock.odb \
	    $(LAYOUT_RUN) tests/cases/late_macro_clock.tcl > $(BUILD)/cases/late_macro_clock.log 2>&1
	@log=$(BUILD)/cases/clock_report.log; \
	if DB=$(BUILD)/cases/late_macro_clock.odb SDC=$(CTS_DB:.odb=.sdc) $(CLOCK_REPORT) > $$log 2>&1; then \
	    echo "check-clock-bad: the check passed a late macro clock"; exit 1; \
	fi; \
	grep -h "^clock:" $$log; \
	grep -q "FAIL slow: insertion" $$log && grep -q "FAIL slow: skew" $$log \
	    || { echo "check-clock-bad: the check failed, but not on insertion and skew"; exit 1; }; \
	echo "check-clock-bad: the check failed on insertion and skew, as it must"

# The bad case feeds the ring's clock mux with test_clk from the port, past
# the buffers that balance it, and must fail the skew of test_clk alone
.PHONY: check-clock-ring-bad
check-clock-ring-bad: $(CTS_DB)
	@mkdir -p $(BUILD)/cases
	DB=$(CTS_DB) OUTPUT=$(BUILD)/cases/unbalanced_test_clock.odb \
	    $(LAYOUT_RUN) tests/cases/unbalanced_test_clock.tcl > $(BUILD)/cases/unbalanced_test_clock.log 2>&1
	@log=$(BUILD)/cases/clock_report_ring.log; \
	if DB=$(BUILD)/cases/unbalanced_test_clock.odb SDC=$(CTS_DB:.odb=.sdc) $(CLOCK_REPORT) > $$log 2>&1; then \
	    echo "check-clock-ring-bad: the check passed a test_clk without its balance"; exit 1; \
	fi; \
	grep -h "^clock:" $$log; \
	findings=$$(grep -c "^clock: FAIL [^,]" $$log || true); \
	skews=$$(grep -c "^clock: FAIL test_clk \(slow\|fast\): skew" $$log || true); \
	grep -q "^clock: FAIL test_clk slow: skew" $$log && [ "$$findings" = "$$skews" ] \
	    || { echo "check-clock-ring-bad: the check failed, but not on the skew of test_clk alone"; exit 1; }; \
	echo "check-clock-ring-bad: the check failed on the skew of test_clk alone, as it must"

check-hold-buffers: $(FINAL)
	DB=$(FINAL) $(LAYOUT_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(REPORTS)/hold_buffers.log | grep "^hold_buffers:"

# The bad case must fail the hold buffer check on its share of the area
check-hold-buffers-bad: $(FINAL)
	@mkdir -p $(BUILD)/cases
	DB=$(FINAL) OUTPUT=$(BUILD)/cases/hold_padding.odb \
	    $(LAYOUT_RUN) tests/cases/hold_padding.tcl > $(BUILD)/cases/hold_padding.log 2>&1
	@log=$(BUILD)/cases/hold_buffers.log; \
	if DB=$(BUILD)/cases/hold_padding.odb $(LAYOUT_RUN) scripts/hold_buffers.tcl > $$log 2>&1; then \
	    echo "check-hold-buffers-bad: the check passed a padded layout"; exit 1; \
	fi; \
	grep -h "^hold_buffers:" $$log; \
	grep -q "FAIL, .* limit 8.0 %" $$log \
	    || { echo "check-hold-buffers-bad: the check failed, but not on the share"; exit 1; }; \
	echo "check-hold-buffers-bad: the check failed on the share, as it must"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off of a final layout, the own checks of the layout and
# the drop maps at the power-virus and BIST workloads. Every step runs, and
# the target fails at the end if any of them failed. SIGNOFF_ARGS=--record
# renews runs/signoff.csv. The ECO of release 1.1 and the 160 MHz grade run
# the same steps on their own layouts (make eco-signoff, make grade-signoff),
# with their own lists of checks, as does the compact derivative (make
# compact-signoff), and make signoff runs all four.
SIGNOFF_DIR    := build/signoff
SIGNOFF_CONF   := signoff/$(DESIGN).toml
SIGNOFF_NAME   := signoff-block
SIGNOFF_ARGS   ?=
SIGNOFF_BEFORE := check-clock check-hold-buffers check-reset-x
SIGNOFF_AFTER  := check-views-timing check-liberty check-lef check-lef-route bist-final check-scan-shift-sdf \
                  picture-units worst-paths
SIGNOFF_KEEP   :=
SUPPLY_VOLTS   := 1.2

# The sign-off runs the fault commands with make in a copy of the project,
# which must not inherit this make's variables, such as the ECO's folders.
# Its faults in the project's RTL reach the patched copy only when that make
# makes the copy again, so ECO_SRC_READY stays behind too.
SIGNOFF_COMMAND := env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u ECO_SRC_READY signoff run
IR_LIMIT_PCT    = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/$(DESIGN).limits.toml)
IR_MAP          = python3 scripts/ir_map.py --supply $(SUPPLY_VOLTS) --limit-pct $(IR_LIMIT_PCT)

# The seven layouts side by side, since each needs only the layouts before
# it, then the grade's ring runs at other core periods. The patched copies
# and the reset bench are made once before, and the makes side by side only
# read them. The final DEFs of 1.0.1 and 1.1 must equal those of R10 byte
# for byte, the grade's that of release 1.2, the 1.4 base's that of R26,
# 1.5's that of R28, and those of 1.4.1 and 1.5.1 those of R32. Release
# 1.3's final DEF is checked from its tag, since the base of 1.4 replaces
# its layout on main. The routed BIST check's bad cases run last, on
# 1.0.1's late data and on the grade's pin watch.
FINAL_DEFS_R10    := runs/final_defs_r10.sha256
FINAL_DEFS_V1_2   := runs/final_defs_v1_2.sha256
FINAL_DEFS_V1_4   := runs/final_defs_v1_4.sha256
FINAL_DEFS_V1_5   := runs/final_defs_v1_5.sha256
FINAL_DEFS_V1_4_1 := runs/final_defs_v1_4_1.sha256
FINAL_DEFS_V1_5_1 := runs/final_defs_v1_5_1.sha256
SIGNOFF_LOGS     = $(foreach folder,$(SIGNOFF_DIR) $(ECO)/signoff $(GRADE)/signoff $(COMPACT)/signoff $(LP)/signoff $(REPAIR)/signoff $(LP_REPAIR)/signoff,$(folder)/full.log)

# Two sign-offs run at a time: with four side by side and a layout beside
# them the machine ran out of memory in one of them (run R19).
SIGNOFF_JOBS ?= 2

# The 1.4 ECO on the spares is not built here, since 1.4.1 takes its change
# into the RTL. Its scripts stay in eco/ and run at release 1.4's tag.
signoff:
	@$(MAKE) --no-print-directory eco-src compact-eco-src lp-src repair-src lp-repair-src || { echo "signoff: FAIL, no patched copy"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-block eco-signoff grade-signoff compact-signoff lp-signoff \
	    repair-signoff lp-repair-signoff ECO_SRC_READY=1 || status=$$?; \
	$(if $(SIGNOFF_DRY_RUN),exit $$status;) \
	$(MAKE) --no-print-directory eco-figures || status=1; \
	mkdir -p $(GRADE)/signoff; \
	$(MAKE) --no-print-directory grade-ring-phases | tee $(GRADE)/signoff/ring_phases.log || status=1; \
	$(MAKE) --no-print-directory check-final-defs || status=1; \
	mkdir -p $(CHECKS); $(MAKE) --no-print-directory bist-final-late-bad | tee $(CHECKS)/bist_late_bad.log || status=1; \
	$(MAKE) --no-print-directory grade-bist-final-watch-bad | tee $(CHECKS)/bist_watch_bad.log || status=1; \
	grep -h '^signoff: \|^eco-signoff: \|^grade-signoff: \|^compact-signoff: \|^lp-signoff: \|^repair-signoff: \|^lp-repair-signoff: \|^grade-ring-phases: PASS\|^grade-ring-phases: FAIL\|^SIGNOFF \|^bist-final-late-bad: \|^bist-final-watch-bad: ' \
	    $(SIGNOFF_LOGS) $(SIGNOFF_LOGS:full.log=steps.log) $(GRADE)/signoff/ring_phases.log $(CHECKS)/bist_late_bad.log \
	    $(CHECKS)/bist_watch_bad.log 2>/dev/null || true; \
	[ $$status -eq 0 ] || { echo "signoff: FAIL, see the steps.log of build/signoff, $(ECO)/signoff, $(GRADE)/signoff, $(COMPACT)/signoff, $(LP)/signoff, $(REPAIR)/signoff and $(LP_REPAIR)/signoff"; exit 1; }; \
	open=0; grep -q '^SIGNOFF OPEN ' $(SIGNOFF_LOGS) || open=$$?; \
	case $$open in \
	    0) echo "signoff: the seven layouts passed every step, with items open on the pending list";; \
	    1) echo "signoff: the seven layouts passed every step";; \
	    *) echo "signoff: FAIL, no sign-off log to read the open items from"; exit 1;; \
	esac

# Final DEFs against their recorded sums
check-final-defs:
	@status=0; \
	sha256sum --check --strict $(FINAL_DEFS_R10) 2>&1 | sed 's/^/signoff: final DEF as in R10: /' || status=1; \
	sha256sum --check --strict $(FINAL_DEFS_V1_2) 2>&1 | sed 's/^/signoff: final DEF as in release 1.2: /' || status=1; \
	grep ' $(COMPACT_RESULTS)/6_final.def$$' $(FINAL_DEFS_V1_4) | sha256sum --check --strict 2>&1 \
	    | sed 's/^/signoff: final DEF as in release 1.4: /' || status=1; \
	sha256sum --check --strict $(FINAL_DEFS_V1_5) 2>&1 | sed 's/^/signoff: final DEF as in release 1.5: /' || status=1; \
	sha256sum --check --strict $(FINAL_DEFS_V1_4_1) 2>&1 | sed 's/^/signoff: final DEF as in release 1.4.1: /' || status=1; \
	sha256sum --check --strict $(FINAL_DEFS_V1_5_1) 2>&1 | sed 's/^/signoff: final DEF as in release 1.5.1: /' || status=1; \
	exit $$status

# make runs a recipe line that names $(MAKE) even under make -n, and the
# sign-off's recipes are such lines with the sign-off runs in them, so under
# -n they stop before any sign-off runs
SIGNOFF_DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

signoff-block: handoff picture-final
	@$(if $(SIGNOFF_DRY_RUN),exit 0;) mkdir -p $(SIGNOFF_DIR); failed=""; \
	for check in $(SIGNOFF_BEFORE); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory $(SIGNOFF_KEEP) check-scan-shift NETLIST_STAGE=final || failed="$$failed check-scan-shift"; \
	$(SIGNOFF_COMMAND) $(SIGNOFF_CONF) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/full 2>&1 | tee $(SIGNOFF_DIR)/full.log \
	    || failed="$$failed signoff"; \
	$(IR_MAP) --name ir_map_virus --ir-dir $(SIGNOFF_DIR)/full/ir --png $(SIGNOFF_DIR)/ir_virus_RAIL.png \
	    || failed="$$failed ir_map_virus"; \
	$(SIGNOFF_COMMAND) $(SIGNOFF_CONF) --only power,ir -D workload=test=bist -D window_from=bist_start_ns -D window_to=bist_end_ns --out $(SIGNOFF_DIR)/bist 2>&1 \
	    | tee $(SIGNOFF_DIR)/bist.log || failed="$$failed signoff-bist"; \
	$(IR_MAP) --name ir_map_bist --ir-dir $(SIGNOFF_DIR)/bist/ir --png $(SIGNOFF_DIR)/ir_bist_RAIL.png \
	    || failed="$$failed ir_map_bist"; \
	for check in $(SIGNOFF_AFTER); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_KEEP) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(SIGNOFF_NAME): failed:$$failed" | tee $(SIGNOFF_DIR)/steps.log; exit 1; fi; \
	echo "$(SIGNOFF_NAME): every step passed" | tee $(SIGNOFF_DIR)/steps.log

# Five worst setup and hold paths of each mode by unit, from the path
# reports of a sign-off run
RUN        ?= R05
SIGNOFF_RUN ?= $(SIGNOFF_DIR)/full

worst-paths:
	python3 scripts/worst_paths.py --signoff $(SIGNOFF_RUN) --run $(RUN) \
	    --output runs/worst_paths_$(shell echo $(RUN) | tr A-Z a-z).txt

# The bad case must fail on a copy of the run whose func hold report is cut
# after three paths
worst-paths-bad:
	@rm -rf $(BUILD)/cases/short_run; mkdir -p $(BUILD)/cases/short_run
	cp -r $(SIGNOFF_RUN)/report.json $(SIGNOFF_RUN)/timing $(BUILD)/cases/short_run/
	for report in $(BUILD)/cases/short_run/timing/func/fast_*/hold.rpt; do \
	    awk '/^Startpoint:/ { paths++ } paths <= 3' $$report > $$report.cut && mv $$report.cut $$report; \
	done
	@log=$(BUILD)/cases/worst_paths.log; \
	if python3 scripts/worst_paths.py --signoff $(BUILD)/cases/short_run --run bad \
	    --output $(BUILD)/cases/worst_paths_bad.txt > $$log 2>&1; then \
	    echo "worst-paths-bad: a run with three hold paths passed"; exit 1; \
	fi; \
	cat $$log; grep -q "FAIL func hold: 3 paths in hold.rpt" $$log \
	    || { echo "worst-paths-bad: the script failed, but not on the short report"; exit 1; }; \
	echo "worst-paths-bad: the short report was refused, as it must"

# The bad case must fail the drop map on its one hot pin
ir-map-bad:
	@mkdir -p $(BUILD)/cases/ir
	@test -s $(SIGNOFF_DIR)/full/ir/VDD.voltage.csv || { echo "ir-map-bad: no sign-off drop files yet"; exit 1; }
	tests/cases/ir_hot_pin.py $(SIGNOFF_DIR)/full/ir/VDD.voltage.csv $(BUILD)/cases/ir/VDD.voltage.csv 1.0
	@log=$(BUILD)/cases/ir/ir_map.log; \
	if $(IR_MAP) --rails VDD:supply --ir-dir $(BUILD)/cases/ir --png $(BUILD)/cases/ir/RAIL.png > $$log 2>&1; then \
	    echo "ir-map-bad: the map passed a pin 200 mV low"; exit 1; \
	fi; \
	cat $$log; grep -q "VDD FAIL, worst tile .* 200.00 mV" $$log \
	    || { echo "ir-map-bad: the map failed, but not on the hot pin"; exit 1; }; \
	echo "ir-map-bad: the map failed on the hot pin, as it must"

# The worst slack of the solver's line broadcast to each engine, in the
# layout's timer with the slow hand-off parasitics
.PHONY: broadcast-slack
broadcast-slack: views
	LIBERTY="$(SLOW_LIBS)" LEFS="$(LEFS)" DEF=$(FINAL:.odb=.def) SPEF=$(VIEWS)/$(DESIGN)_slow.spef \
	    SDC=$(HANDOFF)/constraints/func.sdc openroad -no_init -no_splash -threads 4 -exit scripts/broadcast_slack.tcl \
	    2>&1 | tee $(REPORTS)/broadcast_slack.log | grep "^broadcast:"

# ---------------------------------------------------------------------------
# Liberty read-back
# ---------------------------------------------------------------------------

.PHONY: check-liberty check-liberty-bad pin-table

# Each corner's Liberty view under the port constraints of sign-off, against
# the port figures of a sign-off run
READBACK_SIGNOFF ?= $(SIGNOFF_DIR)/full

# The harness runs clk_core at the period of the constraints in SDC_DIR,
# unless CORE_PERIOD is given
CORE_PERIOD ?= $(shell sed -n 's/^set core_period \([0-9.]*\)$$/\1/p' $(SDC_DIR)/functional.sdc)

READBACK = CORE_PERIOD=$(CORE_PERIOD) python3 scripts/liberty_readback.py --signoff $(READBACK_SIGNOFF) \
           --cell-lib slow=$(CELL_SLOW_LIB) --cell-lib typ=$(CELL_TYP_LIB) --cell-lib fast=$(CELL_FAST_LIB)
READBACK_VIEWS = $(foreach corner,$(CORNERS),--view $(corner)=$(VIEWS)/$(DESIGN)_$(corner).lib)

check-liberty: views
	$(READBACK) $(READBACK_VIEWS) --work $(BUILD)/readback 2>&1 | tee $(BUILD)/readback.log

# The pin tables of the integration document, from the LEF view
PIN_TABLE_RUN  ?= R04
PIN_TABLE_FILE ?= doc/integration_pins.rst
pin-table: $(VIEWS)/$(DESIGN).lef
	python3 scripts/pin_table.py $< $(PIN_TABLE_FILE) --run $(PIN_TABLE_RUN)

# The bad case must fail the read-back on the dropped setup arc of seed_valid
check-liberty-bad: views
	@mkdir -p $(BUILD)/cases
	tests/cases/liberty_drop_arc.py $(VIEWS)/$(DESIGN)_slow.lib $(BUILD)/cases/$(DESIGN)_slow_drop_arc.lib
	@log=$(BUILD)/cases/readback.log; \
	if $(READBACK) --corners slow --view slow=$(BUILD)/cases/$(DESIGN)_slow_drop_arc.lib \
	    --work $(BUILD)/cases/readback > $$log 2>&1; then \
	    echo "check-liberty-bad: the read-back passed a view without a setup arc"; exit 1; \
	fi; \
	grep -h "out: slow seed_valid\|FAIL" $$log; \
	grep -q "out: slow seed_valid: no setup check in the view" $$log \
	    || { echo "check-liberty-bad: the read-back failed, but not on the dropped arc"; exit 1; }; \
	echo "check-liberty-bad: the read-back failed on the dropped arc, as it must"

# ---------------------------------------------------------------------------
# Picture and cleaning
# ---------------------------------------------------------------------------

picture: $(BUILD)/$(DESIGN)_placed.png
picture-final: $(BUILD)/$(DESIGN)_final.png

# The layout tool draws no pictures, so OpenROAD draws them from the DEF
$(BUILD)/$(DESIGN)_placed.png: $(PLACED)
	DEF=$(PLACED:.odb=.def) LEFS="$(LEFS)" PNG=$@ RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

$(BUILD)/$(DESIGN)_final.png: $(FINAL)
	DEF=$(FINAL:.odb=.def) LEFS="$(LEFS)" PNG=$@ RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

# Cells coloured by unit, drawn by KLayout from the final DEF
picture-units: $(BUILD)/$(DESIGN)_units.png

$(BUILD)/$(DESIGN)_units.png: $(FINAL) scripts/unit_picture.py
	klayout -zz -r scripts/unit_picture.py -rd def_file=$(FINAL:.odb=.def) \
	    -rd lefs="$(filter-out $(TECH_LEF),$(LEFS))" -rd png=$@ -rd height=800

clean-flow:
	rm -rf $(BUILD)

FORCE:
