`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD = 7.692;
    localparam real RING_PERIOD = 50.0;
    localparam real TCK_PERIOD = 100.0;
    localparam real TRST_LENGTH = 100.0;
    localparam int  RESET_CYCLES = 4;
    localparam int  SETTLE_CYCLES = 2;
    localparam int  RUN_CYCLES = 300;    // of each clock, counted from its check's start

    // CLOCKS
    // The clocks are asynchronous, so each starts at its own phase.
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic jtag_tck = 1'b0;

    initial begin
        #1.3;
        forever #(CLK_PERIOD / 2.0) clk = ~clk;
    end

    initial begin
        #3.7;
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    initial begin
        #11.3;
        forever #(TCK_PERIOD / 2.0) jtag_tck = ~jtag_tck;
    end

    // DESIGN
    logic rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    logic jtag_trst_n = 1'b1;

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
    wire  [7:0]   scan_out;

    elko_mic dut (
        .clk            (clk),
        .rst_n          (rst_n),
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
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .jtag_tck       (jtag_tck),
        .jtag_trst_n    (jtag_trst_n),
        .jtag_tms       (1'b1),
        .jtag_tdi       (1'b0),
        .jtag_tdo       (jtag_tdo),
        .scan_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    // RESETS
    // Each reset pin starts high, so that its assertion is an edge, and changes away from its
    // clock's rising edge. TMS stays high while TRST rises.
    bit core_check;
    bit ring_check;
    bit tap_check;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge clk);
        core_check = 1'b1;
    end

    initial begin
        repeat (2) @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge ring_clk);
        ring_check = 1'b1;
    end

    initial begin
        @(negedge jtag_tck);
        #(TCK_PERIOD / 4.0);
        jtag_trst_n = 1'b0;
        #(TRST_LENGTH);
        jtag_trst_n = 1'b1;
        repeat (SETTLE_CYCLES) @(posedge jtag_tck);
        tap_check = 1'b1;
    end

    // CHECKS
    // Every output is sampled at both edges of its clock once its check has started.
    localparam int SIGNALS = 7;
    localparam int CORE_SIGNALS = 5;
    localparam string NAMES [SIGNALS] = '{"pix_ready", "cost_valid", "cost_first", "cost_last",
                                            "cost_beat", "ring_out_valid", "jtag_tdo"};
    localparam string CLOCKS [SIGNALS] = '{"clk", "clk", "clk", "clk", "clk", "ring_clk", "jtag_tck"};
    localparam int WIDTHS [SIGNALS] = '{1, 1, 1, 1, 2, 1, 1};

    logic [1:0] outputs [SIGNALS];
    bit         unknown_at_start [SIGNALS];
    int         samples [SIGNALS];
    int         unknown [SIGNALS];
    real        first_unknown [SIGNALS];
    int         core_cycles;
    int         ring_cycles;
    int         tap_cycles;

    assign outputs = '{{1'b0, pix_ready}, {1'b0, cost_valid}, {1'b0, cost_first}, {1'b0, cost_last},
                       cost_beat, {1'b0, ring_out_valid}, {1'b0, jtag_tdo}};

    function automatic void sample(int index);
        logic [1:0] value;
        value = outputs[index];
        samples[index]++;
        if ($isunknown(value)) begin
            if (unknown[index] == 0) begin
                first_unknown[index] = $realtime;
                $display("%0.3f ns: %s is %s", $realtime, NAMES[index],
                         WIDTHS[index] == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value));
            end
            unknown[index]++;
        end
    endfunction

    // Flops start unknown in a four-state run, so every output must be unknown before the first
    // clock edge, or the run could not show a missing reset.
    initial begin
        #1;
        for (int i = 0; i < SIGNALS; i++)
            unknown_at_start[i] = $isunknown(outputs[i]);
    end

    always @(clk) begin
        if (core_check) begin
            for (int i = 0; i < CORE_SIGNALS; i++)
                sample(i);
            if (clk)
                core_cycles++;
        end
    end

    always @(ring_clk) begin
        if (ring_check) begin
            sample(5);
            if (ring_clk)
                ring_cycles++;
        end
    end

    always @(jtag_tck) begin
        if (tap_check) begin
            sample(6);
            if (jtag_tck)
                tap_cycles++;
        end
    end

    // RESULTS
    int failed;

    function automatic string padded(string text, int width);
        while (text.len() < width)
            text = {text, " "};
        return text;
    endfunction

    initial begin
        wait (core_cycles >= RUN_CYCLES && ring_cycles >= RUN_CYCLES && tap_cycles >= RUN_CYCLES);
        failed = 0;
        $display("signal          clock     at start  samples  unknown  first unknown (ns)");
        for (int i = 0; i < SIGNALS; i++) begin
            $display("%s  %s  %s  %7d  %7d  %s", padded(NAMES[i], 14), padded(CLOCKS[i], 8),
                     unknown_at_start[i] ? "unknown " : "known   ", samples[i], unknown[i],
                     unknown[i] != 0 ? $sformatf("%0.3f", first_unknown[i]) : "-");
            if (unknown[i] != 0 || samples[i] == 0 || !unknown_at_start[i])
                failed++;
        end
        if (failed != 0)
            $error("reset X check: FAIL, %0d of %0d outputs unknown after reset", failed, SIGNALS);
        else
            $display("reset X check: PASS, %0d clk, %0d ring_clk and %0d jtag_tck cycles", core_cycles,
                     ring_cycles, tap_cycles);
        $finish;
    end

endmodule
