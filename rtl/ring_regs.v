// Configuration and status registers behind the ring node.
module ring_regs (
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        write_en,
    input  wire [7:0]  address,
    input  wire [11:0] write_data,
    output reg  [15:0] read_data,
    output wire        pass_req,
    output wire        cfg_mode,
    output wire        cfg_accum,
    output wire [11:0] cfg_offset,
    output wire [3:0]  cfg_shift,
    input  wire        pass_ack_sync,
    output wire        snap_req,
    input  wire        snap_ack_sync,
    input  wire [15:0] snap_status,
    input  wire [15:0] snap_rebuild,
    input  wire [3:0]  columns
);

    localparam [7:0] ADDR_ID       = 8'h00;
    localparam [7:0] ADDR_CONTROL  = 8'h01;
    localparam [7:0] ADDR_OFFSET   = 8'h02;
    localparam [7:0] ADDR_SHIFT    = 8'h03;
    localparam [7:0] ADDR_STATUS   = 8'h04;
    localparam [7:0] ADDR_COLUMNS  = 8'h05;
    localparam [7:0] ADDR_REBUILD  = 8'h06;

    localparam [15:0] ID_VALUE = 16'hE1C0;

    reg        req_q;           // CONTROL.REQ
    reg        pass_req_q;
    reg        mode_q;
    reg        accum_q;
    reg [11:0] offset_q;
    reg [3:0]  shift_q;
    reg        snap_req_q;
    reg [1:0]  copies_q;        // copies taken under the present acknowledge, up to 2
    reg [30:0] newer_copy_q;    // {rebuild, status without bit 7}
    reg [30:0] older_copy_q;
    reg [14:0] status_q;        // snapshot without bit 7
    reg [15:0] rebuild_q;

    wire cfg_write;

    assign cfg_write = write_en && !req_q;

    // PASS REQUEST
    // A request written while the previous acknowledge is still high waits in
    // req_q until that acknowledge falls. Raising pass_req over a stale
    // acknowledge would clear it before the core had seen it.
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_q <= 1'b0;
            pass_req_q <= 1'b0;
        end else if (pass_req_q && pass_ack_sync) begin
            req_q <= 1'b0;
            pass_req_q <= 1'b0;
        end else if (req_q && !pass_ack_sync) begin
            pass_req_q <= 1'b1;
        end else if (cfg_write && address == ADDR_CONTROL) begin
            req_q <= write_data[0];
        end
    end

    // CONFIGURATION
    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= 1'b0;
            accum_q <= 1'b0;
            offset_q <= 12'd0;
            shift_q <= 4'd0;
        end else if (cfg_write) begin
            case (address)
                ADDR_CONTROL: begin
                    mode_q <= write_data[1];
                    accum_q <= write_data[2];
                end
                ADDR_OFFSET: offset_q <= write_data[11:0];
                ADDR_SHIFT: shift_q <= write_data[3:0];
                default: ;
            endcase
        end
    end

    // STATUS SNAPSHOT
    // The core holds snap_status and snap_rebuild while its acknowledge is
    // high. A core reset can still change them while the synchronized
    // acknowledge is high, so the hold registers are copied on consecutive
    // edges and a snapshot is taken only when the last two copies agree.
    // Otherwise the request stays high and copying goes on.
    wire [30:0] held = {snap_rebuild, snap_status[15:8], snap_status[6:0]};

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            newer_copy_q <= 31'd0;
            older_copy_q <= 31'd0;
        end else if (snap_req_q && snap_ack_sync) begin
            newer_copy_q <= held;
            older_copy_q <= newer_copy_q;
        end
    end

    always @(posedge ring_clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_req_q <= 1'b0;
            copies_q <= 2'd0;
            status_q <= 15'd0;
            rebuild_q <= 16'd0;
        end else if (!snap_req_q) begin
            copies_q <= 2'd0;
            if (!snap_ack_sync)
                snap_req_q <= 1'b1;
        end else if (!snap_ack_sync) begin
            copies_q <= 2'd0;
        end else if (copies_q != 2'd2) begin
            copies_q <= copies_q + 2'd1;
        end else if (newer_copy_q == older_copy_q) begin
            snap_req_q <= 1'b0;
            copies_q <= 2'd0;
            status_q <= newer_copy_q[14:0];
            rebuild_q <= newer_copy_q[30:15];
        end
    end

    // READ MUX
    always @(*) begin
        case (address)
            ADDR_ID: read_data = ID_VALUE;
            ADDR_CONTROL: read_data = {13'd0, accum_q, mode_q, req_q};
            ADDR_OFFSET: read_data = {4'd0, offset_q};
            ADDR_SHIFT: read_data = {12'd0, shift_q};
            ADDR_STATUS: read_data = {status_q[14:7], req_q, status_q[6:0]};
            ADDR_COLUMNS: read_data = {12'd0, columns};
            ADDR_REBUILD: read_data = rebuild_q;
            default: read_data = 16'd0;
        endcase
    end

    assign pass_req = pass_req_q;
    assign cfg_mode = mode_q;
    assign cfg_accum = accum_q;
    assign cfg_offset = offset_q;
    assign cfg_shift = shift_q;
    assign snap_req = snap_req_q;

endmodule
