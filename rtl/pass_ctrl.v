// Pass sequencer with the core side of the ring and TAP handshakes.
module pass_ctrl (
    input         clk,
    input         rst_n,

    input         pix_valid,
    input         pix_first,
    input         pix_last,
    output        pix_ready,

    input         pass_req,
    input         cfg_mode,
    input         cfg_accum,
    input  [11:0] cfg_offset,
    input  [3:0]  cfg_shift,
    output        pass_ack,

    input         snap_req,
    output        snap_ack,
    output [15:0] snap_status,
    output [15:0] snap_rebuild,

    input         bist_req,
    output        bist_ack,
    output        bist_start,
    input         bist_busy,

    output [11:0] offset,
    output [3:0]  shift,
    output        accumulate,
    output        window_clear,
    output        clear_en,
    output [7:0]  clear_addr,

    output        slot_valid,
    output [1:0]  slot_pixel,
    output [1:0]  slot_beat,
    output        slot_first,
    output        slot_last,
    input         credit,

    output        engine_start,
    input         engine_done,

    output        front_enable,
    output        hist_enable,
    output        table_enable,
    output        engine_enable,
    output        cost_out_enable,
    output        mbist_enable
);

    localparam [2:0] S_CLEAR      = 3'd0;
    localparam [2:0] S_IDLE       = 3'd1;
    localparam [2:0] S_HIST       = 3'd2;
    localparam [2:0] S_MATCH      = 3'd3;
    localparam [2:0] S_DRAIN      = 3'd4;
    localparam [2:0] S_REBUILD    = 3'd5;
    localparam [2:0] S_BIST       = 3'd6;
    localparam [2:0] S_BIST_CLEAR = 3'd7;

    // Equal to the capacity of the cost output FIFO.
    localparam [4:0] CREDITS = 5'd16;

    // A pass ends once the last histogram write has landed (ten cycles after
    // the pix_last beat is taken) and the last lookup is in its cost register
    // (ten cycles after its slot is issued).
    localparam [3:0] DRAIN_LAST = 4'd9;

    // The table and histogram gates stay open this long after a rebuild, for
    // the table writes still in the broadcast stages.
    localparam [2:0] TAIL_CYCLES = 3'd6;

    reg [2:0] state_q;
    reg [2:0] state_next;
    reg       table_valid_q;
    reg       refused_q;
    reg       aborted_q;

    // CROSSINGS

    wire pass_sync;
    wire snap_sync;
    wire bist_sync;

    sync_bit u_pass_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (pass_req),
        .q     (pass_sync)
    );

    sync_bit u_snap_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (snap_req),
        .q     (snap_sync)
    );

    sync_bit u_bist_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_req),
        .q     (bist_sync)
    );

    // SETTLING AFTER RESET

    // The request synchronizers read 0 for their first two cycles whatever the
    // pin holds, so a request is judged only from the fourth cycle on.
    reg [1:0] settle_q;
    wire      settled;

    assign settled = (settle_q == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_q <= 2'd0;
        end else if (!settled) begin
            settle_q <= settle_q + 2'd1;
        end
    end

    // A request that is already high when the core settles was made before
    // its reset. It is acknowledged without running, and requests are taken
    // only after one has been seen low.
    reg  pass_armed_q;
    reg  bist_armed_q;
    reg  pass_ack_q;
    reg  bist_ack_q;
    wire pass_stale;
    wire bist_stale;
    wire pass_call;
    wire bist_call;

    assign pass_stale = settled & ~pass_armed_q & pass_sync & ~pass_ack_q;
    assign bist_stale = settled & ~bist_armed_q & bist_sync & ~bist_ack_q;
    assign pass_call  = pass_armed_q & pass_sync & ~pass_ack_q;
    assign bist_call  = bist_armed_q & bist_sync & ~bist_ack_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_armed_q <= 1'b0;
            bist_armed_q <= 1'b0;
        end else begin
            if (settled && !pass_sync) begin
                pass_armed_q <= 1'b1;
            end
            if (settled && !bist_sync) begin
                bist_armed_q <= 1'b1;
            end
        end
    end

    // ACCEPTANCE GUARD

    // The configuration is copied when a request is seen and kept only if the
    // request is still high four cycles later, because a ring reset during the
    // copy withdraws the request and may corrupt the configuration.
    reg       guard_q;
    reg       guard_bist_q;
    reg [1:0] guard_count_q;
    reg        mode_q;
    reg        accumulate_q;
    reg [11:0] offset_q;
    reg [3:0]  shift_q;
    wire      idle;
    wire      guard_start;
    wire      guard_end;
    wire      accept_pass;
    wire      accept_bist;
    wire      refuse;

    assign idle        = (state_q == S_IDLE);
    assign guard_start = idle & ~guard_q & (bist_call | pass_call);
    assign guard_end   = guard_q & (guard_count_q == 2'd3);
    assign accept_bist = guard_end & guard_bist_q & bist_sync;
    assign accept_pass = guard_end & ~guard_bist_q & pass_sync;
    assign refuse      = accept_pass & mode_q & ~table_valid_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_q       <= 1'b0;
            guard_bist_q  <= 1'b0;
            guard_count_q <= 2'd0;
        end else if (guard_start) begin
            guard_q       <= 1'b1;
            guard_bist_q  <= bist_call;
            guard_count_q <= 2'd0;
        end else if (guard_end) begin
            guard_q       <= 1'b0;
        end else if (guard_q) begin
            guard_count_q <= guard_count_q + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q       <= 1'b0;
            accumulate_q <= 1'b0;
            offset_q     <= 12'd0;
            shift_q      <= 4'd0;
        end else if (guard_start && !bist_call) begin
            mode_q       <= cfg_mode;
            accumulate_q <= ~cfg_mode | cfg_accum;
            offset_q     <= cfg_offset;
            shift_q      <= cfg_shift;
        end
    end

    // ACKNOWLEDGES

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_ack_q <= 1'b0;
        end else if (pass_ack_q && !pass_sync) begin
            pass_ack_q <= 1'b0;
        end else if (pass_stale || accept_pass) begin
            pass_ack_q <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_ack_q <= 1'b0;
        end else if (bist_ack_q && !bist_sync) begin
            bist_ack_q <= 1'b0;
        end else if (bist_stale || accept_bist) begin
            bist_ack_q <= 1'b1;
        end
    end

    // BEATS AND SLOTS

    // In a matching pass a beat is taken only when at most two slots of the
    // previous beat are left and enough credits are banked to issue them in
    // the next two cycles. Its own slots start two cycles after it is taken.
    // The selector reads the window two cycles after a slot is issued and the
    // window shows a beat from four cycles after it is taken, so every slot
    // sees the window of its own beat.
    reg       pix_ready_q;
    reg       waiting_q;
    reg       waiting_first_q;
    reg       waiting_last_q;
    reg       group_q;
    reg [3:0] index_q;                // next slot, {pixel, beat}
    reg       group_first_q;
    reg       group_last_q;
    reg [4:0] credits_q;
    wire      accept;
    wire      issue;
    wire      closing;
    wire      load_group;
    wire      group_next;
    wire [3:0] index_next;
    wire      waiting_next;
    wire [4:0] credits_next;
    wire      slots_fit;

    assign accept       = pix_valid & pix_ready_q;
    assign issue        = group_q & ((credits_q != 5'd0) | credit);
    assign closing      = issue & (index_q == 4'd15);
    assign load_group   = waiting_q & (~group_q | closing);
    assign group_next   = load_group | (group_q & ~closing);
    assign index_next   = load_group ? 4'd0 : (issue ? index_q + 4'd1 : index_q);
    assign waiting_next = (accept & (state_q == S_MATCH)) | (waiting_q & ~load_group);
    assign credits_next = credits_q - {4'd0, issue} + {4'd0, credit};
    assign slots_fit    = ~waiting_next & (~group_next | (index_next == 4'd15 & credits_next != 5'd0) | (index_next == 4'd14 & credits_next > 5'd1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waiting_q       <= 1'b0;
            waiting_first_q <= 1'b0;
            waiting_last_q  <= 1'b0;
        end else begin
            waiting_q <= waiting_next;
            if (accept && state_q == S_MATCH) begin
                waiting_first_q <= pix_first;
                waiting_last_q  <= pix_last;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_q       <= 1'b0;
            index_q       <= 4'd0;
            group_first_q <= 1'b0;
            group_last_q  <= 1'b0;
            credits_q     <= CREDITS;
        end else begin
            group_q   <= group_next;
            index_q   <= index_next;
            credits_q <= credits_next;
            if (load_group) begin
                group_first_q <= waiting_first_q;
                group_last_q  <= waiting_last_q;
            end
        end
    end

    reg       slot_valid_q;
    reg [3:0] slot_index_q;
    reg       slot_first_q;
    reg       slot_last_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_valid_q <= 1'b0;
        end else begin
            slot_valid_q <= issue;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_index_q <= 4'd0;
            slot_first_q <= 1'b0;
            slot_last_q  <= 1'b0;
        end else if (issue) begin
            slot_index_q <= index_q;
            slot_first_q <= group_first_q;
            slot_last_q  <= group_last_q;
        end
    end

    // DRAIN COUNT

    reg  [3:0] drain_q;
    wire       drained;

    assign drained = (drain_q == 4'd0) & ~group_q & ~waiting_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= 4'd0;
        end else if ((accept && pix_last) || issue) begin
            drain_q <= DRAIN_LAST;
        end else if (drain_q != 4'd0) begin
            drain_q <= drain_q - 4'd1;
        end
    end

    // CLEAR AND BIST PROGRESS

    reg [7:0] clear_addr_q;
    reg       bist_started_q;
    wire      clear_done;
    wire      bist_done;

    assign clear_done = (clear_addr_q == 8'd255);
    assign bist_done  = bist_started_q & ~bist_busy;

    // STATE

    always @(*) begin
        state_next = state_q;
        case (state_q)
            S_CLEAR: begin
                if (clear_done) begin
                    state_next = S_IDLE;
                end
            end
            S_IDLE: begin
                if (accept_bist) begin
                    state_next = S_BIST;
                end else if (accept_pass && !refuse) begin
                    state_next = mode_q ? S_MATCH : S_HIST;
                end
            end
            S_HIST: begin
                if (accept && pix_last) begin
                    state_next = S_DRAIN;
                end
            end
            S_MATCH: begin
                if (accept && pix_last) begin
                    state_next = S_DRAIN;
                end
            end
            S_DRAIN: begin
                if (drained) begin
                    state_next = accumulate_q ? S_REBUILD : S_IDLE;
                end
            end
            S_REBUILD: begin
                if (engine_done) begin
                    state_next = S_IDLE;
                end
            end
            S_BIST: begin
                if (bist_done) begin
                    state_next = S_BIST_CLEAR;
                end
            end
            default: begin
                if (clear_done) begin
                    state_next = S_IDLE;
                end
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= S_CLEAR;
        end else begin
            state_q <= state_next;
        end
    end

    // CLEAR ADDRESS

    // The clear starts in the first cycle after reset, so its enable resets to 1.
    reg  clear_en_q;
    wire clearing_next;

    assign clearing_next = (state_next == S_CLEAR) | (state_next == S_BIST_CLEAR);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_en_q   <= 1'b1;
            clear_addr_q <= 8'd0;
        end else begin
            clear_en_q   <= clearing_next;
            clear_addr_q <= (clearing_next && clear_en_q) ? clear_addr_q + 8'd1 : 8'd0;
        end
    end

    // PIXEL READY

    wire taking_next;

    assign taking_next = ((state_next == S_HIST) | ((state_next == S_MATCH) & slots_fit)) & ~(accept & pix_last);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pix_ready_q <= 1'b0;
        end else begin
            pix_ready_q <= taking_next;
        end
    end

    // START PULSES

    reg window_clear_q;
    reg engine_start_q;
    reg bist_start_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_clear_q <= 1'b0;
            engine_start_q <= 1'b0;
            bist_start_q   <= 1'b0;
        end else begin
            window_clear_q <= idle & accept_pass & ~refuse & ~accept_bist;
            engine_start_q <= (state_q == S_DRAIN) & (state_next == S_REBUILD);
            bist_start_q   <= idle & accept_bist;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_started_q <= 1'b0;
        end else begin
            bist_started_q <= (state_q == S_BIST);
        end
    end

    // STATUS

    reg [7:0]  pass_count_q;
    reg [15:0] rebuild_count_q;
    reg [15:0] rebuild_cycles_q;
    wire       pass_end;

    assign pass_end = ((state_q == S_DRAIN) & (state_next == S_IDLE)) | ((state_q == S_REBUILD) & engine_done);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid_q <= 1'b0;
        end else if (accept_bist || engine_start_q) begin
            table_valid_q <= 1'b0;
        end else if (state_q == S_REBUILD && engine_done) begin
            table_valid_q <= 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refused_q <= 1'b0;
            aborted_q <= 1'b0;
        end else if (pass_stale) begin
            refused_q <= 1'b0;
            aborted_q <= 1'b1;
        end else if (accept_pass) begin
            refused_q <= refuse;
            aborted_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count_q <= 8'd0;
        end else if (pass_end) begin
            pass_count_q <= pass_count_q + 8'd1;
        end
    end

    // The count covers the cycles from the start pulse to the done pulse, both included.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rebuild_count_q  <= 16'd0;
            rebuild_cycles_q <= 16'd0;
        end else if (state_q == S_REBUILD) begin
            rebuild_count_q <= rebuild_count_q + 16'd1;
            if (engine_done) begin
                rebuild_cycles_q <= rebuild_count_q + 16'd1;
            end
        end else begin
            rebuild_count_q <= 16'd0;
        end
    end

    wire [15:0] status;
    wire        pass_busy;
    wire        clearing;
    wire        bist_running;

    assign pass_busy    = (state_q == S_HIST) | (state_q == S_MATCH) | (state_q == S_DRAIN) | (state_q == S_REBUILD);
    assign clearing     = (state_q == S_CLEAR) | (state_q == S_BIST_CLEAR);
    assign bist_running = (state_q == S_BIST) | (state_q == S_BIST_CLEAR);
    assign status       = {pass_count_q, 1'b0, bist_running, aborted_q, refused_q, table_valid_q, clearing, (state_q == S_REBUILD), pass_busy};

    // STATUS SNAPSHOT

    reg        snap_ack_q;
    reg [15:0] snap_status_q;
    reg [15:0] snap_rebuild_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_ack_q <= 1'b0;
        end else if (snap_sync && !snap_ack_q) begin
            snap_ack_q <= 1'b1;
        end else if (!snap_sync && snap_ack_q) begin
            snap_ack_q <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_status_q  <= 16'd0;
            snap_rebuild_q <= 16'd0;
        end else if (snap_sync && !snap_ack_q) begin
            snap_status_q  <= status;
            snap_rebuild_q <= rebuild_cycles_q;
        end
    end

    // CLOCK ENABLES

    // Each enable is registered from the next state, so that it is high in
    // every cycle whose closing edge the unit needs.
    reg  [2:0] tail_q;
    reg        front_enable_q;
    reg        hist_enable_q;
    reg        table_enable_q;
    reg        engine_enable_q;
    reg        cost_out_enable_q;
    reg        mbist_enable_q;
    wire [2:0] tail_next;
    wire       passing_next;
    wire       rebuilding_next;

    assign tail_next       = ((state_q == S_REBUILD) && engine_done) ? TAIL_CYCLES : ((tail_q != 3'd0) ? tail_q - 3'd1 : 3'd0);
    assign passing_next    = (state_next == S_HIST) | (state_next == S_MATCH) | (state_next == S_DRAIN);
    assign rebuilding_next = (state_next == S_REBUILD) | (tail_next != 3'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_q            <= 3'd0;
            front_enable_q    <= 1'b0;
            hist_enable_q     <= 1'b1;
            table_enable_q    <= 1'b0;
            engine_enable_q   <= 1'b0;
            cost_out_enable_q <= 1'b0;
            mbist_enable_q    <= 1'b0;
        end else begin
            tail_q            <= tail_next;
            front_enable_q    <= passing_next;
            hist_enable_q     <= clearing_next | (state_next == S_BIST) | rebuilding_next | (passing_next & accumulate_q);
            table_enable_q    <= (state_next == S_BIST) | rebuilding_next | (passing_next & mode_q);
            engine_enable_q   <= rebuilding_next;
            cost_out_enable_q <= (credits_next != CREDITS);
            mbist_enable_q    <= (state_next == S_BIST);
        end
    end

    // OUTPUTS

    assign pix_ready       = pix_ready_q;
    assign pass_ack        = pass_ack_q;
    assign snap_ack        = snap_ack_q;
    assign snap_status     = snap_status_q;
    assign snap_rebuild    = snap_rebuild_q;
    assign bist_ack        = bist_ack_q;
    assign bist_start      = bist_start_q;
    assign offset          = offset_q;
    assign shift           = shift_q;
    assign accumulate      = accumulate_q;
    assign window_clear    = window_clear_q;
    assign clear_en        = clear_en_q;
    assign clear_addr      = clear_addr_q;
    assign slot_valid      = slot_valid_q;
    assign slot_pixel      = slot_index_q[3:2];
    assign slot_beat       = slot_index_q[1:0];
    assign slot_first      = slot_first_q;
    assign slot_last       = slot_last_q;
    assign engine_start    = engine_start_q;
    assign front_enable    = front_enable_q;
    assign hist_enable     = hist_enable_q;
    assign table_enable    = table_enable_q;
    assign engine_enable   = engine_enable_q;
    assign cost_out_enable = cost_out_enable_q;
    assign mbist_enable    = mbist_enable_q;

endmodule
