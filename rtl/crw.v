// =============================================================================
// crw.v : coarse raster tile walker top level
// =============================================================================

module crw (
    input  wire         gclk,
    input  wire         grst_n,

    input  wire         tri_valid,
    input  wire [447:0] tri_data,
    output wire         tri_ready,

    output wire         fr_valid,
    output wire [95:0]  fr_data,
    input  wire         fr_ready,

    input  wire         rop_valid,
    input  wire [47:0]  rop_data,

    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    output wire         ring_out,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Scan chains are stitched after synthesis
    assign scan_out = 16'd0;

    // -------------------------------------------------------------------------
    // Walker reset
    // -------------------------------------------------------------------------
    // The walker resets one edge after the pin. The output valid flop also
    // takes the pin directly, so no segment is offered after a reset edge.
    reg walker_rst_n;

    always @(posedge gclk) begin
        walker_rst_n <= grst_n;
    end

    // -------------------------------------------------------------------------
    // Interconnect
    // -------------------------------------------------------------------------
    wire         in_valid;
    wire [447:0] in_data;
    wire         fifo_space;
    wire         fifo_empty;
    wire         entry_valid;
    wire [447:0] entry_data;
    wire         entry_take;

    wire         cfg_valid;
    wire [2:0]   cfg_engine;
    wire [15:0]  cfg_clear_depth;
    wire         cfg_cull_off;
    wire         bist_start;
    wire         status_clear_ok;
    wire         bist_done;
    wire         bist_busy;
    wire         bist_pass;
    wire [22:0]  bist_fail_map;
    wire [15:0]  bist_cycles;

    wire         accept_enable;
    wire         rop_enable;
    wire         clear_request;
    wire         clear_busy;
    wire         walker_idle;
    wire         input_idle = !in_valid && fifo_empty;

    wire         bist_active;
    wire         bist_ren;
    wire [6:0]   bist_raddr;
    wire         bist_wen;
    wire [6:0]   bist_waddr;
    wire         bist_wdata;
    wire         bist_check;
    wire         bist_expect;
    wire         bist_clear_fail;
    wire [6:0]   fifo_bist_fail;
    wire [15:0]  bank_bist_fail;

    wire         clear_command;
    wire         drop_return;
    wire         send_return;
    wire         segment_written;
    wire [3:0]   epoch;

    wire         issue_valid;
    wire [4:0]   issue_local_row;
    wire [7:0]   issue_col;
    wire         base_valid;
    wire [167:0] base_edge_max;
    wire [167:0] base_edge_min;
    wire [47:0]  base_edge_step;
    wire [53:0]  base_edge_step3;
    wire [63:0]  base_depth;
    wire [29:0]  base_depth_step;
    wire [31:0]  base_depth_step3;
    wire [15:0]  base_wrap;
    wire [15:0]  base_inside;
    wire         base_nocull;
    wire [31:0]  base_id;
    wire [7:0]   base_row;
    wire [7:0]   base_col;
    wire [11:0]  base_index;
    wire [3:0]   base_epoch;
    wire         test_valid;
    wire         mask_valid;

    wire [255:0] zmax;
    wire [15:0]  lane_hit;
    wire [15:0]  lane_full;

    // -------------------------------------------------------------------------
    // Triangle input and FIFO
    // -------------------------------------------------------------------------
    crw_in u_in (
        .gclk          (gclk),
        .grst_n        (grst_n),
        .tri_valid     (tri_valid),
        .tri_data      (tri_data),
        .tri_ready     (tri_ready),
        .accept_enable (accept_enable),
        .fifo_space    (fifo_space),
        .in_valid      (in_valid),
        .in_data       (in_data)
    );

    crw_fifo u_fifo (
        .gclk            (gclk),
        .grst_n          (grst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .in_valid        (in_valid),
        .in_data         (in_data),
        .fifo_space      (fifo_space),
        .entry_valid     (entry_valid),
        .entry_data      (entry_data),
        .entry_take      (entry_take),
        .fifo_empty      (fifo_empty),
        .bist_active     (bist_active),
        .bist_ren        (bist_ren),
        .bist_raddr      (bist_raddr),
        .bist_wen        (bist_wen),
        .bist_waddr      (bist_waddr),
        .bist_wdata      (bist_wdata),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear_fail (bist_clear_fail),
        .bist_fail       (fifo_bist_fail)
    );

    // -------------------------------------------------------------------------
    // Span solver
    // -------------------------------------------------------------------------
    // cull_off sets the nocull bit of the word that the span solver loads,
    // so a new value applies from the next triangle loaded
    wire [447:0] span_entry_data = {entry_data[447], entry_data[446] || cfg_cull_off, entry_data[445:0]};

    crw_span u_span (
        .gclk            (gclk),
        .rst_n           (walker_rst_n),
        .scan_en         (scan_en),
        .cfg_engine      (cfg_engine),
        .entry_valid     (entry_valid),
        .entry_data      (span_entry_data),
        .entry_take      (entry_take),
        .clear_busy      (clear_busy),
        .clear_command   (clear_command),
        .drop_return     (drop_return),
        .send_return     (send_return),
        .epoch           (epoch),
        .issue_valid     (issue_valid),
        .issue_local_row (issue_local_row),
        .issue_col       (issue_col),
        .base_valid      (base_valid),
        .base_edge_max   (base_edge_max),
        .base_edge_min   (base_edge_min),
        .base_edge_step   (base_edge_step),
        .base_edge_step3  (base_edge_step3),
        .base_depth       (base_depth),
        .base_depth_step  (base_depth_step),
        .base_depth_step3 (base_depth_step3),
        .base_wrap       (base_wrap),
        .base_inside     (base_inside),
        .base_nocull     (base_nocull),
        .base_id         (base_id),
        .base_row        (base_row),
        .base_col        (base_col),
        .base_index      (base_index),
        .base_epoch      (base_epoch),
        .test_valid      (test_valid),
        .mask_valid      (mask_valid),
        .walker_idle     (walker_idle)
    );

    // -------------------------------------------------------------------------
    // Coarse-Z store
    // -------------------------------------------------------------------------
    crw_zstore u_zstore (
        .gclk            (gclk),
        .rst_n           (walker_rst_n),
        .test_mode       (test_mode),
        .issue_valid     (issue_valid),
        .issue_local_row (issue_local_row),
        .issue_col       (issue_col),
        .zmax            (zmax),
        .rop_valid       (rop_valid),
        .rop_data        (rop_data),
        .rop_enable      (rop_enable),
        .clear_request   (clear_request),
        .clear_command   (clear_command),
        .clear_depth     (cfg_clear_depth),
        .segment_written (segment_written),
        .clear_busy      (clear_busy),
        .epoch           (epoch),
        .bist_active     (bist_active),
        .bist_ren        (bist_ren),
        .bist_raddr      (bist_raddr),
        .bist_wen        (bist_wen),
        .bist_waddr      (bist_waddr),
        .bist_wdata      (bist_wdata),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear_fail (bist_clear_fail),
        .bist_fail       (bank_bist_fail)
    );

    // -------------------------------------------------------------------------
    // Row tester, lane b beside bank b
    // -------------------------------------------------------------------------
    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_lane
            crw_lane #(
                .LANE (b)
            ) u_lane (
                .gclk       (gclk),
                .scan_en    (scan_en),
                .base_valid (base_valid),
                .test_valid (test_valid),
                .edge_max   (base_edge_max),
                .edge_min   (base_edge_min),
                .edge_step   (base_edge_step),
                .edge_step3  (base_edge_step3),
                .depth       (base_depth),
                .depth_step  (base_depth_step),
                .depth_step3 (base_depth_step3),
                .wrap       (base_wrap[b]),
                .in_span    (base_inside[b]),
                .nocull     (base_nocull),
                .zmax       (zmax[b*16 +: 16]),
                .tile_hit   (lane_hit[b]),
                .tile_full  (lane_full[b])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Output
    // -------------------------------------------------------------------------
    crw_out u_out (
        .gclk            (gclk),
        .rst_n           (walker_rst_n),
        .port_rst_n      (grst_n),
        .scan_en         (scan_en),
        .base_id         (base_id),
        .base_row        (base_row),
        .base_col        (base_col),
        .base_index      (base_index),
        .base_epoch      (base_epoch),
        .mask_valid      (mask_valid),
        .lane_hit        (lane_hit),
        .lane_full       (lane_full),
        .fr_valid        (fr_valid),
        .fr_data         (fr_data),
        .fr_ready        (fr_ready),
        .drop_return     (drop_return),
        .send_return     (send_return),
        .segment_written (segment_written)
    );

    // -------------------------------------------------------------------------
    // Memory BIST and configuration ring
    // -------------------------------------------------------------------------
    crw_bist u_bist (
        .gclk            (gclk),
        .grst_n          (grst_n),
        .scan_en         (scan_en),
        .cfg_valid       (cfg_valid),
        .bist_start      (bist_start),
        .input_idle      (input_idle),
        .walker_idle     (walker_idle),
        .clear_busy      (clear_busy),
        .bist_fail_in    ({bank_bist_fail, fifo_bist_fail}),
        .status_clear_ok (status_clear_ok),
        .accept_enable   (accept_enable),
        .rop_enable      (rop_enable),
        .clear_request   (clear_request),
        .bist_active     (bist_active),
        .bist_ren        (bist_ren),
        .bist_raddr      (bist_raddr),
        .bist_wen        (bist_wen),
        .bist_waddr      (bist_waddr),
        .bist_wdata      (bist_wdata),
        .bist_check      (bist_check),
        .bist_expect     (bist_expect),
        .bist_clear_fail (bist_clear_fail),
        .bist_done       (bist_done),
        .bist_busy       (bist_busy),
        .bist_pass       (bist_pass),
        .bist_fail_map   (bist_fail_map),
        .bist_cycles     (bist_cycles)
    );

    crw_ring u_ring (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in         (ring_in),
        .ring_shift      (ring_shift),
        .ring_capture    (ring_capture),
        .ring_update     (ring_update),
        .ring_out        (ring_out),
        .scan_en         (scan_en),
        .gclk            (gclk),
        .grst_n          (grst_n),
        .bist_done       (bist_done),
        .bist_busy       (bist_busy),
        .bist_pass       (bist_pass),
        .bist_fail_map   (bist_fail_map),
        .bist_cycles     (bist_cycles),
        .cfg_valid       (cfg_valid),
        .cfg_engine      (cfg_engine),
        .cfg_clear_depth (cfg_clear_depth),
        .cfg_cull_off    (cfg_cull_off),
        .bist_start      (bist_start),
        .status_clear_ok (status_clear_ok)
    );

endmodule
