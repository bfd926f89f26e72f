// =============================================================================
// crw_sync.v : two-stage level synchronizer
// =============================================================================

module crw_sync #(
    parameter RESET = 1
) (
    input  wire clk,
    input  wire rst_n,
    input  wire async_in,
    output wire sync_out
);

    reg meta_q;
    reg sync_q;

    // Scan stitching skips meta_q, so no chain ends on a first stage
    always @(posedge clk) begin
        if (RESET && !rst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= async_in;
            sync_q <= meta_q;
        end
    end

    assign sync_out = sync_q;

endmodule
