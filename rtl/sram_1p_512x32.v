// Single-port 512x32 SRAM macro with its BIST input mux, read register and comparator.
module sram_1p_512x32 (
    input         clk,
    input         rst_n,

    input         men,
    input         wen,
    input         ren,
    input  [8:0]  addr,
    input  [31:0] din,
    output [31:0] rdata,

    input         bist_sel,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input  [31:0] bist_din,
    input         bist_cmp,
    input  [31:0] bist_expect,
    input         bist_clear,
    output        bist_fail
);

    // INPUT MUX

    wire        macro_men;
    wire        macro_wen;
    wire        macro_ren;
    wire [8:0]  macro_addr;
    wire [31:0] macro_din;

    assign macro_men  = bist_sel ? bist_men  : men;
    assign macro_wen  = bist_sel ? bist_wen  : wen;
    assign macro_ren  = bist_sel ? bist_ren  : ren;
    assign macro_addr = bist_sel ? bist_addr : addr;
    assign macro_din  = bist_sel ? bist_din  : din;

    // MACRO

    wire [31:0] macro_dout;

    // The macro's own BIST port is unused because BIST drives the functional pins.
    // The datasheet asks for A_DLY tied high.
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // READ REGISTER

    // Keep DOUT straight into this flop, because read data arrive late in the cycle.
    reg [31:0] rd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_q <= 32'd0;
        end else begin
            rd_q <= macro_dout;
        end
    end

    assign rdata = rd_q;

    // BIST COMPARATOR

    wire mismatch;
    reg  bist_fail_q;

    assign mismatch = bist_cmp & (rd_q != bist_expect);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_fail_q <= 1'b0;
        end else if (bist_clear) begin
            bist_fail_q <= 1'b0;
        end else if (mismatch) begin
            bist_fail_q <= 1'b1;
        end
    end

    assign bist_fail = bist_fail_q;

endmodule
