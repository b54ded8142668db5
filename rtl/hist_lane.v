// Histogram lane that adds one pair a cycle to its own joint histogram copy.
module hist_lane (
    input         clk,
    input         rst_n,

    input         pair_valid,
    input  [9:0]  pair_bin,           // {left bin, right bin}

    input         clear_en,
    input  [7:0]  clear_addr,

    input         eng_own,
    input         eng_a_men,
    input         eng_a_wen,
    input         eng_a_ren,
    input  [8:0]  eng_a_addr,
    input  [31:0] eng_a_din,
    input         eng_b_men,
    input         eng_b_wen,
    input         eng_b_ren,
    input  [8:0]  eng_b_addr,
    input  [31:0] eng_b_din,
    output [31:0] a_rdata,
    output [31:0] b_rdata,

    input         bist_sel,
    input         bist_a_men,
    input         bist_a_wen,
    input         bist_a_ren,
    input  [8:0]  bist_a_addr,
    input  [31:0] bist_a_din,
    input         bist_b_men,
    input         bist_b_wen,
    input         bist_b_ren,
    input  [8:0]  bist_b_addr,
    input  [31:0] bist_b_din,
    input         bist_cmp_a,
    input         bist_cmp_b,
    input  [31:0] bist_expect,
    input         bist_clear,
    output        bist_fail
);

    // PAIR INPUT REGISTER

    reg       pair_valid_q;
    reg [9:0] pair_bin_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid_q <= 1'b0;
            pair_bin_q   <= 10'd0;
        end else begin
            pair_valid_q <= pair_valid;
            pair_bin_q   <= pair_bin;
        end
    end

    // WORD PIPELINE

    reg       fetch_valid_q;          // read data on the macro pins
    reg [8:0] fetch_word_q;
    reg       fetch_half_q;
    reg       update_valid_q;         // increment
    reg [8:0] update_word_q;
    reg       update_half_q;
    reg       write_valid_q;          // write on port B
    reg [8:0] write_word_q;
    reg       written_valid_q;        // written at the edge of the read
    reg [8:0] written_word_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_valid_q   <= 1'b0;
            fetch_word_q    <= 9'd0;
            fetch_half_q    <= 1'b0;
            update_valid_q  <= 1'b0;
            update_word_q   <= 9'd0;
            update_half_q   <= 1'b0;
            write_valid_q   <= 1'b0;
            write_word_q    <= 9'd0;
            written_valid_q <= 1'b0;
            written_word_q  <= 9'd0;
        end else begin
            fetch_valid_q   <= pair_valid_q;
            fetch_word_q    <= pair_bin_q[9:1];
            fetch_half_q    <= pair_bin_q[0];
            update_valid_q  <= fetch_valid_q;
            update_word_q   <= fetch_word_q;
            update_half_q   <= fetch_half_q;
            write_valid_q   <= update_valid_q;
            write_word_q    <= update_word_q;
            written_valid_q <= write_valid_q;
            written_word_q  <= write_word_q;
        end
    end

    // FORWARDING SELECTION

    // A read misses the writes of the three pairs ahead of it, the oldest of which
    // lands at the same edge as the read and leaves its data undefined. The word
    // compares and the choice between the second and third of these writes are made
    // while the read is in flight, so that the loop below holds a 3:1 mux only.
    wire        match_newer;
    wire        match_second;
    wire        match_third;
    reg  [31:0] wr_q;
    reg  [31:0] written_data_q;
    reg         newer_hit_q;
    reg         older_hit_q;
    reg  [31:0] older_q;

    assign match_newer  = update_valid_q  & (fetch_word_q == update_word_q);
    assign match_second = write_valid_q   & (fetch_word_q == write_word_q);
    assign match_third  = written_valid_q & (fetch_word_q == written_word_q);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_hit_q <= 1'b0;
            older_hit_q <= 1'b0;
            older_q     <= 32'd0;
        end else begin
            newer_hit_q <= match_newer;
            older_hit_q <= match_second | match_third;
            older_q     <= match_second ? wr_q : written_data_q;
        end
    end

    // READ-MODIFY-WRITE LOOP

    wire [31:0] read_word;
    wire [31:0] base_word;
    wire [15:0] count;
    wire [15:0] count_next;
    wire [31:0] updated_word;

    assign base_word    = newer_hit_q ? wr_q : (older_hit_q ? older_q : read_word);
    assign count        = update_half_q ? base_word[31:16] : base_word[15:0];
    assign count_next   = (&count) ? count : count + 16'd1;
    assign updated_word = update_half_q ? {count_next, base_word[15:0]} : {base_word[31:16], count_next};

    // wr_q must drive B_DIN with no register between, or a fourth unseen write appears.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_q           <= 32'd0;
            written_data_q <= 32'd0;
        end else begin
            wr_q           <= updated_word;
            written_data_q <= wr_q;
        end
    end

    // PORT SELECTION

    wire        port_a_men;
    wire        port_a_wen;
    wire        port_a_ren;
    wire [8:0]  port_a_addr;
    wire [31:0] port_a_din;
    wire        port_b_men;
    wire        port_b_wen;
    wire        port_b_ren;
    wire [8:0]  port_b_addr;
    wire [31:0] port_b_din;

    assign port_a_men  = eng_own ? eng_a_men  : (clear_en | pair_valid_q);
    assign port_a_wen  = eng_own ? eng_a_wen  : clear_en;
    assign port_a_ren  = eng_own ? eng_a_ren  : (~clear_en & pair_valid_q);
    assign port_a_addr = eng_own ? eng_a_addr : (clear_en ? {1'b0, clear_addr} : pair_bin_q[9:1]);
    assign port_a_din  = eng_own ? eng_a_din  : 32'd0;

    assign port_b_men  = eng_own ? eng_b_men  : (clear_en | write_valid_q);
    assign port_b_wen  = eng_own ? eng_b_wen  : (clear_en | write_valid_q);
    assign port_b_ren  = eng_own ? eng_b_ren  : 1'b0;
    assign port_b_addr = eng_own ? eng_b_addr : (clear_en ? {1'b1, clear_addr} : write_word_q);
    assign port_b_din  = eng_own ? eng_b_din  : (clear_en ? 32'd0 : wr_q);

    // MEMORY

    sram_2p_512x32 u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .a_men       (port_a_men),
        .a_wen       (port_a_wen),
        .a_ren       (port_a_ren),
        .a_addr      (port_a_addr),
        .a_din       (port_a_din),
        .a_rdata     (read_word),
        .b_men       (port_b_men),
        .b_wen       (port_b_wen),
        .b_ren       (port_b_ren),
        .b_addr      (port_b_addr),
        .b_din       (port_b_din),
        .b_rdata     (b_rdata),
        .bist_sel    (bist_sel),
        .bist_a_men  (bist_a_men),
        .bist_a_wen  (bist_a_wen),
        .bist_a_ren  (bist_a_ren),
        .bist_a_addr (bist_a_addr),
        .bist_a_din  (bist_a_din),
        .bist_b_men  (bist_b_men),
        .bist_b_wen  (bist_b_wen),
        .bist_b_ren  (bist_b_ren),
        .bist_b_addr (bist_b_addr),
        .bist_b_din  (bist_b_din),
        .bist_cmp_a  (bist_cmp_a),
        .bist_cmp_b  (bist_cmp_b),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    assign a_rdata = read_word;

endmodule
