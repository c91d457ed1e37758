// ---------------------------------------------------------------------------
// port_probe.sv    Waveform of the block's handshake ports
// ---------------------------------------------------------------------------

// Second top beside the testbench. It dumps the clocks, resets and the
// valid and ready of every port, which scripts/power_windows.py reads to
// find the stretches of the power workloads.
module port_probe;

    initial begin
        string file;
        if (!$value$plusargs("probe_vcd=%s", file))
            file = "port_probe.vcd";
        $dumpfile(file);
        $dumpvars(1, segment_fitter_tb.dut.clk_core, segment_fitter_tb.dut.rst_core_n,
                     segment_fitter_tb.dut.rst_ring_n,
                     segment_fitter_tb.dut.hit_valid, segment_fitter_tb.dut.hit_ready,
                     segment_fitter_tb.dut.seed_valid, segment_fitter_tb.dut.seed_ready,
                     segment_fitter_tb.dut.seg_valid, segment_fitter_tb.dut.seg_ready,
                     segment_fitter_tb.dut.ring_in_valid, segment_fitter_tb.dut.ring_out_valid);
    end

endmodule
