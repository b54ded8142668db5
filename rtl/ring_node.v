// Register ring node that forwards packet bytes and executes its own.
module ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        scan_mode,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    output wire        pass_req,
    output wire        cfg_mode,
    output wire        cfg_accum,
    output wire [11:0] cfg_offset,
    output wire [3:0]  cfg_shift,
    input  wire        pass_ack,
    output wire        snap_req,
    input  wire        snap_ack,
    input  wire [15:0] snap_status,
    input  wire [15:0] snap_rebuild,
    input  wire [3:0]  columns
);

    localparam [1:0] OP_WRITE    = 2'b01;
    localparam [1:0] OP_READ     = 2'b10;
    localparam [1:0] OP_RESPONSE = 2'b11;

    wire        rst_n;
    wire        pass_ack_sync;
    wire        snap_ack_sync;
    wire [15:0] read_data;

    reg  [1:0]  byte_count_q;
    reg         execute_q;      // packet addressed to this node
    reg         execute_read_q;
    reg  [7:0]  address_q;
    reg  [7:0]  held_byte_q;    // write data high byte or read data low byte
    reg         out_valid_q;
    reg  [7:0]  out_data_q;

    wire [1:0]  in_op;
    wire [5:0]  in_hop;
    wire        is_request;
    wire        hop_zero;
    wire        write_en;
    reg  [7:0]  out_byte;

    // RESET AND CROSSINGS
    reset_sync u_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (rst_n)
    );

    sync_bit u_pass_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (pass_ack),
        .q     (pass_ack_sync)
    );

    sync_bit u_snap_ack_sync (
        .clk   (ring_clk),
        .rst_n (rst_n),
        .d     (snap_ack),
        .q     (snap_ack_sync)
    );

    // HEADER DECODE
    assign in_op = ring_in_data[7:6];
    assign in_hop = ring_in_data[5:0];
    assign is_request = (in_op == OP_WRITE) || (in_op == OP_READ);
    assign hop_zero = (in_hop == 6'd0);

    assign write_en = ring_in_valid && (byte_count_q == 2'd3) && execute_q && !execute_read_q;

    // FORWARDED BYTE
    always @(*) begin
        out_byte = ring_in_data;
        case (byte_count_q)
            2'd0:
                if (is_request && hop_zero)
                    out_byte = {OP_RESPONSE, in_hop};
                else if (is_request)
                    out_byte = {in_op, in_hop - 6'd1};
            2'd2:
                if (execute_q && execute_read_q)
                    out_byte = read_data[15:8];
            2'd3:
                if (execute_q && execute_read_q)
                    out_byte = held_byte_q;
            default: ;
        endcase
    end

    // BYTE PIPELINE
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_count_q <= 2'd0;
            out_valid_q <= 1'b0;
            out_data_q <= 8'd0;
        end else begin
            out_valid_q <= ring_in_valid;
            if (ring_in_valid) begin
                byte_count_q <= byte_count_q + 2'd1;
                out_data_q <= out_byte;
            end
        end
    end

    // PACKET STATE
    // The read value is taken whole when B2 arrives, so that B2 and B3 come
    // from one snapshot even if the register changes in between.
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            execute_q <= 1'b0;
            execute_read_q <= 1'b0;
            address_q <= 8'd0;
            held_byte_q <= 8'd0;
        end else if (ring_in_valid) begin
            case (byte_count_q)
                2'd0: begin
                    execute_q <= is_request && hop_zero;
                    execute_read_q <= (in_op == OP_READ);
                end
                2'd1:
                    if (execute_q)
                        address_q <= ring_in_data;
                2'd2:
                    if (execute_q)
                        held_byte_q <= execute_read_q ? read_data[7:0] : ring_in_data;
                default: ;
            endcase
        end
    end

    // REGISTER FILE
    ring_regs u_regs (
        .ring_clk      (ring_clk),
        .rst_n         (rst_n),
        .write_en      (write_en),
        .address       (address_q),
        .write_data    ({held_byte_q[3:0], ring_in_data}),
        .read_data     (read_data),
        .pass_req      (pass_req),
        .cfg_mode      (cfg_mode),
        .cfg_accum     (cfg_accum),
        .cfg_offset    (cfg_offset),
        .cfg_shift     (cfg_shift),
        .pass_ack_sync (pass_ack_sync),
        .snap_req      (snap_req),
        .snap_ack_sync (snap_ack_sync),
        .snap_status   (snap_status),
        .snap_rebuild  (snap_rebuild),
        .columns       (columns)
    );

    assign ring_out_valid = out_valid_q;
    assign ring_out_data = out_data_q;

endmodule
