# ---------------------------------------------------------------------------
# compact_eco_reset.mk    Reset check of the compact derivative's ECO netlist
# ---------------------------------------------------------------------------

.PHONY: compact-eco-reset-x compact-eco-reset-x-bad compact-base-reset-x

# The reset check of release 1.1 with eco/reset_x_compact.patch on top, on
# the final netlist of the derivative's ECO. Besides the four handshake
# outputs it judges each scan output whose chain ends on a register that the
# reset sets, as the chain trace of the netlist and eco/reset_chain_ends.txt
# give them, and names each scan output that it leaves out. The bench is
# patched in the run's own folder, which no other make reads.
COMPACT_ECO_RESET_NETLIST ?= $(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/spare_eco/6_final.v
COMPACT_ECO_RESET_WORK    := $(COMPACT)/checks/eco_reset
COMPACT_RESET_PATCHES     := eco/reset_x.patch eco/reset_x_compact.patch
COMPACT_CHAIN_ENDS        := eco/reset_chain_ends.txt

# The judged scan outputs of a netlist, one bit per chain in judged.txt.
# The trace's own rules are the scan checks' business, so only its report
# is read here.
# $(1) name for messages, $(2) netlist, $(3) work folder
define compact_chain_ends
python3 scripts/scan_chains.py --liberty $(CELL_TYP_LIB) --netlist $(2) --chains $(SCAN_CHAINS) \
    --include $(3)/scan_chains.svh --report $(3)/scan_chains.txt > $(3)/scan_chains.log 2>&1 || true; \
python3 eco/reset_chain_ends.py --report $(3)/scan_chains.txt --table $(COMPACT_CHAIN_ENDS) --chains $(SCAN_CHAINS) \
    --mask $(3)/judged.txt > $(3)/chain_ends.log 2>&1 \
    || { cat $(3)/chain_ends.log; tail -3 $(3)/scan_chains.log; echo "$(1): FAIL, the judged scan outputs are not known"; exit 1; }
endef

# $(1) name for messages, $(2) netlist, $(3) work folder
define compact_reset_x
[ -s $(2) ] || { echo "$(1): FAIL, no netlist $(2)"; exit 1; }; \
rm -rf $(3); mkdir -p $(3)/bench; \
cp --parents tests/reset/reset_x_tb.sv $(3)/bench/; \
for patch in $(COMPACT_RESET_PATCHES); do \
    patch -d $(3)/bench -p1 --fuzz=0 --forward --no-backup-if-mismatch -s < $$patch \
        || { echo "$(1): FAIL, $$patch does not apply to the bench"; exit 1; }; \
done; \
$(call compact_chain_ends,$(1),$(2),$(3)); \
cat $(3)/chain_ends.log; \
judged=$$(cat $(3)/judged.txt); \
controls=$$(( 4 + $$(grep -c '^reset_chain_ends: scan_out\[[0-9]*\] judged' $(3)/chain_ends.log || true) )); \
left=$$(sed -n 's/^reset_chain_ends: \(scan_out\[[0-9]*\]\) left out.*/\1/p' $(3)/chain_ends.log | paste -sd ' '); \
printf '%s\n' $(CELL_MODELS) $(SRAM_MODELS) $(2) $(3)/bench/tests/reset/reset_x_tb.sv > $(3)/files.f; \
log=$(3)/reset_x.log; status=0; \
$(call eco_reset_sim,$(3)/files.f,$$log,-DRESET_X_SCAN_JUDGED=$$judged) || status=$$?; \
grep -h '^reset_x: \(order\|hit_ready\|seed_ready\|seg_valid\|ring_out_valid\|scan_out\)\|ERROR' $$log || true; \
result=$$(sed -n 's/^reset_x: \([0-9]* control outputs, [0-9]* with X, [0-9]* of [0-9]* orders passed\),.*/\1/p' $$log); \
[ $$status -ne 124 ] || result="timed out after $(SIM_SECONDS) s"; \
if [ $$status -eq 0 ] && grep -q "^reset_x: $$controls control outputs, 0 with X, \([0-9]*\) of \1 orders passed," $$log; then \
    echo "$(1): PASS, $$result, left out $${left:-none}"; \
else \
    echo "$(1): FAIL, $${result:-no result} (exit $$status, $$controls control outputs judged), see $$log"; exit 1; \
fi
endef

compact-eco-reset-x:
	@$(call compact_reset_x,compact-eco-reset-x,$(COMPACT_ECO_RESET_NETLIST),$(COMPACT_ECO_RESET_WORK))

# The same check on the base's final netlist, in a folder of its own
compact-base-reset-x:
	@$(call compact_reset_x,compact-base-reset-x,$(COMPACT_WORK)/results/ihp-sg13g2/$(DESIGN)/base/6_final.v,$(COMPACT)/checks/base_reset)

# The bad case holds the last flop of chain 1, a judged chain end, through
# the core reset in a copy of the netlist. The check must fail on the X of
# scan_out[1] alone, with every read-back of the orders right. A table of
# chain ends without that flop's register must stop the check on it.
COMPACT_RESET_CASE      := $(COMPACT)/checks/cases/eco_reset
COMPACT_RESET_BAD_CHAIN := 1

compact-eco-reset-x-bad:
	@[ -s $(COMPACT_ECO_RESET_NETLIST) ] || { echo "compact-eco-reset-x-bad: FAIL, no netlist $(COMPACT_ECO_RESET_NETLIST)"; exit 1; }
	@rm -rf $(COMPACT_RESET_CASE); mkdir -p $(COMPACT_RESET_CASE)/intact
	@$(call compact_chain_ends,compact-eco-reset-x-bad,$(COMPACT_ECO_RESET_NETLIST),$(COMPACT_RESET_CASE)/intact); \
	flop=$$(sed -n 's/^reset_chain_ends: scan_out\[$(COMPACT_RESET_BAD_CHAIN)\] judged, chain [0-9]* ends on \([^ ,]*\),.*/\1/p' \
	    $(COMPACT_RESET_CASE)/intact/chain_ends.log); \
	[ -n "$$flop" ] || { echo "compact-eco-reset-x-bad: FAIL, scan_out[$(COMPACT_RESET_BAD_CHAIN)] is not judged"; exit 1; }; \
	echo "$$flop" > $(COMPACT_RESET_CASE)/flop.txt; \
	awk -v register="$${flop%[*}" '$$2 != register' $(COMPACT_CHAIN_ENDS) > $(COMPACT_RESET_CASE)/chain_ends.txt; \
	log=$(COMPACT_RESET_CASE)/table.log; \
	if python3 eco/reset_chain_ends.py --report $(COMPACT_RESET_CASE)/intact/scan_chains.txt \
	    --table $(COMPACT_RESET_CASE)/chain_ends.txt --chains $(SCAN_CHAINS) --mask $(COMPACT_RESET_CASE)/judged.txt > $$log 2>&1; then \
	    cat $$log; echo "compact-eco-reset-x-bad: the judged outputs were found without $$flop in the table"; exit 1; \
	fi; \
	grep 'FAIL' $$log; \
	grep -q "^reset_chain_ends: FAIL, scan_out\[$(COMPACT_RESET_BAD_CHAIN)\]: chain $(COMPACT_RESET_BAD_CHAIN) ends on the flop .*, which .* does not list$$" $$log \
	    || { echo "compact-eco-reset-x-bad: the table was refused, but not on scan_out[$(COMPACT_RESET_BAD_CHAIN)]"; exit 1; }; \
	python3 tests/cases/chain_end_no_reset.py $(COMPACT_ECO_RESET_NETLIST) $(COMPACT_RESET_CASE)/netlist.v $$flop
	@log=$(COMPACT_RESET_CASE)/run/reset_x.log; \
	if ( $(call compact_reset_x,compact-eco-reset-x,$(COMPACT_RESET_CASE)/netlist.v,$(COMPACT_RESET_CASE)/run) ) \
	    > $(COMPACT_RESET_CASE)/check.log 2>&1; then \
	    cat $(COMPACT_RESET_CASE)/check.log; \
	    echo "compact-eco-reset-x-bad: the check passed a chain-end flop without reset"; exit 1; \
	fi; \
	grep -h '^reset_x: \(order\|scan_out\[$(COMPACT_RESET_BAD_CHAIN)\]\)\|^compact-eco-reset-x: ' $(COMPACT_RESET_CASE)/check.log; \
	grep -q '^reset_x: scan_out\[$(COMPACT_RESET_BAD_CHAIN)\] FAIL,' $$log \
	    && grep -q '^reset_x: [0-9]* control outputs, 1 with X,' $$log \
	    && ! grep -q '^reset_x: order .* [1-9][0-9]* of [0-9]* state checks failed$$' $$log \
	    || { echo "compact-eco-reset-x-bad: the check failed, but not on scan_out[$(COMPACT_RESET_BAD_CHAIN)] alone"; exit 1; }; \
	echo "compact-eco-reset-x-bad: the check failed on scan_out[$(COMPACT_RESET_BAD_CHAIN)], whose chain-end flop $$(cat $(COMPACT_RESET_CASE)/flop.txt) lost its reset, and stopped on it without its table line, as it must"
