// Pixel input register and quantizer of the eight pixels of a beat.
module pix_in (
    input          clk,
    input          rst_n,

    input          pix_valid,
    input          pix_ready,
    input  [127:0] pix_data,
    input          pix_first,
    input          pix_last,

    input  [11:0]  cfg_offset,
    input  [3:0]   cfg_shift,

    output         beat_valid,
    output [19:0]  beat_lbin,
    output [19:0]  beat_rbin,
    output [31:0]  beat_disp,
    output         beat_first,
    output         beat_last
);

    // INPUT REGISTER

    // Only the accept gate lies between the pins and these flops, because the
    // input delay leaves little more than half the period.
    wire        accept;
    reg         input_valid_q;
    reg [95:0]  input_pixel_q;        // L0..L3, R0..R3
    reg [31:0]  input_disp_q;
    reg         input_first_q;
    reg         input_last_q;

    assign accept = pix_valid & pix_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
        end else begin
            input_valid_q <= accept;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_pixel_q <= 96'd0;
            input_disp_q  <= 32'd0;
            input_first_q <= 1'b0;
            input_last_q  <= 1'b0;
        end else if (accept) begin
            input_pixel_q <= pix_data[95:0];
            input_disp_q  <= pix_data[127:96];
            input_first_q <= pix_first;
            input_last_q  <= pix_last;
        end
    end

    // OFFSET SUBTRACTION

    reg         level_valid_q;
    reg [95:0]  level_q;              // pixel minus offset, negative as zero
    reg [31:0]  level_disp_q;
    reg         level_first_q;
    reg         level_last_q;
    wire [95:0] level;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : subtract
            wire [12:0] difference;

            assign difference = {1'b0, input_pixel_q[12*pixel+11:12*pixel]} - {1'b0, cfg_offset};
            assign level[12*pixel+11:12*pixel] = difference[12] ? 12'd0 : difference[11:0];
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_valid_q <= 1'b0;
        end else begin
            level_valid_q <= input_valid_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_q       <= 96'd0;
            level_disp_q  <= 32'd0;
            level_first_q <= 1'b0;
            level_last_q  <= 1'b0;
        end else if (input_valid_q) begin
            level_q       <= level;
            level_disp_q  <= input_disp_q;
            level_first_q <= input_first_q;
            level_last_q  <= input_last_q;
        end
    end

    // SHIFT AND CLAMP

    reg         beat_valid_q;
    reg [39:0]  beat_bin_q;           // left bins in [19:0], right bins in [39:20]
    reg [31:0]  beat_disp_q;
    reg         beat_first_q;
    reg         beat_last_q;
    wire [39:0] bin;

    generate
        for (pixel = 0; pixel < 8; pixel = pixel + 1) begin : quantize
            wire [11:0] shifted;

            assign shifted = level_q[12*pixel+11:12*pixel] >> cfg_shift;
            assign bin[5*pixel+4:5*pixel] = (|shifted[11:5]) ? 5'd31 : shifted[4:0];
        end
    endgenerate

    // Clear the flags between beats so that a user need not qualify them with beat_valid.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid_q <= 1'b0;
            beat_first_q <= 1'b0;
            beat_last_q  <= 1'b0;
        end else begin
            beat_valid_q <= level_valid_q;
            beat_first_q <= level_valid_q & level_first_q;
            beat_last_q  <= level_valid_q & level_last_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_bin_q   <= 40'd0;
            beat_disp_q  <= 32'd0;
        end else if (level_valid_q) begin
            beat_bin_q   <= bin;
            beat_disp_q  <= level_disp_q;
        end
    end

    assign beat_valid = beat_valid_q;
    assign beat_lbin  = beat_bin_q[19:0];
    assign beat_rbin  = beat_bin_q[39:20];
    assign beat_disp  = beat_disp_q;
    assign beat_first = beat_first_q;
    assign beat_last  = beat_last_q;

endmodule
