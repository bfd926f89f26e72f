// =============================================================================
// crw_scan_tb.v : shift test through every scan chain
// =============================================================================

`timescale 1ns / 1ps

module crw_scan_tb;

    localparam CHAINS      = 16;
    localparam ALTERNATING = 32;
    localparam MARGIN      = 128;
    localparam MAX_EDGES   = 4096;

    // -------------------------------------------------------------------------
    // Chain table
    // -------------------------------------------------------------------------
    // One line a chain: number, length, inversion outside the flops, clock.
    // Lines starting with # are comments.
    integer     length    [0:CHAINS-1];
    integer     inversion [0:CHAINS-1];
    reg         listed    [0:CHAINS-1];
    reg [8*256-1:0] line;
    reg [8*64-1:0]  clock_name;
    reg [8*256-1:0] chain_file;
    integer     file;
    integer     fields;
    integer     chain;
    integer     chain_length;
    integer     chain_inversion;
    integer     table_faults;
    integer     longest;
    integer     k;

    task read_chains;
        begin
            table_faults = 0;
            longest      = 0;
            for (k = 0; k < CHAINS; k = k + 1)
                listed[k] = 1'b0;

            if (!$value$plusargs("chains=%s", chain_file)) begin
                $display("FAIL no +chains=FILE");
                table_faults = table_faults + 1;
            end else begin
                file = $fopen(chain_file, "r");
                if (file == 0) begin
                    $display("FAIL cannot read %0s", chain_file);
                    table_faults = table_faults + 1;
                end else begin
                    while (!$feof(file)) begin
                        line = 0;
                        fields = $fgets(line, file);
                        if (fields > 0 && line[8*fields-1 -: 8] != "#" && line[8*fields-1 -: 8] != "\n") begin
                            fields = $sscanf(line, "%d %d %d %s", chain, chain_length, chain_inversion, clock_name);
                            if (fields != 4 || chain < 0 || chain >= CHAINS || chain_length < 1
                                || chain_length > MAX_EDGES - MARGIN || listed[chain]) begin
                                $display("FAIL chain table line not understood: %0s", line);
                                table_faults = table_faults + 1;
                            end else begin
                                listed[chain]    = 1'b1;
                                length[chain]    = chain_length;
                                inversion[chain] = chain_inversion;
                                if (chain_length > longest)
                                    longest = chain_length;
                            end
                        end
                    end
                    $fclose(file);
                end
            end

            for (k = 0; k < CHAINS; k = k + 1) begin
                if (!listed[k]) begin
                    $display("FAIL chain %0d missing from the chain table", k);
                    table_faults = table_faults + 1;
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Clocks, both at 100 MHz in shift
    // -------------------------------------------------------------------------
    reg gclk;
    reg ring_clk;

    initial begin
        gclk     = 1'b0;
        ring_clk = 1'b0;
        forever begin
            #5.0;
            gclk     = ~gclk;
            ring_clk = ~ring_clk;
        end
    end

    // -------------------------------------------------------------------------
    // Design
    // -------------------------------------------------------------------------
    reg  [15:0]  scan_in;
    wire [15:0]  scan_out;
    wire         tri_ready;
    wire         fr_valid;
    wire [95:0]  fr_data;
    wire         ring_out;

    crw dut (
        .gclk         (gclk),
        .grst_n       (1'b1),
        .tri_valid    (1'b0),
        .tri_data     (448'd0),
        .tri_ready    (tri_ready),
        .fr_valid     (fr_valid),
        .fr_data      (fr_data),
        .fr_ready     (1'b0),
        .rop_valid    (1'b0),
        .rop_data     (48'd0),
        .ring_clk     (ring_clk),
        .ring_rst_n   (1'b1),
        .ring_in      (1'b0),
        .ring_shift   (1'b0),
        .ring_capture (1'b0),
        .ring_update  (1'b0),
        .ring_out     (ring_out),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // -------------------------------------------------------------------------
    // Patterns
    // -------------------------------------------------------------------------
    // Bit n of chain k enters before shift edge n: alternating for the first
    // bits, then random. The random bits change with a chance of one in four,
    // which keeps the logic behind the flops quieter and the run short.
    reg     pattern  [0:CHAINS*MAX_EDGES-1];
    reg     observed [0:CHAINS*MAX_EDGES-1];
    integer seed;
    integer edges;
    integer n;

    task make_patterns;
        begin
            if (!$value$plusargs("seed=%d", seed))
                seed = 1;
            for (k = 0; k < CHAINS; k = k + 1) begin
                for (n = 1; n <= edges; n = n + 1) begin
                    if (n <= ALTERNATING)
                        pattern[k*MAX_EDGES+n] = (n + k) % 2;
                    else if (($random(seed) & 3) == 0)
                        pattern[k*MAX_EDGES+n] = !pattern[k*MAX_EDGES+n-1];
                    else
                        pattern[k*MAX_EDGES+n] = pattern[k*MAX_EDGES+n-1];
                end
            end
        end
    endtask

    // -------------------------------------------------------------------------
    // Diagnosis of a failing chain
    // -------------------------------------------------------------------------
    // Finds a length and polarity that explain what the chain gave back
    integer trial;
    integer polarity;
    integer found_length;
    integer found_polarity;
    reg     agrees;

    task explain;
        input integer c;
        begin
            found_length = 0;
            for (trial = 1; trial <= edges - 16 && found_length == 0; trial = trial + 1) begin
                for (polarity = 0; polarity < 2 && found_length == 0; polarity = polarity + 1) begin
                    agrees = 1'b1;
                    for (n = trial; n <= edges && agrees; n = n + 1)
                        if (observed[c*MAX_EDGES+n] !== (pattern[c*MAX_EDGES+n-trial+1] ^ polarity))
                            agrees = 1'b0;
                    if (agrees) begin
                        found_length   = trial;
                        found_polarity = polarity;
                    end
                end
            end
            if (found_length > 0)
                $display("     chain %0d behaves as %0d stages, %0s", c, found_length,
                         found_polarity ? "inverting" : "not inverting");
            else
                $display("     chain %0d matches no length", c);
        end
    endtask

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------
    integer mismatches [0:CHAINS-1];
    integer compared;
    integer failed;
    reg     expected;

    initial begin
        scan_in = 16'd0;
        read_chains;
        edges = longest + MARGIN;
        if (table_faults > 0) begin
            $display("SCAN FAIL: the chain table is incomplete");
            $finish;
        end
        make_patterns;
        for (k = 0; k < CHAINS; k = k + 1)
            mismatches[k] = 0;
        compared = 0;

        // Inputs change and outputs are read on the falling edge
        for (n = 1; n <= edges; n = n + 1) begin
            @(negedge gclk);
            if (n > 1) begin
                for (k = 0; k < CHAINS; k = k + 1) begin
                    observed[k*MAX_EDGES+n-1] = scan_out[k];
                end
            end
            for (k = 0; k < CHAINS; k = k + 1)
                scan_in[k] = pattern[k*MAX_EDGES+n];
        end
        @(negedge gclk);
        for (k = 0; k < CHAINS; k = k + 1)
            observed[k*MAX_EDGES+edges] = scan_out[k];

        // After edge n the output holds the bit that entered at edge n - L + 1,
        // inverted once for each flop and each inverter on the way
        for (k = 0; k < CHAINS; k = k + 1) begin
            for (n = length[k]; n <= edges; n = n + 1) begin
                expected = pattern[k*MAX_EDGES+n-length[k]+1] ^ ((length[k] + inversion[k]) % 2);
                compared = compared + 1;
                if (observed[k*MAX_EDGES+n] !== expected) begin
                    if (mismatches[k] == 0)
                        $display("FAIL chain %0d: after edge %0d scan_out is %b, %b expected",
                                 k, n, observed[k*MAX_EDGES+n], expected);
                    mismatches[k] = mismatches[k] + 1;
                end
            end
        end

        failed = 0;
        for (k = 0; k < CHAINS; k = k + 1) begin
            $display("chain %2d  %4d flops  %0s  %4d bits compared  %0d mismatches", k, length[k],
                     (length[k] + inversion[k]) % 2 ? "inverting    " : "not inverting",
                     edges - length[k] + 1, mismatches[k]);
            if (mismatches[k] > 0) begin
                failed = failed + 1;
                explain(k);
            end
        end

        if (failed > 0)
            $display("SCAN FAIL: %0d of %0d chains gave the pattern back wrong", failed, CHAINS);
        else
            $display("SCAN PASS: %0d chains, %0d shift edges, %0d bits compared", CHAINS, edges, compared);
        $finish;
    end

endmodule
