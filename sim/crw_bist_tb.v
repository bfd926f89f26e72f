// =============================================================================
// crw_bist_tb.v : memory BIST run driven over the ring
// =============================================================================

`timescale 1ns / 1ps

module crw_bist_tb;

    localparam ENGINE        = 3'd5;
    localparam CLEAR_DEPTH   = 16'hA5C3;
    localparam CYCLE_LIMIT   = 20000;
    localparam READY_TIMEOUT = 5000;
    localparam DONE_TIMEOUT  = 30000;

    // -------------------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------------------
    reg gclk;
    reg ring_clk;

    initial begin
        gclk = 1'b0;
        forever #0.5 gclk = ~gclk;
    end

    initial begin
        ring_clk = 1'b0;
        #2.7;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------
    reg          grst_n;
    reg          ring_rst_n;
    reg          ring_in;
    reg          ring_shift;
    reg          ring_capture;
    reg          ring_update;
    wire         tri_ready;
    wire         fr_valid;
    wire [95:0]  fr_data;
    wire         ring_out;
    wire [15:0]  scan_out;

    crw dut (
        .gclk         (gclk),
        .grst_n       (grst_n),
        .tri_valid    (1'b0),
        .tri_data     (448'd0),
        .tri_ready    (tri_ready),
        .fr_valid     (fr_valid),
        .fr_data      (fr_data),
        .fr_ready     (1'b1),
        .rop_valid    (1'b0),
        .rop_data     (48'd0),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_capture (ring_capture),
        .ring_update  (ring_update),
        .ring_out     (ring_out),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // gclk edge count
    // -------------------------------------------------------------------------
    integer gclk_edges;

    initial gclk_edges = 0;

    always @(posedge gclk) begin
        gclk_edges = gclk_edges + 1;
    end

    // -------------------------------------------------------------------------
    // Ring access
    // -------------------------------------------------------------------------
    // Controls change on the falling edge of ring_clk
    integer faults;
    integer update_edge;
    integer capture_edge;
    integer i;

    task fail;
        input [8*120-1:0] text;
        begin
            faults = faults + 1;
            $display("FAIL %0s at %0.1f ns", text, $realtime);
        end
    endtask

    // A ring reset ends at the first control edge of the next access
    reg release_pending;

    initial release_pending = 1'b0;

    task ring_controls;
        input capture;
        input shift;
        input update;
        input data;
        begin
            @(negedge ring_clk);
            if (release_pending) begin
                ring_rst_n      = 1'b1;
                release_pending = 1'b0;
            end
            ring_capture = capture;
            ring_shift   = shift;
            ring_update  = update;
            ring_in      = data;
        end
    endtask

    // Bit 0 enters first and ends in bit 0
    task ring_write;
        input [63:0] word;
        begin
            for (i = 0; i < 64; i = i + 1)
                ring_controls(1'b0, 1'b1, 1'b0, word[i]);
            ring_controls(1'b0, 1'b0, 1'b1, 1'b0);
            @(posedge ring_clk);
            update_edge = gclk_edges;
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // Captures the status and shifts out its bits up to last
    task ring_read;
        input  integer last;
        output [63:0]  word;
        begin
            word = 64'd0;
            ring_controls(1'b1, 1'b0, 1'b0, 1'b0);
            @(posedge ring_clk);
            capture_edge = gclk_edges;
            for (i = 0; i <= last; i = i + 1) begin
                @(negedge ring_clk);
                word[i]      = ring_out;
                ring_capture = 1'b0;
                ring_shift   = (i < last);
            end
            ring_controls(1'b0, 1'b0, 1'b0, 1'b0);
        end
    endtask

    // -------------------------------------------------------------------------
    // tri_ready watch
    // -------------------------------------------------------------------------
    // Records the first gclk edge after the request at which tri_ready is
    // seen high again after it has fallen
    reg     watch;
    reg     ready_fell;
    reg     ready_last;
    integer ready_edge;
    integer ready_falls;

    initial begin
        watch       = 1'b0;
        ready_fell  = 1'b0;
        ready_last  = 1'b0;
        ready_edge  = 0;
        ready_falls = 0;
    end

    always @(posedge gclk) begin
        if (watch && tri_ready === 1'b0)
            ready_fell = 1'b1;
        if (watch && ready_fell && tri_ready === 1'b1 && ready_edge == 0)
            ready_edge = gclk_edges;
        if (watch && ready_last === 1'b1 && tri_ready === 1'b0)
            ready_falls = ready_falls + 1;
        ready_last = tri_ready;
    end

    // -------------------------------------------------------------------------
    // Run
    // -------------------------------------------------------------------------
    reg  [63:0]  status;
    reg  [22:0]  expected_fail;
    reg  [255:0] fault_names;
    integer      done_edge;
    integer      not_done_edge;
    integer      polls;
    integer      start;
    integer      request_edge;
    integer      first_cycles;

    // Capture until bist_done is 1, then read the whole status
    task poll_result;
        begin
            done_edge     = 0;
            not_done_edge = update_edge;
            polls         = 0;
            while (done_edge == 0 && faults == 0 && gclk_edges - update_edge < DONE_TIMEOUT) begin
                ring_read(20, status);
                polls = polls + 1;
                if (^status[20:0] === 1'bx)
                    fail("status holds unknown bits");
                else if (status[20])
                    done_edge = capture_edge;
                else
                    not_done_edge = capture_edge;
            end
            if (done_edge == 0 && faults == 0)
                fail("bist_done not seen within the time-out");
            repeat (20) @(negedge gclk);
            ring_read(63, status);
            if (^status === 1'bx)
                fail("status holds unknown bits");
        end
    endtask

    // A run with a ring reset delay cycles into it, then a request shifted in
    // from the first ring edge after the reset. Its update lands while the
    // run is in progress, so it starts no run, and bist_done rises once with
    // the result of the run under way.
    task ring_reset_run;
        input integer delay;
        begin
            ready_fell  = 1'b0;
            ready_edge  = 0;
            ready_falls = 0;
            ring_write({44'd0, 1'b1, CLEAR_DEPTH, ENGINE});
            request_edge = update_edge;
            repeat (delay) @(negedge gclk);
            @(negedge ring_clk);
            ring_rst_n = 1'b0;
            repeat (3) @(negedge ring_clk);
            release_pending = 1'b1;
            ring_write({44'd0, 1'b1, CLEAR_DEPTH, ENGINE});
            $display("ring reset %0d gclk cycles into a run, request after it %0d cycles into the run",
                     delay, update_edge - request_edge);
            if (tri_ready !== 1'b0 || ready_edge != 0)
                fail("the run ended before the request after the ring reset");

            poll_result;
            $display("status %016h after %0d captures", status, polls);
            $display("bist_done %b  bist_pass %b  fail map %06h  march %0d gclk cycles",
                     status[20], status[21], status[44:22], status[60:45]);
            $display("request after the ring reset to tri_ready high again: %0d gclk cycles",
                     ready_edge - update_edge);
            check_result;
            if (status[60:45] !== first_cycles[15:0])
                fail("march cycle count differs from the first run's");
            if (ready_edge != 0 && ready_edge - update_edge >= first_cycles + 128)
                fail("tri_ready rose a full run after the request after the ring reset");

            // No run that no update asked for: tri_ready falls once and stays high
            repeat (500) @(negedge gclk);
            if (ready_falls != 1 || tri_ready !== 1'b1)
                fail("tri_ready fell again after the run, so a run started that no update asked for");
        end
    endtask

    // Reported result of a run and the link after it
    task check_result;
        begin
            if (status[19:0] !== {1'b1, CLEAR_DEPTH, ENGINE})
                fail("configuration fields changed by the run");
            if (status[20] !== 1'b1)
                fail("bist_done is not 1");
            if (status[21] !== (expected_fail == 23'd0))
                fail("bist_pass is wrong");
            if (status[44:22] !== expected_fail)
                fail("fail map differs from the expected one");
            if (status[60:45] == 16'd0 || status[60:45] >= CYCLE_LIMIT)
                fail("march cycle count outside 1 to 19,999");
            if (status[63:61] !== 3'd0)
                fail("status bits 63:61 not 0");
            if (ready_edge == 0)
                fail("tri_ready did not fall and rise again around the run");
            else if (ready_edge - request_edge >= CYCLE_LIMIT)
                fail("run from request to tri_ready takes 20,000 cycles or more");
            if (tri_ready !== 1'b1 || fr_valid !== 1'b0)
                fail("link outputs not idle after the run");
        end
    endtask

    initial begin
        faults       = 0;
        grst_n       = 1'b0;
        ring_rst_n   = 1'b0;
        ring_in      = 1'b0;
        ring_shift   = 1'b0;
        ring_capture = 1'b0;
        ring_update  = 1'b0;
        if (!$value$plusargs("expect_fail=%h", expected_fail))
            expected_fail = 23'd0;
        if (!$value$plusargs("macro_fault=%s", fault_names))
            fault_names = "none";
        $display("macro fault %0s, fail map %06h expected", fault_names, expected_fail);

        // Resets
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (20) @(negedge gclk);
        grst_n = 1'b1;
        repeat (2) @(negedge ring_clk);

        // Configuration, then the post-reset clear
        ring_write({45'd0, 1'b0, CLEAR_DEPTH, ENGINE});
        start = gclk_edges;
        while (tri_ready !== 1'b1 && gclk_edges - start < READY_TIMEOUT)
            @(negedge gclk);
        if (tri_ready !== 1'b1)
            fail("tri_ready not high after the configuration");
        $display("tri_ready high %0d gclk edges after the configuration update", gclk_edges - start);

        ring_read(63, status);
        if (status[19:0] !== {1'b1, CLEAR_DEPTH, ENGINE})
            fail("status before the run does not echo the configuration");
        if (status[60:20] !== 41'd0)
            fail("BIST fields not 0 before the first run");

        // BIST request
        watch = 1'b1;
        ring_write({44'd0, 1'b1, CLEAR_DEPTH, ENGINE});
        request_edge = update_edge;
        $display("BIST requested at gclk edge %0d", update_edge);

        // Poll bist_done by capture, then read the whole status
        poll_result;
        $display("status %016h after %0d captures", status, polls);
        $display("bist_done %b  bist_pass %b  fail map %06h  march %0d gclk cycles",
                 status[20], status[21], status[44:22], status[60:45]);
        $display("request to tri_ready high again: %0d gclk cycles", ready_edge - update_edge);
        $display("request to bist_done: between %0d and %0d gclk cycles, by the last two captures",
                 not_done_edge - update_edge, done_edge - update_edge);
        check_result;
        first_cycles = status[60:45];

        // Ring reset inside a run, with the request after it landing in
        // the march and then in the post-BIST clear
        ring_reset_run(300);
        ring_reset_run(2010);

        if (faults > 0)
            $display("BIST FAIL: %0d faults", faults);
        else
            $display("BIST PASS: fail map %06h as expected, march %0d cycles", status[44:22], status[60:45]);
        $finish;
    end

endmodule
