// Selection of the disparity-warped right bin of each histogram lane.
module hist_select (
    input           clk,
    input           rst_n,

    input           beat_valid,
    input           accumulate,
    input  [19:0]   beat_lbin,
    input  [31:0]   beat_disp,
    input  [1559:0] window,

    output [3:0]    pair_valid,
    output [39:0]   pair_bin          // lane i in [10i+9:10i], {left bin, right bin}
);

    // BEAT REGISTER

    // Load these flops at the edge that shifts the window. The window stands as
    // this beat left it for one cycle only, because in a histogram pass the next
    // beat shifts it again at the following edge.
    reg        take_q;
    reg [35:0] index_q;               // lane i in [9i+8:9i], entry D_i + 3 - i
    reg [19:0] left_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
        end else begin
            take_q <= beat_valid & accumulate;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            index_q <= 36'd0;
            left_q  <= 20'd0;
        end else if (beat_valid) begin
            index_q[8:0]   <= {1'b0, beat_disp[7:0]} + 9'd3;
            index_q[17:9]  <= {1'b0, beat_disp[15:8]} + 9'd2;
            index_q[26:18] <= {1'b0, beat_disp[23:16]} + 9'd1;
            index_q[35:27] <= {1'b0, beat_disp[31:24]};
            left_q         <= beat_lbin;
        end
    end

    // LANES

    genvar lane;
    genvar group;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : select

            // FIRST STAGE, 16:1 WITHIN A GROUP

            wire [8:0]   index;
            wire [101:0] group_entry;
            reg  [101:0] group_q;         // group g in [6g+5:6g], entries 16g..16g+15
            reg  [4:0]   group_index_q;
            reg  [4:0]   left_bin_q;
            reg          take_lane_q;

            assign index = index_q[9*lane+8:9*lane];

            for (group = 0; group < 16; group = group + 1) begin : entries
                wire [95:0] members;

                assign members = window[96*group+95:96*group];
                assign group_entry[6*group+5:6*group] = members[6*index[3:0] +: 6];
            end

            // Entries 256 to 259 form a short last group because the index never passes 258.
            assign group_entry[101:96] = window[1536 + 6*index[1:0] +: 6];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    take_lane_q <= 1'b0;
                end else begin
                    take_lane_q <= take_q;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    group_q       <= 102'd0;
                    group_index_q <= 5'd0;
                    left_bin_q    <= 5'd0;
                end else if (take_q) begin
                    group_q       <= group_entry;
                    group_index_q <= index[8:4];
                    left_bin_q    <= left_q[5*lane+4:5*lane];
                end
            end

            // SECOND STAGE, 17:1 ACROSS GROUPS

            reg [5:0] chosen;
            integer   position;

            always @(*) begin
                chosen = 6'd0;
                for (position = 0; position < 17; position = position + 1) begin
                    chosen = chosen | (group_q[6*position +: 6] & {6{group_index_q == position[4:0]}});
                end
            end

            // OUTPUT REGISTER

            reg       pair_valid_q;
            reg [9:0] pair_bin_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_valid_q <= 1'b0;
                end else begin
                    pair_valid_q <= take_lane_q & chosen[5];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    pair_bin_q <= 10'd0;
                end else if (take_lane_q) begin
                    pair_bin_q <= {left_bin_q, chosen[4:0]};
                end
            end

            assign pair_valid[lane]            = pair_valid_q;
            assign pair_bin[10*lane+9:10*lane] = pair_bin_q;
        end
    endgenerate

endmodule
