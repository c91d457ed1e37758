// ---------------------------------------------------------------------------
// scan_strobe.sv    Settling of scan_out against the shift bench's strobe
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_strobe;

  // The bench samples scan_out on each falling edge of test_clk, half a
  // period after the rising edge that shifts. With routed delays every
  // change of scan_out must land between the rising edge and that strobe.
  realtime rise    = 0.0;
  realtime strobe  = 0.0;
  realtime latest  = 0.0;
  int      changes = 0;
  int      late    = 0;

  always @(posedge scan_shift_tb.test_clk)
    rise = $realtime;

  always @(negedge scan_shift_tb.test_clk)
    if (rise > 0.0)
      strobe = $realtime - rise;

  always @(scan_shift_tb.scan_out) begin
    realtime settle;
    settle = $realtime - rise;
    changes++;
    if (settle > latest)
      latest = settle;
    if (strobe > 0.0 && settle >= strobe)
      late++;
  end

  final begin
    if (changes == 0 || strobe == 0.0 || late > 0)
      $error("scan_strobe: FAIL, %0d of %0d scan_out changes at or after the strobe %0.1f ns behind the rising edge",
             late, changes, strobe);
    else
      $display("scan_strobe: %0d scan_out changes, the latest %0.3f ns behind the rising edge, strobe at %0.1f ns",
               changes, latest, strobe);
  end

endmodule
