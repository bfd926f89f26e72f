// =============================================================================
// crw_rf128x64.v : 128x64 register file with BIST access
// =============================================================================

module crw_rf128x64 (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,

    input  wire         read_enable,
    input  wire [6:0]   read_address,
    input  wire         write_enable,
    input  wire [6:0]   write_address,
    input  wire [63:0]  write_data,
    input  wire [63:0]  write_mask,
    output wire [63:0]  read_data,

    input  wire         bist_active,
    input  wire         bist_ren,
    input  wire [6:0]   bist_raddr,
    input  wire         bist_wen,
    input  wire [6:0]   bist_waddr,
    input  wire         bist_wdata,
    input  wire         bist_check,
    input  wire         bist_expect,
    input  wire         bist_clear_fail,
    output wire         bist_fail
);

    // BIST input registers
    reg         active_q;
    reg         ren_q;
    reg  [6:0]  raddr_q;
    reg         wen_q;
    reg  [6:0]  waddr_q;
    reg         wdata_q;
    reg         check_q;
    reg         expect_q;
    reg         clear_q;

    // Every wrapper keeps its own copy next to its macro. Without keep,
    // synthesis merges the identical registers of all 23 wrappers into one.
    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            ren_q    <= 1'b0;
            wen_q    <= 1'b0;
            check_q  <= 1'b0;
            clear_q  <= 1'b0;
        end else begin
            active_q <= bist_active;
            ren_q    <= bist_ren;
            wen_q    <= bist_wen;
            check_q  <= bist_check;
            clear_q  <= bist_clear_fail;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        raddr_q  <= bist_raddr;
        waddr_q  <= bist_waddr;
        wdata_q  <= bist_wdata;
        expect_q <= bist_expect;
    end

    // Macro input multiplexer
    wire        macro_ren;
    wire [6:0]  macro_raddr;
    wire        macro_wen;
    wire [6:0]  macro_waddr;
    wire [63:0] macro_wdata;
    wire [63:0] macro_wmask;
    wire [63:0] macro_rdata;

    assign macro_ren   = !test_mode && (active_q ? ren_q : read_enable);
    assign macro_raddr = active_q ? raddr_q : read_address;
    assign macro_wen   = !test_mode && (active_q ? wen_q : write_enable);
    assign macro_waddr = active_q ? waddr_q : write_address;
    assign macro_wdata = active_q ? {64{wdata_q}} : write_data;
    assign macro_wmask = active_q ? {64{1'b1}} : write_mask;

    fakeregfile_128x64 u_macro (
        .rclk      (clk),
        .ren_in    (macro_ren),
        .raddr_in  (macro_raddr),
        .rdata_out (macro_rdata),
        .wclk      (clk),
        .wen_in    (macro_wen),
        .waddr_in  (macro_waddr),
        .wdata_in  (macro_wdata),
        .wmask_in  (macro_wmask)
    );

    assign read_data = macro_rdata;

    // Read data compare, one cycle after the read edge
    reg  check_data_q;
    reg  expect_data_q;
    reg  fail_q;

    (* keep *)
    always @(posedge clk) begin
        if (!rst_n) begin
            check_data_q <= 1'b0;
        end else begin
            check_data_q <= check_q;
        end
    end

    (* keep *)
    always @(posedge clk) begin
        expect_data_q <= expect_q;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (clear_q) begin
            fail_q <= 1'b0;
        end else if (check_data_q && (macro_rdata != {64{expect_data_q}})) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
