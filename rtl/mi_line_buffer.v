// Six rows of a 16-word line in a register file, read as seven column-filter taps.
module mi_line_buffer #(
    parameter WIDTH = 36    // one word, two bins
) (
    input                  clk,
    input                  rst_n,
    input                  start,        // next write is word 0 of row 0
    input                  write,        // one word of the stream this cycle
    input  [WIDTH-1:0]     write_data,
    output [7*WIDTH-1:0]   taps          // rows n-6 to n, oldest in the low bits, a cycle after write_data
);

    // ROW AND WORD POSITION
    reg [3:0] word_q;
    reg [5:0] slot_q;      // one-hot, slot of row n, which still holds row n-6
    reg [5:0] filled_q;    // tap i holds a row of this stream

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_q <= 4'd0;
            slot_q <= 6'b000001;
            filled_q <= 6'b000000;
        end else if (start) begin
            word_q <= 4'd0;
            slot_q <= 6'b000001;
            filled_q <= 6'b000000;
        end else if (write) begin
            word_q <= word_q + 4'd1;
            if (word_q == 4'd15) begin
                slot_q <= {slot_q[4:0], slot_q[5]};
                filled_q <= {1'b1, filled_q[5:1]};
            end
        end
    end

    // STORAGE AND WORD READ
    wire [6*WIDTH-1:0] slot_words;

    genvar slot;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot
            reg [16*WIDTH-1:0] row_q;
            integer            word;

            // Each word is written through its own decoded enable and a constant select.
            // Yosys lowers a variable select on the left to a part-select with a negative
            // base, which Verilator then writes as zero to every word but word 0.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    row_q <= {(16*WIDTH){1'b0}};
                else if (write && slot_q[slot])
                    for (word = 0; word < 16; word = word + 1)
                        if (word_q == word)
                            row_q[word*WIDTH +: WIDTH] <= write_data;
            end

            assign slot_words[slot*WIDTH +: WIDTH] = row_q[word_q*WIDTH +: WIDTH];
        end
    endgenerate

    // ROTATE SLOTS TO TAPS
    // Tap i is row n-6+i, which sits i slots after the slot of row n.
    wire [6*WIDTH-1:0] stored_taps;

    genvar tap;
    generate
        for (tap = 0; tap < 6; tap = tap + 1) begin : g_tap
            wire [5:0] rotated = (slot_q << tap) | (slot_q >> (6 - tap));
            wire [5:0] select = filled_q[tap] ? rotated : 6'b000000;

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
    // The read select reaches every word of the register file, so the word
    // read is registered before any filter arithmetic. The newest row is
    // delayed with it.
    reg [7*WIDTH-1:0] taps_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            taps_q <= {(7*WIDTH){1'b0}};
        else
            taps_q <= {write_data, stored_taps};
    end

    assign taps = taps_q;

endmodule
