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

    // EDGES
    // Bins 0 to 31 are ML and 32 to 63 are MR, so a count tap is kept only
    // while it stays inside the 32 bins of its own marginal, and a log tap
    // beyond either end repeats the end bin. Masks and edges are formed from
    // the next cycle's base and registered, because each base fans out to
    // every column and the adders should start from flops.
    wire [4:0] first_position = first_base + OFFSET;
    wire [4:0] second_position = second_base + OFFSET;

    wire [6:0]   first_inside;
    reg  [6:0]   first_inside_q;
    wire [160:0] first_kept;
    reg  [2:0]   second_first_q;
    reg  [2:0]   second_last_q;

    genvar tap;
    generate
        for (tap = 0; tap < 7; tap = tap + 1) begin : g_mask
            localparam [5:0] PLACE = tap;

            wire [5:0] first_place = {1'b0, first_position} + PLACE;

            assign first_inside[tap] = (first_place >= 6'd3) && (first_place <= 6'd34);
            assign first_kept[tap*23 +: 23] = first_inside_q[tap] ? first_taps[tap*23 +: 23] : 23'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_inside_q <= 7'd0;
            second_first_q <= 3'd0;
            second_last_q <= 3'd0;
        end else begin
            first_inside_q <= first_inside;
            second_first_q <= {second_position == 5'd2, second_position == 5'd1, second_position == 5'd0};
            second_last_q <= {second_position == 5'd29, second_position == 5'd30, second_position == 5'd31};
        end
    end

    // FM AND ITS LOG
    wire [28:0] first_sum;

    mi_filter #(
        .WIDTH (23)
    ) u_first (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       (first_kept),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (first_sum)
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
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       (second_taps),
        .first_edge (second_first_q),
        .last_edge  (second_last_q),
        .sum        (smooth_value)
    );

endmodule
