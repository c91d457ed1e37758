# ---------------------------------------------------------------------------
# period_timing.mk    Slack of a layout at another clk_core period
# ---------------------------------------------------------------------------

.PHONY: period-timing period-timing-bad

PERIOD_TIMING  := build/period_timing
PERIOD_LAYOUT  ?= $(RESULTS)
PERIOD         ?= 6.25
PERIOD_STAGE   ?= 6_final
PERIOD_CORNER  ?= slow
PERIOD_THREADS ?= 4

# The block's constraints at its own period, and the grade's copy at 6.25 ns
PERIOD_SDC_7.142 := constraints/func.sdc
PERIOD_SDC_6.25  := build/grade160/constraints/func.sdc
PERIOD_MAKES_6.25 := grade-constraints
PERIOD_SDC       ?= $(PERIOD_SDC_$(PERIOD))

# The final layout is timed with the hand-off parasitics of its own views
# folder, the extraction that sign-off reads. On the 1.0.1 layout at 7.142 ns
# the slow corner's SPEF gives +0.509 ns against the sign-off's +0.510 ns,
# where the nominal one gives +0.578 ns and the flow's own 6_final.spef in
# the results folder +0.513 ns. An earlier stage has no extraction and is
# timed with estimates.
PERIOD_ROOT  = $(patsubst %/results/ihp-sg13g2/$(DESIGN)/base,%,$(patsubst %/,%,$(PERIOD_LAYOUT)))
PERIOD_SPEF ?= $(if $(filter 6_final,$(PERIOD_STAGE)),$(PERIOD_ROOT)/views/$(DESIGN)_$(PERIOD_CORNER).spef)
PERIOD_NAME ?= $(subst /,_,$(patsubst build/%,%,$(PERIOD_ROOT)))$(if $(filter-out 6_final,$(PERIOD_STAGE)),_$(PERIOD_STAGE))_$(PERIOD)$(if $(filter-out slow,$(PERIOD_CORNER)),_$(PERIOD_CORNER))

# $(1) SDC, $(2) period, $(3) report, $(4) log
period_timing = DB=$(PERIOD_LAYOUT)/$(PERIOD_STAGE).odb SDC=$(1) SPEF=$(PERIOD_SPEF) PERIOD=$(2) \
                LIBERTY="$(LIBS_$(PERIOD_CORNER))" RC_FILE=$(RC_FILE) CORNER=$(PERIOD_CORNER) OUTPUT=$(3) \
                $(LAYOUT_RUN) scripts/period_timing.tcl > $(4) 2>&1

period-timing period-timing-bad: THREADS = $(PERIOD_THREADS)

period-timing: $(PERIOD_MAKES_$(PERIOD))
	@test -n "$(PERIOD_SDC)" || { echo "period-timing: no constraints for PERIOD=$(PERIOD), give PERIOD_SDC"; exit 1; }
	@mkdir -p $(PERIOD_TIMING)
	@log=$(PERIOD_TIMING)/$(PERIOD_NAME).log; status=0; \
	$(call period_timing,$(PERIOD_SDC),$(PERIOD),$(PERIOD_TIMING)/$(PERIOD_NAME).txt,$$log) || status=$$?; \
	grep -h "^period_timing:" $$log || tail -20 $$log; \
	[ $$status -eq 0 ] && grep -q "^period_timing: report in " $$log \
	    || { echo "period-timing: FAIL, see $$log"; exit 1; }

# The bad case gives the block's own constraints with the grade's period,
# and the script must refuse them on the period that it reads back
period-timing-bad:
	@mkdir -p $(PERIOD_TIMING)/cases
	@log=$(PERIOD_TIMING)/cases/wrong_period.log; rm -f $(PERIOD_TIMING)/cases/wrong_period.txt; \
	if $(call period_timing,$(PERIOD_SDC_7.142),6.25,$(PERIOD_TIMING)/cases/wrong_period.txt,$$log); then \
	    echo "period-timing-bad: the script timed 7.142 ns constraints as 6.25 ns"; exit 1; \
	fi; \
	grep -h "^period_timing:" $$log || tail -20 $$log; \
	grep -q "^period_timing: FAIL clk_core has a period of 7.142 ns in $(PERIOD_SDC_7.142), but PERIOD is 6.25 ns$$" $$log \
	    && [ ! -e $(PERIOD_TIMING)/cases/wrong_period.txt ] \
	    || { echo "period-timing-bad: the script failed, but not on the period"; exit 1; }; \
	echo "period-timing-bad: the script refused the 7.142 ns constraints at 6.25 ns, as it must"
