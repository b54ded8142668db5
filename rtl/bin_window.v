// Window of the latest 260 right-image bins, shifted four entries per beat.
module bin_window (
    input           clk,
    input           rst_n,

    input           beat_valid,
    input  [19:0]   beat_rbin,        // R0 in [4:0], R3 in [19:15]
    input           beat_first,
    input           clear,

    output [1559:0] window            // entry e in [6e+5:6e], valid in bit 6e+5
);

    // ENTRY REGISTERS

    // One valid flop serves the four entries of a beat, which are always valid together.
    reg  [1299:0] bin_q;              // entry e in [5e+4:5e], entry 0 newest
    reg  [64:0]   valid_q;            // entries 4s to 4s+3 in bit s
    wire [19:0]   newest_bins;
    wire          drop_old;

    assign newest_bins = {beat_rbin[4:0], beat_rbin[9:5], beat_rbin[14:10], beat_rbin[19:15]};
    assign drop_old    = beat_first | clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_q <= 1300'd0;
        end else if (beat_valid) begin
            bin_q <= {bin_q[1279:0], newest_bins};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= 65'd0;
        end else if (beat_valid) begin
            valid_q <= {valid_q[63:0] & {64{~drop_old}}, 1'b1};
        end else if (clear) begin
            valid_q <= 65'd0;
        end
    end

    // OUTPUT

    genvar entry;
    generate
        for (entry = 0; entry < 260; entry = entry + 1) begin : pack
            assign window[6*entry+5]         = valid_q[entry/4];
            assign window[6*entry+4:6*entry] = bin_q[5*entry+4:5*entry];
        end
    endgenerate

endmodule
