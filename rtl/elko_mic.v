// Top level of the mutual-information matching cost unit.

// The block is built with seven columns, and a testbench may set 3 to 7.
`ifndef ELKO_COLUMNS
`define ELKO_COLUMNS 7
`endif

module elko_mic (
    input          clk,
    input          rst_n,

    input          pix_valid,
    output         pix_ready,
    input  [127:0] pix_data,
    input          pix_first,
    input          pix_last,

    output         cost_valid,
    input          cost_ready,
    output [191:0] cost_data,
    output [7:0]   cost_start,
    output [1:0]   cost_beat,
    output         cost_first,
    output         cost_last,

    input          ring_clk,
    input          ring_rst_n,
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    input          jtag_tck,
    input          jtag_trst_n,
    input          jtag_tms,
    input          jtag_tdi,
    output         jtag_tdo,

    input          scan_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    // CORE RESET

    wire core_rst_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_n)
    );

    // CLOCK GATES

    wire       front_enable;
    wire       hist_enable;
    wire       table_enable;
    wire       engine_enable;
    wire       cost_out_enable;
    wire       mbist_enable;
    wire       clk_front;             // pix_in, window and both selectors
    wire [3:0] clk_hist;              // one gate per histogram lane
    wire       clk_table_north;       // cost lanes 0 to 7
    wire       clk_table_south;       // cost lanes 8 to 15
    wire       clk_engine;
    wire       clk_cost_out;
    wire       clk_mbist;             // sequencer and BIST bus stages

    clock_gate u_cg_front (
        .clk_in      (clk),
        .enable      (front_enable),
        .test_enable (scan_en),
        .clk_out     (clk_front)
    );

    clock_gate u_cg_hist0 (
        .clk_in      (clk),
        .enable      (hist_enable),
        .test_enable (scan_en),
        .clk_out     (clk_hist[0])
    );

    clock_gate u_cg_hist1 (
        .clk_in      (clk),
        .enable      (hist_enable),
        .test_enable (scan_en),
        .clk_out     (clk_hist[1])
    );

    clock_gate u_cg_hist2 (
        .clk_in      (clk),
        .enable      (hist_enable),
        .test_enable (scan_en),
        .clk_out     (clk_hist[2])
    );

    clock_gate u_cg_hist3 (
        .clk_in      (clk),
        .enable      (hist_enable),
        .test_enable (scan_en),
        .clk_out     (clk_hist[3])
    );

    clock_gate u_cg_table_north (
        .clk_in      (clk),
        .enable      (table_enable),
        .test_enable (scan_en),
        .clk_out     (clk_table_north)
    );

    clock_gate u_cg_table_south (
        .clk_in      (clk),
        .enable      (table_enable),
        .test_enable (scan_en),
        .clk_out     (clk_table_south)
    );

    clock_gate u_cg_engine (
        .clk_in      (clk),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .clk_out     (clk_engine)
    );

    clock_gate u_cg_cost_out (
        .clk_in      (clk),
        .enable      (cost_out_enable),
        .test_enable (scan_en),
        .clk_out     (clk_cost_out)
    );

    clock_gate u_cg_mbist (
        .clk_in      (clk),
        .enable      (mbist_enable),
        .test_enable (scan_en),
        .clk_out     (clk_mbist)
    );
    // PASS SEQUENCER

    wire        pass_req;
    wire        cfg_mode;
    wire        cfg_accum;
    wire [11:0] cfg_offset;
    wire [3:0]  cfg_shift;
    wire        pass_ack;
    wire        snap_req;
    wire        snap_ack;
    wire [15:0] snap_status;
    wire [15:0] snap_rebuild;
    wire        bist_req;
    wire        bist_ack;
    wire        bist_start;
    wire        bist_busy;
    wire [11:0] offset;
    wire [3:0]  shift;
    wire        accumulate;
    wire        window_clear;
    wire        clear_en;
    wire [7:0]  clear_addr;
    wire        slot_valid;
    wire [1:0]  slot_pixel;
    wire [1:0]  slot_beat;
    wire        slot_first;
    wire        slot_last;
    wire        credit;
    wire        engine_start;
    wire        engine_done;

    pass_ctrl u_pass (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .pix_valid       (pix_valid),
        .pix_first       (pix_first),
        .pix_last        (pix_last),
        .pix_ready       (pix_ready),
        .pass_req        (pass_req),
        .cfg_mode        (cfg_mode),
        .cfg_accum       (cfg_accum),
        .cfg_offset      (cfg_offset),
        .cfg_shift       (cfg_shift),
        .pass_ack        (pass_ack),
        .snap_req        (snap_req),
        .snap_ack        (snap_ack),
        .snap_status     (snap_status),
        .snap_rebuild    (snap_rebuild),
        .bist_req        (bist_req),
        .bist_ack        (bist_ack),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .offset          (offset),
        .shift           (shift),
        .accumulate      (accumulate),
        .window_clear    (window_clear),
        .clear_en        (clear_en),
        .clear_addr      (clear_addr),
        .slot_valid      (slot_valid),
        .slot_pixel      (slot_pixel),
        .slot_beat       (slot_beat),
        .slot_first      (slot_first),
        .slot_last       (slot_last),
        .credit          (credit),
        .engine_start    (engine_start),
        .engine_done     (engine_done),
        .front_enable    (front_enable),
        .hist_enable     (hist_enable),
        .table_enable    (table_enable),
        .engine_enable   (engine_enable),
        .cost_out_enable (cost_out_enable),
        .mbist_enable    (mbist_enable)
    );

    // REGISTER RING

    wire [3:0] columns;

    ring_node u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .scan_mode      (scan_mode),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .pass_req       (pass_req),
        .cfg_mode       (cfg_mode),
        .cfg_accum      (cfg_accum),
        .cfg_offset     (cfg_offset),
        .cfg_shift      (cfg_shift),
        .pass_ack       (pass_ack),
        .snap_req       (snap_req),
        .snap_ack       (snap_ack),
        .snap_status    (snap_status),
        .snap_rebuild   (snap_rebuild),
        .columns        (columns)
    );

    // TEST ACCESS PORT

    wire        bist_done;
    wire [19:0] bist_result;

    jtag_tap u_tap (
        .jtag_tck    (jtag_tck),
        .jtag_trst_n (jtag_trst_n),
        .jtag_tms    (jtag_tms),
        .jtag_tdi    (jtag_tdi),
        .jtag_tdo    (jtag_tdo),
        .bist_req    (bist_req),
        .bist_ack    (bist_ack),
        .bist_done   (bist_done),
        .bist_fail   (bist_result)
    );

    // FRONT END

    wire          beat_valid;
    wire [19:0]   beat_lbin;
    wire [19:0]   beat_rbin;
    wire [31:0]   beat_disp;
    wire          beat_first;
    wire [1559:0] window;
    wire [3:0]    pair_valid;
    wire [39:0]   pair_bin;

    pix_in u_pix_in (
        .clk        (clk_front),
        .rst_n      (core_rst_n),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .pix_data   (pix_data),
        .pix_first  (pix_first),
        .pix_last   (pix_last),
        .cfg_offset (offset),
        .cfg_shift  (shift),
        .beat_valid (beat_valid),
        .beat_lbin  (beat_lbin),
        .beat_rbin  (beat_rbin),
        .beat_disp  (beat_disp),
        .beat_first (beat_first),
        .beat_last  ()
    );

    bin_window u_window (
        .clk        (clk_front),
        .rst_n      (core_rst_n),
        .beat_valid (beat_valid),
        .beat_rbin  (beat_rbin),
        .beat_first (beat_first),
        .clear      (window_clear),
        .window     (window)
    );

    hist_select u_hist_select (
        .clk        (clk_front),
        .rst_n      (core_rst_n),
        .beat_valid (beat_valid),
        .accumulate (accumulate),
        .beat_lbin  (beat_lbin),
        .beat_disp  (beat_disp),
        .window     (window),
        .pair_valid (pair_valid),
        .pair_bin   (pair_bin)
    );

    wire        north_valid;
    wire [4:0]  north_left;
    wire [47:0] north_cand;
    wire        south_valid;
    wire [4:0]  south_left;
    wire [47:0] south_cand;
    wire        side_valid;
    wire [7:0]  side_start;
    wire [1:0]  side_beat;
    wire        side_first;
    wire        side_last;

    cost_select u_cost_select (
        .clk         (clk_front),
        .rst_n       (core_rst_n),
        .beat_valid  (beat_valid),
        .beat_lbin   (beat_lbin),
        .beat_disp   (beat_disp),
        .window      (window),
        .slot_valid  (slot_valid),
        .slot_pixel  (slot_pixel),
        .slot_beat   (slot_beat),
        .slot_first  (slot_first),
        .slot_last   (slot_last),
        .north_valid (north_valid),
        .north_left  (north_left),
        .north_cand  (north_cand),
        .south_valid (south_valid),
        .south_left  (south_left),
        .south_cand  (south_cand),
        .side_valid  (side_valid),
        .side_start  (side_start),
        .side_beat   (side_beat),
        .side_first  (side_first),
        .side_last   (side_last)
    );

    // MEMORY BIST

    wire        bist_sel;
    wire        bist_a_men;
    wire        bist_a_wen;
    wire        bist_a_ren;
    wire [8:0]  bist_a_addr;
    wire [31:0] bist_a_din;
    wire        bist_2p_a_men;
    wire        bist_2p_a_wen;
    wire        bist_b_men;
    wire        bist_b_wen;
    wire        bist_b_ren;
    wire [8:0]  bist_b_addr;
    wire [31:0] bist_b_din;
    wire        bist_cmp_a;
    wire        bist_cmp_b;
    wire [31:0] bist_expect;
    wire        bist_clear;
    wire [19:0] macro_fail;
    wire [19:0] macro_fail_q;

    mbist_ctrl u_mbist (
        .clk         (clk_mbist),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .busy        (bist_busy),
        .done        (bist_done),
        .fail        (bist_result),
        .bist_sel    (bist_sel),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_2p_a_men (bist_2p_a_men),
        .bist_2p_a_wen (bist_2p_a_wen),
        .bist_b_men  (bist_b_men),
        .bist_b_wen  (bist_b_wen),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_cmp_a  (bist_cmp_a),
        .bist_cmp_b  (bist_cmp_b),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .macro_fail  (macro_fail_q)
    );

    // BIST BUS STAGES

    // One stage out and one back for each macro group: the histogram macros
    // in the west zone and the two table pair-rows. The table rows take the
    // port A set only. The histogram macros take port A enables of their own,
    // because the A set carries every write for the table macros. Both of
    // their ports take port B's data bits, since BIST writes the same word on
    // either port.
    wire [90:0]  bist_bus;
    wire [77:0]  bist_row_bus;
    reg          bist_sel_hist_q;
    reg          bist_sel_north_q;
    reg          bist_sel_south_q;
    reg  [90:0]  bist_hist_q;         // {clear, cmp_b, cmp_a, expect, port B, port A}
    reg  [77:0]  bist_north_q;        // {clear, cmp_a, expect, port A}
    reg  [77:0]  bist_south_q;
    reg  [3:0]   fail_hist_q;
    reg  [7:0]   fail_north_q;
    reg  [7:0]   fail_south_q;

    assign bist_bus     = {bist_clear, bist_cmp_b, bist_cmp_a, bist_expect, bist_b_din, bist_b_addr, bist_b_ren, bist_b_wen, bist_b_men, bist_a_addr, bist_a_ren, bist_2p_a_wen, bist_2p_a_men};
    assign bist_row_bus = {bist_clear, bist_cmp_a, bist_expect, bist_a_din, bist_a_addr, bist_a_ren, bist_a_wen, bist_a_men};

    always @(posedge clk_mbist or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bist_sel_hist_q  <= 1'b0;
            bist_sel_north_q <= 1'b0;
            bist_sel_south_q <= 1'b0;
            bist_hist_q      <= 91'd0;
            bist_north_q     <= 78'd0;
            bist_south_q     <= 78'd0;
            fail_hist_q      <= 4'd0;
            fail_north_q     <= 8'd0;
            fail_south_q     <= 8'd0;
        end else begin
            bist_sel_hist_q  <= bist_sel;
            bist_sel_north_q <= bist_sel;
            bist_sel_south_q <= bist_sel;
            bist_hist_q      <= bist_bus;
            bist_north_q     <= bist_row_bus;
            bist_south_q     <= bist_row_bus;
            fail_hist_q      <= macro_fail[3:0];
            fail_north_q     <= macro_fail[11:4];
            fail_south_q     <= macro_fail[19:12];
        end
    end

    assign macro_fail_q = {fail_south_q, fail_north_q, fail_hist_q};

    // ENTROPY ENGINE

    wire         eng_own;
    wire [3:0]   hist_a_men;
    wire [3:0]   hist_a_wen;
    wire [3:0]   hist_a_ren;
    wire [35:0]  hist_a_addr;
    wire [127:0] hist_a_din;
    wire [3:0]   hist_b_men;
    wire [3:0]   hist_b_wen;
    wire [3:0]   hist_b_ren;
    wire [35:0]  hist_b_addr;
    wire [127:0] hist_b_din;
    wire [127:0] hist_a_rdata;
    wire [127:0] hist_b_rdata;
    wire         tbl_wen;
    wire [8:0]   tbl_addr;
    wire [31:0]  tbl_din;

    mi_engine #(
        .COLUMNS (`ELKO_COLUMNS)
    ) u_engine (
        .clk          (clk_engine),
        .rst_n        (core_rst_n),
        .start        (engine_start),
        .busy         (),
        .done         (engine_done),
        .columns      (columns),
        .eng_own      (eng_own),
        .hist_a_men   (hist_a_men),
        .hist_a_wen   (hist_a_wen),
        .hist_a_ren   (hist_a_ren),
        .hist_a_addr  (hist_a_addr),
        .hist_a_din   (hist_a_din),
        .hist_b_men   (hist_b_men),
        .hist_b_wen   (hist_b_wen),
        .hist_b_ren   (hist_b_ren),
        .hist_b_addr  (hist_b_addr),
        .hist_b_din   (hist_b_din),
        .hist_a_rdata (hist_a_rdata),
        .hist_b_rdata (hist_b_rdata),
        .tbl_wen      (tbl_wen),
        .tbl_addr     (tbl_addr),
        .tbl_din      (tbl_din)
    );

    // HISTOGRAM LANES

    wire [3:0] hist_fail;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : u_hist
            hist_lane u_lane (
                .clk         (clk_hist[lane]),
                .rst_n       (core_rst_n),
                .pair_valid  (pair_valid[lane]),
                .pair_bin    (pair_bin[10*lane+9:10*lane]),
                .clear_en    (clear_en),
                .clear_addr  (clear_addr),
                .eng_own     (eng_own),
                .eng_a_men   (hist_a_men[lane]),
                .eng_a_wen   (hist_a_wen[lane]),
                .eng_a_ren   (hist_a_ren[lane]),
                .eng_a_addr  (hist_a_addr[9*lane+8:9*lane]),
                .eng_a_din   (hist_a_din[32*lane+31:32*lane]),
                .eng_b_men   (hist_b_men[lane]),
                .eng_b_wen   (hist_b_wen[lane]),
                .eng_b_ren   (hist_b_ren[lane]),
                .eng_b_addr  (hist_b_addr[9*lane+8:9*lane]),
                .eng_b_din   (hist_b_din[32*lane+31:32*lane]),
                .a_rdata     (hist_a_rdata[32*lane+31:32*lane]),
                .b_rdata     (hist_b_rdata[32*lane+31:32*lane]),
                .bist_sel    (bist_sel_hist_q),
                .bist_a_men  (bist_hist_q[0]),
                .bist_a_wen  (bist_hist_q[1]),
                .bist_a_ren  (bist_hist_q[2]),
                .bist_a_addr (bist_hist_q[11:3]),
                .bist_a_din  (bist_hist_q[55:24]),
                .bist_b_men  (bist_hist_q[12]),
                .bist_b_wen  (bist_hist_q[13]),
                .bist_b_ren  (bist_hist_q[14]),
                .bist_b_addr (bist_hist_q[23:15]),
                .bist_b_din  (bist_hist_q[55:24]),
                .bist_cmp_a  (bist_hist_q[88]),
                .bist_cmp_b  (bist_hist_q[89]),
                .bist_expect (bist_hist_q[87:56]),
                .bist_clear  (bist_hist_q[90]),
                .bist_fail   (hist_fail[lane])
            );
        end
    endgenerate

    // TABLE BROADCAST

    // A common stage beside the engine, then one stage at the west mouth of each pair-row.
    reg        tbl_common_wen_q;
    reg [8:0]  tbl_common_addr_q;
    reg [31:0] tbl_common_din_q;
    reg        tbl_north_wen_q;
    reg [8:0]  tbl_north_addr_q;
    reg [31:0] tbl_north_din_q;
    reg        tbl_south_wen_q;
    reg [8:0]  tbl_south_addr_q;
    reg [31:0] tbl_south_din_q;

    always @(posedge clk_engine or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_common_wen_q <= 1'b0;
        end else begin
            tbl_common_wen_q <= tbl_wen;
        end
    end

    always @(posedge clk_engine or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_common_addr_q <= 9'd0;
            tbl_common_din_q  <= 32'd0;
        end else if (tbl_wen) begin
            tbl_common_addr_q <= tbl_addr;
            tbl_common_din_q  <= tbl_din;
        end
    end

    always @(posedge clk_table_north or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_north_wen_q <= 1'b0;
        end else begin
            tbl_north_wen_q <= tbl_common_wen_q;
        end
    end

    always @(posedge clk_table_north or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_north_addr_q <= 9'd0;
            tbl_north_din_q  <= 32'd0;
        end else if (tbl_common_wen_q) begin
            tbl_north_addr_q <= tbl_common_addr_q;
            tbl_north_din_q  <= tbl_common_din_q;
        end
    end

    always @(posedge clk_table_south or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_south_wen_q <= 1'b0;
        end else begin
            tbl_south_wen_q <= tbl_common_wen_q;
        end
    end

    always @(posedge clk_table_south or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tbl_south_addr_q <= 9'd0;
            tbl_south_din_q  <= 32'd0;
        end else if (tbl_common_wen_q) begin
            tbl_south_addr_q <= tbl_common_addr_q;
            tbl_south_din_q  <= tbl_common_din_q;
        end
    end

    // COST LANES

    // Lanes 0 to 7 sit in the north channel and lanes 8 to 15 in the south channel.
    wire [191:0] cost_all;
    wire [15:0]  table_fail;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : u_cost
            localparam NORTH = (lane < 8);
            localparam SEAT  = lane % 8;

            wire [77:0] bist_row;         // {clear, cmp, expect, din, addr, ren, wen, men}

            assign bist_row = NORTH ? bist_north_q : bist_south_q;

            cost_lane u_lane (
                .clk         (NORTH ? clk_table_north : clk_table_south),
                .rst_n       (core_rst_n),
                .slot_valid  (NORTH ? north_valid : south_valid),
                .left_bin    (NORTH ? north_left : south_left),
                .candidate   (NORTH ? north_cand[6*SEAT+5:6*SEAT] : south_cand[6*SEAT+5:6*SEAT]),
                .tbl_wen     (NORTH ? tbl_north_wen_q : tbl_south_wen_q),
                .tbl_addr    (NORTH ? tbl_north_addr_q : tbl_south_addr_q),
                .tbl_din     (NORTH ? tbl_north_din_q : tbl_south_din_q),
                .cost        (cost_all[12*lane+11:12*lane]),
                .bist_sel    (NORTH ? bist_sel_north_q : bist_sel_south_q),
                .bist_men    (bist_row[0]),
                .bist_wen    (bist_row[1]),
                .bist_ren    (bist_row[2]),
                .bist_addr   (bist_row[11:3]),
                .bist_din    (bist_row[43:12]),
                .bist_cmp    (bist_row[76]),
                .bist_expect (bist_row[75:44]),
                .bist_clear  (bist_row[77]),
                .bist_fail   (table_fail[lane])
            );
        end
    endgenerate

    assign macro_fail = {table_fail, hist_fail};

    // COST OUTPUT

    cost_out u_cost_out (
        .clk        (clk_cost_out),
        .rst_n      (core_rst_n),
        .side_valid (side_valid),
        .side_start (side_start),
        .side_beat  (side_beat),
        .side_first (side_first),
        .side_last  (side_last),
        .north_cost (cost_all[95:0]),
        .south_cost (cost_all[191:96]),
        .cost_ready (cost_ready),
        .cost_valid (cost_valid),
        .cost_data  (cost_data),
        .cost_start (cost_start),
        .cost_beat  (cost_beat),
        .cost_first (cost_first),
        .cost_last  (cost_last),
        .credit     (credit)
    );

    // SCAN

    // The chains are stitched after placement, so the RTL leaves scan_in open.
    assign scan_out = 8'd0;

endmodule
