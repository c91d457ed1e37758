# ---------------------------------------------------------------------------
# reset_chain_ends.txt    Registers that end a scan chain, and their reset
# ---------------------------------------------------------------------------

# One register a line, as synthesis names it without bit and cell suffix,
# after its kind: reset (the core reset sets it) or none (the RTL gives it
# no reset), and followed by what it is. The reset check of the compact
# derivative judges a scan output when its chain ends on a register of
# kind reset. A chain that ends on a register missing here stops the check.

# The synchronizer's stages have no reset branch, but they load rst_core_n
reset  u_rst_core_sync.stage2_q                   the core reset synchronizer's second stage, low from the second core edge of a reset

# Synchronous core reset to 0
reset  u_config.dropped_hits_q                    the DROPPED_HITS counter, which the core reset clears

# Datapath registers without a reset branch
none   gen_engine[0].u_bank.u_bank_a.dout_q       a read register of engine 0's bank A
none   gen_engine[0].u_engine.u_mult_bz.high_q    a partial product of engine 0's shared multiplier
none   gen_engine[0].u_engine.line_s              the sine of engine 0's line
none   gen_engine[0].u_engine.s3_d                a hit pipeline register of engine 0
none   gen_engine[0].u_engine.s5_sq               a hit pipeline register of engine 0
