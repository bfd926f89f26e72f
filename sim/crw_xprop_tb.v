// =============================================================================
// crw_xprop_tb.v : unknown control outputs after reset
// =============================================================================

`timescale 1ns / 1ps

module crw_xprop_tb;

    // Reset lengths and the check window
    localparam RING_RESET_CYCLES = 8;
    localparam GCLK_RESET_CYCLES = 100;
    localparam GCLK_SETTLE       = 20;
    localparam RING_SETTLE       = 4;
    localparam GCLK_RUN          = 2000;
    localparam REPORT_LIMIT      = 10;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------
    // The ring clock starts 2.7 ns late, so no edge of it meets a gclk edge
    reg gclk;
    reg ring_clk;

    initial begin
        gclk = 1'b0;
        forever #0.5 gclk = ~gclk;
    end

    initial begin
        ring_clk = 1'b0;
        #2.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------
    reg          grst_n;
    reg          ring_rst_n;
    wire         tri_ready;
    wire         fr_valid;
    wire [95:0]  fr_data;
    wire         ring_out;
    wire [15:0]  scan_out;

    crw dut (
        .gclk         (gclk),
        .grst_n       (grst_n),
        .tri_valid    (1'b0),
        .tri_data     (448'd0),
        .tri_ready    (tri_ready),
        .fr_valid     (fr_valid),
        .fr_data      (fr_data),
        .fr_ready     (1'b0),
        .rop_valid    (1'b0),
        .rop_data     (48'd0),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (1'b0),
        .ring_shift   (1'b0),
        .ring_capture (1'b0),
        .ring_update  (1'b0),
        .ring_out     (ring_out),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------
    // Both resets are applied from time 0 and released on the falling edge of
    // their own clock
    initial begin
        grst_n     = 1'b0;
        ring_rst_n = 1'b0;
    end

    initial begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    end

    initial begin
        repeat (GCLK_RESET_CYCLES) @(negedge gclk);
        grst_n = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Checks at every rising edge of the window
    // -------------------------------------------------------------------------
    integer gclk_count;
    integer ring_count;
    integer gclk_samples;
    integer ring_samples;
    integer unknowns;

    initial begin
        gclk_count   = 0;
        ring_count   = 0;
        gclk_samples = 0;
        ring_samples = 0;
        unknowns     = 0;
    end

    task report_unknown;
        input [8*12-1:0] name;
        input            value;
        begin
            unknowns = unknowns + 1;
            if (unknowns <= REPORT_LIMIT)
                $display("FAIL %0s is %b at %0.3f ns", name, value, $realtime);
        end
    endtask

    always @(posedge gclk) begin
        if (grst_n) begin
            gclk_count = gclk_count + 1;
        end
        if (grst_n && gclk_count > GCLK_SETTLE) begin
            gclk_samples = gclk_samples + 1;
            if (tri_ready !== 1'b0 && tri_ready !== 1'b1)
                report_unknown("tri_ready", tri_ready);
            if (fr_valid !== 1'b0 && fr_valid !== 1'b1)
                report_unknown("fr_valid", fr_valid);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_rst_n) begin
            ring_count = ring_count + 1;
        end
        if (ring_rst_n && ring_count > RING_SETTLE) begin
            ring_samples = ring_samples + 1;
            if (ring_out !== 1'b0 && ring_out !== 1'b1)
                report_unknown("ring_out", ring_out);
        end
    end

    // -------------------------------------------------------------------------
    // Verdict
    // -------------------------------------------------------------------------
    initial begin
        wait (grst_n);
        repeat (GCLK_RUN) @(negedge gclk);

        $display("gclk samples %0d from edge %0d after release, ring_clk samples %0d from edge %0d",
                 gclk_samples, GCLK_SETTLE + 1, ring_samples, RING_SETTLE + 1);
        $display("final values: tri_ready %b, fr_valid %b, ring_out %b", tri_ready, fr_valid, ring_out);
        if (unknowns > 0 || gclk_samples == 0 || ring_samples == 0) begin
            $display("XPROP FAIL: %0d unknown control output samples", unknowns);
        end else begin
            $display("XPROP PASS: tri_ready, fr_valid and ring_out known at every sample");
        end
        $finish;
    end

endmodule
