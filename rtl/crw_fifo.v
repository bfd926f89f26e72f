// =============================================================================
// crw_fifo.v : triangle FIFO with two-entry prefetch
// =============================================================================

module crw_fifo (
    input  wire          gclk,
    input  wire          grst_n,
    input  wire          test_mode,
    input  wire          scan_en,

    input  wire          in_valid,
    input  wire [447:0]  in_data,
    output wire          fifo_space,

    output wire          entry_valid,
    output wire [447:0]  entry_data,
    input  wire          entry_take,
    output wire          fifo_empty,

    input  wire          bist_active,
    input  wire          bist_ren,
    input  wire [6:0]    bist_raddr,
    input  wire          bist_wen,
    input  wire [6:0]    bist_waddr,
    input  wire          bist_wdata,
    input  wire          bist_check,
    input  wire          bist_expect,
    input  wire          bist_clear_fail,
    output wire [6:0]    bist_fail
);

    // Space threshold
    // The ready flop in crw_in sees the count two edges late, and up to four words
    // can be on their way to the macros by then, so 60 keeps the count at 64 or below
    localparam [6:0] SPACE_LIMIT = 7'd60;

    reg  [5:0]   write_pointer;
    reg  [5:0]   read_pointer;
    reg  [6:0]   stored_count;
    reg          stored_any;
    reg          read_pending;
    reg          space_q;
    reg          head_valid;
    reg          tail_valid;
    reg  [447:0] head_data;
    reg  [447:0] tail_data;
    wire [447:0] read_word;

    // Read issue and prefetch moves
    // The macro output holds its word while ren_in is low, so it acts as a third
    // prefetch stage and the read enable depends on flops only
    wire pop;
    wire read_issue;
    wire capture;
    wire head_load;
    wire tail_load;

    assign pop        = entry_take && head_valid;
    assign read_issue = stored_any && (!read_pending || !tail_valid);
    assign capture    = read_pending && (!tail_valid || pop);
    assign head_load  = (capture && !head_valid) || (capture && pop && !tail_valid) || (pop && tail_valid);
    assign tail_load  = capture && (tail_valid || (head_valid && !pop));

    // Write pointer
    always @(posedge gclk) begin
        if (!grst_n) begin
            write_pointer <= 6'd0;
        end else if (in_valid) begin
            write_pointer <= write_pointer + 6'd1;
        end
    end

    // Read pointer
    always @(posedge gclk) begin
        if (!grst_n) begin
            read_pointer <= 6'd0;
        end else if (read_issue) begin
            read_pointer <= read_pointer + 6'd1;
        end
    end

    // Stored entry count
    reg [6:0] stored_next;

    always @(*) begin
        case ({in_valid, read_issue})
            2'b10:   stored_next = stored_count + 7'd1;
            2'b01:   stored_next = stored_count - 7'd1;
            default: stored_next = stored_count;
        endcase
    end

    always @(posedge gclk) begin
        if (!grst_n) begin
            stored_count <= 7'd0;
            stored_any   <= 1'b0;
            space_q      <= 1'b0;
        end else begin
            stored_count <= stored_next;
            stored_any   <= (stored_next != 7'd0);
            space_q      <= (stored_count <= SPACE_LIMIT);
        end
    end

    // Prefetch state
    always @(posedge gclk) begin
        if (!grst_n) begin
            read_pending <= 1'b0;
            head_valid   <= 1'b0;
            tail_valid   <= 1'b0;
        end else begin
            read_pending <= read_issue || (read_pending && !capture);
            head_valid   <= capture || tail_valid || (head_valid && !pop);
            tail_valid   <= (tail_valid && (!pop || capture)) || (head_valid && !tail_valid && !pop && capture);
        end
    end

    // Prefetch data
    wire head_clock;
    wire tail_clock;

    crw_icg u_head_icg (
        .clk         (gclk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clock)
    );

    crw_icg u_tail_icg (
        .clk         (gclk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clock)
    );

    always @(posedge head_clock) begin
        head_data <= tail_valid ? tail_data : read_word;
    end

    always @(posedge tail_clock) begin
        tail_data <= read_word;
    end

    // Macro slices
    genvar j;

    generate
        for (j = 0; j < 7; j = j + 1) begin : slice
            crw_rf64x64 u_rf (
                .clk             (gclk),
                .rst_n           (grst_n),
                .test_mode       (test_mode),
                .read_enable     (read_issue),
                .read_address    (read_pointer),
                .write_enable    (in_valid),
                .write_address   (write_pointer),
                .write_data      (in_data[64*j+63:64*j]),
                .write_mask      ({64{1'b1}}),
                .read_data       (read_word[64*j+63:64*j]),
                .bist_active     (bist_active),
                .bist_ren        (bist_ren),
                .bist_raddr      (bist_raddr),
                .bist_wen        (bist_wen),
                .bist_waddr      (bist_waddr),
                .bist_wdata      (bist_wdata),
                .bist_check      (bist_check),
                .bist_expect     (bist_expect),
                .bist_clear_fail (bist_clear_fail),
                .bist_fail       (bist_fail[j])
            );
        end
    endgenerate

    // Outputs
    assign fifo_space  = space_q;
    assign entry_valid = head_valid;
    assign entry_data  = head_data;
    assign fifo_empty  = !stored_any && !read_pending && !head_valid;

endmodule
