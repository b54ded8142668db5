// March C- sequencer that tests all 20 macros in parallel over the BIST bus.
module mbist_ctrl #(
    parameter BUS_STAGES = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    output wire        busy,
    output wire        done,
    output wire [19:0] fail,
    output wire        bist_sel,
    output wire        bist_a_men,
    output wire        bist_a_wen,
    output wire        bist_a_ren,
    output wire [8:0]  bist_a_addr,
    output wire [31:0] bist_a_din,
    output wire        bist_2p_a_men,
    output wire        bist_2p_a_wen,
    output wire        bist_b_men,
    output wire        bist_b_wen,
    output wire        bist_b_ren,
    output wire [8:0]  bist_b_addr,
    output wire [31:0] bist_b_din,
    output wire        bist_cmp_a,
    output wire        bist_cmp_b,
    output wire [31:0] bist_expect,
    output wire        bist_clear,
    input  wire [19:0] macro_fail
);

    localparam [1:0] PHASE_IDLE  = 2'd0;
    localparam [1:0] PHASE_SETUP = 2'd1;
    localparam [1:0] PHASE_MARCH = 2'd2;
    localparam [1:0] PHASE_DRAIN = 2'd3;

    // The setup lets the clock gates opened by busy start running before the
    // first operation. The drain covers the last compare on its way out and
    // the sticky bits on their way back, plus two cycles for a wrapper that
    // registers its mismatch before the sticky bit.
    localparam [7:0] SETUP_LAST = 8'd3;
    localparam integer DRAIN_COUNT = 2 * BUS_STAGES + 5;
    localparam [7:0] DRAIN_LAST = DRAIN_COUNT[7:0];

    localparam [8:0] ADDRESS_TOP = 9'd511;

    reg  [1:0]  phase_q;
    reg  [7:0]  wait_q;
    reg  [2:0]  element_q;      // March element 0 to 5
    reg  [8:0]  address_q;
    reg         second_q;       // write half of a read-write element
    reg         busy_q;
    reg         done_q;
    reg  [19:0] fail_q;
    reg         sel_q;
    reg         clear_q;
    reg         a_men_q;
    reg         a_wen_q;
    reg         a_ren_q;
    reg         a_2p_men_q;
    reg         a_2p_wen_q;
    reg         b_men_q;
    reg         b_wen_q;
    reg         b_ren_q;
    reg  [8:0]  op_address_q;
    reg         op_ones_q;
    reg  [1:0]  cmp_a_pipe_q;
    reg  [1:0]  cmp_b_pipe_q;
    reg  [2:0]  expect_pipe_q;

    wire        march;
    wire        paired;
    wire        read_op;
    wire        write_op;
    wire        port_b_read;
    wire        port_a_write;
    wire        read_ones;
    wire        write_ones;
    wire        descending;
    wire        next_descending;
    wire        step;
    wire        element_end;
    wire        march_end;
    wire        drain_end;

    // ELEMENT DECODE
    // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
    // 4 down(r1,w0), 5 up(r0). The two-port macros write through port A in
    // elements 1 and 4 and through port B in the others, so each port writes
    // both values in both address orders and the port A write path that the
    // clear uses is tested. They read on both ports in elements 2 and 5, so
    // port B reads both values too.
    assign march = (phase_q == PHASE_MARCH);
    assign paired = (element_q != 3'd0) && (element_q != 3'd5);
    assign read_op = march && ((element_q == 3'd5) || (paired && !second_q));
    assign write_op = march && ((element_q == 3'd0) || (paired && second_q));
    assign port_b_read = read_op && ((element_q == 3'd2) || (element_q == 3'd5));
    assign port_a_write = (element_q == 3'd1) || (element_q == 3'd4);
    assign read_ones = (element_q == 3'd2) || (element_q == 3'd4);
    assign write_ones = (element_q == 3'd1) || (element_q == 3'd3);
    assign descending = (element_q == 3'd3) || (element_q == 3'd4);
    assign next_descending = (element_q == 3'd2) || (element_q == 3'd3);
    assign step = !paired || second_q;
    assign element_end = step && (address_q == (descending ? 9'd0 : ADDRESS_TOP));
    assign march_end = march && element_end && (element_q == 3'd5);
    assign drain_end = (phase_q == PHASE_DRAIN) && (wait_q == DRAIN_LAST);

    // SEQUENCER
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= PHASE_IDLE;
            wait_q <= 8'd0;
            element_q <= 3'd0;
            address_q <= 9'd0;
            second_q <= 1'b0;
        end else begin
            case (phase_q)
                PHASE_IDLE:
                    if (start) begin
                        phase_q <= PHASE_SETUP;
                        wait_q <= 8'd0;
                    end
                PHASE_SETUP:
                    if (wait_q == SETUP_LAST) begin
                        phase_q <= PHASE_MARCH;
                        element_q <= 3'd0;
                        address_q <= 9'd0;
                        second_q <= 1'b0;
                    end else begin
                        wait_q <= wait_q + 8'd1;
                    end
                PHASE_MARCH: begin
                    if (paired)
                        second_q <= !second_q;
                    if (step && element_end) begin
                        element_q <= element_q + 3'd1;
                        address_q <= next_descending ? ADDRESS_TOP : 9'd0;
                    end else if (step && descending) begin
                        address_q <= address_q - 9'd1;
                    end else if (step) begin
                        address_q <= address_q + 9'd1;
                    end
                    if (march_end) begin
                        phase_q <= PHASE_DRAIN;
                        wait_q <= 8'd0;
                    end
                end
                PHASE_DRAIN:
                    if (drain_end)
                        phase_q <= PHASE_IDLE;
                    else
                        wait_q <= wait_q + 8'd1;
            endcase
        end
    end

    // RESULT
    // fail changes only on the edge where done rises and is kept through the
    // next run. A TAP capture in the cycles before its synchronized done has
    // fallen therefore still reads the previous run's result. A core reset sets
    // every fail bit, so that a capture made while the TAP still sees the old
    // done reads a failure rather than a pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
            fail_q <= 20'hfffff;
        end else if (phase_q == PHASE_IDLE && start) begin
            busy_q <= 1'b1;
            done_q <= 1'b0;
        end else if (drain_end) begin
            busy_q <= 1'b0;
            done_q <= 1'b1;
            fail_q <= macro_fail;
        end
    end

    // BIST BUS
    // Every bus signal goes through the same stages in the top, so only the
    // compare has to be lined up here. A read presented in cycle t is in the
    // wrapper's read-data register in cycle t + 2, so bist_cmp and
    // bist_expect follow the read enables by two cycles. The single-port
    // macros take the A set, which carries every write. The two-port macros
    // take bist_2p_a_men and bist_2p_a_wen on port A in place of the A set's
    // enables, so that each write goes to one of their ports only.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sel_q <= 1'b0;
            clear_q <= 1'b0;
            a_men_q <= 1'b0;
            a_wen_q <= 1'b0;
            a_ren_q <= 1'b0;
            a_2p_men_q <= 1'b0;
            a_2p_wen_q <= 1'b0;
            b_men_q <= 1'b0;
            b_wen_q <= 1'b0;
            b_ren_q <= 1'b0;
            op_address_q <= 9'd0;
            op_ones_q <= 1'b0;
            cmp_a_pipe_q <= 2'd0;
            cmp_b_pipe_q <= 2'd0;
            expect_pipe_q <= 3'd0;
        end else begin
            sel_q <= (phase_q == PHASE_SETUP) || march;
            clear_q <= (phase_q == PHASE_SETUP);
            a_men_q <= read_op || write_op;
            a_wen_q <= write_op;
            a_ren_q <= read_op;
            a_2p_men_q <= read_op || (write_op && port_a_write);
            a_2p_wen_q <= write_op && port_a_write;
            b_men_q <= (write_op && !port_a_write) || port_b_read;
            b_wen_q <= write_op && !port_a_write;
            b_ren_q <= port_b_read;
            op_address_q <= address_q;
            op_ones_q <= write_ones;
            cmp_a_pipe_q <= {cmp_a_pipe_q[0], a_ren_q};
            cmp_b_pipe_q <= {cmp_b_pipe_q[0], b_ren_q};
            expect_pipe_q <= {expect_pipe_q[1:0], read_ones};
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign fail = fail_q;
    assign bist_sel = sel_q;
    assign bist_clear = clear_q;
    assign bist_a_men = a_men_q;
    assign bist_a_wen = a_wen_q;
    assign bist_a_ren = a_ren_q;
    assign bist_a_addr = op_address_q;
    assign bist_a_din = {32{op_ones_q}};
    assign bist_2p_a_men = a_2p_men_q;
    assign bist_2p_a_wen = a_2p_wen_q;
    assign bist_b_men = b_men_q;
    assign bist_b_wen = b_wen_q;
    assign bist_b_ren = b_ren_q;
    assign bist_b_addr = op_address_q;
    assign bist_b_din = {32{op_ones_q}};
    assign bist_cmp_a = cmp_a_pipe_q[1];
    assign bist_cmp_b = cmp_b_pipe_q[1];
    assign bist_expect = {32{expect_pipe_q[2]}};

endmodule
