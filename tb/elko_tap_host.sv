`timescale 1ns/1ps

module elko_tap_host (
    input  logic jtag_tck,
    input  logic jtag_trst_n,
    output logic jtag_tms,
    output logic jtag_tdi,
    input  logic jtag_tdo
);

    typedef enum logic [3:0] {
        RESET, IDLE, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
        SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
    } tap_state_t;

    tap_state_t  state = RESET;
    bit          reset_seen = 1'b0;
    bit          shift_dr = 1'b0;
    int          updates = 0;             // entries into Update-DR
    realtime     update_time;
    int unsigned random_state = 32'h5eed_0002;
    int          errors = 0;

    initial begin
        jtag_tms = 1'b1;
        jtag_tdi = 1'b0;
    end

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return limit <= 0 ? 0 : int'(random_state % limit);
    endfunction

    function automatic void fail(string message);
        errors++;
        $error("tap: %s", message);
    endfunction

    function automatic tap_state_t next_state(tap_state_t current, logic tms);
        case (current)
            RESET:      return tms ? RESET : IDLE;
            IDLE:       return tms ? SELECT_DR : IDLE;
            SELECT_DR:  return tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:   return tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:   return tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:   return tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:   return tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:  return tms ? SELECT_DR : IDLE;
            SELECT_IR:  return tms ? RESET : CAPTURE_IR;
            CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:   return tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:   return tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:   return tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:   return tms ? UPDATE_IR : SHIFT_IR;
            default:    return tms ? SELECT_DR : IDLE;
        endcase
    endfunction

    // CONTROLLER STATE AND TDO
    always @(negedge jtag_trst_n) begin
        reset_seen = 1'b1;
        state = RESET;
        shift_dr = 1'b0;
    end

    always @(posedge jtag_tck) begin
        if (jtag_trst_n !== 1'b1) begin
            state = RESET;
        end else begin
            if (reset_seen && $isunknown(jtag_tdo))
                fail("jtag_tdo is unknown");
            else if (reset_seen && state != SHIFT_DR && state != SHIFT_IR && jtag_tdo !== 1'b0)
                fail($sformatf("jtag_tdo is 1 in %s", state.name()));
            state = next_state(state, jtag_tms);
            shift_dr = state == SHIFT_DR;
            if (state == UPDATE_DR) begin
                updates++;
                update_time = $realtime;
            end
        end
    end

    always @(jtag_tdo) begin
        if (reset_seen && jtag_trst_n === 1'b1 && jtag_tck !== 1'b0)
            fail("jtag_tdo changed while TCK was high");
    end

    // DRIVERS
    // TMS and TDI change on the falling edge; TDO is read on the rising edge.
    task automatic step(input logic tms, output bit ok);
        @(negedge jtag_tck);
        ok = jtag_trst_n === 1'b1;
        jtag_tdi = 1'b0;
        if (ok)
            jtag_tms = tms;
    endtask

    task automatic go_idle();
        bit ok;
        repeat (5) step(1'b1, ok);
        step(1'b0, ok);
        @(posedge jtag_tck);
    endtask

    task automatic shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                         inout bit ok);
        data_out = 64'h0;
        for (int i = 0; i < length && ok; i++) begin
            @(negedge jtag_tck);
            ok = jtag_trst_n === 1'b1;
            if (!ok)
                break;
            jtag_tdi = data_in[i];
            jtag_tms = i == length - 1;
            @(posedge jtag_tck);
            data_out[i] = jtag_tdo;
            ok = jtag_trst_n === 1'b1;
        end
    endtask

    task automatic finish_scan(inout bit ok);
        if (ok)
            step(1'b1, ok);
        if (ok)
            step(1'b0, ok);
        if (ok)
            @(posedge jtag_tck);
    endtask

    // Both scans start and end in Run-Test/Idle. A TRST on the way gives ok = 0.
    task automatic scan_ir(input logic [3:0] instruction, output logic [3:0] captured, output bit ok);
        logic [63:0] data_out;
        step(1'b1, ok);
        if (ok && state != IDLE)
            fail($sformatf("IR scan starts in %s", state.name()));
        if (ok)
            step(1'b1, ok);
        if (ok)
            step(1'b0, ok);
        if (ok)
            step(1'b0, ok);
        shift(4, {60'd0, instruction}, data_out, ok);
        captured = data_out[3:0];
        finish_scan(ok);
    endtask

    task automatic scan_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out,
                           output bit ok);
        step(1'b1, ok);
        if (ok && state != IDLE)
            fail($sformatf("DR scan starts in %s", state.name()));
        if (ok)
            step(1'b0, ok);
        if (ok)
            step(1'b0, ok);
        shift(length, data_in, data_out, ok);
        finish_scan(ok);
    endtask

    // Random TMS and TDI, for a random start state.
    task automatic noise(input int cycles);
        for (int i = 0; i < cycles; i++) begin
            @(negedge jtag_tck);
            jtag_tms = random_below(4) == 0;
            jtag_tdi = random_below(2) == 1;
        end
    endtask

    task automatic hold_tms_high();
        jtag_tms = 1'b1;
    endtask

endmodule
