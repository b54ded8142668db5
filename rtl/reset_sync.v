// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire scan_mode,
    output wire rst_n_out
);

    reg stage1_q;
    reg stage2_q;

    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // In scan mode the pin drives the domain directly, so that a 0 shifted
    // through these two flops never resets the rest of the chain. The bypass
    // is instantiated from the kit to keep the reset path to one known cell,
    // which synthesis would otherwise build from gates.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage2_q),
        .A1 (rst_n_in),
        .S  (scan_mode),
        .X  (rst_n_out)
    );

endmodule
