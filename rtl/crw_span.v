// =============================================================================
// crw_span.v : span solver, row stepping and segment issue
// =============================================================================

module crw_span (
    input  wire         gclk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [2:0]   cfg_engine,

    input  wire         entry_valid,
    input  wire [447:0] entry_data,
    output wire         entry_take,

    input  wire         clear_busy,
    output reg          clear_command,

    input  wire         drop_return,
    input  wire         send_return,
    input  wire [3:0]   epoch,

    output reg          issue_valid,
    output wire [4:0]   issue_local_row,
    output reg  [7:0]   issue_col,

    output reg          base_valid,
    output reg  [167:0] base_edge_max,
    output reg  [167:0] base_edge_min,
    output reg  [47:0]  base_edge_step,
    output reg  [53:0]  base_edge_step3,
    output reg  [63:0]  base_depth,
    output reg  [29:0]  base_depth_step,
    output reg  [31:0]  base_depth_step3,
    output reg  [15:0]  base_wrap,
    output reg  [15:0]  base_inside,
    output reg          base_nocull,
    output reg  [31:0]  base_id,
    output reg  [7:0]   base_row,
    output reg  [7:0]   base_col,
    output reg  [11:0]  base_index,
    output reg  [3:0]   base_epoch,

    output reg          test_valid,
    output reg          mask_valid,
    output wire         walker_idle
);

    localparam XW = 25;
    localparam EW = 32;
    localparam CW = 26;
    localparam ZW = 36;
    localparam CREDITS = 4'd9;

    // Three-operand sums are written as a carry-save step and one adder, so
    // that synthesis shares no partial sum between them
    function [XW-1:0] majority_x;
        input [XW-1:0] x;
        input [XW-1:0] y;
        input [XW-1:0] z;
        majority_x = (x & y) | (x & z) | (y & z);
    endfunction

    function [CW-1:0] majority_c;
        input [CW-1:0] x;
        input [CW-1:0] y;
        input [CW-1:0] z;
        majority_c = (x & y) | (x & z) | (y & z);
    endfunction

    function [EW-1:0] majority_e;
        input [EW-1:0] x;
        input [EW-1:0] y;
        input [EW-1:0] z;
        majority_e = (x & y) | (x & z) | (y & z);
    endfunction

    function [ZW-1:0] majority_z;
        input [ZW-1:0] x;
        input [ZW-1:0] y;
        input [ZW-1:0] z;
        majority_z = (x & y) | (x & z) | (y & z);
    endfunction

    genvar k;
    genvar s;

    // =========================================================================
    // Triangle load, first owned row and small multiples
    // =========================================================================
    wire [7:0]   entry_col_min = entry_data[39:32];
    wire [7:0]   entry_col_max = entry_data[47:40];
    wire [7:0]   entry_row_min = entry_data[55:48];
    wire [7:0]   entry_row_max = entry_data[63:56];
    wire [29:0]  entry_dzdx    = entry_data[415:386];
    wire [29:0]  entry_dzdy    = entry_data[445:416];
    wire         entry_command = entry_data[447];
    wire         entry_clear   = entry_command && (entry_data[7:0] == 8'h01);
    wire         entry_noop    = entry_command && !entry_clear;

    wire [2:0]   entry_offset  = cfg_engine - entry_row_min[2:0];
    wire [8:0]   entry_row     = {1'b0, entry_row_min} + {6'd0, entry_offset};
    wire [7:0]   entry_row_end = (entry_row_max > 8'd134) ? 8'd134 : entry_row_max;
    wire [7:0]   entry_col_end = (entry_col_max > 8'd239) ? 8'd239 : entry_col_max;

    reg          load_valid;
    reg          load_clear;
    reg          load_rows;
    reg  [31:0]  load_id;
    reg          load_nocull;
    reg  [7:0]   load_col_min;
    reg  [7:0]   load_col_max;
    reg  [7:0]   load_row_max;
    reg  [8:0]   load_row;
    reg  [2:0]   load_offset;
    reg  [33:4]  load_z0;
    reg  [29:0]  load_dzdx;
    reg  [29:0]  load_dzdy;
    reg  [31:0]  load_dzdx3;
    reg  [31:0]  load_dzdy3;
    reg  [ZW-1:4] load_depth_corner;

    wire         load_move;
    wire         load_ready = !load_valid || load_move;

    assign entry_take = entry_valid && (entry_noop || load_ready);

    wire         entry_load = entry_valid && !entry_noop && load_ready;

    always @(posedge gclk) begin
        if (!rst_n) begin
            load_valid <= 1'b0;
        end else if (load_ready) begin
            load_valid <= entry_load;
        end
    end

    wire [ZW-1:0] entry_dzdx16 = {{(ZW-34){entry_dzdx[29]}}, entry_dzdx, 4'd0};
    wire [ZW-1:0] entry_dzdy16 = {{(ZW-34){entry_dzdy[29]}}, entry_dzdy, 4'd0};

    always @(posedge gclk) begin
        if (entry_load) begin
            load_clear        <= entry_command;
            load_rows         <= !entry_command && (entry_row <= {1'b0, entry_row_end});
            load_id           <= entry_data[31:0];
            load_nocull       <= entry_data[446];
            load_col_min      <= entry_col_min;
            load_col_max      <= entry_col_end;
            load_row_max      <= entry_row_end;
            load_row          <= entry_row;
            load_offset       <= entry_offset;
            load_z0           <= entry_data[385:356];
            load_dzdx         <= entry_dzdx;
            load_dzdy         <= entry_dzdy;
            load_dzdx3        <= {{2{entry_dzdx[29]}}, entry_dzdx} + {entry_dzdx[29], entry_dzdx, 1'b0};
            load_dzdy3        <= {{2{entry_dzdy[29]}}, entry_dzdy} + {entry_dzdy[29], entry_dzdy, 1'b0};
            load_depth_corner <= (entry_dzdx[29] ? entry_dzdx16[ZW-1:4] : {(ZW-4){1'b0}})
                               + (entry_dzdy[29] ? entry_dzdy16[ZW-1:4] : {(ZW-4){1'b0}});
        end
    end

    // Row offset and column part copies for the edges
    // Each select drives several hundred multiplexer inputs of the first-row
    // sums, so the edges get their own copy and the originals serve the depth.
    // The copies load whenever the stage is free, which gives them the same
    // value while load_valid is set and keeps synthesis from merging them
    // with the originals.
    reg  [2:0]   load_edge_offset;
    reg  [3:0]   load_edge_column;

    always @(posedge gclk) begin
        if (load_ready) begin
            load_edge_offset <= entry_offset;
            load_edge_column <= entry_col_min[3:0];
        end
    end

    // Edge fields
    wire [47:0]     load_a;
    wire [53:0]     load_a3;
    wire [47:0]     load_b;
    wire [53:0]     load_b3;
    wire [89:0]     load_c;
    wire [50:0]     load_x0;
    wire [50:0]     load_dx;
    wire [56:0]     load_dx3;
    wire [11:0]     load_factor;
    wire [2:0]      load_left;
    wire [2:0]      load_right;
    wire [3*CW-1:0] load_corner_high;
    wire [3*CW-1:0] load_corner_low;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_load
            wire [15:0] a     = entry_data[64 + 96*k +: 16];
            wire [15:0] b     = entry_data[80 + 96*k +: 16];
            wire [16:0] dx    = entry_data[143 + 96*k +: 17];
            wire        left  = !a[15] && (a != 16'd0);
            wire        right = a[15];

            // Bracket bound of the row is the intercept at its top or bottom
            wire        widen = left ? dx[16] : (right && !dx[16]);

            wire [CW-1:0] a16 = {{(CW-20){a[15]}}, a, 4'd0};
            wire [CW-1:0] b16 = {{(CW-20){b[15]}}, b, 4'd0};

            reg  [15:0]   a_q;
            reg  [17:0]   a3_q;
            reg  [15:0]   b_q;
            reg  [17:0]   b3_q;
            reg  [29:0]   c_q;
            reg  [16:0]   x0_q;
            reg  [16:0]   dx_q;
            reg  [18:0]   dx3_q;
            reg  [3:0]    factor_q;
            reg           left_q;
            reg           right_q;
            reg  [CW-1:4] high_q;
            reg  [CW-1:4] low_q;

            always @(posedge gclk) begin
                if (entry_load) begin
                    a_q      <= a;
                    a3_q     <= {{2{a[15]}}, a} + {a[15], a, 1'b0};
                    b_q      <= b;
                    b3_q     <= {{2{b[15]}}, b} + {b[15], b, 1'b0};
                    c_q      <= entry_data[96 + 96*k +: 30];
                    x0_q     <= entry_data[126 + 96*k +: 17];
                    dx_q     <= dx;
                    dx3_q    <= {{2{dx[16]}}, dx} + {dx[16], dx, 1'b0};
                    factor_q <= {1'b0, entry_offset} + {3'd0, widen};
                    left_q   <= left;
                    right_q  <= right;
                    high_q   <= (a[15] ? {(CW-4){1'b0}} : a16[CW-1:4]) + (b[15] ? {(CW-4){1'b0}} : b16[CW-1:4]);
                    low_q    <= (a[15] ? a16[CW-1:4] : {(CW-4){1'b0}}) + (b[15] ? b16[CW-1:4] : {(CW-4){1'b0}});
                end
            end

            assign load_a[k*16 +: 16]            = a_q;
            assign load_a3[k*18 +: 18]           = a3_q;
            assign load_b[k*16 +: 16]            = b_q;
            assign load_b3[k*18 +: 18]           = b3_q;
            assign load_c[k*30 +: 30]            = c_q;
            assign load_x0[k*17 +: 17]           = x0_q;
            assign load_dx[k*17 +: 17]           = dx_q;
            assign load_dx3[k*19 +: 19]          = dx3_q;
            assign load_factor[k*4 +: 4]         = factor_q;
            assign load_left[k]                  = left_q;
            assign load_right[k]                 = right_q;
            // The corner sums end in 0001 and 0000, since a16 and b16 end in
            // four zero bits, so only their upper bits are held
            assign load_corner_high[k*CW +: CW]  = {high_q, 4'b0001};
            assign load_corner_low[k*CW +: CW]   = {low_q, 4'b0000};
        end
    endgenerate

    // =========================================================================
    // Values at the first owned row
    // =========================================================================
    // Products by 0 to 15 are two picks from 0, x, 2x and 3x, so no sum here
    // has more than three operands
    wire [3:0]      load_col_part = load_col_min[3:0];
    wire [3*(XW-3)-1:0] first_intercept;
    wire [3*EW-1:0]     first_edge;
    wire [3*(CW-4)-1:0] first_corner_max;
    wire [3*(CW-4)-1:0] first_corner_min;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_first
            wire [XW-1:0] dx1 = {{(XW-17){load_dx[k*17+16]}}, load_dx[k*17 +: 17]};
            wire [XW-1:0] dx3 = {{(XW-19){load_dx3[k*19+18]}}, load_dx3[k*19 +: 19]};
            wire [3:0]    m   = load_factor[k*4 +: 4];

            wire [XW-1:0] step_low  = (m[1:0] == 2'd0) ? {XW{1'b0}}
                                    : (m[1:0] == 2'd1) ? dx1
                                    : (m[1:0] == 2'd2) ? (dx1 << 1)
                                    :                    dx3;
            wire [XW-1:0] step_high = (m[3:2] == 2'd0) ? {XW{1'b0}}
                                    : (m[3:2] == 2'd1) ? (dx1 << 2)
                                    :                    (dx1 << 3);

            wire [XW-1:0] x0  = {{(XW-17){load_x0[k*17+16]}}, load_x0[k*17 +: 17]};

            wire [XW-1:0] intercept = (x0 ^ step_low ^ step_high)
                                    + (majority_x(x0, step_low, step_high) << 1);

            // The three low bits of an intercept never reach its column, since
            // the row step adds eight times dx, so the slots do not hold them
            assign first_intercept[k*(XW-3) +: XW-3] = intercept[XW-1:3];

            wire [EW-1:0] b1 = {{(EW-20){load_b[k*16+15]}}, load_b[k*16 +: 16], 4'd0};
            wire [EW-1:0] b3 = {{(EW-22){load_b3[k*18+17]}}, load_b3[k*18 +: 18], 4'd0};

            wire [EW-1:0] row_low   = (load_edge_offset[1:0] == 2'd0) ? {EW{1'b0}}
                                    : (load_edge_offset[1:0] == 2'd1) ? b1
                                    : (load_edge_offset[1:0] == 2'd2) ? (b1 << 1)
                                    :                                   b3;
            wire [EW-1:0] row_high  = load_edge_offset[2] ? (b1 << 2) : {EW{1'b0}};

            wire [EW-1:0] c   = {{(EW-30){load_c[k*30+29]}}, load_c[k*30 +: 30]};

            assign first_edge[k*EW +: EW] = (c ^ row_low ^ row_high)
                                          + (majority_e(c, row_low, row_high) << 1);

            // Edge offset back to the start of the column group
            wire [CW-1:0] a1 = {{(CW-20){load_a[k*16+15]}}, load_a[k*16 +: 16], 4'd0};
            wire [CW-1:0] a3 = {{(CW-22){load_a3[k*18+17]}}, load_a3[k*18 +: 18], 4'd0};

            wire [CW-1:0] col_low   = (load_edge_column[1:0] == 2'd0) ? {CW{1'b0}}
                                    : (load_edge_column[1:0] == 2'd1) ? a1
                                    : (load_edge_column[1:0] == 2'd2) ? (a1 << 1)
                                    :                                   a3;
            wire [CW-1:0] col_high  = (load_edge_column[3:2] == 2'd0) ? {CW{1'b0}}
                                    : (load_edge_column[3:2] == 2'd1) ? (a1 << 2)
                                    : (load_edge_column[3:2] == 2'd2) ? (a1 << 3)
                                    :                                   (a3 << 2);

            // Both subtractions take their plus one from the free carry bit and
            // from the bias of the largest corner. The smallest corner stays
            // biased by minus one for the strict full test.
            wire [CW-1:0] high = load_corner_high[k*CW +: CW];
            wire [CW-1:0] low  = load_corner_low[k*CW +: CW];

            wire [CW-1:0] corner_max = (high ^ ~col_low ^ ~col_high)
                                     + ((majority_c(high, ~col_low, ~col_high) << 1) | {{(CW-1){1'b0}}, 1'b1});
            wire [CW-1:0] corner_min = (low ^ ~col_low ^ ~col_high)
                                     + ((majority_c(low, ~col_low, ~col_high) << 1) | {{(CW-1){1'b0}}, 1'b1});

            // Low four bits are constant, 0000 for the largest corner and 1111
            // for the smallest, so the slots hold only the rest
            assign first_corner_max[k*(CW-4) +: CW-4] = corner_max[CW-1:4];
            assign first_corner_min[k*(CW-4) +: CW-4] = corner_min[CW-1:4];
        end
    endgenerate

    wire [ZW-1:0] dzdy1 = {{(ZW-34){load_dzdy[29]}}, load_dzdy, 4'd0};
    wire [ZW-1:0] dzdy3 = {load_dzdy3, 4'd0};
    wire [ZW-1:0] dzdx1 = {{(ZW-34){load_dzdx[29]}}, load_dzdx, 4'd0};
    wire [ZW-1:0] dzdx3 = {load_dzdx3, 4'd0};

    wire [ZW-1:0] depth_row_low  = (load_offset[1:0] == 2'd0) ? {ZW{1'b0}}
                                 : (load_offset[1:0] == 2'd1) ? dzdy1
                                 : (load_offset[1:0] == 2'd2) ? (dzdy1 << 1)
                                 :                              dzdy3;
    wire [ZW-1:0] depth_row_high = load_offset[2] ? (dzdy1 << 2) : {ZW{1'b0}};
    wire [ZW-1:0] depth_col_low  = (load_col_part[1:0] == 2'd0) ? {ZW{1'b0}}
                                 : (load_col_part[1:0] == 2'd1) ? dzdx1
                                 : (load_col_part[1:0] == 2'd2) ? (dzdx1 << 1)
                                 :                                dzdx3;
    wire [ZW-1:0] depth_col_high = (load_col_part[3:2] == 2'd0) ? {ZW{1'b0}}
                                 : (load_col_part[3:2] == 2'd1) ? (dzdx1 << 2)
                                 : (load_col_part[3:2] == 2'd2) ? (dzdx1 << 3)
                                 :                                (dzdx3 << 2);

    // Every depth step ends in four zero bits, so the four low bits of z0
    // never reach the near depth and are not loaded. The corner offset ends
    // in 0001 for the same reason.
    wire [ZW-1:0] depth_origin       = {{(ZW-34){load_z0[33]}}, load_z0, 4'd0};
    wire [ZW-1:0] depth_corner_start = {load_depth_corner, 4'b0001};
    wire [ZW-1:0] first_depth        = (depth_origin ^ depth_row_low ^ depth_row_high)
                                     + (majority_z(depth_origin, depth_row_low, depth_row_high) << 1);
    wire [ZW-1:0] first_depth_corner = (depth_corner_start ^ ~depth_col_low ^ ~depth_col_high)
                                     + ((majority_z(depth_corner_start, ~depth_col_low, ~depth_col_high) << 1) | {{(ZW-1){1'b0}}, 1'b1});

    // =========================================================================
    // Triangle slots
    // =========================================================================
    reg          active;
    reg          load_slot;

    // Slot select copies by destination
    // The select drives several hundred multiplexer inputs, so the control,
    // the bracket of each edge, the box and the row values of each edge get
    // their own copy, and active serves the issue registers. Every copy
    // toggles from its own value, so synthesis keeps it apart.
    reg          active_control;
    reg  [2:0]   active_bound;
    reg          active_box;
    reg  [2:0]   active_row;

    wire [1:0]   slot_rows;
    wire [1:0]   slot_last;
    wire [1:0]   slot_clear;

    wire         take_row;
    wire         clear_done;

    wire         slot_free  = !(load_slot ? (slot_rows[1] || slot_clear[1])
                                          : (slot_rows[0] || slot_clear[0]));
    wire         slot_fill  = load_valid && (load_rows || load_clear);

    // A triangle without an owned row leaves the load register without a slot
    assign load_move = load_valid && (slot_free || !slot_fill);

    wire [2*32-1:0]     slot_id_bus;
    wire [1:0]          slot_nocull_bus;
    wire [2*3-1:0]      slot_left_bus;
    wire [2*3-1:0]      slot_right_bus;
    wire [2*8-1:0]      slot_col_min_bus;
    wire [2*8-1:0]      slot_col_max_bus;
    wire [2*48-1:0]     slot_a_bus;
    wire [2*30-1:0]     slot_dzdx_bus;
    wire [2*3*CW-1:0]   slot_corner_max_bus;
    wire [2*3*CW-1:0]   slot_corner_min_bus;
    wire [2*(ZW-4)-1:0] slot_depth_corner_bus;
    wire [2*9-1:0]      slot_row_bus;
    wire [2*3*XW-1:0]   slot_intercept_bus;
    wire [2*3*EW-1:0]   slot_edge_bus;
    wire [2*(ZW-4)-1:0] slot_depth_bus;

    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            reg  [31:0]     id;
            reg             nocull;
            reg  [2:0]      left;
            reg  [2:0]      right;
            reg  [7:0]      col_min;
            reg  [7:0]      col_max;
            reg  [7:0]      row_max;
            reg  [47:0]     a;
            reg  [47:0]     b;
            reg  [50:0]     dx;
            reg  [29:0]     dzdx;
            reg  [29:0]     dzdy;
            reg  [3*(CW-4)-1:0] corner_max;
            reg  [3*(CW-4)-1:0] corner_min;
            reg  [ZW-1:4]       depth_corner;
            reg  [8:0]          row;
            reg  [3*(XW-3)-1:0] intercept;
            reg  [3*EW-1:0]     edge_value;
            reg  [ZW-1:4]       depth;
            reg             rows;
            reg             last;
            reg             clear;

            wire            slot_load = load_move && slot_fill && (load_slot == s);
            wire            slot_step = take_row && (active_control == s);

            // Row step of eight tile rows
            wire [3*(XW-3)-1:0] intercept_next;
            wire [3*EW-1:0]     edge_next;
            genvar m;
            for (m = 0; m < 3; m = m + 1) begin : g_step
                wire [XW-4:0] dx_ext = {{(XW-20){dx[m*17+16]}}, dx[m*17 +: 17]};
                wire [EW-1:0] b_ext  = {{(EW-16){b[m*16+15]}}, b[m*16 +: 16]};
                assign intercept_next[m*(XW-3) +: XW-3] = intercept[m*(XW-3) +: XW-3] + dx_ext;
                assign edge_next[m*EW +: EW]            = edge_value[m*EW +: EW] + (b_ext << 7);

                // Bus values, low bits padded
                assign slot_intercept_bus[(s*3+m)*XW +: XW]  = {intercept[m*(XW-3) +: XW-3], 3'b000};
                assign slot_corner_max_bus[(s*3+m)*CW +: CW] = {corner_max[m*(CW-4) +: CW-4], 4'b0000};
                assign slot_corner_min_bus[(s*3+m)*CW +: CW] = {corner_min[m*(CW-4) +: CW-4], 4'b1111};
            end
            wire [ZW-5:0]   depth_step = {{(ZW-34){dzdy[29]}}, dzdy};
            wire [ZW-1:4]   depth_next = depth + (depth_step << 3);
            wire [8:0]      row_next   = row + 9'd8;

            // Triangle constants
            always @(posedge gclk) begin
                if (slot_load) begin
                    id           <= load_id;
                    nocull       <= load_nocull;
                    left         <= load_left;
                    right        <= load_right;
                    col_min      <= load_col_min;
                    col_max      <= load_col_max;
                    row_max      <= load_row_max;
                    a            <= load_a;
                    b            <= load_b;
                    dx           <= load_dx;
                    dzdx         <= load_dzdx;
                    dzdy         <= load_dzdy;
                    corner_max   <= first_corner_max;
                    corner_min   <= first_corner_min;
                    depth_corner <= first_depth_corner[ZW-1:4];
                end
            end

            // Row state
            always @(posedge gclk) begin
                if (slot_load) begin
                    row        <= load_row;
                    intercept  <= first_intercept;
                    edge_value <= first_edge;
                    depth      <= first_depth[ZW-1:4];
                end else if (slot_step) begin
                    row        <= row_next;
                    intercept  <= intercept_next;
                    edge_value <= edge_next;
                    depth      <= depth_next;
                end
            end

            // Occupancy
            always @(posedge gclk) begin
                if (!rst_n) begin
                    rows  <= 1'b0;
                    last  <= 1'b0;
                    clear <= 1'b0;
                end else if (slot_load) begin
                    rows  <= load_rows;
                    last  <= (load_row + 9'd8) > {1'b0, load_row_max};
                    clear <= load_clear;
                end else begin
                    if (slot_step) begin
                        rows <= !last;
                        last <= (row_next + 9'd8) > {1'b0, row_max};
                    end
                    if (clear_done && (active_control == s)) begin
                        clear <= 1'b0;
                    end
                end
            end

            assign slot_rows[s]                        = rows;
            assign slot_last[s]                        = last;
            assign slot_clear[s]                       = clear;
            assign slot_id_bus[s*32 +: 32]             = id;
            assign slot_nocull_bus[s]                  = nocull;
            assign slot_left_bus[s*3 +: 3]             = left;
            assign slot_right_bus[s*3 +: 3]            = right;
            assign slot_col_min_bus[s*8 +: 8]          = col_min;
            assign slot_col_max_bus[s*8 +: 8]          = col_max;
            assign slot_a_bus[s*48 +: 48]              = a;
            assign slot_dzdx_bus[s*30 +: 30]           = dzdx;
            assign slot_depth_corner_bus[s*(ZW-4) +: ZW-4] = depth_corner;
            assign slot_row_bus[s*9 +: 9]                  = row;
            assign slot_edge_bus[s*3*EW +: 3*EW]           = edge_value;
            assign slot_depth_bus[s*(ZW-4) +: ZW-4]        = depth;
        end
    endgenerate

    // Slot order
    always @(posedge gclk) begin
        if (!rst_n) begin
            load_slot <= 1'b0;
        end else if (load_move && slot_fill) begin
            load_slot <= !load_slot;
        end
    end

    wire active_flip = (take_row && (active_control ? slot_last[1] : slot_last[0])) || clear_done;

    always @(posedge gclk) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else if (active_flip) begin
            active <= !active;
        end
    end

    always @(posedge gclk) begin
        if (!rst_n) begin
            active_control <= 1'b0;
            active_bound   <= 3'b000;
            active_box     <= 1'b0;
            active_row     <= 3'b000;
        end else if (active_flip) begin
            active_control <= !active_control;
            active_bound   <= ~active_bound;
            active_box     <= !active_box;
            active_row     <= ~active_row;
        end
    end

    // =========================================================================
    // Bracket of the active slot's next row
    // =========================================================================
    wire [7:0]      act_col_min   = slot_col_min_bus[active_box*8 +: 8];
    wire [7:0]      act_col_max   = slot_col_max_bus[active_box*8 +: 8];

    wire [31:0]     left_bound;
    wire [31:0]     right_bound;
    wire [2:0]      right_negative;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_bound
            wire          select   = active_bound[k];
            wire [XW-1:0] x        = select ? slot_intercept_bus[(3+k)*XW +: XW] : slot_intercept_bus[k*XW +: XW];
            wire          left     = select ? slot_left_bus[3+k] : slot_left_bus[k];
            wire          right    = select ? slot_right_bus[3+k] : slot_right_bus[k];
            wire          negative = x[XW-1];
            wire          beyond   = !negative && (|x[XW-2:15]);
            wire [7:0]    column   = negative ? 8'h00 : (beyond ? 8'hFF : x[14:7]);

            assign left_bound[8*k+8 +: 8]  = left  ? column : 8'h00;
            assign right_bound[8*k+8 +: 8] = right ? column : 8'hFF;
            assign right_negative[k]       = right && negative;
        end
    endgenerate

    assign left_bound[7:0]  = act_col_min;
    assign right_bound[7:0] = act_col_max;

    // Pairwise compares in parallel keep the bracket shallow
    wire l01 = left_bound[7:0]   >= left_bound[15:8];
    wire l02 = left_bound[7:0]   >= left_bound[23:16];
    wire l03 = left_bound[7:0]   >= left_bound[31:24];
    wire l12 = left_bound[15:8]  >= left_bound[23:16];
    wire l13 = left_bound[15:8]  >= left_bound[31:24];
    wire l23 = left_bound[23:16] >= left_bound[31:24];

    wire r01 = right_bound[7:0]   <= right_bound[15:8];
    wire r02 = right_bound[7:0]   <= right_bound[23:16];
    wire r03 = right_bound[7:0]   <= right_bound[31:24];
    wire r12 = right_bound[15:8]  <= right_bound[23:16];
    wire r13 = right_bound[15:8]  <= right_bound[31:24];
    wire r23 = right_bound[23:16] <= right_bound[31:24];

    wire [3:0] left_select;
    wire [3:0] right_select;

    assign left_select[0]  =  l01 &&  l02 &&  l03;
    assign left_select[1]  = !l01 &&  l12 &&  l13;
    assign left_select[2]  = !l02 && !l12 &&  l23;
    assign left_select[3]  = !l03 && !l13 && !l23;

    assign right_select[0] =  r01 &&  r02 &&  r03;
    assign right_select[1] = !r01 &&  r12 &&  r13;
    assign right_select[2] = !r02 && !r12 &&  r23;
    assign right_select[3] = !r03 && !r13 && !r23;

    wire [15:0] pair_ok;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_pair_left
            for (j = 0; j < 4; j = j + 1) begin : g_pair_right
                assign pair_ok[4*i+j] = left_bound[8*i +: 8] <= right_bound[8*j +: 8];
            end
        end
    endgenerate

    reg  [7:0] bracket_left;
    reg  [7:0] bracket_right;
    reg  [3:0] bracket_group;
    integer    n;

    always @* begin
        bracket_left  = 8'd0;
        bracket_right = 8'd0;
        bracket_group = 4'd0;
        for (n = 0; n < 4; n = n + 1) begin
            bracket_left  = bracket_left  | (left_bound[8*n +: 8] & {8{left_select[n]}});
            bracket_right = bracket_right | (right_bound[8*n +: 8] & {8{right_select[n]}});
            bracket_group = bracket_group
                          | ((left_bound[8*n+4 +: 4] - act_col_min[7:4]) & {4{left_select[n]}});
        end
    end

    wire bracket_open = (&pair_ok) && !(|right_negative);

    // =========================================================================
    // Segment issue
    // =========================================================================
    reg  [7:0]      issue_row;
    reg  [7:0]      issue_end;
    reg  [3:0]      issue_group;
    reg  [3:0]      issue_group_next;
    reg  [3*(EW-4)-1:0] issue_edge_max;
    reg  [3*(EW-4)-1:0] issue_edge_min;
    reg  [ZW-1:4]       issue_depth;
    reg  [31:0]     issue_id;
    reg             issue_nocull;
    reg  [47:0]     issue_a;
    reg  [53:0]     issue_a3;
    reg  [29:0]     issue_dzdx;
    reg  [31:0]     issue_dzdx3;
    reg  [3:0]      credits;
    reg             empty_return;

    wire act_rows  = active_control ? slot_rows[1] : slot_rows[0];
    wire cont      = ({1'b0, issue_col} + 9'd16) <= {1'b0, issue_end};
    wire credit_ok = credits != 4'd0;

    assign take_row        = !cont && act_rows && credit_ok;
    assign issue_local_row = issue_row[7:3];

    wire   step_cont = cont && credit_ok;
    wire   claim     = step_cont || take_row;

    // Position in the row
    always @(posedge gclk) begin
        if (!rst_n) begin
            issue_col <= 8'd0;
            issue_end <= 8'd0;
        end else if (step_cont) begin
            issue_col <= issue_col + 8'd16;
        end else if (take_row) begin
            issue_col <= bracket_left;
            issue_end <= bracket_right;
        end
    end

    always @(posedge gclk) begin
        if (step_cont) begin
            issue_group      <= issue_group + 4'd1;
            issue_group_next <= issue_group_next + 4'd1;
        end else if (take_row) begin
            issue_group      <= bracket_group;
            issue_group_next <= bracket_group + 4'd1;
        end
    end

    // Group copies, one per edge
    // Each group selects the step multiples of every edge and of the depth,
    // several hundred multiplexer inputs, so every edge gets its own copy and
    // issue_group and issue_group_next serve the depth. Every copy counts from
    // its own value, so synthesis keeps it apart.
    wire [11:0] issue_edge_group;
    wire [11:0] issue_edge_group_next;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_edge_group
            reg  [3:0] group;
            reg  [3:0] group_next;

            always @(posedge gclk) begin
                if (step_cont) begin
                    group      <= group + 4'd1;
                    group_next <= group_next + 4'd1;
                end else if (take_row) begin
                    group      <= bracket_group;
                    group_next <= bracket_group + 4'd1;
                end
            end

            assign issue_edge_group[k*4 +: 4]      = group;
            assign issue_edge_group_next[k*4 +: 4] = group_next;
        end
    endgenerate

    // Row values with the corner constants folded in
    wire [3*EW-1:0] act_edge;
    wire [3*CW-1:0] act_max;
    wire [3*CW-1:0] act_min;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_row_select
            wire select = active_row[k];

            assign act_edge[k*EW +: EW] = select ? slot_edge_bus[(3+k)*EW +: EW] : slot_edge_bus[k*EW +: EW];
            assign act_max[k*CW +: CW]  = select ? slot_corner_max_bus[(3+k)*CW +: CW] : slot_corner_max_bus[k*CW +: CW];
            assign act_min[k*CW +: CW]  = select ? slot_corner_min_bus[(3+k)*CW +: CW] : slot_corner_min_bus[k*CW +: CW];
        end
    endgenerate

    wire [47:0]     act_a      = slot_a_bus[active*48 +: 48];
    wire [29:0]     act_dzdx   = slot_dzdx_bus[active*30 +: 30];
    wire [3*(EW-4)-1:0] row_edge_max;
    wire [3*(EW-4)-1:0] row_edge_min;
    wire [53:0]         act_a3;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_row_edge
            wire [15:0] a = act_a[k*16 +: 16];

            wire [EW-1:0] edge_max = act_edge[k*EW +: EW]
                                   + {{(EW-CW){act_max[k*CW+CW-1]}}, act_max[k*CW +: CW]};
            wire [EW-1:0] edge_min = act_edge[k*EW +: EW]
                                   + {{(EW-CW){act_min[k*CW+CW-1]}}, act_min[k*CW +: CW]};

            // Lanes add steps with four zero low bits and test only the sign,
            // so the low four bits of the row values go no further
            assign row_edge_max[k*(EW-4) +: EW-4] = edge_max[EW-1:4];
            assign row_edge_min[k*(EW-4) +: EW-4] = edge_min[EW-1:4];
            assign act_a3[k*18 +: 18]       = {{2{a[15]}}, a} + {a[15], a, 1'b0};
        end
    endgenerate

    always @(posedge gclk) begin
        if (take_row) begin
            issue_row      <= slot_row_bus[active*9 +: 8];
            issue_edge_max <= row_edge_max;
            issue_edge_min <= row_edge_min;
            issue_depth    <= slot_depth_bus[active*(ZW-4) +: ZW-4] + slot_depth_corner_bus[active*(ZW-4) +: ZW-4];
            issue_id       <= slot_id_bus[active*32 +: 32];
            issue_nocull   <= slot_nocull_bus[active];
            issue_a        <= act_a;
            issue_a3       <= act_a3;
            issue_dzdx     <= act_dzdx;
            issue_dzdx3    <= {{2{act_dzdx[29]}}, act_dzdx} + {act_dzdx[29], act_dzdx, 1'b0};
        end
    end

    // Output queue credits
    // A row that brackets empty holds its credit for one cycle, which keeps
    // the bracket out of the credit path
    always @(posedge gclk) begin
        if (!rst_n) begin
            credits      <= CREDITS;
            empty_return <= 1'b0;
            issue_valid  <= 1'b0;
        end else begin
            credits      <= credits - {3'd0, claim} + {3'd0, drop_return}
                          + {3'd0, send_return} + {3'd0, empty_return};
            empty_return <= take_row && !bracket_open;
            issue_valid  <= step_cont || (take_row && bracket_open);
        end
    end

    // =========================================================================
    // Depth clear command
    // =========================================================================
    reg  clear_launched;

    wire act_clear   = active_control ? slot_clear[1] : slot_clear[0];
    wire pipe_empty  = !cont && !issue_valid && !base_valid && !test_valid && !mask_valid;
    wire clear_ready = act_clear && !clear_launched && pipe_empty;

    assign clear_done = clear_launched && !clear_command && !clear_busy;

    always @(posedge gclk) begin
        if (!rst_n) begin
            clear_command  <= 1'b0;
            clear_launched <= 1'b0;
        end else begin
            clear_command <= clear_ready;
            if (clear_ready) begin
                clear_launched <= 1'b1;
            end else if (clear_done) begin
                clear_launched <= 1'b0;
            end
        end
    end

    assign walker_idle = !load_valid && !(|slot_rows) && !(|slot_clear) && pipe_empty && !clear_busy;

    // =========================================================================
    // Segment base, registered beside the lanes
    // =========================================================================
    always @(posedge gclk) begin
        if (!rst_n) begin
            base_valid <= 1'b0;
            test_valid <= 1'b0;
            mask_valid <= 1'b0;
        end else begin
            base_valid <= issue_valid;
            test_valid <= base_valid;
            mask_valid <= test_valid;
        end
    end

    // Two versions of each base, for lanes at the group and for wrapped lanes
    wire [2*3*(EW-4)-1:0] group_edge_max;
    wire [2*3*(EW-4)-1:0] group_edge_min;
    wire [2*(ZW-4)-1:0]   group_depth;

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_version
            wire [3:0] group = i ? issue_group_next : issue_group;

            for (k = 0; k < 3; k = k + 1) begin : g_group
                wire [3:0]    edge_group = i ? issue_edge_group_next[k*4 +: 4] : issue_edge_group[k*4 +: 4];
                wire [EW-1:0] a1 = {{(EW-24){issue_a[k*16+15]}}, issue_a[k*16 +: 16], 8'd0};
                wire [EW-1:0] a3 = {{(EW-26){issue_a3[k*18+17]}}, issue_a3[k*18 +: 18], 8'd0};

                wire [EW-1:0] low  = (edge_group[1:0] == 2'd0) ? {EW{1'b0}}
                                   : (edge_group[1:0] == 2'd1) ? a1
                                   : (edge_group[1:0] == 2'd2) ? (a1 << 1)
                                   :                             a3;
                wire [EW-1:0] high = (edge_group[3:2] == 2'd0) ? {EW{1'b0}}
                                   : (edge_group[3:2] == 2'd1) ? (a1 << 2)
                                   : (edge_group[3:2] == 2'd2) ? (a1 << 3)
                                   :                             (a3 << 2);

                wire [EW-1:0] row_max = {issue_edge_max[k*(EW-4) +: EW-4], 4'd0};
                wire [EW-1:0] row_min = {issue_edge_min[k*(EW-4) +: EW-4], 4'd0};

                wire [EW-1:0] edge_max = (row_max ^ low ^ high)
                                       + (majority_e(row_max, low, high) << 1);
                wire [EW-1:0] edge_min = (row_min ^ low ^ high)
                                       + (majority_e(row_min, low, high) << 1);

                assign group_edge_max[(3*i+k)*(EW-4) +: EW-4] = edge_max[EW-1:4];
                assign group_edge_min[(3*i+k)*(EW-4) +: EW-4] = edge_min[EW-1:4];
            end

            wire [ZW-1:0] z1 = {issue_dzdx[ZW-9:0], 8'd0};
            wire [ZW-1:0] z3 = {issue_dzdx3[ZW-9:0], 8'd0};

            wire [ZW-1:0] depth_low  = (group[1:0] == 2'd0) ? {ZW{1'b0}}
                                     : (group[1:0] == 2'd1) ? z1
                                     : (group[1:0] == 2'd2) ? (z1 << 1)
                                     :                        z3;
            wire [ZW-1:0] depth_high = (group[3:2] == 2'd0) ? {ZW{1'b0}}
                                     : (group[3:2] == 2'd1) ? (z1 << 2)
                                     : (group[3:2] == 2'd2) ? (z1 << 3)
                                     :                        (z3 << 2);

            wire [ZW-1:0] depth_row = {issue_depth, 4'd0};
            wire [ZW-1:0] depth     = (depth_row ^ depth_low ^ depth_high)
                                    + (majority_z(depth_row, depth_low, depth_high) << 1);

            assign group_depth[i*(ZW-4) +: ZW-4] = depth[ZW-1:4];
        end
    endgenerate

    // Columns of the segment inside the span, in lane order
    wire [7:0]  span_left   = issue_end - issue_col;
    wire [3:0]  span_last   = (span_left > 8'd15) ? 4'd15 : span_left[3:0];
    wire [15:0] span_bits   = ~(16'hFFFE << span_last);
    wire [15:0] wrap_bits   = ~(16'hFFFF << issue_col[3:0]);
    wire [15:0] span_inside = (span_bits << issue_col[3:0]) | (span_bits >> (5'd16 - {1'b0, issue_col[3:0]}));

    // Index modulo 4096, so the top bit of the local row drops out of 256 r
    wire [11:0] issue_index = {issue_row[6:3], 8'd0} - {3'd0, issue_row[7:3], 4'd0} + {4'd0, issue_col};

    wire base_clk;

    crw_icg u_base_gate (
        .clk         (gclk),
        .enable      (issue_valid),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always @(posedge base_clk) begin
        base_edge_max    <= group_edge_max;
        base_edge_min    <= group_edge_min;
        base_edge_step   <= issue_a;
        base_edge_step3  <= issue_a3;
        base_depth       <= group_depth;
        base_depth_step  <= issue_dzdx;
        base_depth_step3 <= issue_dzdx3;
        base_wrap        <= wrap_bits;
        base_inside      <= span_inside;
        base_nocull      <= issue_nocull;
        base_id          <= issue_id;
        base_row         <= issue_row;
        base_col         <= issue_col;
        base_index       <= issue_index;
        base_epoch       <= epoch;
    end

endmodule
