// =============================================================================
// ICGx2_ASAP7_75t_R.v : clock gate model for RTL simulation
// =============================================================================

module ICGx2_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    // Enable latch, open while the clock is low
    reg enable_latch;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latch = ENA || SE;
        end
    end

    assign GCLK = CLK && enable_latch;

endmodule
