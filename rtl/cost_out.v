// Output FIFO of cost beats, with the mouth registers of both table channels.
module cost_out (
    input          clk,
    input          rst_n,

    input          side_valid,
    input  [7:0]   side_start,
    input  [1:0]   side_beat,
    input          side_first,
    input          side_last,

    input  [95:0]  north_cost,        // lanes 0 to 7
    input  [95:0]  south_cost,        // lanes 8 to 15

    input          cost_ready,
    output         cost_valid,
    output [191:0] cost_data,
    output [7:0]   cost_start,
    output [1:0]   cost_beat,
    output         cost_first,
    output         cost_last,

    output         credit
);

    // The pass sequencer holds one credit for each place.
    localparam DEPTH   = 16;
    localparam ENTRIES = DEPTH - 1;   // the output register holds the last one
    localparam [3:0] LAST_ENTRY = DEPTH[3:0] - 4'd2;

    // SIDEBAND DELAY

    // The sideband leaves the selector eight cycles before the costs of its
    // slot sit in the mouth registers, and this line matches that latency.
    localparam SIDE_STAGES = 8;

    reg [SIDE_STAGES-1:0] side_valid_q;
    reg [11:0]            side_q [0:SIDE_STAGES-1];   // {last, first, beat, start}

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_valid_q <= {SIDE_STAGES{1'b0}};
        end else begin
            side_valid_q <= {side_valid_q[SIDE_STAGES-2:0], side_valid};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            side_q[0] <= 12'd0;
        end else if (side_valid) begin
            side_q[0] <= {side_last, side_first, side_beat, side_start};
        end
    end

    genvar stage;
    generate
        for (stage = 1; stage < SIDE_STAGES; stage = stage + 1) begin : side_delay
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    side_q[stage] <= 12'd0;
                end else if (side_valid_q[stage-1]) begin
                    side_q[stage] <= side_q[stage-1];
                end
            end
        end
    endgenerate

    // MOUTH REGISTERS

    reg [95:0] north_q;
    reg [95:0] south_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            north_q <= 96'd0;
            south_q <= 96'd0;
        end else begin
            north_q <= north_cost;
            south_q <= south_cost;
        end
    end

    wire         in_valid;
    wire [203:0] in_beat;             // {last, first, beat, start, costs}

    assign in_valid = side_valid_q[SIDE_STAGES-1];
    assign in_beat  = {side_q[SIDE_STAGES-1], south_q, north_q};

    // STORAGE

    // An arriving beat is always written at the write pointer, and the pointer
    // moves only if the beat did not go straight to the output register. This
    // keeps cost_ready out of the entry write enables.
    reg [203:0] entry_q [0:ENTRIES-1];
    reg [3:0]   write_ptr_q;
    reg [3:0]   read_ptr_q;
    reg [3:0]   count_q;

    wire        take;
    wire        out_free;
    wire        stored;
    wire        bypass;
    wire        push;
    wire        pop;
    reg         out_valid_q;
    reg [203:0] out_q;

    assign take     = out_valid_q & cost_ready;
    assign out_free = ~out_valid_q | take;
    assign stored   = (count_q != 4'd0);
    assign bypass   = out_free & ~stored;
    assign push     = in_valid & ~bypass;
    assign pop      = out_free & stored;

    genvar slot;
    generate
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin : storage
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_q[slot] <= 204'd0;
                end else if (in_valid && write_ptr_q == slot) begin
                    entry_q[slot] <= in_beat;
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= 4'd0;
        end else if (push) begin
            write_ptr_q <= (write_ptr_q == LAST_ENTRY) ? 4'd0 : write_ptr_q + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr_q <= 4'd0;
        end else if (pop) begin
            read_ptr_q <= (read_ptr_q == LAST_ENTRY) ? 4'd0 : read_ptr_q + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 4'd0;
        end else if (push && !pop) begin
            count_q <= count_q + 4'd1;
        end else if (pop && !push) begin
            count_q <= count_q - 4'd1;
        end
    end

    // OUTPUT REGISTERS

    // The read pointer wraps after entry 14, so the read decodes entries 0
    // to 14 only and never reads past the end of the array. The entries are
    // OR-ed under a one-hot select because an if chain maps to a 15-deep
    // priority mux, which missed the clock by 0.64 ns at placement.
    reg [203:0] entry_read;
    integer     index;

    always @(*) begin
        entry_read = 204'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            entry_read = entry_read | ({204{read_ptr_q == index[3:0]}} & entry_q[index]);
        end
    end

    // These flops drive the cost pins with no logic after them.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (out_free) begin
            out_valid_q <= stored | in_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_q <= 204'd0;
        end else if (out_free && (stored || in_valid)) begin
            out_q <= stored ? entry_read : in_beat;
        end
    end

    assign cost_valid = out_valid_q;
    assign cost_data  = out_q[191:0];
    assign cost_start = out_q[199:192];
    assign cost_beat  = out_q[201:200];
    assign cost_first = out_q[202];
    assign cost_last  = out_q[203];

    // CREDIT RETURN

    reg credit_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
        end else begin
            credit_q <= take;
        end
    end

    assign credit = credit_q;

endmodule
