// =============================================================================
// crw_ring.v : configuration ring and its gclk crossings
// =============================================================================

module crw_ring (
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         ring_in,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    output wire         ring_out,
    input  wire         scan_en,

    input  wire         gclk,
    input  wire         grst_n,
    input  wire         bist_done,
    input  wire         bist_busy,
    input  wire         bist_pass,
    input  wire [22:0]  bist_fail_map,
    input  wire [15:0]  bist_cycles,

    output wire         cfg_valid,
    output wire [2:0]   cfg_engine,
    output wire [15:0]  cfg_clear_depth,
    output wire         cfg_cull_off,
    output wire         bist_start,
    output wire         status_clear_ok
);

    // =========================================================================
    // ring_clk domain
    // =========================================================================

    reg  [63:0] ring_q;
    reg  [2:0]  engine_copy;
    reg  [15:0] depth_copy;
    reg         cull_off_copy;
    reg         configured;
    reg         ring_done;
    reg         done_low_seen;
    reg         done_previous;
    reg         result_pass;
    reg  [22:0] result_fail;
    reg  [15:0] result_cycles;

    // gclk registers seen from ring_clk
    reg         ack_q;
    reg         reload_q;
    reg         release_request_q;

    wire        done_sync;
    wire        busy_sync;
    wire        ack_sync;
    wire        reload_sync;
    wire        release_request_sync;
    wire        update_bist;
    wire        bist_new;
    wire        bist_join;
    reg         bist_outstanding;

    assign update_bist = ring_update && ring_q[19];

    // A BIST update starts a run only when no run is outstanding and gclk
    // shows no run in progress. One made while a run is requested or
    // marching starts no second run, and waits for that run's result. After
    // a ring reset only the gclk busy level still tells of a running march.
    assign bist_new  = update_bist && !bist_outstanding && !busy_sync;
    assign bist_join = update_bist && !bist_outstanding && busy_sync;

    // Status word
    wire        status_pass;
    wire [22:0] status_fail;
    wire [15:0] status_cycles;
    wire [63:0] status_word;

    assign status_pass   = ring_done && result_pass;
    assign status_fail   = ring_done ? result_fail : 23'd0;
    assign status_cycles = ring_done ? result_cycles : 16'd0;

    assign status_word = {2'd0,
                          cull_off_copy,
                          status_cycles,
                          status_fail,
                          status_pass,
                          ring_done,
                          configured,
                          depth_copy,
                          engine_copy};

    // Ring register
    wire shift_clock;

    crw_icg u_ring_icg (
        .clk         (ring_clk),
        .enable      (ring_shift || ring_capture || !ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (shift_clock)
    );

    always @(posedge shift_clock) begin
        if (!ring_rst_n) begin
            ring_q <= 64'd0;
        end else if (ring_capture) begin
            ring_q <= status_word;
        end else if (ring_shift) begin
            ring_q <= {ring_in, ring_q[63:1]};
        end
    end

    assign ring_out = ring_q[0];

    // Ring copies
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            engine_copy <= 3'd0;
            depth_copy  <= 16'd0;
            cull_off_copy <= 1'b0;
            configured  <= 1'b0;
        end else if (ring_update) begin
            engine_copy <= ring_q[2:0];
            depth_copy  <= ring_q[18:3];
            cull_off_copy <= ring_q[20];
            configured  <= 1'b1;
        end
    end

    // Synchronizer settling
    // After a ring reset the synchronizers read 0 for two edges whatever the
    // gclk side shows, so nothing here acts on them until they have refilled
    localparam [1:0] SETTLE_LAST = 2'd3;

    reg  [1:0]  settle_count;
    wire        settled;

    assign settled = (settle_count == SETTLE_LAST);

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            settle_count <= 2'd0;
        end else if (!settled) begin
            settle_count <= settle_count + 2'd1;
        end
    end

    // Ring side done
    // Falls at a BIST update and rises only after the gclk done was seen low
    // and then high. It then holds the ring copy of the result until the next
    // BIST update or ring reset, whatever the gclk side does. A joined run may
    // have just ended with done high, so its low is not awaited. Busy and done
    // change at one gclk edge, so a done still high from before a start is
    // seen low at the next ring edge and is never copied.
    //
    // A ring reset keeps the record of a done seen low, or of a march still
    // busy, while no result has been copied since. The run in progress at the
    // reset, or one that ended just before it, is then still reported. The
    // record is unknown from power-up until the ring side has seen done low.
    wire        copy_take;

    assign copy_take = done_low_seen && done_previous && done_sync && !ring_done;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            done_low_seen <= busy_sync || (done_low_seen && !ring_done);
            done_previous <= 1'b0;
            ring_done     <= 1'b0;
        end else begin
            done_previous <= done_sync;

            if (bist_new || bist_join) begin
                done_low_seen <= bist_join;
                ring_done     <= 1'b0;
            end else begin
                if ((settled && !done_sync) || busy_sync) begin
                    done_low_seen <= 1'b1;
                end
                if (copy_take) begin
                    ring_done <= 1'b1;
                end
            end
        end
    end

    // Ring copy of the result
    // Taken straight from the gclk registers, which hold it from the rise of
    // done until the release handshake below. done must read 1 at two edges
    // in a row, so a done cut short by a gclk reset within one ring period is
    // never copied and the reload repeats the run.
    always @(posedge ring_clk) begin
        if (copy_take) begin
            result_pass   <= bist_pass;
            result_fail   <= bist_fail_map;
            result_cycles <= bist_cycles;
        end
    end

    // Outstanding BIST request
    // Kept until the result is copied, so a reload after a gclk reset carries
    // the request again for a run that was cut or not yet seen to end
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            bist_outstanding <= 1'b0;
        end else if (bist_new || bist_join) begin
            bist_outstanding <= 1'b1;
        end else if (copy_take) begin
            bist_outstanding <= 1'b0;
        end
    end

    // Status release acknowledge
    // Raised only with done_sync low. The request was raised after the gclk
    // done fell, so a done from before has been copied or dropped by now, and
    // the gclk side may then clear its status.
    reg release_ack_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            release_ack_q <= 1'b0;
        end else begin
            release_ack_q <= release_request_sync && !done_sync;
        end
    end

    // Transfer sequencer
    // No transfer starts until the acknowledge synchronizer has settled low
    localparam [1:0] LINK_IDLE    = 2'd0;
    localparam [1:0] LINK_REQUEST = 2'd1;
    localparam [1:0] LINK_RELEASE = 2'd2;

    reg  [1:0]  link_state;
    reg         request_q;
    reg         pending_update;
    reg         pending_bist;
    reg  [21:0] transfer_data;

    wire        transfer_start;

    assign transfer_start = (link_state == LINK_IDLE) && (pending_update || (reload_sync && configured));

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            link_state <= LINK_RELEASE;
            request_q  <= 1'b0;
        end else begin
            case (link_state)
                LINK_IDLE: begin
                    if (transfer_start) begin
                        request_q  <= 1'b1;
                        link_state <= LINK_REQUEST;
                    end
                end

                LINK_REQUEST: begin
                    if (ack_sync) begin
                        request_q  <= 1'b0;
                        link_state <= LINK_RELEASE;
                    end
                end

                default: begin
                    if (settled && !ack_sync) begin
                        link_state <= LINK_IDLE;
                    end
                end
            endcase
        end
    end

    // Pending update
    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending_update <= 1'b0;
            pending_bist   <= 1'b0;
        end else if (ring_update) begin
            pending_update <= 1'b1;
            pending_bist   <= bist_new || (pending_bist && !transfer_start);
        end else if (transfer_start) begin
            pending_update <= 1'b0;
            pending_bist   <= 1'b0;
        end
    end

    // Transfer data
    // Loaded only when a transfer starts and never reset, so a ring reset in the
    // middle of a transfer cannot change a word that gclk may be capturing. Bit
    // 20 marks a word started after the reload request was seen. A result
    // copied at this edge answers the request, so the reload does not repeat it.
    wire reload_bist;

    assign reload_bist = reload_sync && bist_outstanding && !copy_take;

    always @(posedge ring_clk) begin
        if (ring_rst_n && transfer_start) begin
            transfer_data <= {cull_off_copy, reload_sync, pending_bist || reload_bist, depth_copy, engine_copy};
        end
    end

    // Synchronizers into ring_clk
    crw_sync u_done_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (bist_done),
        .sync_out (done_sync)
    );

    // Not reset by ring_rst_n, so a march that began before a ring reset is
    // still seen after it
    crw_sync #(
        .RESET    (0)
    ) u_busy_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (bist_busy),
        .sync_out (busy_sync)
    );

    crw_sync u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (ack_q),
        .sync_out (ack_sync)
    );

    crw_sync u_reload_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (reload_q),
        .sync_out (reload_sync)
    );

    crw_sync u_release_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (release_request_q),
        .sync_out (release_request_sync)
    );

    // =========================================================================
    // gclk domain
    // =========================================================================

    wire request_sync;
    wire release_ack_sync;

    crw_sync u_request_sync (
        .clk      (gclk),
        .rst_n    (grst_n),
        .async_in (request_q),
        .sync_out (request_sync)
    );

    crw_sync u_release_ack_sync (
        .clk      (gclk),
        .rst_n    (grst_n),
        .async_in (release_ack_q),
        .sync_out (release_ack_sync)
    );

    // Settling after a gclk reset
    // The synchronizers read 0 for two edges after the reset, so the link is
    // judged only once they have refilled
    reg  [1:0]  release_settle;
    wire        link_settled;

    assign link_settled = (release_settle == SETTLE_LAST);

    always @(posedge gclk) begin
        if (!grst_n) begin
            release_settle <= 2'd0;
        end else if (!link_settled) begin
            release_settle <= release_settle + 2'd1;
        end
    end

    // Configuration capture
    // After a gclk reset the reload is requested only once the settled link
    // shows no request open, and every word requested before that is
    // acknowledged and dropped. The ring side started such a word before it
    // could see this reload request, and the reload carries the ring copies
    // as they are then, with any update made during the reset. A BIST request
    // in a dropped word is carried by the reload, since it stays outstanding
    // until its result is copied. While the reload is wanted, a word started
    // before the ring saw the request is dropped too.
    reg         valid_q;
    reg  [2:0]  engine_q;
    reg  [15:0] depth_q;
    reg         cull_off_q;
    reg         start_q;
    reg         reload_wait;

    always @(posedge gclk) begin
        if (!grst_n) begin
            ack_q       <= 1'b0;
            valid_q     <= 1'b0;
            engine_q    <= 3'd0;
            depth_q     <= 16'd0;
            cull_off_q  <= 1'b0;
            start_q     <= 1'b0;
            reload_wait <= 1'b1;
            reload_q    <= 1'b0;
        end else begin
            start_q <= 1'b0;
            if (reload_wait && link_settled && !request_sync && !ack_q) begin
                reload_wait <= 1'b0;
                reload_q    <= 1'b1;
            end
            if (request_sync && !ack_q) begin
                ack_q <= 1'b1;
                if (!reload_wait && (!reload_q || transfer_data[20])) begin
                    valid_q  <= 1'b1;
                    engine_q <= transfer_data[2:0];
                    depth_q  <= transfer_data[18:3];
                    cull_off_q <= transfer_data[21];
                    start_q  <= transfer_data[19];
                    reload_q <= 1'b0;
                end
            end else if (!request_sync && ack_q) begin
                ack_q <= 1'b0;
            end
        end
    end

    // Status release request
    // After a gclk reset the acknowledge synchronizer restarts from 0, so the
    // request waits until it has refilled and shows the acknowledge low
    always @(posedge gclk) begin
        if (!grst_n) begin
            release_request_q <= 1'b0;
        end else begin
            if (bist_done) begin
                release_request_q <= 1'b0;
            end else if (link_settled && !release_ack_sync) begin
                release_request_q <= 1'b1;
            end
        end
    end

    // Outputs
    assign cfg_valid       = valid_q;
    assign cfg_engine      = engine_q;
    assign cfg_clear_depth = depth_q;
    assign cfg_cull_off    = cull_off_q;
    assign bist_start      = start_q;
    assign status_clear_ok = release_request_q && release_ack_sync && !bist_done;

endmodule
