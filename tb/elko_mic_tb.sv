`timescale 1ns/1ps

module elko_mic_tb;

    // REGISTERS AND CODES
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_OFFSET = 8'h02;
    localparam logic [7:0] REG_SHIFT = 8'h03;
    localparam logic [7:0] REG_STATUS = 8'h04;
    localparam logic [7:0] REG_COLUMNS = 8'h05;
    localparam logic [7:0] REG_REBUILD_CYCLES = 8'h06;

    localparam int PASS_BUSY = 0;
    localparam int REBUILD = 1;
    localparam int CLEAR = 2;
    localparam int TABLE_VALID = 3;
    localparam int REFUSED = 4;
    localparam int ABORTED = 5;
    localparam int BIST_BUSY = 6;
    localparam int REQ = 7;
    localparam logic [15:0] BUSY_BITS = 16'h00c7;   // PASS_BUSY, REBUILD, CLEAR, BIST_BUSY, REQ

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_BYPASS = 4'b1111;
    localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE = 32'h1e1c_0001;
    localparam logic [15:0] RING_ID = 16'he1c0;

    localparam real RING_PERIOD = 50.0;
    localparam real TCK_PERIOD = 100.0;
    localparam real TRST_LENGTH = 100.0;

    localparam int BEAT_WORDS = 72000;
    localparam int COST_WORDS = 32768;
    localparam int PASS_WORDS = 8 * 64;

    // CLOCKS
    // The three clocks are asynchronous, so each starts at its own odd phase.
    real  clk_period = 7.692;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic jtag_tck = 1'b0;
    bit   tck_running = 1'b1;

    initial begin
        void'($value$plusargs("period_ns=%f", clk_period));
        #1.3;
        forever #(clk_period / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        #11.3;
        forever begin
            #(TCK_PERIOD / 2.0);
            if (tck_running || jtag_tck)
                jtag_tck = ~jtag_tck;
        end
    end

    // DEVICE UNDER TEST
    logic         rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         jtag_trst_n = 1'b1;
    logic         pix_valid = 1'b0;
    wire          pix_ready;
    logic [127:0] pix_data = '0;
    logic         pix_first = 1'b0;
    logic         pix_last = 1'b0;
    wire          cost_valid;
    logic         cost_ready = 1'b1;
    wire  [191:0] cost_data;
    wire  [7:0]   cost_start;
    wire  [1:0]   cost_beat;
    wire          cost_first;
    wire          cost_last;
    wire          ring_in_valid;
    wire  [7:0]   ring_in_data;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    wire          jtag_tms;
    wire          jtag_tdi;
    wire          jtag_tdo;
    logic         scan_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 8'h00;
    wire  [7:0]   scan_out;

    elko_mic dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .pix_valid      (pix_valid),
        .pix_ready      (pix_ready),
        .pix_data       (pix_data),
        .pix_first      (pix_first),
        .pix_last       (pix_last),
        .cost_valid     (cost_valid),
        .cost_ready     (cost_ready),
        .cost_data      (cost_data),
        .cost_start     (cost_start),
        .cost_beat      (cost_beat),
        .cost_first     (cost_first),
        .cost_last      (cost_last),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .jtag_tck       (jtag_tck),
        .jtag_trst_n    (jtag_trst_n),
        .jtag_tms       (jtag_tms),
        .jtag_tdi       (jtag_tdi),
        .jtag_tdo       (jtag_tdo),
        .scan_mode      (scan_mode),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    elko_ring_host ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    elko_tap_host tap (
        .jtag_tck       (jtag_tck),
        .jtag_trst_n    (jtag_trst_n),
        .jtag_tms       (jtag_tms),
        .jtag_tdi       (jtag_tdi),
        .jtag_tdo       (jtag_tdo)
    );

    // CHECKING AND RANDOM NUMBERS
    int          errors = 0;
    string       test_name = "workload";
    int unsigned random_state = 32'h2545_f491;

    function automatic void fail(string message);
        errors++;
        $error("%s", message);
    endfunction

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return limit <= 0 ? 0 : int'(random_state % limit);
    endfunction

    // VECTORS FROM THE MODEL
    logic [129:0] beat_mem [0:BEAT_WORDS-1];   // {last, first, data}
    logic [203:0] cost_mem [0:COST_WORDS-1];   // {last, first, beat, start, costs}
    logic [31:0]  pass_mem [0:PASS_WORDS-1];   // mode, accumulate, offset, shift, beat and cost ranges
    int           pass_total = 0;
    string        scenario = "";

    task automatic load_scenario(input string name);
        string folder;

        folder = {"tests/cases/", name, "/"};
        for (int i = 0; i < PASS_WORDS; i++)
            pass_mem[i] = '1;
        $readmemh({folder, "passes.hex"}, pass_mem);
        $readmemh({folder, "beats.hex"}, beat_mem);
        $readmemh({folder, "costs.hex"}, cost_mem);
        pass_total = 0;
        while (pass_total * 8 < PASS_WORDS && pass_mem[pass_total * 8] !== '1)
            pass_total++;
        if (pass_total == 0)
            fail($sformatf("no passes in %s", folder));
        scenario = name;
        $display("[%0t] scenario %s, %0d passes", $realtime, name, pass_total);
    endtask

    function automatic int pass_word(int index, int field);
        return int'(pass_mem[8 * index + field]);
    endfunction

    // CORE CYCLES AND PIXEL ACCEPTANCE
    // Outputs are sampled on the falling edge and inputs change there, so a transfer
    // is decided half a cycle before the rising edge that takes it.
    longint  cycle = 0;
    logic    ready_seen = 1'b0;
    bit      core_reset_seen = 1'b0;
    bit      ready_check = 1'b1;
    bit      ready_allowed = 1'b0;      // a pass was requested and its last beat not taken
    bit      ready_must_fall = 1'b0;
    bit      ready_rose = 1'b0;
    int      beats_taken = 0;
    longint  first_take_cycle = 0;
    realtime first_take_time = 0;
    longint  last_take_cycle = 0;
    longint  pix_last_cycle = 0;
    realtime pix_last_time = 0;

    always @(posedge clk) begin
        cycle++;
        if (rst_n === 1'b1 && pix_valid === 1'b1 && ready_seen === 1'b1) begin
            if (beats_taken == 0) begin
                first_take_cycle = cycle;
                first_take_time = $realtime;
            end
            beats_taken++;
            last_take_cycle = cycle;
            if (pix_last) begin
                pix_last_cycle = cycle;
                pix_last_time = $realtime;
                ready_must_fall = 1'b1;
                ready_allowed = 1'b0;
            end
        end
    end

    always @(negedge clk) begin
        ready_seen = pix_ready;
        if (rst_n !== 1'b1) begin
            core_reset_seen = 1'b1;
            if (pix_ready !== 1'b0)
                fail($sformatf("pix_ready is %b during core reset", pix_ready));
            if (cost_valid !== 1'b0)
                fail($sformatf("cost_valid is %b during core reset", cost_valid));
        end else if (core_reset_seen) begin
            if ($isunknown({pix_ready, cost_valid}))
                fail($sformatf("pix_ready %b, cost_valid %b after reset", pix_ready, cost_valid));
            if (ready_must_fall) begin
                if (pix_ready !== 1'b0)
                    fail("pix_ready is still 1 in the cycle after the pix_last beat was taken");
            end else if (ready_check && pix_ready === 1'b1 && !ready_allowed) begin
                fail("pix_ready is 1 with no pass requested");
            end
            ready_must_fall = 1'b0;
            if (pix_ready === 1'b1)
                ready_rose = 1'b1;
        end
    end

    // PIXEL SOURCE
    int gap_percent = 0;                // chance of an idle cycle before each beat
    bit stream_abort = 1'b0;

    // Beats are offered from first on and held until taken. A deadline (in ns) withdraws
    // a beat that no pass has taken by then.
    task automatic stream(input int first, input int count, input realtime deadline = 0);
        int n;
        bit offered;

        n = 0;
        offered = 1'b0;
        stream_abort = 1'b0;
        while (n < count) begin
            @(negedge clk);
            if (stream_abort || (deadline > 0 && $realtime > deadline && pix_ready !== 1'b1))
                break;
            if (!offered) begin
                if (gap_percent > 0 && random_below(100) < gap_percent) begin
                    pix_valid = 1'b0;
                    continue;
                end
                {pix_last, pix_first, pix_data} = beat_mem[first + n];
                pix_valid = 1'b1;
                offered = 1'b1;
            end
            if (pix_ready === 1'b1) begin
                n++;
                offered = 1'b0;
            end
        end
        if (n == count)
            @(negedge clk);
        pix_valid = 1'b0;
        pix_first = 1'b0;
        pix_last = 1'b0;
    endtask

    // COST SINK
    typedef enum {READY_HIGH, READY_RANDOM, READY_LOW} ready_mode_t;

    ready_mode_t  ready_mode = READY_HIGH;
    int           ready_percent = 50;
    bit           cost_ignore = 1'b0;
    int           cost_next = 0;          // expected beats are cost_mem[cost_next .. cost_end-1]
    int           cost_end = 0;
    longint       cost_cycle [0:COST_WORDS-1];
    realtime      cost_time [0:COST_WORDS-1];
    bit           cost_held = 1'b0;
    logic [203:0] cost_held_beat;

    always @(negedge clk) begin
        logic [203:0] seen;

        case (ready_mode)
            READY_HIGH: cost_ready = 1'b1;
            READY_LOW: cost_ready = 1'b0;
            default: cost_ready = random_below(100) < ready_percent;
        endcase
        seen = {cost_last, cost_first, cost_beat, cost_start, cost_data};
        if (rst_n !== 1'b1 || !core_reset_seen) begin
            cost_held = 1'b0;
        end else begin
            if (cost_held && (cost_valid !== 1'b1 || seen !== cost_held_beat))
                fail("a cost beat changed or left before cost_ready");
            cost_held = cost_valid === 1'b1 && !cost_ready;
            cost_held_beat = seen;
            if (cost_valid === 1'b1 && cost_ready)
                take_cost(seen);
        end
    end

    function automatic void take_cost(logic [203:0] seen);
        logic [203:0] expected;
        string        lanes;

        if (cost_ignore)
            return;
        if (cost_next >= cost_end) begin
            fail($sformatf("unexpected cost beat (start %0d, beat %0d)", cost_start, cost_beat));
            return;
        end
        expected = cost_mem[cost_next];
        if (seen !== expected) begin
            lanes = "";
            for (int j = 0; j < 16; j++)
                if (seen[12*j +: 12] !== expected[12*j +: 12])
                    lanes = {lanes, $sformatf(" lane %0d %h/%h", j, seen[12*j +: 12], expected[12*j +: 12])};
            fail($sformatf("cost beat %0d of %s: last %b/%b first %b/%b beat %0d/%0d start %0d/%0d (seen/expected)%s",
                           cost_next, scenario, seen[203], expected[203], seen[202], expected[202],
                           seen[201:200], expected[201:200], seen[199:192], expected[199:192], lanes));
        end
        cost_cycle[cost_next] = cycle + 1;
        cost_time[cost_next] = $realtime + clk_period / 2.0;
        cost_next++;
    endfunction

    function automatic void expect_costs(int first, int count);
        if (cost_next == cost_end) begin
            cost_next = first;
            cost_end = first + count;
        end else if (first == cost_end) begin
            cost_end = first + count;
        end else begin
            fail("cost beats expected out of order");
        end
    endfunction

    task automatic wait_costs(input string what);
        for (int n = 0; cost_next < cost_end; n++) begin
            @(negedge clk);
            if (n > 200000) begin
                fail($sformatf("%s: %0d cost beats missing", what, cost_end - cost_next));
                cost_next = cost_end;
            end
        end
    endtask

    // CORE RESET
    // A core reset loses the pass, its cost beats and the pass count.
    int pass_count = 0;                  // PASS_COUNT that STATUS should show

    always @(negedge rst_n) begin
        stream_abort = 1'b1;
        ready_allowed = 1'b0;
        ready_must_fall = 1'b0;
        cost_next = cost_end;
        pass_count = 0;
        #0.001;
        if (pix_ready !== 1'b0 || cost_valid !== 1'b0)
            fail($sformatf("core reset asserted but pix_ready %b, cost_valid %b", pix_ready, cost_valid));
    end

    // PORT PROTOCOL
    property cost_stable;
        @(posedge clk) disable iff (rst_n !== 1'b1 || !core_reset_seen)
        cost_valid && !cost_ready |=> cost_valid && $stable({cost_data, cost_start, cost_beat, cost_first, cost_last});
    endproperty

    property quiet_in_reset;
        @(posedge clk) rst_n === 1'b0 |-> pix_ready === 1'b0 && cost_valid === 1'b0;
    endproperty

    property ring_quiet_in_reset;
        @(posedge ring_clk) ring_rst_n === 1'b0 |-> ring_out_valid === 1'b0;
    endproperty

    assert property (cost_stable) else fail("cost_valid or cost data changed while cost_ready was low");
    assert property (quiet_in_reset) else fail("pix_ready or cost_valid high in core reset");
    assert property (ring_quiet_in_reset) else fail("ring_out_valid high in ring reset");

    // RING ACCESS
    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
        bit ok;
        ring.write(address, value, ok);
        if (!ok)
            fail($sformatf("ring write to %h was lost", address));
    endtask

    task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
        bit ok;
        ring.read(address, value, ok);
        if (!ok)
            fail($sformatf("ring read of %h was lost", address));
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        ring_read(address, value);
        if (value !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    endtask

    // Reads STATUS until the masked bits match or the time runs out.
    task automatic wait_status(input logic [15:0] mask, input logic [15:0] match, input real limit_ns,
                               input string what, output logic [15:0] value);
        realtime give_up;

        give_up = $realtime + limit_ns;
        forever begin
            ring_read(REG_STATUS, value);
            if ((value & mask) === (match & mask))
                return;
            if ($realtime > give_up) begin
                fail($sformatf("%s: STATUS is %h after %0.0f ns", what, value, limit_ns));
                return;
            end
        end
    endtask

    // TAP ACCESS
    task automatic tap_ir(input logic [3:0] instruction);
        logic [3:0] captured;
        bit         ok;

        tap.scan_ir(instruction, captured, ok);
        if (!ok)
            fail("IR scan cut short");
        else if (captured !== 4'b0101)
            fail($sformatf("Capture-IR gave %b, expected 0101", captured));
    endtask

    task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
        bit ok;
        tap.scan_dr(length, data_in, data_out, ok);
        if (!ok)
            fail("DR scan cut short");
    endtask

    task automatic check_idcode(input bit load_ir);
        logic [63:0] data_out;
        if (load_ir)
            tap_ir(IR_IDCODE);
        tap_dr(32, 64'h0, data_out);
        if (data_out[31:0] !== IDCODE)
            fail($sformatf("IDCODE reads %h, expected %h", data_out[31:0], IDCODE));
    endtask

    task automatic check_bypass(input logic [3:0] instruction);
        logic [63:0] data_in;
        logic [63:0] data_out;

        data_in = {32'h0, 16'(random_below(65536)), 16'(random_below(65536))};
        data_in[0] = 1'b1;
        data_in[32] = 1'b1;
        tap_ir(instruction);
        tap_dr(33, data_in, data_out);
        if (data_out[32:0] !== {data_in[31:0], 1'b0})
            fail($sformatf("IR %b: 33 bits through bypass gave %h for %h", instruction, data_out[32:0], data_in[32:0]));
    endtask

    // PASSES

    task automatic request(input logic mode, input logic accumulate, input logic [11:0] offset,
                           input logic [3:0] shift);
        ring_write(REG_OFFSET, {4'h0, offset});
        ring_write(REG_SHIFT, {12'h000, shift});
        expect_register(REG_OFFSET, {4'h0, offset}, "OFFSET before a request");
        expect_register(REG_SHIFT, {12'h000, shift}, "SHIFT before a request");
        ring_write(REG_CONTROL, {13'h0000, accumulate, mode, 1'b1});
    endtask

    task automatic refused_request(input logic accumulate, input logic [11:0] offset, input logic [3:0] shift);
        logic [15:0] value;

        ready_allowed = 1'b0;
        request(1'b1, accumulate, offset, shift);
        wait_status(1 << REQ, 16'h0, 20000.0, "refused request acknowledged", value);
        wait_status(1 << REFUSED, 1 << REFUSED, 5000.0, "REFUSED after a matching request without a table", value);
        if (value[15:8] !== 8'(pass_count) || value[PASS_BUSY] !== 1'b0)
            fail($sformatf("refused request changed STATUS to %h", value));
    endtask

    // One pass of the loaded scenario. With wait_end = 0 it returns once its last beat is
    // taken, so the next request can wait through the rebuild.
    task automatic run_pass(input int index, input bit wait_end = 1'b1);
        logic        mode;
        logic        accumulate;
        logic [11:0] offset;
        logic [3:0]  shift;
        int          beat_first;
        int          beat_count;
        logic [15:0] value;

        mode = pass_word(index, 0) != 0;
        accumulate = pass_word(index, 1) != 0;
        offset = 12'(pass_word(index, 2));
        shift = 4'(pass_word(index, 3));
        beat_first = pass_word(index, 4);
        beat_count = pass_word(index, 5);
        if (beat_count == 0) begin
            refused_request(accumulate, offset, shift);
            return;
        end

        if (mode)
            expect_costs(pass_word(index, 6), pass_word(index, 7));
        beats_taken = 0;
        pass_count++;
        ready_allowed = 1'b1;
        request(mode, accumulate, offset, shift);
        fork
            stream(beat_first, beat_count);
            wait_status(1 << REQ, 16'h0, 200000.0, "pass request acknowledged", value);
        join
        if (beats_taken != beat_count)
            fail($sformatf("pass %0d of %s: %0d of %0d beats taken", index, scenario, beats_taken, beat_count));
        if (wait_end)
            finish_pass(!mode || accumulate);
    endtask

    task automatic finish_pass(input bit accumulated);
        logic [15:0] value;

        wait_status(16'hff00 | (1 << PASS_BUSY) | (1 << REBUILD), {8'(pass_count), 8'h00}, 200000.0,
                    $sformatf("end of pass %0d", pass_count), value);
        if (value[REFUSED] || value[ABORTED])
            fail($sformatf("STATUS %h flags a pass that ran", value));
        if (accumulated && !value[TABLE_VALID])
            fail($sformatf("STATUS %h shows no valid table after a rebuild", value));
        wait_costs($sformatf("pass %0d", pass_count));
        $display("[%0t] pass %0d ends, STATUS %h, %0d cost beats checked so far", $realtime, pass_count,
                 value, cost_next);
    endtask

    task automatic run_scenario(input string name);
        load_scenario(name);
        for (int p = 0; p < pass_total; p++)
            run_pass(p);
    endtask

    // RESETS
    task automatic core_reset();
        rst_n = 1'b0;
        #(4.0 * clk_period);
        rst_n = 1'b1;
    endtask

    // Returns just after the second edge of the release, so that a packet sent next has
    // its first byte taken at the third edge.
    task automatic ring_reset();
        ring_rst_n = 1'b0;
        #(4.0 * RING_PERIOD);
        ring_rst_n = 1'b1;
        repeat (2) @(posedge ring_clk);
        #1.0;
    endtask

    // TMS stays high while TRST rises, so the controller stays in Test-Logic-Reset.
    task automatic tap_reset();
        tap.hold_tms_high();
        jtag_trst_n = 1'b0;
        #(TRST_LENGTH);
        jtag_trst_n = 1'b1;
    endtask

    // Every core reset and every BIST run is followed by a 256-cycle clear, which STATUS shows.
    task automatic watch_clear(input string what);
        logic [15:0] value;
        wait_status(1 << CLEAR, 1 << CLEAR, 2000.0, what, value);
        wait_status(1 << CLEAR, 16'h0, 5000.0, what, value);
    endtask

    task automatic wait_idle(input string what);
        logic [15:0] value;
        wait_status(BUSY_BITS, 16'h0, 200000.0, what, value);
    endtask

    // The pins stay high for a few cycles first. A reset synchronizer that starts at 0 then
    // fills with 1s, so its falling edge reaches every flop behind it, clock-gated or not.
    task automatic power_up();
        #(4.0 * RING_PERIOD);
        tap.hold_tms_high();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        jtag_trst_n = 1'b0;
        #(TRST_LENGTH);
        jtag_trst_n = 1'b1;
        #(4.0 * RING_PERIOD);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        tap.go_idle();
        #(300.0 * clk_period);
        wait_idle("idle after power-up");
        expect_register(REG_STATUS, 16'h0000, "STATUS after power-up");
    endtask

    // BIST THROUGH THE TAP
    task automatic bist_request();
        logic [63:0] data_out;
        tap_ir(IR_MBIST_CTRL);
        tap_dr(1, 64'h1, data_out);
        if (data_out[0] !== 1'b0)
            fail("MBIST_CTRL captured a request level of 1 before the request");
    endtask

    task automatic run_bist(input logic [19:0] expected_fail);
        bist_request();
        finish_bist(expected_fail, 10000.0);
    endtask

    task automatic finish_bist(input logic [19:0] expected_fail, input real start_limit_ns);
        logic [15:0] value;
        logic [63:0] data_out;
        logic [21:0] expected;

        wait_status(1 << BIST_BUSY, 1 << BIST_BUSY, start_limit_ns, "BIST_BUSY after a BIST request", value);
        fork
            begin
                tap_ir(IR_MBIST_STATUS);
                for (int n = 0; ; n++) begin
                    tap_dr(22, 64'h0, data_out);
                    if (data_out[0] === 1'b1)
                        break;
                    if (data_out[21:0] !== 22'h0)
                        fail($sformatf("MBIST_STATUS reads %h before DONE", data_out[21:0]));
                    if (n > 100) begin
                        fail("BIST did not finish");
                        break;
                    end
                    #5000;
                end
            end
            wait_status((1 << BIST_BUSY) | (1 << CLEAR), (1 << BIST_BUSY) | (1 << CLEAR), 200000.0,
                        "clear after BIST", value);
        join
        expected = {expected_fail, expected_fail == 20'h0, 1'b1};
        if (data_out[21:0] !== expected)
            fail($sformatf("MBIST_STATUS reads %h (FAIL %h), expected %h (FAIL %h)", data_out[21:0],
                           data_out[21:2], expected, expected_fail));
        $display("[%0t] BIST done, MBIST_STATUS %h", $realtime, data_out[21:0]);

        wait_idle("idle after BIST");
        expect_register(REG_STATUS, {8'(pass_count), 8'h00}, "STATUS after BIST and its clear");
        tap_dr(22, 64'h0, data_out);
        if (data_out[21:0] !== expected)
            fail($sformatf("MBIST_STATUS not held after BIST: %h", data_out[21:0]));
        tap_ir(IR_MBIST_CTRL);
        tap_dr(1, 64'h0, data_out);
        if (data_out[0] !== 1'b0)
            fail("MBIST_CTRL still captures a request after BIST");
    endtask

    // TEST: WORKLOAD
    task automatic test_workload();
        int      first;
        int      count;
        int      steady;
        real     per_pixel;

        load_scenario("workload");
        run_pass(0, 1'b0);
        run_pass(1);

        first = pass_word(1, 6);
        count = pass_word(1, 7);
        steady = first + 64;
        per_pixel = real'(cost_cycle[first + count - 1] - cost_cycle[steady]) / (real'(first + count - 1 - steady) / 4.0);
        $display("FIGURE cycles_per_pixel %0.3f", per_pixel);
        $display("FIGURE workload_start_ns %0.1f", cost_time[first]);
        $display("FIGURE workload_end_ns %0.1f", cost_time[first + count - 1]);
        if (per_pixel > 4.0)
            fail($sformatf("matching pass takes %0.3f cycles a pixel with cost_ready high, expected 4", per_pixel));
    endtask

    // TEST: HISTOGRAM PASS, REBUILD AND COLUMNS
    task automatic test_hist();
        logic [15:0] value;
        logic [15:0] columns;
        longint      rebuild_cycles;
        longint      hist_end;
        real         per_beat;
        real         limit;

        load_scenario("hist");
        run_pass(0, 1'b0);
        hist_end = pix_last_cycle;
        per_beat = real'(last_take_cycle - first_take_cycle + 1) / real'(pass_word(0, 5));
        $display("FIGURE hist_cycles_per_beat %0.3f", per_beat);
        if (per_beat > 1.0)
            fail($sformatf("histogram pass takes %0.3f cycles a beat, expected 1", per_beat));

        // next pass requested during the rebuild
        expect_costs(pass_word(1, 6), pass_word(1, 7));
        beats_taken = 0;
        pass_count++;
        ready_allowed = 1'b1;
        request(1'b1, 1'b0, 12'(pass_word(1, 2)), 4'(pass_word(1, 3)));
        read_waiting_request(value);
        ring_write(REG_OFFSET, 16'h0abc);
        ring_write(REG_CONTROL, 16'h0000);
        expect_register(REG_OFFSET, {4'h0, 12'(pass_word(1, 2))}, "OFFSET written while REQ is 1");
        expect_register(REG_CONTROL, 16'h0003, "CONTROL written while REQ is 1");
        fork
            stream(pass_word(1, 4), pass_word(1, 5));
            wait_status(1 << REQ, 16'h0, 50000.0, "request made during the rebuild acknowledged", value);
        join

        // The rebuild is counted from the rising edge that takes the pix_last beat to the
        // one that takes the first beat of the waiting pass, with pix_valid held high.
        rebuild_cycles = first_take_cycle - hist_end;
        $display("FIGURE rebuild_cycles %0d", rebuild_cycles);
        finish_pass(1'b0);

        ring_read(REG_REBUILD_CYCLES, value);
        $display("[%0t] REBUILD_CYCLES reads %0d", $realtime, value);
        if (value == 16'h0 || longint'(value) > rebuild_cycles)
            fail($sformatf("REBUILD_CYCLES reads %0d, but the rebuild took %0d cycles at the pins", value, rebuild_cycles));
        ring_read(REG_COLUMNS, columns);
        $display("FIGURE engine_columns %0d", columns);
        if (columns < 3 || columns > 7) begin
            fail($sformatf("COLUMNS reads %0d, outside 3 to 7", columns));
        end else begin
            limit = 1.10 * (4096.0 / real'(columns) + 300.0);
            $display("[%0t] rebuild limit %0.1f cycles at %0d columns", $realtime, limit, columns);
            if (real'(value) > limit)
                fail($sformatf("REBUILD_CYCLES reads %0d, above the limit of %0.1f", value, limit));
        end

        // flat and diagonal histograms at two counts each
        run_scenario("edge_counts");
    endtask

    task automatic read_waiting_request(output logic [15:0] value);
        ring_read(REG_STATUS, value);
        if (value[REQ] !== 1'b1 || value[REBUILD] !== 1'b1)
            fail($sformatf("a request made during the rebuild should wait, STATUS %h", value));
    endtask

    // TEST: REBUILD AFTER REBUILD
    task automatic test_rebuild_loop();
        realtime start;

        load_scenario("rebuild_loop");
        run_pass(0, 1'b0);
        start = pix_last_time;
        for (int p = 1; p < pass_total; p++)
            run_pass(p, p == pass_total - 1);
        $display("FIGURE rebuild_start_ns %0.1f", start);
        $display("FIGURE rebuild_end_ns %0.1f", first_take_time);

        // edge rows after earlier rebuilds, outside the power window
        run_scenario("edge_rows");
    endtask

    // TEST: IDLE
    task automatic test_idle();
        realtime start;

        load_scenario("onebeat");
        run_pass(1);
        wait_idle("idle before the power window");
        tck_running = 1'b0;
        start = $realtime;
        #20000;
        $display("FIGURE idle_start_ns %0.1f", start);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        tck_running = 1'b1;
        expect_register(REG_STATUS, {8'(pass_count), 8'h08}, "STATUS after idle");
        check_idcode(1'b1);
    endtask

    // TEST: REPEATED BINS AND SATURATION
    task automatic test_repeat();
        run_scenario("repeat");
        run_scenario("saturate");
        run_scenario("pile");
    endtask

    // TEST: LINE STARTS AND QUANTIZER
    task automatic test_linestart();
        run_scenario("linestart");
        run_scenario("quant");
    endtask

    // TEST: BACKPRESSURE
    task automatic test_stall();
        load_scenario("onebeat");
        run_pass(0);
        run_pass(1);

        // cost_ready held low across the pix_last beat of a one-beat pass with accumulation
        ready_mode = READY_LOW;
        run_pass(2, 1'b0);
        repeat (400) @(negedge clk);
        if (cost_next != pass_word(2, 6))
            fail("cost beats left while cost_ready was low");
        ready_mode = READY_HIGH;
        finish_pass(1'b1);
        run_pass(3);

        ready_mode = READY_RANDOM;
        ready_percent = 35;
        gap_percent = 30;
        run_scenario("repeat");
        ready_mode = READY_HIGH;
        gap_percent = 0;
    endtask

    // TEST: TAP AND BIST
    task automatic test_bist();
        string       fault;
        int          index;
        logic [19:0] expected_fail;
        logic [63:0] data_out;
        logic [15:0] value;

        // identification and bypass
        check_idcode(1'b0);
        check_idcode(1'b1);
        check_bypass(IR_BYPASS);
        check_bypass(4'b0000);
        check_bypass(4'b0101);
        check_bypass(4'b1010);
        check_bypass(4'b0111);
        tap_ir(IR_MBIST_STATUS);
        tap_dr(22, 64'h0, data_out);
        if (data_out[21:0] !== 22'h0)
            fail($sformatf("MBIST_STATUS reads %h before any BIST", data_out[21:0]));
        test_ring_registers();

        // memory BIST from idle
        expected_fail = 20'h0;
        fault = "";
        if ($value$plusargs("sram_fault=%s", fault)) begin
            if (fault == "all")
                expected_fail = 20'hfffff;
            else if ($sscanf(fault, "u_hist[%d]", index) == 1)
                expected_fail = 20'h1 << index;
            else if ($sscanf(fault, "u_cost[%d]", index) == 1)
                expected_fail = 20'h1 << (4 + index);
            else
                fail($sformatf("cannot tell the FAIL bit of %s", fault));
        end

        // The clear writes through port A of the histogram macros, so BIST must
        // find a port A write enable that is open.
        fault = "";
        if ($value$plusargs("sram_fault_port_a_write=%s", fault)) begin
            if (fault == "all")
                expected_fail |= 20'hf;
            else if ($sscanf(fault, "u_hist[%d]", index) == 1)
                expected_fail |= 20'h1 << index;
            else
                fail($sformatf("cannot tell the FAIL bit of %s", fault));
        end
        run_bist(expected_fail);
        if (expected_fail != 20'h0)
            return;
        run_bist(20'h0);

        // the clear after BIST, and no table until a rebuild
        run_scenario("onebeat");
        check_idcode(1'b1);

        // BIST requested during a rebuild
        // The request waits for the rebuild. The BIST then starts over a table written
        // with costs, so its first element must write every word before reading any.
        run_pass(1, 1'b0);
        bist_request();
        ring_read(REG_STATUS, value);
        ring_read(REG_STATUS, value);
        if (value[REBUILD] !== 1'b1 || value[BIST_BUSY] !== 1'b0)
            fail($sformatf("a BIST request made during the rebuild should wait, STATUS %h", value));
        finish_bist(20'h0, 50000.0);

        // the waiting BIST dropped the new table
        run_scenario("onebeat");
    endtask

    task automatic test_ring_registers();
        logic [31:0] response;
        bit          ok;

        expect_register(REG_ID, RING_ID, "ID");
        expect_register(REG_CONTROL, 16'h0000, "CONTROL after reset");
        expect_register(REG_OFFSET, 16'h0000, "OFFSET after reset");
        expect_register(REG_SHIFT, 16'h0000, "SHIFT after reset");
        expect_register(8'h07, 16'h0000, "unlisted address 07");
        expect_register(8'h80, 16'h0000, "unlisted address 80");
        expect_register(8'hff, 16'h0000, "unlisted address ff");
        ring_write(REG_ID, 16'h1234);
        ring_write(REG_COLUMNS, 16'h0000);
        ring_write(8'h07, 16'hffff);
        expect_register(REG_ID, RING_ID, "ID after a write");
        expect_register(8'h07, 16'h0000, "unlisted address 07 after a write");
        ring_write(REG_OFFSET, 16'hffff);
        ring_write(REG_SHIFT, 16'hffff);
        ring_write(REG_CONTROL, 16'hfff6);
        expect_register(REG_OFFSET, 16'h0fff, "OFFSET width");
        expect_register(REG_SHIFT, 16'h000f, "SHIFT width");
        expect_register(REG_CONTROL, 16'h0006, "CONTROL bits");
        ring_write(REG_CONTROL, 16'h0000);
        ring_write(REG_OFFSET, 16'h0000);
        ring_write(REG_SHIFT, 16'h0000);

        // packets for other nodes pass with one hop less; empty and response packets pass as they are
        ring.gap_max = 2;
        ring.transfer({2'b10, 6'd3, REG_ID, 16'h5a5a}, response, ok);
        ring.transfer({2'b01, 6'd1, REG_OFFSET, 16'h0123}, response, ok);
        ring.transfer({2'b00, 6'd0, REG_OFFSET, 16'h0456}, response, ok);
        ring.transfer({2'b11, 6'd0, REG_OFFSET, 16'h0789}, response, ok);
        ring.transfer({2'b11, 6'd5, REG_CONTROL, 16'h0001}, response, ok);
        ring.gap_max = 0;
        expect_register(REG_OFFSET, 16'h0000, "OFFSET after packets for other nodes");
        expect_register(REG_CONTROL, 16'h0000, "CONTROL after packets for other nodes");
    endtask

    // TEST: RESETS
    task automatic test_reset();
        logic [15:0] value;
        logic [63:0] data_out;
        logic [31:0] response;
        bit          ok;
        int          hist_first;

        load_scenario("onebeat");
        hist_first = pass_word(1, 4);

        // core reset in mid-pass, with ring and TAP traffic going on
        beats_taken = 0;
        pass_count++;
        ready_allowed = 1'b1;
        gap_percent = 50;
        request(1'b0, 1'b0, 12'(pass_word(1, 2)), 4'(pass_word(1, 3)));
        wait_status(1 << REQ, 16'h0, 20000.0, "histogram request acknowledged", value);
        fork
            stream(hist_first, pass_word(1, 5));
            begin
                wait (beats_taken >= 12);
                #(0.3 * clk_period);
                core_reset();
                offer_first_beat(hist_first);
            end
            begin
                repeat (4) expect_register(REG_ID, RING_ID, "ID read across a core reset");
                wait (rst_n === 1'b1);
                watch_clear("clear after a core reset in mid-pass");
            end
            check_idcode(1'b1);
        join
        gap_percent = 0;
        wait_idle("idle after a core reset in mid-pass");
        expect_register(REG_STATUS, 16'h0000, "STATUS after a core reset in mid-pass");

        // the clear after reset, with the beat offered since the first cycle
        run_scenario("onebeat");

        // ring reset in mid-packet during a matching pass
        ready_mode = READY_RANDOM;
        ready_percent = 30;
        expect_costs(pass_word(3, 6), pass_word(3, 7));
        beats_taken = 0;
        pass_count++;
        ready_allowed = 1'b1;
        request(1'b1, 1'b0, 12'(pass_word(3, 2)), 4'(pass_word(3, 3)));
        wait_status(1 << REQ, 16'h0, 20000.0, "matching request acknowledged", value);
        fork
            stream(pass_word(3, 4), pass_word(3, 5));
            begin
                ring.gap_max = 1;
                ring.read(REG_STATUS, value, ok);
                if (ok)
                    fail("a ring read survived a ring reset in mid-packet");
                ring.gap_max = 0;
            end
            begin
                wait (ring.taken_bytes % 4 == 2);
                #17.0;
                ring_reset();
                ring.read(REG_ID, value, ok);
                if (!ok || value !== RING_ID)
                    fail($sformatf("first packet after ring reset read ID %h", value));
            end
        join
        expect_register(REG_CONTROL, 16'h0000, "CONTROL after ring reset");
        expect_register(REG_OFFSET, 16'h0000, "OFFSET after ring reset");
        expect_register(REG_SHIFT, 16'h0000, "SHIFT after ring reset");
        ready_mode = READY_HIGH;
        finish_pass(1'b0);

        // TRST in mid-scan during a matching pass
        expect_costs(pass_word(3, 6), pass_word(3, 7));
        beats_taken = 0;
        pass_count++;
        ready_allowed = 1'b1;
        gap_percent = 70;
        request(1'b1, 1'b0, 12'(pass_word(3, 2)), 4'(pass_word(3, 3)));
        fork
            stream(pass_word(3, 4), pass_word(3, 5));
            begin
                tap_ir(IR_BYPASS);
                tap.scan_dr(32, 64'h0, data_out, ok);
                if (ok)
                    fail("a DR scan survived TRST");
            end
            begin
                wait (tap.shift_dr);
                repeat (10) @(posedge jtag_tck);
                #10.0;
                tap_reset();
                tap.step(1'b0, ok);
                check_idcode(1'b0);
            end
        join
        gap_percent = 0;
        finish_pass(1'b0);

        // TRST with TCK stopped
        tck_running = 1'b0;
        #(2.0 * TCK_PERIOD);
        tap_reset();
        #(TCK_PERIOD);
        tck_running = 1'b1;
        tap.step(1'b0, ok);
        check_idcode(1'b0);

        // TRST released across the TCK period
        trst_phases();

        // core reset while a request waits through a rebuild
        load_scenario("onebeat");
        run_pass(1, 1'b0);
        ready_allowed = 1'b0;
        request(1'b1, 1'b0, 12'(pass_word(3, 2)), 4'(pass_word(3, 3)));
        read_waiting_request(value);
        core_reset();
        #(300.0 * clk_period);
        wait_idle("request retired after core reset");
        expect_register(REG_STATUS, 16'h0020, "STATUS after a core reset with a request up");
        run_pass(1);
        expect_register(REG_STATUS, {8'(pass_count), 8'h08}, "STATUS after the request that follows ABORTED");

        // core reset held while the ring raises a request
        rst_n = 1'b0;
        ready_allowed = 1'b0;
        ring_write(REG_CONTROL, 16'h0001);
        #(4.0 * clk_period);
        rst_n = 1'b1;
        #(300.0 * clk_period);
        wait_idle("request retired after core reset");
        expect_register(REG_STATUS, 16'h0020, "STATUS after a request made in core reset");

        // all resets together from a random state
        random_traffic(3000.0);
        fork
            core_reset();
            ring_reset();
            tap_reset();
        join
        random_traffic_end();
        expect_register(REG_ID, RING_ID, "ID after all resets");
        tap.step(1'b0, ok);
        check_idcode(1'b0);
        #(300.0 * clk_period);
        wait_idle("idle after all resets");
        expect_register(REG_STATUS, 16'h0000, "STATUS after all resets");
        run_scenario("onebeat");
    endtask

    // TRST rises at a set phase after a rising TCK edge, from 0 to just under a period,
    // with TMS held at 1. Whichever edge the TAP takes first, it must stay in
    // Test-Logic-Reset, so a DR scan without an IR scan reads IDCODE.
    task automatic trst_phases();
        real phases [$];
        bit  ok;

        phases = '{0.0, 0.001, 0.1, 12.5, 37.5, 49.999, 50.0, 50.001, 62.5, 87.5, 99.9, 99.999};
        phases.push_back(0.001 * random_below(100000));
        foreach (phases[n]) begin
            if (n % 2 == 0)
                check_bypass(IR_BYPASS);
            else
                tap_ir(IR_MBIST_STATUS);
            @(posedge jtag_tck);
            tap.hold_tms_high();
            #1.0;
            jtag_trst_n = 1'b0;
            repeat (2) @(posedge jtag_tck);
            #(phases[n]);
            jtag_trst_n = 1'b1;
            repeat (2) @(posedge jtag_tck);
            tap.step(1'b0, ok);
            check_idcode(1'b0);
        end
        $display("[%0t] TRST released at %0d phases of TCK, IDCODE selected after each", $realtime, phases.size());
        check_bypass(IR_BYPASS);
        check_bypass(4'b0110);
    endtask

    // A beat offered in the first cycle after a core reset ends must wait for a pass.
    task automatic offer_first_beat(input int index);
        repeat (2) @(posedge clk);
        @(negedge clk);
        {pix_last, pix_first, pix_data} = beat_mem[index];
        pix_valid = 1'b1;
    endtask

    task automatic random_traffic(input real length_ns);
        realtime stop;

        ready_check = 1'b0;
        cost_ignore = 1'b1;
        ready_mode = READY_RANDOM;
        stop = $realtime + length_ns;
        fork
            ring.noise(int'(length_ns / RING_PERIOD / 2.0));
            tap.noise(int'(length_ns / TCK_PERIOD) - 2);
            while ($realtime < stop) begin
                @(negedge clk);
                pix_valid = random_below(2) == 1;
                pix_first = random_below(8) == 0;
                pix_last = random_below(64) == 0;
                for (int w = 0; w < 8; w++)
                    pix_data[16*w +: 16] = 16'(random_below(65536));
            end
        join
        #(random_below(1000) * 0.1);
    endtask

    task automatic random_traffic_end();
        pix_valid = 1'b0;
        pix_first = 1'b0;
        pix_last = 1'b0;
        ready_mode = READY_HIGH;
        cost_ignore = 1'b0;
        cost_next = cost_end;
        @(negedge clk);
        ready_check = 1'b1;
    endtask

    // TEST: RESETS ACROSS THE PASS-START HANDSHAKE
    // Each reset is asserted at every core cycle after the edge that takes the request's
    // last byte. A small fraction keeps the reset off the clock edges.
    task automatic test_handshake_pass();
        logic [15:0] value;
        int          start;
        string       outcome;
        real         lead;
        bit          ran;
        bit          ok;

        load_scenario("onebeat");
        ring_write(REG_OFFSET, 16'h0000);
        ring_write(REG_SHIFT, 16'h0007);

        // core reset
        outcome = "";
        for (int k = 0; k <= 56; k++) begin
            ready_allowed = 1'b1;
            ready_rose = 1'b0;
            start = ring.taken_bytes;
            fork
                ring_write(REG_CONTROL, 16'h0001);
                begin
                    wait (ring.taken_bytes == start + 4);
                    #(k * clk_period + 0.37);
                    ran = ready_rose;
                    core_reset();
                end
            join
            #(300.0 * clk_period);
            wait_idle($sformatf("request retired after core reset at cycle %0d", k));
            ring_read(REG_STATUS, value);
            if (value[15:0] !== {8'h00, 2'b00, value[ABORTED], 5'h00})
                fail($sformatf("core reset at cycle %0d of a request: STATUS %h", k, value));
            if (k <= 3 && value[ABORTED] !== 1'b1)
                fail($sformatf("core reset at cycle %0d of a request: ABORTED not set", k));
            if (k >= 48 && (value[ABORTED] !== 1'b0 || !ran))
                fail($sformatf("core reset at cycle %0d of a request: pass not started (%b) or ABORTED set", k, ran));
            outcome = {outcome, value[ABORTED] ? "a" : (ran ? "r" : ".")};
            refused_request(1'b0, 12'h000, 4'h7);
        end
        $display("[%0t] core reset over a pass request, cycles 0 to 56: %s (a ABORTED, r started)", $realtime, outcome);

        // pass request raised just after a core reset
        outcome = "";
        for (int j = 0; j <= 11; j++) begin
            lead = 0.37 + j * clk_period / 2.0;
            pass_after_core_reset(lead, ran);
            outcome = {outcome, ran ? "r" : "a"};
            if (lead < 3.0 * clk_period && ran)
                fail($sformatf("pass request %0.2f ns after a core reset ends: the pass ran", lead));
            if (lead > 4.0 * clk_period && !ran)
                fail($sformatf("pass request %0.2f ns after a core reset ends: ABORTED", lead));
        end
        $display("[%0t] pass request 0.37 ns to %0.2f ns after a core reset, every half cycle: %s (a ABORTED, r ran)",
                 $realtime, lead, outcome);

        // ring reset, with a one-beat matching pass that needs the table
        run_pass(1);
        outcome = "";
        for (int k = 0; k <= 64; k++) begin
            try_pass_with_reset(k, 0, ran);
            outcome = {outcome, ran ? "r" : "."};
            if (k <= 1 && ran)
                fail($sformatf("ring reset at cycle %0d of a request: a pass ran", k));
            if (k >= 56 && !ran)
                fail($sformatf("ring reset at cycle %0d of a request: no pass ran", k));
        end
        $display("[%0t] ring reset over a pass request, cycles 0 to 64: %s (r ran)", $realtime, outcome);

        // TRST does not touch the handshake
        for (int k = 0; k <= 56; k += 8) begin
            try_pass_with_reset(k, 1, ran);
            if (!ran)
                fail($sformatf("TRST at cycle %0d of a request: no pass ran", k));
        end
        tap.step(1'b0, ok);
        check_idcode(1'b0);

        run_pass(2);
        run_pass(3);
    endtask

    // A one-beat histogram pass is requested while rst_n is low, and rst_n rises lead ns
    // before the request reaches the core. CONTROL.REQ is set at the ring_clk edge that
    // takes the last byte, and the request leaves the ring registers one edge later. The
    // core judges a request at the fourth clk edge after rst_n rises, so one that arrives
    // less than three periods after the release is aborted, and one that arrives more than
    // four periods after it runs.
    task automatic pass_after_core_reset(input real lead, output bit ran);
        logic [15:0] value;
        int          start;

        beats_taken = 0;
        start = ring.taken_bytes;
        fork
            ring_write(REG_CONTROL, 16'h0001);
            begin
                wait (ring.taken_bytes == start + 3);
                rst_n = 1'b0;
                wait (ring.taken_bytes == start + 4);
                #(RING_PERIOD - lead);
                rst_n = 1'b1;
                ready_allowed = 1'b1;
                stream(pass_word(2, 4), 1, $realtime + 6000.0);
            end
        join
        ran = beats_taken == 1;
        if (ran) begin
            pass_count++;
            finish_pass(1'b1);
        end else begin
            ready_allowed = 1'b0;
            #(300.0 * clk_period);
            wait_idle("request retired after a core reset");
            expect_register(REG_STATUS, 16'h0020, "STATUS after a request aborted after a core reset");
        end
    endtask

    // One request of pass 2 without accumulation, with a ring reset (which = 0) or a TRST
    // (which = 1) at cycle k of the handshake. The pass either runs whole or not at all.
    task automatic try_pass_with_reset(input int k, input int which, output bit ran);
        logic [15:0] value;
        int          start;
        bit          ok;

        ring_write(REG_OFFSET, {4'h0, 12'(pass_word(2, 2))});
        ring_write(REG_SHIFT, {12'h000, 4'(pass_word(2, 3))});
        expect_costs(pass_word(2, 6), pass_word(2, 7));
        ready_allowed = 1'b1;
        beats_taken = 0;
        start = ring.taken_bytes;
        fork
            ring.write(REG_CONTROL, 16'h0003, ok);
            begin
                wait (ring.taken_bytes == start + 4);
                #(k * clk_period + 0.37);
                if (which == 0)
                    ring_reset();
                else
                    tap_reset();
            end
            stream(pass_word(2, 4), 1, $realtime + 2500.0);
        join
        ran = beats_taken == 1;
        if (ran) begin
            pass_count++;
            finish_pass(1'b0);
        end else begin
            ready_allowed = 1'b0;
            if (cost_next != pass_word(2, 6))
                fail("cost beats from a pass that did not run");
            cost_next = cost_end;
            wait_status(BUSY_BITS | 16'hff00, {8'(pass_count), 8'h00}, 20000.0, "no pass after a withdrawn request", value);
        end
    endtask

    // TEST: RESETS ACROSS THE BIST-START HANDSHAKE
    task automatic test_handshake_bist();
        logic [15:0] value;
        logic [63:0] data_out;
        int          start;
        bit          started;
        bit          early;
        string       outcome;

        // core reset
        // The TAP may hold a new request back for a TCK cycle while an old acknowledge is
        // still high, so the request rises up to two TCK periods after Update-DR. A reset
        // that starts before then may end before the request rises, and the BIST then runs
        // as a new request.
        outcome = "";
        for (int k = 0; k <= 100; k++) begin
            tap_ir(IR_MBIST_CTRL);
            start = tap.updates;
            fork
                begin
                    tap_dr(1, 64'h1, data_out);
                    if (data_out[0] !== 1'b0)
                        fail($sformatf("BIST request level still up before trial %0d", k));
                end
                begin
                    wait (tap.updates == start + 1);
                    #(k * clk_period + 0.37);
                    early = k * clk_period + 0.37 < 2.0 * TCK_PERIOD;
                    core_reset();
                end
            join
            #(300.0 * clk_period);
            started = 1'b0;
            for (int n = 0; n < 4; n++) begin
                ring_read(REG_STATUS, value);
                started |= value[BIST_BUSY];
            end
            if (started && !early)
                fail($sformatf("core reset at cycle %0d of a BIST request: BIST ran after the reset", k));
            outcome = {outcome, started ? "r" : "."};
            if (started) begin
                core_reset();
                #(300.0 * clk_period);
            end
            wait_idle($sformatf("BIST request retired after core reset at cycle %0d", k));
            ring_read(REG_STATUS, value);
            if ((value & ~(16'h1 << ABORTED)) !== 16'h0000)
                fail($sformatf("core reset at cycle %0d of a BIST request: STATUS %h", k, value));
            tap_dr(1, 64'h0, data_out);
            if (data_out[0] !== 1'b0)
                fail($sformatf("core reset at cycle %0d of a BIST request: request still up", k));
            tap_ir(IR_MBIST_STATUS);
            tap_dr(22, 64'h0, data_out);
            if (data_out[21:0] !== 22'h0)
                fail($sformatf("core reset at cycle %0d of a BIST request: MBIST_STATUS %h", k, data_out[21:0]));
        end

        $display("[%0t] core reset over a BIST request, cycles 0 to 100: %s (r ran after the reset)", $realtime, outcome);

        // TRST
        outcome = "";
        for (int k = 0; k <= 100; k++) begin
            try_bist_with_reset(k, 1, started);
            outcome = {outcome, started ? "r" : "."};
            if (k <= 1 && started)
                fail($sformatf("TRST at cycle %0d of a BIST request: BIST ran", k));
            if (k >= 48 && !started)
                fail($sformatf("TRST at cycle %0d of a BIST request: BIST did not run", k));
        end
        $display("[%0t] TRST over a BIST request, cycles 0 to 100: %s (r ran)", $realtime, outcome);

        // ring reset does not touch the handshake
        for (int k = 0; k <= 64; k += 16) begin
            try_bist_with_reset(k, 0, started);
            if (!started)
                fail($sformatf("ring reset at cycle %0d of a BIST request: BIST did not run", k));
        end

        // BIST request raised just after a core reset
        bist_after_core_reset(0.37, started);
        if (started)
            fail("BIST request 0.37 ns after a core reset ends: BIST ran");
        bist_after_core_reset(5.5 * clk_period, started);
        if (!started)
            fail($sformatf("BIST request %0.2f ns after a core reset ends: BIST did not run", 5.5 * clk_period));

        run_bist(20'h0);
    endtask

    // The TAP sets its request level on the TCK edge that leaves Update-DR, and it
    // reaches the core one edge later. rst_n rises lead ns before that.
    task automatic bist_after_core_reset(input real lead, output bit started);
        logic [63:0] data_out;
        int          start;

        tap_ir(IR_MBIST_CTRL);
        start = tap.updates;
        fork
            tap_dr(1, 64'h1, data_out);
            begin
                wait (tap.updates == start + 1);
                rst_n = 1'b0;
                #(2.0 * TCK_PERIOD - lead);
                rst_n = 1'b1;
            end
        join
        #(300.0 * clk_period);
        wait_idle("idle after a BIST request made just after a core reset");
        tap_ir(IR_MBIST_STATUS);
        tap_dr(22, 64'h0, data_out);
        started = data_out[0];
        if (data_out[21:0] !== (started ? 22'h3 : 22'h0))
            fail($sformatf("BIST request %0.2f ns after a core reset: MBIST_STATUS %h", lead, data_out[21:0]));
        tap_ir(IR_MBIST_CTRL);
        tap_dr(1, 64'h0, data_out);
        if (data_out[0] !== 1'b0)
            fail($sformatf("BIST request %0.2f ns after a core reset: request still up", lead));
        expect_register(REG_STATUS, 16'h0000, "STATUS after a BIST request made just after a core reset");
    endtask

    task automatic try_bist_with_reset(input int k, input int which, output bit started);
        logic [15:0] value;
        logic [63:0] data_out;
        int          start;
        bit          ok;

        tap_ir(IR_MBIST_CTRL);
        start = tap.updates;
        fork
            begin
                tap.scan_dr(1, 64'h1, data_out, ok);
            end
            begin
                wait (tap.updates == start + 1);
                #(k * clk_period + 0.37);
                if (which == 0)
                    ring_reset();
                else
                    tap_reset();
            end
        join
        if (which == 1)
            tap.step(1'b0, ok);
        started = 1'b0;
        for (int n = 0; n < 8; n++) begin
            ring_read(REG_STATUS, value);
            started |= value[BIST_BUSY];
        end
        if (started) begin
            core_reset();
            #(300.0 * clk_period);
        end
        wait_idle("idle after a BIST request with a reset");
        tap_ir(IR_MBIST_CTRL);
        tap_dr(1, 64'h0, data_out);
        if (data_out[0] !== 1'b0)
            fail($sformatf("reset at cycle %0d of a BIST request: request still up", k));
    endtask

    // MAIN
    real limit_ns = 0.0;

    task automatic finish_run();
        errors += ring.errors + tap.errors;
        $display("[%0t] test %s ends with %0d errors", $realtime, test_name, errors);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    initial begin
        wait (limit_ns > 0.0);
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
    end

    initial begin
        int seed;

        $timeformat(-9, 1, " ns", 12);
        void'($value$plusargs("test=%s", test_name));
        if ($value$plusargs("seed=%d", seed)) begin
            random_state = random_state ^ seed;
            ring.random_state = ring.random_state ^ seed;
            tap.random_state = tap.random_state ^ seed;
        end
        $display("[%0t] test %s, core clock %0.3f ns", $realtime, test_name, clk_period);

        case (test_name)
            "workload": limit_ns = 200.0e3;
            "hist": limit_ns = 400.0e3;
            "repeat": limit_ns = 2500.0e3;
            "linestart": limit_ns = 500.0e3;
            "stall": limit_ns = 200.0e3;
            "reset": limit_ns = 600.0e3;
            "handshake_pass": limit_ns = 1200.0e3;
            "handshake_bist": limit_ns = 4000.0e3;
            "bist": limit_ns = 500.0e3;
            "idle": limit_ns = 100.0e3;
            "rebuild_loop": limit_ns = 300.0e3;
            default: limit_ns = 1.0;
        endcase

        power_up();
        case (test_name)
            "workload": test_workload();
            "hist": test_hist();
            "repeat": test_repeat();
            "linestart": test_linestart();
            "stall": test_stall();
            "reset": test_reset();
            "handshake_pass": test_handshake_pass();
            "handshake_bist": test_handshake_bist();
            "bist": test_bist();
            "idle": test_idle();
            "rebuild_loop": test_rebuild_loop();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
