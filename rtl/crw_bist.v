// =============================================================================
// crw_bist.v : March C- sequencer and mode control
// =============================================================================

module crw_bist (
    input  wire         gclk,
    input  wire         grst_n,
    input  wire         scan_en,

    input  wire         cfg_valid,
    input  wire         bist_start,
    input  wire         input_idle,
    input  wire         walker_idle,
    input  wire         clear_busy,
    input  wire [22:0]  bist_fail_in,
    input  wire         status_clear_ok,

    output wire         accept_enable,
    output wire         rop_enable,
    output wire         clear_request,

    output wire         bist_active,
    output wire         bist_ren,
    output wire [6:0]   bist_raddr,
    output wire         bist_wen,
    output wire [6:0]   bist_waddr,
    output wire         bist_wdata,
    output wire         bist_check,
    output wire         bist_expect,
    output wire         bist_clear_fail,

    output wire         bist_done,
    output wire         bist_busy,
    output wire         bist_pass,
    output wire [22:0]  bist_fail_map,
    output wire [15:0]  bist_cycles
);

    // =========================================================================
    // Mode control
    // =========================================================================

    localparam [2:0] WAIT_CONFIG = 3'd0;
    localparam [2:0] RESET_CLEAR = 3'd1;
    localparam [2:0] RUN         = 3'd2;
    localparam [2:0] DRAIN       = 3'd3;
    localparam [2:0] MARCH       = 3'd4;
    localparam [2:0] TAIL        = 3'd5;
    localparam [2:0] BIST_CLEAR  = 3'd6;

    // Last read of the compare pipeline lands three edges after its issue
    localparam [1:0] TAIL_LAST   = 2'd3;

    reg  [2:0]  state;
    reg         accept_q;
    reg         rop_q;
    reg         clear_request_q;
    reg         clear_seen;
    reg         pending;
    reg         drain_armed;
    reg  [1:0]  tail_count;
    reg         clear_fail_q;
    reg         done_q;
    reg         busy_q;
    reg         pass_q;
    reg  [22:0] fail_map_q;
    reg  [15:0] cycles_q;

    wire        march_run;
    wire        march_last;
    wire        clear_finished;
    wire [15:0] march_count;

    assign march_run      = (state == MARCH);
    assign clear_finished = clear_seen && !clear_busy;

    // The walker may raise clear_busy some edges after the request, so a clear
    // counts as finished only once clear_busy has been seen high and then low
    always @(posedge gclk) begin
        if (!grst_n) begin
            state           <= WAIT_CONFIG;
            accept_q        <= 1'b0;
            rop_q           <= 1'b0;
            clear_request_q <= 1'b0;
            clear_seen      <= 1'b0;
            pending         <= 1'b0;
            drain_armed     <= 1'b0;
            tail_count      <= 2'd0;
            clear_fail_q    <= 1'b0;
            done_q          <= 1'b0;
            busy_q          <= 1'b0;
        end else begin
            clear_request_q <= 1'b0;
            clear_fail_q    <= 1'b0;

            if (clear_busy) begin
                clear_seen <= 1'b1;
            end

            // Every taken request leads to a run, and one taken during a
            // run is ignored, so busy spans request to done
            if (bist_start) begin
                busy_q <= 1'b1;
            end

            case (state)
                WAIT_CONFIG: begin
                    if (bist_start) begin
                        pending <= 1'b1;
                    end
                    if (cfg_valid) begin
                        clear_request_q <= 1'b1;
                        clear_seen      <= 1'b0;
                        state           <= RESET_CLEAR;
                    end
                end

                RESET_CLEAR: begin
                    if (clear_finished && (pending || bist_start)) begin
                        pending     <= 1'b0;
                        drain_armed <= 1'b0;
                        state       <= DRAIN;
                    end else if (clear_finished) begin
                        accept_q <= 1'b1;
                        rop_q    <= 1'b1;
                        state    <= RUN;
                    end else if (bist_start) begin
                        pending <= 1'b1;
                    end
                end

                RUN: begin
                    if (bist_start) begin
                        accept_q    <= 1'b0;
                        rop_q       <= 1'b0;
                        done_q      <= 1'b0;
                        drain_armed <= 1'b0;
                        state       <= DRAIN;
                    end
                end

                DRAIN: begin
                    drain_armed <= 1'b1;
                    if (drain_armed && input_idle && walker_idle && !clear_busy) begin
                        clear_fail_q <= 1'b1;
                        state        <= MARCH;
                    end
                end

                MARCH: begin
                    if (march_last) begin
                        tail_count <= 2'd0;
                        state      <= TAIL;
                    end
                end

                TAIL: begin
                    tail_count <= tail_count + 2'd1;
                    if (tail_count == TAIL_LAST) begin
                        clear_request_q <= 1'b1;
                        clear_seen      <= 1'b0;
                        state           <= BIST_CLEAR;
                    end
                end

                BIST_CLEAR: begin
                    if (clear_finished) begin
                        done_q   <= 1'b1;
                        busy_q   <= 1'b0;
                        accept_q <= 1'b1;
                        rop_q    <= 1'b1;
                        state    <= RUN;
                    end
                end

                default: begin
                    state <= WAIT_CONFIG;
                end
            endcase
        end
    end

    // Status
    // Not reset by grst_n. A ring capture may still read the old result until
    // the ring side has seen done low, so the clear waits for status_clear_ok.
    wire status_load;

    assign status_load = (state == BIST_CLEAR) && clear_finished && grst_n;

    always @(posedge gclk) begin
        if (status_load) begin
            pass_q     <= (bist_fail_in == 23'd0);
            fail_map_q <= bist_fail_in;
            cycles_q   <= march_count;
        end else if (!done_q && status_clear_ok) begin
            pass_q     <= 1'b0;
            fail_map_q <= 23'd0;
            cycles_q   <= 16'd0;
        end
    end

    // =========================================================================
    // March sequencer
    // =========================================================================

    localparam [2:0] ELEMENT_LAST = 3'd5;
    localparam [6:0] ADDRESS_LAST = 7'd127;

    reg         active_q;
    reg         ren_q;
    reg         wen_q;
    reg  [6:0]  address_q;
    reg         wdata_q;
    reg         check_q;
    reg         expect_q;
    reg  [15:0] count_q;

    reg         background;
    reg  [2:0]  element;
    reg  [6:0]  address;
    reg         phase;

    wire        march_clock;

    crw_icg u_march_icg (
        .clk         (gclk),
        .enable      (march_run || active_q || !grst_n),
        .test_enable (scan_en),
        .gated_clk   (march_clock)
    );

    // Element decode
    // Elements 0 to 5 are up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0),
    // with every value inverted for background 1
    wire        two_op;
    wire        descending;
    wire        op_read;
    wire        op_write;
    wire        read_value;
    wire        write_value;
    wire        address_end;
    wire [2:0]  element_next;

    assign two_op       = (element != 3'd0) && (element != ELEMENT_LAST);
    assign descending   = (element == 3'd3) || (element == 3'd4);
    assign op_read      = (two_op && !phase) || (element == ELEMENT_LAST);
    assign op_write     = (element == 3'd0) || (two_op && phase);
    assign read_value   = background ^ ((element == 3'd2) || (element == 3'd4));
    assign write_value  = background ^ ((element == 3'd1) || (element == 3'd3));
    assign address_end  = descending ? (address == 7'd0) : (address == ADDRESS_LAST);
    assign element_next = (element == ELEMENT_LAST) ? 3'd0 : element + 3'd1;
    assign march_last   = background && (element == ELEMENT_LAST) && (address == ADDRESS_LAST);

    // Sequence position
    always @(posedge march_clock) begin
        if (!grst_n) begin
            background <= 1'b0;
            element    <= 3'd0;
            address    <= 7'd0;
            phase      <= 1'b0;
        end else if (march_run) begin
            if (two_op && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (address_end) begin
                    element <= element_next;
                    address <= ((element_next == 3'd3) || (element_next == 3'd4)) ? ADDRESS_LAST : 7'd0;
                    if (element == ELEMENT_LAST) begin
                        background <= !background;
                    end
                end else if (descending) begin
                    address <= address - 7'd1;
                end else begin
                    address <= address + 7'd1;
                end
            end
        end
    end

    // Bus registers
    always @(posedge march_clock) begin
        if (!grst_n) begin
            active_q <= 1'b0;
            ren_q    <= 1'b0;
            wen_q    <= 1'b0;
            check_q  <= 1'b0;
        end else begin
            active_q <= march_run;
            ren_q    <= march_run && op_read;
            wen_q    <= march_run && op_write;
            check_q  <= march_run && op_read;
        end
    end

    always @(posedge march_clock) begin
        address_q <= address;
        wdata_q   <= write_value;
        expect_q  <= read_value;
    end

    // Cycle count
    always @(posedge march_clock) begin
        if (!grst_n) begin
            count_q <= 16'd0;
        end else if (march_run && !active_q) begin
            count_q <= 16'd0;
        end else if (active_q && (count_q != 16'hFFFF)) begin
            count_q <= count_q + 16'd1;
        end
    end

    assign march_count = count_q;

    // Outputs
    assign accept_enable   = accept_q;
    assign rop_enable      = rop_q;
    assign clear_request   = clear_request_q;
    assign bist_active     = active_q;
    assign bist_ren        = ren_q;
    assign bist_raddr      = address_q;
    assign bist_wen        = wen_q;
    assign bist_waddr      = address_q;
    assign bist_wdata      = wdata_q;
    assign bist_check      = check_q;
    assign bist_expect     = expect_q;
    assign bist_clear_fail = clear_fail_q;
    assign bist_done       = done_q;
    assign bist_busy       = busy_q;
    assign bist_pass       = pass_q;
    assign bist_fail_map   = fail_map_q;
    assign bist_cycles     = cycles_q;

endmodule
