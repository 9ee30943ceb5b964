// ----------------------------------------------------------------------------
// mee_front.v   Request front end
// ----------------------------------------------------------------------------

module mee_front #(
    parameter HASH_LANES = 4
) (
    input  wire                      clk,
    input  wire                      rst_n,
    input  wire                      test_clear,
    input  wire                      key_loaded,
    input  wire                      tree_ready,
    input  wire [9:0]                region_base,
    input  wire [11:0]               md_base,

    input  wire                      sch_req_valid,
    output wire                      sch_req_ready,
    input  wire [39:0]               sch_req_addr,
    input  wire                      sch_req_op,
    input  wire [7:0]                sch_req_id,
    output wire                      sch_rsp_valid,
    input  wire                      sch_rsp_ready,
    output wire [7:0]                sch_rsp_id,
    output wire                      sch_rsp_pass,

    output wire                      aes_preq_valid,
    input  wire                      aes_preq_ready,
    output wire [109:0]              aes_preq_data,
    output wire [1:0]                aes_preq_kind,
    output wire [5:0]                aes_preq_tag,
    input  wire                      aes_pad_valid,
    output wire                      aes_pad_ready,
    input  wire [55:0]               aes_pad_data,
    input  wire [5:0]                aes_pad_tag,
    input  wire                      aes_ct_valid,
    output wire                      aes_ct_ready,
    input  wire [255:0]              aes_ct_data,
    input  wire [5:0]                aes_ct_tag,
    input  wire                      aes_ct_last,

    output wire                      xb_req_valid,
    input  wire                      xb_req_gnt,
    output wire [2:0]                xb_req_op,
    output wire [1:0]                xb_req_level,
    output wire [23:0]               xb_req_index,
    output wire [5:0]                xb_req_slot,
    output wire [511:0]              xb_req_data,
    input  wire                      xb_rsp_valid,
    input  wire                      xb_rsp_hit,
    input  wire                      xb_rsp_overflow,
    input  wire [511:0]              xb_rsp_block,

    output wire                      miss_valid,
    input  wire                      miss_ready,
    output wire [23:0]               miss_leaf,
    input  wire                      done_valid,
    input  wire [23:0]               done_leaf,
    input  wire                      done_pass,
    output wire                      ovf_valid,
    input  wire                      ovf_ready,
    output wire [23:0]               ovf_leaf,
    input  wire                      lock_valid,
    input  wire [1:0]                lock_level,
    input  wire [23:0]               lock_index,
    output wire                      front_drained,
    input  wire                      mwr_valid,
    output wire                      mwr_ready,
    input  wire [29:0]               mwr_line,
    input  wire [55:0]               mwr_mac,

    input  wire [1:0]                xpreq_valid,
    output wire [1:0]                xpreq_ready,
    input  wire [219:0]              xpreq_data,
    input  wire [3:0]                xpreq_kind,
    input  wire [11:0]               xpreq_tag,
    output wire                      pad_valid,
    output wire [5:0]                pad_tag,
    output wire [55:0]               pad_data,
    output wire                      ct_valid,
    output wire [5:0]                ct_tag,
    output wire [255:0]              ct_data,
    output wire                      ct_last,

    input  wire [1:0]                hjob_valid,
    output wire [1:0]                hjob_ready,
    input  wire [1023:0]             hjob_block,
    input  wire [111:0]              hjob_pad,
    input  wire [111:0]              hjob_mac,
    input  wire [11:0]               hjob_tag,
    output wire                      hres_valid,
    output wire [5:0]                hres_tag,
    output wire [55:0]               hres_mac,
    output wire                      hres_match,

    output wire [HASH_LANES-1:0]     lane_in_valid,
    output wire [HASH_LANES-1:0]     lane_in_first,
    output wire [HASH_LANES-1:0]     lane_in_last,
    output wire [64*HASH_LANES-1:0]  lane_in_word,
    output wire [56*HASH_LANES-1:0]  lane_in_pad,
    output wire [56*HASH_LANES-1:0]  lane_in_mac,
    output wire [6*HASH_LANES-1:0]   lane_in_tag,
    input  wire [HASH_LANES-1:0]     lane_out_valid,
    input  wire [56*HASH_LANES-1:0]  lane_out_mac,
    input  wire [HASH_LANES-1:0]     lane_out_match,
    input  wire [6*HASH_LANES-1:0]   lane_out_tag,

    output wire                      md_cmd_valid,
    input  wire                      md_cmd_ready,
    output wire                      md_cmd_write,
    output wire [39:0]               md_cmd_addr,
    output wire [5:0]                md_cmd_tag,
    output wire [511:0]              md_cmd_wdata,
    output wire [63:0]               md_cmd_wstrb,
    input  wire                      md_rd_valid,
    input  wire [5:0]                md_rd_tag,
    input  wire [511:0]              md_rd_data,

    output reg                       ev_pass,
    output reg                       ev_fail,
    output reg                       ev_range
);

    localparam DEPTH      = 16;
    localparam PAD_DEPTH  = 8;

    localparam ST_LOOKUP  = 4'd0;
    localparam ST_ISSUED  = 4'd1;
    localparam ST_MISS    = 4'd2;
    localparam ST_PARK    = 4'd3;
    localparam ST_OVF     = 4'd4;
    localparam ST_OVFWAIT = 4'd5;
    localparam ST_OVFLOCK = 4'd6;
    localparam ST_HIT     = 4'd7;
    localparam ST_DONE    = 4'd8;

    localparam OP_LOOKUP  = 3'd0;
    localparam OP_INCR    = 3'd1;

    integer e;
    integer k;

    // Test mode holds the front end idle like a reset. The port valids and the
    // request ready are gated by it as well, because the flops behind them
    // carry chain data while scan shifts.
    wire run_n = rst_n & ~test_clear;

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    reg [DEPTH-1:0] entry_valid;
    reg [3:0]       entry_state [0:DEPTH-1];
    reg [7:0]       entry_id    [0:DEPTH-1];
    reg [DEPTH-1:0] entry_write;
    reg [29:0]      entry_line  [0:DEPTH-1];
    reg [55:0]      entry_acc   [0:DEPTH-1];
    reg [DEPTH-1:0] entry_dep   [0:DEPTH-1];
    reg [DEPTH-1:0] entry_order [0:DEPTH-1];
    reg [1:0]       entry_buf   [0:DEPTH-1];
    reg [DEPTH-1:0] got_pad;
    reg [DEPTH-1:0] got_hash;
    reg [DEPTH-1:0] got_mac;
    reg [DEPTH-1:0] need_bind;
    reg [DEPTH-1:0] has_ref;
    reg [DEPTH-1:0] capture_sel;
    reg [DEPTH-1:0] update_sel;
    reg [DEPTH-1:0] entry_pass;
    reg [DEPTH-1:0] entry_check;

    reg [3:0]       head;
    reg [3:0]       tail;
    reg [4:0]       count;
    reg             req_ready_q;

    // ------------------------------------------------------------------------
    // Entry status
    // ------------------------------------------------------------------------

    function lock_covers;
        input [29:0] line;
        input        valid;
        input [1:0]  level;
        input [23:0] index;
        begin
            case (level)
                2'd0:    lock_covers = valid & (line[29:6]  == index[23:0]);
                2'd1:    lock_covers = valid & (line[29:12] == index[17:0]);
                2'd2:    lock_covers = valid & (line[29:18] == index[11:0]);
                default: lock_covers = valid & (line[29:24] == index[5:0]);
            endcase
        end
    endfunction

    reg [DEPTH-1:0] lookup_open;
    reg [DEPTH-1:0] mac_open;
    reg [DEPTH-1:0] in_flight;

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            lookup_open[e] = entry_valid[e] & (entry_state[e] < ST_HIT);
            mac_open[e]    = entry_valid[e] & (entry_state[e] != ST_DONE) & ~(~entry_write[e] & got_mac[e]);
            in_flight[e]   = entry_valid[e] & ((entry_state[e] == ST_ISSUED) | (entry_state[e] == ST_HIT));
        end
    end

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    assign sch_req_ready = req_ready_q & run_n;

    // Local copies of the region and readiness, so the compare in the
    // accept cycle needs no wire from the register block. Each follows its
    // register one cycle late, which is well inside the register bus's own
    // handshake delay.
    reg  [9:0]  region_local;
    reg         usable_local;

    always @(posedge clk) begin
        region_local <= region_base;
        usable_local <= key_loaded & tree_ready;
    end

    wire        accept     = sch_req_valid & sch_req_ready;
    wire [29:0] new_line   = sch_req_addr[29:0];
    wire        in_region  = (sch_req_addr[39:30] == region_local);
    wire        new_usable = in_region & usable_local;
    wire        new_locked = lock_covers(new_line, lock_valid, lock_level, lock_index);
    wire        new_own    = lock_valid & (lock_level == 2'd0) & (lock_index == new_line[29:6]);

    // Requests to one line look up in acceptance order, and take or write
    // their MAC slot in acceptance order, so a read never sees a counter or
    // a MAC from a later write and a write never overtakes an earlier read.
    // A new entry first waits on every open entry, and the line compare
    // narrows that set in the next cycle, out of the request port's budget.
    // The MAC-line read-ahead of a read also starts from this copy.
    reg             accepted_valid;
    reg             accepted_fetch;
    reg [3:0]       accepted_entry;
    reg [29:0]      accepted_line;
    reg [DEPTH-1:0] same_line;

    always @(posedge clk) begin
        if (!run_n) begin
            accepted_valid <= 1'b0;
            accepted_fetch <= 1'b0;
        end else begin
            accepted_valid <= accept;
            accepted_fetch <= accept & new_usable & ~sch_req_op;
        end
        accepted_entry <= tail;
        accepted_line  <= new_line;
    end

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            same_line[e] = entry_valid[e] & (entry_line[e] == accepted_line);
        end
    end

    // ------------------------------------------------------------------------
    // Lock view
    // ------------------------------------------------------------------------

    // Each entry's lock state is registered, so the front sees a lock one
    // cycle after the sequencer raises it. A lookup issued in that cycle is
    // in flight, and front_drained stays low until the view has caught up.
    reg [DEPTH-1:0] locked;
    reg [DEPTH-1:0] own_lock;
    reg             lock_seen_valid;
    reg [1:0]       lock_seen_level;
    reg [23:0]      lock_seen_index;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (accept && (tail == e)) begin
                locked[e]   <= new_locked;
                own_lock[e] <= new_own;
            end else begin
                locked[e]   <= lock_covers(entry_line[e], lock_valid, lock_level, lock_index);
                own_lock[e] <= lock_valid & (lock_level == 2'd0) & (lock_index == entry_line[e][29:6]);
            end
        end
    end

    always @(posedge clk) begin
        if (!run_n) begin
            lock_seen_valid <= 1'b0;
        end else begin
            lock_seen_valid <= lock_valid;
        end
        lock_seen_level <= lock_level;
        lock_seen_index <= lock_index;
    end

    wire lock_current = lock_seen_valid & (lock_seen_level == lock_level) & (lock_seen_index == lock_index);

    // ------------------------------------------------------------------------
    // Lookup issue
    // ------------------------------------------------------------------------

    reg             rq_valid;
    reg [3:0]       rq_entry;
    reg             rq_write;
    reg [23:0]      rq_index;
    reg [5:0]       rq_slot;

    reg [4:0]       pipe_valid;
    reg [3:0]       pipe_entry [0:4];
    reg [4:0]       pipe_write;
    reg [29:0]      pipe_line  [0:4];
    reg [63:0]      pipe_select;

    reg             rsp_valid_q;
    reg [3:0]       rsp_entry_q;
    reg             rsp_write_q;
    reg [29:0]      rsp_line_q;
    reg             rsp_hit_q;
    reg             rsp_overflow_q;
    reg [63:0]      rsp_major_q;
    reg [5:0]       rsp_minor_q;

    reg [3:0]       pad_count;

    reg [DEPTH-1:0] issue_ready;

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            issue_ready[e] = entry_valid[e] & (entry_state[e] == ST_LOOKUP) & ~locked[e]
                           & ~(|entry_dep[e]);
        end
    end

    // Oldest ready entry, counted from the head
    reg             issue_found;
    reg [3:0]       issue_pick;
    reg [DEPTH-1:0] issue_upper;

    always @(*) begin
        issue_found = 1'b0;
        issue_pick  = 4'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            issue_upper[e] = issue_ready[e] & (e >= head);
        end
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (issue_ready[e]) begin
                issue_found = 1'b1;
                issue_pick  = e;
            end
        end
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (issue_upper[e]) begin
                issue_pick = e;
            end
        end
    end

    // Every lookup in flight may need a place in the pad queue
    reg [3:0] lookups_out;

    always @(*) begin
        lookups_out = {3'd0, rq_valid} + {3'd0, rsp_valid_q};
        for (k = 0; k < 5; k = k + 1) begin
            lookups_out = lookups_out + {3'd0, pipe_valid[k]};
        end
    end

    wire rq_free     = ~rq_valid | xb_req_gnt;
    wire pad_credit  = ({1'b0, pad_count} + {1'b0, lookups_out}) < PAD_DEPTH;
    wire issue_queue = rq_free & pad_credit & issue_found;
    // A new request goes straight to the crossbar only when no entry waits
    // for a lookup and no lock is seen, so that no address compare lies
    // between the request port and the issue decision
    wire issue_new   = rq_free & pad_credit & accept & new_usable
                     & ~lock_seen_valid & ~(|lookup_open);

    always @(posedge clk) begin
        if (!run_n) begin
            rq_valid <= 1'b0;
        end else if (issue_queue) begin
            rq_valid <= 1'b1;
            rq_entry <= issue_pick;
            rq_write <= entry_write[issue_pick];
            rq_index <= entry_line[issue_pick][29:6];
            rq_slot  <= entry_line[issue_pick][5:0];
        end else if (issue_new) begin
            rq_valid <= 1'b1;
            rq_entry <= tail;
            rq_write <= sch_req_op;
            rq_index <= new_line[29:6];
            rq_slot  <= new_line[5:0];
        end else if (xb_req_gnt) begin
            rq_valid <= 1'b0;
        end
    end

    assign xb_req_valid = rq_valid;
    assign xb_req_op    = rq_write ? OP_INCR : OP_LOOKUP;
    assign xb_req_level = 2'd0;
    assign xb_req_index = rq_index;
    assign xb_req_slot  = rq_slot;
    assign xb_req_data  = 512'd0;

    // ------------------------------------------------------------------------
    // Lookup return
    // ------------------------------------------------------------------------

    // The crossbar answers exactly six cycles after the grant, so the entry
    // number rides a five-stage shift register beside the lookup
    always @(posedge clk) begin
        if (!run_n) begin
            pipe_valid <= 5'd0;
        end else begin
            pipe_valid <= {pipe_valid[3:0], rq_valid & xb_req_gnt};
        end
        pipe_entry[0] <= rq_entry;
        pipe_write[0] <= rq_write;
        pipe_line[0]  <= {rq_index, rq_slot};
        for (k = 1; k < 5; k = k + 1) begin
            pipe_entry[k] <= pipe_entry[k-1];
            pipe_write[k] <= pipe_write[k-1];
            pipe_line[k]  <= pipe_line[k-1];
        end
        pipe_select <= 64'd1 << pipe_line[3][5:0];
    end

    // The minor of the returning block is picked by a decoded slot that
    // rides the last pipeline stage, so no decode follows the block's arrival
    reg [5:0] rsp_minor;

    always @(*) begin
        rsp_minor = 6'd0;
        for (k = 0; k < 64; k = k + 1) begin
            rsp_minor = rsp_minor | ({6{pipe_select[k]}} & xb_rsp_block[64 + 6*k +: 6]);
        end
    end

    always @(posedge clk) begin
        if (!run_n) begin
            rsp_valid_q <= 1'b0;
        end else begin
            rsp_valid_q <= xb_rsp_valid & pipe_valid[4];
        end
        rsp_entry_q    <= pipe_entry[4];
        rsp_write_q    <= pipe_write[4];
        rsp_line_q     <= pipe_line[4];
        rsp_hit_q      <= xb_rsp_hit;
        rsp_overflow_q <= xb_rsp_overflow;
        rsp_major_q    <= xb_rsp_block[63:0];
        rsp_minor_q    <= rsp_minor;
    end

    wire rsp_hit      = rsp_valid_q & rsp_hit_q & ~rsp_overflow_q;
    wire rsp_miss     = rsp_valid_q & ~rsp_hit_q;

    // ------------------------------------------------------------------------
    // Pad requests
    // ------------------------------------------------------------------------

    wire [109:0] own_data = {region_base, rsp_line_q, rsp_major_q, rsp_minor_q};
    wire [1:0]   own_kind = rsp_write_q ? 2'd2 : 2'd1;
    wire [5:0]   own_tag  = {2'b00, rsp_entry_q};

    reg [109:0] pad_fifo_data [0:PAD_DEPTH-1];
    reg [1:0]   pad_fifo_kind [0:PAD_DEPTH-1];
    reg [5:0]   pad_fifo_tag  [0:PAD_DEPTH-1];
    reg [2:0]   pad_read;
    reg [2:0]   pad_write;

    wire         front_valid = (pad_count != 4'd0) | rsp_hit;
    wire [109:0] front_data  = (pad_count != 4'd0) ? pad_fifo_data[pad_read] : own_data;
    wire [1:0]   front_kind  = (pad_count != 4'd0) ? pad_fifo_kind[pad_read] : own_kind;
    wire [5:0]   front_tag   = (pad_count != 4'd0) ? pad_fifo_tag[pad_read]  : own_tag;

    reg         preq_valid_q;
    reg [109:0] preq_data_q;
    reg [1:0]   preq_kind_q;
    reg [5:0]   preq_tag_q;
    reg         skid_valid_q;
    reg [109:0] skid_data_q;
    reg [1:0]   skid_kind_q;
    reg [5:0]   skid_tag_q;
    reg [1:0]   preq_last;

    // Round robin over front, walker and sequencer
    wire [2:0] source_valid = {xpreq_valid[1], xpreq_valid[0], front_valid} & {3{~skid_valid_q}};
    reg  [2:0] source_grant;

    always @(*) begin
        source_grant = 3'b000;
        case (preq_last)
            2'd0: begin
                if (source_valid[1])      source_grant = 3'b010;
                else if (source_valid[2]) source_grant = 3'b100;
                else if (source_valid[0]) source_grant = 3'b001;
            end
            2'd1: begin
                if (source_valid[2])      source_grant = 3'b100;
                else if (source_valid[0]) source_grant = 3'b001;
                else if (source_valid[1]) source_grant = 3'b010;
            end
            default: begin
                if (source_valid[0])      source_grant = 3'b001;
                else if (source_valid[1]) source_grant = 3'b010;
                else if (source_valid[2]) source_grant = 3'b100;
            end
        endcase
    end

    assign xpreq_ready = source_grant[2:1];

    wire         new_preq      = |source_grant;
    wire [109:0] new_preq_data = source_grant[0] ? front_data :
                                 source_grant[1] ? xpreq_data[109:0] : xpreq_data[219:110];
    wire [1:0]   new_preq_kind = source_grant[0] ? front_kind :
                                 source_grant[1] ? xpreq_kind[1:0] : xpreq_kind[3:2];
    wire [5:0]   new_preq_tag  = source_grant[0] ? front_tag :
                                 source_grant[1] ? xpreq_tag[5:0] : xpreq_tag[11:6];

    wire front_taken = source_grant[0];
    wire fifo_pop    = front_taken & (pad_count != 4'd0);
    wire fifo_push   = rsp_hit & ~(front_taken & (pad_count == 4'd0));

    always @(posedge clk) begin
        if (!run_n) begin
            pad_count <= 4'd0;
            pad_read  <= 3'd0;
            pad_write <= 3'd0;
        end else begin
            pad_count <= pad_count + {3'd0, fifo_push} - {3'd0, fifo_pop};
            if (fifo_pop) begin
                pad_read <= pad_read + 3'd1;
            end
            if (fifo_push) begin
                pad_write <= pad_write + 3'd1;
            end
        end
        if (fifo_push) begin
            pad_fifo_data[pad_write] <= own_data;
            pad_fifo_kind[pad_write] <= own_kind;
            pad_fifo_tag[pad_write]  <= own_tag;
        end
    end

    // Output register with one skid register behind it, so no source waits
    // on the AES pipeline's ready within the cycle
    wire preq_move = ~preq_valid_q | aes_preq_ready;

    always @(posedge clk) begin
        if (!run_n) begin
            preq_valid_q <= 1'b0;
            preq_kind_q  <= 2'd0;
            skid_valid_q <= 1'b0;
            preq_last    <= 2'd2;
        end else begin
            if (new_preq) begin
                preq_last <= source_grant[2] ? 2'd2 : (source_grant[1] ? 2'd1 : 2'd0);
            end
            if (preq_move) begin
                if (skid_valid_q) begin
                    preq_valid_q <= 1'b1;
                    preq_data_q  <= skid_data_q;
                    preq_kind_q  <= skid_kind_q;
                    preq_tag_q   <= skid_tag_q;
                    skid_valid_q <= 1'b0;
                end else begin
                    preq_valid_q <= new_preq;
                    preq_data_q  <= new_preq_data;
                    preq_kind_q  <= new_preq_kind;
                    preq_tag_q   <= new_preq_tag;
                end
            end else if (new_preq) begin
                skid_valid_q <= 1'b1;
                skid_data_q  <= new_preq_data;
                skid_kind_q  <= new_preq_kind;
                skid_tag_q   <= new_preq_tag;
            end
        end
    end

    assign aes_preq_valid = preq_valid_q & run_n;
    assign aes_preq_data  = preq_data_q;
    assign aes_preq_kind  = preq_kind_q;
    assign aes_preq_tag   = preq_tag_q;

    // ------------------------------------------------------------------------
    // Pads
    // ------------------------------------------------------------------------

    reg        pad_ready_q;
    reg        pad_in_valid;
    reg [5:0]  pad_in_tag;
    reg [55:0] pad_in_data;

    // Held high in test mode like the ciphertext ready. The pads are dropped.
    assign aes_pad_ready = (pad_ready_q | test_clear) & rst_n;

    always @(posedge clk) begin
        if (!run_n) begin
            pad_ready_q  <= 1'b0;
            pad_in_valid <= 1'b0;
        end else begin
            pad_ready_q  <= 1'b1;
            pad_in_valid <= aes_pad_valid & aes_pad_ready;
        end
        if (aes_pad_valid && aes_pad_ready) begin
            pad_in_tag  <= aes_pad_tag;
            pad_in_data <= aes_pad_data;
        end
    end

    assign pad_valid = pad_in_valid & pad_in_tag[5];
    assign pad_tag   = pad_in_tag;
    assign pad_data  = pad_in_data;

    wire own_pad = pad_in_valid & ~pad_in_tag[5];

    // ------------------------------------------------------------------------
    // Ciphertext and hash lanes
    // ------------------------------------------------------------------------

    wire        front_hash_valid;
    wire [3:0]  front_hash_entry;
    wire [55:0] front_hash_value;

    mee_front_lanes #(
        .HASH_LANES (HASH_LANES)
    ) u_lanes (
        .clk               (clk),
        .rst_n             (rst_n),
        .run_n             (run_n),
        .test_clear        (test_clear),
        .aes_ct_valid      (aes_ct_valid),
        .aes_ct_ready      (aes_ct_ready),
        .aes_ct_data       (aes_ct_data),
        .aes_ct_tag        (aes_ct_tag),
        .aes_ct_last       (aes_ct_last),
        .ct_valid          (ct_valid),
        .ct_tag            (ct_tag),
        .ct_data           (ct_data),
        .ct_last           (ct_last),
        .hjob_valid        (hjob_valid),
        .hjob_ready        (hjob_ready),
        .hjob_block        (hjob_block),
        .hjob_pad          (hjob_pad),
        .hjob_mac          (hjob_mac),
        .hjob_tag          (hjob_tag),
        .hres_valid        (hres_valid),
        .hres_tag          (hres_tag),
        .hres_mac          (hres_mac),
        .hres_match        (hres_match),
        .front_hash_valid  (front_hash_valid),
        .front_hash_entry  (front_hash_entry),
        .front_hash_value  (front_hash_value),
        .lane_in_valid     (lane_in_valid),
        .lane_in_first     (lane_in_first),
        .lane_in_last      (lane_in_last),
        .lane_in_word      (lane_in_word),
        .lane_in_pad       (lane_in_pad),
        .lane_in_mac       (lane_in_mac),
        .lane_in_tag       (lane_in_tag),
        .lane_out_valid    (lane_out_valid),
        .lane_out_mac      (lane_out_mac),
        .lane_out_match    (lane_out_match),
        .lane_out_tag      (lane_out_tag)
    );

    // ------------------------------------------------------------------------
    // MAC-line buffer
    // ------------------------------------------------------------------------

    reg         bind_valid_q;
    reg [3:0]   bind_entry_q;
    reg [29:0]  bind_line_q;
    wire        bind_done;
    wire [1:0]  bind_index;

    reg         capture_valid_q;
    reg [3:0]   capture_entry_q;
    reg [1:0]   capture_index_q;
    reg [2:0]   capture_slot_q;
    wire [55:0] capture_mac;
    reg         apply_valid_q;
    reg [3:0]   apply_entry_q;
    reg [55:0]  apply_mac_q;
    wire [31:0] slot_valid;

    reg         update_valid_q;
    reg         update_front_q;
    reg [3:0]   update_entry_q;
    reg [29:0]  update_line_q;
    reg [55:0]  update_mac_q;
    wire        update_done;

    reg [3:0]   buffer_ref;

    always @(*) begin
        buffer_ref = 4'd0;
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (has_ref[e]) begin
                buffer_ref[entry_buf[e]] = 1'b1;
            end
        end
    end

    mee_front_macbuf u_macbuf (
        .clk            (clk),
        .run_n          (run_n),
        .md_base        (md_base),
        .bind_valid     (bind_valid_q),
        .bind_line      (bind_line_q),
        .bind_done      (bind_done),
        .bind_index     (bind_index),
        .fetch_valid    (accepted_fetch),
        .fetch_line     (accepted_line),
        .buffer_ref     (buffer_ref),
        .capture_index  (capture_index_q),
        .capture_slot   (capture_slot_q),
        .capture_mac    (capture_mac),
        .slot_valid     (slot_valid),
        .update_valid   (update_valid_q),
        .update_line    (update_line_q),
        .update_mac     (update_mac_q),
        .update_done    (update_done),
        .md_cmd_valid   (md_cmd_valid),
        .md_cmd_ready   (md_cmd_ready),
        .md_cmd_write   (md_cmd_write),
        .md_cmd_addr    (md_cmd_addr),
        .md_cmd_tag     (md_cmd_tag),
        .md_cmd_wdata   (md_cmd_wdata),
        .md_cmd_wstrb   (md_cmd_wstrb),
        .md_rd_valid    (md_rd_valid),
        .md_rd_tag      (md_rd_tag),
        .md_rd_data     (md_rd_data)
    );

    // Binding of a read that hit to its buffer line
    reg             bind_found;
    reg [3:0]       bind_pick;

    always @(*) begin
        bind_found = 1'b0;
        bind_pick  = 4'd0;
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (entry_valid[e] && (entry_state[e] == ST_HIT) && need_bind[e]
                && !(bind_valid_q && (bind_entry_q == e))) begin
                bind_found = 1'b1;
                bind_pick  = e;
            end
        end
    end

    always @(posedge clk) begin
        if (!run_n) begin
            bind_valid_q <= 1'b0;
        end else begin
            bind_valid_q <= bind_found;
        end
        bind_entry_q <= bind_pick;
        bind_line_q  <= entry_line[bind_pick];
    end

    // MAC capture of a read, in line order behind earlier requests. Whether
    // the bound slot holds its MAC is registered, which is safe because a
    // slot of a line that an entry references never becomes invalid; the
    // current has_ref keeps a stale flag from a previous binding out.
    reg [DEPTH-1:0] slot_ready;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            slot_ready[e] <= has_ref[e] & slot_valid[{entry_buf[e], entry_line[e][2:0]}];
        end
    end

    reg             capture_found;
    reg [3:0]       capture_pick;

    always @(*) begin
        capture_found = 1'b0;
        capture_pick  = 4'd0;
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (entry_valid[e] && (entry_state[e] == ST_HIT) && !entry_write[e]
                && has_ref[e] && !got_mac[e] && !capture_sel[e]
                && !(|entry_order[e]) && slot_ready[e]) begin
                capture_found = 1'b1;
                capture_pick  = e;
            end
        end
    end

    always @(posedge clk) begin
        if (!run_n) begin
            capture_valid_q <= 1'b0;
        end else begin
            capture_valid_q <= capture_found;
        end
        capture_entry_q <= capture_pick;
        capture_index_q <= entry_buf[capture_pick];
        capture_slot_q  <= entry_line[capture_pick][2:0];
    end

    // The captured MAC is registered before it joins the entry's sum, so the
    // slot read and the pass compare fall in different cycles. The entry
    // keeps its buffer reference until then.
    always @(posedge clk) begin
        if (!run_n) begin
            apply_valid_q <= 1'b0;
        end else begin
            apply_valid_q <= capture_valid_q;
        end
        apply_entry_q <= capture_entry_q;
        apply_mac_q   <= capture_mac;
    end

    // Slot update of a write, after every earlier request on its line has
    // taken its MAC; sequencer writes go first
    reg             update_found;
    reg [3:0]       update_pick;

    // The slow-moving part of the condition is registered, and an entry
    // taken in this cycle is masked out of the next, so only the pad and
    // hash arrivals reach the pick within the cycle
    reg [DEPTH-1:0] update_open;

    always @(*) begin
        update_found = 1'b0;
        update_pick  = 4'd0;
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (update_open[e] && got_pad[e] && got_hash[e]) begin
                update_found = 1'b1;
                update_pick  = e;
            end
        end
    end

    wire update_load = ~update_valid_q | update_done;
    wire take_mwr    = update_load & mwr_valid;
    wire take_front  = update_load & ~mwr_valid & update_found;

    assign mwr_ready = take_mwr;

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (!run_n) begin
                update_open[e] <= 1'b0;
            end else begin
                update_open[e] <= entry_valid[e] & (entry_state[e] == ST_HIT) & entry_write[e]
                                & ~update_sel[e] & ~(|entry_order[e])
                                & ~(take_front & (update_pick == e));
            end
        end
    end

    always @(posedge clk) begin
        if (!run_n) begin
            update_valid_q <= 1'b0;
        end else if (update_load) begin
            update_valid_q <= take_mwr | take_front;
            update_front_q <= take_front;
            update_entry_q <= update_pick;
            update_line_q  <= take_mwr ? mwr_line : entry_line[update_pick];
            update_mac_q   <= take_mwr ? mwr_mac  : entry_acc[update_pick];
        end
    end

    // ------------------------------------------------------------------------
    // Miss and overflow hand-off
    // ------------------------------------------------------------------------

    reg        miss_valid_q;
    reg [23:0] miss_leaf_q;
    reg [3:0]  miss_entry_q;
    reg        ovf_valid_q;
    reg [23:0] ovf_leaf_q;
    reg [3:0]  ovf_entry_q;

    // A miss from the lookup return goes straight to the walker when no
    // older miss waits, which keeps a full walk on its fixed schedule
    reg        miss_found;
    reg [3:0]  miss_pick;
    reg        ovf_found;
    reg [3:0]  ovf_pick;

    always @(*) begin
        miss_found = 1'b0;
        miss_pick  = 4'd0;
        ovf_found  = 1'b0;
        ovf_pick   = 4'd0;
        for (e = DEPTH - 1; e >= 0; e = e - 1) begin
            if (entry_valid[e] && (entry_state[e] == ST_MISS)
                && !(miss_valid_q && (miss_entry_q == e))) begin
                miss_found = 1'b1;
                miss_pick  = e;
            end
            if (entry_valid[e] && (entry_state[e] == ST_OVF) && !own_lock[e]
                && !(ovf_valid_q && (ovf_entry_q == e))) begin
                ovf_found = 1'b1;
                ovf_pick  = e;
            end
        end
    end

    // An overflow not yet taken is withdrawn when its leaf is locked by then,
    // because the lock already covers it and a second pass would be spurious
    wire ovf_live  = ovf_valid_q & (entry_state[ovf_entry_q] == ST_OVF);
    wire miss_fire = miss_valid_q & miss_ready;
    wire ovf_fire  = ovf_live & ovf_ready;

    always @(posedge clk) begin
        if (!run_n) begin
            miss_valid_q <= 1'b0;
            ovf_valid_q  <= 1'b0;
        end else begin
            if (!miss_valid_q || miss_fire) begin
                if (miss_found) begin
                    miss_valid_q <= 1'b1;
                    miss_leaf_q  <= entry_line[miss_pick][29:6];
                    miss_entry_q <= miss_pick;
                end else begin
                    miss_valid_q <= rsp_miss;
                    miss_leaf_q  <= rsp_line_q[29:6];
                    miss_entry_q <= rsp_entry_q;
                end
            end
            if (!ovf_live || ovf_fire) begin
                ovf_valid_q <= ovf_found;
                ovf_leaf_q  <= entry_line[ovf_pick][29:6];
                ovf_entry_q <= ovf_pick;
            end
        end
    end

    assign miss_valid = miss_valid_q;
    assign miss_leaf  = miss_leaf_q;
    assign ovf_valid  = ovf_live;
    assign ovf_leaf   = ovf_leaf_q;

    // The sequencer may change a locked block only after this is seen high
    // from the second cycle of its lock on
    reg drained_q;

    always @(posedge clk) begin
        if (!run_n) begin
            drained_q <= 1'b0;
        end else begin
            drained_q <= lock_valid & lock_current & ~(|(in_flight & locked));
        end
    end

    assign front_drained = drained_q;

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    reg       rsp_out_valid;
    reg [7:0] rsp_out_id;
    reg       rsp_out_pass;

    wire head_done = entry_valid[head] & (entry_state[head] == ST_DONE);

    // A finished read passes when its sum is zero. The sum is tested here,
    // at the head, and not in the cycle that completes it, because that
    // cycle already carries the hash lane's result.
    wire head_pass = entry_pass[head] | (entry_check[head] & (entry_acc[head] == 56'd0));
    wire rsp_load  = head_done & (~rsp_out_valid | sch_rsp_ready);

    always @(posedge clk) begin
        if (!run_n) begin
            rsp_out_valid <= 1'b0;
            rsp_out_pass  <= 1'b0;
            ev_pass       <= 1'b0;
            ev_fail       <= 1'b0;
            ev_range      <= 1'b0;
        end else begin
            if (rsp_load) begin
                rsp_out_valid <= 1'b1;
                rsp_out_id    <= entry_id[head];
                rsp_out_pass  <= head_pass;
            end else if (sch_rsp_ready) begin
                rsp_out_valid <= 1'b0;
            end
            ev_pass  <= rsp_load & head_pass;
            ev_fail  <= rsp_load & ~head_pass;
            ev_range <= accept & ~in_region;
        end
    end

    assign sch_rsp_valid = rsp_out_valid & run_n;
    assign sch_rsp_id    = rsp_out_id;
    assign sch_rsp_pass  = rsp_out_pass;

    // ------------------------------------------------------------------------
    // Queue pointers
    // ------------------------------------------------------------------------

    wire [4:0] count_next = count + {4'd0, accept} - {4'd0, rsp_load};

    always @(posedge clk) begin
        if (!run_n) begin
            head        <= 4'd0;
            tail        <= 4'd0;
            count       <= 5'd0;
            req_ready_q <= 1'b0;
        end else begin
            if (accept) begin
                tail <= tail + 4'd1;
            end
            if (rsp_load) begin
                head <= head + 4'd1;
            end
            count       <= count_next;
            req_ready_q <= (count_next < DEPTH);
        end
    end

    // ------------------------------------------------------------------------
    // Entry update
    // ------------------------------------------------------------------------

    // Pad, hash and MAC fold into one register: a read passes when the sum
    // is zero, a write keeps it as its new MAC
    reg [55:0]      acc_next [0:DEPTH-1];
    reg [DEPTH-1:0] pad_now;
    reg [DEPTH-1:0] hash_now;
    reg [DEPTH-1:0] mac_now;
    reg [DEPTH-1:0] read_complete;

    always @(*) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            pad_now[e]  = own_pad & (pad_in_tag[3:0] == e);
            hash_now[e] = front_hash_valid & (front_hash_entry == e);
            mac_now[e]  = apply_valid_q & (apply_entry_q == e);
            acc_next[e] = entry_acc[e];
            if (pad_now[e]) begin
                acc_next[e] = acc_next[e] ^ pad_in_data;
            end
            if (hash_now[e]) begin
                acc_next[e] = acc_next[e] ^ front_hash_value;
            end
            if (mac_now[e]) begin
                acc_next[e] = acc_next[e] ^ apply_mac_q;
            end
            read_complete[e] = ~entry_write[e] & (got_pad[e] | pad_now[e]) & (got_hash[e] | hash_now[e])
                             & (got_mac[e] | mac_now[e]);
        end
    end

    // Accumulators
    // The accumulators are left out of the queue's reset and test clear, which
    // otherwise become the clock gate enable of all of them. An entry clears
    // its own accumulator when it is accepted.
    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (accept && (tail == e)) begin
                entry_acc[e] <= 56'd0;
            end else begin
                entry_acc[e] <= acc_next[e];
            end
        end
    end

    always @(posedge clk) begin
        for (e = 0; e < DEPTH; e = e + 1) begin
            if (!run_n) begin
                entry_valid[e] <= 1'b0;
                entry_state[e] <= ST_DONE;
                got_pad[e]     <= 1'b0;
                got_hash[e]    <= 1'b0;
                got_mac[e]     <= 1'b0;
                need_bind[e]   <= 1'b0;
                has_ref[e]     <= 1'b0;
                capture_sel[e] <= 1'b0;
                update_sel[e]  <= 1'b0;
                entry_pass[e]  <= 1'b0;
                entry_check[e] <= 1'b0;
                entry_dep[e]   <= {DEPTH{1'b0}};
                entry_order[e] <= {DEPTH{1'b0}};
            end else if (accept && (tail == e)) begin
                entry_valid[e] <= 1'b1;
                entry_id[e]    <= sch_req_id;
                entry_write[e] <= sch_req_op;
                entry_line[e]  <= new_line;
                entry_dep[e]   <= lookup_open;
                entry_order[e] <= mac_open;
                got_pad[e]     <= 1'b0;
                got_hash[e]    <= 1'b0;
                got_mac[e]     <= 1'b0;
                need_bind[e]   <= 1'b0;
                has_ref[e]     <= 1'b0;
                capture_sel[e] <= 1'b0;
                update_sel[e]  <= 1'b0;
                entry_pass[e]  <= 1'b0;
                entry_check[e] <= 1'b0;
                if (!new_usable) begin
                    entry_state[e] <= ST_DONE;
                end else if (issue_new) begin
                    entry_state[e] <= ST_ISSUED;
                end else begin
                    entry_state[e] <= ST_LOOKUP;
                end
            end else begin
                if (accepted_valid && (accepted_entry == e)) begin
                    entry_dep[e]   <= entry_dep[e] & lookup_open & same_line;
                    entry_order[e] <= entry_order[e] & mac_open & same_line;
                end else begin
                    entry_dep[e]   <= entry_dep[e] & lookup_open;
                    entry_order[e] <= entry_order[e] & mac_open;
                end

                if (rsp_load && (head == e)) begin
                    entry_valid[e] <= 1'b0;
                end

                if (pad_now[e]) begin
                    got_pad[e] <= 1'b1;
                end
                if (hash_now[e]) begin
                    got_hash[e] <= 1'b1;
                end
                if (mac_now[e]) begin
                    got_mac[e]     <= 1'b1;
                    has_ref[e]     <= 1'b0;
                    capture_sel[e] <= 1'b0;
                end

                if (bind_valid_q && bind_done && (bind_entry_q == e)) begin
                    need_bind[e] <= 1'b0;
                    has_ref[e]   <= 1'b1;
                    entry_buf[e] <= bind_index;
                end
                if (capture_found && (capture_pick == e)) begin
                    capture_sel[e] <= 1'b1;
                end
                if (take_front && (update_pick == e)) begin
                    update_sel[e] <= 1'b1;
                end

                case (entry_state[e])
                    ST_LOOKUP: begin
                        if (issue_queue && (issue_pick == e)) begin
                            entry_state[e] <= ST_ISSUED;
                        end
                    end
                    ST_ISSUED: begin
                        if (rsp_valid_q && (rsp_entry_q == e)) begin
                            if (rsp_hit) begin
                                entry_state[e] <= ST_HIT;
                                need_bind[e]   <= ~entry_write[e];
                            end else if (rsp_miss) begin
                                entry_state[e] <= ST_MISS;
                            end else begin
                                entry_state[e] <= ST_OVF;
                            end
                        end
                    end
                    // A waiting miss can outlive its entry, which a done pulse
                    // releases and a new request may reuse. Only a miss of the
                    // entry's own leaf parks it, because only that leaf's walk
                    // will release it
                    ST_MISS, ST_PARK: begin
                        if (done_valid && (done_leaf == entry_line[e][29:6])) begin
                            entry_state[e] <= done_pass ? ST_LOOKUP : ST_DONE;
                        end else if (miss_fire && (miss_entry_q == e)
                                     && (miss_leaf_q == entry_line[e][29:6])) begin
                            entry_state[e] <= ST_PARK;
                        end
                    end
                    ST_OVF: begin
                        if (own_lock[e]) begin
                            entry_state[e] <= ST_OVFLOCK;
                        end else if (ovf_fire && (ovf_leaf_q == entry_line[e][29:6])) begin
                            entry_state[e] <= ST_OVFWAIT;
                        end
                    end
                    ST_OVFWAIT: begin
                        if (own_lock[e]) begin
                            entry_state[e] <= ST_OVFLOCK;
                        end
                    end
                    ST_OVFLOCK: begin
                        if (!own_lock[e]) begin
                            entry_state[e] <= ST_LOOKUP;
                        end
                    end
                    ST_HIT: begin
                        if (entry_write[e]) begin
                            if (update_done && update_front_q && (update_entry_q == e)) begin
                                entry_state[e] <= ST_DONE;
                                entry_pass[e]  <= 1'b1;
                                update_sel[e]  <= 1'b0;
                            end
                        end else if (read_complete[e]) begin
                            entry_state[e] <= ST_DONE;
                            entry_check[e] <= 1'b1;
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
