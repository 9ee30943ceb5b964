// ----------------------------------------------------------------------------
// xbar_tb.v   Unit testbench of the crossbar, banks and root store
// ----------------------------------------------------------------------------

`timescale 1ps/1ps

module xbar_tb;

    localparam OP_LOOKUP = 3'd0;
    localparam OP_INCR   = 3'd1;
    localparam OP_FILL   = 3'd2;
    localparam OP_WRITE  = 3'd3;
    localparam OP_DIRTY  = 3'd4;

    localparam LATENCY   = 6;
    localparam ROOT      = 4;

    // ------------------------------------------------------------------------
    // Clock and device under test
    // ------------------------------------------------------------------------

    reg clk = 1'b0;

    always begin
        #455 clk = 1'b1;
        #454 clk = 1'b0;
    end

    reg            rst_n      = 1'b0;
    reg            test_clear = 1'b0;
    reg            inval_all  = 1'b0;
    reg  [2:0]     req_valid  = 3'b0;
    reg  [8:0]     req_op     = 9'b0;
    reg  [5:0]     req_level  = 6'b0;
    reg  [71:0]    req_index  = 72'b0;
    reg  [17:0]    req_slot   = 18'b0;
    reg  [1535:0]  req_data   = 1536'b0;

    wire [2:0]     req_gnt;
    wire [2:0]     rsp_valid;
    wire [2:0]     rsp_op;
    wire [1:0]     rsp_level;
    wire [23:0]    rsp_index;
    wire           rsp_hit;
    wire           rsp_overflow;
    wire           rsp_victim;
    wire [1:0]     rsp_vlevel;
    wire [23:0]    rsp_vindex;
    wire [511:0]   rsp_block;

    mee_xbar u_xbar (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (1'b0),
        .test_clear   (test_clear),
        .inval_all    (inval_all),
        .req_valid    (req_valid),
        .req_gnt      (req_gnt),
        .req_op       (req_op),
        .req_level    (req_level),
        .req_index    (req_index),
        .req_slot     (req_slot),
        .req_data     (req_data),
        .rsp_valid    (rsp_valid),
        .rsp_op       (rsp_op),
        .rsp_level    (rsp_level),
        .rsp_index    (rsp_index),
        .rsp_hit      (rsp_hit),
        .rsp_overflow (rsp_overflow),
        .rsp_victim   (rsp_victim),
        .rsp_vlevel   (rsp_vlevel),
        .rsp_vindex   (rsp_vindex),
        .rsp_block    (rsp_block)
    );

    // ------------------------------------------------------------------------
    // Golden cache model
    // ------------------------------------------------------------------------

    // entries by bank, set and way
    reg          model_valid   [0:255];
    reg          model_dirty   [0:255];
    reg  [18:0]  model_tag     [0:255];
    reg  [511:0] model_data    [0:255];
    reg          model_replace [0:127];
    reg  [511:0] root_data     [0:63];
    reg          root_known    [0:63];

    integer entry;

    task model_clear_cache;
        begin
            for (entry = 0; entry < 256; entry = entry + 1) begin
                model_valid[entry] = 1'b0;
                model_dirty[entry] = 1'b0;
            end
            for (entry = 0; entry < 128; entry = entry + 1)
                model_replace[entry] = 1'b0;
        end
    endtask

    task model_forget_root;
        begin
            for (entry = 0; entry < 64; entry = entry + 1)
                root_known[entry] = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected responses, in grant order
    // ------------------------------------------------------------------------

    reg  [1:0]   expect_requester     [0:15];
    reg  [2:0]   expect_op            [0:15];
    reg  [1:0]   expect_level         [0:15];
    reg  [23:0]  expect_index         [0:15];
    reg          expect_hit           [0:15];
    reg          expect_overflow      [0:15];
    reg          expect_overflow_known[0:15];
    reg          expect_victim        [0:15];
    reg  [1:0]   expect_vlevel        [0:15];
    reg  [23:0]  expect_vindex        [0:15];
    reg  [511:0] expect_block         [0:15];
    reg          expect_block_known   [0:15];
    reg  [2:0]   expect_target        [0:15];
    integer      expect_grant_cycle   [0:15];
    integer      expect_head;
    integer      expect_tail;
    integer      expect_count;

    // ------------------------------------------------------------------------
    // Model step at each grant
    // ------------------------------------------------------------------------

    reg  [1:0]   step_requester;
    reg  [2:0]   step_op;
    reg  [1:0]   step_level;
    reg  [23:0]  step_index;
    reg  [5:0]   step_slot;
    reg  [511:0] step_data;
    reg  [2:0]   step_target;
    reg  [4:0]   step_set;
    reg  [18:0]  step_tag;
    reg  [7:0]   key0;
    reg  [7:0]   key1;
    reg  [7:0]   key_way;
    reg  [6:0]   key_set;
    reg          match0;
    reg          match1;
    reg          step_hit;
    reg          step_way;
    reg          step_install;
    reg          step_overflow;
    reg          step_overflow_known;
    reg          step_victim;
    reg  [1:0]   step_vlevel;
    reg  [23:0]  step_vindex;
    reg  [511:0] step_block;
    reg          step_block_known;
    reg  [511:0] row;
    reg  [5:0]   minor;

    task model_step;
        begin
            step_target         = (step_level == 2'd3) ? ROOT : {1'b0, step_index[1:0]};
            step_set            = step_index[6:2];
            step_tag            = {step_level, step_index[23:7]};
            step_hit            = 1'b0;
            step_way            = 1'b0;
            step_install        = 1'b0;
            step_overflow       = 1'b0;
            step_overflow_known = 1'b1;
            step_victim         = 1'b0;
            step_vlevel         = 2'b0;
            step_vindex         = 24'b0;
            step_block          = 512'b0;
            step_block_known    = 1'b0;

            if (step_target == ROOT) begin
                step_hit = 1'b1;
                row      = root_data[step_index[5:0]];
                case (step_op)
                    OP_LOOKUP: begin
                        step_block       = row;
                        step_block_known = root_known[step_index[5:0]];
                    end
                    OP_INCR: begin
                        minor               = row[64 + 6 * step_slot +: 6];
                        step_overflow       = (minor == 6'd63);
                        step_overflow_known = root_known[step_index[5:0]];
                        if (!step_overflow)
                            row[64 + 6 * step_slot +: 6] = minor + 6'd1;
                        root_data[step_index[5:0]] = row;
                        step_block       = row;
                        step_block_known = root_known[step_index[5:0]];
                    end
                    OP_FILL, OP_WRITE: begin
                        root_data[step_index[5:0]]  = step_data;
                        root_known[step_index[5:0]] = 1'b1;
                    end
                    default: begin
                    end
                endcase
            end
            else begin
                key_set  = {step_index[1:0], step_set};
                key0     = {key_set, 1'b0};
                key1     = {key_set, 1'b1};
                match0   = model_valid[key0] && (model_tag[key0] == step_tag);
                match1   = model_valid[key1] && (model_tag[key1] == step_tag);
                step_hit = match0 || match1;
                step_way = match1;
                key_way  = {key_set, step_way};

                if (step_op == OP_FILL) begin
                    if (!step_hit) begin
                        step_install = 1'b1;
                        step_way     = !model_valid[key0] ? 1'b0 :
                                       !model_valid[key1] ? 1'b1 :
                                       model_replace[key_set];
                        key_way      = {key_set, step_way};
                        if (model_valid[key_way] && model_dirty[key_way]) begin
                            step_victim      = 1'b1;
                            step_vlevel      = model_tag[key_way][18:17];
                            step_vindex      = {model_tag[key_way][16:0], step_index[6:0]};
                            step_block       = model_data[key_way];
                            step_block_known = 1'b1;
                        end
                        model_valid[key_way]   = 1'b1;
                        model_dirty[key_way]   = 1'b0;
                        model_tag[key_way]     = step_tag;
                        model_data[key_way]    = step_data;
                        model_replace[key_set] = !step_way;
                    end
                end
                else if (step_hit) begin
                    model_replace[key_set] = !step_way;
                    case (step_op)
                        OP_LOOKUP: begin
                            step_block       = model_data[key_way];
                            step_block_known = 1'b1;
                        end
                        OP_INCR: begin
                            row           = model_data[key_way];
                            minor         = row[64 + 6 * step_slot +: 6];
                            step_overflow = (minor == 6'd63);
                            if (!step_overflow) begin
                                row[64 + 6 * step_slot +: 6] = minor + 6'd1;
                                model_dirty[key_way]         = 1'b1;
                            end
                            model_data[key_way] = row;
                            step_block          = row;
                            step_block_known    = 1'b1;
                        end
                        OP_WRITE: begin
                            model_data[key_way]  = step_data;
                            model_dirty[key_way] = 1'b1;
                        end
                        OP_DIRTY: begin
                            model_dirty[key_way] = 1'b1;
                        end
                        default: begin
                        end
                    endcase
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checker
    // ------------------------------------------------------------------------

    integer cycle           = 0;
    reg     started         = 1'b0;
    integer errors          = 0;
    integer responses       = 0;
    integer grants          = 0;
    integer latency;
    integer target;
    integer requester;
    integer minimum_latency [0:4];
    integer maximum_latency [0:4];
    integer measured        [0:4];

    // back-to-back pairs on one set
    integer cover_incr_same_block = 0;
    integer cover_incr_same_set   = 0;
    integer cover_fill_incr       = 0;
    integer cover_fill_other_way  = 0;
    integer cover_root_incr       = 0;
    integer cover_victim          = 0;
    integer cover_overflow        = 0;
    integer cover_dropped_fill    = 0;

    integer previous_cycle = -10;
    reg [2:0]  previous_target;
    reg [2:0]  previous_op;
    reg [4:0]  previous_set;
    reg [23:0] previous_index;
    reg [1:0]  previous_level;
    reg        previous_hit;
    reg        previous_install;
    reg        previous_way;
    reg        same_block;

    task fail;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;

        // response
        if (rst_n)
            started = 1'b1;

        if (started && rsp_valid !== 3'b000) begin
            responses = responses + 1;
            if (expect_count == 0) begin
                fail("response with none outstanding");
            end
            else begin
                latency = cycle - expect_grant_cycle[expect_head] + 1;
                target  = expect_target[expect_head];
                measured[target] = measured[target] + 1;
                if (latency < minimum_latency[target])
                    minimum_latency[target] = latency;
                if (latency > maximum_latency[target])
                    maximum_latency[target] = latency;
                if (latency != LATENCY)
                    fail("lookup latency is not six cycles");
                if (rsp_valid !== (3'b001 << expect_requester[expect_head]))
                    fail("response to the wrong requester");
                if (rsp_op !== expect_op[expect_head] || rsp_level !== expect_level[expect_head]
                    || rsp_index !== expect_index[expect_head])
                    fail("response op, level or index");
                if (rsp_hit !== expect_hit[expect_head])
                    fail("response hit");
                if (expect_overflow_known[expect_head] && rsp_overflow !== expect_overflow[expect_head])
                    fail("response overflow");
                if (rsp_victim !== expect_victim[expect_head])
                    fail("response victim");
                if (expect_victim[expect_head]
                    && (rsp_vlevel !== expect_vlevel[expect_head] || rsp_vindex !== expect_vindex[expect_head]))
                    fail("response victim level or index");
                if (expect_block_known[expect_head] && rsp_block !== expect_block[expect_head]) begin
                    fail("response block");
                    if (errors <= 20)
                        $display("    op %0d level %0d index %h slot grant %0d", expect_op[expect_head],
                                 expect_level[expect_head], expect_index[expect_head],
                                 expect_grant_cycle[expect_head]);
                end
                expect_head  = (expect_head + 1) % 16;
                expect_count = expect_count - 1;
            end
        end
        else if (expect_count > 0 && cycle - expect_grant_cycle[expect_head] + 1 > LATENCY) begin
            fail("response missing");
            expect_head  = (expect_head + 1) % 16;
            expect_count = expect_count - 1;
        end

        // reset drops every op in flight
        if (!rst_n) begin
            expect_count = 0;
            expect_head  = expect_tail;
            model_clear_cache;
            model_forget_root;
        end

        if (inval_all)
            model_clear_cache;

        // grant
        if (req_gnt !== 3'b000) begin
            if (!rst_n)
                fail("grant during reset");
            if (req_gnt !== 3'b001 && req_gnt !== 3'b010 && req_gnt !== 3'b100)
                fail("more than one grant");
            if ((req_gnt & ~req_valid) !== 3'b000)
                fail("grant without request");
            requester      = req_gnt[1] ? 1 : req_gnt[2] ? 2 : 0;
            grants         = grants + 1;
            step_requester = requester;
            step_op        = req_op[3 * requester +: 3];
            step_level     = req_level[2 * requester +: 2];
            step_index     = req_index[24 * requester +: 24];
            step_slot      = req_slot[6 * requester +: 6];
            step_data      = req_data[512 * requester +: 512];
            model_step;
            coverage_step;

            expect_requester[expect_tail]      = step_requester;
            expect_op[expect_tail]             = step_op;
            expect_level[expect_tail]          = step_level;
            expect_index[expect_tail]          = step_index;
            expect_hit[expect_tail]            = step_hit;
            expect_overflow[expect_tail]       = step_overflow;
            expect_overflow_known[expect_tail] = step_overflow_known;
            expect_victim[expect_tail]         = step_victim;
            expect_vlevel[expect_tail]         = step_vlevel;
            expect_vindex[expect_tail]         = step_vindex;
            expect_block[expect_tail]          = step_block;
            expect_block_known[expect_tail]    = step_block_known;
            expect_target[expect_tail]         = step_target;
            expect_grant_cycle[expect_tail]    = cycle;
            expect_tail  = (expect_tail + 1) % 16;
            expect_count = expect_count + 1;
        end
    end

    task coverage_step;
        begin
            same_block = (step_level == previous_level) && (step_index == previous_index);
            if (previous_cycle == cycle - 1 && step_target == previous_target
                && (step_target == ROOT ? step_index[5:0] == previous_index[5:0] : step_set == previous_set)) begin
                if (step_target == ROOT && step_op == OP_INCR && previous_op == OP_INCR)
                    cover_root_incr = cover_root_incr + 1;
                if (step_target != ROOT && step_op == OP_INCR && step_hit && previous_op == OP_INCR && previous_hit) begin
                    if (same_block)
                        cover_incr_same_block = cover_incr_same_block + 1;
                    else
                        cover_incr_same_set = cover_incr_same_set + 1;
                end
                if (step_target != ROOT && previous_install && step_hit && same_block
                    && step_op == OP_INCR)
                    cover_fill_incr = cover_fill_incr + 1;
                if (step_target != ROOT && previous_install && step_hit && step_way != previous_way
                    && (step_op == OP_INCR || step_op == OP_DIRTY))
                    cover_fill_other_way = cover_fill_other_way + 1;
            end
            if (step_victim)
                cover_victim = cover_victim + 1;
            if (step_overflow && step_overflow_known)
                cover_overflow = cover_overflow + 1;
            if (step_op == OP_FILL && step_hit && step_target != ROOT)
                cover_dropped_fill = cover_dropped_fill + 1;
            previous_cycle   = cycle;
            previous_target  = step_target;
            previous_op      = step_op;
            previous_set     = step_set;
            previous_index   = step_index;
            previous_level   = step_level;
            previous_hit     = step_hit;
            previous_install = step_install;
            previous_way     = step_way;
        end
    endtask

    // forwarding events inside the banks and the root store
    integer tag_forwards = 0;
    integer row_forwards = 0;

    always @(posedge clk) begin
        if (started) begin
        tag_forwards = tag_forwards
                     + (u_xbar.u_bank0.compare_valid & u_xbar.u_bank0.tag_forward)
                     + (u_xbar.u_bank1.compare_valid & u_xbar.u_bank1.tag_forward)
                     + (u_xbar.u_bank2.compare_valid & u_xbar.u_bank2.tag_forward)
                     + (u_xbar.u_bank3.compare_valid & u_xbar.u_bank3.tag_forward);
        row_forwards = row_forwards
                     + (u_xbar.u_bank0.data_read & u_xbar.u_bank0.row_forward)
                     + (u_xbar.u_bank1.data_read & u_xbar.u_bank1.row_forward)
                     + (u_xbar.u_bank2.data_read & u_xbar.u_bank2.row_forward)
                     + (u_xbar.u_bank3.data_read & u_xbar.u_bank3.row_forward)
                     + (u_xbar.u_root.data_read  & u_xbar.u_root.row_forward);
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    integer seed;
    integer random_mode = 0;
    integer load        = 60;
    integer word;

    function [31:0] pick;
        input integer range;
        begin
            pick = $unsigned($random(seed)) % range;
        end
    endfunction

    // random block whose first minors sit near the overflow point
    function [511:0] random_block;
        input integer unused;
        reg [511:0] block;
        integer     position;
        integer     choice;
        begin
            for (position = 0; position < 16; position = position + 1)
                block[32 * position +: 32] = $random(seed);
            for (position = 0; position < 4; position = position + 1) begin
                choice = pick(5);
                block[64 + 6 * position +: 6] = (choice == 0) ? 6'd0  :
                                                (choice == 1) ? 6'd1  :
                                                (choice == 2) ? 6'd61 :
                                                (choice == 3) ? 6'd62 : 6'd63;
            end
            block[511:504] = 8'b0;
            random_block   = block;
        end
    endfunction

    function [511:0] block_with_minor;
        input [5:0] slot;
        input [5:0] value;
        reg   [511:0] block;
        begin
            block = random_block(0);
            block[64 + 6 * slot +: 6] = value;
            block_with_minor = block;
        end
    endfunction

    task present;
        input integer     who;
        input [2:0]       op;
        input [1:0]       level;
        input [23:0]      index;
        input [5:0]       slot;
        input [511:0]     data;
        begin
            req_valid[who]             <= 1'b1;
            req_op[3 * who +: 3]       <= op;
            req_level[2 * who +: 2]    <= level;
            req_index[24 * who +: 24]  <= index;
            req_slot[6 * who +: 6]     <= slot;
            req_data[512 * who +: 512] <= data;
        end
    endtask

    task await_grant;
        input integer who;
        begin
            @(posedge clk);
            while (!(req_valid[who] && req_gnt[who]))
                @(posedge clk);
            req_valid[who] <= 1'b0;
        end
    endtask

    // each step is presented in the cycle its predecessor is granted
    integer chain_who = 0;

    task chain;
        input [2:0]   op;
        input [1:0]   level;
        input [23:0]  index;
        input [5:0]   slot;
        input [511:0] data;
        begin
            present(chain_who, op, level, index, slot, data);
            await_grant(chain_who);
            chain_who = (chain_who + 1) % 3;
        end
    endtask

    task idle;
        input integer cycles;
        begin
            repeat (cycles) @(posedge clk);
        end
    endtask

    task random_request;
        input integer who;
        reg [1:0]  level;
        reg [2:0]  op;
        reg [23:0] index;
        reg [5:0]  slot;
        reg [16:0] tag;
        reg [4:0]  set;
        reg [1:0]  bank;
        integer    choice;
        begin
            tag    = pick(3);
            set    = pick(2);
            bank   = pick(4);
            choice = pick(100);
            level  = (choice < 40) ? 2'd0 : (choice < 60) ? 2'd1 : (choice < 75) ? 2'd2 : 2'd3;
            if (level == 2'd3)
                index = (pick(4) == 0) ? pick(64) : pick(6);
            else
                index = {tag, set, bank};
            if (pick(100) < 30) begin
                level = previous_level;
                index = previous_index;
            end
            choice = pick(100);
            op     = (choice < 30) ? OP_LOOKUP : (choice < 60) ? OP_INCR : (choice < 80) ? OP_FILL :
                     (choice < 90) ? OP_WRITE : OP_DIRTY;
            slot   = (pick(4) == 0) ? pick(64) : pick(4);
            present(who, op, level, index, slot, random_block(0));
        end
    endtask

    always @(posedge clk) begin
        if (random_mode) begin
            for (word = 0; word < 3; word = word + 1) begin
                if (!req_valid[word] || req_gnt[word]) begin
                    if (pick(100) < load)
                        random_request(word);
                    else
                        req_valid[word] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    localparam [23:0] BLOCK_A = {17'd5, 5'd1, 2'd0};
    localparam [23:0] BLOCK_B = {17'd6, 5'd1, 2'd0};
    localparam [23:0] BLOCK_C = {17'd7, 5'd1, 2'd0};
    localparam [23:0] BLOCK_D = {17'd9, 5'd3, 2'd1};

    integer row_index;
    integer random_cycles;

    task drain;
        begin
            random_mode = 0;
            @(posedge clk);
            req_valid <= 3'b000;
            idle(10);
        end
    endtask

    task root_initialize;
        begin
            for (row_index = 0; row_index < 64; row_index = row_index + 1)
                chain(OP_WRITE, 2'd3, row_index, 6'd0, random_block(0));
            idle(8);
        end
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", random_cycles))
            random_cycles = 8000;
        for (target = 0; target < 5; target = target + 1) begin
            minimum_latency[target] = 1000;
            maximum_latency[target] = 0;
            measured[target]        = 0;
        end
        expect_head  = 0;
        expect_tail  = 0;
        expect_count = 0;
        model_clear_cache;
        model_forget_root;

        // requests held during reset are not granted
        present(0, OP_LOOKUP, 2'd0, BLOCK_A, 6'd0, 512'b0);
        present(2, OP_WRITE, 2'd3, 24'd1, 6'd0, 512'b0);
        idle(4);
        req_valid <= 3'b000;
        @(posedge clk);
        rst_n <= 1'b1;
        idle(2);

        root_initialize;

        // fill then increment one block, then back-to-back increments
        chain(OP_FILL,   2'd0, BLOCK_A, 6'd0, block_with_minor(6'd3, 6'd10));
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd3, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd3, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd3, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd4, 512'b0);
        chain(OP_LOOKUP, 2'd0, BLOCK_A, 6'd0, 512'b0);
        idle(8);

        // fill of one way, then the other way of the set
        chain(OP_FILL,   2'd0, BLOCK_B, 6'd0, random_block(0));
        chain(OP_DIRTY,  2'd0, BLOCK_A, 6'd0, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_B, 6'd2, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd2, 512'b0);
        chain(OP_LOOKUP, 2'd0, BLOCK_B, 6'd0, 512'b0);
        idle(8);

        // dirty victim, then the surviving way
        chain(OP_FILL,   2'd0, BLOCK_C, 6'd0, random_block(0));
        chain(OP_INCR,   2'd0, BLOCK_A, 6'd5, 512'b0);
        chain(OP_LOOKUP, 2'd0, BLOCK_C, 6'd0, 512'b0);
        chain(OP_LOOKUP, 2'd0, BLOCK_B, 6'd0, 512'b0);
        chain(OP_FILL,   2'd0, BLOCK_A, 6'd0, random_block(0));
        idle(8);

        // overflow reached through the forwarded row
        chain(OP_FILL,   2'd0, BLOCK_D, 6'd0, block_with_minor(6'd9, 6'd61));
        chain(OP_INCR,   2'd0, BLOCK_D, 6'd9, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_D, 6'd9, 512'b0);
        chain(OP_INCR,   2'd0, BLOCK_D, 6'd9, 512'b0);
        chain(OP_LOOKUP, 2'd0, BLOCK_D, 6'd0, 512'b0);
        idle(8);

        // root store
        chain(OP_WRITE,  2'd3, 24'd5, 6'd0, block_with_minor(6'd2, 6'd60));
        chain(OP_INCR,   2'd3, 24'd5, 6'd2, 512'b0);
        chain(OP_INCR,   2'd3, 24'd5, 6'd2, 512'b0);
        chain(OP_INCR,   2'd3, 24'd5, 6'd2, 512'b0);
        chain(OP_INCR,   2'd3, 24'd5, 6'd2, 512'b0);
        chain(OP_LOOKUP, 2'd3, 24'd5, 6'd0, 512'b0);
        chain(OP_FILL,   2'd3, 24'd6, 6'd0, random_block(0));
        chain(OP_DIRTY,  2'd3, 24'd6, 6'd0, 512'b0);
        chain(OP_LOOKUP, 2'd3, 24'd6, 6'd0, 512'b0);
        idle(8);

        // random mix from every requester
        random_mode = 1;
        idle(random_cycles / 2);
        drain;

        // invalidate everything, then more random traffic
        inval_all <= 1'b1;
        @(posedge clk);
        inval_all <= 1'b0;
        random_mode = 1;
        idle(random_cycles / 4);

        // core reset in mid-traffic, then an access in the first cycle after it
        rst_n <= 1'b0;
        idle(3);
        rst_n <= 1'b1;
        idle(random_cycles / 4);
        drain;
        root_initialize;
        random_mode = 1;
        idle(2000);
        drain;

        // test_clear empties the return station
        chain(OP_LOOKUP, 2'd3, 24'd5, 6'd0, 512'b0);
        idle(8);
        if (rsp_block === 512'b0)
            fail("station empty before the clear");
        test_clear <= 1'b1;
        idle(2);
        if (rsp_block !== 512'b0 || rsp_valid !== 3'b000)
            fail("test_clear left the return station loaded");
        test_clear <= 1'b0;
        idle(2);

        report;
        $finish;
    end

    task report;
        begin
            $display("grants %0d, responses %0d", grants, responses);
            for (target = 0; target < 5; target = target + 1) begin
                if (target == ROOT)
                    $display("root store lookups %0d, cycles min %0d max %0d", measured[target],
                             minimum_latency[target], maximum_latency[target]);
                else
                    $display("bank %0d lookups %0d, cycles min %0d max %0d", target, measured[target],
                             minimum_latency[target], maximum_latency[target]);
                if (measured[target] == 0 || minimum_latency[target] != LATENCY
                    || maximum_latency[target] != LATENCY)
                    fail("lookup latency not measured as six");
            end
            $display("pairs: incr same block %0d, incr same set %0d, fill then incr %0d, fill then other way %0d, root incr %0d",
                     cover_incr_same_block, cover_incr_same_set, cover_fill_incr, cover_fill_other_way,
                     cover_root_incr);
            $display("events: victims %0d, overflows %0d, dropped fills %0d, tag forwards %0d, row forwards %0d",
                     cover_victim, cover_overflow, cover_dropped_fill, tag_forwards, row_forwards);
            if (cover_incr_same_block == 0 || cover_incr_same_set == 0 || cover_fill_incr == 0
                || cover_fill_other_way == 0 || cover_root_incr == 0 || cover_victim == 0
                || cover_overflow == 0 || cover_dropped_fill == 0 || tag_forwards == 0 || row_forwards == 0)
                fail("a back-to-back case was not reached");
            if (expect_count != 0)
                fail("responses outstanding at the end");
            if (errors == 0)
                $display("xbar_tb PASS");
            else
                $display("xbar_tb FAIL (%0d errors)", errors);
        end
    endtask

endmodule
