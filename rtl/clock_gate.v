// Latch-based clock gate on the kit's gating cell.
module clock_gate (
    input  wire clk_in,
    input  wire enable,
    input  wire test_enable,
    output wire clk_out
);

    sg13g2_slgcp_1 u_cell (
        .GATE (enable),
        .SCE  (test_enable),
        .CLK  (clk_in),
        .GCLK (clk_out)
    );

endmodule
