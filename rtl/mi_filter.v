// Seven-tap binomial filter (1 6 15 20 15 6 1) in three register stages.
module mi_filter #(
    parameter WIDTH = 18,
    parameter ROUND = 0,
    parameter SHIFT = 0
) (
    input                      clk,
    input                      rst_n,
    input  [7*WIDTH-1:0]       taps,         // tap 0 in the low bits
    input  [2:0]               first_edge,   // bit d: the output is bin d of its line
    input  [2:0]               last_edge,    // bit d: the output is d bins before the end of its line
    output [WIDTH+5-SHIFT:0]   sum           // registered, three cycles after taps
);

    localparam [WIDTH+5:0] ROUND_VALUE = ROUND;

    wire [WIDTH-1:0] given0 = taps[0*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given1 = taps[1*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given2 = taps[2*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given3 = taps[3*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given4 = taps[4*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given5 = taps[5*WIDTH +: WIDTH];
    wire [WIDTH-1:0] given6 = taps[6*WIDTH +: WIDTH];

    // EDGE REPEAT
    // Taps beyond either end of the line take the value of the end bin. Filters
    // that pad with zero hold both edge inputs at 0 and get zeros in the taps.
    wire [WIDTH-1:0] tap0 = first_edge[0] ? given3 : (first_edge[1] ? given2 : (first_edge[2] ? given1 : given0));
    wire [WIDTH-1:0] tap1 = first_edge[0] ? given3 : (first_edge[1] ? given2 : given1);
    wire [WIDTH-1:0] tap2 = first_edge[0] ? given3 : given2;
    wire [WIDTH-1:0] tap3 = given3;
    wire [WIDTH-1:0] tap4 = last_edge[0] ? given3 : given4;
    wire [WIDTH-1:0] tap5 = last_edge[0] ? given3 : (last_edge[1] ? given4 : given5);
    wire [WIDTH-1:0] tap6 = last_edge[0] ? given3 : (last_edge[1] ? given4 : (last_edge[2] ? given5 : given6));

    // SYMMETRIC PAIRS
    reg [WIDTH:0]   outer_q;     // taps 0 and 6, weight 1
    reg [WIDTH:0]   second_q;    // taps 1 and 5, weight 6
    reg [WIDTH:0]   third_q;     // taps 2 and 4, weight 15
    reg [WIDTH-1:0] centre_q;    // tap 3, weight 20

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outer_q <= {(WIDTH+1){1'b0}};
            second_q <= {(WIDTH+1){1'b0}};
            third_q <= {(WIDTH+1){1'b0}};
            centre_q <= {WIDTH{1'b0}};
        end else begin
            outer_q <= {1'b0, tap0} + {1'b0, tap6};
            second_q <= {1'b0, tap1} + {1'b0, tap5};
            third_q <= {1'b0, tap2} + {1'b0, tap4};
            centre_q <= tap3;
        end
    end

    // WEIGHTED PARTIAL SUMS
    wire [WIDTH+5:0] outer_wide = {5'b0, outer_q};
    wire [WIDTH+5:0] second_wide = {5'b0, second_q};
    wire [WIDTH+5:0] third_wide = {5'b0, third_q};
    wire [WIDTH+5:0] centre_wide = {6'b0, centre_q};

    reg [WIDTH+5:0] low_q;       // outer + 6 second + rounding
    reg [WIDTH+5:0] high_q;      // 15 third + 4 centre
    reg [WIDTH-1:0] centre_d_q;  // remaining 16 centre

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_q <= {(WIDTH+6){1'b0}};
            high_q <= {(WIDTH+6){1'b0}};
            centre_d_q <= {WIDTH{1'b0}};
        end else begin
            low_q <= outer_wide + (second_wide << 2) + (second_wide << 1) + ROUND_VALUE;
            high_q <= (third_wide << 4) - third_wide + (centre_wide << 2);
            centre_d_q <= centre_q;
        end
    end

    // TOTAL
    wire [WIDTH+5:0] total = low_q + high_q + {2'b0, centre_d_q, 4'b0};

    reg [WIDTH+5-SHIFT:0] sum_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            sum_q <= {(WIDTH+6-SHIFT){1'b0}};
        else
            sum_q <= total[WIDTH+5:SHIFT];
    end

    assign sum = sum_q;

    generate
        if (SHIFT > 0) begin : g_rounded
            wire unused_fraction = ^total[SHIFT-1:0];
        end
    endgenerate

endmodule
