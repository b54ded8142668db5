// IEEE 1149.1 test access port with IDCODE, BYPASS and memory BIST registers.
module jtag_tap (
    input  wire        jtag_tck,
    input  wire        jtag_trst_n,
    input  wire        jtag_tms,
    input  wire        jtag_tdi,
    output wire        jtag_tdo,
    output wire        bist_req,
    input  wire        bist_ack,
    input  wire        bist_done,
    input  wire [19:0] bist_fail
);

    localparam [3:0] EXIT2_DR         = 4'h0;
    localparam [3:0] EXIT1_DR         = 4'h1;
    localparam [3:0] SHIFT_DR         = 4'h2;
    localparam [3:0] PAUSE_DR         = 4'h3;
    localparam [3:0] SELECT_IR        = 4'h4;
    localparam [3:0] UPDATE_DR        = 4'h5;
    localparam [3:0] CAPTURE_DR       = 4'h6;
    localparam [3:0] SELECT_DR        = 4'h7;
    localparam [3:0] EXIT2_IR         = 4'h8;
    localparam [3:0] EXIT1_IR         = 4'h9;
    localparam [3:0] SHIFT_IR         = 4'hA;
    localparam [3:0] PAUSE_IR         = 4'hB;
    localparam [3:0] RUN_TEST_IDLE    = 4'hC;
    localparam [3:0] UPDATE_IR        = 4'hD;
    localparam [3:0] CAPTURE_IR       = 4'hE;
    localparam [3:0] TEST_LOGIC_RESET = 4'hF;

    localparam [3:0] INSTR_IDCODE       = 4'b0001;
    localparam [3:0] INSTR_MBIST_CTRL   = 4'b1000;
    localparam [3:0] INSTR_MBIST_STATUS = 4'b1001;
    localparam [3:0] IR_CAPTURE         = 4'b0101;

    localparam [31:0] IDCODE_VALUE = 32'h1E1C0001;

    reg  [3:0]  state_q;
    reg  [3:0]  next_state;
    reg  [3:0]  ir_shift_q;
    reg  [3:0]  ir_q;
    reg         bypass_q;
    reg  [31:0] idcode_q;
    reg         ctrl_q;         // MBIST_CTRL data register
    reg  [21:0] status_q;       // MBIST_STATUS data register
    reg         request_q;      // BIST request held until acknowledged
    reg         bist_req_q;
    reg         tdo_q;
    reg         tdo_next;

    wire        ack_sync;
    wire        done_sync;
    wire        select_idcode;
    wire        select_ctrl;
    wire        select_status;
    wire        select_bypass;
    wire        capture_dr;
    wire        shift_dr;
    wire        update_dr;
    wire [21:0] status_capture;

    // CROSSINGS
    sync_bit u_ack_sync (
        .clk   (jtag_tck),
        .rst_n (jtag_trst_n),
        .d     (bist_ack),
        .q     (ack_sync)
    );

    sync_bit u_done_sync (
        .clk   (jtag_tck),
        .rst_n (jtag_trst_n),
        .d     (bist_done),
        .q     (done_sync)
    );

    // CONTROLLER
    always @(*) begin
        case (state_q)
            TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR: next_state = jtag_tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR: next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR: next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR: next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR: next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR: next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR: next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR: next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR: next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR: next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR: next_state = jtag_tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n)
            state_q <= TEST_LOGIC_RESET;
        else
            state_q <= next_state;
    end

    // INSTRUCTION REGISTER
    // Update-IR and Update-DR act on the rising edge that leaves the update
    // state instead of the falling edge inside it. This keeps every TAP flop
    // but TDO on the rising edge, and no capture can see the difference.
    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            ir_shift_q <= 4'd0;
            ir_q <= INSTR_IDCODE;
        end else begin
            if (state_q == CAPTURE_IR)
                ir_shift_q <= IR_CAPTURE;
            else if (state_q == SHIFT_IR)
                ir_shift_q <= {jtag_tdi, ir_shift_q[3:1]};
            if (state_q == TEST_LOGIC_RESET)
                ir_q <= INSTR_IDCODE;
            else if (state_q == UPDATE_IR)
                ir_q <= ir_shift_q;
        end
    end

    assign select_idcode = (ir_q == INSTR_IDCODE);
    assign select_ctrl = (ir_q == INSTR_MBIST_CTRL);
    assign select_status = (ir_q == INSTR_MBIST_STATUS);
    assign select_bypass = !select_idcode && !select_ctrl && !select_status;

    assign capture_dr = (state_q == CAPTURE_DR);
    assign shift_dr = (state_q == SHIFT_DR);
    assign update_dr = (state_q == UPDATE_DR);

    // DATA REGISTERS
    // The core holds bist_fail stable while bist_done is high, so the raw
    // bus may be captured once the synchronized done is seen.
    assign status_capture = done_sync ? {bist_fail, ~|bist_fail, 1'b1} : 22'd0;

    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            bypass_q <= 1'b0;
            idcode_q <= 32'd0;
            ctrl_q <= 1'b0;
            status_q <= 22'd0;
        end else begin
            if (capture_dr && select_bypass)
                bypass_q <= 1'b0;
            else if (shift_dr && select_bypass)
                bypass_q <= jtag_tdi;
            if (capture_dr && select_idcode)
                idcode_q <= IDCODE_VALUE;
            else if (shift_dr && select_idcode)
                idcode_q <= {jtag_tdi, idcode_q[31:1]};
            if (capture_dr && select_ctrl)
                ctrl_q <= request_q;
            else if (shift_dr && select_ctrl)
                ctrl_q <= jtag_tdi;
            if (capture_dr && select_status)
                status_q <= status_capture;
            else if (shift_dr && select_status)
                status_q <= {jtag_tdi, status_q[21:1]};
        end
    end

    // BIST REQUEST
    // A request made while the previous acknowledge is still high waits in
    // request_q until that acknowledge falls, as in a four-phase handshake.
    always @(posedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n) begin
            request_q <= 1'b0;
            bist_req_q <= 1'b0;
        end else if (bist_req_q && ack_sync) begin
            request_q <= 1'b0;
            bist_req_q <= 1'b0;
        end else if (request_q && !ack_sync) begin
            bist_req_q <= 1'b1;
        end else if (update_dr && select_ctrl && ctrl_q) begin
            request_q <= 1'b1;
        end
    end

    // TEST DATA OUTPUT
    always @(*) begin
        tdo_next = 1'b0;
        if (state_q == SHIFT_IR)
            tdo_next = ir_shift_q[0];
        else if (shift_dr && select_idcode)
            tdo_next = idcode_q[0];
        else if (shift_dr && select_ctrl)
            tdo_next = ctrl_q;
        else if (shift_dr && select_status)
            tdo_next = status_q[0];
        else if (shift_dr)
            tdo_next = bypass_q;
    end

    always @(negedge jtag_tck or negedge jtag_trst_n) begin
        if (!jtag_trst_n)
            tdo_q <= 1'b0;
        else
            tdo_q <= tdo_next;
    end

    assign jtag_tdo = tdo_q;
    assign bist_req = bist_req_q;

endmodule
