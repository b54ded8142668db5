// Selection of the sixteen candidates of each lookup slot and their transport to the table channels.
module cost_select (
    input           clk,
    input           rst_n,

    input           beat_valid,
    input  [19:0]   beat_lbin,
    input  [31:0]   beat_disp,
    input  [1559:0] window,

    input           slot_valid,
    input  [1:0]    slot_pixel,
    input  [1:0]    slot_beat,
    input           slot_first,
    input           slot_last,

    output          north_valid,
    output [4:0]    north_left,
    output [47:0]   north_cand,       // lane j in [6j+5:6j], {valid, right bin}
    output          south_valid,
    output [4:0]    south_left,
    output [47:0]   south_cand,       // lane 8 + j in [6j+5:6j]

    output          side_valid,
    output [7:0]    side_start,
    output [1:0]    side_beat,
    output          side_first,
    output          side_last
);

    // NEXT BEAT

    // These flops load at the same edge as the window shift, so that they and
    // the window show the same beat from the next cycle on.
    reg [19:0] next_left_q;
    reg [31:0] next_start_q;          // pixel i in [8i+7:8i]
    reg [31:0] next_base_q;           // start + 3 - i, the window entry of candidate 0

    genvar pixel;
    generate
        for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : search
            localparam [7:0] BEHIND = 3 - pixel;

            wire [7:0] disparity;
            wire [7:0] start;

            assign disparity = beat_disp[8*pixel+7:8*pixel];
            assign start     = (disparity < 8'd32) ? 8'd0 : ((disparity > 8'd224) ? 8'd192 : disparity - 8'd32);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    next_start_q[8*pixel+7:8*pixel] <= 8'd0;
                    next_base_q[8*pixel+7:8*pixel]  <= 8'd0;
                end else if (beat_valid) begin
                    next_start_q[8*pixel+7:8*pixel] <= start;
                    next_base_q[8*pixel+7:8*pixel]  <= start + BEHIND;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_left_q <= 20'd0;
        end else if (beat_valid) begin
            next_left_q <= beat_lbin;
        end
    end

    // SLOT REGISTER

    reg       command_valid_q;
    reg [1:0] command_pixel_q;
    reg [1:0] command_beat_q;
    reg       command_first_q;
    reg       command_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            command_valid_q <= 1'b0;
            command_pixel_q <= 2'd0;
            command_beat_q  <= 2'd0;
            command_first_q <= 1'b0;
            command_last_q  <= 1'b0;
        end else begin
            command_valid_q <= slot_valid;
            command_pixel_q <= slot_pixel;
            command_beat_q  <= slot_beat;
            command_first_q <= slot_first;
            command_last_q  <= slot_last;
        end
    end

    // CURRENT BEAT

    // The first slot of a beat takes its pixel straight from the next-beat
    // flops and moves them here, because the next beat can arrive while the
    // last slots of this one are still being selected.
    wire       opening;
    reg [19:0] current_left_q;
    reg [31:0] current_start_q;
    reg [31:0] current_base_q;

    assign opening = command_valid_q & (command_pixel_q == 2'd0) & (command_beat_q == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_left_q  <= 20'd0;
            current_start_q <= 32'd0;
            current_base_q  <= 32'd0;
        end else if (opening) begin
            current_left_q  <= next_left_q;
            current_start_q <= next_start_q;
            current_base_q  <= next_base_q;
        end
    end

    // SLOT PIXEL

    wire [19:0] left_set;
    wire [31:0] start_set;
    wire [31:0] base_set;
    wire [4:0]  left;
    wire [7:0]  start;
    wire [7:0]  base;
    wire [3:0]  coarse;
    wire [15:0] coarse_select;

    assign left_set      = opening ? next_left_q  : current_left_q;
    assign start_set     = opening ? next_start_q : current_start_q;
    assign base_set      = opening ? next_base_q  : current_base_q;
    assign left          = left_set[5*command_pixel_q +: 5];
    assign start         = start_set[8*command_pixel_q +: 8];
    assign base          = base_set[8*command_pixel_q +: 8];
    assign coarse        = base[7:4] + {2'd0, command_beat_q};
    assign coarse_select = 16'd1 << coarse;

    // COARSE SHIFT BY 16 ENTRIES

    // Candidate j of the slot is window entry 16 * coarse + fine + j, so this
    // stage keeps the 31 entries from 16 * coarse on. The window is padded with
    // invalid entries up to 272, because coarse 15 reaches entry 270.
    wire [1631:0] padded;
    wire [185:0]  coarse_entry;       // entry m in [6m+5:6m]

    assign padded = {72'd0, window};

    genvar entry;
    generate
        for (entry = 0; entry < 31; entry = entry + 1) begin : coarse_shift
            reg [5:0] chosen;
            integer   group;

            always @(*) begin
                chosen = 6'd0;
                for (group = 0; group < 16; group = group + 1) begin
                    chosen = chosen | (padded[6*(16*group+entry) +: 6] & {6{coarse_select[group]}});
                end
            end

            assign coarse_entry[6*entry+5:6*entry] = chosen;
        end
    endgenerate

    reg         coarse_valid_q;
    reg [185:0] coarse_q;
    reg [3:0]   fine_q;
    reg [4:0]   coarse_left_q;
    reg [7:0]   coarse_start_q;
    reg [1:0]   coarse_beat_q;
    reg         coarse_first_q;
    reg         coarse_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_valid_q <= 1'b0;
        end else begin
            coarse_valid_q <= command_valid_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coarse_q       <= 186'd0;
            fine_q         <= 4'd0;
            coarse_left_q  <= 5'd0;
            coarse_start_q <= 8'd0;
            coarse_beat_q  <= 2'd0;
            coarse_first_q <= 1'b0;
            coarse_last_q  <= 1'b0;
        end else if (command_valid_q) begin
            coarse_q       <= coarse_entry;
            fine_q         <= base[3:0];
            coarse_left_q  <= left;
            coarse_start_q <= start;
            coarse_beat_q  <= command_beat_q;
            coarse_first_q <= opening & command_first_q;
            coarse_last_q  <= command_last_q & (command_pixel_q == 2'd3) & (command_beat_q == 2'd3);
        end
    end

    // FINE SHIFT BY 0 TO 15 ENTRIES

    wire [95:0] fine_entry;           // candidate j in [6j+5:6j]

    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : fine_shift
            reg [5:0] chosen;
            integer   offset;

            always @(*) begin
                chosen = 6'd0;
                for (offset = 0; offset < 16; offset = offset + 1) begin
                    chosen = chosen | (coarse_q[6*(offset+lane) +: 6] & {6{fine_q == offset[3:0]}});
                end
            end

            assign fine_entry[6*lane+5:6*lane] = chosen;
        end
    endgenerate

    reg        pick_valid_q;
    reg [95:0] pick_q;
    reg [4:0]  pick_left_q;
    reg [7:0]  pick_start_q;
    reg [1:0]  pick_beat_q;
    reg        pick_first_q;
    reg        pick_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid_q <= 1'b0;
        end else begin
            pick_valid_q <= coarse_valid_q;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_q       <= 96'd0;
            pick_left_q  <= 5'd0;
            pick_start_q <= 8'd0;
            pick_beat_q  <= 2'd0;
            pick_first_q <= 1'b0;
            pick_last_q  <= 1'b0;
        end else if (coarse_valid_q) begin
            pick_q       <= fine_entry;
            pick_left_q  <= coarse_left_q;
            pick_start_q <= coarse_start_q;
            pick_beat_q  <= coarse_beat_q;
            pick_first_q <= coarse_first_q;
            pick_last_q  <= coarse_last_q;
        end
    end

    assign side_valid = pick_valid_q;
    assign side_start = pick_start_q;
    assign side_beat  = pick_beat_q;
    assign side_first = pick_first_q;
    assign side_last  = pick_last_q;

    // TRANSPORT TO THE WEST MOUTHS

    // Two stages on the way and one at the mouth of each channel. The north
    // channel holds lanes 0 to 7 and the south channel lanes 8 to 15.
    wire [1:0]   mouth_valid;
    wire [105:0] mouth_payload;       // channel c in [53c+52:53c], {left bin, eight candidates}

    genvar channel;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : route
            reg        way1_valid_q;
            reg        way2_valid_q;
            reg        mouth_valid_q;
            reg [52:0] way1_q;
            reg [52:0] way2_q;
            reg [52:0] mouth_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    way1_valid_q  <= 1'b0;
                    way2_valid_q  <= 1'b0;
                    mouth_valid_q <= 1'b0;
                end else begin
                    way1_valid_q  <= pick_valid_q;
                    way2_valid_q  <= way1_valid_q;
                    mouth_valid_q <= way2_valid_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    way1_q <= 53'd0;
                end else if (pick_valid_q) begin
                    way1_q <= {pick_left_q, pick_q[48*channel+47:48*channel]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    way2_q <= 53'd0;
                end else if (way1_valid_q) begin
                    way2_q <= way1_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    mouth_q <= 53'd0;
                end else if (way2_valid_q) begin
                    mouth_q <= way2_q;
                end
            end

            assign mouth_valid[channel]                    = mouth_valid_q;
            assign mouth_payload[53*channel+52:53*channel] = mouth_q;
        end
    endgenerate

    assign north_valid = mouth_valid[0];
    assign north_left  = mouth_payload[52:48];
    assign north_cand  = mouth_payload[47:0];
    assign south_valid = mouth_valid[1];
    assign south_left  = mouth_payload[105:101];
    assign south_cand  = mouth_payload[100:53];

endmodule
