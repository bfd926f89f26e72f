// =============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 register file
// =============================================================================

module fakeregfile_64x64 (
    input  wire          rclk,
    input  wire          ren_in,
    input  wire [5:0]    raddr_in,
    output reg  [63:0]   rdata_out,
    input  wire          wclk,
    input  wire          wen_in,
    input  wire [5:0]    waddr_in,
    input  wire [63:0]   wdata_in,
    input  wire [63:0]   wmask_in
);

    reg [63:0] mem [0:64-1];

    // Fault hook for the BIST tests. With +macro_fault=NAME[,NAME...] every
    // instance whose path holds a NAME as a whole word reads bit
    // +macro_fault_bit (default 0) stuck at +macro_fault_value (default 1)
    // from +macro_fault_ns on (default 0). Without the plusarg the model is
    // unchanged. Backslashes are dropped from the path and slashes read as
    // dots, so that names match hierarchical and flattened netlist paths.
    reg            fault_on;
    reg  [63:0]    fault_mask;
    reg  [63:0]    fault_value;
    real           fault_time;
    reg  [2047:0]  fault_names;
    reg  [2047:0]  fault_path;
    integer        fault_bit;
    integer        fault_level;
    integer        fault_ns;

    function is_word_char;
        input [7:0] char;
        begin
            is_word_char = (char >= "a" && char <= "z") || (char >= "A" && char <= "Z")
                        || (char >= "0" && char <= "9") || char == "_";
        end
    endfunction

    // Strings are right-aligned: byte 0 is the last character
    function [2047:0] plain_path;
        input [2047:0] path;
        integer i;
        integer k;
        begin
            plain_path = 2048'd0;
            k = 0;
            for (i = 0; i < 256; i = i + 1) begin
                if (path[8*i +: 8] == "/") begin
                    plain_path[8*k +: 8] = ".";
                    k = k + 1;
                end else if (path[8*i +: 8] != "\\" && !(k == 0 && path[8*i +: 8] == " ")) begin
                    plain_path[8*k +: 8] = path[8*i +: 8];
                    k = k + 1;
                end
            end
        end
    endfunction

    function path_holds;
        input [2047:0] path;
        input [2047:0] names;
        integer path_length;
        integer start;
        integer stop;
        integer offset;
        integer j;
        integer i;
        reg     same;
        begin
            path_holds  = 1'b0;
            path_length = 0;
            for (i = 0; i < 256; i = i + 1)
                if (path[8*i +: 8] != 8'd0)
                    path_length = i + 1;

            // Each name runs from byte stop down to byte start
            start = 0;
            for (i = 0; i <= 256; i = i + 1) begin
                if (i == 256 || names[8*i +: 8] == "," || names[8*i +: 8] == 8'd0) begin
                    stop = i - 1;
                    if (stop >= start) begin
                        for (offset = 0; offset + (stop - start) < path_length; offset = offset + 1) begin
                            same = 1'b1;
                            for (j = 0; j <= stop - start; j = j + 1)
                                if (path[8*(offset+j) +: 8] != names[8*(start+j) +: 8])
                                    same = 1'b0;
                            if (same && offset > 0 && is_word_char(names[8*start +: 8])
                                     && is_word_char(path[8*(offset-1) +: 8]))
                                same = 1'b0;
                            if (same && offset + (stop - start) + 1 < path_length && is_word_char(names[8*stop +: 8])
                                     && is_word_char(path[8*(offset+stop-start+1) +: 8]))
                                same = 1'b0;
                            if (same)
                                path_holds = 1'b1;
                        end
                    end
                    start = i + 1;
                end
            end
        end
    endfunction

    initial begin
        fault_on    = 1'b0;
        fault_mask  = 64'd0;
        fault_value = 64'd0;
        fault_time  = 0.0;
        fault_names = 2048'd0;
        if ($value$plusargs("macro_fault=%s", fault_names)) begin
            $sformat(fault_path, "%m");
            if (path_holds(plain_path(fault_path), fault_names)) begin
                if (!$value$plusargs("macro_fault_bit=%d", fault_bit))
                    fault_bit = 0;
                if (!$value$plusargs("macro_fault_value=%d", fault_level))
                    fault_level = 1;
                if (!$value$plusargs("macro_fault_ns=%d", fault_ns))
                    fault_ns = 0;
                fault_on    = 1'b1;
                fault_mask  = 64'd1 << fault_bit;
                fault_value = fault_level ? fault_mask : 64'd0;
                fault_time  = fault_ns;
            end
        end
    end

    // Read of the word being written returns the old word
    always @(posedge rclk) begin
        if (ren_in) begin
            if (fault_on && $realtime >= fault_time) begin
                rdata_out <= (mem[raddr_in] & ~fault_mask) | fault_value;
            end else begin
                rdata_out <= mem[raddr_in];
            end
        end
    end

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

endmodule
