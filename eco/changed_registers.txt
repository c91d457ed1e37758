# ---------------------------------------------------------------------------
# changed_registers.txt    Registers of release 1.1 with a new cone
# ---------------------------------------------------------------------------

# One register name a line, as synthesis names it without the cell suffix,
# after its kind: new (absent from 1.0) or cone (its next state changed).
# A * matches any text. Each group gives the line of the RTL patch behind it.

# Chi-square ceiling, written at 0x1008 and reset to 0xFFFF
new   u_config.chi_ceiling[*]

# SUPPRESSED count, stepped by segment_held
new   u_config.suppressed_q[*]

# Judgement cycle after the output register takes a segment
new   u_segment_output.judge_q

# Read-back of the command port gains CHI_CEILING and SUPPRESSED
cone  u_config.cmd_rdata[*]

# fetch waits for the judgement, so every register that fetch steps changes
cone  u_segment_output.read_q[1]
cone  u_segment_output.read_ptr_q[*]
cone  u_segment_output.mem_men_q
cone  u_segment_output.mem_addr_q[*]

# seg_valid is set by the judgement instead of the memory read
cone  u_segment_output.seg_valid
