// =============================================================================
// crw_tb.sv : self-checking top-level testbench of crw
// =============================================================================

module crw_tb;

    // -------------------------------------------------------------------------
    // Program operations, as written by model/gen_cases.py
    // -------------------------------------------------------------------------
    localparam [7:0] OP_END        = 8'h00;
    localparam [7:0] OP_TRI        = 8'h01;
    localparam [7:0] OP_ROP        = 8'h02;
    localparam [7:0] OP_IDLE       = 8'h03;
    localparam [7:0] OP_WAIT       = 8'h04;
    localparam [7:0] OP_CONFIG     = 8'h05;
    localparam [7:0] OP_STATUS     = 8'h06;
    localparam [7:0] OP_FR_MODE    = 8'h07;
    localparam [7:0] OP_TRI_MODE   = 8'h08;
    localparam [7:0] OP_LATENCY    = 8'h09;
    localparam [7:0] OP_ROP_AT     = 8'h0A;
    localparam [7:0] OP_GRST       = 8'h0B;
    localparam [7:0] OP_RRST       = 8'h0C;
    localparam [7:0] OP_BIST       = 8'h0D;
    localparam [7:0] OP_STREAM     = 8'h0E;
    localparam [7:0] OP_MEASURE    = 8'h0F;
    localparam [7:0] OP_WAIT_READY = 8'h10;
    localparam [7:0] OP_COUNT      = 8'h11;
    localparam [7:0] OP_WAIT_FAULT = 8'h12;
    localparam [7:0] OP_DRAIN      = 8'h13;
    localparam [7:0] OP_QUIET      = 8'h14;
    localparam [7:0] OP_RING_LOAD  = 8'h15;

    // Operations of the cull_off cases
    localparam [7:0] OP_CASE         = 8'h16;
    localparam [7:0] OP_SEGMENT      = 8'h17;
    localparam [7:0] OP_CULL_CONFIG  = 8'h18;
    localparam [7:0] OP_RING_UPDATE  = 8'h19;
    localparam [7:0] OP_BOTH_RESETS  = 8'h1A;
    localparam [7:0] OP_UPDATE_RESET = 8'h1B;
    localparam [7:0] OP_CULL_IMAGE   = 8'h1C;
    localparam [7:0] OP_RING_UNLOAD  = 8'h1D;
    localparam [7:0] OP_CASE_IDLE    = 8'h1E;
    localparam [7:0] OP_HELD_UPDATE  = 8'h1F;

    // Operations of the reset and reload runs
    localparam [7:0] OP_UPDATE_IN_RESET = 8'h20;
    localparam [7:0] OP_BIST_END_RESET  = 8'h21;
    localparam [7:0] OP_RING_PERIOD     = 8'h22;

    // fr_ready and tri_valid patterns
    localparam FR_HIGH    = 0;
    localparam FR_RANDOM  = 1;
    localparam FR_TOGGLE  = 2;
    localparam FR_LONG    = 3;
    localparam FR_LOW     = 4;
    localparam TRI_ALWAYS = 0;
    localparam TRI_RANDOM = 1;

    // Operation flags
    localparam BIST_CAPTURE_DRAIN = 1;
    localparam BIST_AFTER_FAULT   = 2;
    localparam BIST_ADVANCE       = 4;
    localparam BIST_AS_CONFIG     = 8;
    localparam BIST_TWICE         = 16;
    localparam BIST_NO_WAIT       = 32;
    localparam BIST_WHILE_ACTIVE  = 64;
    localparam BIST_NO_POLL       = 128;
    localparam BIST_RESUME        = 256;
    localparam BIST_REPORT        = 512;
    localparam BIST_JOIN          = 1024;
    localparam BIST_LATE_JOIN     = 2048;
    localparam GRST_CAPTURE       = 1;
    localparam GRST_RING_UPDATE   = 2;
    localparam RRST_IN_RUN        = 1;
    localparam GRST_RING_CAPTURE  = 4;

    // Limits from the specification
    localparam LATENCY_LIMIT      = 13;
    localparam real THROUGHPUT_GOAL = 0.99;
    localparam BIST_CYCLE_LIMIT   = 20000;
    localparam CLEAR_CYCLES       = 128;

    // A March C- pass with both backgrounds visits each of 128 words at least
    // six times per background, so a shorter count means a cut march
    localparam BIST_CYCLE_FLOOR   = 2 * 6 * 128;

    // March C- takes 10 operations per word, over 128 words and two backgrounds
    localparam MARCH_CYCLES       = 2 * 10 * 128;

    // A run stops at this many errors. The runs over two ring periods can
    // fail at every case of the first, and the limit leaves room to show
    // the second.
    localparam ERROR_LIMIT        = 30;

    // Waits and watchdogs, in gclk cycles
    localparam IDLE_TIMEOUT       = 200000;
    localparam READY_TIMEOUT      = 60000;
    localparam BIST_FALL_WINDOW   = 300;

    // After a gclk reset with the ring configured, the reload crosses in a few
    // ring cycles and the clear takes 128, so tri_ready is late past this
    localparam RELOAD_LIMIT       = 1000;
    localparam WATCHDOG_CYCLES    = 1200000;

    // After a run ends with the link idle, tri_ready stays high at least this
    // long, which a second run started by a repeated request would break
    localparam SECOND_RUN_WINDOW  = 500;

    // A run end that the ring side samples just before a gclk reset can reach
    // its status a few ring edges after the reset, through the synchronizer.
    // The capture that shows the outcome of such a reset comes after them.
    localparam RING_SETTLE_EDGES  = 4;

    // The ring side reports a run at the fourth or fifth ring edge after
    // tri_ready rises at its end. A ring reset up to the third edge comes
    // before the report, and one from the seventh after it.
    localparam REPORT_EDGE_FIRST  = 4;
    localparam REPORT_EDGE_LAST   = 6;

    // Polls of bist_done after a ring reset at the end of a run
    localparam REPORT_POLLS       = 3;
    localparam REPORT_POLL_FIRST  = 500;
    localparam REPORT_POLL_STEP   = 1000;

    // Ring edges before and after the rise of tri_ready at the end of a run
    // over which the bist run sweeps a second request
    localparam LATE_EDGES_BEFORE  = 30;
    localparam LATE_EDGES_AFTER   = 5;

    localparam PROGRAM_DEPTH      = 16384;
    localparam EXPECT_DEPTH       = 32768;

    // A triangle accepted more than this many ring cycles after an update
    // uses its cull_off
    localparam CULL_SETTLE_CYCLES = 10;

    // Fates of an update in the cull_off rule. One that a ring reset may have
    // withdrawn stays open until a triangle shows whether it applied.
    localparam FATE_SURE          = 0;
    localparam FATE_OPEN          = 1;
    localparam FATE_APPLIED       = 2;
    localparam FATE_DROPPED       = 3;
    localparam VALUE_NONE         = 2;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------
    real period_ns;
    real ring_period_ns;
    real ring_stretch_ns;
    reg  gclk;
    reg  ring_clk;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        gclk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            gclk = ~gclk;
        end
    end

    // The ring clock is asynchronous, so it starts at an odd phase. A low
    // phase can be stretched once, to move the clock to a new period.
    localparam real RING_START_NS = 3.3;

    initial begin
        if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
            ring_period_ns = 10.0;
        ring_stretch_ns = 0.0;
        ring_clk = 1'b0;
        #(RING_START_NS);
        forever begin
            #(ring_period_ns / 2.0 + ring_stretch_ns);
            ring_clk = ~ring_clk;
            if (ring_clk)
                ring_stretch_ns = 0.0;
        end
    end

    // -------------------------------------------------------------------------
    // Design under test
    // -------------------------------------------------------------------------
    reg          grst_n;
    reg          tri_valid;
    reg  [447:0] tri_data;
    wire         tri_ready;
    wire         fr_valid;
    wire [95:0]  fr_data;
    reg          fr_ready;
    reg          rop_valid;
    reg  [47:0]  rop_data;
    reg          ring_rst_n;
    reg          ring_in;
    reg          ring_shift;
    reg          ring_capture;
    reg          ring_update;
    wire         ring_out;
    reg          test_mode;
    reg          scan_en;
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;

    crw dut (
        .gclk         (gclk),
        .grst_n       (grst_n),
        .tri_valid    (tri_valid),
        .tri_data     (tri_data),
        .tri_ready    (tri_ready),
        .fr_valid     (fr_valid),
        .fr_data      (fr_data),
        .fr_ready     (fr_ready),
        .rop_valid    (rop_valid),
        .rop_data     (rop_data),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .ring_out     (ring_out),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Program and expected segments
    // -------------------------------------------------------------------------
    reg  [511:0] program_memory  [0:PROGRAM_DEPTH-1];
    reg  [95:0]  expected_memory [0:EXPECT_DEPTH-1];
    string       test_name;
    string       cases_folder;
    integer      expected_total;
    integer      seed;

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------
    integer      edge_count;
    integer      reset_edge;
    reg          grst_at_edge;
    reg          checks_on;
    reg          finished;
    integer      errors;

    // Triangle link
    reg  [447:0] tri_queue [$];
    reg  [447:0] last_tri_word;
    integer      tri_mode;
    integer      tri_percent;
    integer      accepted_words;
    integer      next_ordinal;
    integer      ready_not_before;
    integer      ready_deadline;
    integer      release_edge;
    integer      ready_rise_edge;
    integer      ready_fall_edge;
    integer      ready_falls;
    reg          ready_previous;
    reg          ready_forbidden;

    // Fine raster link
    integer      fr_mode;
    integer      fr_percent;
    integer      fr_phase_left;
    reg          fr_phase_high;
    integer      expected_index;
    reg          fr_hold;
    reg  [95:0]  fr_last_data;
    reg  [3:0]   last_epoch;
    integer      received_total;

    // Epoch advances of post-BIST clears, by triangle ordinal
    integer      bias_threshold [0:7];
    integer      bias_count;

    // Depth feedback
    reg          rop_request;
    reg  [47:0]  rop_request_data;
    reg  [47:0]  stream_words [0:8];
    integer      stream_length;
    integer      stream_next;
    reg          rop_at_armed;
    integer      rop_at_delay;
    reg  [47:0]  rop_at_data;
    integer      rop_at_edge;

    // Latency probes
    reg          latency_armed;
    reg          latency_waiting;
    integer      latency_accept_edge;
    integer      latency_worst;
    integer      latency_probes;

    // Throughput window
    reg          measure_on;
    integer      measure_count;
    integer      measure_first;
    integer      measure_last;
    real         measure_first_ns;
    real         measure_last_ns;

    // Ring copy of the configuration, and BIST state as the ring should report it
    reg  [63:0]  ring_image;
    reg          ring_configured;
    reg          ring_busy;
    reg          ring_release_pending;
    reg  [63:0]  ring_loaded;
    reg          ring_load_given;
    integer      ring_reads;
    integer      bist_state;
    reg  [40:0]  bist_result;
    reg          bist_result_known;
    reg  [22:0]  expected_fail_map;
    reg  [15:0]  march_cycles;
    reg          march_cycles_known;
    integer      bist_update_edge;
    integer      bist_update_ring;
    integer      last_update_ring;
    integer      join_rise_ring;
    integer      fault_ns;
    reg          fault_given;

    // Time from a BIST request to the rise of tri_ready, link idle
    real         bist_reference_ns;
    reg          bist_reference_known;

    // A run is requested until the ring side is seen to report it, and ending
    // when a gclk reset came in the ring cycles after it ended
    localparam   BIST_NONE      = 0;
    localparam   BIST_REQUESTED = 1;
    localparam   BIST_COMPLETE  = 2;
    localparam   BIST_ENDING    = 3;

    // Drain observation of a BIST run
    reg          drain_watch;
    integer      drain_segments;

    // Acceptance counting
    reg          count_on;
    integer      count_accepts;

    // cull_off updates as the ring pins show them since the last gclk reset.
    // The first entry is the value that the reload brings, or none.
    real         update_ns        [$];
    integer      update_value     [$];
    integer      update_fate      [$];
    real         update_decide_ns [$];
    integer      update_floor;

    // Ring side as the pins show it
    reg  [63:0]  ring_shadow;
    reg  [63:0]  ring_known;
    reg          cull_copy;
    reg          cull_configured;
    reg          cull_captured;
    reg          ready_since_reset;

    // Segments under the other cull_off value, and the triangle being received
    integer      cull_case;
    reg  [95:0]  segment_alternate [int];
    reg  [23:0]  segment_info      [int];
    real         accept_ns         [int];
    integer      walk_ordinal;
    integer      walk_choice;
    real         walk_first_ns;

    // -------------------------------------------------------------------------
    // Helpers
    // -------------------------------------------------------------------------
    integer random_state;

    function automatic integer next_random();
        begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ ((random_state >>> 17) & 32'h00007FFF);
            random_state = random_state ^ (random_state << 5);
            next_random  = random_state & 32'h7FFFFFFF;
        end
    endfunction

    function automatic integer percent_hit;
        input integer percent;
        begin
            percent_hit = (next_random() % 100) < percent;
        end
    endfunction

    task automatic fail;
        input string message;
        begin
            if (finished)
                return;
            $display("BENCH FAIL at edge %0d (%0t): %s%s", edge_count, $time, case_prefix(), message);
            errors = errors + 1;
            if (errors >= ERROR_LIMIT)
                finish_run();
        end
    endtask

    task automatic finish_run;
        begin
            if (finished)
                return;
            finished = 1'b1;
            if (errors == 0) begin
                $display("BENCH PASS");
            end else begin
                $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
            end
            $finish;
        end
    endtask

    function automatic string segment_text;
        input [95:0] word;
        begin
            segment_text = $sformatf("id %08h row %0d col %0d index %0d cover %04h full %04h epoch %0d",
                                     word[31:0], word[39:32], word[47:40], word[59:48],
                                     word[75:60], word[91:76], word[95:92]);
        end
    endfunction

    function automatic integer epoch_bias;
        input integer ordinal;
        integer i;
        begin
            epoch_bias = 0;
            for (i = 0; i < bias_count; i = i + 1)
                if (ordinal >= bias_threshold[i])
                    epoch_bias = epoch_bias + 1;
        end
    endfunction

    // Ordinal of the next triangle that the link will accept
    function automatic integer next_triangle_ordinal();
        integer i;
        begin
            next_triangle_ordinal = next_ordinal;
            for (i = tri_queue.size() - 1; i >= 0; i = i - 1)
                if (!tri_queue[i][447])
                    next_triangle_ordinal = tri_queue[i][15:0];
        end
    endfunction

    // -------------------------------------------------------------------------
    // Edge bookkeeping
    // -------------------------------------------------------------------------
    always @(posedge gclk) begin
        edge_count   <= edge_count + 1;
        grst_at_edge <= grst_n;
    end

    // Ring edges are numbered from 1. ring_rise_index is the last ring edge
    // that found tri_ready high after one that found it low.
    integer ring_edges      = 0;
    integer ring_rise_index = -1;
    reg     ring_ready_low  = 1'b1;

    always @(posedge ring_clk) begin
        ring_edges     <= ring_edges + 1;
        ring_ready_low <= (tri_ready !== 1'b1);
        if (tri_ready === 1'b1 && ring_ready_low)
            ring_rise_index <= ring_edges + 1;
    end

    // One step of the program: after each edge, outputs are settled by 0.25
    // of the period, the program acts at 0.30 and the link drivers at 0.35
    task automatic step;
        begin
            @(posedge gclk);
            #(period_ns * 0.30);
        end
    endtask

    task automatic steps;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1)
                step();
        end
    endtask

    // -------------------------------------------------------------------------
    // Link drivers and checkers
    // -------------------------------------------------------------------------
    initial begin : link_driver
        integer     n;
        reg         ready_now;
        reg         valid_now;
        reg [95:0]  data_now;
        reg         next_fr_ready;
        reg         next_tri_valid;
        reg [95:0]  expected;
        reg [47:0]  rop_word;
        reg         rop_now;
        integer     ordinal;

        wait (checks_on);
        forever begin
            @(posedge gclk);
            #(period_ns * 0.35);
            n         = edge_count;
            ready_now = tri_ready;
            valid_now = fr_valid;
            data_now  = fr_data;

            // Output checks after the edge
            if (grst_at_edge !== 1'b1) begin
                if (ready_now !== 1'b0)
                    fail("tri_ready is high while the block is in reset");
                if (valid_now !== 1'b0)
                    fail("fr_valid is high while the block is in reset");
            end else begin
                if (ready_forbidden && ready_now !== 1'b0) begin
                    fail("tri_ready is high before the ring has configured the block");
                    ready_forbidden = 1'b0;
                end
                if (ready_now === 1'b1 && n < ready_not_before) begin
                    fail($sformatf("tri_ready is high %0d cycles before its reset sequence can have ended",
                                   ready_not_before - n));
                    ready_not_before = n;
                end
                if (ready_now === 1'b1 && ready_previous !== 1'b1 && ready_rise_edge < 0)
                    ready_rise_edge = n;
                if (ready_now !== 1'b1 && ready_previous === 1'b1 && ready_fall_edge < 0)
                    ready_fall_edge = n;
                if (ready_now !== 1'b1 && ready_previous === 1'b1)
                    ready_falls = ready_falls + 1;
                if (ready_now === 1'b1) begin
                    ready_deadline = -1;
                end else if (ready_deadline >= 0 && n > ready_deadline) begin
                    fail($sformatf("tri_ready still low %0d cycles after a gclk reset with the ring configured",
                                   n - release_edge));
                    ready_deadline = -1;
                end
                if (fr_hold && (valid_now !== 1'b1 || data_now !== fr_last_data))
                    fail($sformatf("fr_valid fell or fr_data changed without a transfer: had %s",
                                   segment_text(fr_last_data)));
                if (valid_now === 1'bx || ready_now === 1'bx)
                    fail("fr_valid or tri_ready is unknown");
            end
            ready_previous = ready_now;

            // fr_ready for the coming edge
            case (fr_mode)
                FR_HIGH:   next_fr_ready = 1'b1;
                FR_RANDOM: next_fr_ready = percent_hit(fr_percent);
                FR_TOGGLE: next_fr_ready = ~fr_ready;
                FR_LOW:    next_fr_ready = 1'b0;
                default: begin
                    if (fr_phase_left <= 0) begin
                        fr_phase_high = ~fr_phase_high;
                        fr_phase_left = fr_phase_high ? 1 + next_random() % 40 : 100 + next_random() % 200;
                    end
                    fr_phase_left = fr_phase_left - 1;
                    next_fr_ready = fr_phase_high;
                end
            endcase

            // tri_valid is held until a transfer once raised
            if (tri_queue.size() == 0) begin
                next_tri_valid = 1'b0;
            end else if (tri_valid && !ready_now) begin
                next_tri_valid = 1'b1;
            end else if (tri_mode == TRI_RANDOM) begin
                next_tri_valid = percent_hit(tri_percent);
            end else begin
                next_tri_valid = 1'b1;
            end

            // Depth write for the coming edge: an exact-timing write, a program
            // write, or the background stream
            rop_now  = 1'b0;
            rop_word = 48'd0;
            if (rop_at_edge == n + 1) begin
                rop_now     = 1'b1;
                rop_word    = rop_at_data;
                rop_at_edge = -1;
            end else if (rop_request) begin
                rop_now     = 1'b1;
                rop_word    = rop_request_data;
                rop_request = 1'b0;
            end else if (stream_length > 0) begin
                rop_now     = 1'b1;
                rop_word    = stream_words[stream_next];
                stream_next = (stream_next + 1) % stream_length;
            end

            // Idle data that would cull a tile if it were taken without its valid
            if (!rop_now)
                rop_word = {last_epoch, 12'(next_random() % 4080), 16'h0000, 16'h0000};

            fr_ready  = next_fr_ready;
            tri_valid = next_tri_valid;
            tri_data  = next_tri_valid ? tri_queue[0] : last_tri_word;
            rop_valid = rop_now;
            rop_data  = rop_word;

            // Transfers at the coming edge
            if (valid_now === 1'b1 && next_fr_ready) begin
                if (grst_n) begin
                    if (expected_index >= expected_total) begin
                        fail($sformatf("segment beyond the expected %0d: %s", expected_total, segment_text(data_now)));
                    end else begin
                        expected = expected_memory[expected_index];
                        ordinal  = expected[15:0];
                        expected[95:92] = expected[95:92] + 4'(epoch_bias(ordinal));
                        if (segment_info.exists(expected_index))
                            cull_segment(expected_index, expected, data_now, $realtime + period_ns * 0.65);
                        else if (data_now !== expected)
                            fail($sformatf("segment %0d\n    expected %s\n    got      %s",
                                           expected_index, segment_text(expected), segment_text(data_now)));
                    end
                    expected_index = expected_index + 1;
                    received_total = received_total + 1;
                    last_epoch     = data_now[95:92];
                    if (measure_on) begin
                        if (measure_count == 0) begin
                            measure_first    = n + 1;
                            measure_first_ns = $realtime;
                        end
                        measure_last    = n + 1;
                        measure_last_ns = $realtime;
                        measure_count   = measure_count + 1;
                    end
                    if (drain_watch)
                        drain_segments = drain_segments + 1;
                end
            end
            fr_hold      = (valid_now === 1'b1) && !next_fr_ready && grst_n;
            fr_last_data = data_now;

            if (next_tri_valid && ready_now === 1'b1) begin
                last_tri_word = tri_queue.pop_front();
                if (grst_n) begin
                    accepted_words = accepted_words + 1;
                    if (!last_tri_word[447])
                        accept_ns[int'(last_tri_word[15:0])] = $realtime + period_ns * 0.65;
                    if (count_on)
                        count_accepts = count_accepts + 1;
                    if (latency_armed) begin
                        latency_armed       = 1'b0;
                        latency_waiting     = 1'b1;
                        latency_accept_edge = n + 1;
                    end
                    if (rop_at_armed) begin
                        rop_at_armed = 1'b0;
                        rop_at_edge  = n + 1 + rop_at_delay;
                    end
                end
            end

            // First valid segment after a latency probe was accepted
            if (latency_waiting && valid_now === 1'b1 && n >= latency_accept_edge) begin
                latency_waiting = 1'b0;
                latency_probes  = latency_probes + 1;
                $display("latency probe %0d: %0d cycles", latency_probes, n - latency_accept_edge);
                if (n - latency_accept_edge > latency_worst)
                    latency_worst = n - latency_accept_edge;
            end

            // Neither ready may follow the other side's valid in the same cycle
            #(period_ns * 0.10);
            if (tri_ready !== ready_now)
                fail("tri_ready changed with tri_valid inside a cycle");
            if (fr_valid !== valid_now)
                fail("fr_valid changed with fr_ready inside a cycle");
            if (edge_count > WATCHDOG_CYCLES) begin
                fail("watchdog: the run did not end");
                finish_run();
            end
        end
    end

    // -------------------------------------------------------------------------
    // Ring access
    // -------------------------------------------------------------------------
    task automatic ring_controls;
        input reg capture;
        input reg shift;
        input reg update;
        input reg data;
        begin
            @(negedge ring_clk);
            if (ring_release_pending) begin
                ring_rst_n           = 1'b1;
                ring_release_pending = 1'b0;
            end
            ring_capture = capture;
            ring_shift   = shift;
            ring_update  = update;
            ring_in      = data;
        end
    endtask

    task automatic ring_lock;
        begin
            while (ring_busy)
                @(negedge ring_clk);
            ring_busy = 1'b1;
        end
    endtask

    // Shift 64 bits in, least significant first, then update
    task automatic ring_write;
        input reg [63:0] word;
        output integer update_edge;
        integer i;
        begin
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, word[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_edge      = edge_count;
            last_update_ring = ring_edges + 1;
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
        end
    endtask

    // Capture the status and shift it out, refilling the register with the
    // configuration so that a stray update would change nothing. Every other
    // read raises shift with capture, which must then capture only.
    task automatic ring_read;
        output reg [63:0] status;
        output integer capture_edge;
        integer i;
        begin
            ring_lock();
            ring_reads = ring_reads + 1;
            ring_controls(1'b1, ring_reads[0], 1'b0, 1'b1);
            @(posedge ring_clk);
            capture_edge = edge_count;
            for (i = 0; i < 64; i = i + 1) begin
                @(negedge ring_clk);
                status[i] = ring_out;
                ring_capture = 1'b0;
                ring_shift   = 1'b1;
                ring_in      = ring_image[i];
            end
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
            check_status(status, capture_edge);
        end
    endtask

    // A second update two ring edges after the first, with the register
    // shifted by one bit, while the first transfer is still crossing
    task automatic ring_write_twice;
        input reg [63:0] word;
        output integer update_edge;
        integer i;
        begin
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, word[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            ring_controls(1'b0, 1'b1, 1'b0, 1'b0);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_edge      = edge_count;
            last_update_ring = ring_edges + 1;
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
        end
    endtask

    // Shift a word in with no update, for an update that a gclk reset times
    task automatic ring_load;
        input reg [63:0] word;
        integer i;
        begin
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, word[i]);
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy       = 1'b0;
            ring_loaded     = word;
            ring_load_given = 1'b1;
            step();
        end
    endtask

    // Rules that hold for every capture
    task automatic check_status;
        input reg [63:0] status;
        input integer    capture_edge;
        begin
            if ($isunknown(status))
                fail($sformatf("status has unknown bits: %016h", status));
            if (status[63:62] != 2'd0)
                fail($sformatf("status bits 63:62 are not 0: %016h", status));
            if (status[61] !== cull_captured)
                fail($sformatf("status bit 61 is %b, the ring copy of cull_off is %b: %016h",
                               status[61], cull_captured, status));
            if (ring_configured && status[19:0] != {1'b1, ring_image[18:0]})
                fail($sformatf("status configuration %05h, ring copy %05h", status[19:0], {1'b1, ring_image[18:0]}));
            if (!ring_configured && status[19:0] != 20'd0)
                fail($sformatf("status configuration %05h after a ring reset", status[19:0]));
            if (!status[20] && status[60:21] != 40'd0)
                fail($sformatf("BIST fields %010h while bist_done is 0", status[60:21]));
            if (status[20]) begin
                if (status[60:45] < BIST_CYCLE_FLOOR || status[60:45] >= BIST_CYCLE_LIMIT
                    || status[21] != (status[44:22] == 23'd0))
                    fail($sformatf("bist_done is 1 with a cleared or cut result: status %016h", status));
                if (march_cycles_known && status[60:45] != march_cycles)
                    fail($sformatf("bist_done is 1 with a count of %0d cycles, a full march takes %0d: status %016h",
                                   status[60:45], march_cycles, status));
                if (bist_state != BIST_COMPLETE && bist_state != BIST_ENDING)
                    fail($sformatf("bist_done is 1 before the requested run has been seen to finish: status %016h, pass %0d, fail map %06h, %0d cycles",
                                   status, status[21], status[44:22], status[60:45]));
                else if (bist_result_known && status[60:20] != bist_result)
                    fail($sformatf("BIST result changed: %011h, was %011h", status[60:20], bist_result));

                // A result seen after a reset at the end of a run is kept from then on
                if (bist_state == BIST_ENDING && !bist_result_known) begin
                    bist_result       = status[60:20];
                    bist_result_known = 1'b1;
                end
            end else if (bist_result_known && (bist_state == BIST_COMPLETE || bist_state == BIST_ENDING)) begin
                fail($sformatf("bist_done fell with no request or ring reset since the result %011h was reported: status %016h",
                               bist_result, status));
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Program operations
    // -------------------------------------------------------------------------
    task automatic wait_idle;
        input integer target;
        input integer extra;
        integer waited;
        begin
            waited = 0;
            while (tri_queue.size() != 0 || expected_index < target) begin
                step();
                waited = waited + 1;
                if (waited > IDLE_TIMEOUT) begin
                    fail($sformatf("idle wait: %0d of %0d segments after %0d cycles, %0d words unsent",
                                   expected_index, target, waited, tri_queue.size()));
                    finish_run();
                end
            end
            steps(extra);
            if (expected_index != target)
                fail($sformatf("%0d segments where %0d were expected", expected_index, target));
        end
    endtask

    // Every expected segment within a deadline, with nothing left to send
    task automatic wait_drain;
        input integer target;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while ((tri_queue.size() != 0 || expected_index < target) && waited <= limit) begin
                step();
                waited = waited + 1;
            end
            if (expected_index != target)
                fail($sformatf("drain: %0d of %0d segments after %0d cycles", expected_index, target, limit));
        end
    endtask

    task automatic wait_ready;
        integer waited;
        begin
            waited = 0;
            while (tri_ready !== 1'b1) begin
                step();
                waited = waited + 1;
                if (waited > READY_TIMEOUT) begin
                    fail("tri_ready did not rise");
                    finish_run();
                end
            end
        end
    endtask

    task automatic configure;
        input reg [63:0] word;
        input integer    settle;
        input integer    twice;
        integer update_edge;
        begin
            if (twice) begin
                ring_write_twice(word, update_edge);
                word = word >> 1;
            end else begin
                ring_write(word, update_edge);
            end
            ring_image      = {45'd0, word[18:0]};
            ring_image[19]  = 1'b0;
            ring_configured = 1'b1;
            if (ready_forbidden) begin
                ready_forbidden  = 1'b0;
                ready_not_before = update_edge + CLEAR_CYCLES;
            end
            repeat (settle) @(posedge ring_clk);
            step();
        end
    endtask

    task automatic read_status;
        input reg [63:0] expected;
        input reg [63:0] mask;
        reg [63:0] status;
        integer capture_edge;
        begin
            ring_read(status, capture_edge);
            if ((status & mask) != (expected & mask))
                fail($sformatf("status %016h, expected %016h under mask %016h", status, expected, mask));
            step();
        end
    endtask

    task automatic gclk_reset;
        input integer cycles;
        input integer flags;
        input integer next_index;
        integer end_edge;
        begin
            grst_n = 1'b0;
            reset_edge     = edge_count + 1;
            if (bist_state == BIST_REQUESTED && (flags & GRST_RING_UPDATE))
                $display("gclk reset %0d cycles after the BIST request", reset_edge - bist_update_edge);
            expected_index = next_index;
            bias_count     = 0;
            if (flags & GRST_CAPTURE)
                fork
                    read_status(64'd0, 64'd0);
                join_none
            step();
            tri_queue.delete();
            latency_armed   = 1'b0;
            latency_waiting = 1'b0;
            rop_at_armed    = 1'b0;
            steps(cycles - 1);

            // An update of the loaded word at the first ring edge after the
            // reset. The gclk edge that samples grst_n high comes within 2 ns
            // of a falling ring edge, so the next rising one is the first.
            if (flags & GRST_RING_UPDATE) begin
                if (!ring_load_given)
                    fail("a timed update needs a word loaded beforehand");
                ring_lock();
                @(negedge ring_clk);
                ring_update = 1'b1;
                step();
                grst_n   = 1'b1;
                end_edge = edge_count + 1;
                @(posedge ring_clk);
                if (grst_at_edge !== 1'b1)
                    fail("the timed update came before the gclk reset had ended");
                $display("ring update at the first ring edge after the gclk reset, %0d cycles after it ended",
                         edge_count - end_edge);
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
                ring_busy       = 1'b0;
                ring_image      = {45'd0, 1'b0, ring_loaded[18:0]};
                ring_load_given = 1'b0;

                // A request lowers bist_done until the run that answers it ends
                if (ring_loaded[19]) begin
                    if (bist_state != BIST_REQUESTED)
                        bist_update_edge = edge_count;
                    bist_state        = BIST_REQUESTED;
                    bist_result_known = 1'b0;
                end

            // A capture at the first ring edge after the reset, timed the
            // same way. The status is shifted out by the next operation.
            end else if (flags & GRST_RING_CAPTURE) begin
                ring_lock();
                @(negedge ring_clk);
                ring_capture = 1'b1;
                step();
                grst_n = 1'b1;
                @(posedge ring_clk);
                if (grst_at_edge !== 1'b1)
                    fail("the timed capture came before the gclk reset had ended");
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
                ring_busy = 1'b0;
            end else begin
                grst_n = 1'b1;
            end
            step();
            release_edge     = edge_count;
            ready_rise_edge  = -1;
            ready_fall_edge  = -1;
            ready_not_before = release_edge + CLEAR_CYCLES;

            // A run that the ring side has not seen finish is carried again by
            // the reload, and performed in full between two clears. After a
            // reset at the end of a run, bist_resume tells which happened.
            if (!ring_configured) begin
                ready_forbidden = 1'b1;
            end else if (bist_state == BIST_REQUESTED) begin
                ready_not_before = release_edge + 2 * CLEAR_CYCLES + BIST_CYCLE_FLOOR;
                ready_deadline   = release_edge + RELOAD_LIMIT + BIST_CYCLE_LIMIT;
            end else if (bist_state == BIST_ENDING) begin
                ready_deadline = release_edge + RELOAD_LIMIT + BIST_CYCLE_LIMIT;
            end else begin
                ready_deadline = release_edge + RELOAD_LIMIT;
            end
        end
    endtask

    task automatic ring_reset;
        input integer cycles;
        input integer flags;
        input reg [63:0] junk;
        integer i;
        begin
            if ((flags & RRST_IN_RUN) && bist_state != BIST_REQUESTED)
                fail("no BIST run was active at the ring reset");
            ring_lock();
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            for (i = 0; i < cycles; i = i + 1) begin
                @(negedge ring_clk);
                ring_shift   = 1'b1;
                ring_in      = junk[i];
                ring_capture = (i == 1);
                ring_update  = (i == cycles - 1);
            end
            @(negedge ring_clk);
            ring_shift   = 1'b0;
            ring_capture = 1'b0;
            ring_update  = 1'b0;

            // The next ring access releases the reset in its first edge
            ring_release_pending = 1'b1;
            ring_configured      = 1'b0;
            ring_image           = 64'd0;
            bist_result_known    = 1'b0;
            ring_busy            = 1'b0;

            // A run under way goes on, and the ring side reports it at its end
            if (!(flags & RRST_IN_RUN))
                bist_state = BIST_NONE;
            step();
        end
    endtask

    task automatic bist_run;
        input integer    flags;
        input integer    settle_edges;
        input reg [22:0] fail_map;
        input reg [63:0] configuration;
        integer update_edge;
        integer second_edge;
        integer fall_edge;
        integer rise_edge;
        integer capture_edge;
        integer cycles;
        integer i;
        reg [63:0] status;
        begin
            if (flags & BIST_RESUME) begin
                bist_resume(fail_map);
                return;
            end
            if (flags & BIST_REPORT) begin
                bist_finish(fail_map);
                return;
            end
            if (flags & BIST_JOIN) begin
                bist_join(fail_map, configuration);
                return;
            end
            if (flags & BIST_LATE_JOIN) begin
                bist_join_late(fail_map, configuration, settle_edges);
                return;
            end
            if ((flags & BIST_AFTER_FAULT) && !(fault_given && $realtime >= fault_ns))
                fail("this run needs +macro_fault and a +macro_fault_ns that has passed");
            expected_fail_map = fail_map;

            // Request, and check the status while the walker drains. A request
            // that is also the first configuration after a reset carries it.
            bist_state = BIST_REQUESTED;
            bist_result_known = 1'b0;
            if (flags & BIST_AS_CONFIG)
                ring_image = {45'd0, 1'b0, configuration[18:0]};
            if (flags & BIST_TWICE)
                ring_write_twice((ring_image | 64'h80000) << 1, update_edge);
            else
                ring_write(ring_image | 64'h80000, update_edge);
            bist_update_edge = update_edge;
            bist_update_ring = last_update_ring;
            ready_rise_edge  = -1;
            if (flags & BIST_AS_CONFIG) begin
                ring_configured  = 1'b1;
                ready_forbidden  = 1'b0;
                ready_not_before = update_edge + CLEAR_CYCLES;
            end

            // A run that a reset will cut short
            if (flags & BIST_NO_WAIT) begin
                step();
                return;
            end
            drain_segments = 0;
            if (flags & BIST_CAPTURE_DRAIN) begin
                ring_read(status, capture_edge);
                if (status[60:20] != 41'd0)
                    fail($sformatf("status during the drain shows a result: %016h", status));
                drain_watch = 1'b1;
            end

            // A second request while the march runs, with a new configuration
            // that applies otherwise. The capture after it must show no result.
            if (flags & BIST_WHILE_ACTIVE) begin
                ring_write({45'd0, 1'b1, configuration[18:0]}, second_edge);
                ring_image = {45'd0, 1'b0, configuration[18:0]};
                if (tri_ready !== 1'b0)
                    fail("the run had already ended when the second request was made");
                ring_read(status, capture_edge);
                $display("second BIST request %0d cycles after the first", second_edge - update_edge);
            end

            // tri_ready falls and stays low until the run and its clear end
            while (edge_count < update_edge + BIST_FALL_WINDOW)
                step();
            if (tri_ready !== 1'b0)
                fail("tri_ready did not fall after a BIST request");
            fall_edge = edge_count;
            while (tri_ready !== 1'b1) begin
                step();
                if (edge_count > fall_edge + 4 * BIST_CYCLE_LIMIT) begin
                    fail("the BIST run did not end");
                    finish_run();
                end
            end
            rise_edge   = edge_count;
            drain_watch = 1'b0;
            if ((flags & BIST_CAPTURE_DRAIN) && drain_segments < 10)
                fail($sformatf("only %0d segments left after the drain capture, so it did not land in the drain",
                               drain_segments));
            if (fault_given && !(flags & BIST_AFTER_FAULT) && $realtime >= fault_ns)
                fail("the fault was on before this run ended: raise +macro_fault_ns");
            if (flags & BIST_ADVANCE) begin
                bias_threshold[bias_count] = next_triangle_ordinal();
                bias_count = bias_count + 1;
            end

            // Returns so that a gclk reset lands in the next edge, or in the
            // second edge after settle_edges ring edges. Whether the ring side
            // saw the run end before it is open, and bist_resume accepts either.
            if (flags & BIST_NO_POLL) begin
                repeat (settle_edges) @(posedge ring_clk);
                if (settle_edges > 0)
                    step();
                $display("gclk reset %0d cycles after the end of a run", edge_count + 1 - rise_edge);
                bist_state = BIST_ENDING;
                return;
            end
            bist_state = BIST_COMPLETE;

            // With the link idle, a second run would lower tri_ready again
            if ((flags & BIST_WHILE_ACTIVE) && tri_queue.size() == 0) begin
                i = 0;
                while (i < SECOND_RUN_WINDOW && tri_ready === 1'b1) begin
                    step();
                    i = i + 1;
                end
                if (tri_ready !== 1'b1)
                    fail("tri_ready fell after the run, so the repeated request started a second run");
            end

            bist_report(fail_map, rise_edge - update_edge, cycles);
            if ((flags & BIST_WHILE_ACTIVE) && rise_edge - update_edge >= 2 * cycles + CLEAR_CYCLES)
                fail($sformatf("tri_ready was low for %0d cycles, long enough for a second run",
                               rise_edge - update_edge));
            step();
        end
    endtask

    // A reported result: the expected fail map, bist_pass exactly when it is
    // 0, and the count of a full march
    task automatic check_result;
        input reg [63:0] status;
        input reg [22:0] fail_map;
        begin
            if (!status[20])
                fail("bist_done did not rise after the run");
            if (status[44:22] != fail_map)
                fail($sformatf("fail map %06h, expected %06h", status[44:22], fail_map));
            if (status[21] != (status[44:22] == 23'd0))
                fail($sformatf("bist_pass %0d with fail map %06h", status[21], status[44:22]));
            if (status[60:45] >= BIST_CYCLE_LIMIT || status[60:45] < BIST_CYCLE_FLOOR)
                fail($sformatf("BIST took %0d cycles", status[60:45]));
            else if (status[20] && !march_cycles_known) begin
                march_cycles       = status[60:45];
                march_cycles_known = 1'b1;
            end
        end
    endtask

    // Poll the status until a result arrives, then check it against the run
    task automatic bist_report;
        input reg [22:0] fail_map;
        input integer    low_cycles;
        output integer   cycles;
        integer polls;
        integer capture_edge;
        reg [63:0] status;
        begin
            polls = 0;
            status = 64'd0;
            while (!status[20] && polls < 4) begin
                ring_read(status, capture_edge);
                polls = polls + 1;
            end
            cycles = status[60:45];
            $display("BIST run: fail map %06h, pass %0d, %0d cycles, tri_ready low for %0d cycles",
                     status[44:22], status[21], cycles, low_cycles);
            $display("FIGURE bist_cycles %0d", cycles);
            check_result(status, fail_map);
            if (low_cycles < cycles + CLEAR_CYCLES)
                fail($sformatf("tri_ready was low for %0d cycles, shorter than the march and clear",
                               low_cycles));
            bist_result       = status[60:20];
            bist_result_known = status[20];
        end
    endtask

    // After a gclk reset that cut a run, the reload repeats the run in full
    // and bist_done rises at its end
    task automatic bist_resume;
        input reg [22:0] fail_map;
        integer    capture_edge;
        reg [63:0] status;
        begin
            if (bist_state == BIST_ENDING) begin
                bist_resume_ending(fail_map);
                return;
            end
            if (bist_state != BIST_REQUESTED)
                fail("no BIST run was outstanding at the reset");
            while (tri_ready !== 1'b1 && edge_count < release_edge + RELOAD_LIMIT)
                step();
            if (tri_ready === 1'b1) begin
                fail($sformatf("tri_ready rose %0d cycles after the release without repeating the BIST run",
                               edge_count - release_edge));
                bist_state = BIST_NONE;
                ring_read(status, capture_edge);
                $display("status after the reload: %016h", status);
                step();
                return;
            end

            // A capture inside the repeated run, then its end and result
            ring_read(status, capture_edge);
            bist_repeated(fail_map, capture_edge);
        end
    endtask

    // End and result of a run repeated after a gclk reset
    task automatic bist_repeated;
        input reg [22:0] fail_map;
        input integer    capture_edge;
        integer rise_edge;
        integer march;
        integer cycles;
        begin
            while (tri_ready !== 1'b1) begin
                step();
                if (edge_count > release_edge + RELOAD_LIMIT + 4 * BIST_CYCLE_LIMIT) begin
                    fail("the repeated BIST run did not end");
                    finish_run();
                end
            end
            rise_edge = edge_count;
            if (capture_edge >= rise_edge)
                fail("the capture during the repeated run came after it");
            $display("repeated BIST run after the reset: tri_ready low for %0d cycles after the release",
                     rise_edge - release_edge);
            march = march_cycles_known ? march_cycles : BIST_CYCLE_FLOOR;
            if (rise_edge - release_edge >= 2 * march + CLEAR_CYCLES)
                fail($sformatf("tri_ready was low for %0d cycles after the release, long enough for two runs",
                               rise_edge - release_edge));
            if (tri_queue.size() == 0)
                quiet_window(SECOND_RUN_WINDOW, "after the end of the repeated run");
            bist_state = BIST_COMPLETE;
            bist_report(fail_map, rise_edge - release_edge - CLEAR_CYCLES, cycles);
            step();
        end
    endtask

    // After a gclk reset in the ring cycles after a run ended, either the ring
    // side had seen the run end and keeps its result with no run after the
    // reload, or the reload repeats the run in full. tri_ready tells which,
    // and every capture from the first one past the ring's synchronizer on
    // must agree.
    task automatic bist_resume_ending;
        input reg [22:0] fail_map;
        integer    capture_edge;
        reg        kept;
        reg [63:0] status;
        begin
            repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
            ring_read(status, capture_edge);
            kept = status[20];
            while (ready_rise_edge < 0 && edge_count <= release_edge + RELOAD_LIMIT)
                step();

            if (ready_rise_edge >= 0 && ready_rise_edge <= release_edge + RELOAD_LIMIT) begin
                $display("result kept over the gclk reset: tri_ready high %0d cycles after the release, status %016h",
                         ready_rise_edge - release_edge, status);
                bist_state = BIST_COMPLETE;
                if (!kept)
                    fail($sformatf("no run followed the reload, but the capture %0d cycles after the reset shows no result: status %016h",
                                   capture_edge - reset_edge, status));
                else
                    check_result(status, fail_map);

                // No run may follow the reload of a kept result, and the link is idle
                steps(SECOND_RUN_WINDOW);
                if (ready_fall_edge >= 0)
                    fail($sformatf("tri_ready fell %0d cycles after the release, so a run followed the kept result",
                                   ready_fall_edge - release_edge));
                ring_read(status, capture_edge);
                step();
            end else begin
                $display("run repeated after the gclk reset: status %016h", status);
                if (bist_result_known)
                    fail($sformatf("bist_done was 1 after the reset, yet the reload repeats the run: result %011h",
                                   bist_result));
                if (ready_rise_edge >= 0)
                    fail($sformatf("tri_ready rose %0d cycles after the release, late for a reload and early for a repeated run",
                                   ready_rise_edge - release_edge));
                bist_state        = BIST_REQUESTED;
                bist_result_known = 1'b0;
                ready_not_before  = release_edge + 2 * CLEAR_CYCLES + BIST_CYCLE_FLOOR;
                bist_repeated(fail_map, capture_edge);
            end
        end
    endtask

    // With the link idle, tri_ready stays high for a window, which a run
    // that no update asked for would break
    task automatic quiet_window;
        input integer cycles;
        input string  after;
        integer i;
        begin
            if (tri_queue.size() != 0)
                fail("a quiet window needs the link idle");
            for (i = 0; i < cycles && tri_ready === 1'b1; i = i + 1)
                step();
            if (tri_ready !== 1'b1)
                fail($sformatf("tri_ready fell %0d cycles %s with the link idle, so a run started that no update asked for",
                               i, after));
        end
    endtask

    // A run that ends once after its request and starts no other: tri_ready
    // rose too early for a second march, and stays high with the link idle
    task automatic check_one_run;
        input integer rise_edge;
        integer march;
        begin
            march = march_cycles_known ? march_cycles : BIST_CYCLE_FLOOR;
            if (rise_edge - bist_update_edge >= 2 * march + CLEAR_CYCLES)
                fail($sformatf("tri_ready was low for %0d cycles after the request, long enough for a second run",
                               rise_edge - bist_update_edge));
            if (tri_queue.size() == 0)
                quiet_window(SECOND_RUN_WINDOW, "after the end of the run");
        end
    endtask

    // End and result of a run that a ring reset did not stop
    task automatic bist_finish;
        input reg [22:0] fail_map;
        integer cycles;
        begin
            if (bist_state != BIST_REQUESTED)
                fail("no BIST run was outstanding");
            while (ready_rise_edge < 0) begin
                step();
                if (edge_count > bist_update_edge + 4 * BIST_CYCLE_LIMIT) begin
                    fail("the BIST run did not end");
                    finish_run();
                end
            end
            check_one_run(ready_rise_edge);
            bist_state = BIST_COMPLETE;
            bist_report(fail_map, ready_rise_edge - bist_update_edge, cycles);
            step();
        end
    endtask

    // A request after a ring reset while the run goes on, with its own
    // configuration. It starts no run and applies otherwise, and bist_done
    // rises with the result of the run under way.
    task automatic bist_join;
        input reg [22:0] fail_map;
        input reg [63:0] configuration;
        integer    update_edge;
        integer    capture_edge;
        integer    rise_edge;
        integer    march;
        integer    cycles;
        reg [63:0] status;
        begin
            if (bist_state != BIST_REQUESTED || ring_configured)
                fail("no BIST run went on through a ring reset");
            ring_image = {45'd0, 1'b0, configuration[18:0]};
            ring_write(ring_image | 64'h80000, update_edge);
            ring_configured = 1'b1;
            $display("BIST request after the ring reset, %0d cycles after the request of the run",
                     update_edge - bist_update_edge);
            if (ready_rise_edge >= 0 || tri_ready !== 1'b0)
                fail("the run had ended before the request after the ring reset");

            // A capture while the run goes on shows the new configuration and no result
            ring_read(status, capture_edge);

            while (ready_rise_edge < 0) begin
                step();
                if (edge_count > update_edge + 4 * BIST_CYCLE_LIMIT) begin
                    fail("the BIST run did not end");
                    finish_run();
                end
            end
            rise_edge = ready_rise_edge;
            march     = march_cycles_known ? march_cycles : BIST_CYCLE_FLOOR;
            $display("tri_ready high %0d cycles after the request after the ring reset, %0d after the run's own",
                     rise_edge - update_edge, rise_edge - bist_update_edge);
            if (rise_edge - update_edge >= march + CLEAR_CYCLES)
                fail($sformatf("tri_ready rose %0d cycles after the request after the ring reset, so it started a run",
                               rise_edge - update_edge));
            check_one_run(rise_edge);
            bist_state = BIST_COMPLETE;
            bist_report(fail_map, rise_edge - bist_update_edge, cycles);
            if (ring_rise_index > bist_update_ring)
                join_rise_ring = ring_rise_index - bist_update_ring;
            step();
        end
    endtask

    // A request after a ring reset inside a run, with its update in ring
    // cycle 1, 2 or 3 after tri_ready rises at the end of the run. The ring
    // side sees the end of the run late, so the request may still join the
    // run and report its result, or start a run of its own. Either way
    // exactly one run answers it, and no other run follows. The update edge
    // comes from the ring edges that the last joined run took to end.
    task automatic bist_join_late;
        input reg [22:0] fail_map;
        input reg [63:0] configuration;
        input integer    cycle;
        integer    target;
        integer    update_edge;
        integer    update_ring;
        integer    rise_edge;
        integer    landed;
        integer    capture_edge;
        integer    cycles;
        integer    i;
        reg [63:0] request;
        reg [63:0] status;
        begin
            if (bist_state != BIST_REQUESTED || ring_configured)
                fail("no BIST run went on through a ring reset");
            if (join_rise_ring <= 0 || cycle < 1 || cycle > 3) begin
                fail($sformatf("a late request needs ring cycle 1 to 3 and an earlier joined run, has %0d and %0d",
                               cycle, join_rise_ring));
                finish_run();
            end
            target  = bist_update_ring + join_rise_ring + cycle - 1;
            request = {44'd0, 1'b1, configuration[18:0]};

            // Word shifted in from the first ring edge after the reset, and
            // the update held back to the target edge
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, request[i]);
            @(negedge ring_clk);
            while (ring_edges + 1 < target) begin
                ring_shift = 1'b0;
                ring_in    = 1'b0;
                @(negedge ring_clk);
            end
            if (ring_edges + 1 != target)
                fail($sformatf("the request was shifted in %0d ring edges too late for its cycle",
                               ring_edges + 1 - target));
            ring_shift  = 1'b0;
            ring_update = 1'b1;
            @(posedge ring_clk);
            update_edge = edge_count;
            update_ring = ring_edges + 1;
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;

            // The update must have come in the wanted cycle after the rise
            landed = update_ring - ring_rise_index + 1;
            if (ready_rise_edge < 0 || ring_rise_index <= bist_update_ring || landed != cycle)
                fail($sformatf("the late request came in ring cycle %0d after tri_ready rose, not %0d",
                               landed, cycle));
            rise_edge      = ready_rise_edge;
            join_rise_ring = ring_rise_index - bist_update_ring;
            $display("BIST request in ring cycle %0d after tri_ready rose at the end of the run, %0d cycles after it",
                     landed, update_edge - rise_edge);

            // The new configuration applies either way, and only a run of
            // its own lowers tri_ready
            ring_image        = {45'd0, 1'b0, configuration[18:0]};
            ring_configured   = 1'b1;
            ready_rise_edge   = -1;
            ready_fall_edge   = -1;
            ready_falls       = 0;
            while (edge_count < update_edge + BIST_FALL_WINDOW && ready_fall_edge < 0)
                step();

            if (ready_fall_edge < 0) begin
                $display("late request joined the run that had just ended");
                bist_state = BIST_COMPLETE;
                bist_report(fail_map, rise_edge - bist_update_edge, cycles);
                quiet_window(SECOND_RUN_WINDOW, "after a late request that joined the run");
            end else begin
                $display("late request started a run of its own");
                bist_update_edge = update_edge;
                bist_update_ring = update_ring;

                // A capture inside the new run shows no result
                ring_read(status, capture_edge);
                while (ready_rise_edge < 0) begin
                    step();
                    if (edge_count > update_edge + 4 * BIST_CYCLE_LIMIT) begin
                        fail("the BIST run of the late request did not end");
                        finish_run();
                    end
                end
                if (capture_edge >= ready_rise_edge)
                    fail("the capture inside the run of the late request came after it");
                check_one_run(ready_rise_edge);
                bist_state = BIST_COMPLETE;
                bist_report(fail_map, ready_rise_edge - update_edge, cycles);
            end
            if (ready_falls != (bist_update_edge == update_edge) || tri_ready !== 1'b1)
                fail($sformatf("tri_ready fell %0d times after the late request, and is %b", ready_falls, tri_ready));
            step();
        end
    endtask

    // A run requested over the ring, with a second update that also requests
    // BIST second_delay ring edges after the request, or none for 0. The
    // second update carries its own configuration and comes with a capture,
    // whose bist_done tells whether the ring side had reported the run before
    // that edge. Only then may the second update start a run of its own.
    task automatic late_request;
        input integer    second_delay;
        input reg [18:0] configuration;
        input reg [40:0] reference_result;
        input integer    reference_low;
        output integer   run_edges;
        output integer   rise_distance;
        output reg       second_run;
        integer    update_edge;
        integer    second_edge;
        integer    first_rise_edge;
        integer    low_cycles;
        integer    falls_seen;
        integer    edges;
        integer    cycles;
        integer    i;
        reg [63:0] request;
        reg [63:0] second;
        reg [63:0] status;
        begin
            request       = ring_image | 64'h80000;
            second        = {44'd0, 1'b1, configuration};
            second_edge   = 0;
            second_run    = 1'b0;
            run_edges     = 0;
            rise_distance = 0;
            status        = 64'd0;

            // Request
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, request[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_edge       = edge_count;
            bist_update_edge  = update_edge;
            bist_state        = BIST_REQUESTED;
            bist_result_known = 1'b0;
            ready_rise_edge   = -1;
            ready_fall_edge   = -1;
            ready_falls       = 0;
            edges             = 0;

            // The update set in call k of ring_controls acts k ring edges after
            // the request, so run_edges counts to the first call that finds
            // tri_ready high again
            if (second_delay == 0) begin
                while (ready_falls == 0 || tri_ready !== 1'b1) begin
                    ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
                    edges = edges + 1;
                    if (edge_count > update_edge + 4 * BIST_CYCLE_LIMIT) begin
                        fail("the BIST run did not end");
                        finish_run();
                    end
                end
                run_edges = edges;
            end

            // Second word shifted in while the run goes on, then the update
            // with a capture
            if (second_delay > 0) begin
                for (i = 0; i < 64; i = i + 1)
                    ring_controls(1'b0, 1'b1, 1'b0, second[i]);
                for (edges = 64; edges < second_delay - 1; edges = edges + 1)
                    ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
                ring_controls(1'b1, 1'b0, 1'b1, 1'b0);
                @(posedge ring_clk);
                second_edge     = edge_count;
                first_rise_edge = ready_rise_edge;
                ready_fall_edge = -1;
                ring_image      = {45'd0, 1'b0, configuration};
                for (i = 0; i < 64; i = i + 1) begin
                    @(negedge ring_clk);
                    status[i]    = ring_out;
                    ring_capture = 1'b0;
                    ring_update  = 1'b0;
                    ring_shift   = 1'b1;
                    ring_in      = ring_image[i];
                end
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            end
            ring_busy = 1'b0;

            // The capture at the second update
            if (second_delay > 0) begin
                if ($isunknown(status) || status[63:61] != 3'd0)
                    fail($sformatf("capture at the second request: status %016h", status));
                if (status[20]) begin
                    if (first_rise_edge < 0)
                        fail($sformatf("bist_done was 1 at the second request, before tri_ready rose at the end of the run: status %016h",
                                       status));
                    if (status[60:20] != reference_result)
                        fail($sformatf("result %011h at the second request, the run alone gave %011h",
                                       status[60:20], reference_result));
                    second_run = 1'b1;
                end else if (status[60:21] != 40'd0) begin
                    fail($sformatf("BIST fields %010h while bist_done is 0 at the second request", status[60:21]));
                end
            end

            // No second run: tri_ready rises once and stays high, and
            // bist_done rises with the result of the run
            if (!second_run) begin
                while (ready_rise_edge < 0) begin
                    step();
                    if (edge_count > update_edge + 4 * BIST_CYCLE_LIMIT) begin
                        fail("the BIST run did not end");
                        finish_run();
                    end
                end
                first_rise_edge = ready_rise_edge;
                low_cycles      = first_rise_edge - update_edge;
                rise_distance   = first_rise_edge - second_edge;
                while (edge_count < first_rise_edge + SECOND_RUN_WINDOW || edge_count < second_edge + SECOND_RUN_WINDOW)
                    step();
                if (ready_falls != 1 || tri_ready !== 1'b1)
                    fail($sformatf("tri_ready fell %0d times and is %b %0d cycles after the second request, so it started a second run",
                                   ready_falls, tri_ready, edge_count - second_edge));
                falls_seen = ready_falls;
                bist_state = BIST_COMPLETE;
                bist_report(expected_fail_map, low_cycles, cycles);
                if (ready_falls != falls_seen || (falls_seen == 1 && tri_ready !== 1'b1))
                    fail("tri_ready fell while the result was read, so the second request started a second run");
                if (second_delay > 0 && low_cycles >= reference_low + BIST_CYCLE_FLOOR)
                    fail($sformatf("tri_ready was low for %0d cycles, the run alone for %0d, so a second run followed",
                                   low_cycles, reference_low));
                if (second_delay > 0 && bist_result != reference_result)
                    fail($sformatf("result %011h after the second request, the run alone gave %011h",
                                   bist_result, reference_result));
            end

            // A request after the report is a run of its own
            if (second_run) begin
                rise_distance     = first_rise_edge - second_edge;
                bist_state        = BIST_REQUESTED;
                bist_result_known = 1'b0;
                bist_update_edge  = second_edge;
                if (ready_fall_edge < 0 || ready_fall_edge > second_edge + BIST_FALL_WINDOW || tri_ready !== 1'b0)
                    fail("tri_ready did not fall after a request made once the run had been reported");
                ready_rise_edge = -1;
                while (tri_ready !== 1'b1) begin
                    step();
                    if (edge_count > second_edge + 4 * BIST_CYCLE_LIMIT) begin
                        fail("the BIST run of the second request did not end");
                        finish_run();
                    end
                end
                low_cycles = edge_count - second_edge;
                repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
                bist_state = BIST_COMPLETE;
                bist_report(expected_fail_map, low_cycles, cycles);
                if (ready_falls != 2 || tri_ready !== 1'b1)
                    fail($sformatf("tri_ready fell %0d times for two requests", ready_falls));
            end
            step();
        end
    endtask

    // A second request in each of the last ring edges of a run and a few
    // after its end, one run for each. A run with no second request gives the
    // ring edge at which tri_ready rises, its low time and its result.
    task automatic late_request_sweep;
        integer    run_edges;
        integer    unused_edges;
        integer    reference_low;
        reg [40:0] reference_result;
        integer    offset;
        integer    distance;
        integer    absorbed;
        integer    started;
        integer    errors_before;
        reg        second_run;
        begin
            if (!(fault_given && $realtime >= fault_ns))
                fail("the late request sweep needs the macro fault on");
            late_request(0, ring_image[18:0], 41'd0, 0, run_edges, distance, second_run);
            reference_low    = ready_rise_edge - bist_update_edge;
            reference_result = bist_result;
            if (run_edges <= 65 + LATE_EDGES_BEFORE)
                fail($sformatf("the run ended %0d ring edges after its request, too early to shift in the second word",
                               run_edges));

            absorbed = 0;
            started  = 0;
            for (offset = LATE_EDGES_BEFORE; offset >= -LATE_EDGES_AFTER; offset = offset - 1) begin
                errors_before = errors;
                late_request(run_edges - offset, {16'hC000 + 16'(offset + LATE_EDGES_AFTER), 3'(offset)},
                             reference_result, reference_low, unused_edges, distance, second_run);
                if (second_run) begin
                    $display("second request %0d cycles before tri_ready rose, after the report", distance);
                    started = started + 1;
                end else begin
                    $display("second request %0d cycles before tri_ready rose, before the report", distance);
                    absorbed = absorbed + 1;
                end

                // Later requests would only repeat a failure
                if (errors > errors_before) begin
                    $display("late request sweep stopped at %0d ring edges before the end of the run", offset);
                    finish_run();
                end
            end
            $display("late BIST requests: %0d without a second run, %0d after the report", absorbed, started);
            if (started == 0)
                fail("no late request came after the ring side had reported the run, so the sweep ended too early");
        end
    endtask

    task automatic count_window;
        input integer cycles;
        input integer minimum;
        begin
            count_accepts = 0;
            count_on      = 1'b1;
            steps(cycles);
            count_on      = 1'b0;
            if (count_accepts < minimum)
                fail($sformatf("%0d words accepted in %0d cycles, at least %0d expected",
                               count_accepts, cycles, minimum));
        end
    endtask

    task automatic measure_report;
        real ratio;
        integer span;
        begin
            span  = measure_last - measure_first + 1;
            ratio = measure_count / (1.0 * span);
            $display("throughput: %0d segments in %0d cycles", measure_count, span);
            $display("FIGURE segments_per_cycle %0.4f", ratio);
            $display("FIGURE cycles %0d", span);
            $display("FIGURE workload_start_ns %0.1f", measure_first_ns);
            $display("FIGURE workload_end_ns %0.1f", measure_last_ns);
            if (ratio < THROUGHPUT_GOAL)
                fail($sformatf("throughput %0.4f segments per cycle is below %0.2f", ratio, THROUGHPUT_GOAL));
        end
    endtask

    // -------------------------------------------------------------------------
    // cull_off rule
    // -------------------------------------------------------------------------
    initial begin : cull_start
        cull_case         = 0;
        update_floor      = 0;
        ring_shadow       = 64'd0;
        ring_known        = {64{1'b1}};
        cull_copy         = 1'b0;
        cull_configured   = 1'b0;
        cull_captured     = 1'b0;
        ready_since_reset = 1'b0;
        walk_ordinal      = -1;
        walk_choice       = 0;
        walk_first_ns     = 0.0;
        update_rebase();
    end

    function automatic string case_prefix();
        begin
            case_prefix = cull_case > 0 ? $sformatf("E%0d: ", cull_case) : "";
        end
    endfunction

    // A segment checked after its case has ended names its own
    function automatic string origin_text;
        input integer origin;
        begin
            origin_text = origin != cull_case ? $sformatf("(segment of E%0d) ", origin) : "";
        end
    endfunction

    function automatic string fate_text;
        input integer k;
        begin
            case (update_fate[k])
                FATE_OPEN:    fate_text = " (open)";
                FATE_APPLIED: fate_text = " (applied)";
                FATE_DROPPED: fate_text = " (withdrawn)";
                default:      fate_text = "";
            endcase
        end
    endfunction

    // A gclk reset leaves the value that the reload brings, which is the ring
    // copy, or none while the ring is unconfigured
    task automatic update_rebase;
        begin
            update_ns.delete();
            update_value.delete();
            update_fate.delete();
            update_decide_ns.delete();
            update_ns.push_back(-1.0e18);
            update_value.push_back(cull_configured ? int'(cull_copy) : VALUE_NONE);
            update_fate.push_back(FATE_SURE);
            update_decide_ns.push_back(0.0);
            update_floor = 0;
            walk_ordinal = -1;
            walk_choice  = 0;
        end
    endtask

    // Ring register, copy and updates as the pins drive them. A capture
    // leaves the register unknown until it has been shifted out.
    always @(posedge ring_clk) begin : ring_monitor
        integer k;
        if (ring_rst_n !== 1'b1) begin
            ring_shadow     = 64'd0;
            ring_known      = {64{1'b1}};
            cull_copy       = 1'b0;
            cull_configured = 1'b0;

            // An update that may not have reached gclk yet can be withdrawn,
            // and so can a reload that tri_ready has not yet shown
            for (k = 0; k < update_ns.size(); k = k + 1) begin
                if (update_fate[k] == FATE_SURE
                    && (k == 0 ? !ready_since_reset : update_ns[k] + CULL_SETTLE_CYCLES * ring_period_ns > $realtime)) begin
                    update_fate[k]      = FATE_OPEN;
                    update_decide_ns[k] = $realtime + CULL_SETTLE_CYCLES * ring_period_ns;
                end
            end
        end else begin
            if (ring_capture)
                cull_captured = cull_copy;
            if (ring_update) begin
                cull_copy       = ring_shadow[20];
                cull_configured = 1'b1;
                update_ns.push_back($realtime);
                update_value.push_back(ring_known[20] ? int'(ring_shadow[20]) : VALUE_NONE);
                update_fate.push_back(FATE_SURE);
                update_decide_ns.push_back(0.0);
            end
            if (ring_capture) begin
                ring_known = 64'd0;
            end else if (ring_shift) begin
                ring_shadow = {ring_in, ring_shadow[63:1]};
                ring_known  = {1'b1, ring_known[63:1]};
            end
        end
    end

    always @(posedge gclk) begin : reload_monitor
        if (grst_n === 1'b0) begin
            update_rebase();
            ready_since_reset = 1'b0;
        end else if (tri_ready === 1'b1) begin
            ready_since_reset = 1'b1;
        end
    end

    // Whether a triangle can have used update k: the update came before its
    // first segment, and no sure later update was more than the settle
    // window old when the triangle was accepted
    function automatic bit update_allowed;
        input integer k;
        input integer value;
        input real    accepted;
        input real    first;
        integer j;
        begin
            update_allowed = update_value[k] == value && update_fate[k] != FATE_DROPPED && update_ns[k] < first;
            for (j = k + 1; j < update_ns.size(); j = j + 1)
                if (update_fate[j] == FATE_SURE && update_ns[j] + CULL_SETTLE_CYCLES * ring_period_ns < accepted)
                    update_allowed = 1'b0;
        end
    endfunction

    // The lowest update from the floor on that the triangle can have used
    // becomes the floor, so that in triangle order the value follows the
    // updates and never goes back
    task automatic cull_rule;
        input integer ordinal;
        input integer value;
        input integer origin;
        real    accepted;
        integer chosen;
        integer j;
        integer k;
        reg     later;
        string  history;
        begin
            accepted = accept_ns.exists(ordinal) ? accept_ns[ordinal] : walk_first_ns;
            chosen   = -1;
            for (k = update_floor; k < update_ns.size() && chosen < 0; k = k + 1)
                if (update_allowed(k, value, accepted, walk_first_ns))
                    chosen = k;

            if (chosen < 0) begin
                history = "";
                for (k = update_floor; k < update_ns.size(); k = k + 1)
                    history = {history, k == 0 ? " reload" : $sformatf(" %0.1f ns", update_ns[k]),
                               update_value[k] == VALUE_NONE ? " none" : $sformatf(" %0d", update_value[k]), fate_text(k)};
                fail($sformatf("%striangle %0d used cull_off %0d, accepted at %0.1f ns and first sent at %0.1f ns, after updates:%s",
                               origin_text(origin), ordinal, value, accepted, walk_first_ns, history));
            end else begin
                // An open update is applied when a triangle uses it, and
                // withdrawn when a triangle accepted after its window uses an
                // older value that no later update could give
                for (j = update_floor; j < update_ns.size(); j = j + 1) begin
                    if (update_fate[j] != FATE_OPEN)
                        continue;
                    if (chosen == j) begin
                        update_fate[j] = FATE_APPLIED;
                        $display("update at %0.1f ns applied before the ring reset, first seen on triangle %0d",
                                 update_ns[j], ordinal);
                    end else if (chosen < j && update_decide_ns[j] < accepted) begin
                        later = 1'b0;
                        for (k = j; k < update_ns.size(); k = k + 1)
                            if (update_allowed(k, value, accepted, walk_first_ns))
                                later = 1'b1;
                        if (!later) begin
                            update_fate[j] = FATE_DROPPED;
                            $display("update at %0.1f ns withdrawn by the ring reset, seen on triangle %0d",
                                     update_ns[j], ordinal);
                        end
                    end
                end
                if (chosen > update_floor)
                    $display("%striangle %0d, accepted at %0.1f ns, is the first to use cull_off %0d of the update at %0.1f ns",
                             case_prefix(), ordinal, accepted, value, update_ns[chosen]);
                update_floor = chosen;
            end
        end
    endtask

    // A segment that carries its other outcome. The first segment that tells
    // the two apart fixes the triangle's value, and the rest must agree.
    task automatic cull_segment;
        input integer    index;
        input reg [95:0] expected;
        input reg [95:0] data;
        input real       sent_ns;
        reg [23:0] info;
        reg [95:0] alternate;
        integer    ordinal;
        integer    choice;
        reg        primary_match;
        reg        alternate_match;
        begin
            info    = segment_info[index];
            ordinal = expected[15:0];
            if (ordinal != walk_ordinal) begin
                walk_ordinal  = ordinal;
                walk_choice   = 0;
                walk_first_ns = sent_ns;
            end
            alternate       = expected;
            primary_match   = data === expected;
            alternate_match = 1'b0;
            if (info[10]) begin
                alternate        = segment_alternate[index];
                alternate[95:92] = alternate[95:92] + 4'(epoch_bias(ordinal));
                alternate_match  = data === alternate;
            end

            if (!primary_match && !alternate_match) begin
                if (info[10])
                    fail($sformatf("%ssegment %0d matches neither cull_off value\n    cull_off %0d %s\n    cull_off %0d %s\n    got        %s",
                                   origin_text(info[7:0]), index, info[8], segment_text(expected),
                                   info[9], segment_text(alternate), segment_text(data)));
                else
                    fail($sformatf("%ssegment %0d with cull_off %0d\n    expected %s\n    got      %s",
                                   origin_text(info[7:0]), index, info[8], segment_text(expected), segment_text(data)));
            end else if (primary_match != alternate_match) begin
                choice = primary_match ? 1 : 2;
                if (walk_choice == 0) begin
                    walk_choice = choice;
                    cull_rule(ordinal, primary_match ? info[8] : info[9], info[7:0]);
                end else if (walk_choice != choice) begin
                    fail($sformatf("%striangle %0d changed cull_off within its walk, at segment %0d",
                                   origin_text(info[7:0]), ordinal, index));
                end
            end
        end
    endtask

    // An update of the register as it stands, after idle_edges quiet ring
    // edges. word is what the register then holds. With received_max above
    // 0, the update waits for received_min segments, and fewer than
    // received_max may have arrived by its edge.
    task automatic ring_update_now;
        input integer    idle_edges;
        input reg [63:0] word;
        input integer    received_min;
        input integer    received_max;
        integer i;
        integer update_edge;
        begin
            i = 0;
            while (received_max > 0 && expected_index < received_min && i < IDLE_TIMEOUT) begin
                step();
                i = i + 1;
            end
            ring_lock();
            for (i = 0; i < idle_edges; i = i + 1)
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_edge = edge_count;
            if (received_max > 0 && (expected_index < received_min || expected_index >= received_max))
                fail($sformatf("the update came with %0d segments received, outside %0d to %0d, so not during the walk",
                               expected_index, received_min, received_max - 1));
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy       = 1'b0;
            ring_image      = {43'd0, word[20], 1'b0, word[18:0]};
            ring_configured = 1'b1;
            ring_load_given = 1'b0;
            if (ready_forbidden) begin
                ready_forbidden  = 1'b0;
                ready_not_before = update_edge + CLEAR_CYCLES;
            end
            step();
        end
    endtask

    // A gclk reset with a ring reset inside it, so that the reload finds the
    // ring unconfigured and tri_ready waits for an update
    task automatic both_resets;
        input integer cycles;
        input integer next_index;
        begin
            fork
                gclk_reset(cycles, 0, next_index);
                begin
                    steps(2);
                    ring_reset(2, 0, 64'd0);
                end
            join
            if (!ready_forbidden)
                fail("the ring reset ended after the gclk reset, so the reload may have found the ring configured");
        end
    endtask

    // An update of the loaded word and a gclk reset from the next gclk edge,
    // which holds the update's transfer, then a ring reset as the gclk reset
    // ends. The transfer began before the ring side saw the reload request, so
    // the gclk side must discard its word, and the ring reset drops the reload
    // before it can start. tri_ready then waits for the next update.
    task automatic held_update;
        input integer cycles;
        input integer next_index;
        begin
            if (!ring_load_given)
                fail("a held update needs a word loaded beforehand");
            ring_lock();
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            $display("update at %0.1f ns, gclk reset of %0d cycles from the next gclk edge", $realtime, cycles);
            ring_image      = {43'd0, ring_loaded[20], 1'b0, ring_loaded[18:0]};
            ring_configured = 1'b1;
            ring_load_given = 1'b0;
            fork
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
                begin
                    step();
                    gclk_reset(cycles, 0, next_index);
                end
            join
            ring_busy = 1'b0;
            ring_reset(2, 0, 64'd0);
            ready_forbidden = 1'b1;
            ready_deadline  = -1;
        end
    endtask

    // An update, then a ring reset sampled delay ring edges after it
    task automatic update_reset;
        input reg [63:0] word;
        input integer    delay;
        integer i;
        begin
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, word[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            $display("update at %0.1f ns, ring reset %0d ring edges after it", $realtime, delay);
            for (i = 1; i < delay; i = i + 1)
                ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
            ring_reset(3, 0, 64'd0);
        end
    endtask

    // Shift out a status captured by the step before, with no capture of its own
    task automatic ring_unload;
        input reg [63:0] expected;
        input reg [63:0] mask;
        reg [63:0] status;
        integer    i;
        begin
            ring_lock();
            for (i = 0; i < 64; i = i + 1) begin
                @(negedge ring_clk);
                status[i]  = ring_out;
                ring_shift = 1'b1;
                ring_in    = ring_image[i];
            end
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
            check_status(status, edge_count);
            if ((status & mask) != (expected & mask))
                fail($sformatf("status %016h, expected %016h under mask %016h", status, expected, mask));
            step();
        end
    endtask

    // End of a case: its segments, then time for any clear still queued
    task automatic case_idle;
        input integer target;
        input integer extra;
        integer waited;
        begin
            waited = 0;
            while ((tri_queue.size() != 0 || expected_index < target) && waited <= IDLE_TIMEOUT) begin
                step();
                waited = waited + 1;
            end
            if (expected_index < target) begin
                fail($sformatf("%0d of %0d segments at the end of the case, %0d words unsent",
                               expected_index, target, tri_queue.size()));
                finish_run();
            end
            steps(extra);
            if (expected_index != target)
                fail($sformatf("%0d segments at the end of the case, %0d expected", expected_index, target));
        end
    endtask

    // -------------------------------------------------------------------------
    // Updates inside a gclk reset
    // -------------------------------------------------------------------------
    // A gclk reset of cycles cycles, with an update of the loaded word at the
    // ring edge that comes delay_ns - 1 to delay_ns after the edge that first
    // samples grst_n low. A delay_ns of 0 puts the update at the last ring
    // edge before the release. With first_cycles above 0, a first reset of
    // that length ends at least gap cycles before this one.
    task automatic update_in_reset;
        input integer cycles;
        input integer delay_ns;
        input integer first_cycles;
        input integer gap;
        input integer next_index;
        real    first_end_ns;
        real    earliest_ns;
        real    position_ns;
        real    edge_ns;
        real    update_ns;
        real    sampled_ns;
        real    reset_ns;
        real    release_ns;
        begin
            if (!ring_load_given)
                fail("an update inside a gclk reset needs a word loaded beforehand");

            // First reset
            first_end_ns = 0.0;
            if (first_cycles > 0) begin
                gclk_reset(first_cycles, 0, next_index);
                first_end_ns = $realtime - 0.30 * period_ns;
            end

            // Ring edge of the update, and the gclk edge that puts it delay_ns in
            position_ns = delay_ns > 0 ? delay_ns : (cycles - 0.5) * period_ns;
            ring_lock();
            @(posedge ring_clk);
            edge_ns = $realtime;
            step();
            earliest_ns = $realtime + period_ns;
            if (first_cycles > 0 && first_end_ns + gap * period_ns > earliest_ns)
                earliest_ns = first_end_ns + gap * period_ns;
            update_ns = edge_ns;
            while (update_ns - position_ns < earliest_ns)
                update_ns = update_ns + ring_period_ns;
            while ($realtime + 0.70 * period_ns <= update_ns - position_ns)
                step();

            grst_n         = 1'b0;
            reset_edge     = edge_count + 1;
            reset_ns       = $realtime + 0.70 * period_ns;
            release_ns     = reset_ns + cycles * period_ns;
            expected_index = next_index;
            bias_count     = 0;
            if (first_cycles > 0)
                $display("second gclk reset %0.0f cycles after the first ended", (reset_ns - first_end_ns) / period_ns);
            if (update_ns >= release_ns)
                fail($sformatf("the update at %0.1f ns into the reset comes after its end", update_ns - reset_ns));

            fork
                begin
                    @(negedge ring_clk);
                    while ($realtime < update_ns - 0.75 * ring_period_ns)
                        @(negedge ring_clk);
                    ring_update = 1'b1;
                    @(posedge ring_clk);
                    sampled_ns = $realtime;
                    @(negedge ring_clk);
                    ring_update = 1'b0;
                end
                begin
                    step();
                    tri_queue.delete();
                    latency_armed   = 1'b0;
                    latency_waiting = 1'b0;
                    rop_at_armed    = 1'b0;
                    steps(cycles - 1);
                    grst_n = 1'b1;
                end
            join
            ring_busy       = 1'b0;
            ring_image      = {43'd0, ring_loaded[20], 1'b0, ring_loaded[18:0]};
            ring_configured = 1'b1;
            ring_load_given = 1'b0;
            $display("ring update %0.1f ns into a gclk reset of %0d cycles, %0.1f ns before its end",
                     sampled_ns - reset_ns, cycles, release_ns - sampled_ns);
            if (sampled_ns <= reset_ns || sampled_ns >= release_ns)
                fail($sformatf("the update at %0.1f ns into the reset fell outside it", sampled_ns - reset_ns));

            step();
            release_edge     = edge_count;
            ready_rise_edge  = -1;
            ready_fall_edge  = -1;
            ready_not_before = release_edge + CLEAR_CYCLES;
            ready_deadline   = release_edge + RELOAD_LIMIT;
        end
    endtask

    // -------------------------------------------------------------------------
    // Ring reset at the end of a BIST run
    // -------------------------------------------------------------------------
    // A capture and 21 shifts, which read bits 0 to 21 of the status
    task automatic ring_poll;
        output reg [21:0] bits;
        integer i;
        begin
            ring_lock();
            ring_controls(1'b1, 1'b0, 1'b0, 1'b0);
            @(posedge ring_clk);
            for (i = 0; i < 22; i = i + 1) begin
                @(negedge ring_clk);
                bits[i]      = ring_out;
                ring_capture = 1'b0;
                ring_shift   = (i < 21);
                ring_in      = ring_image[i];
            end
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy = 1'b0;
        end
    endtask

    // A BIST request with the link idle, and a ring reset of one ring edge
    // offset gclk cycles after the predicted rise of tri_ready at the end of
    // the run, negative for one before it. The reference run has no reset
    // and gives the prediction. A plain update follows the reset, then
    // polls from 500 cycles after the rise and a full read.
    task automatic bist_end_reset;
        input integer offset;
        input integer reference;
        reg [63:0] configuration;
        reg [63:0] request;
        reg [63:0] status;
        reg [21:0] bits;
        real       update_ns;
        real       target_ns;
        real       reset_ns;
        real       rise_ns;
        integer    update_edge;
        integer    rise_edge;
        integer    capture_edge;
        integer    after_edges;
        integer    expect_done;
        integer    done_polls;
        integer    i;
        string     place;
        begin
            if (!reference && !bist_reference_known)
                fail("a ring reset at the end of a run needs the reference run first");
            configuration = ring_image;
            request       = configuration | 64'h80000;

            // Request
            ring_lock();
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, request[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_ns   = $realtime;
            update_edge = edge_count;
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
            ring_busy         = 1'b0;
            bist_state        = BIST_REQUESTED;
            bist_result_known = 1'b0;
            bist_update_edge  = update_edge;
            ready_falls       = 0;
            reset_ns          = 0.0;
            rise_ns           = 0.0;
            rise_edge         = 0;

            // Ring reset at the ring edge nearest the target, while the run ends
            fork
                begin
                    if (!reference) begin
                        target_ns = update_ns + bist_reference_ns + offset * period_ns;
                        ring_lock();
                        @(negedge ring_clk);
                        while ($realtime + ring_period_ns < target_ns)
                            @(negedge ring_clk);
                        ring_rst_n = 1'b0;
                        @(posedge ring_clk);
                        reset_ns = $realtime;
                        @(negedge ring_clk);
                        ring_rst_n        = 1'b1;
                        ring_configured   = 1'b0;
                        ring_image        = 64'd0;
                        bist_result_known = 1'b0;
                        ring_busy         = 1'b0;
                    end
                end
                begin
                    while (ready_falls == 0 || tri_ready !== 1'b1) begin
                        step();
                        if (edge_count > update_edge + 4 * BIST_CYCLE_LIMIT) begin
                            fail("the BIST run did not end");
                            finish_run();
                        end
                    end
                    rise_ns   = $realtime - 0.30 * period_ns;
                    rise_edge = edge_count;
                end
            join

            // Ring edges from the rise to the reset decide what the ring side owes
            after_edges = 0;
            while (!reference && reset_ns - after_edges * ring_period_ns > rise_ns)
                after_edges = after_edges + 1;
            if (reference) begin
                bist_reference_ns    = rise_ns - update_ns;
                bist_reference_known = 1'b1;
                place                = "no ring reset";
                expect_done          = 1;
            end else if (after_edges == 0) begin
                place       = $sformatf("ring reset %0.1f cycles before tri_ready rose", (rise_ns - reset_ns) / period_ns);
                expect_done = 1;
            end else begin
                place       = $sformatf("ring reset %0.1f cycles after tri_ready rose, at ring edge %0d after it",
                                        (reset_ns - rise_ns) / period_ns, after_edges);
                expect_done = after_edges < REPORT_EDGE_FIRST ? 1 : after_edges <= REPORT_EDGE_LAST ? 2 : 0;
            end
            $display("BIST run: tri_ready high %0.1f cycles after the request, %s", (rise_ns - update_ns) / period_ns, place);
            bist_state = expect_done == 0 ? BIST_NONE : BIST_COMPLETE;

            // Plain update after the reset
            if (!reference)
                configure(configuration, 0, 0);

            // Polls as a controller makes them, then the whole status
            done_polls = 0;
            for (i = 0; i < REPORT_POLLS; i = i + 1) begin
                while (edge_count < rise_edge + REPORT_POLL_FIRST + i * REPORT_POLL_STEP)
                    step();
                ring_poll(bits);
                if ($isunknown(bits) || bits[19:0] != {1'b1, ring_image[18:0]})
                    fail($sformatf("%s: poll %0d reads bits 19:0 as %05h, the ring copy is %05h",
                                   place, i + 1, bits[19:0], {1'b1, ring_image[18:0]}));
                if (bits[21] && !bits[20])
                    fail($sformatf("%s: poll %0d reads bist_pass 1 with bist_done 0", place, i + 1));
                if (bits[20] && !bits[21])
                    fail($sformatf("%s: poll %0d reads bist_pass 0 with no macro fault", place, i + 1));
                if (bits[20])
                    done_polls = done_polls + 1;
            end
            if (expect_done == 1 && done_polls < REPORT_POLLS)
                fail($sformatf("%s: bist_done read 0 at %0d of %0d polls, %0d to %0d cycles after the rise, so the run was never reported",
                               place, REPORT_POLLS - done_polls, REPORT_POLLS, REPORT_POLL_FIRST,
                               REPORT_POLL_FIRST + (REPORT_POLLS - 1) * REPORT_POLL_STEP));
            if (expect_done == 0 && done_polls > 0)
                fail($sformatf("%s: bist_done read 1 at %0d of %0d polls after a ring reset that followed the report",
                               place, done_polls, REPORT_POLLS));

            ring_read(status, capture_edge);
            if (status[20]) begin
                check_result(status, 23'd0);
                if (status[60:45] != MARCH_CYCLES)
                    fail($sformatf("%s: bist_cycles %0d, a March C- pass takes %0d", place, status[60:45], MARCH_CYCLES));
                bist_result       = status[60:20];
                bist_result_known = 1'b1;
            end
            $display("status %016h, bist_done at %0d of %0d polls", status, done_polls, REPORT_POLLS);
            step();
        end
    endtask

    // -------------------------------------------------------------------------
    // Ring clock period
    // -------------------------------------------------------------------------
    // The new period is set in a high phase, and the low phase after it is
    // stretched so that the rising edges fall where a run started at the new
    // period has them. The cases after the change then see the same ring
    // phase against gclk as in a run of their own. Both links and the ring
    // pins must be idle, with every expected segment received.
    task automatic ring_period_change;
        input integer period_ps;
        input integer target;
        real previous_ns;
        real fall_ns;
        real rise_ns;
        begin
            if (tri_queue.size() != 0 || tri_valid || fr_valid || rop_valid || rop_request || expected_index != target)
                fail($sformatf("ring period change with the links busy: %0d words unsent, %0d of %0d segments",
                               tri_queue.size(), expected_index, target));
            ring_lock();
            if (ring_release_pending || ring_rst_n !== 1'b1 || ring_shift || ring_capture || ring_update)
                fail("ring period change with the ring pins busy");

            @(posedge ring_clk);
            previous_ns = ring_period_ns;
            fall_ns     = $realtime + previous_ns / 2.0;
            #(previous_ns / 4.0);
            ring_period_ns  = period_ps / 1000.0;
            rise_ns         = RING_START_NS + ring_period_ns / 2.0
                              + $ceil((fall_ns - RING_START_NS) / ring_period_ns) * ring_period_ns;
            ring_stretch_ns = rise_ns - fall_ns - ring_period_ns / 2.0;

            @(posedge ring_clk);
            ring_busy = 1'b0;
            $display("ring clock period %0.2f ns from %0.3f ns, was %0.2f ns, low phase %0.3f ns",
                     ring_period_ns, $realtime, previous_ns, $realtime - fall_ns);
            if ($realtime - rise_ns > 0.001 || rise_ns - $realtime > 0.001)
                fail($sformatf("ring clock rose at %0.3f ns, not %0.3f ns", $realtime, rise_ns));
            step();
        end
    endtask

    // -------------------------------------------------------------------------
    // Program interpreter
    // -------------------------------------------------------------------------
    initial begin : interpreter
        reg [511:0] record;
        reg [7:0]   op;
        reg [31:0]  a;
        reg [23:0]  b;
        reg [447:0] payload;
        integer     pc;
        integer     i;
        string      name;

        // Bench state
        edge_count           = 0;
        grst_at_edge         = 1'b0;
        checks_on            = 1'b0;
        finished             = 1'b0;
        errors               = 0;
        tri_mode             = TRI_ALWAYS;
        tri_percent          = 100;
        last_tri_word        = 448'd0;
        accepted_words       = 0;
        next_ordinal         = 0;
        ready_not_before     = 0;
        ready_deadline       = -1;
        ready_forbidden      = 1'b1;
        fr_mode              = FR_HIGH;
        fr_percent           = 100;
        fr_phase_left        = 0;
        fr_phase_high        = 1'b0;
        expected_index       = 0;
        fr_hold              = 1'b0;
        fr_last_data         = 96'd0;
        last_epoch           = 4'd0;
        received_total       = 0;
        bias_count           = 0;
        rop_request          = 1'b0;
        rop_request_data     = 48'd0;
        stream_length        = 0;
        stream_next          = 0;
        rop_at_armed         = 1'b0;
        rop_at_delay         = 0;
        rop_at_data          = 48'd0;
        rop_at_edge          = -1;
        latency_armed        = 1'b0;
        latency_waiting      = 1'b0;
        latency_accept_edge  = 0;
        latency_worst        = -1;
        latency_probes       = 0;
        measure_on           = 1'b0;
        measure_count        = 0;
        measure_first        = 0;
        measure_last         = 0;
        measure_first_ns     = 0.0;
        measure_last_ns      = 0.0;
        ring_image           = 64'd0;
        ring_configured      = 1'b0;
        ring_busy            = 1'b0;
        ring_release_pending = 1'b0;
        ring_loaded          = 64'd0;
        ring_load_given      = 1'b0;
        ring_reads           = 0;
        bist_state           = BIST_NONE;
        bist_result          = 41'd0;
        bist_result_known    = 1'b0;
        release_edge         = 0;
        reset_edge           = 0;
        ready_rise_edge      = -1;
        ready_fall_edge      = -1;
        ready_falls          = 0;
        ready_previous       = 1'b0;
        expected_fail_map    = 23'd0;
        march_cycles         = 16'd0;
        march_cycles_known   = 1'b0;
        bist_update_edge     = 0;
        bist_update_ring     = 0;
        last_update_ring     = 0;
        join_rise_ring       = 0;
        drain_watch          = 1'b0;
        drain_segments       = 0;
        count_on             = 1'b0;
        count_accepts        = 0;
        bist_reference_ns    = 0.0;
        bist_reference_known = 1'b0;
        for (i = 0; i < 8; i = i + 1)
            bias_threshold[i] = 0;
        for (i = 0; i < 9; i = i + 1)
            stream_words[i] = 48'd0;

        // Ports at rest, both resets asserted
        grst_n       = 1'b0;
        tri_valid    = 1'b0;
        tri_data     = 448'd0;
        fr_ready     = 1'b0;
        rop_valid    = 1'b0;
        rop_data     = 48'd0;
        ring_rst_n   = 1'b0;
        ring_in      = 1'b0;
        ring_shift   = 1'b0;
        ring_capture = 1'b0;
        ring_update  = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = 16'd0;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        random_state = 32'h2545F491 ^ seed;
        fault_given = $value$plusargs("macro_fault_ns=%d", fault_ns);
        if (!$value$plusargs("macro_fault=%s", name))
            fault_given = 1'b0;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("BENCH FAIL: no +test=NAME");
            $finish;
        end

        // Program and expected segments
        for (i = 0; i < PROGRAM_DEPTH; i = i + 1)
            program_memory[i] = {8'hFF, 504'd0};
        if (!$value$plusargs("cases=%s", cases_folder))
            cases_folder = "tests/cases";
        $readmemh({cases_folder, "/", test_name, ".prog.hex"}, program_memory);
        $readmemh({cases_folder, "/", test_name, ".expect.hex"}, expected_memory);
        expected_total = -1;
        for (i = 0; i < PROGRAM_DEPTH && expected_total < 0; i = i + 1)
            if (program_memory[i][511:504] == OP_END)
                expected_total = program_memory[i][503:472];
        if (expected_total < 0) begin
            $display("BENCH FAIL: %s/%s.prog.hex has no end record", cases_folder, test_name);
            $finish;
        end
        $display("run %s: %0d segments expected", test_name, expected_total);

        // Power-up: both resets for a few ring cycles
        repeat (4) @(posedge ring_clk);
        @(posedge gclk);
        #(period_ns * 0.30);
        checks_on = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        step();
        grst_n = 1'b1;
        step();
        ready_not_before = edge_count + CLEAR_CYCLES;

        pc = 0;
        forever begin
            record  = program_memory[pc];
            op      = record[511:504];
            a       = record[503:472];
            b       = record[471:448];
            payload = record[447:0];
            pc      = pc + 1;
            case (op)
                OP_END: begin
                    wait_idle(a, 200);

                    // The bist run ends with the late request sweep
                    if (test_name == "bist")
                        late_request_sweep();
                    if (latency_probes > 0) begin
                        $display("FIGURE latency_cycles %0d", latency_worst);
                        if (latency_worst > LATENCY_LIMIT)
                            fail($sformatf("latency %0d cycles is over %0d", latency_worst, LATENCY_LIMIT));
                    end
                    $display("%0d segments received, %0d words accepted", received_total, accepted_words);
                    finish_run();
                end
                OP_TRI, OP_LATENCY: begin
                    if (op == OP_LATENCY)
                        latency_armed = 1'b1;
                    tri_queue.push_back(payload);
                    if (!payload[447])
                        next_ordinal = payload[15:0] + 1;
                end
                OP_ROP: begin
                    rop_request      = 1'b1;
                    rop_request_data = payload[47:0];
                    steps(1 + a);
                end
                OP_IDLE:       wait_idle(a, b);
                OP_WAIT:       steps(a);
                OP_CONFIG:     configure(payload[63:0], b, a);
                OP_STATUS:     read_status(payload[63:0], payload[127:64]);
                OP_FR_MODE: begin
                    fr_mode    = a;
                    fr_percent = b;
                end
                OP_TRI_MODE: begin
                    tri_mode    = a;
                    tri_percent = b;
                end
                OP_ROP_AT: begin
                    rop_at_armed = 1'b1;
                    rop_at_delay = a;
                    rop_at_data  = payload[47:0];
                end
                OP_GRST:       gclk_reset(a[15:0], a[23:16], b);
                OP_RRST:       ring_reset(a[15:0], a[23:16], payload[63:0]);
                OP_BIST:       bist_run(a, b, payload[22:0], payload[127:64]);
                OP_STREAM: begin
                    stream_length = a;
                    stream_next   = 0;
                    for (i = 0; i < 9; i = i + 1)
                        stream_words[i] = payload[48*i +: 48];
                end
                OP_MEASURE: begin
                    if (a != 0) begin
                        measure_on    = 1'b1;
                        measure_count = 0;
                    end else begin
                        measure_on = 1'b0;
                        measure_report();
                    end
                end
                OP_WAIT_READY: wait_ready();
                OP_DRAIN:      wait_drain(a, b);
                OP_QUIET:      quiet_window(a, "into a quiet window");
                OP_RING_LOAD:  ring_load(payload[63:0]);
                OP_CASE: begin
                    cull_case = a;
                    if (a != 0)
                        $display("case E%0d at edge %0d", a, edge_count);
                end
                OP_SEGMENT: begin
                    segment_info[a] = b;
                    if (b[10])
                        segment_alternate[a] = payload[95:0];
                end
                OP_CULL_CONFIG: begin
                    configure(payload[63:0], b, a);
                    ring_image[20] = a ? payload[21] : payload[20];
                end
                OP_RING_UPDATE:  ring_update_now(a, payload[63:0], payload[95:64], payload[127:96]);
                OP_BOTH_RESETS:  both_resets(a, b);
                OP_UPDATE_RESET: update_reset(payload[63:0], a);
                OP_HELD_UPDATE:  held_update(a, b);
                OP_CULL_IMAGE:   ring_image[20] = a[0];
                OP_RING_UNLOAD:  ring_unload(payload[63:0], payload[127:64]);
                OP_CASE_IDLE:    case_idle(a, b);
                OP_UPDATE_IN_RESET: update_in_reset(payload[15:0], payload[31:16], payload[47:32], payload[63:48], b);
                OP_BIST_END_RESET:  bist_end_reset($signed(a), b);
                OP_RING_PERIOD:     ring_period_change(a, b);
                OP_COUNT:      count_window(a, b);
                OP_WAIT_FAULT: begin
                    if (!fault_given)
                        fail("this run needs +macro_fault and +macro_fault_ns");
                    while ($realtime < fault_ns)
                        step();
                end
                default: begin
                    fail($sformatf("unknown program operation %02h at record %0d", op, pc - 1));
                    finish_run();
                end
            endcase
        end
    end

endmodule
