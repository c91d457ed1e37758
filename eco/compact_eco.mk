# ---------------------------------------------------------------------------
# compact_eco.mk    Drop floor of release 1.4 on the compact derivative
# ---------------------------------------------------------------------------

.PHONY: compact-eco-src compact-eco-src-ready-bad compact-eco-bench compact-eco-drop-floor compact-eco-drop-floor-bad \
        compact-eco-synth compact-eco-bist-fault compact-eco-bist-fault-bad

COMPACT_ECO        := build/compact_eco
COMPACT_ECO_SRC    := $(COMPACT_ECO)/src
COMPACT_ECO_DESIGN := $(COMPACT_ECO)/design.json
COMPACT_ECO_CONFIG := eco/segment_fitter_compact_eco.toml

# The copy takes the directed case, which the patched bench includes, beside
# the files of the 1.1 copy. The patches of 1.4 go on top of those of 1.1.
COMPACT_ECO_CASES   := tests/cases/drop_floor.svh
COMPACT_ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/drop_floor.patch eco/drop_floor_tb.patch

COMPACT_ECO_RTL_FILES = $(addprefix $(COMPACT_ECO_SRC)/,$(sort $(wildcard rtl/*.v)))

# A value of a design file, a list one item a line: $(1) design file,
# $(2) key, such as bench.top or bench.inc
compact_eco_design_list = python3 -c 'import functools, json, sys; \
    value = functools.reduce(lambda value, key: value[key], sys.argv[2].split("."), json.load(open(sys.argv[1]))); \
    print(value if isinstance(value, str) else "\n".join(value))' $(1) $(2)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------

# $(1) name for messages, $(2) copy folder, $(3) patches
define compact_eco_copy
$(call eco_copy,$(1),$(2),$(3)); \
cp --parents $(COMPACT_ECO_CASES) $(2)/
endef

COMPACT_ECO_INPUTS   = $(ECO_COPIED) $(COMPACT_ECO_CASES) $(COMPACT_ECO_PATCHES) eco/design_paths.py
COMPACT_ECO_SETTINGS = patches=$(COMPACT_ECO_PATCHES)

# ECO_SRC_READY=1 checks the copy against its sum and makes none, as for
# the copy of 1.1
ifeq ($(ECO_SRC_READY),1)
$(COMPACT_ECO)/sums/src.sum: FORCE
	$(call content_sum_check,$(COMPACT_ECO_INPUTS),$(COMPACT_ECO_SETTINGS),compact-eco-src: FAIL$(,) the patched copy in $(COMPACT_ECO_SRC) is missing or older than its sources; make compact-eco-src first$(,) since ECO_SRC_READY=1 makes no copy)

$(COMPACT_ECO_DESIGN): $(COMPACT_ECO)/sums/src.sum
	@echo "compact-eco-src: FAIL, no design file $@ of the patched copy; make compact-eco-src first"; exit 1
else
$(COMPACT_ECO)/sums/src.sum: FORCE
	$(call content_sum,$(COMPACT_ECO_INPUTS),$(COMPACT_ECO_SETTINGS))

$(COMPACT_ECO_DESIGN): $(COMPACT_ECO)/sums/src.sum
	@rm -f $@
	@$(call compact_eco_copy,compact-eco-src,$(COMPACT_ECO_SRC),$(COMPACT_ECO_PATCHES))
	@python3 eco/design_paths.py $(COMPACT_ECO_SRC) > $@.new
	@mv $@.new $@
	@echo "compact-eco-src: $(COMPACT_ECO_SRC) patched, design file $@"
endif

compact-eco-src: $(COMPACT_ECO_DESIGN)

# The bad case reads a folder that holds no patched copy, which a make with
# ECO_SRC_READY=1 must refuse without making one
COMPACT_ECO_READY_CASE := $(CHECKS)/cases/compact_eco_ready

compact-eco-src-ready-bad:
	@rm -rf $(COMPACT_ECO_READY_CASE); mkdir -p $(COMPACT_ECO_READY_CASE)
	@log=$(CHECKS)/cases/compact_eco_ready.log; \
	if $(MAKE) --no-print-directory ECO_SRC_READY=1 COMPACT_ECO=$(COMPACT_ECO_READY_CASE) compact-eco-src > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-src-ready-bad: the make read a patched copy that is not there"; exit 1; \
	fi; \
	cat $$log; \
	grep -q '^compact-eco-src: FAIL, the patched copy in $(COMPACT_ECO_READY_CASE)/src is missing or older than its sources; make compact-eco-src first' $$log \
	    && [ -z "$$(ls -A $(COMPACT_ECO_READY_CASE))" ] \
	    || { echo "compact-eco-src-ready-bad: the make failed, but not on the missing copy alone"; exit 1; }; \
	echo "compact-eco-src-ready-bad: the make stopped on the missing copy, as it must"

# ---------------------------------------------------------------------------
# Bench runs
# ---------------------------------------------------------------------------

# The simulator takes the bench's include folders in its file list
# $(1) design file, $(2) work folder, $(3) RTL files
define compact_eco_bench_files
mkdir -p $(2); \
{ printf '%s\n' $(3) tests/models/kit_cells.v $(SRAM_MODELS); \
  $(call compact_eco_design_list,$(1),bench.inc) | sed -n 's/^./+incdir+&/p'; \
  $(call compact_eco_design_list,$(1),bench.files); } > $(2)/files.f
endef

# $(1) name for messages, $(2) design file, $(3) work folder
COMPACT_ECO_BENCH = NAME=$(1) TOP=$$($(call compact_eco_design_list,$(2),bench.top)) FILES=$(3)/files.f WORK=$(3) \
                    SIMULATE="$(SIM_RUN)" SECONDS=$(SIM_SECONDS) scripts/bench_runs.sh

COMPACT_ECO_BENCH_WORK := $(CHECKS)/compact_eco_bench
COMPACT_ECO_FLOOR_RUN  := +test=drop_floor

# Every run of the copy's design file
compact-eco-bench: $(COMPACT_ECO_DESIGN)
	@$(call compact_eco_bench_files,$(COMPACT_ECO_DESIGN),$(COMPACT_ECO_BENCH_WORK),$(COMPACT_ECO_RTL_FILES))
	@$(call compact_eco_design_list,$(COMPACT_ECO_DESIGN),bench.plusargs) \
	    | $(call COMPACT_ECO_BENCH,compact-eco-bench,$(COMPACT_ECO_DESIGN),$(COMPACT_ECO_BENCH_WORK))

# The directed case alone, which the sign-off runs as the last phase of the
# edge run, since the bench's list of twelve runs is full
compact-eco-drop-floor: $(COMPACT_ECO_DESIGN)
	@$(call compact_eco_bench_files,$(COMPACT_ECO_DESIGN),$(COMPACT_ECO_BENCH_WORK),$(COMPACT_ECO_RTL_FILES))
	@echo '$(COMPACT_ECO_FLOOR_RUN)' \
	    | $(call COMPACT_ECO_BENCH,compact-eco-drop-floor,$(COMPACT_ECO_DESIGN),$(COMPACT_ECO_BENCH_WORK))
	@grep -h '^drop floor: ' $(COMPACT_ECO_BENCH_WORK)/run.test=drop_floor.log

# The bad case makes the copy without the drop floor of the RTL, as
# released in 1.1 and 1.3. The four-hit candidate then ends with three hits
# and is sent, so the directed run must fail on its transfer and on the
# SUPPRESSED count.
COMPACT_ECO_FLOOR_CASE := $(CHECKS)/cases/compact_eco_drop_floor

compact-eco-drop-floor-bad:
	@mkdir -p $(COMPACT_ECO_FLOOR_CASE)
	@( $(call compact_eco_copy,compact-eco-drop-floor-bad,$(COMPACT_ECO_FLOOR_CASE)/src,$(filter-out eco/drop_floor.patch,$(COMPACT_ECO_PATCHES))) )
	@grep -q "(count >= 4'd4)" $(COMPACT_ECO_FLOOR_CASE)/src/rtl/iteration_sequencer.v \
	    || { echo "compact-eco-drop-floor-bad: FAIL, the copy does not drop from four hits"; exit 1; }
	@python3 eco/design_paths.py $(COMPACT_ECO_FLOOR_CASE)/src > $(COMPACT_ECO_FLOOR_CASE)/design.json
	@$(call compact_eco_bench_files,$(COMPACT_ECO_FLOOR_CASE)/design.json,$(COMPACT_ECO_FLOOR_CASE), \
	    $(addprefix $(COMPACT_ECO_FLOOR_CASE)/src/,$(sort $(wildcard rtl/*.v))))
	@log=$(COMPACT_ECO_FLOOR_CASE)/bench_runs.log; run=$(COMPACT_ECO_FLOOR_CASE)/run.test=drop_floor.log; \
	if echo '$(COMPACT_ECO_FLOOR_RUN)' | $(call COMPACT_ECO_BENCH,compact-eco-drop-floor,$(COMPACT_ECO_FLOOR_CASE)/design.json,$(COMPACT_ECO_FLOOR_CASE)) \
	    > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-drop-floor-bad: the directed run passed on the RTL that drops from four hits"; exit 1; \
	fi; \
	cat $$log; \
	grep -h '^drop floor: \|^BENCH FAIL drop_floor: .*: drop floor: ' $$run; \
	grep '^BENCH FAIL drop_floor: .*: drop floor: candidate [0-9a-f]* of four usable hits sent with 3 hits as ' $$run > /dev/null \
	    && grep '^BENCH FAIL drop_floor: .*: drop floor: SUPPRESSED [0-9a-f]*, expected [0-9a-f]* with the four-hit candidate held back' $$run > /dev/null \
	    || { echo "compact-eco-drop-floor-bad: the run failed, but not on the four-hit candidate"; exit 1; }; \
	echo "compact-eco-drop-floor-bad: the run failed on the four-hit candidate cut to three hits and sent, as it must"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The patched copy with the block's own settings, as make eco-synth
# synthesizes the copy of 1.1
COMPACT_ECO_NETLIST := $(COMPACT_ECO)/synth/$(DESIGN).v

$(COMPACT_ECO)/sums/synth.sum: $(COMPACT_ECO_DESIGN) FORCE
	$(call content_sum,$(COMPACT_ECO_RTL_FILES) tools/synth.tcl tools/tools.mk $(wildcard constraints/*.sdc),top=$(DESIGN))

$(COMPACT_ECO_NETLIST): private RTL_FILES = $(COMPACT_ECO_RTL_FILES)
$(COMPACT_ECO_NETLIST): private NETLIST = $(COMPACT_ECO_NETLIST)
$(COMPACT_ECO_NETLIST): private BUILD = $(COMPACT_ECO)
$(COMPACT_ECO_NETLIST): private THREADS = $(ECO_THREADS)
$(COMPACT_ECO_NETLIST): $(COMPACT_ECO)/sums/synth.sum
	@mkdir -p $(@D)
	$(SYNTH_COMMAND) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

compact-eco-synth: $(COMPACT_ECO_NETLIST) $(ECO_NETLIST)
	@read before before_flops < <($(call synth_count,$(ECO)/synth/synth_cells.txt)) \
	    || { echo "compact-eco-synth: FAIL, no cell count in $(ECO)/synth/synth_cells.txt"; exit 1; }; \
	read after after_flops < <($(call synth_count,$(COMPACT_ECO)/synth/synth_cells.txt)) \
	    || { echo "compact-eco-synth: FAIL, no cell count in $(COMPACT_ECO)/synth/synth_cells.txt"; exit 1; }; \
	echo "compact-eco-synth: 1.1 $$before cells with $$before_flops flip-flops, 1.4 $$after cells with $$after_flops flip-flops"; \
	echo "compact-eco-synth: $$((after - before)) cells and $$((after_flops - before_flops)) flip-flops added"

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# The runs of the fault bench in the sign-off configuration, on the patched
# copy, which a fault planted in the project's RTL reaches
COMPACT_ECO_FAULT_WORK := $(CHECKS)/compact_eco_bist

COMPACT_ECO_FAULT_RUNS = python3 -c 'import sys, tomllib; \
    config = tomllib.load(open(sys.argv[1], "rb")); \
    print("\n".join(run for bench in config.get("extra_bench", []) if bench["top"] == sys.argv[2] \
                    for run in bench["plusargs"]))' $(COMPACT_ECO_CONFIG) $(FAULT_TOP)

compact-eco-bist-fault: $(COMPACT_ECO_DESIGN)
	@mkdir -p $(COMPACT_ECO_FAULT_WORK)
	@{ printf '%s\n' $(COMPACT_ECO_RTL_FILES) tests/models/kit_cells.v $(SRAM_MODELS); \
	   $(call compact_eco_design_list,$(COMPACT_ECO_DESIGN),bench.inc) | sed -n 's/^./+incdir+&/p'; \
	   printf '%s\n' $(addprefix $(COMPACT_ECO_SRC)/,$(BENCH_FILES)); } > $(COMPACT_ECO_FAULT_WORK)/files.f
	@$(COMPACT_ECO_FAULT_RUNS) > $(COMPACT_ECO_FAULT_WORK)/runs.txt
	@$(call BENCH_RUNS,compact-eco-bist-fault,$(COMPACT_ECO_FAULT_WORK)) < $(COMPACT_ECO_FAULT_WORK)/runs.txt

# The bad case plants the fault in macro 3 and has the bench expect macro 4,
# so the run must fail on the BIST_FAIL read-back
COMPACT_ECO_FAULT_CASE := $(CHECKS)/cases/compact_eco_bist

compact-eco-bist-fault-bad: compact-eco-bist-fault
	@mkdir -p $(COMPACT_ECO_FAULT_CASE)
	@cp $(COMPACT_ECO_FAULT_WORK)/files.f $(COMPACT_ECO_FAULT_CASE)/files.f
	@log=$(COMPACT_ECO_FAULT_CASE)/bench_runs.log; \
	if echo "+test=bist +fault_macro=3 +fault_bit=5 +fault_value=0 +bist_fail=4" \
	    | $(call BENCH_RUNS,compact-eco-bist-fault,$(COMPACT_ECO_FAULT_CASE)) > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-bist-fault-bad: the run passed with the fault in another macro"; exit 1; \
	fi; \
	cat $$log; \
	grep -q 'BIST_FAIL 0008, expected 0010' $$log \
	    || { echo "compact-eco-bist-fault-bad: the run failed, but not on the BIST_FAIL read-back"; exit 1; }; \
	echo "compact-eco-bist-fault-bad: the run failed on macro 3 against the expected macro 4, as it must"
