// ----------------------------------------------------------------------------
// mee_xbar.v   Counter-cache crossbar, banks, root store and return station
// ----------------------------------------------------------------------------

module mee_xbar (
    input               clk,
    input               rst_n,
    input               scan_enable,
    input               test_clear,
    input               inval_all,

    input      [2:0]    req_valid,
    output reg [2:0]    req_gnt,
    input      [8:0]    req_op,
    input      [5:0]    req_level,
    input      [71:0]   req_index,
    input      [17:0]   req_slot,
    input      [1535:0] req_data,

    output reg [2:0]    rsp_valid,
    output reg [2:0]    rsp_op,
    output reg [1:0]    rsp_level,
    output reg [23:0]   rsp_index,
    output reg          rsp_hit,
    output reg          rsp_overflow,
    output reg          rsp_victim,
    output reg [1:0]    rsp_vlevel,
    output reg [23:0]   rsp_vindex,
    output reg [511:0]  rsp_block
);

    localparam OP_INCR  = 3'd1;
    localparam OP_FILL  = 3'd2;
    localparam OP_WRITE = 3'd3;

    localparam ROOT     = 4;

    genvar requester;

    // ------------------------------------------------------------------------
    // Request decode
    // ------------------------------------------------------------------------

    wire [14:0] request_target;
    wire [2:0]  request_writes;
    wire [2:0]  request_carries_block;

    generate
        for (requester = 0; requester < 3; requester = requester + 1) begin : decode
            wire [2:0]  op    = req_op[3 * requester +: 3];
            wire [1:0]  level = req_level[2 * requester +: 2];
            wire [1:0]  bank  = req_index[24 * requester +: 2];

            assign request_target[5 * requester +: 5] = (level == 2'd3) ? 5'b10000
                                                                        : (5'b00001 << bank);
            assign request_writes[requester]          = (op == OP_INCR) | (op == OP_FILL) | (op == OP_WRITE);
            assign request_carries_block[requester]   = (op == OP_FILL) | (op == OP_WRITE);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Grant
    // ------------------------------------------------------------------------

    // A writing op blocks its target two cycles after its grant, because that macro slot
    // carries its write-back. A FILL or WRITE also blocks other FILL and WRITE grants for
    // three cycles, because the one write-data register holds its block until the write.
    reg  [4:0]  reserve_next;
    reg  [4:0]  reserve_now;
    reg  [2:0]  block_busy;
    reg  [1:0]  pointer;

    wire [2:0]  eligible;

    generate
        for (requester = 0; requester < 3; requester = requester + 1) begin : admit
            assign eligible[requester] = rst_n
                                       & req_valid[requester]
                                       & ~|(request_target[5 * requester +: 5] & reserve_now)
                                       & ~(request_carries_block[requester] & |block_busy);
        end
    endgenerate

    always @(*) begin
        req_gnt = 3'b000;
        case (pointer)
            2'd1:    req_gnt = eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : 3'b000;
            2'd2:    req_gnt = eligible[2] ? 3'b100 : eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : 3'b000;
            default: req_gnt = eligible[0] ? 3'b001 : eligible[1] ? 3'b010 : eligible[2] ? 3'b100 : 3'b000;
        endcase
    end

    wire        granted = |req_gnt;

    // granted request
    reg  [2:0]   grant_op;
    reg  [1:0]   grant_level;
    reg  [23:0]  grant_index;
    reg  [5:0]   grant_slot;
    reg  [511:0] grant_data;
    reg  [4:0]   grant_target;
    reg  [1:0]   grant_requester;
    reg          grant_writes;
    reg          grant_carries_block;
    integer      select;

    always @(*) begin
        grant_op            = 3'b0;
        grant_level         = 2'b0;
        grant_index         = 24'b0;
        grant_slot          = 6'b0;
        grant_data          = 512'b0;
        grant_target        = 5'b0;
        grant_requester     = 2'b0;
        grant_writes        = 1'b0;
        grant_carries_block = 1'b0;
        for (select = 0; select < 3; select = select + 1) begin
            grant_op            = grant_op            | ({3{req_gnt[select]}}   & req_op[3 * select +: 3]);
            grant_level         = grant_level         | ({2{req_gnt[select]}}   & req_level[2 * select +: 2]);
            grant_index         = grant_index         | ({24{req_gnt[select]}}  & req_index[24 * select +: 24]);
            grant_slot          = grant_slot          | ({6{req_gnt[select]}}   & req_slot[6 * select +: 6]);
            grant_data          = grant_data          | ({512{req_gnt[select]}} & req_data[512 * select +: 512]);
            grant_target        = grant_target        | ({5{req_gnt[select]}}   & request_target[5 * select +: 5]);
            grant_writes        = grant_writes        | (req_gnt[select] & request_writes[select]);
            grant_carries_block = grant_carries_block | (req_gnt[select] & request_carries_block[select]);
        end
        grant_requester = {req_gnt[2], req_gnt[1]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pointer      <= 2'd0;
            reserve_next <= 5'b0;
            reserve_now  <= 5'b0;
            block_busy   <= 3'b0;
        end
        else begin
            if (granted)
                pointer <= req_gnt[0] ? 2'd1 : req_gnt[1] ? 2'd2 : 2'd0;
            reserve_next <= grant_writes ? grant_target : 5'b0;
            reserve_now  <= reserve_next;
            block_busy   <= {block_busy[1:0], grant_carries_block};
        end
    end

    // ------------------------------------------------------------------------
    // Write-data register
    // ------------------------------------------------------------------------

    // The register loads the granted data in every cycle with no block in
    // flight, so its clock gate sees only the busy flops and never the grant.
    // A block is last read in cycle 5 of its op, the first cycle without a
    // block in flight, and a load there lands only at the end of that cycle.
    reg  [511:0] write_block;
    wire         write_block_clock;

    mee_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (~|block_busy),
        .test_enable (scan_enable),
        .gated_clk   (write_block_clock)
    );

    always @(posedge write_block_clock) begin
        write_block <= grant_data;
    end

    // ------------------------------------------------------------------------
    // Banks and root store
    // ------------------------------------------------------------------------

    wire [3:0]    bank_hit;
    wire [3:0]    bank_overflow;
    wire [3:0]    bank_victim;
    wire [75:0]   bank_victim_tag;
    wire [2047:0] bank_block;

    // request of each bank
    // Each bank takes its fields through its own select of the requesters'
    // registers, so that in cycle 1 only the select crosses the die after
    // the grant, while the fields travel from their registers in parallel.
    wire [11:0]   bank_op;
    wire [75:0]   bank_tag;
    wire [19:0]   bank_set;
    wire [23:0]   bank_slot;

    genvar target_bank;

    generate
        for (target_bank = 0; target_bank < 4; target_bank = target_bank + 1) begin : bank_request
            wire [2:0] pick = req_gnt & {request_target[10 + target_bank],
                                         request_target[5 + target_bank],
                                         request_target[target_bank]};

            assign bank_op[3 * target_bank +: 3]    = ({3{pick[0]}}  & req_op[2:0])
                                                    | ({3{pick[1]}}  & req_op[5:3])
                                                    | ({3{pick[2]}}  & req_op[8:6]);
            assign bank_tag[19 * target_bank +: 19] = ({19{pick[0]}} & {req_level[1:0], req_index[23:7]})
                                                    | ({19{pick[1]}} & {req_level[3:2], req_index[47:31]})
                                                    | ({19{pick[2]}} & {req_level[5:4], req_index[71:55]});
            assign bank_set[5 * target_bank +: 5]   = ({5{pick[0]}}  & req_index[6:2])
                                                    | ({5{pick[1]}}  & req_index[30:26])
                                                    | ({5{pick[2]}}  & req_index[54:50]);
            assign bank_slot[6 * target_bank +: 6]  = ({6{pick[0]}}  & req_slot[5:0])
                                                    | ({6{pick[1]}}  & req_slot[11:6])
                                                    | ({6{pick[2]}}  & req_slot[17:12]);
        end
    endgenerate

    mee_bank u_bank0 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .inval_all           (inval_all),
        .request_valid       (grant_target[0]),
        .request_op          (bank_op[2:0]),
        .request_tag         (bank_tag[18:0]),
        .request_set         (bank_set[4:0]),
        .request_slot        (bank_slot[5:0]),
        .write_data          (write_block),
        .response_hit        (bank_hit[0]),
        .response_overflow   (bank_overflow[0]),
        .response_victim     (bank_victim[0]),
        .response_victim_tag (bank_victim_tag[18:0]),
        .response_block      (bank_block[511:0])
    );

    mee_bank u_bank1 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .inval_all           (inval_all),
        .request_valid       (grant_target[1]),
        .request_op          (bank_op[5:3]),
        .request_tag         (bank_tag[37:19]),
        .request_set         (bank_set[9:5]),
        .request_slot        (bank_slot[11:6]),
        .write_data          (write_block),
        .response_hit        (bank_hit[1]),
        .response_overflow   (bank_overflow[1]),
        .response_victim     (bank_victim[1]),
        .response_victim_tag (bank_victim_tag[37:19]),
        .response_block      (bank_block[1023:512])
    );

    mee_bank u_bank2 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .inval_all           (inval_all),
        .request_valid       (grant_target[2]),
        .request_op          (bank_op[8:6]),
        .request_tag         (bank_tag[56:38]),
        .request_set         (bank_set[14:10]),
        .request_slot        (bank_slot[17:12]),
        .write_data          (write_block),
        .response_hit        (bank_hit[2]),
        .response_overflow   (bank_overflow[2]),
        .response_victim     (bank_victim[2]),
        .response_victim_tag (bank_victim_tag[56:38]),
        .response_block      (bank_block[1535:1024])
    );

    mee_bank u_bank3 (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .inval_all           (inval_all),
        .request_valid       (grant_target[3]),
        .request_op          (bank_op[11:9]),
        .request_tag         (bank_tag[75:57]),
        .request_set         (bank_set[19:15]),
        .request_slot        (bank_slot[23:18]),
        .write_data          (write_block),
        .response_hit        (bank_hit[3]),
        .response_overflow   (bank_overflow[3]),
        .response_victim     (bank_victim[3]),
        .response_victim_tag (bank_victim_tag[75:57]),
        .response_block      (bank_block[2047:1536])
    );

    wire          root_overflow;
    wire [511:0]  root_block;

    mee_root u_root (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (scan_enable),
        .request_valid     (grant_target[ROOT]),
        .request_op        (grant_op),
        .request_row       (grant_index[5:0]),
        .request_slot      (grant_slot),
        .write_data        (write_block),
        .response_overflow (root_overflow),
        .response_block    (root_block)
    );

    // ------------------------------------------------------------------------
    // Op pipeline, cycles 2 to 5
    // ------------------------------------------------------------------------

    // requester, target, op, level and index of the op in each cycle
    reg  [3:0]   stage_valid;
    reg  [35:0]  stage2_record;
    reg  [35:0]  stage3_record;
    reg  [35:0]  stage4_record;
    reg  [35:0]  stage5_record;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 4'b0;
        else
            stage_valid <= {stage_valid[2:0], granted};
    end

    always @(posedge clk) begin
        stage2_record <= {grant_requester, grant_target, grant_op, grant_level, grant_index};
        stage3_record <= stage2_record;
        stage4_record <= stage3_record;
        stage5_record <= stage4_record;
    end

    wire [1:0]   return_requester = stage5_record[35:34];
    wire [4:0]   return_from      = stage5_record[33:29];
    wire [2:0]   return_op        = stage5_record[28:26];
    wire [1:0]   return_level     = stage5_record[25:24];
    wire [23:0]  return_index     = stage5_record[23:0];

    // ------------------------------------------------------------------------
    // Return mux and return station
    // ------------------------------------------------------------------------

    wire         return_valid     = stage_valid[3];

    // test_clear empties every select, so the station loads zeros
    wire [4:0]   return_select    = return_from & {5{~test_clear}};

    reg          return_hit;
    reg          return_overflow;
    reg          return_victim;
    reg  [18:0]  return_victim_tag;
    reg  [511:0] return_block;
    integer      source;

    always @(*) begin
        return_hit        = return_from[ROOT];
        return_overflow   = return_from[ROOT] & root_overflow;
        return_victim     = 1'b0;
        return_victim_tag = 19'b0;
        return_block      = {512{return_select[ROOT]}} & root_block;
        for (source = 0; source < 4; source = source + 1) begin
            return_hit        = return_hit        | (return_from[source] & bank_hit[source]);
            return_overflow   = return_overflow   | (return_from[source] & bank_overflow[source]);
            return_victim     = return_victim     | (return_from[source] & bank_victim[source]);
            return_victim_tag = return_victim_tag | ({19{return_from[source]}}  & bank_victim_tag[19 * source +: 19]);
            return_block      = return_block      | ({512{return_select[source]}} & bank_block[512 * source +: 512]);
        end
    end

    always @(posedge clk) begin
        if (!rst_n || test_clear)
            rsp_valid <= 3'b0;
        else
            rsp_valid <= {3{return_valid}} & (3'b001 << return_requester);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rsp_op       <= 3'b0;
            rsp_level    <= 2'b0;
            rsp_index    <= 24'b0;
            rsp_hit      <= 1'b0;
            rsp_overflow <= 1'b0;
            rsp_victim   <= 1'b0;
            rsp_vlevel   <= 2'b0;
            rsp_vindex   <= 24'b0;
        end
        else if (return_valid) begin
            rsp_op       <= return_op;
            rsp_level    <= return_level;
            rsp_index    <= return_index;
            rsp_hit      <= return_hit;
            rsp_overflow <= return_overflow;
            rsp_victim   <= return_victim;
            rsp_vlevel   <= return_victim_tag[18:17];
            rsp_vindex   <= {return_victim_tag[16:0], return_index[6:0]};
        end
    end

    // The block is cleared while test_clear is high, so no verified block can be shifted out.
    wire         station_clock;

    mee_clock_gate u_station_gate (
        .clk         (clk),
        .enable      (return_valid | test_clear),
        .test_enable (scan_enable),
        .gated_clk   (station_clock)
    );

    always @(posedge station_clock) begin
        rsp_block <= return_block;
    end

endmodule
