// =============================================================================
// crw_zstore.v : coarse-Z banks, depth writes, clear and epoch
// =============================================================================

module crw_zstore (
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         issue_valid,
    input  wire [4:0]   issue_local_row,
    input  wire [7:0]   issue_col,
    output wire [255:0] zmax,

    input  wire         rop_valid,
    input  wire [47:0]  rop_data,
    input  wire         rop_enable,

    input  wire         clear_request,
    input  wire         clear_command,
    input  wire [15:0]  clear_depth,
    input  wire         segment_written,
    output wire         clear_busy,
    output reg  [3:0]   epoch,

    input  wire         bist_active,
    input  wire         bist_ren,
    input  wire [6:0]   bist_raddr,
    input  wire         bist_wen,
    input  wire [6:0]   bist_waddr,
    input  wire         bist_wdata,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire         bist_clear_fail,
    output wire [15:0]  bist_fail
);

    // -------------------------------------------------------------------------
    // Bank read addresses
    // -------------------------------------------------------------------------
    // Entry 15 r + column / 16 stays below 256, so 16 r is taken modulo 256
    wire [7:0]   entry_base = {issue_local_row[3:0], 4'd0} - {3'd0, issue_local_row} + {4'd0, issue_col[7:4]};

    reg          read_enable;
    reg  [111:0] read_word;
    reg  [15:0]  read_half;
    reg  [15:0]  read_half_data;

    always @(posedge gclk) begin
        if (!rst_n) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= issue_valid;
        end
    end

    // Lanes left of the start column read the next column group
    wire [15:0]  wrap_bits  = ~(16'hFFFF << issue_col[3:0]);

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_address
            wire [7:0] entry = entry_base + {7'd0, wrap_bits[b]};

            always @(posedge gclk) begin
                read_word[b*7 +: 7] <= entry[7:1];
                read_half[b]        <= entry[0];
            end
        end
    endgenerate

    always @(posedge gclk) begin
        read_half_data <= read_half;
    end

    // -------------------------------------------------------------------------
    // Clear engine and epoch
    // -------------------------------------------------------------------------
    reg          clear_active;
    reg  [6:0]   clear_word;
    reg  [15:0]  clear_value;
    reg          written;

    wire         clear_start = (clear_request || clear_command) && !clear_active;

    assign clear_busy = clear_active || clear_request || clear_command;

    always @(posedge gclk) begin
        if (!rst_n) begin
            clear_active <= 1'b0;
            clear_word   <= 7'd0;
            epoch        <= 4'd0;
            written      <= 1'b0;
        end else begin
            if (clear_start) begin
                clear_active <= 1'b1;
                clear_word   <= 7'd0;
                epoch        <= epoch + {3'd0, written};
                written      <= 1'b0;
            end else begin
                if (clear_active) begin
                    clear_word <= clear_word + 7'd1;
                    if (clear_word == 7'd127) begin
                        clear_active <= 1'b0;
                    end
                end
                if (segment_written) begin
                    written <= 1'b1;
                end
            end
        end
    end

    always @(posedge gclk) begin
        if (clear_start) begin
            clear_value <= clear_depth;
        end
    end

    // -------------------------------------------------------------------------
    // Depth writes from the ROP
    // -------------------------------------------------------------------------
    reg          rop_valid_q;
    reg  [47:0]  rop_data_q;
    reg          write_valid;
    reg  [3:0]   write_bank;
    reg  [6:0]   write_word;
    reg          write_half;
    reg  [31:0]  write_bounds;

    wire [11:0]  rop_index  = rop_data_q[43:32];
    wire [3:0]   rop_epoch  = rop_data_q[47:44];

    // Writes already in the pipeline are dropped once a clear starts
    wire         rop_accept = rop_valid_q
                           && rop_enable
                           && (rop_index[11:4] != 8'hFF)
                           && (rop_epoch == epoch)
                           && !clear_start
                           && !clear_active;

    always @(posedge gclk) begin
        if (!rst_n) begin
            rop_valid_q <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            rop_valid_q <= rop_valid;
            write_valid <= rop_accept;
        end
    end

    always @(posedge gclk) begin
        rop_data_q   <= rop_data;
        write_bank   <= rop_index[3:0];
        write_word   <= rop_index[11:5];
        write_half   <= rop_index[4];
        write_bounds <= rop_data_q[31:0];
    end

    wire [6:0]   bank_write_address = clear_active ? clear_word : write_word;
    wire [63:0]  bank_write_data    = clear_active ? {4{clear_value}} : {2{write_bounds}};
    wire [63:0]  bank_write_mask    = (clear_active || write_half)  ? {{32{1'b1}}, {32{clear_active}}}
                                                                    : {32'd0, {32{1'b1}}};

    // -------------------------------------------------------------------------
    // Banks
    // -------------------------------------------------------------------------
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_bank
            wire [63:0] read_data;
            wire        bank_write = clear_active || (write_valid && (write_bank == b));

            crw_rf128x64 u_bank (
                .clk             (gclk),
                .rst_n           (rst_n),
                .test_mode       (test_mode),
                .read_enable     (read_enable),
                .read_address    (read_word[b*7 +: 7]),
                .write_enable    (bank_write),
                .write_address   (bank_write_address),
                .write_data      (bank_write_data),
                .write_mask      (bank_write_mask),
                .bist_active     (bist_active),
                .bist_ren        (bist_ren),
                .bist_raddr      (bist_raddr),
                .bist_wen        (bist_wen),
                .bist_waddr      (bist_waddr),
                .bist_wdata      (bist_wdata),
                .bist_check      (bist_check),
                .bist_expect     (bist_expect),
                .bist_clear_fail (bist_clear_fail),
                .read_data       (read_data),
                .bist_fail       (bist_fail[b])
            );

            // zmax is the upper half of the tile's 32 bits
            assign zmax[b*16 +: 16] = read_half_data[b] ? read_data[63:48] : read_data[31:16];
        end
    endgenerate

endmodule
