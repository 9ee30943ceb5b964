Drain-order ECO: a MAC-slot write waiting in the front end's command register keeps
the leaf-overflow drain open, and the drain-order bench that shows the case.

--- a/rtl/mee_front.v
+++ b/rtl/mee_front.v
@@ -939,11 +939,16 @@
     // from the second cycle of its lock on
     reg drained_q;
 
+    // A slot write that has left its entry but still waits in the MAC buffer's
+    // command register keeps the drain open. The metadata arbiter could
+    // otherwise grant the sequencer's read of that MAC line ahead of it.
+    wire slot_write_waiting = md_cmd_valid & md_cmd_write;
+
     always @(posedge clk) begin
         if (!run_n) begin
             drained_q <= 1'b0;
         end else begin
-            drained_q <= lock_valid & lock_current & ~(|(in_flight & locked));
+            drained_q <= lock_valid & lock_current & ~(|(in_flight & locked)) & ~slot_write_waiting;
         end
     end
 
--- /dev/null
+++ b/tb/mee_drain_tb.sv
@@ -0,0 +1,818 @@
+// ============================================================================
+// mee_drain_tb.sv : leaf overflow drain under metadata back-pressure
+// ============================================================================
+
+`timescale 1ns / 1ps
+
+module mee_drain_tb;
+
+    import mee_ref_pkg::*;
+    import mee_bench_pkg::*;
+
+    // ------------------------------------------------------------------------
+    // Registers and fixed values
+    // ------------------------------------------------------------------------
+
+    localparam logic [11:0] CSR_ID           = 12'h000;
+    localparam logic [11:0] CSR_STATUS       = 12'h008;
+    localparam logic [11:0] CSR_KEY_LO       = 12'h010;
+    localparam logic [11:0] CSR_KEY_HI       = 12'h014;
+    localparam logic [11:0] CSR_REGION_BASE  = 12'h018;
+    localparam logic [11:0] CSR_MD_BASE      = 12'h01C;
+    localparam logic [11:0] CSR_INIT_FIRST   = 12'h020;
+    localparam logic [11:0] CSR_INIT_COUNT   = 12'h024;
+    localparam logic [11:0] CSR_INIT_CMD     = 12'h028;
+    localparam logic [11:0] CSR_OVERFLOWS    = 12'h04C;
+    localparam logic [11:0] CSR_CHILD_FAILS  = 12'h050;
+
+    localparam logic [31:0] ENGINE_ID        = 32'h4D45_4501;
+    localparam logic [9:0]  REGION           = 10'h2A5;
+    localparam logic [11:0] METADATA         = 12'hC00;
+    localparam logic [63:0] HASH_KEY         = 64'hB7E1_5162_8AED_2A6B;
+    localparam logic [63:0] CIPHER_KEY       = 64'h0123_4567_89AB_CDEF;
+
+    localparam int          OKAY             = 0;
+    localparam int          EXPECT_PASS      = 1;
+
+    localparam int          CORE_RESET_MIN   = 8;
+    localparam int          FABRIC_RESET_MIN = 2;
+
+    localparam logic [23:0] INIT_FIRST       = 24'h00_2F00;
+    localparam logic [24:0] INIT_COUNT       = 25'd512;
+    localparam logic [23:0] FIRST_LEAF       = 24'h00_2FAE;
+    localparam logic [23:0] ARBITER_LEAF     = 24'h00_2EED;
+    localparam logic [5:0]  OVERFLOW_SLOT    = 6'd5;
+    localparam logic [5:0]  ABSENT_SLOT      = 6'd9;
+
+    localparam int          QUIET_CYCLES     = 24;
+    localparam int          WD_HOLD_CYCLES   = 40;
+    localparam int          WD_FIRST_START   = 16;
+    localparam int          WD_LAST_START    = 64;
+    localparam int          CMD_OPEN_CYCLES  = 4;
+    localparam int          CMD_PERIOD       = 20;
+    localparam int          CMD_SLOW_CYCLES  = 400;
+
+    // ------------------------------------------------------------------------
+    // Clocks and resets
+    // ------------------------------------------------------------------------
+
+    logic   clk     = 0;
+    logic   hclk    = 0;
+    logic   rst_n   = 1;
+    logic   hresetn = 1;
+    real    period_ns;
+    real    clk_high_ns;
+    real    clk_low_ns;
+    longint cycle   = 0;
+    longint max_cycles;
+
+    initial begin
+        if (!$value$plusargs("period_ns=%f", period_ns))
+            period_ns = 0.909;
+        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
+        clk_low_ns  = period_ns - clk_high_ns;
+        forever begin
+            #(clk_low_ns);
+            clk = 1;
+            #(clk_high_ns);
+            clk = 0;
+        end
+    end
+
+    initial begin
+        #0.137;
+        forever begin
+            #1.0;
+            hclk = ~hclk;
+        end
+    end
+
+    always @(posedge clk) begin
+        cycle <= cycle + 1;
+        if (board != null)
+            board.cycle = cycle;
+    end
+
+    // ------------------------------------------------------------------------
+    // Design and neighbours
+    // ------------------------------------------------------------------------
+
+    logic           scan_en   = 0;
+    logic           test_mode = 0;
+    logic [15:0]    scan_in   = '0;
+    logic [15:0]    scan_out;
+
+    logic           sch_req_valid;
+    logic           sch_req_ready;
+    logic [39:0]    sch_req_addr;
+    logic           sch_req_op;
+    logic [7:0]     sch_req_id;
+    logic           sch_rsp_valid;
+    logic           sch_rsp_ready;
+    logic [7:0]     sch_rsp_id;
+    logic           sch_rsp_pass;
+
+    logic           aes_preq_valid;
+    logic           aes_preq_ready;
+    logic [109:0]   aes_preq_data;
+    logic [1:0]     aes_preq_kind;
+    logic [5:0]     aes_preq_tag;
+    logic           aes_pad_valid;
+    logic           aes_pad_ready;
+    logic [55:0]    aes_pad_data;
+    logic [5:0]     aes_pad_tag;
+    logic           aes_ct_valid;
+    logic           aes_ct_ready;
+    logic [255:0]   aes_ct_data;
+    logic [5:0]     aes_ct_tag;
+    logic           aes_ct_last;
+
+    logic           md_cmd_valid;
+    logic           md_cmd_ready;
+    logic           md_cmd_write;
+    logic [39:0]    md_cmd_addr;
+    logic [5:0]     md_cmd_tag;
+    logic           md_wd_valid;
+    logic           md_wd_ready;
+    logic [255:0]   md_wd_data;
+    logic [31:0]    md_wd_strb;
+    logic           md_wd_last;
+    logic           md_rd_valid;
+    logic           md_rd_ready;
+    logic [255:0]   md_rd_data;
+    logic [5:0]     md_rd_tag;
+    logic           md_rd_last;
+
+    logic           ahb_hsel;
+    logic [11:0]    ahb_haddr;
+    logic [1:0]     ahb_htrans;
+    logic           ahb_hwrite;
+    logic [2:0]     ahb_hsize;
+    logic [31:0]    ahb_hwdata;
+    logic           ahb_hready;
+    logic [31:0]    ahb_hrdata;
+    logic           ahb_hreadyout;
+    logic           ahb_hresp;
+
+    // single slave on the bus
+    assign ahb_hready = ahb_hreadyout;
+
+    // The bench holds the metadata readies low on top of the DRAM model's own, and hides the
+    // valids from the model in those cycles, so that no transfer is counted on one side only.
+    logic           dram_cmd_ready;
+    logic           dram_wd_ready;
+    logic           hold_cmd = 0;
+    logic           hold_wd  = 0;
+
+    assign md_cmd_ready = dram_cmd_ready & ~hold_cmd;
+    assign md_wd_ready  = dram_wd_ready & ~hold_wd;
+
+    skikda_mee dut (
+        .clk            (clk),
+        .hclk           (hclk),
+        .rst_n          (rst_n),
+        .hresetn        (hresetn),
+        .scan_en        (scan_en),
+        .test_mode      (test_mode),
+        .scan_in        (scan_in),
+        .scan_out       (scan_out),
+        .sch_req_valid  (sch_req_valid),
+        .sch_req_ready  (sch_req_ready),
+        .sch_req_addr   (sch_req_addr),
+        .sch_req_op     (sch_req_op),
+        .sch_req_id     (sch_req_id),
+        .sch_rsp_valid  (sch_rsp_valid),
+        .sch_rsp_ready  (sch_rsp_ready),
+        .sch_rsp_id     (sch_rsp_id),
+        .sch_rsp_pass   (sch_rsp_pass),
+        .aes_preq_valid (aes_preq_valid),
+        .aes_preq_ready (aes_preq_ready),
+        .aes_preq_data  (aes_preq_data),
+        .aes_preq_kind  (aes_preq_kind),
+        .aes_preq_tag   (aes_preq_tag),
+        .aes_pad_valid  (aes_pad_valid),
+        .aes_pad_ready  (aes_pad_ready),
+        .aes_pad_data   (aes_pad_data),
+        .aes_pad_tag    (aes_pad_tag),
+        .aes_ct_valid   (aes_ct_valid),
+        .aes_ct_ready   (aes_ct_ready),
+        .aes_ct_data    (aes_ct_data),
+        .aes_ct_tag     (aes_ct_tag),
+        .aes_ct_last    (aes_ct_last),
+        .md_cmd_valid   (md_cmd_valid),
+        .md_cmd_ready   (md_cmd_ready),
+        .md_cmd_write   (md_cmd_write),
+        .md_cmd_addr    (md_cmd_addr),
+        .md_cmd_tag     (md_cmd_tag),
+        .md_wd_valid    (md_wd_valid),
+        .md_wd_ready    (md_wd_ready),
+        .md_wd_data     (md_wd_data),
+        .md_wd_strb     (md_wd_strb),
+        .md_wd_last     (md_wd_last),
+        .md_rd_valid    (md_rd_valid),
+        .md_rd_ready    (md_rd_ready),
+        .md_rd_data     (md_rd_data),
+        .md_rd_tag      (md_rd_tag),
+        .md_rd_last     (md_rd_last),
+        .ahb_hsel       (ahb_hsel),
+        .ahb_haddr      (ahb_haddr),
+        .ahb_htrans     (ahb_htrans),
+        .ahb_hwrite     (ahb_hwrite),
+        .ahb_hsize      (ahb_hsize),
+        .ahb_hwdata     (ahb_hwdata),
+        .ahb_hready     (ahb_hready),
+        .ahb_hrdata     (ahb_hrdata),
+        .ahb_hreadyout  (ahb_hreadyout),
+        .ahb_hresp      (ahb_hresp)
+    );
+
+    mee_sched_model u_sched (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .req_valid  (sch_req_valid),
+        .req_ready  (sch_req_ready),
+        .req_addr   (sch_req_addr),
+        .req_op     (sch_req_op),
+        .req_id     (sch_req_id),
+        .rsp_valid  (sch_rsp_valid),
+        .rsp_ready  (sch_rsp_ready),
+        .rsp_id     (sch_rsp_id),
+        .rsp_pass   (sch_rsp_pass)
+    );
+
+    mee_aes_model u_aes (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .preq_valid (aes_preq_valid),
+        .preq_ready (aes_preq_ready),
+        .preq_data  (aes_preq_data),
+        .preq_kind  (aes_preq_kind),
+        .preq_tag   (aes_preq_tag),
+        .pad_valid  (aes_pad_valid),
+        .pad_ready  (aes_pad_ready),
+        .pad_data   (aes_pad_data),
+        .pad_tag    (aes_pad_tag),
+        .ct_valid   (aes_ct_valid),
+        .ct_ready   (aes_ct_ready),
+        .ct_data    (aes_ct_data),
+        .ct_tag     (aes_ct_tag),
+        .ct_last    (aes_ct_last)
+    );
+
+    mee_dram_model u_dram (
+        .clk        (clk),
+        .rst_n      (rst_n),
+        .cmd_valid  (md_cmd_valid & ~hold_cmd),
+        .cmd_ready  (dram_cmd_ready),
+        .cmd_write  (md_cmd_write),
+        .cmd_addr   (md_cmd_addr),
+        .cmd_tag    (md_cmd_tag),
+        .wd_valid   (md_wd_valid & ~hold_wd),
+        .wd_ready   (dram_wd_ready),
+        .wd_data    (md_wd_data),
+        .wd_strb    (md_wd_strb),
+        .wd_last    (md_wd_last),
+        .rd_valid   (md_rd_valid),
+        .rd_ready   (md_rd_ready),
+        .rd_data    (md_rd_data),
+        .rd_tag     (md_rd_tag),
+        .rd_last    (md_rd_last)
+    );
+
+    mee_ahb_master u_ahb (
+        .hclk       (hclk),
+        .hresetn    (hresetn),
+        .hsel       (ahb_hsel),
+        .haddr      (ahb_haddr),
+        .htrans     (ahb_htrans),
+        .hwrite     (ahb_hwrite),
+        .hsize      (ahb_hsize),
+        .hwdata     (ahb_hwdata),
+        .hrdata     (ahb_hrdata),
+        .hreadyout  (ahb_hreadyout),
+        .hresp      (ahb_hresp)
+    );
+
+    // ------------------------------------------------------------------------
+    // Scoreboard state
+    // ------------------------------------------------------------------------
+
+    mee_ref            reference;
+    mee_scoreboard     board;
+    mee_data_store     data_store;
+    mee_metadata_store metadata_store;
+    string             test_name;
+    bit                finished = 0;
+    int                quiet    = 0;
+    int                points   = 0;
+    int                failed_points;
+    string             failed_list;
+
+    // ------------------------------------------------------------------------
+    // Reporting
+    // ------------------------------------------------------------------------
+
+    function automatic int all_errors();
+        return board.errors + u_sched.errors + u_dram.errors + u_aes.errors;
+    endfunction
+
+    task automatic finish_run();
+        int total;
+        finished = 1;
+        if (!u_sched.stalled)
+            void'(board.missing_pads());
+        total = all_errors();
+        $display("SUMMARY test=%s points=%0d failed_points=%0d errors=%0d cycles=%0d requests=%0d", test_name,
+                 points, failed_points, total, cycle, u_sched.answered_count);
+        if (failed_points > 0)
+            $display("NOTE failed points:%s", failed_list);
+        if (total == 0)
+            $display("BENCH PASS");
+        else
+            $display("BENCH FAIL %0d errors in test=%s", total, test_name);
+        $finish;
+    endtask
+
+    // watchdogs: the whole run, and a request left unanswered
+    always @(posedge clk) begin
+        if (!finished && cycle > max_cycles) begin
+            board.fail("watchdog", $sformatf("test=%s still running after %0d cycles", test_name, max_cycles));
+            finish_run();
+        end
+        if (!finished && u_sched.stalled) begin
+            board.fail("watchdog", "the engine stopped answering");
+            finish_run();
+        end
+    end
+
+    // ------------------------------------------------------------------------
+    // Port monitors
+    // ------------------------------------------------------------------------
+
+    // quiet cycles: no traffic at any port and nothing queued in the neighbours
+    always @(posedge clk) begin
+        if (sch_req_valid || sch_rsp_valid || aes_preq_valid || aes_pad_valid || aes_ct_valid || md_cmd_valid ||
+            md_wd_valid || md_rd_valid || u_aes.pad_queue.size() > 0 || u_aes.ct_queue.size() > 0 ||
+            u_dram.held_reads.size() > 0 || u_dram.timed_reads.size() > 0 || u_dram.open_writes.size() > 0 ||
+            u_dram.busy || u_sched.outstanding.size() > 0 || u_sched.waiting.size() > 0)
+            quiet <= 0;
+        else
+            quiet <= quiet + 1;
+    end
+
+    // pad requests against the counters of the reference model
+    always @(posedge clk) begin
+        if (rst_n && aes_preq_valid && aes_preq_ready)
+            board.check_pad_request(aes_preq_data, int'(aes_preq_kind), aes_preq_tag);
+    end
+
+    // metadata writes: data MACs against every ciphertext issued, counter blocks noted
+    function automatic void drain_write_log();
+        logic [39:0]  address;
+        logic [511:0] line;
+        logic [63:0]  strobe;
+        while (u_dram.log_address.size() > 0) begin
+            address = u_dram.log_address.pop_front();
+            line    = u_dram.log_line.pop_front();
+            strobe  = u_dram.log_strobe.pop_front();
+            board.check_metadata_write(address, line, strobe);
+        end
+    endfunction
+
+    always @(posedge clk)
+        drain_write_log();
+
+    // ------------------------------------------------------------------------
+    // Group under test
+    // ------------------------------------------------------------------------
+
+    // The writes of a group that follow the overflowing write may take their increment before
+    // the lock and drain, or wait for the release. Which of the two happens depends on timing,
+    // so their pad requests are taken from the port and checked against either counter.
+    bit           group_open  = 0;
+    logic [23:0]  group_leaf;
+    logic [5:0]   group_slots [$];
+    int           overflow_position;
+    logic [63:0]  group_major;
+    counter_t     group_pads  [int][$];
+    longint       group_mark  = -1;
+
+    function automatic void note_group_pad(input logic [109:0] data_word, input int kind);
+        counter_t     counter;
+        logic [5:0]   slot;
+        logic [447:0] old_counters;
+        counter.major = data_word[69:6];
+        counter.minor = data_word[5:0];
+        slot          = data_word[75:70];
+        if (group_mark < 0)
+            group_mark = cycle;
+        if (kind != KIND_WRITE) begin
+            board.fail("group pad request", $sformatf("kind %0d for slot %0d of leaf %h", kind, slot, group_leaf));
+            return;
+        end
+        group_pads[int'(slot)].push_back(counter);
+
+        // a drained write moves the old counter that the re-encryption checks against
+        if (counter.major == group_major) begin
+            old_counters = board.reencrypt_from[group_leaf];
+            old_counters[64 + 6*slot +: 6] = counter.minor;
+            board.reencrypt_from[group_leaf] = old_counters;
+        end
+    endfunction
+
+    always @(posedge clk) begin
+        if (rst_n && group_open && aes_preq_valid && aes_preq_ready && aes_preq_tag < 6'd32 &&
+            aes_preq_data[109:100] == REGION && aes_preq_data[99:76] == group_leaf)
+            note_group_pad(aes_preq_data, int'(aes_preq_kind));
+    end
+
+    // ------------------------------------------------------------------------
+    // Metadata back-pressure
+    // ------------------------------------------------------------------------
+
+    // Offsets count cycles from the group's first pad request. The slow command channel is
+    // open in 4 cycles of every 20, one cycle in five on average. A strict one-in-five pattern
+    // never keeps a slot write waiting long enough for the sequencer's read to pass it.
+    int wd_hold_from    = -1;
+    int wd_hold_cycles  = 0;
+    int cmd_slow_from   = -1;
+    int cmd_slow_cycles = 0;
+
+    always @(posedge clk) begin
+        longint offset;
+        offset = cycle + 1 - group_mark;
+        hold_wd  <= group_mark >= 0 && wd_hold_from >= 0 && offset >= longint'(wd_hold_from) &&
+                    offset < longint'(wd_hold_from + wd_hold_cycles);
+        hold_cmd <= group_mark >= 0 && cmd_slow_from >= 0 && offset >= longint'(cmd_slow_from) &&
+                    offset < longint'(cmd_slow_from + cmd_slow_cycles) &&
+                    (offset - longint'(cmd_slow_from)) % longint'(CMD_PERIOD) >= longint'(CMD_OPEN_CYCLES);
+    end
+
+    // ------------------------------------------------------------------------
+    // Register access
+    // ------------------------------------------------------------------------
+
+    task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data,
+                              output logic [31:0] read_data, output int response);
+        int ticket;
+        ticket = u_ahb.post(write, address, data, 3'd2);
+        wait (u_ahb.completed > ticket);
+        read_data = u_ahb.read_data[ticket];
+        response  = u_ahb.response[ticket];
+    endtask
+
+    task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
+        int          response;
+        logic [31:0] ignored;
+        csr_access(1, address, data, ignored, response);
+        if (response != OKAY)
+            board.fail("register write", $sformatf("write of %h to %h ended with response %0d", data, address,
+                       response));
+    endtask
+
+    task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
+        int response;
+        csr_access(0, address, 32'h0, data, response);
+        if (response != OKAY)
+            board.fail("register read", $sformatf("read of %h ended with response %0d", address, response));
+    endtask
+
+    task automatic wait_tree_ready(input int polls);
+        logic [31:0] status;
+        status = '0;
+        /*verilator unroll_disable*/
+        for (int poll = 0; poll < polls; poll++) begin
+            csr_read(CSR_STATUS, status);
+            if (status[1] && !status[2])
+                return;
+            repeat (50) @(posedge clk);
+        end
+        board.fail("initialization", $sformatf("tree_ready not set, STATUS %h", status));
+    endtask
+
+    // reset, key, bases and an initialization of the leaf range
+    task automatic bring_up();
+        logic [31:0] value;
+        #0.3;
+        rst_n   = 0;
+        hresetn = 0;
+        repeat (CORE_RESET_MIN) @(posedge clk);
+        repeat (FABRIC_RESET_MIN) @(posedge hclk);
+        #0.1;
+        rst_n = 1;
+        @(posedge hclk);
+        #0.1;
+        hresetn = 1;
+        repeat (4) @(posedge hclk);
+        csr_read(CSR_ID, value);
+        board.expect_true(value == ENGINE_ID, "register ID", $sformatf("ID reads %h", value));
+
+        csr_write(CSR_REGION_BASE, {22'h0, REGION});
+        csr_write(CSR_MD_BASE, {20'h0, METADATA});
+        reference.region_base = REGION;
+        reference.md_base     = METADATA;
+        csr_write(CSR_KEY_LO, HASH_KEY[31:0]);
+        csr_write(CSR_KEY_HI, HASH_KEY[63:32]);
+        reference.hash_key   = HASH_KEY;
+        reference.key_loaded = 1;
+        csr_write(CSR_INIT_FIRST, {8'h0, INIT_FIRST});
+        csr_write(CSR_INIT_COUNT, {7'h0, INIT_COUNT});
+        reference.initialize(INIT_FIRST, INIT_COUNT);
+        csr_write(CSR_INIT_CMD, 32'h1);
+        wait_tree_ready(2000);
+        reference.tree_ready = 1;
+
+        // leaves outside the range read as initialized blocks
+        metadata_store.default_tree = 1;
+        reference.default_tree      = 1;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Requests
+    // ------------------------------------------------------------------------
+
+    function automatic logic [39:0] line_address(input logic [23:0] leaf, input logic [5:0] slot);
+        return {REGION, leaf, slot};
+    endfunction
+
+    // Codes from 64 up stand for reads of leaves under other L2 blocks, so each walks three levels.
+    function automatic logic [23:0] absent_leaf(input logic [23:0] leaf, input int code);
+        return leaf + 24'(4096 * (1 + code % 64));
+    endfunction
+
+    task automatic wait_quiet(input int cycles, input int limit);
+        int waited;
+        waited = 0;
+        repeat (2) @(posedge clk);
+        while (quiet < cycles && waited < limit) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (quiet < cycles)
+            board.fail("idle", $sformatf("engine not idle after %0d cycles (%0d waiting, %0d outstanding)", limit,
+                       u_sched.waiting.size(), u_sched.outstanding.size()));
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Drain of one leaf overflow
+    // ------------------------------------------------------------------------
+
+    // Every write of the group must follow one of two counter paths: before the overflow it
+    // takes the next old minor, and after the release it counts up from the new major.
+    function automatic void check_group(input logic [447:0] counters_before, output logic [447:0] counters_after,
+                                        output int drained_lines);
+        int       position;
+        int       pre_minor;
+        int       post_minor;
+        bit       released;
+        bit       drained;
+        counter_t counter;
+        counters_after        = '0;
+        counters_after[63:0]  = group_major + 64'd1;
+        drained_lines         = 0;
+        /*verilator unroll_disable*/
+        for (int slot = 0; slot < 64; slot++) begin
+            pre_minor  = int'(counters_before[64 + 6*slot +: 6]);
+            post_minor = 0;
+            released   = 0;
+            drained    = 0;
+            position   = 0;
+            /*verilator unroll_disable*/
+            foreach (group_slots[index]) begin
+                if (int'(group_slots[index]) != slot)
+                    continue;
+                if (!group_pads.exists(slot) || group_pads[slot].size() <= position) begin
+                    board.fail("group pad request", $sformatf("no pad request for write %0d of the group (slot %0d)",
+                               index, slot));
+                    break;
+                end
+                counter = group_pads[slot][position];
+                position++;
+                if (!released && index != overflow_position && counter.major == group_major &&
+                    int'(counter.minor) == pre_minor + 1) begin
+                    pre_minor++;
+                    drained = 1;
+                end else if (index >= overflow_position && counter.major == group_major + 64'd1 &&
+                             int'(counter.minor) == post_minor + 1) begin
+                    post_minor++;
+                    released = 1;
+                end else begin
+                    board.fail("group pad request", $sformatf("write %0d of the group (slot %0d) under %0d.%0d", index,
+                               slot, counter.major, counter.minor));
+                end
+            end
+            if (group_pads.exists(slot) && group_pads[slot].size() != position)
+                board.fail("group pad request", $sformatf("%0d pad requests for slot %0d, %0d writes",
+                           group_pads[slot].size(), slot, position));
+            counters_after[64 + 6*slot +: 6] = 6'(post_minor);
+            if (drained && !reference.line_is_valid({group_leaf, 6'(slot)}))
+                drained_lines++;
+        end
+    endfunction
+
+    // One sweep point: a fresh leaf with one line at minor 62, the group of writes under
+    // back-pressure, then every written line read back.
+    task automatic drain_point(input logic [23:0] leaf, input int requests [$], input string name);
+        logic [447:0] counters_before;
+        logic [447:0] counters_after;
+        logic [31:0]  overflows;
+        logic [31:0]  child_fails;
+        logic [31:0]  value;
+        int           errors_before;
+        int           valid_lines;
+        int           drained_lines;
+        int           writes_of_slot;
+
+        errors_before = all_errors();
+        points++;
+
+        // leaves of the reads that go elsewhere, absent from the cache
+        /*verilator unroll_disable*/
+        foreach (requests[index])
+            if (requests[index] >= 64) begin
+                board.preload_line({absent_leaf(leaf, requests[index]), ABSENT_SLOT}, 6'd3);
+                board.preload_block(0, absent_leaf(leaf, requests[index]));
+            end
+
+        // line 5 written 62 times, its leaf cached and dirty
+        board.preload_line({leaf, OVERFLOW_SLOT}, 6'd61);
+        board.preload_block(0, leaf);
+        u_sched.issue(line_address(leaf, OVERFLOW_SLOT), 1, int'(board.write_request(line_address(leaf,
+                      OVERFLOW_SLOT))));
+        wait_quiet(QUIET_CYCLES, 20000);
+        csr_read(CSR_OVERFLOWS, overflows);
+        csr_read(CSR_CHILD_FAILS, child_fails);
+
+        // the group, with the overflowing write at its place
+        counters_before = reference.block_counters(0, leaf);
+        group_leaf      = leaf;
+        group_major     = counters_before[63:0];
+        group_mark      = -1;
+        group_slots.delete();
+        /*verilator unroll_disable*/
+        foreach (requests[index])
+            if (requests[index] < 64)
+                group_slots.push_back(6'(requests[index]));
+        group_pads.delete();
+        overflow_position = -1;
+        writes_of_slot    = int'(counters_before[64 + 6*OVERFLOW_SLOT +: 6]);
+        /*verilator unroll_disable*/
+        foreach (group_slots[index])
+            if (group_slots[index] == OVERFLOW_SLOT) begin
+                writes_of_slot++;
+                if (writes_of_slot == 64 && overflow_position < 0)
+                    overflow_position = index;
+            end
+        if (overflow_position < 0)
+            board.fail("group", $sformatf("%s: no write of the group overflows", name));
+        valid_lines = 0;
+        /*verilator unroll_disable*/
+        for (int slot = 0; slot < 64; slot++)
+            if (reference.line_is_valid({leaf, 6'(slot)}))
+                valid_lines++;
+        board.reencrypt_from[leaf] = counters_before;
+        board.reencrypt_seen[leaf] = 0;
+        /*verilator unroll_disable*/
+        foreach (group_slots[index])
+            board.loose_pads[line_address(leaf, group_slots[index])] = 1;
+        group_open = 1;
+        /*verilator unroll_disable*/
+        foreach (requests[index]) begin
+            logic [39:0] address;
+            address = line_address(absent_leaf(leaf, requests[index]), ABSENT_SLOT);
+            if (requests[index] < 64)
+                u_sched.issue(line_address(leaf, 6'(requests[index])), 1, EXPECT_PASS);
+            else
+                u_sched.issue(address, 0, int'(board.read_request(address)));
+        end
+        wait_quiet(QUIET_CYCLES, 40000);
+        group_open = 0;
+        /*verilator unroll_disable*/
+        foreach (group_slots[index])
+            board.loose_pads.delete(line_address(leaf, group_slots[index]));
+
+        // counters after the overflow and the writes released behind it
+        check_group(counters_before, counters_after, drained_lines);
+        reference.set_block_counters(0, leaf, counters_after);
+        /*verilator unroll_disable*/
+        foreach (group_slots[index])
+            reference.line_valid[{leaf, group_slots[index]}] = 1;
+        if (board.reencrypt_seen[leaf] != valid_lines + drained_lines)
+            board.fail("re-encryption", $sformatf("%s: %0d of %0d lines re-encrypted", name, board.reencrypt_seen[leaf],
+                       valid_lines + drained_lines));
+        csr_read(CSR_OVERFLOWS, value);
+        if (value != overflows + 32'd1)
+            board.fail("OVERFLOW_COUNT", $sformatf("%s: rose by %0d", name, value - overflows));
+        csr_read(CSR_CHILD_FAILS, value);
+        if (value != child_fails + 32'(64 - valid_lines - drained_lines))
+            board.fail("CHILD_FAIL_COUNT", $sformatf("%s: rose by %0d, expected %0d", name, value - child_fails,
+                       64 - valid_lines - drained_lines));
+
+        // every drained write and the overflowing one read back
+        /*verilator unroll_disable*/
+        for (int slot = 0; slot < 64; slot++)
+            if (reference.line_is_valid({leaf, 6'(slot)}))
+                u_sched.issue(line_address(leaf, 6'(slot)), 0, int'(board.read_request(line_address(leaf,
+                              6'(slot)))));
+        wait_quiet(QUIET_CYCLES, 20000);
+
+        if (all_errors() != errors_before) begin
+            failed_points++;
+            failed_list = {failed_list, " ", name};
+            $display("POINT %s failed with %0d errors", name, all_errors() - errors_before);
+        end else begin
+            board.pass("drain point", name);
+        end
+    endtask
+
+    // ------------------------------------------------------------------------
+    // test=wd_stall
+    // ------------------------------------------------------------------------
+
+    // Four writes to other MAC lines, two writes to line 5, the second of which overflows, and
+    // writes to lines 0 and 6, which share the first MAC line with line 5.
+    task automatic run_wd_stall();
+        int          requests [$];
+        logic [23:0] leaf;
+
+        requests       = '{13, 34, 52, 27, 5, 5, 0, 6};
+        wd_hold_cycles = WD_HOLD_CYCLES;
+        leaf           = FIRST_LEAF;
+        /*verilator unroll_disable*/
+        for (int start = WD_FIRST_START; start <= WD_LAST_START; start++) begin
+            wd_hold_from = start;
+            drain_point(leaf, requests, $sformatf("wd_ready low from %0d", start));
+            leaf = leaf + 24'd1;
+        end
+        wd_hold_from = -1;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // test=cmd_stall
+    // ------------------------------------------------------------------------
+
+    // The second group keeps the walker busy with three reads of absent leaves (codes 64 to
+    // 66) between the overflowing write and the write to line 0.
+    task automatic run_cmd_stall();
+        int          requests [$];
+        logic [23:0] leaf;
+
+        cmd_slow_cycles = CMD_SLOW_CYCLES;
+        requests        = '{13, 34, 52, 27, 5, 5, 0, 6};
+        leaf            = FIRST_LEAF;
+        /*verilator unroll_disable*/
+        for (int start = 0; start < CMD_PERIOD; start++) begin
+            cmd_slow_from = start;
+            drain_point(leaf, requests, $sformatf("page group, slow from %0d", start));
+            leaf = leaf + 24'd1;
+        end
+
+        // The pattern repeats every CMD_PERIOD cycles, so these starts cover every phase.
+        requests = '{13, 34, 52, 27, 5, 5, 64, 65, 66, 0};
+        leaf     = ARBITER_LEAF;
+        /*verilator unroll_disable*/
+        for (int start = 16; start < 16 + CMD_PERIOD; start++) begin
+            cmd_slow_from = start;
+            drain_point(leaf, requests, $sformatf("walker group, slow from %0d", start));
+            leaf = leaf + 24'd1;
+        end
+        cmd_slow_from = -1;
+    endtask
+
+    // ------------------------------------------------------------------------
+    // Run selection
+    // ------------------------------------------------------------------------
+
+    initial begin
+        int self_errors;
+        reference              = new();
+        reference.cipher_key   = CIPHER_KEY;
+        data_store             = new(CIPHER_KEY);
+        metadata_store         = new(CIPHER_KEY);
+        metadata_store.md_base = METADATA;
+        board                  = new(reference, data_store, metadata_store);
+        u_aes.store            = data_store;
+        u_dram.store           = metadata_store;
+        u_aes.pad_latency      = 8;
+        u_aes.ct_latency       = 8;
+        u_dram.latency_min     = 20;
+        u_dram.latency_max     = 20;
+        failed_points          = 0;
+        failed_list            = "";
+        max_cycles             = 400000;
+        if (!$value$plusargs("test=%s", test_name))
+            test_name = "wd_stall";
+
+        self_errors = reference.self_check(2);
+        board.expect_true(self_errors == 0, "reference hash", "Horner hash and power sum agree on two multipliers");
+
+        bring_up();
+        case (test_name)
+            "wd_stall":  run_wd_stall();
+            "cmd_stall": run_cmd_stall();
+            default:     board.fail("run selection", {"no test named ", test_name});
+        endcase
+        finish_run();
+    end
+
+endmodule
