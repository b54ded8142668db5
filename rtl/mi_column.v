// One bin a cycle of the marginal step: smooth, log, smooth again and round.
module mi_column #(
    parameter INDEX = 0     // position of this column in a group of bins
) (
    input           clk,
    input           rst_n,
    input  [160:0]  first_taps,     // seven marginal counts, 23 bits each
    input  [4:0]    first_base,     // bin of column 0 for the next cycle's first_taps, modulo 32
    input  [76:0]   second_taps,    // seven logs, 11 bits each
    input  [4:0]    second_base,    // bin of column 0 for the next cycle's second_taps, modulo 32
    output [10:0]   log_value,      // LM, five cycles after first_taps
    output [10:0]   smooth_value    // HM, three cycles after second_taps
);

    localparam [4:0] OFFSET = INDEX;

    // EDGE MASKS
    // Bins 0 to 31 are ML and 32 to 63 are MR, so a tap is kept only while
    // it stays inside the 32 bins of its own marginal. Both masks are formed
    // from the next cycle's base and registered, because each base fans out
    // to every column and the adders should start from flops.
    wire [4:0] first_position = first_base + OFFSET;
    wire [4:0] second_position = second_base + OFFSET;

    wire [6:0]   first_inside;
    wire [6:0]   second_inside;
    reg  [6:0]   first_inside_q;
    reg  [6:0]   second_inside_q;
    wire [160:0] first_kept;
    wire [76:0]  second_kept;

    genvar tap;
    generate
        for (tap = 0; tap < 7; tap = tap + 1) begin : g_mask
            localparam [5:0] PLACE = tap;

            wire [5:0] first_place = {1'b0, first_position} + PLACE;
            wire [5:0] second_place = {1'b0, second_position} + PLACE;

            assign first_inside[tap] = (first_place >= 6'd3) && (first_place <= 6'd34);
            assign second_inside[tap] = (second_place >= 6'd3) && (second_place <= 6'd34);
            assign first_kept[tap*23 +: 23] = first_inside_q[tap] ? first_taps[tap*23 +: 23] : 23'd0;
            assign second_kept[tap*11 +: 11] = second_inside_q[tap] ? second_taps[tap*11 +: 11] : 11'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_inside_q <= 7'd0;
            second_inside_q <= 7'd0;
        end else begin
            first_inside_q <= first_inside;
            second_inside_q <= second_inside;
        end
    end

    // FM AND ITS LOG
    wire [28:0] first_sum;

    mi_filter #(
        .WIDTH (23)
    ) u_first (
        .clk   (clk),
        .rst_n (rst_n),
        .taps  (first_kept),
        .sum   (first_sum)
    );

    mi_log2 u_log (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     ({1'b0, first_sum}),
        .log_value (log_value)
    );

    // HM
    mi_filter #(
        .WIDTH (11),
        .ROUND (32),
        .SHIFT (6)
    ) u_second (
        .clk   (clk),
        .rst_n (rst_n),
        .taps  (second_kept),
        .sum   (smooth_value)
    );

endmodule
