// Cost lane that looks up one candidate a cycle in its own copy of the cost table.
module cost_lane (
    input         clk,
    input         rst_n,

    input         slot_valid,
    input  [4:0]  left_bin,
    input  [5:0]  candidate,          // {valid, right bin}

    input         tbl_wen,
    input  [8:0]  tbl_addr,
    input  [31:0] tbl_din,

    output [11:0] cost,

    input         bist_sel,
    input         bist_men,
    input         bist_wen,
    input         bist_ren,
    input  [8:0]  bist_addr,
    input  [31:0] bist_din,
    input         bist_cmp,
    input  [31:0] bist_expect,
    input         bist_clear,
    output        bist_fail
);

    // MACRO INPUT REGISTERS

    // A candidate from before the line start reads nothing, because its cost is
    // forced to the maximum below.
    wire        lookup;
    wire        access;
    reg         access_q;
    reg         write_q;
    reg  [8:0]  addr_q;
    reg  [31:0] din_q;

    assign lookup = slot_valid & candidate[5];
    assign access = lookup | tbl_wen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_q <= 1'b0;
            write_q  <= 1'b0;
        end else begin
            access_q <= access;
            write_q  <= tbl_wen;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addr_q <= 9'd0;
        end else if (access) begin
            addr_q <= tbl_wen ? tbl_addr : {left_bin, candidate[4:1]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            din_q <= 32'd0;
        end else if (tbl_wen) begin
            din_q <= tbl_din;
        end
    end

    // LOOKUP PIPELINE

    reg issue_valid_q;                // address on the macro pins
    reg issue_hit_q;
    reg issue_half_q;
    reg read_valid_q;                 // read data on the macro pins
    reg read_hit_q;
    reg read_half_q;
    reg data_valid_q;                 // read data registered
    reg data_hit_q;
    reg data_half_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
            issue_hit_q   <= 1'b0;
            issue_half_q  <= 1'b0;
            read_valid_q  <= 1'b0;
            read_hit_q    <= 1'b0;
            read_half_q   <= 1'b0;
            data_valid_q  <= 1'b0;
            data_hit_q    <= 1'b0;
            data_half_q   <= 1'b0;
        end else begin
            issue_valid_q <= slot_valid;
            issue_hit_q   <= candidate[5];
            issue_half_q  <= candidate[0];
            read_valid_q  <= issue_valid_q;
            read_hit_q    <= issue_hit_q;
            read_half_q   <= issue_half_q;
            data_valid_q  <= read_valid_q;
            data_hit_q    <= read_hit_q;
            data_half_q   <= read_half_q;
        end
    end

    // MEMORY

    wire [31:0] read_word;

    sram_1p_512x32 u_ram (
        .clk         (clk),
        .rst_n       (rst_n),
        .men         (access_q),
        .wen         (write_q),
        .ren         (access_q & ~write_q),
        .addr        (addr_q),
        .din         (din_q),
        .rdata       (read_word),
        .bist_sel    (bist_sel),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_din    (bist_din),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail)
    );

    // COST REGISTER

    reg [11:0] cost_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_q <= 12'd0;
        end else if (data_valid_q) begin
            if (!data_hit_q) begin
                cost_q <= 12'hfff;
            end else if (data_half_q) begin
                cost_q <= read_word[27:16];
            end else begin
                cost_q <= read_word[11:0];
            end
        end
    end

    assign cost = cost_q;

endmodule
