# ---------------------------------------------------------------------------
# Makefile    Synthesis, floorplan and placement of segment_fitter
# ---------------------------------------------------------------------------

DESIGN     := segment_fitter
RTL_FILES  ?= $(sort $(wildcard rtl/*.v))
THREADS    ?= 8

FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
PLATFORM   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS      := $(foreach size,256x16 256x32 256x48 256x64,RM_IHPSG13_1P_$(size)_c2_bm_bist)

TECH_LEF       := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF       := $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_SLOW_LIB  := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
LEFS           := $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

BUILD      := build/flow
SUMS       := $(BUILD)/sums
NETLIST    := $(BUILD)/synth/$(DESIGN).v
RESULTS    := $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
FLOORPLAN  := $(RESULTS)/2_floorplan.odb
PLACED     := $(RESULTS)/3_place.odb
MODES      := func bist shift capture flow

include tools/tools.mk

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -ec

.PHONY: all synth floorplan place flow-ci check-constraints check-placed \
        check-floorplan check-floorplan-bad picture clean-flow FORCE
all: place

# ---------------------------------------------------------------------------
# Content sums
# ---------------------------------------------------------------------------

# A stage's sum file changes only when the content of its inputs changes, so
# a stage reruns on new content and never on a new time stamp alone
define content_sum
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc)
FLOORPLAN_INPUTS = $(NETLIST) tools/tools.mk flow/config.mk flow/outline.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/rows.tcl flow/pdn.tcl flow/supply_taps.tcl $(wildcard constraints/*.sdc)
PLACE_INPUTS     = $(SUMS)/floorplan.sum tools/tools.mk flow/config.mk flow/scan_stitch.tcl flow/pins.tcl

$(SUMS)/synth.sum: FORCE
	@test -n "$(RTL_FILES)" || { echo "No RTL: rtl/*.v is empty and RTL_FILES is unset"; exit 1; }
	$(call content_sum,$(SYNTH_INPUTS),top=$(DESIGN))

$(SUMS)/floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(FLOORPLAN_INPUTS),threads=$(THREADS))

$(SUMS)/place.sum: $(FLOORPLAN) FORCE
	$(call content_sum,$(PLACE_INPUTS),threads=$(THREADS))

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

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(BUILD)) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) NUM_CORES=$(THREADS)

floorplan: $(FLOORPLAN)
place: $(PLACED)

# The flow reads flow.sdc from a copy in its results folder, so the files
# that it sources go beside that copy
$(FLOORPLAN): $(SUMS)/floorplan.sum
	@mkdir -p $(RESULTS)
	cp constraints/*.sdc $(RESULTS)/
	$(FLOW) do-yosys do-1_synth do-floorplan
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

$(PLACED): $(SUMS)/place.sum
	$(FLOW) do-place
	DB=$@ DEF=$(@:.odb=.def) $(LAYOUT_RUN) flow/write_def.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# CI: synthesis to placement, then constraints, legality and floorplan targets
flow-ci: check-constraints check-placed check-floorplan

check-constraints: $(PLACED)
	@for mode in $(MODES); do \
	    log=$(BUILD)/check_constraints_$$mode.log; \
	    DB=$(PLACED) SDC=constraints/$$mode.sdc LIBERTY="$(CELL_SLOW_LIB) $(SRAM_SLOW_LIBS)" \
	        $(LAYOUT_RUN) flow/check_constraints.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	    grep -h "^constraints:" $$log; \
	done

check-placed: $(PLACED)
	DB=$(PLACED) $(LAYOUT_RUN) flow/check_placed.tcl 2>&1 | tee $(BUILD)/check_placed.log

check-floorplan: $(PLACED)
	STAGE=floorplan DEF=$(FLOORPLAN:.odb=.def) CONFIG=flow/config.mk LEFS="$(LEFS)" \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	STAGE=placed DEF=$(PLACED:.odb=.def) CONFIG=flow/config.mk LEFS="$(LEFS)" \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl 2>&1 | tee -a $(BUILD)/check_floorplan.log

# The bad case must make the floorplan check fail, and on both of its faults
check-floorplan-bad: $(PLACED)
	@mkdir -p $(BUILD)/cases
	DB=$(PLACED) DEF=$(BUILD)/cases/macro_in_halo.def \
	    $(LAYOUT_RUN) tests/cases/macro_in_halo.tcl > $(BUILD)/cases/macro_in_halo.log 2>&1
	@log=$(BUILD)/cases/check_floorplan.log; \
	if STAGE=placed DEF=$(BUILD)/cases/macro_in_halo.def CONFIG=flow/config.mk LEFS="$(LEFS)" \
	    $(LAYOUT_RUN) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi; \
	grep -h "FAIL" $$log; \
	grep -q "FAIL .*under two halos" $$log && grep -q "FAIL .*t0_ml0.*pins facing north" $$log \
	    || { echo "check-floorplan-bad: the check failed, but not on the case's faults"; exit 1; }; \
	echo "check-floorplan-bad: the check failed on both faults, as it must"

# ---------------------------------------------------------------------------
# Picture and cleaning
# ---------------------------------------------------------------------------

picture: $(BUILD)/$(DESIGN)_placed.png

$(BUILD)/$(DESIGN)_placed.png: $(PLACED)
	DEF=$(PLACED:.odb=.def) LEFS="$(LEFS)" PNG=$@ RESOLUTION=4.0 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/picture.tcl

clean-flow:
	rm -rf $(BUILD)

FORCE:
