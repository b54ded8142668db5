// Entropy engine that rebuilds the cost table from the four histogram copies.
module mi_engine #(
    parameter COLUMNS     = 6,    // bins a cycle in the marginal step, 3 to 7
    parameter TBL_STAGES  = 2,    // register stages from tbl_* to the table macros
    parameter HIST_STAGES = 0     // register stages each way to the histogram macros
) (
    input          clk,
    input          rst_n,
    input          start,
    output         busy,
    output         done,
    output [3:0]   columns,
    output         eng_own,
    output [3:0]   hist_a_men,
    output [3:0]   hist_a_wen,
    output [3:0]   hist_a_ren,
    output [35:0]  hist_a_addr,
    output [127:0] hist_a_din,
    output [3:0]   hist_b_men,
    output [3:0]   hist_b_wen,
    output [3:0]   hist_b_ren,
    output [35:0]  hist_b_addr,
    output [127:0] hist_b_din,
    input  [127:0] hist_a_rdata,
    input  [127:0] hist_b_rdata,
    output         tbl_wen,
    output [8:0]   tbl_addr,
    output [31:0]  tbl_din
);

    // SCHEDULE
    // Each constant is the cycle, counted from the start pulse as step 0, in
    // which the first item reaches the stage of that name.
    localparam integer GROUPS     = (64 + COLUMNS - 1) / COLUMNS;
    localparam [9:0] GROUP_COUNT  = GROUPS[9:0];
    localparam [9:0] HIST_DELAY   = HIST_STAGES[9:0];
    localparam [9:0] TABLE_DELAY  = TBL_STAGES[9:0];
    localparam [9:0] READ_DELAY   = 10'd2 + (HIST_DELAY << 1);
    localparam [9:0] FILTER_DELAY = 3;    // mi_filter
    localparam [9:0] LOG_DELAY    = 2;    // mi_log2
    localparam [9:0] LINE_DELAY   = 1;    // mi_line_buffer
    localparam [9:0] GATHER_ISSUE = 1;
    localparam [9:0] JOINT_ISSUE  = GATHER_ISSUE + 256;
    localparam [9:0] CLEAR_ISSUE  = JOINT_ISSUE + 1;
    localparam [9:0] OWN_LAST     = CLEAR_ISSUE + 10'd511 + HIST_DELAY;
    localparam [9:0] GATHER_IN    = GATHER_ISSUE + READ_DELAY;
    localparam [9:0] GATHER_COUNT = GATHER_IN + 2;
    localparam [9:0] GATHER_ROW   = GATHER_IN + 4;
    localparam [9:0] MARGINAL     = GATHER_IN + 260;
    localparam [9:0] FIRST        = MARGINAL + 1;
    localparam [9:0] LOG_OUT      = FIRST + FILTER_DELAY + LOG_DELAY;
    localparam [9:0] SECOND       = LOG_OUT + 1;
    localparam [9:0] SMOOTH_WRITE = SECOND + FILTER_DELAY;
    localparam [9:0] JOINT_IN     = JOINT_ISSUE + READ_DELAY;
    localparam [9:0] COUNT_LINE   = JOINT_IN + 2;
    localparam [9:0] C1_PAIR      = COUNT_LINE + LINE_DELAY + FILTER_DELAY + 2;
    localparam [9:0] LOG_INJECT   = C1_PAIR + FILTER_DELAY;
    localparam [9:0] LOG_LINE     = LOG_INJECT + LOG_DELAY;
    localparam [9:0] C3_TAPS      = LOG_LINE + LINE_DELAY;
    localparam [9:0] C3_ROWS      = C3_TAPS + 96;    // taps centred on LJ row 0
    localparam [9:0] C3_PAIR      = C3_TAPS + FILTER_DELAY + 2;
    localparam [9:0] COMBINE      = C3_PAIR + 96 + FILTER_DELAY - 1;
    localparam [9:0] PICK         = COMBINE - 1;
    localparam [9:0] TABLE_FIRST  = COMBINE + 2;
    localparam [9:0] DONE_STEP    = TABLE_FIRST + 10'd512 + TABLE_DELAY;
    localparam [4:0] GROUP_STRIDE = COLUMNS[4:0];
    localparam [3:0] COLUMNS_VALUE = COLUMNS[3:0];

    // STEP COUNTER
    // Ten bits hold the last step while 2 * HIST_STAGES + TBL_STAGES stays below 134.
    reg  [9:0] step_q;
    reg        busy_q;
    reg        done_q;
    reg        own_q;

    wire       accept = start && !busy_q;
    wire [9:0] step_next = busy_q ? ((step_q == DONE_STEP) ? 10'd0 : step_q + 10'd1) : (accept ? 10'd1 : 10'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_q <= 10'd0;
            busy_q <= 1'b0;
            done_q <= 1'b0;
            own_q <= 1'b0;
        end else begin
            step_q <= step_next;
            busy_q <= (step_next != 10'd0);
            done_q <= (step_next == DONE_STEP);
            own_q <= ((step_next) >= (GATHER_ISSUE) && (step_next) <= (OWN_LAST));
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign eng_own = own_q;
    assign columns = COLUMNS_VALUE;

    // HISTOGRAM PORTS
    // The gather reads words 2t on port A and 2t+1 on port B. The joint pass
    // reads word k on port A, and port B clears word k one cycle later.
    wire [7:0] gather_read = step_next[7:0] - GATHER_ISSUE[7:0];
    wire [8:0] joint_read = step_next[8:0] - JOINT_ISSUE[8:0];
    wire [8:0] clear_write = step_next[8:0] - CLEAR_ISSUE[8:0];
    wire       a_read = ((step_next) >= (GATHER_ISSUE) && (step_next) <= (JOINT_ISSUE + 10'd511));
    wire       b_read = ((step_next) >= (GATHER_ISSUE) && (step_next) <= (GATHER_ISSUE + 10'd255));
    wire       b_write = ((step_next) >= (CLEAR_ISSUE) && (step_next) <= (CLEAR_ISSUE + 10'd511));

    reg       a_read_q;
    reg [8:0] a_addr_q;
    reg       b_read_q;
    reg       b_write_q;
    reg       b_enable_q;
    reg [8:0] b_addr_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_q <= 1'b0;
            a_addr_q <= 9'd0;
            b_read_q <= 1'b0;
            b_write_q <= 1'b0;
            b_enable_q <= 1'b0;
            b_addr_q <= 9'd0;
        end else begin
            a_read_q <= a_read;
            b_read_q <= b_read;
            b_write_q <= b_write;
            b_enable_q <= b_read || b_write;
            if (b_read)
                a_addr_q <= {gather_read, 1'b0};
            else if (a_read)
                a_addr_q <= joint_read;
            if (b_read)
                b_addr_q <= {gather_read, 1'b1};
            else if (b_write)
                b_addr_q <= clear_write;
        end
    end

    assign hist_a_men = {4{a_read_q}};
    assign hist_a_ren = {4{a_read_q}};
    assign hist_a_wen = 4'b0000;
    assign hist_a_addr = {4{a_addr_q}};
    assign hist_a_din = 128'd0;
    assign hist_b_men = {4{b_enable_q}};
    assign hist_b_ren = {4{b_read_q}};
    assign hist_b_wen = {4{b_write_q}};
    assign hist_b_addr = {4{b_addr_q}};
    assign hist_b_din = 128'd0;

    // SUM OF THE FOUR COPIES
    // Bins 0 and 1 come from the halves of port A, bins 2 and 3 from port B.
    // Outside the read windows the sums are forced to zero, which also gives
    // the zero rows that flush the joint pipeline.
    reg take_a_q;
    reg take_b_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_a_q <= 1'b0;
            take_b_q <= 1'b0;
        end else begin
            take_a_q <= ((step_next) >= (GATHER_IN) && (step_next) <= (JOINT_IN + 10'd511));
            take_b_q <= ((step_next) >= (GATHER_IN) && (step_next) <= (GATHER_IN + 10'd255));
        end
    end

    wire [255:0] read_words = {hist_b_rdata, hist_a_rdata};
    wire [71:0]  counts;    // S of four bins, 18 bits each

    genvar bin;
    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : g_bin
            localparam BASE = 128 * (bin / 2) + 16 * (bin % 2);

            wire        take = (bin < 2) ? take_a_q : take_b_q;
            wire [15:0] copy0 = read_words[BASE +: 16];
            wire [15:0] copy1 = read_words[BASE + 32 +: 16];
            wire [15:0] copy2 = read_words[BASE + 64 +: 16];
            wire [15:0] copy3 = read_words[BASE + 96 +: 16];

            reg [16:0] low_q;
            reg [16:0] high_q;
            reg [17:0] count_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    low_q <= 17'd0;
                    high_q <= 17'd0;
                    count_q <= 18'd0;
                end else begin
                    low_q <= take ? {1'b0, copy0} + {1'b0, copy1} : 17'd0;
                    high_q <= take ? {1'b0, copy2} + {1'b0, copy3} : 17'd0;
                    count_q <= {1'b0, low_q} + {1'b0, high_q};
                end
            end

            assign counts[bin*18 +: 18] = count_q;
        end
    endgenerate

    // GATHER CONTROL
    reg       mr_active_q;
    reg [7:0] mr_index_q;    // t of the counts in count_q
    reg       ml_active_q;
    reg       ml_first_q;
    reg [7:0] ml_index_q;    // t of the row sum in quad_q

    wire [7:0] mr_index = step_next[7:0] - GATHER_COUNT[7:0];
    wire [7:0] ml_index = step_next[7:0] - GATHER_ROW[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mr_active_q <= 1'b0;
            mr_index_q <= 8'd0;
            ml_active_q <= 1'b0;
            ml_first_q <= 1'b0;
            ml_index_q <= 8'd0;
        end else begin
            mr_active_q <= ((step_next) >= (GATHER_COUNT) && (step_next) <= (GATHER_COUNT + 10'd255));
            mr_index_q <= mr_index;
            ml_active_q <= ((step_next) >= (GATHER_ROW) && (step_next) <= (GATHER_ROW + 10'd255));
            ml_first_q <= (step_next == GATHER_ROW);
            ml_index_q <= ml_index;
        end
    end

    // MR
    // Lane i adds bin 4q+i of each row, so each lane touches eight entries.
    wire [32*23-1:0] mr_flat;
    wire [4*23-1:0]  mr_next;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_mr_lane
            reg [22:0] previous;
            integer    place;

            always @* begin
                previous = 23'd0;
                for (place = 0; place < 8; place = place + 1)
                    if (mr_index_q[2:0] == place[2:0])
                        previous = mr_flat[(4*place+lane)*23 +: 23];
            end

            wire [22:0] base = (mr_index_q[7:3] == 5'd0) ? 23'd0 : previous;

            assign mr_next[lane*23 +: 23] = base + {5'b0, counts[lane*18 +: 18]};
        end
    endgenerate

    genvar entry;
    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_mr
            localparam integer LANE_PLACE = entry / 4;
            localparam [2:0]   PLACE = LANE_PLACE[2:0];

            reg [22:0] mr_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    mr_q <= 23'd0;
                else if (mr_active_q && (mr_index_q[2:0] == PLACE))
                    mr_q <= mr_next[(entry%4)*23 +: 23];
            end

            assign mr_flat[entry*23 +: 23] = mr_q;
        end
    endgenerate

    // ML AND N
    reg [18:0] half_low_q;
    reg [18:0] half_high_q;
    reg [19:0] quad_q;
    reg [22:0] row_q;
    reg [27:0] total_q;

    wire [22:0] row_next = ((ml_index_q[2:0] == 3'd0) ? 23'd0 : row_q) + {3'b0, quad_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_low_q <= 19'd0;
            half_high_q <= 19'd0;
            quad_q <= 20'd0;
            row_q <= 23'd0;
            total_q <= 28'd0;
        end else begin
            if (mr_active_q) begin
                half_low_q <= {1'b0, counts[17:0]} + {1'b0, counts[35:18]};
                half_high_q <= {1'b0, counts[53:36]} + {1'b0, counts[71:54]};
            end
            quad_q <= {1'b0, half_low_q} + {1'b0, half_high_q};
            if (ml_active_q) begin
                row_q <= row_next;
                total_q <= (ml_first_q ? 28'd0 : total_q) + {8'b0, quad_q};
            end
        end
    end

    wire [32*23-1:0] ml_flat;

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_ml
            localparam [4:0] ROW = entry;

            reg [22:0] ml_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ml_q <= 23'd0;
                else if (ml_active_q && (ml_index_q == {ROW, 3'd7}))
                    ml_q <= row_next;
            end

            assign ml_flat[entry*23 +: 23] = ml_q;
        end
    endgenerate

    // MARGINAL STEP CONTROL
    // Each phase takes one group a cycle: the tap choice and the first masks
    // from MARGINAL, the first filters from FIRST, the second masks from
    // LOG_OUT, the second filters from SECOND and the HM writes from
    // SMOOTH_WRITE.
    localparam [9:0] LAST_GROUP = GROUP_COUNT - 10'd1;

    reg       group_active_q;
    reg [4:0] group_q;
    reg [4:0] first_base_q;
    reg       lm_shift_q;
    reg [4:0] second_base_q;
    reg       smooth_active_q;
    reg [4:0] smooth_group_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_active_q <= 1'b0;
            group_q <= 5'd0;
            first_base_q <= 5'd0;
            lm_shift_q <= 1'b0;
            second_base_q <= 5'd0;
            smooth_active_q <= 1'b0;
            smooth_group_q <= 5'd0;
        end else begin
            group_active_q <= ((step_next) >= (MARGINAL) && (step_next) <= (MARGINAL + LAST_GROUP));
            if (step_next == MARGINAL) begin
                group_q <= 5'd0;
                first_base_q <= 5'd0;
            end else if (((step_next) >= (MARGINAL + 10'd1) && (step_next) <= (MARGINAL + LAST_GROUP))) begin
                group_q <= group_q + 5'd1;
                first_base_q <= first_base_q + GROUP_STRIDE;
            end
            lm_shift_q <= ((step_next) >= (LOG_OUT) && (step_next) <= (LOG_OUT + LAST_GROUP));
            if (step_next == LOG_OUT)
                second_base_q <= 5'd0;
            else if (((step_next) >= (LOG_OUT + 10'd1) && (step_next) <= (LOG_OUT + LAST_GROUP)))
                second_base_q <= second_base_q + GROUP_STRIDE;
            smooth_active_q <= ((step_next) >= (SMOOTH_WRITE) && (step_next) <= (SMOOTH_WRITE + LAST_GROUP));
            if (step_next == SMOOTH_WRITE)
                smooth_group_q <= 5'd0;
            else if (((step_next) >= (SMOOTH_WRITE + 10'd1) && (step_next) <= (SMOOTH_WRITE + LAST_GROUP)))
                smooth_group_q <= smooth_group_q + 5'd1;
        end
    end

    // FIRST TAPS
    // Group g needs marginal bins gC-3 to gC+C+2. The padded vector puts bin 0
    // at entry 3 and zeros around the 64 bins. The choice of group reads all
    // 64 marginals, so it is registered before the filters.
    localparam PADDED = GROUPS * COLUMNS + 6;

    wire [PADDED*23-1:0]      marginal_padded = {{((PADDED-67)*23){1'b0}}, mr_flat, ml_flat, 69'd0};
    wire [(COLUMNS+6)*23-1:0] group_taps;
    reg  [(COLUMNS+6)*23-1:0] first_taps_q;

    genvar position;
    generate
        for (position = 0; position < COLUMNS + 6; position = position + 1) begin : g_first_tap
            reg [22:0] value;
            integer    group;

            always @* begin
                value = 23'd0;
                for (group = 0; group < GROUPS; group = group + 1)
                    if (group_q == group[4:0])
                        value = marginal_padded[(group*COLUMNS+position)*23 +: 23];
            end

            assign group_taps[position*23 +: 23] = group_active_q ? value : 23'd0;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            first_taps_q <= {((COLUMNS+6)*23){1'b0}};
        else
            first_taps_q <= group_taps;
    end

    // COLUMNS
    // The second filter of group g-1 reads LM of the last three bins of
    // group g-2, all of group g-1 and the first three bins of group g.
    wire [COLUMNS*11-1:0] lm_now;
    wire [COLUMNS*11-1:0] hm_now;
    reg  [COLUMNS*11-1:0] lm_previous_q;
    reg  [32:0]           lm_older_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lm_previous_q <= {(COLUMNS*11){1'b0}};
            lm_older_q <= 33'd0;
        end else if (lm_shift_q) begin
            lm_previous_q <= lm_now;
            lm_older_q <= lm_previous_q[(COLUMNS-3)*11 +: 33];
        end
    end

    wire [(COLUMNS+6)*11-1:0] lm_window = {lm_now[32:0], lm_previous_q, lm_older_q};

    genvar column;
    generate
        for (column = 0; column < COLUMNS; column = column + 1) begin : u_column
            mi_column #(
                .INDEX (column)
            ) u_unit (
                .clk          (clk),
                .rst_n        (rst_n),
                .first_taps   (first_taps_q[column*23 +: 161]),
                .first_base   (first_base_q),
                .second_taps  (lm_window[column*11 +: 77]),
                .second_base  (second_base_q),
                .log_value    (lm_now[column*11 +: 11]),
                .smooth_value (hm_now[column*11 +: 11])
            );
        end
    endgenerate

    // HL AND HR
    wire [64*11-1:0] hm_flat;    // HL in entries 0 to 31, HR in 32 to 63

    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_hm
            localparam integer ENTRY_GROUP = entry / COLUMNS;
            localparam [4:0]   GROUP = ENTRY_GROUP[4:0];

            reg [10:0] hm_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    hm_q <= 11'd0;
                else if (smooth_active_q && (smooth_group_q == GROUP))
                    hm_q <= hm_now[(entry%COLUMNS)*11 +: 11];
            end

            assign hm_flat[entry*11 +: 11] = hm_q;
        end
    endgenerate

    // JOINT PASS CONTROL
    wire [3:0] c1_pair = step_next[3:0] - C1_PAIR[3:0];
    wire [3:0] c3_pair = step_next[3:0] - C3_PAIR[3:0];
    wire [8:0] pick_word = step_next[8:0] - PICK[8:0];

    reg       count_line_q;
    reg [3:0] c1_pair_q;     // word of the row that the C1 row filter produces
    reg       inject_q;
    reg       capture_q;
    reg       log_line_q;
    reg [2:0] c3_first_q;
    reg [2:0] c3_last_q;
    reg       pair_first_q;      // pair 0 at the centre of the HJ filters
    reg       pair_second_q;
    reg       pair_before_last_q;
    reg       pair_last_q;
    reg       pick_q;
    reg [8:0] pick_word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_line_q <= 1'b0;
            c1_pair_q <= 4'd0;
            inject_q <= 1'b0;
            capture_q <= 1'b0;
            log_line_q <= 1'b0;
            c3_first_q <= 3'd0;
            c3_last_q <= 3'd0;
            pair_first_q <= 1'b0;
            pair_second_q <= 1'b0;
            pair_before_last_q <= 1'b0;
            pair_last_q <= 1'b0;
            pick_q <= 1'b0;
            pick_word_q <= 9'd0;
        end else begin
            count_line_q <= ((step_next) >= (COUNT_LINE) && (step_next) <= (COUNT_LINE + 10'd607));
            c1_pair_q <= c1_pair;
            inject_q <= (step_next == LOG_INJECT);
            capture_q <= (step_next == LOG_LINE);
            log_line_q <= ((step_next) >= (LOG_LINE) && (step_next) <= (LOG_LINE + 10'd607));
            c3_first_q[0] <= ((step_next) >= (C3_ROWS) && (step_next) <= (C3_ROWS + 10'd15));
            c3_first_q[1] <= ((step_next) >= (C3_ROWS + 10'd16) && (step_next) <= (C3_ROWS + 10'd31));
            c3_first_q[2] <= ((step_next) >= (C3_ROWS + 10'd32) && (step_next) <= (C3_ROWS + 10'd47));
            c3_last_q[2] <= ((step_next) >= (C3_ROWS + 10'd464) && (step_next) <= (C3_ROWS + 10'd479));
            c3_last_q[1] <= ((step_next) >= (C3_ROWS + 10'd480) && (step_next) <= (C3_ROWS + 10'd495));
            c3_last_q[0] <= ((step_next) >= (C3_ROWS + 10'd496) && (step_next) <= (C3_ROWS + 10'd511));
            pair_first_q <= (c3_pair == 4'd0);
            pair_second_q <= (c3_pair == 4'd1);
            pair_before_last_q <= (c3_pair == 4'd14);
            pair_last_q <= (c3_pair == 4'd15);
            pick_q <= ((step_next) >= (PICK) && (step_next) <= (PICK + 10'd511));
            pick_word_q <= pick_word;
        end
    end

    // C1
    // The stream runs 38 rows of 16 words. Rows 32 to 37 are zero and push
    // the last rows through both column filters.
    wire [35:0]  count_word = count_line_q ? counts[35:0] : 36'd0;
    wire [251:0] count_taps;    // seven rows, even bin in the low half of each word

    mi_line_buffer #(
        .WIDTH (36)
    ) u_count_lines (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (accept),
        .write      (count_line_q),
        .write_data (count_word),
        .taps       (count_taps)
    );

    wire [23:0] c1_even;
    wire [23:0] c1_odd;

    mi_filter #(
        .WIDTH (18)
    ) u_c1_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({count_taps[216 +: 18], count_taps[180 +: 18], count_taps[144 +: 18], count_taps[108 +: 18], count_taps[72 +: 18], count_taps[36 +: 18], count_taps[0 +: 18]}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (c1_even)
    );

    mi_filter #(
        .WIDTH (18)
    ) u_c1_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({count_taps[234 +: 18], count_taps[198 +: 18], count_taps[162 +: 18], count_taps[126 +: 18], count_taps[90 +: 18], count_taps[54 +: 18], count_taps[18 +: 18]}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (c1_odd)
    );

    // F2
    reg [47:0] c1_ahead_q;
    reg [47:0] c1_centre_q;
    reg [47:0] c1_back_q;
    reg [23:0] c1_back_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_ahead_q <= 48'd0;
            c1_centre_q <= 48'd0;
            c1_back_q <= 48'd0;
            c1_back_odd_q <= 24'd0;
        end else begin
            c1_ahead_q <= {c1_odd, c1_even};
            c1_centre_q <= c1_ahead_q;
            c1_back_q <= c1_centre_q;
            c1_back_odd_q <= c1_back_q[47:24];
        end
    end

    wire [23:0] c1_far_back = (c1_pair_q >= 4'd2) ? c1_back_odd_q : 24'd0;
    wire [47:0] c1_near_back = (c1_pair_q >= 4'd1) ? c1_back_q : 48'd0;
    wire [47:0] c1_near_ahead = (c1_pair_q <= 4'd14) ? c1_ahead_q : 48'd0;
    wire [23:0] c1_far_ahead = (c1_pair_q <= 4'd13) ? c1_even : 24'd0;

    wire [29:0] f2_even;
    wire [29:0] f2_odd;

    mi_filter #(
        .WIDTH (24)
    ) u_f2_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c1_near_ahead, c1_centre_q, c1_near_back, c1_far_back}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (f2_even)
    );

    mi_filter #(
        .WIDTH (24)
    ) u_f2_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c1_far_ahead, c1_near_ahead, c1_centre_q, c1_near_back}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (f2_odd)
    );

    // LJ AND LN
    // N goes through the even log unit in place of the first word of the
    // stream, which belongs to a discarded row.
    wire [10:0] lj_even;
    wire [10:0] lj_odd;
    reg  [10:0] ln_q;

    mi_log2 u_lj_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (inject_q ? {2'b0, total_q} : f2_even),
        .log_value (lj_even)
    );

    mi_log2 u_lj_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (f2_odd),
        .log_value (lj_odd)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            ln_q <= 11'd0;
        else if (capture_q)
            ln_q <= lj_even;
    end

    // C3
    // Stream rows outside 0 to 31 (N, the discarded rows and the flush rows)
    // are written as they come. The filter's edge inputs put row 0 or row 31
    // in their place, so none of them and no stale row reaches a kept sum.
    wire [21:0]  lj_word = {lj_odd, lj_even};
    wire [153:0] lj_taps;       // seven rows, even bin in the low half of each word

    mi_line_buffer #(
        .WIDTH (22)
    ) u_log_lines (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (accept),
        .write      (log_line_q),
        .write_data (lj_word),
        .taps       (lj_taps)
    );

    wire [16:0] c3_even;
    wire [16:0] c3_odd;

    mi_filter #(
        .WIDTH (11)
    ) u_c3_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({lj_taps[132 +: 11], lj_taps[110 +: 11], lj_taps[88 +: 11], lj_taps[66 +: 11], lj_taps[44 +: 11], lj_taps[22 +: 11], lj_taps[0 +: 11]}),
        .first_edge (c3_first_q),
        .last_edge  (c3_last_q),
        .sum        (c3_even)
    );

    mi_filter #(
        .WIDTH (11)
    ) u_c3_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({lj_taps[143 +: 11], lj_taps[121 +: 11], lj_taps[99 +: 11], lj_taps[77 +: 11], lj_taps[55 +: 11], lj_taps[33 +: 11], lj_taps[11 +: 11]}),
        .first_edge (c3_first_q),
        .last_edge  (c3_last_q),
        .sum        (c3_odd)
    );

    // HJ
    reg [33:0] c3_ahead_q;
    reg [33:0] c3_centre_q;
    reg [33:0] c3_back_q;
    reg [16:0] c3_back_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c3_ahead_q <= 34'd0;
            c3_centre_q <= 34'd0;
            c3_back_q <= 34'd0;
            c3_back_odd_q <= 17'd0;
        end else begin
            c3_ahead_q <= {c3_odd, c3_even};
            c3_centre_q <= c3_ahead_q;
            c3_back_q <= c3_centre_q;
            c3_back_odd_q <= c3_back_q[33:17];
        end
    end

    // The edge inputs replace the taps that reach into the neighbouring rows.
    wire [10:0] hj_even;
    wire [10:0] hj_odd;

    mi_filter #(
        .WIDTH (17),
        .ROUND (2048),
        .SHIFT (12)
    ) u_hj_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c3_ahead_q, c3_centre_q, c3_back_q, c3_back_odd_q}),
        .first_edge ({pair_second_q, 1'b0, pair_first_q}),
        .last_edge  ({1'b0, pair_last_q, 1'b0}),
        .sum        (hj_even)
    );

    mi_filter #(
        .WIDTH (17),
        .ROUND (2048),
        .SHIFT (12)
    ) u_hj_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c3_even, c3_ahead_q, c3_centre_q, c3_back_q}),
        .first_edge ({1'b0, pair_first_q, 1'b0}),
        .last_edge  ({pair_before_last_q, 1'b0, pair_last_q}),
        .sum        (hj_odd)
    );

    // COMBINE
    // 2048 + HL - LN lies in 1 to 4095, so it is formed once a word as a
    // 12-bit base while HJ is still in its last filter stage. HL is picked
    // from the 32 rows a cycle earlier, so that the subtraction starts from
    // a register.
    wire [4:0]  pick_row = pick_word_q[8:4];
    wire [10:0] hl_value = hm_flat[pick_row * 11 +: 11];

    reg        combine_q;
    reg [8:0]  combine_word_q;
    reg [10:0] hl_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_q <= 1'b0;
            combine_word_q <= 9'd0;
            hl_q <= 11'd0;
        end else begin
            combine_q <= pick_q;
            combine_word_q <= pick_word_q;
            if (pick_q)
                hl_q <= hl_value;
        end
    end

    wire [3:0]  combine_pair = combine_word_q[3:0];
    wire [10:0] hr_even_value = hm_flat[{1'b1, combine_pair, 1'b0} * 11 +: 11];
    wire [10:0] hr_odd_value = hm_flat[{1'b1, combine_pair, 1'b1} * 11 +: 11];

    reg        combine_valid_q;
    reg [8:0]  word_q;
    reg [11:0] base_q;
    reg [10:0] hr_even_q;
    reg [10:0] hr_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            combine_valid_q <= 1'b0;
            word_q <= 9'd0;
            base_q <= 12'd0;
            hr_even_q <= 11'd0;
            hr_odd_q <= 11'd0;
        end else begin
            combine_valid_q <= combine_q;
            if (combine_q) begin
                word_q <= combine_word_q;
                base_q <= {1'b1, hl_q} - {1'b0, ln_q};
                hr_even_q <= hr_even_value;
                hr_odd_q <= hr_odd_value;
            end
        end
    end

    wire [13:0] cost_even_sum = {2'b0, base_q} + {3'b0, hr_even_q} - {3'b0, hj_even};
    wire [13:0] cost_odd_sum = {2'b0, base_q} + {3'b0, hr_odd_q} - {3'b0, hj_odd};

    // CLAMP AND TABLE WRITE
    wire [11:0] cost_even = cost_even_sum[13] ? 12'd0 : (cost_even_sum[12] ? 12'd4095 : cost_even_sum[11:0]);
    wire [11:0] cost_odd = cost_odd_sum[13] ? 12'd0 : (cost_odd_sum[12] ? 12'd4095 : cost_odd_sum[11:0]);

    reg        tbl_wen_q;
    reg [8:0]  tbl_addr_q;
    reg [23:0] tbl_costs_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tbl_wen_q <= 1'b0;
            tbl_addr_q <= 9'd0;
            tbl_costs_q <= 24'd0;
        end else begin
            tbl_wen_q <= combine_valid_q;
            if (combine_valid_q) begin
                tbl_addr_q <= word_q;
                tbl_costs_q <= {cost_odd, cost_even};
            end
        end
    end

    assign tbl_wen = tbl_wen_q;
    assign tbl_addr = tbl_addr_q;
    assign tbl_din = {4'b0, tbl_costs_q[23:12], 4'b0, tbl_costs_q[11:0]};

endmodule
