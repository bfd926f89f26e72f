// =============================================================================
// crw_out.v : mask rotation, output queue and fine raster link
// =============================================================================

module crw_out (
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         port_rst_n,
    input  wire         scan_en,

    input  wire [31:0]  base_id,
    input  wire [7:0]   base_row,
    input  wire [7:0]   base_col,
    input  wire [11:0]  base_index,
    input  wire [3:0]   base_epoch,

    input  wire         mask_valid,
    input  wire [15:0]  lane_hit,
    input  wire [15:0]  lane_full,

    output reg          fr_valid,
    output reg  [95:0]  fr_data,
    input  wire         fr_ready,

    output reg          drop_return,
    output reg          send_return,
    output reg          segment_written
);

    // -------------------------------------------------------------------------
    // Segment fields, delayed to the mask stage
    // -------------------------------------------------------------------------
    reg  [63:0] test_info;
    reg  [63:0] mask_info;

    always @(posedge gclk) begin
        test_info <= {base_epoch, base_index, base_col, base_row, base_id};
        mask_info <= test_info;
    end

    // -------------------------------------------------------------------------
    // Rotation to start-column order and empty drop
    // -------------------------------------------------------------------------
    wire [3:0]  start_lane  = mask_info[43:40];
    wire [4:0]  start_back  = 5'd16 - {1'b0, start_lane};
    wire [15:0] hit_mask    = (lane_hit  >> start_lane) | (lane_hit  << start_back);
    wire [15:0] full_mask   = (lane_full >> start_lane) | (lane_full << start_back);
    wire        any_hit     = |lane_hit;
    wire        arrival     = mask_valid && any_hit;

    wire [95:0] segment     = {mask_info[63:60], full_mask, hit_mask, mask_info[59:0]};

    // -------------------------------------------------------------------------
    // Output queue
    // -------------------------------------------------------------------------
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    reg  [3:0]  count;

    // An arrival passes the empty queue straight into the output register.
    // Its entry is still written, so the gate enables stay off fr_ready.
    wire        queue_ready = count != 4'd0;
    wire        out_free    = !fr_valid || fr_ready;
    wire        queue_read  = out_free && queue_ready;
    wire        bypass      = out_free && !queue_ready;
    wire        queue_write = arrival && !bypass;

    wire [8*96-1:0] entry_bus;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_entry
            reg  [95:0] word;
            wire        entry_clk;

            crw_icg u_entry_gate (
                .clk         (gclk),
                .enable      (arrival && (write_pointer == e)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= segment;
            end

            assign entry_bus[e*96 +: 96] = word;
        end
    endgenerate

    always @(posedge gclk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (queue_write) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (queue_read) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, queue_write} - {3'd0, queue_read};
        end
    end

    // -------------------------------------------------------------------------
    // Output register, loaded straight from fr_ready
    // -------------------------------------------------------------------------
    always @(posedge gclk) begin
        if (!rst_n || !port_rst_n) begin
            fr_valid <= 1'b0;
        end else if (out_free) begin
            fr_valid <= queue_ready || arrival;
        end
    end

    always @(posedge gclk) begin
        if (queue_read) begin
            fr_data <= entry_bus[read_pointer*96 +: 96];
        end else if (bypass && arrival) begin
            fr_data <= segment;
        end
    end

    // -------------------------------------------------------------------------
    // Credit returns and epoch activity
    // -------------------------------------------------------------------------
    always @(posedge gclk) begin
        if (!rst_n) begin
            drop_return     <= 1'b0;
            send_return     <= 1'b0;
            segment_written <= 1'b0;
        end else begin
            drop_return     <= mask_valid && !any_hit;
            send_return     <= fr_valid && fr_ready;
            segment_written <= arrival;
        end
    end

endmodule
