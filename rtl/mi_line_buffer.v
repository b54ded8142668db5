// Six rows of LJ in a register file, written by two lanes and read as seven column-filter taps.
module mi_line_buffer #(
    parameter WIDTH = 22    // one word, two bins
) (
    input                  clk,
    input                  rst_n,
    input  [3:0]           word,          // word of this cycle's writes and taps
    input  [5:0]           write_slot,    // one-hot, or zero for no write
    input  [WIDTH-1:0]     write_data,
    input  [5:0]           extra_slot,    // one-hot, or zero for no write
    input  [WIDTH-1:0]     extra_data,
    input  [5:0]           read_slot,     // one-hot, slot of row n, which still holds row n-6
    input                  first_row,     // row n is 3, and rows 1 and 3 are written in this cycle
    output [7*WIDTH-1:0]   taps           // rows n-6 to n, oldest in the low bits, a cycle later
);

    // STORAGE AND WORD READ
    wire [6*WIDTH-1:0] slot_words;

    genvar slot;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
            reg [16*WIDTH-1:0] row_q;
            integer            index;

            wire             take_extra = extra_slot[slot];
            wire             enable = write_slot[slot] | take_extra;
            wire [WIDTH-1:0] data = take_extra ? extra_data : write_data;

            // Each word is written through its own decoded enable and a constant select.
            // Yosys lowers a variable select on the left to a part-select with a negative
            // base, which Verilator then writes as zero to every word but word 0.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    row_q <= {(16*WIDTH){1'b0}};
                else if (enable)
                    for (index = 0; index < 16; index = index + 1)
                        if (word == index)
                            row_q[index*WIDTH +: WIDTH] <= data;
            end

            assign slot_words[slot*WIDTH +: WIDTH] = row_q[word*WIDTH +: WIDTH];
        end
    endgenerate

    // ROTATE SLOTS TO TAPS
    // Tap i is row n-6+i, which sits i slots after the slot of row n.
    wire [6*WIDTH-1:0] stored_taps;

    genvar tap;
    generate
        for (tap = 0; tap < 6; tap = tap + 1) begin : g_tap
            wire [5:0] select = (read_slot << tap) | (read_slot >> (6 - tap));

            reg [WIDTH-1:0] value;
            integer         source;

            always @* begin
                value = {WIDTH{1'b0}};
                for (source = 0; source < 6; source = source + 1)
                    if (select[source])
                        value = value | slot_words[source*WIDTH +: WIDTH];
            end

            assign stored_taps[tap*WIDTH +: WIDTH] = value;
        end
    endgenerate

    // TAP REGISTER
    // The newest row is taken from the write in progress. For the first
    // output row, rows 1 and 3 are still being written, by the two lanes.
    reg [7*WIDTH-1:0] taps_q;

    wire [WIDTH-1:0] tap_four = first_row ? write_data : stored_taps[4*WIDTH +: WIDTH];
    wire [WIDTH-1:0] tap_six = first_row ? extra_data : write_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            taps_q <= {(7*WIDTH){1'b0}};
        else
            taps_q <= {tap_six, stored_taps[5*WIDTH +: WIDTH], tap_four, stored_taps[4*WIDTH-1:0]};
    end

    assign taps = taps_q;

endmodule
