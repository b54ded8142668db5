// Base-2 logarithm with six fraction bits, in two register stages.
module mi_log2 (
    input         clk,
    input         rst_n,
    input  [29:0] value,
    output [10:0] log_value    // 64 * exponent + table(five bits below the leading one)
);

    // LEADING ONE
    reg [4:0] exponent;
    integer   bit_index;

    always @* begin
        exponent = 5'd0;
        for (bit_index = 1; bit_index < 30; bit_index = bit_index + 1)
            if (value[bit_index])
                exponent = bit_index[4:0];
    end

    reg [28:0] value_q;    // the leading one itself is not kept
    reg [4:0]  exponent_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            value_q <= 29'd0;
            exponent_q <= 5'd0;
        end else begin
            value_q <= value[28:0];
            exponent_q <= exponent;
        end
    end

    // FRACTION TABLE
    // Five zeros below the value give the zero fill for exponents under 5.
    // A zero value reads as 1, because both give exponent 0 and index 0.
    // The two top zeros keep every 5-bit exponent inside the vector.
    wire [35:0] padded = {2'b0, value_q, 5'b0};
    wire [4:0]  index = padded[{1'b0, exponent_q} +: 5];

    reg [5:0] fraction;

    always @* begin
        case (index)
            5'd0: fraction = 6'd0;
            5'd1: fraction = 6'd3;
            5'd2: fraction = 6'd6;
            5'd3: fraction = 6'd8;
            5'd4: fraction = 6'd11;
            5'd5: fraction = 6'd13;
            5'd6: fraction = 6'd16;
            5'd7: fraction = 6'd18;
            5'd8: fraction = 6'd21;
            5'd9: fraction = 6'd23;
            5'd10: fraction = 6'd25;
            5'd11: fraction = 6'd27;
            5'd12: fraction = 6'd29;
            5'd13: fraction = 6'd31;
            5'd14: fraction = 6'd34;
            5'd15: fraction = 6'd35;
            5'd16: fraction = 6'd37;
            5'd17: fraction = 6'd39;
            5'd18: fraction = 6'd41;
            5'd19: fraction = 6'd43;
            5'd20: fraction = 6'd45;
            5'd21: fraction = 6'd47;
            5'd22: fraction = 6'd48;
            5'd23: fraction = 6'd50;
            5'd24: fraction = 6'd52;
            5'd25: fraction = 6'd53;
            5'd26: fraction = 6'd55;
            5'd27: fraction = 6'd56;
            5'd28: fraction = 6'd58;
            5'd29: fraction = 6'd60;
            5'd30: fraction = 6'd61;
            5'd31: fraction = 6'd63;
        endcase
    end

    reg [10:0] log_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            log_q <= 11'd0;
        else
            log_q <= {exponent_q, fraction};
    end

    assign log_value = log_q;

endmodule
