`timescale 1ns/1ps

module RM_IHPSG13_1P_512x32_c2_bm_bist (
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
    input  [31:0] A_BIST_BM
);

    // STORAGE AND FAULT
    reg [31:0] memory [0:511];
    reg [31:0] a_q;

    localparam [8:0] FAULT_WORD = 9'h0a5;
    localparam       FAULT_BIT = 21;
    reg        fault_here;                // one stuck-at-1 cell, chosen by plusarg

    initial fault_here = sram_fault_match(1'b0);

    // PORT A
    // A write with REN also high returns the written word, as the kit's model does.
    always @(posedge A_CLK) begin
        if (A_BIST_EN !== 1'b0 || A_DLY !== 1'b1)
            $error("%m: A_BIST_EN must be 0 and A_DLY 1 (seen %b, %b)", A_BIST_EN, A_DLY);
        if (A_MEN === 1'bx || (A_MEN === 1'b1 && ^{A_WEN, A_REN, A_ADDR} === 1'bx)) begin
            a_q <= 32'bx;
        end else if (A_MEN === 1'b1) begin
            if (A_WEN === 1'b1)
                memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN === 1'b1)
                a_q <= sram_word(A_ADDR);
        end
    end

    assign A_DOUT = a_q;

    function [31:0] sram_word;
        input [8:0] address;
        begin
            sram_word = memory[address];
            if (fault_here && address == FAULT_WORD)
                sram_word[FAULT_BIT] = 1'b1;
        end
    endfunction

    // FAULT SELECTION
    // The plusarg names a block above the macro (u_cost[9], say), or is all for every
    // macro. Both names are cut into segments at every character other than a letter or
    // digit, so the escaped or underscored names of a flattened netlist still match, and
    // u_cost[1] never matches u_cost[10].
    function sram_fault_match;
        input dummy;
        reg [8*200-1:0] wanted;
        reg [8*200-1:0] path;
        integer length;
        integer shift;
        begin
            sram_fault_match = 1'b0;
            wanted = 0;
            if ($value$plusargs("sram_fault=%s", wanted)) begin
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
                if (sram_fault_match)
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
