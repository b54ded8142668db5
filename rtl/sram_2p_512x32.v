// Two-port 512x32 SRAM macro with its BIST input mux, read registers and comparator.
module sram_2p_512x32 (
    input         clk,
    input         rst_n,

    input         a_men,
    input         a_wen,
    input         a_ren,
    input  [8:0]  a_addr,
    input  [31:0] a_din,
    output [31:0] a_rdata,

    input         b_men,
    input         b_wen,
    input         b_ren,
    input  [8:0]  b_addr,
    input  [31:0] b_din,
    output [31:0] b_rdata,

    input         bist_sel,
    input         bist_a_men,
    input         bist_a_wen,
    input         bist_a_ren,
    input  [8:0]  bist_a_addr,
    input  [31:0] bist_a_din,
    input         bist_b_men,
    input         bist_b_wen,
    input         bist_b_ren,
    input  [8:0]  bist_b_addr,
    input  [31:0] bist_b_din,
    input         bist_cmp_a,
    input         bist_cmp_b,
    input  [31:0] bist_expect,
    input         bist_clear,
    output        bist_fail
);

    // INPUT MUX

    wire        macro_a_men;
    wire        macro_a_wen;
    wire        macro_a_ren;
    wire [8:0]  macro_a_addr;
    wire [31:0] macro_a_din;
    wire        macro_b_men;
    wire        macro_b_wen;
    wire        macro_b_ren;
    wire [8:0]  macro_b_addr;
    wire [31:0] macro_b_din;

    assign macro_a_men  = bist_sel ? bist_a_men  : a_men;
    assign macro_a_wen  = bist_sel ? bist_a_wen  : a_wen;
    assign macro_a_ren  = bist_sel ? bist_a_ren  : a_ren;
    assign macro_a_addr = bist_sel ? bist_a_addr : a_addr;
    assign macro_a_din  = bist_sel ? bist_a_din  : a_din;

    assign macro_b_men  = bist_sel ? bist_b_men  : b_men;
    assign macro_b_wen  = bist_sel ? bist_b_wen  : b_wen;
    assign macro_b_ren  = bist_sel ? bist_b_ren  : b_ren;
    assign macro_b_addr = bist_sel ? bist_b_addr : b_addr;
    assign macro_b_din  = bist_sel ? bist_b_din  : b_din;

    // MACRO

    wire [31:0] macro_a_dout;
    wire [31:0] macro_b_dout;

    // The macro's own BIST port is unused because BIST drives the functional pins.
    // The datasheet asks for A_DLY and B_DLY tied high.
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_a_men),
        .A_WEN       (macro_a_wen),
        .A_REN       (macro_a_ren),
        .A_ADDR      (macro_a_addr),
        .A_DIN       (macro_a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (macro_b_men),
        .B_WEN       (macro_b_wen),
        .B_REN       (macro_b_ren),
        .B_ADDR      (macro_b_addr),
        .B_DIN       (macro_b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // READ REGISTERS

    // Keep DOUT straight into these flops, because read data arrive late in the cycle.
    reg [31:0] rd_a_q;
    reg [31:0] rd_b_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_a_q <= 32'd0;
            rd_b_q <= 32'd0;
        end else begin
            rd_a_q <= macro_a_dout;
            rd_b_q <= macro_b_dout;
        end
    end

    assign a_rdata = rd_a_q;
    assign b_rdata = rd_b_q;

    // BIST COMPARATOR

    wire mismatch_a;
    wire mismatch_b;
    reg  bist_fail_q;

    assign mismatch_a = bist_cmp_a & (rd_a_q != bist_expect);
    assign mismatch_b = bist_cmp_b & (rd_b_q != bist_expect);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail_q <= 1'b0;
        end else if (bist_clear) begin
            bist_fail_q <= 1'b0;
        end else if (mismatch_a | mismatch_b) begin
            bist_fail_q <= 1'b1;
        end
    end

    assign bist_fail = bist_fail_q;

endmodule
