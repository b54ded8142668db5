`timescale 1ns/1ps

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // STORAGE AND FAULT
    reg [31:0] memory [0:511];
    reg [31:0] a_q;
    reg [31:0] b_q;

    localparam [8:0] FAULT_WORD = 9'h0a5;
    localparam       FAULT_BIT = 21;
    reg        fault_here;                // one stuck-at-1 cell, chosen by plusarg
    reg        a_write_open;              // port A writes nothing, chosen by plusarg

    initial begin
        fault_here = sram_fault_match(1'b0);
        a_write_open = sram_fault_match(1'b1);
    end

    // EDGE SAMPLES
    // Each port's pins are sampled at its own edge and acted on 1 ps later, so that
    // two ports clocked in different delta cycles of one time step still see each other.
    time       a_stamp;
    reg        a_read;
    reg        a_write;
    reg        a_unknown;
    reg [8:0]  a_addr;
    reg [31:0] a_din;
    reg [31:0] a_bm;
    time       b_stamp;
    reg        b_read;
    reg        b_write;
    reg        b_unknown;
    reg [8:0]  b_addr;
    reg [31:0] b_din;
    reg [31:0] b_bm;

    initial begin
        a_stamp = 0;
        b_stamp = 0;
        a_write = 1'b0;
        b_write = 1'b0;
        a_read = 1'b0;
        b_read = 1'b0;
    end

    // PORT A
    always @(posedge A_CLK) begin
        if (A_BIST_EN !== 1'b0 || A_DLY !== 1'b1)
            $error("%m: A_BIST_EN must be 0 and A_DLY 1 (seen %b, %b)", A_BIST_EN, A_DLY);
        a_stamp = $time;
        a_unknown = A_MEN === 1'bx || (A_MEN === 1'b1 && ^{A_WEN, A_REN, A_ADDR} === 1'bx);
        a_write = A_MEN === 1'b1 && A_WEN === 1'b1 && !a_write_open;
        a_read = A_MEN === 1'b1 && A_REN === 1'b1;
        a_addr = A_ADDR;
        a_din = A_DIN;
        a_bm = A_BM;
        #0.001;
        if (a_unknown) begin
            a_q = 32'bx;
        end else begin
            if (a_write) begin
                if (b_stamp == a_stamp && b_write && b_addr == a_addr)
                    memory[a_addr] = sram_collision(a_addr);
                else
                    memory[a_addr] = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
            end
            if (a_read)
                a_q = sram_word(a_addr);
            if (a_read && b_stamp == a_stamp && b_write && b_addr == a_addr)
                a_q = sram_collision(a_addr);
            if (a_write && b_stamp == a_stamp && b_read && b_addr == a_addr)
                b_q = sram_collision(a_addr);
        end
    end

    // PORT B
    always @(posedge B_CLK) begin
        if (B_BIST_EN !== 1'b0 || B_DLY !== 1'b1)
            $error("%m: B_BIST_EN must be 0 and B_DLY 1 (seen %b, %b)", B_BIST_EN, B_DLY);
        b_stamp = $time;
        b_unknown = B_MEN === 1'bx || (B_MEN === 1'b1 && ^{B_WEN, B_REN, B_ADDR} === 1'bx);
        b_write = B_MEN === 1'b1 && B_WEN === 1'b1;
        b_read = B_MEN === 1'b1 && B_REN === 1'b1;
        b_addr = B_ADDR;
        b_din = B_DIN;
        b_bm = B_BM;
        #0.001;
        if (b_unknown) begin
            b_q = 32'bx;
        end else begin
            if (b_write) begin
                if (a_stamp == b_stamp && a_write && a_addr == b_addr)
                    memory[b_addr] = sram_collision(b_addr);
                else
                    memory[b_addr] = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
            end
            if (b_read)
                b_q = sram_word(b_addr);
            if (b_read && a_stamp == b_stamp && a_write && a_addr == b_addr)
                b_q = sram_collision(b_addr);
            if (b_write && a_stamp == b_stamp && a_read && a_addr == b_addr)
                a_q = sram_collision(b_addr);
        end
    end

    assign A_DOUT = a_q;
    assign B_DOUT = b_q;

    // READ AND COLLISION VALUES
    function [31:0] sram_word;
        input [8:0] address;
        begin
            sram_word = memory[address];
            if (fault_here && address == FAULT_WORD)
                sram_word[FAULT_BIT] = 1'b1;
        end
    endfunction

    // Two-state simulation keeps no X, so a collision returns a marked word there.
    function [31:0] sram_collision;
        input [8:0] address;
        begin
`ifdef VERILATOR
            sram_collision = 32'hdead_beef ^ {address, 14'd0, address};
`else
            sram_collision = 32'bx;
`endif
        end
    endfunction

    // FAULT SELECTION
    // The plusarg names a block above the macro (u_cost[9], say), or is all for every
    // macro. Both names are cut into segments at every character other than a letter or
    // digit, so the escaped or underscored names of a flattened netlist still match, and
    // u_cost[1] never matches u_cost[10]. +sram_fault gives a stuck cell and
    // +sram_fault_port_a_write an open port A write enable.
    function sram_fault_match;
        input port_a_write;
        reg [8*200-1:0] wanted;
        reg [8*200-1:0] path;
        integer length;
        integer shift;
        reg found;
        begin
            sram_fault_match = 1'b0;
            wanted = 0;
            if (port_a_write)
                found = $value$plusargs("sram_fault_port_a_write=%s", wanted);
            else
                found = $value$plusargs("sram_fault=%s", wanted);
            if (found) begin
                sram_fault_match = wanted == "all";
                $sformat(path, "%m");
                wanted = segments(wanted);
                path = segments(path);
                length = 0;
                while (length < 200 && wanted[8*length +: 8] != 8'd0)
                    length = length + 1;
                for (shift = 0; shift + length <= 200; shift = shift + 1)
                    if (length > 2 && ((path >> (8 * shift)) & ~({8*200{1'b1}} << (8 * length))) == wanted)
                        sram_fault_match = 1'b1;
                if (sram_fault_match && port_a_write)
                    $display("%m: port A write enable open");
                else if (sram_fault_match)
                    $display("%m: stuck-at-1 cell at word %0d bit %0d", FAULT_WORD, FAULT_BIT);
            end
        end
    endfunction

    function [8*200-1:0] segments;
        input [8*200-1:0] text;
        integer i;
        reg [7:0] c;
        begin
            segments = {8'd0, "."};
            for (i = 199; i >= 0; i = i - 1) begin
                c = text[8*i +: 8];
                if ((c >= "0" && c <= "9") || (c >= "a" && c <= "z") || (c >= "A" && c <= "Z"))
                    segments = {segments[8*199-1:0], c};
                else if (c != 8'd0 && segments[7:0] != ".")
                    segments = {segments[8*199-1:0], "."};
            end
            if (segments[7:0] != ".")
                segments = {segments[8*199-1:0], "."};
        end
    endfunction

endmodule
