`timescale 1ns/1ps

module elko_ring_host (
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    localparam logic [1:0] OP_WRITE = 2'b01;
    localparam logic [1:0] OP_READ = 2'b10;
    localparam logic [1:0] OP_RESPONSE = 2'b11;

    int          gap_max = 0;             // idle cycles before each byte, drawn up to this
    int unsigned random_state = 32'h5eed_0001;
    int          errors = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = 8'h00;
    end

    function automatic int random_below(int limit);
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return limit <= 0 ? 0 : int'(random_state % limit);
    endfunction

    function automatic void fail(string message);
        errors++;
        $error("ring: %s", message);
    endfunction

    // NODE INPUT AT ITS EDGE
    // The node leaves reset on the second ring_clk edge after the pin rises (two-flop
    // release), so a byte counts only from the third edge on.
    int        released_edges = 0;
    logic      sample_taken = 1'b0;
    logic [7:0] sample_data;
    int        taken_bytes = 0;           // bytes the node has accepted
    realtime   taken_time;                // edge that accepted the latest byte

    always @(posedge ring_clk) begin
        sample_taken = ring_rst_n === 1'b1 && released_edges >= 2 && ring_in_valid;
        sample_data = ring_in_data;
        if (sample_taken) begin
            taken_bytes++;
            taken_time = $realtime;
        end
        if (ring_rst_n !== 1'b1)
            released_edges = 0;
        else if (released_edges < 2)
            released_edges++;
    end

    always @(negedge ring_rst_n)
        released_edges = 0;

    // FORWARDED BYTES
    // Every byte leaves one cycle later. Read data is the only part not known here.
    bit         reset_seen = 1'b0;
    int         position = 0;
    logic [1:0] packet_op;
    bit         executing;
    logic [7:0] packet_out [4];
    logic [31:0] last_response;
    int         responses = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n !== 1'b1) begin
            reset_seen = 1'b1;
            position = 0;
            if (ring_out_valid !== 1'b0)
                fail($sformatf("ring_out_valid is %b during ring reset", ring_out_valid));
        end else if (reset_seen) begin
            if (ring_out_valid !== sample_taken)
                fail($sformatf("ring_out_valid is %b, expected %b one cycle after the input", ring_out_valid, sample_taken));
            else if (sample_taken)
                check_byte();
        end
    end

    function automatic void check_byte();
        logic [7:0] expected;
        bit         free;

        free = 1'b0;
        expected = sample_data;
        if (position == 0) begin
            packet_op = sample_data[7:6];
            executing = (packet_op == OP_WRITE || packet_op == OP_READ) && sample_data[5:0] == 6'd0;
            if (executing)
                expected = {OP_RESPONSE, 6'd0};
            else if (packet_op == OP_WRITE || packet_op == OP_READ)
                expected = {packet_op, sample_data[5:0] - 6'd1};
        end else if (position >= 2 && executing && packet_op == OP_READ) begin
            free = 1'b1;
        end

        if ($isunknown(ring_out_data))
            fail($sformatf("ring_out_data is %h in byte %0d", ring_out_data, position));
        else if (!free && ring_out_data !== expected)
            fail($sformatf("byte %0d forwarded as %h, expected %h", position, ring_out_data, expected));
        packet_out[position] = ring_out_data;

        if (position == 3) begin
            last_response = {packet_out[0], packet_out[1], packet_out[2], packet_out[3]};
            responses++;
        end
        position = (position + 1) % 4;
    endfunction

    // DRIVERS
    task automatic send_byte(input logic [7:0] value, input int gap, output bit ok);
        repeat (gap) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
        end
        @(negedge ring_clk);
        ok = ring_rst_n === 1'b1;
        ring_in_valid = ok;
        ring_in_data = value;
    endtask

    task automatic idle();
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    // One packet out and its forwarded copy back. A ring reset on the way gives ok = 0.
    task automatic transfer(input logic [31:0] packet, output logic [31:0] response, output bit ok);
        int start;

        start = responses;
        response = 32'h0;
        while (ring_rst_n === 1'b1 && released_edges < 2)
            @(negedge ring_clk);
        for (int i = 0; i < 4; i++) begin
            send_byte(packet[31 - 8 * i -: 8], i == 0 ? 0 : random_below(gap_max + 1), ok);
            if (!ok)
                break;
        end
        idle();
        for (int wait_cycles = 0; ok && responses == start; wait_cycles++) begin
            @(posedge ring_clk);
            if (ring_rst_n !== 1'b1)
                ok = 1'b0;
            else if (wait_cycles > 8)
                fail("no response to a packet");
        end
        response = last_response;
        if (ok && response[23:16] !== packet[23:16])
            fail($sformatf("response to %h came back as %h", packet, response));
    endtask

    task automatic write(input logic [7:0] address, input logic [15:0] value, output bit ok);
        logic [31:0] response;
        transfer({OP_WRITE, 6'd0, address, value}, response, ok);
    endtask

    task automatic read(input logic [7:0] address, output logic [15:0] value, output bit ok);
        logic [31:0] response;
        transfer({OP_READ, 6'd0, address, 16'h0000}, response, ok);
        value = response[15:0];
    endtask

    // Random bytes with random gaps; the node sees them as packets all the same.
    task automatic noise(input int count);
        bit ok;
        for (int i = 0; i < count; i++) begin
            send_byte(8'(random_below(256)), random_below(3), ok);
        end
        idle();
    endtask

endmodule
