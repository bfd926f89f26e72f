// =============================================================================
// crw_in.v : triangle link input register
// =============================================================================

module crw_in (
    input  wire          gclk,
    input  wire          grst_n,

    input  wire          tri_valid,
    input  wire [447:0]  tri_data,
    output wire          tri_ready,

    input  wire          accept_enable,
    input  wire          fifo_space,

    output wire          in_valid,
    output wire [447:0]  in_data
);

    // Ready and reset flops
    reg  reset_q;
    reg  ready_q;

    always @(posedge gclk) begin
        if (!grst_n) begin
            reset_q <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            reset_q <= 1'b1;
            ready_q <= accept_enable && fifo_space;
        end
    end

    assign tri_ready = ready_q && reset_q;

    // Port register
    // The data register loads every cycle, so the 350 ps input budget carries no enable
    reg          valid_q;
    reg  [447:0] data_q;

    always @(posedge gclk) begin
        if (!grst_n) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= tri_valid && tri_ready;
        end
    end

    always @(posedge gclk) begin
        data_q <= tri_data;
    end

    assign in_valid = valid_q;
    assign in_data  = data_q;

endmodule
