// =============================================================================
// crw_lane.v : tile edge, depth and cull tests of one lane
// =============================================================================

module crw_lane #(
    parameter LANE = 0
) (
    input  wire         gclk,
    input  wire         scan_en,
    input  wire         base_valid,
    input  wire         test_valid,

    input  wire [167:0] edge_max,
    input  wire [167:0] edge_min,
    input  wire [47:0]  edge_step,
    input  wire [53:0]  edge_step3,
    input  wire [63:0]  depth,
    input  wire [29:0]  depth_step,
    input  wire [31:0]  depth_step3,
    input  wire         wrap,
    input  wire         in_span,
    input  wire         nocull,

    input  wire [15:0]  zmax,
    output reg          tile_hit,
    output reg          tile_full
);

    // Lane offset 16 LANE is written as 64 high + 16 low with high and low
    // in 0 to 3, so it adds at most two shifted copies of the step or its triple
    localparam HIGH = LANE / 4;
    localparam LOW  = LANE % 4;

    // Three-operand sums are written as a carry-save step and one adder, so
    // that synthesis shares no partial sum between them
    function [31:0] majority_e;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        majority_e = (x & y) | (x & z) | (y & z);
    endfunction

    function [35:0] majority_z;
        input [35:0] x;
        input [35:0] y;
        input [35:0] z;
        majority_z = (x & y) | (x & z) | (y & z);
    endfunction

    wire lane_clk;

    crw_icg u_lane_gate (
        .clk         (gclk),
        .enable      (base_valid || test_valid),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    // -------------------------------------------------------------------------
    // Corner edge values of the lane's tile
    // -------------------------------------------------------------------------
    wire [2:0] edge_reached;
    wire [2:0] edge_inside;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge
            wire [31:0] step1 = {{12{edge_step[k*16+15]}}, edge_step[k*16 +: 16], 4'd0};
            wire [31:0] step3 = {{10{edge_step3[k*18+17]}}, edge_step3[k*18 +: 18], 4'd0};

            wire [31:0] high  = (HIGH == 0) ? 32'd0
                              : (HIGH == 1) ? (step1 << 2)
                              : (HIGH == 2) ? (step1 << 3)
                              :               (step3 << 2);
            wire [31:0] low   = (LOW == 0)  ? 32'd0
                              : (LOW == 1)  ? step1
                              : (LOW == 2)  ? (step1 << 1)
                              :               step3;

            // Edge values come without their four low bits, which no sign
            // depends on since the steps added here end in four zero bits
            wire [31:0] largest  = {(wrap ? edge_max[(3+k)*28 +: 28] : edge_max[k*28 +: 28]), 4'd0};
            wire [31:0] smallest = {(wrap ? edge_min[(3+k)*28 +: 28] : edge_min[k*28 +: 28]), 4'd0};

            wire [31:0] largest_sum    = largest ^ high ^ low;
            wire [31:0] largest_carry  = majority_e(largest, high, low) << 1;
            wire [31:0] smallest_sum   = smallest ^ high ^ low;
            wire [31:0] smallest_carry = majority_e(smallest, high, low) << 1;

            // Only the signs of the corner sums are needed
            assign edge_reached[k] = ($signed(largest_sum)  + $signed(largest_carry))  >= 0;
            assign edge_inside[k]  = ($signed(smallest_sum) + $signed(smallest_carry)) >= 0;
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Near depth, clamped to the depth range
    // -------------------------------------------------------------------------
    wire [35:0] depth1     = {{2{depth_step[29]}}, depth_step, 4'd0};
    wire [35:0] depth3     = {depth_step3, 4'd0};
    wire [35:0] depth_high = (HIGH == 0) ? 36'd0
                           : (HIGH == 1) ? (depth1 << 2)
                           : (HIGH == 2) ? (depth1 << 3)
                           :               (depth3 << 2);
    wire [35:0] depth_low  = (LOW == 0)  ? 36'd0
                           : (LOW == 1)  ? depth1
                           : (LOW == 2)  ? (depth1 << 1)
                           :               depth3;
    wire [35:0] depth_base = {(wrap ? depth[63:32] : depth[31:0]), 4'd0};
    wire [35:0] near_sum   = depth_base ^ depth_high ^ depth_low;
    wire [35:0] near_carry = majority_z(depth_base, depth_high, depth_low) << 1;
    wire [35:0] near       = near_sum + near_carry;
    wire        near_low   = near[35];
    wire        near_high  = !near[35] && (|near[34:32]);
    wire [15:0] near16     = near_low ? 16'h0000 : (near_high ? 16'hFFFF : near[31:16]);

    reg  [2:0]  reached_q;
    reg  [2:0]  inside_q;
    reg  [15:0] near_q;
    reg         span_q;
    reg         nocull_q;

    always @(posedge lane_clk) begin
        reached_q <= edge_reached;
        inside_q  <= edge_inside;
        near_q    <= near16;
        span_q    <= in_span;
        nocull_q  <= nocull;
    end

    // -------------------------------------------------------------------------
    // Coarse-Z cull and masks
    // -------------------------------------------------------------------------
    wire culled = !nocull_q && (near_q > zmax);

    always @(posedge lane_clk) begin
        tile_hit  <= span_q && (&reached_q) && !culled;
        tile_full <= span_q && (&inside_q)  && !culled;
    end

endmodule
