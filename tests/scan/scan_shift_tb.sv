`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 8192;
    localparam real PERIOD = 100.0;
    localparam real INPUT_DELAY = 10.0;   // after the falling edge

    // CLOCKS
    // All three clocks run in phase at the shift period.
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic jtag_tck = 1'b0;

    initial begin
        forever begin
            #(PERIOD / 2.0);
            clk = ~clk;
            ring_clk = ~ring_clk;
            jtag_tck = ~jtag_tck;
        end
    end

    // DESIGN
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;
    wire          pix_ready;
    wire          cost_valid;
    wire  [191:0] cost_data;
    wire  [7:0]   cost_start;
    wire  [1:0]   cost_beat;
    wire          cost_first;
    wire          cost_last;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    wire          jtag_tdo;

    elko_mic dut (
        .clk            (clk),
        .rst_n          (1'b1),
        .pix_valid      (1'b0),
        .pix_ready      (pix_ready),
        .pix_data       (128'd0),
        .pix_first      (1'b0),
        .pix_last       (1'b0),
        .cost_valid     (cost_valid),
        .cost_ready     (1'b1),
        .cost_data      (cost_data),
        .cost_start     (cost_start),
        .cost_beat      (cost_beat),
        .cost_first     (cost_first),
        .cost_last      (cost_last),
        .ring_clk       (ring_clk),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .jtag_tck       (jtag_tck),
        .jtag_trst_n    (1'b1),
        .jtag_tms       (1'b1),
        .jtag_tdi       (1'b0),
        .jtag_tdo       (jtag_tdo),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAIN LENGTHS
    // The lengths come from tracing the netlist's stitching, one hex word a chain.
    int    length [CHAINS];
    string lengths_file;
    int    longest;

    initial begin
        if (!$value$plusargs("lengths=%s", lengths_file))
            $fatal(1, "no +lengths=FILE given");
        $readmemh(lengths_file, length);
        longest = 0;
        for (int k = 0; k < CHAINS; k++) begin
            if (length[k] < 1 || length[k] > MAX_LENGTH)
                $fatal(1, "chain %0d has length %0d", k, length[k]);
            if (length[k] > longest)
                longest = length[k];
        end
    end

    // PATTERNS
    // Each chain loads an alternating pattern, then a random one, then a third pattern that only
    // pushes the random one out. What leaves scan_out[k] in cycle c must equal what entered in c - L.
    logic pattern [CHAINS][3 * MAX_LENGTH];

    function automatic string kind_of(int chain, int cycle);
        return cycle < length[chain] ? "alternating" : "random";
    endfunction

    // SHIFT
    int   seed = 1;
    int   errors [CHAINS];
    int   checked [CHAINS];
    logic bit_out;
    int   failed;

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        #0;

        for (int k = 0; k < CHAINS; k++) begin
            errors[k] = 0;
            checked[k] = 0;
            for (int cycle = 0; cycle < 3 * length[k]; cycle++) begin
                if (cycle < length[k] || cycle >= 2 * length[k])
                    pattern[k][cycle] = cycle % 2;
                else
                    pattern[k][cycle] = $urandom_range(1, 0);
            end
        end

        // Inputs change 10 ns after the falling edge, so the falling-edge flop at the head of
        // chain 7 and the rising flops of every other chain all see them a full cycle later.
        for (int cycle = 0; cycle < 3 * longest; cycle++) begin
            @(negedge clk);
            for (int k = 0; k < CHAINS; k++) begin
                int sent;
                sent = cycle - length[k];
                if (sent < 0 || sent >= 2 * length[k])
                    continue;
                bit_out = scan_out[k];
                checked[k]++;
                if (bit_out !== pattern[k][sent]) begin
                    errors[k]++;
                    if (errors[k] <= 5)
                        $display("chain %0d: %s bit %0d came out %b, went in %b", k, kind_of(k, sent),
                                 sent % length[k], bit_out, pattern[k][sent]);
                end
            end
            #(INPUT_DELAY);
            for (int k = 0; k < CHAINS; k++)
                scan_in[k] = cycle < 3 * length[k] ? pattern[k][cycle] : 1'b0;
        end

        // RESULTS
        failed = 0;
        $display("chain  length  bits checked  mismatches");
        for (int k = 0; k < CHAINS; k++) begin
            $display("%5d  %6d  %12d  %10d", k, length[k], checked[k], errors[k]);
            if (errors[k] != 0 || checked[k] != 2 * length[k])
                failed++;
        end
        if (failed != 0)
            $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
        else
            $display("scan shift: PASS, %0d chains, alternating and random patterns (seed %0d)", CHAINS, seed);
        $finish;
    end

endmodule
