// Entropy engine that rebuilds the cost table from the four histogram copies.
module mi_engine #(
    parameter COLUMNS    = 6,    // bins a cycle in the marginal step, 3 to 7
    parameter TBL_STAGES = 2     // register stages from tbl_* to the table macros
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
    // which the first item reaches the stage of that name. The gather runs in
    // periods of three cycles from GATHER_FIRST: reads in periods 0 to 127,
    // C1 writes in periods 4 to 131.
    localparam integer GROUPS       = (64 + COLUMNS - 1) / COLUMNS;
    localparam [9:0] GROUP_COUNT    = GROUPS[9:0];
    localparam [9:0] TABLE_DELAY    = TBL_STAGES[9:0];
    localparam [9:0] FILTER_DELAY   = 3;    // mi_filter
    localparam [9:0] LOG_DELAY      = 2;    // mi_log2
    localparam [9:0] LINE_DELAY     = 1;    // mi_line_buffer
    localparam [9:0] GATHER_FIRST   = 1;
    localparam [9:0] GATHER_LAST    = GATHER_FIRST + 10'd395;   // period 131, phase 2
    localparam [7:0] LAST_READ      = 8'd127;
    localparam [7:0] FIRST_WRITE    = 8'd4;
    localparam [7:0] LAST_SLOT      = 8'd129;                   // steps 256 to 258 carry zero counts
    localparam [9:0] JOINT_ISSUE    = GATHER_FIRST + 10'd384;
    localparam [9:0] CLEAR_ISSUE    = JOINT_ISSUE + 10'd16;
    localparam [9:0] OWN_LAST       = CLEAR_ISSUE + 10'd511;
    localparam [9:0] MARGINAL       = GATHER_FIRST + 10'd390;
    localparam [9:0] FIRST          = MARGINAL + 1;
    localparam [9:0] LOG_OUT        = FIRST + FILTER_DELAY + LOG_DELAY;
    localparam [9:0] SECOND         = LOG_OUT + 1;
    localparam [9:0] SMOOTH_WRITE   = SECOND + FILTER_DELAY;
    localparam [9:0] JOINT_IN       = JOINT_ISSUE + 10'd2;
    localparam [9:0] C1_PAIR        = JOINT_IN + 10'd2;
    localparam [9:0] LOG_LINE       = C1_PAIR + FILTER_DELAY + LOG_DELAY + 1;
    localparam [9:0] READ_LINE      = LOG_LINE + 10'd16;    // output row 0 while rows 1 and 3 are written
    localparam [9:0] C3_TAPS        = READ_LINE + LINE_DELAY;
    localparam [9:0] C3_PAIR        = C3_TAPS + FILTER_DELAY + 2;
    localparam [9:0] COMBINE        = C3_PAIR + FILTER_DELAY - 1;
    localparam [9:0] PICK           = COMBINE - 1;
    localparam [9:0] TABLE_FIRST    = COMBINE + 2;
    localparam [9:0] DONE_STEP      = TABLE_FIRST + 10'd512 + TABLE_DELAY;
    localparam [4:0] GROUP_STRIDE   = COLUMNS[4:0];
    localparam [3:0] COLUMNS_VALUE  = COLUMNS[3:0];

    // STEP COUNTER
    // Ten bits hold the last step while TBL_STAGES stays below 58.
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
            own_q <= ((step_next) >= (GATHER_FIRST) && (step_next) <= (OWN_LAST));
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign eng_own = own_q;
    assign columns = COLUMNS_VALUE;

    // GATHER PERIODS
    // Step s = 32q + l covers bins 4q to 4q+3 of row l. In period m, phase 0
    // reads step 2m on both ports, phases 1 and 2 read step 2m+1 on port A,
    // and port B writes C1 of steps 2m-8 and 2m-7.
    wire       gather_next = ((step_next) >= (GATHER_FIRST) && (step_next) <= (GATHER_LAST));

    reg  [1:0] phase_q;
    reg  [7:0] period_q;

    wire       first_cycle = (step_next == GATHER_FIRST);
    wire [1:0] phase_next = first_cycle ? 2'd0 : ((phase_q == 2'd2) ? 2'd0 : phase_q + 2'd1);
    wire [7:0] period_next = first_cycle ? 8'd0 : ((phase_q == 2'd2) ? period_q + 8'd1 : period_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 2'd0;
            period_q <= 8'd0;
        end else if (gather_next) begin
            phase_q <= phase_next;
            period_q <= period_next;
        end
    end

    wire [7:0] read_step = {period_next[6:0], (phase_next != 2'd0)};
    wire [7:0] write_step = {period_next[6:0] - 7'd4, (phase_next == 2'd2)};
    wire       gather_read = gather_next && (period_next <= LAST_READ);
    wire       gather_write = gather_next && (period_next >= FIRST_WRITE) && (phase_next != 2'd0);

    // HISTOGRAM PORTS
    // Word a(l, p) = 16l + p, that is {l, q, half} for pair 2q + half. Port A
    // reads in the gather and the joint pass and never writes. Port B reads
    // the high word of even steps, writes C1 (pair 2q to H0 and H1, pair
    // 2q+1 to H2 and H3) and clears each word 16 cycles after lane 0 reaches
    // it. In the joint pass lane 0 reads rows 0, 1 and 4 to 31, and lane 1
    // rows 2 and 3 one pair behind it, so the two lanes always read
    // different copies.
    wire [8:0] lane_read = step_next[8:0] - JOINT_ISSUE[8:0];
    wire [4:0] extra_read = step_next[4:0] - JOINT_ISSUE[4:0] - 5'd1;
    wire [8:0] clear_write = step_next[8:0] - CLEAR_ISSUE[8:0];
    wire       lane_on = ((step_next) >= (JOINT_ISSUE) && (step_next) <= (JOINT_ISSUE + 10'd479));
    wire       extra_on = ((step_next) >= (JOINT_ISSUE + 10'd1) && (step_next) <= (JOINT_ISSUE + 10'd32));
    wire       clear_on = ((step_next) >= (CLEAR_ISSUE) && (step_next) <= (CLEAR_ISSUE + 10'd511));
    wire [8:0] lane_word = lane_read[8:5] == 4'd0 ? lane_read : lane_read + 9'd32;
    wire [8:0] extra_word = {4'd1, extra_read};

    reg  [3:0] a_read_q;
    reg  [8:0] a_addr_even_q;  // H0 and H1
    reg  [8:0] a_addr_odd_q;   // H2 and H3
    reg        b_read_q;
    reg        b_write_q;
    reg  [1:0] b_source_q;    // bit 0: even-step C1, bit 1: odd-step C1, neither: zero
    reg  [8:0] b_addr_low_q;  // H0 and H1
    reg  [8:0] b_addr_high_q; // H2 and H3

    wire       lane_even = lane_on && !lane_word[0];
    wire       lane_odd = lane_on && lane_word[0];
    wire       extra_even = extra_on && !extra_word[0];
    wire       extra_odd = extra_on && extra_word[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_q <= 4'd0;
            a_addr_even_q <= 9'd0;
            a_addr_odd_q <= 9'd0;
            b_read_q <= 1'b0;
            b_write_q <= 1'b0;
            b_source_q <= 2'd0;
            b_addr_low_q <= 9'd0;
            b_addr_high_q <= 9'd0;
        end else begin
            a_read_q <= gather_read ? 4'b1111 : {{2{lane_odd | extra_odd}}, {2{lane_even | extra_even}}};
            if (gather_read) begin
                a_addr_even_q <= {read_step[4:0], read_step[7:5], (phase_next == 2'd2)};
                a_addr_odd_q <= {read_step[4:0], read_step[7:5], (phase_next == 2'd2)};
            end else begin
                if (lane_even)
                    a_addr_even_q <= lane_word;
                else if (extra_even)
                    a_addr_even_q <= extra_word;
                if (lane_odd)
                    a_addr_odd_q <= lane_word;
                else if (extra_odd)
                    a_addr_odd_q <= extra_word;
            end
            b_read_q <= gather_read && (phase_next == 2'd0);
            b_write_q <= gather_write || clear_on;
            b_source_q <= gather_write ? {(phase_next == 2'd2), (phase_next == 2'd1)} : 2'd0;
            if (gather_read && (phase_next == 2'd0)) begin
                b_addr_low_q <= {read_step[4:0], read_step[7:5], 1'b1};
                b_addr_high_q <= {read_step[4:0], read_step[7:5], 1'b1};
            end else if (gather_write) begin
                b_addr_low_q <= {write_step[4:0], write_step[7:5], 1'b0};
                b_addr_high_q <= {write_step[4:0], write_step[7:5], 1'b1};
            end else if (clear_on) begin
                b_addr_low_q <= clear_write;
                b_addr_high_q <= clear_write;
            end
        end
    end

    // C1 HOLDING REGISTERS
    // Each step's C1 waits here from the filter output to its write: even
    // steps for one cycle, odd steps for none.
    reg  [95:0] c1_even_hold_q;
    reg  [95:0] c1_odd_hold_q;

    wire [95:0] b_pairs = b_source_q[0] ? c1_even_hold_q : (b_source_q[1] ? c1_odd_hold_q : 96'd0);

    assign hist_a_men = a_read_q;
    assign hist_a_ren = a_read_q;
    assign hist_a_wen = 4'b0000;
    assign hist_a_addr = {a_addr_odd_q, a_addr_odd_q, a_addr_even_q, a_addr_even_q};
    assign hist_a_din = 128'd0;
    assign hist_b_men = {4{b_read_q | b_write_q}};
    assign hist_b_ren = {4{b_read_q}};
    assign hist_b_wen = {4{b_write_q}};
    assign hist_b_addr = {b_addr_high_q, b_addr_high_q, b_addr_low_q, b_addr_low_q};
    assign hist_b_din = {16'd0, b_pairs[95:80], b_pairs[79:48], 16'd0, b_pairs[47:32], b_pairs[31:0]};

    // READ TIMING
    // Read data is in the wrapper's register two cycles after the address.
    // Outside the read windows the copy sums are forced to zero, which also
    // gives the zero counts of steps 256 to 258.
    reg  [2:0] gather_a_delay_q;
    reg  [2:0] gather_b_delay_q;
    reg  [2:0] lane_delay_q;
    reg  [2:0] lane_odd_delay_q;
    reg  [2:0] extra_delay_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gather_a_delay_q <= 3'd0;
            gather_b_delay_q <= 3'd0;
            lane_delay_q <= 3'd0;
            lane_odd_delay_q <= 3'd0;
            extra_delay_q <= 3'd0;
        end else begin
            gather_a_delay_q <= {gather_a_delay_q[1:0], gather_read};
            gather_b_delay_q <= {gather_b_delay_q[1:0], gather_read && (phase_next == 2'd0)};
            lane_delay_q <= {lane_delay_q[1:0], lane_on};
            lane_odd_delay_q <= {lane_odd_delay_q[1:0], lane_word[0]};
            extra_delay_q <= {extra_delay_q[1:0], extra_on};
        end
    end

    wire take_a = gather_a_delay_q[2];
    wire take_b = gather_b_delay_q[2];

    // SUM OF THE FOUR COPIES
    // Port A gives two bins a read and port B two more on even steps.
    wire [35:0] a_counts;
    wire [35:0] b_counts;

    genvar bin;
    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : g_bin
            localparam OFFSET = 16 * (bin % 2);

            wire        take = (bin < 2) ? take_a : take_b;
            wire [127:0] words = (bin < 2) ? hist_a_rdata : hist_b_rdata;
            wire [15:0] copy0 = words[OFFSET +: 16];
            wire [15:0] copy1 = words[OFFSET + 32 +: 16];
            wire [15:0] copy2 = words[OFFSET + 64 +: 16];
            wire [15:0] copy3 = words[OFFSET + 96 +: 16];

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

            if (bin < 2) begin : g_a
                assign a_counts[bin*18 +: 18] = count_q;
            end else begin : g_b
                assign b_counts[(bin-2)*18 +: 18] = count_q;
            end
        end
    endgenerate

    // STEP ASSEMBLY
    // Four cycles after its last read a step has all four bins: an even step
    // from both ports at once, an odd step from port A's low word of the
    // cycle before and its high word now. Steps 256 to 258 follow with zero
    // counts to push rows 29 to 31 of quad 7 through the column filter.
    reg  [35:0] a_counts_before_q;
    reg  [4:0]  slot_delay_q;      // a step completes with this cycle's reads
    reg  [44:0] slot_step_q;       // 5 x 9-bit step index, oldest in the high bits

    wire       slot_next = gather_next && (period_next <= LAST_SLOT) && (phase_next != 2'd1);
    wire [8:0] slot_index = {period_next, (phase_next == 2'd2)};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_counts_before_q <= 36'd0;
            slot_delay_q <= 5'd0;
            slot_step_q <= 45'd0;
        end else begin
            a_counts_before_q <= a_counts;
            slot_delay_q <= {slot_delay_q[3:0], slot_next};
            slot_step_q <= {slot_step_q[35:0], slot_index};
        end
    end

    wire        step_valid = slot_delay_q[4];
    wire [8:0]  step_index = slot_step_q[44:36];
    wire        step_odd = step_index[0];
    wire        step_real = step_valid && !step_index[8];
    wire [71:0] step_counts = step_odd ? {a_counts, a_counts_before_q} : {b_counts, a_counts};

    // C1 ALONG L
    // Six earlier rows of the current quad sit in a shift register. The
    // output row is three rows behind the newest, and a tap outside rows 0
    // to 31 belongs to the next or the last quad and is taken as zero.
    reg  [431:0] rows_q;    // rows n-1 to n-6, four bins of 18 bits each, newest in the low bits

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rows_q <= 432'd0;
        else if (step_valid)
            rows_q <= {rows_q[359:0], step_counts};
    end

    wire [4:0]   c1_row = step_index[4:0] - 5'd3;
    wire [503:0] row_taps;    // tap k is row n-6+k, 72 bits each
    wire [6:0]   row_inside;

    assign row_taps[6*72 +: 72] = step_counts;

    genvar tap;
    generate
        for (tap = 0; tap < 6; tap = tap + 1) begin : g_row_tap
            assign row_taps[tap*72 +: 72] = rows_q[(5-tap)*72 +: 72];
        end

        for (tap = 0; tap < 7; tap = tap + 1) begin : g_row_mask
            localparam [5:0] PLACE = tap;

            wire [5:0] place = {1'b0, c1_row} + PLACE;

            assign row_inside[tap] = (place >= 6'd3) && (place <= 6'd34);
        end
    endgenerate

    wire [95:0] c1_values;    // bins 4q to 4q+3 of the output row, 24 bits each

    generate
        for (bin = 0; bin < 4; bin = bin + 1) begin : g_c1
            wire [125:0] taps;

            for (tap = 0; tap < 7; tap = tap + 1) begin : g_tap
                wire [17:0] value = row_taps[tap*72 + bin*18 +: 18];

                assign taps[tap*18 +: 18] = row_inside[tap] ? value : 18'd0;
            end

            mi_filter #(
                .WIDTH (18)
            ) u_filter (
                .clk        (clk),
                .rst_n      (rst_n),
                .taps       (taps),
                .first_edge (3'd0),
                .last_edge  (3'd0),
                .sum        (c1_values[bin*24 +: 24])
            );
        end
    endgenerate

    // C1 CAPTURE
    // The filter's output belongs to step n-3. Outputs for steps before 0
    // are dropped.
    reg  [2:0]  c1_valid_q;
    reg  [2:0]  c1_odd_q;     // step n-3 is odd when n is even

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_valid_q <= 3'd0;
            c1_odd_q <= 3'd0;
        end else begin
            c1_valid_q <= {c1_valid_q[1:0], step_valid && (step_index >= 9'd3)};
            c1_odd_q <= {c1_odd_q[1:0], !step_index[0]};
        end
    end

    wire c1_out = c1_valid_q[2];
    wire c1_out_odd = c1_odd_q[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_even_hold_q <= 96'd0;
            c1_odd_hold_q <= 96'd0;
        end else begin
            if (c1_out && !c1_out_odd)
                c1_even_hold_q <= c1_values;
            if (c1_out && c1_out_odd)
                c1_odd_hold_q <= c1_values;
        end
    end

    // GATHER CONTROL
    reg       ml_active_q;
    reg [7:0] ml_index_q;    // step of the quad sum in quad_q
    reg       ml_delay_q;
    reg [7:0] ml_delay_index_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ml_active_q <= 1'b0;
            ml_index_q <= 8'd0;
            ml_delay_q <= 1'b0;
            ml_delay_index_q <= 8'd0;
        end else begin
            ml_delay_q <= step_real;
            ml_delay_index_q <= step_index[7:0];
            ml_active_q <= ml_delay_q;
            ml_index_q <= ml_delay_index_q;
        end
    end

    // MR
    // Lane i adds bin 4q+i of each row, so each lane touches eight entries.
    wire [32*23-1:0] mr_flat;
    wire [4*23-1:0]  mr_next;
    wire [7:0]       mr_step = step_index[7:0];

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_mr_lane
            reg [22:0] previous;
            integer    place;

            always @* begin
                previous = 23'd0;
                for (place = 0; place < 8; place = place + 1)
                    if (mr_step[7:5] == place[2:0])
                        previous = mr_flat[(4*place+lane)*23 +: 23];
            end

            wire [22:0] base = (mr_step[4:0] == 5'd0) ? 23'd0 : previous;

            assign mr_next[lane*23 +: 23] = base + {5'b0, step_counts[lane*18 +: 18]};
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
                else if (step_real && (mr_step[7:5] == PLACE))
                    mr_q <= mr_next[(entry%4)*23 +: 23];
            end

            assign mr_flat[entry*23 +: 23] = mr_q;
        end
    endgenerate

    // ML AND N
    // Row l gains one quad sum from each of the eight quads.
    reg [18:0] half_low_q;
    reg [18:0] half_high_q;
    reg [19:0] quad_q;
    reg [27:0] total_q;

    wire [32*23-1:0] ml_flat;
    wire [4:0]       ml_row = ml_index_q[4:0];
    wire             ml_first = (ml_index_q[7:5] == 3'd0);

    reg [22:0] ml_previous;
    integer    row;

    always @* begin
        ml_previous = 23'd0;
        for (row = 0; row < 32; row = row + 1)
            if (ml_row == row[4:0])
                ml_previous = ml_flat[row*23 +: 23];
    end

    wire [22:0] ml_next = (ml_first ? 23'd0 : ml_previous) + {3'b0, quad_q};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_low_q <= 19'd0;
            half_high_q <= 19'd0;
            quad_q <= 20'd0;
            total_q <= 28'd0;
        end else begin
            if (step_real) begin
                half_low_q <= {1'b0, step_counts[17:0]} + {1'b0, step_counts[35:18]};
                half_high_q <= {1'b0, step_counts[53:36]} + {1'b0, step_counts[71:54]};
            end
            if (ml_delay_q)
                quad_q <= {1'b0, half_low_q} + {1'b0, half_high_q};
            if (ml_active_q)
                total_q <= ((ml_index_q == 8'd0) ? 28'd0 : total_q) + {8'b0, quad_q};
        end
    end

    generate
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_ml
            localparam [4:0] ROW = entry;

            reg [22:0] ml_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    ml_q <= 23'd0;
                else if (ml_active_q && (ml_row == ROW))
                    ml_q <= ml_next;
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
    wire [3:0] c1_extra_pair = c1_pair - 4'd1;
    wire [3:0] line_word = step_next[3:0] - LOG_LINE[3:0];
    wire [3:0] c3_pair = step_next[3:0] - C3_PAIR[3:0];
    wire [8:0] pick_word = step_next[8:0] - PICK[8:0];

    reg       log_line_q;
    reg       extra_line_q;
    reg       first_rows_q;      // lane 0 writes row 0 or 1
    reg [3:0] line_word_q;
    reg [5:0] read_slot_q;
    reg       first_row_q;
    reg [3:0] c1_pair_q;         // pair of the row at the centre of lane 0's F2 filters
    reg [3:0] c1_extra_pair_q;
    reg [2:0] c3_first_q;
    reg [2:0] c3_last_q;
    reg       pair_first_q;      // pair 0 at the centre of the HJ filters
    reg       pair_second_q;
    reg       pair_before_last_q;
    reg       pair_last_q;
    reg       pick_q;
    reg [8:0] pick_word_q;

    wire      read_row_end = (step_next >= READ_LINE) && (line_word == 4'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            log_line_q <= 1'b0;
            extra_line_q <= 1'b0;
            first_rows_q <= 1'b0;
            line_word_q <= 4'd0;
            read_slot_q <= 6'd0;
            first_row_q <= 1'b0;
            c1_pair_q <= 4'd0;
            c1_extra_pair_q <= 4'd0;
            c3_first_q <= 3'd0;
            c3_last_q <= 3'd0;
            pair_first_q <= 1'b0;
            pair_second_q <= 1'b0;
            pair_before_last_q <= 1'b0;
            pair_last_q <= 1'b0;
            pick_q <= 1'b0;
            pick_word_q <= 9'd0;
        end else begin
            log_line_q <= ((step_next) >= (LOG_LINE) && (step_next) <= (LOG_LINE + 10'd527));
            extra_line_q <= ((step_next) >= (LOG_LINE) && (step_next) <= (LOG_LINE + 10'd31));
            first_rows_q <= ((step_next) >= (LOG_LINE) && (step_next) <= (LOG_LINE + 10'd31));
            line_word_q <= line_word;
            if (step_next == READ_LINE)
                read_slot_q <= 6'b001000;
            else if (read_row_end)
                read_slot_q <= {read_slot_q[4:0], read_slot_q[5]};
            first_row_q <= ((step_next) >= (READ_LINE) && (step_next) <= (READ_LINE + 10'd15));
            c1_pair_q <= c1_pair;
            c1_extra_pair_q <= c1_extra_pair;
            c3_first_q[0] <= ((step_next) >= (C3_TAPS) && (step_next) <= (C3_TAPS + 10'd15));
            c3_first_q[1] <= ((step_next) >= (C3_TAPS + 10'd16) && (step_next) <= (C3_TAPS + 10'd31));
            c3_first_q[2] <= ((step_next) >= (C3_TAPS + 10'd32) && (step_next) <= (C3_TAPS + 10'd47));
            c3_last_q[2] <= ((step_next) >= (C3_TAPS + 10'd464) && (step_next) <= (C3_TAPS + 10'd479));
            c3_last_q[1] <= ((step_next) >= (C3_TAPS + 10'd480) && (step_next) <= (C3_TAPS + 10'd495));
            c3_last_q[0] <= ((step_next) >= (C3_TAPS + 10'd496) && (step_next) <= (C3_TAPS + 10'd511));
            pair_first_q <= (c3_pair == 4'd0);
            pair_second_q <= (c3_pair == 4'd1);
            pair_before_last_q <= (c3_pair == 4'd14);
            pair_last_q <= (c3_pair == 4'd15);
            pick_q <= ((step_next) >= (PICK) && (step_next) <= (PICK + 10'd511));
            pick_word_q <= pick_word;
        end
    end

    // C1 OF THE JOINT PASS
    // Pair p of a row is in H0 and H1 for even p and in H2 and H3 for odd p,
    // and lane 1 always reads the other two copies. Lane 0's stream runs on
    // for rows 32 to 34 with no reads to push the last rows through the C3
    // filter.
    wire        lane_take = lane_delay_q[2];
    wire        lane_odd_data = lane_odd_delay_q[2];
    wire        extra_take = extra_delay_q[2];
    wire [47:0] even_pairs = {hist_a_rdata[47:32], hist_a_rdata[31:0]};
    wire [47:0] odd_pairs = {hist_a_rdata[111:96], hist_a_rdata[95:64]};
    wire [47:0] lane_c1 = lane_odd_data ? odd_pairs : even_pairs;
    wire [47:0] extra_c1 = lane_odd_data ? even_pairs : odd_pairs;
    wire [23:0] c1_even = lane_take ? lane_c1[23:0] : 24'd0;
    wire [23:0] c1_odd = lane_take ? lane_c1[47:24] : 24'd0;
    wire [23:0] c1_extra_even = extra_take ? extra_c1[23:0] : 24'd0;
    wire [23:0] c1_extra_odd = extra_take ? extra_c1[47:24] : 24'd0;

    // F2
    reg [47:0] c1_ahead_q;
    reg [47:0] c1_centre_q;
    reg [47:0] c1_back_q;
    reg [23:0] c1_back_odd_q;
    reg [47:0] c1_extra_ahead_q;
    reg [47:0] c1_extra_centre_q;
    reg [47:0] c1_extra_back_q;
    reg [23:0] c1_extra_back_odd_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_ahead_q <= 48'd0;
            c1_centre_q <= 48'd0;
            c1_back_q <= 48'd0;
            c1_back_odd_q <= 24'd0;
            c1_extra_ahead_q <= 48'd0;
            c1_extra_centre_q <= 48'd0;
            c1_extra_back_q <= 48'd0;
            c1_extra_back_odd_q <= 24'd0;
        end else begin
            c1_ahead_q <= {c1_odd, c1_even};
            c1_centre_q <= c1_ahead_q;
            c1_back_q <= c1_centre_q;
            c1_back_odd_q <= c1_back_q[47:24];
            c1_extra_ahead_q <= {c1_extra_odd, c1_extra_even};
            c1_extra_centre_q <= c1_extra_ahead_q;
            c1_extra_back_q <= c1_extra_centre_q;
            c1_extra_back_odd_q <= c1_extra_back_q[47:24];
        end
    end

    wire [23:0] c1_far_back = (c1_pair_q >= 4'd2) ? c1_back_odd_q : 24'd0;
    wire [47:0] c1_near_back = (c1_pair_q >= 4'd1) ? c1_back_q : 48'd0;
    wire [47:0] c1_near_ahead = (c1_pair_q <= 4'd14) ? c1_ahead_q : 48'd0;
    wire [23:0] c1_far_ahead = (c1_pair_q <= 4'd13) ? c1_even : 24'd0;

    wire [23:0] c1_extra_far_back = (c1_extra_pair_q >= 4'd2) ? c1_extra_back_odd_q : 24'd0;
    wire [47:0] c1_extra_near_back = (c1_extra_pair_q >= 4'd1) ? c1_extra_back_q : 48'd0;
    wire [47:0] c1_extra_near_ahead = (c1_extra_pair_q <= 4'd14) ? c1_extra_ahead_q : 48'd0;
    wire [23:0] c1_extra_far_ahead = (c1_extra_pair_q <= 4'd13) ? c1_extra_even : 24'd0;

    wire [29:0] f2_even;
    wire [29:0] f2_odd;
    wire [29:0] f2_extra_even;
    wire [29:0] f2_extra_odd;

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

    mi_filter #(
        .WIDTH (24)
    ) u_f2_extra_even (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c1_extra_near_ahead, c1_extra_centre_q, c1_extra_near_back, c1_extra_far_back}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (f2_extra_even)
    );

    mi_filter #(
        .WIDTH (24)
    ) u_f2_extra_odd (
        .clk        (clk),
        .rst_n      (rst_n),
        .taps       ({c1_extra_far_ahead, c1_extra_near_ahead, c1_extra_centre_q, c1_extra_near_back}),
        .first_edge (3'd0),
        .last_edge  (3'd0),
        .sum        (f2_extra_odd)
    );

    // LJ AND LN
    wire [10:0] lj_even;
    wire [10:0] lj_odd;
    wire [10:0] lj_extra_even;
    wire [10:0] lj_extra_odd;
    wire [10:0] ln_value;    // settles two cycles after the last step reaches N

    mi_log2 u_lj_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (f2_even),
        .log_value (lj_even)
    );

    mi_log2 u_lj_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (f2_odd),
        .log_value (lj_odd)
    );

    mi_log2 u_lj_extra_even (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (f2_extra_even),
        .log_value (lj_extra_even)
    );

    mi_log2 u_lj_extra_odd (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     (f2_extra_odd),
        .log_value (lj_extra_odd)
    );

    mi_log2 u_ln (
        .clk       (clk),
        .rst_n     (rst_n),
        .value     ({2'b0, total_q}),
        .log_value (ln_value)
    );

    // C3
    // Lane 0's words wait a cycle, so that both lanes write word p of their
    // rows together. Rows 0 to 3 go to slots 0 to 3, and later rows of lane
    // 0 to the slot of the row being read. The three flush rows after row 31
    // are written as they come. The filter's edge inputs put row 0 or row 31
    // in place of rows outside 0 to 31, so none of them and no row left from
    // an earlier rebuild reaches a kept sum.
    reg [21:0] lj_word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            lj_word_q <= 22'd0;
        else
            lj_word_q <= {lj_odd, lj_even};
    end

    wire [21:0]  lj_extra_word = {lj_extra_odd, lj_extra_even};
    wire [5:0]   write_slot = !log_line_q ? 6'b000000 : (first_rows_q ? {4'b0000, first_row_q, !first_row_q} : read_slot_q);
    wire [5:0]   extra_slot = !extra_line_q ? 6'b000000 : {2'b00, first_row_q, !first_row_q, 2'b00};
    wire [153:0] lj_taps;       // seven rows, even bin in the low half of each word

    mi_line_buffer #(
        .WIDTH (22)
    ) u_log_lines (
        .clk        (clk),
        .rst_n      (rst_n),
        .word       (line_word_q),
        .write_slot (write_slot),
        .write_data (lj_word_q),
        .extra_slot (extra_slot),
        .extra_data (lj_extra_word),
        .read_slot  (read_slot_q),
        .first_row  (first_row_q),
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
                base_q <= {1'b1, hl_q} - {1'b0, ln_value};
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
