// ============================================================================
// skikda_mee_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns / 1ps

module skikda_mee_tb;

    import mee_ref_pkg::*;
    import mee_bench_pkg::*;

    // ------------------------------------------------------------------------
    // Registers and fixed values
    // ------------------------------------------------------------------------

    localparam logic [11:0] CSR_ID           = 12'h000;
    localparam logic [11:0] CSR_HASH_LANES   = 12'h004;
    localparam logic [11:0] CSR_STATUS       = 12'h008;
    localparam logic [11:0] CSR_KEY_LO       = 12'h010;
    localparam logic [11:0] CSR_KEY_HI       = 12'h014;
    localparam logic [11:0] CSR_REGION_BASE  = 12'h018;
    localparam logic [11:0] CSR_MD_BASE      = 12'h01C;
    localparam logic [11:0] CSR_INIT_FIRST   = 12'h020;
    localparam logic [11:0] CSR_INIT_COUNT   = 12'h024;
    localparam logic [11:0] CSR_INIT_CMD     = 12'h028;
    localparam logic [11:0] CSR_PASS_COUNT   = 12'h040;
    localparam logic [11:0] CSR_FAIL_COUNT   = 12'h044;
    localparam logic [11:0] CSR_RANGE_COUNT  = 12'h048;
    localparam logic [11:0] CSR_OVERFLOWS    = 12'h04C;
    localparam logic [11:0] CSR_CHILD_FAILS  = 12'h050;
    localparam logic [11:0] CSR_WALK_FAILS   = 12'h054;

    localparam logic [31:0] ENGINE_ID        = 32'h4D45_4501;
    localparam logic [9:0]  REGION           = 10'h2A5;
    localparam logic [11:0] METADATA         = 12'hC00;
    localparam logic [63:0] HASH_KEY         = 64'hB7E1_5162_8AED_2A6B;
    localparam logic [63:0] CIPHER_KEY       = 64'h0123_4567_89AB_CDEF;

    localparam int          OKAY             = 0;
    localparam int          ERROR            = 1;
    localparam int          ABORTED          = 2;

    localparam int          EXPECT_PASS      = 1;
    localparam int          EXPECT_ANY       = 2;

    // minimum reset lengths, in cycles of the reset's own clock
    localparam int          CORE_RESET_MIN   = 8;
    localparam int          FABRIC_RESET_MIN = 2;
    localparam real         FABRIC_SYNC_NS   = 4.0;

    localparam int          WORKLOAD_LINES   = 512;
    localparam int          QUIET_CYCLES     = 64;
    localparam int          RELEASE_LEAD     = 5;
    localparam int          INIT_ROUNDS      = 30;
    localparam int          INIT_DELAY       = 50;
    localparam int          SLOT_ROUNDS      = 20;
    localparam int          SLOT_DELAY       = 60;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    logic   clk     = 0;
    logic   hclk    = 0;
    logic   rst_n   = 1;
    logic   hresetn = 1;
    real    period_ns;
    real    clk_high_ns;
    real    clk_low_ns;
    longint cycle   = 0;
    longint max_cycles;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 0.909;
        clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        clk_low_ns  = period_ns - clk_high_ns;
        forever begin
            #(clk_low_ns);
            clk = 1;
            #(clk_high_ns);
            clk = 0;
        end
    end

    initial begin
        #0.137;
        forever begin
            #1.0;
            hclk = ~hclk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (board != null)
            board.cycle = cycle;
    end

    // ------------------------------------------------------------------------
    // Design and neighbours
    // ------------------------------------------------------------------------

    logic           scan_en   = 0;
    logic           test_mode = 0;
    logic [15:0]    scan_in   = '0;
    logic [15:0]    scan_out;

    logic           sch_req_valid;
    logic           sch_req_ready;
    logic [39:0]    sch_req_addr;
    logic           sch_req_op;
    logic [7:0]     sch_req_id;
    logic           sch_rsp_valid;
    logic           sch_rsp_ready;
    logic [7:0]     sch_rsp_id;
    logic           sch_rsp_pass;

    logic           aes_preq_valid;
    logic           aes_preq_ready;
    logic [109:0]   aes_preq_data;
    logic [1:0]     aes_preq_kind;
    logic [5:0]     aes_preq_tag;
    logic           aes_pad_valid;
    logic           aes_pad_ready;
    logic [55:0]    aes_pad_data;
    logic [5:0]     aes_pad_tag;
    logic           aes_ct_valid;
    logic           aes_ct_ready;
    logic [255:0]   aes_ct_data;
    logic [5:0]     aes_ct_tag;
    logic           aes_ct_last;

    logic           md_cmd_valid;
    logic           md_cmd_ready;
    logic           md_cmd_write;
    logic [39:0]    md_cmd_addr;
    logic [5:0]     md_cmd_tag;
    logic           md_wd_valid;
    logic           md_wd_ready;
    logic [255:0]   md_wd_data;
    logic [31:0]    md_wd_strb;
    logic           md_wd_last;
    logic           md_rd_valid;
    logic           md_rd_ready;
    logic [255:0]   md_rd_data;
    logic [5:0]     md_rd_tag;
    logic           md_rd_last;

    logic           ahb_hsel;
    logic [11:0]    ahb_haddr;
    logic [1:0]     ahb_htrans;
    logic           ahb_hwrite;
    logic [2:0]     ahb_hsize;
    logic [31:0]    ahb_hwdata;
    logic           ahb_hready;
    logic [31:0]    ahb_hrdata;
    logic           ahb_hreadyout;
    logic           ahb_hresp;

    // single slave on the bus
    assign ahb_hready = ahb_hreadyout;

    skikda_mee dut (
        .clk            (clk),
        .hclk           (hclk),
        .rst_n          (rst_n),
        .hresetn        (hresetn),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .sch_req_valid  (sch_req_valid),
        .sch_req_ready  (sch_req_ready),
        .sch_req_addr   (sch_req_addr),
        .sch_req_op     (sch_req_op),
        .sch_req_id     (sch_req_id),
        .sch_rsp_valid  (sch_rsp_valid),
        .sch_rsp_ready  (sch_rsp_ready),
        .sch_rsp_id     (sch_rsp_id),
        .sch_rsp_pass   (sch_rsp_pass),
        .aes_preq_valid (aes_preq_valid),
        .aes_preq_ready (aes_preq_ready),
        .aes_preq_data  (aes_preq_data),
        .aes_preq_kind  (aes_preq_kind),
        .aes_preq_tag   (aes_preq_tag),
        .aes_pad_valid  (aes_pad_valid),
        .aes_pad_ready  (aes_pad_ready),
        .aes_pad_data   (aes_pad_data),
        .aes_pad_tag    (aes_pad_tag),
        .aes_ct_valid   (aes_ct_valid),
        .aes_ct_ready   (aes_ct_ready),
        .aes_ct_data    (aes_ct_data),
        .aes_ct_tag     (aes_ct_tag),
        .aes_ct_last    (aes_ct_last),
        .md_cmd_valid   (md_cmd_valid),
        .md_cmd_ready   (md_cmd_ready),
        .md_cmd_write   (md_cmd_write),
        .md_cmd_addr    (md_cmd_addr),
        .md_cmd_tag     (md_cmd_tag),
        .md_wd_valid    (md_wd_valid),
        .md_wd_ready    (md_wd_ready),
        .md_wd_data     (md_wd_data),
        .md_wd_strb     (md_wd_strb),
        .md_wd_last     (md_wd_last),
        .md_rd_valid    (md_rd_valid),
        .md_rd_ready    (md_rd_ready),
        .md_rd_data     (md_rd_data),
        .md_rd_tag      (md_rd_tag),
        .md_rd_last     (md_rd_last),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp)
    );

    mee_sched_model u_sched (
        .clk        (clk),
        .rst_n      (rst_n),
        .req_valid  (sch_req_valid),
        .req_ready  (sch_req_ready),
        .req_addr   (sch_req_addr),
        .req_op     (sch_req_op),
        .req_id     (sch_req_id),
        .rsp_valid  (sch_rsp_valid),
        .rsp_ready  (sch_rsp_ready),
        .rsp_id     (sch_rsp_id),
        .rsp_pass   (sch_rsp_pass)
    );

    mee_aes_model u_aes (
        .clk        (clk),
        .rst_n      (rst_n),
        .preq_valid (aes_preq_valid),
        .preq_ready (aes_preq_ready),
        .preq_data  (aes_preq_data),
        .preq_kind  (aes_preq_kind),
        .preq_tag   (aes_preq_tag),
        .pad_valid  (aes_pad_valid),
        .pad_ready  (aes_pad_ready),
        .pad_data   (aes_pad_data),
        .pad_tag    (aes_pad_tag),
        .ct_valid   (aes_ct_valid),
        .ct_ready   (aes_ct_ready),
        .ct_data    (aes_ct_data),
        .ct_tag     (aes_ct_tag),
        .ct_last    (aes_ct_last)
    );

    mee_dram_model u_dram (
        .clk        (clk),
        .rst_n      (rst_n),
        .cmd_valid  (md_cmd_valid),
        .cmd_ready  (md_cmd_ready),
        .cmd_write  (md_cmd_write),
        .cmd_addr   (md_cmd_addr),
        .cmd_tag    (md_cmd_tag),
        .wd_valid   (md_wd_valid),
        .wd_ready   (md_wd_ready),
        .wd_data    (md_wd_data),
        .wd_strb    (md_wd_strb),
        .wd_last    (md_wd_last),
        .rd_valid   (md_rd_valid),
        .rd_ready   (md_rd_ready),
        .rd_data    (md_rd_data),
        .rd_tag     (md_rd_tag),
        .rd_last    (md_rd_last)
    );

    mee_ahb_master u_ahb (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (ahb_hsel),
        .haddr      (ahb_haddr),
        .htrans     (ahb_htrans),
        .hwrite     (ahb_hwrite),
        .hsize      (ahb_hsize),
        .hwdata     (ahb_hwdata),
        .hrdata     (ahb_hrdata),
        .hreadyout  (ahb_hreadyout),
        .hresp      (ahb_hresp)
    );

    // ------------------------------------------------------------------------
    // Scoreboard state
    // ------------------------------------------------------------------------

    mee_ref            reference;
    mee_scoreboard     board;
    mee_data_store     data_store;
    mee_metadata_store metadata_store;
    string             test_name;
    bit                finished     = 0;
    int                quiet        = 0;
    int                lookup_worst = -1;
    int                group_answers;
    int                group_errors;

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function automatic int all_errors();
        return board.errors + u_sched.errors + u_dram.errors + u_aes.errors;
    endfunction

    task automatic finish_run();
        int total;
        finished = 1;
        if (!u_sched.stalled)
            void'(board.missing_pads());
        total = all_errors();
        $display("SUMMARY test=%s checks=%0d errors=%0d cycles=%0d requests=%0d", test_name, board.checks, total,
                 cycle, u_sched.answered_count);
        if (total == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in test=%s", total, test_name);
        $finish;
    endtask

    // watchdogs: the whole run, and a request left unanswered
    always @(posedge clk) begin
        if (!finished && cycle > max_cycles) begin
            board.fail("watchdog", $sformatf("test=%s still running after %0d cycles", test_name, max_cycles));
            finish_run();
        end
        if (!finished && u_sched.stalled) begin
            board.fail("watchdog", "the engine stopped answering");
            finish_run();
        end
    end

    // ------------------------------------------------------------------------
    // Port monitors
    // ------------------------------------------------------------------------

    // no port handshakes while the logic behind it is in reset
    always @(posedge clk) begin
        if (!rst_n && (sch_req_ready || sch_rsp_valid || aes_preq_valid || aes_pad_ready || aes_ct_ready ||
                       md_cmd_valid || md_wd_valid || md_rd_ready))
            board.fail("core reset ports", $sformatf("ready or valid high during the core reset (%b%b%b%b%b%b%b%b)",
                       sch_req_ready, sch_rsp_valid, aes_preq_valid, aes_pad_ready, aes_ct_ready, md_cmd_valid,
                       md_wd_valid, md_rd_ready));
    end

    always @(posedge hclk) begin
        if (!hresetn && (!ahb_hreadyout || ahb_hresp))
            board.fail("fabric reset ports", "hreadyout low or hresp high during the fabric reset");
    end

    // Interface specification 8.2: every ready of the ports on clk is first high at the fifth
    // rising clk edge after rst_n rises. release_edge holds the number of rising edges since
    // rst_n rose, so it reads 0 at the first one; counting starts after the first assertion.
    int  release_edge     = 0;
    bit  release_armed    = 0;
    int  releases_checked = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            release_edge  <= 0;
            release_armed <= 1;
        end else if (release_armed && release_edge < 5) begin
            release_edge <= release_edge + 1;
            if (release_edge < 4 && (sch_req_ready || aes_pad_ready || aes_ct_ready || md_rd_ready))
                board.fail("core release edge", $sformatf("a ready high at rising clk edge %0d after rst_n rose (%b%b%b%b)",
                           release_edge + 1, sch_req_ready, aes_pad_ready, aes_ct_ready, md_rd_ready));
            if (release_edge == 4 && !test_mode) begin
                releases_checked <= releases_checked + 1;
                if (!(sch_req_ready && aes_pad_ready && aes_ct_ready && md_rd_ready))
                    board.fail("core release edge", $sformatf("a ready low at rising clk edge 5 after rst_n rose (%b%b%b%b)",
                               sch_req_ready, aes_pad_ready, aes_ct_ready, md_rd_ready));
            end
        end
    end

    // quiet cycles: no traffic at any port and nothing queued in the neighbours
    always @(posedge clk) begin
        if (sch_req_valid || sch_rsp_valid || aes_preq_valid || aes_pad_valid || aes_ct_valid || md_cmd_valid ||
            md_wd_valid || md_rd_valid || u_aes.pad_queue.size() > 0 || u_aes.ct_queue.size() > 0 ||
            u_dram.held_reads.size() > 0 || u_dram.timed_reads.size() > 0 || u_dram.open_writes.size() > 0 ||
            u_dram.busy || u_sched.outstanding.size() > 0 || u_sched.waiting.size() > 0)
            quiet <= 0;
        else
            quiet <= quiet + 1;
    end

    // pad requests against the counters of the reference model
    always @(posedge clk) begin
        if (rst_n && aes_preq_valid && aes_preq_ready)
            board.check_pad_request(aes_preq_data, int'(aes_preq_kind), aes_preq_tag);
    end

    // metadata writes: data MACs against every ciphertext issued, counter blocks noted
    function automatic void drain_write_log();
        logic [39:0]  address;
        logic [511:0] line;
        logic [63:0]  strobe;
        while (u_dram.log_address.size() > 0) begin
            address = u_dram.log_address.pop_front();
            line    = u_dram.log_line.pop_front();
            strobe  = u_dram.log_strobe.pop_front();
            board.check_metadata_write(address, line, strobe);
        end
    endfunction

    always @(posedge clk)
        drain_write_log();

    // first cycle of each metadata read command
    longint read_sent [logic [39:0]];

    always @(posedge clk) begin
        if (rst_n && md_cmd_valid && md_cmd_ready && !md_cmd_write && !read_sent.exists(md_cmd_addr))
            read_sent[md_cmd_addr] = cycle;
    end

    // last pad request of each kind and address
    longint preq_sent [int][logic [39:0]];

    always @(posedge clk) begin
        if (rst_n && aes_preq_valid && aes_preq_ready)
            preq_sent[int'(aes_preq_kind)][aes_preq_data[109:70]] = cycle;
    end

    // With test_mode low, scan_en must change nothing, so some runs toggle it in traffic.
    bit scan_toggle = 0;

    always @(posedge clk)
        scan_en <= scan_toggle && ($urandom_range(99) < 30);

    // ------------------------------------------------------------------------
    // Register access
    // ------------------------------------------------------------------------

    // one transfer through the master's queue
    task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output int response);
        int ticket;
        ticket = u_ahb.post(write, address, data, size);
        wait (u_ahb.completed > ticket);
        read_data = u_ahb.read_data[ticket];
        response  = u_ahb.response[ticket];
    endtask

    task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
        int          response;
        logic [31:0] ignored;
        csr_access(1, address, data, 3'd2, ignored, response);
        if (response != OKAY)
            board.fail("register write", $sformatf("write of %h to %h ended with response %0d", data, address,
                       response));
    endtask

    task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
        int response;
        csr_access(0, address, 32'h0, 3'd2, data, response);
        if (response != OKAY)
            board.fail("register read", $sformatf("read of %h ended with response %0d", address, response));
    endtask

    task automatic wait_tree_ready(input int polls);
        logic [31:0] status;
        status = '0;
        /*verilator unroll_disable*/
        for (int poll = 0; poll < polls; poll++) begin
            csr_read(CSR_STATUS, status);
            if (status[1] && !status[2])
                return;
            repeat (20) @(posedge clk);
        end
        board.fail("initialization", $sformatf("tree_ready not set, STATUS %h", status));
    endtask

    // key, bases and an initialization of a leaf range
    task automatic setup_engine(input logic [23:0] first, input logic [24:0] count);
        reference.tree_ready = 0;
        csr_write(CSR_REGION_BASE, {22'h0, REGION});
        csr_write(CSR_MD_BASE, {20'h0, METADATA});
        reference.region_base = REGION;
        reference.md_base     = METADATA;
        csr_write(CSR_KEY_LO, HASH_KEY[31:0]);
        csr_write(CSR_KEY_HI, HASH_KEY[63:32]);
        reference.hash_key   = HASH_KEY;
        reference.key_loaded = 1;
        csr_write(CSR_INIT_FIRST, {8'h0, first});
        csr_write(CSR_INIT_COUNT, {7'h0, count});
        reference.initialize(first, count);
        csr_write(CSR_INIT_CMD, 32'h1);
        wait_tree_ready(400);
        reference.tree_ready = 1;
    endtask

    // every block of the range as initialization must write it
    function automatic void check_init_images(input logic [23:0] first, input logic [24:0] count);
        int wrong;
        wrong = board.wrong_init_images(first, count);
        board.expect_true(wrong == 0, "init images", $sformatf("%0d of %0d block images are zero blocks with MACs",
                          3 * count - wrong, 3 * count));
    endfunction

    task automatic check_counter(input logic [11:0] address, input logic [31:0] expected, input string name);
        logic [31:0] value;
        csr_read(address, value);
        board.expect_true(value == expected, name, $sformatf("reads %0d, expected %0d", value, expected));
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    task automatic assert_core_reset();
        #0.1;
        rst_n = 0;
        drain_write_log();
        board.core_reset();
        u_sched.drop_waiting();
    endtask

    task automatic release_core_reset();
        #0.1;
        rst_n = 1;
    endtask

    task automatic core_reset_pulse(input int length);
        @(posedge clk);
        assert_core_reset();
        repeat (length) @(posedge clk);
        release_core_reset();
    endtask

    task automatic fabric_reset_pulse(input int length);
        @(posedge hclk);
        #0.1;
        hresetn = 0;
        repeat (length) @(posedge hclk);
        #0.1;
        hresetn = 1;
    endtask

    // Both resets fall after time zero, so that their asynchronous assertion acts.
    task automatic bring_up();
        logic [31:0] value;
        #0.3;
        rst_n   = 0;
        hresetn = 0;
        repeat (CORE_RESET_MIN) @(posedge clk);
        repeat (FABRIC_RESET_MIN) @(posedge hclk);
        release_core_reset();
        @(posedge hclk);
        #0.1;
        hresetn = 1;
        repeat (4) @(posedge hclk);
        csr_read(CSR_ID, value);
        board.expect_true(value == ENGINE_ID, "register ID", $sformatf("ID reads %h", value));
    endtask

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    function automatic logic [39:0] line_address(input logic [29:0] index);
        return {REGION, index};
    endfunction

    function automatic logic [29:0] line_of(input logic [23:0] leaf, input logic [5:0] slot);
        return {leaf, slot};
    endfunction

    function automatic void issue_read(input logic [39:0] address);
        u_sched.issue(address, 0, int'(board.read_request(address)));
    endfunction

    function automatic void issue_write(input logic [39:0] address);
        u_sched.issue(address, 1, int'(board.write_request(address)));
    endfunction

    // request whose answer is not predicted, such as one cut by a reset
    function automatic void issue_unchecked(input logic [39:0] address, input bit write);
        u_sched.issue(address, write, EXPECT_ANY);
    endfunction

    task automatic wait_quiet(input int cycles, input int limit);
        int waited;
        waited = 0;
        repeat (2) @(posedge clk);
        while (quiet < cycles && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (quiet < cycles)
            board.fail("idle", $sformatf("engine not idle after %0d cycles (%0d waiting, %0d outstanding)", limit,
                       u_sched.waiting.size(), u_sched.outstanding.size()));
    endtask

    // a group of requests, checked once all its answers are in
    function automatic void start_group();
        group_answers = u_sched.answers.size();
        group_errors  = all_errors();
    endfunction

    task automatic finish_group(input string name);
        wait_quiet(QUIET_CYCLES, 200000);
        board.expect_true(all_errors() == group_errors, name, $sformatf("%0d answers as the reference model expects",
                          u_sched.answers.size() - group_answers));
    endtask

    // ------------------------------------------------------------------------
    // Preloaded trees
    // ------------------------------------------------------------------------

    function automatic void use_default_tree();
        metadata_store.default_tree = 1;
        reference.default_tree      = 1;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup timing
    // ------------------------------------------------------------------------

    function automatic void note_lookup(input int measured, input string where);
        if (lookup_worst < 0 || (measured > 6 ? measured - 6 : 6 - measured) >
                                (lookup_worst > 6 ? lookup_worst - 6 : 6 - lookup_worst))
            lookup_worst = measured;
        board.expect_true(measured == 6, "lookup cycles", $sformatf("%s takes %0d cycles", where, measured));
    endfunction

    // Issue one request on an idle engine and time its first pad request of a kind and address.
    task automatic timed_request(input logic [39:0] address, input bit write, input int pad_kind,
                                 input logic [39:0] pad_address, output longint accepted, output longint presented);
        int accepted_before;
        int waited;
        accepted_before = u_sched.accepted_count;
        if (write)
            issue_write(address);
        else
            issue_read(address);
        accepted  = -1;
        presented = -1;
        waited    = 0;
        while (presented < 0 && waited < 400) begin
            @(posedge clk);
            waited++;
            if (accepted < 0 && u_sched.accepted_count > accepted_before)
                accepted = u_sched.last_accept;
            if (aes_preq_valid && int'(aes_preq_kind) == pad_kind && aes_preq_data[109:70] == pad_address)
                presented = cycle;
        end
        if (presented < 0 || accepted < 0)
            board.fail("lookup cycles", $sformatf("no kind %0d pad request for %h", pad_kind, pad_address));
    endtask

    // ------------------------------------------------------------------------
    // Neighbour settings
    // ------------------------------------------------------------------------

    // +in_order and +no_stalls narrow a failing run down while debugging
    task automatic set_dram(input int latency_min, input int latency_max, input bit reorder, input int stall);
        u_dram.latency_min   = latency_min;
        u_dram.latency_max   = latency_max;
        u_dram.reorder       = reorder && !$test$plusargs("in_order");
        u_dram.stall_percent = $test$plusargs("no_stalls") ? 0 : stall;
    endtask

    task automatic set_aes(input int pad_latency, input int ct_latency, input int stall, input bit reorder);
        u_aes.pad_latency   = pad_latency;
        u_aes.ct_latency    = ct_latency;
        u_aes.stall_percent = $test$plusargs("no_stalls") ? 0 : stall;
        u_aes.reorder       = reorder && !$test$plusargs("in_order");
    endtask

    // ------------------------------------------------------------------------
    // test=workload
    // ------------------------------------------------------------------------

    // Loops in the tests carry unroll_disable, because unrolled copies of the inlined tasks make
    // the generated C++ too large to build quickly.

    task automatic run_workload();
        logic [31:0] lanes;
        longint      first_pass;
        longint      last_pass;
        int          in_window;

        bring_up();
        set_aes(6, 7, 0, 0);
        set_dram(19, 19, 0, 0);
        csr_read(CSR_HASH_LANES, lanes);
        board.expect_true(lanes >= 2 && lanes <= 4, "register HASH_LANES", $sformatf("%0d lanes", lanes));
        setup_engine(24'h0, 25'd16);
        check_init_images(24'h0, 25'd16);

        // write every line once
        start_group();
        /*verilator unroll_disable*/
        for (int line = 0; line < WORKLOAD_LINES; line++)
            issue_write(line_address(30'(line)));
        finish_group("workload writes");

        // sustained reads with counters hitting
        start_group();
        /*verilator unroll_disable*/
        for (int line = 0; line < WORKLOAD_LINES; line++)
            issue_read(line_address(30'(line)));
        finish_group("workload reads");

        first_pass = -1;
        last_pass  = -1;
        in_window  = 0;
        /*verilator unroll_disable*/
        for (int position = group_answers; position < u_sched.answers.size(); position++) begin
            if (u_sched.answers[position].pass) begin
                if (first_pass < 0)
                    first_pass = u_sched.answers[position].answered;
                last_pass = u_sched.answers[position].answered;
            end
        end
        /*verilator unroll_disable*/
        for (int position = group_answers; position < u_sched.answers.size(); position++)
            if (u_sched.answers[position].answered >= first_pass && u_sched.answers[position].answered <= last_pass)
                in_window++;
        board.expect_true(in_window == WORKLOAD_LINES, "sustained window",
                          $sformatf("%0d responses from cycle %0d to %0d", in_window, first_pass, last_pass));
        $display("FIGURE sustained_cycles %0d", last_pass - first_pass);
        $display("FIGURE sustained_lines %0d", in_window - 1);
        $display("FIGURE hash_lanes %0d", lanes);
        if (in_window > 1)
            $display("NOTE %0.3f cycles a line per lane", real'(last_pass - first_pass) * real'(lanes) /
                                                         real'(in_window - 1));

        check_counter(CSR_PASS_COUNT, 32'(2 * WORKLOAD_LINES), "register PASS_COUNT");
        check_counter(CSR_FAIL_COUNT, 32'h0, "register FAIL_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // test=latency
    // ------------------------------------------------------------------------

    task automatic run_latency();
        longint accepted;
        longint presented;

        bring_up();
        setup_engine(24'h0, 25'd64);
        use_default_tree();

        // a cached leaf at each bank
        /*verilator unroll_disable*/
        for (int bank = 0; bank < 4; bank++) begin
            logic [39:0] address;
            address = line_address(line_of(24'(bank), 6'd5));
            issue_write(address);
            wait_quiet(QUIET_CYCLES, 20000);
            timed_request(address, 0, KIND_READ, address, accepted, presented);
            note_lookup(int'(presented - accepted) - 2, $sformatf("read at bank %0d", bank));
            wait_quiet(QUIET_CYCLES, 20000);
            timed_request(address, 1, KIND_WRITE, address, accepted, presented);
            note_lookup(int'(presented - accepted) - 2, $sformatf("write at bank %0d", bank));
            wait_quiet(QUIET_CYCLES, 20000);
        end

        // the root store, behind a walk with every level absent
        /*verilator unroll_disable*/
        for (int group = 1; group <= 4; group++) begin
            logic [29:0] index;
            logic [39:0] address;
            index = line_of(24'(group << 12), 6'(group));
            board.preload_line(index, 6'd0);
            address = line_address(index);
            timed_request(address, 0, KIND_BLOCK, block_address(METADATA, 2, {12'h0, index[29:18]}), accepted,
                          presented);
            note_lookup(int'(presented - accepted) - 13, $sformatf("root store behind walk %0d", group));
            wait_quiet(QUIET_CYCLES, 20000);
        end

        finish_group("latency answers");
        $display("FIGURE lookup_cycles %0d", lookup_worst);
    endtask

    // ------------------------------------------------------------------------
    // test=walks
    // ------------------------------------------------------------------------

    // read one line and check which counter blocks the walk fetched
    task automatic walk_depth(input logic [29:0] index, input int fetched_levels, input string name);
        int reads_before [3];
        int reads_after  [3];
        bit right;
        /*verilator unroll_disable*/
        for (int level = 0; level < 3; level++)
            reads_before[level] = board.block_reads(level, reference.ancestor(level, index));
        issue_read(line_address(index));
        wait_quiet(QUIET_CYCLES, 20000);
        right = 1;
        /*verilator unroll_disable*/
        for (int level = 0; level < 3; level++) begin
            reads_after[level] = board.block_reads(level, reference.ancestor(level, index));
            if (reads_after[level] - reads_before[level] != (level < fetched_levels ? 1 : 0))
                right = 0;
        end
        board.expect_true(right, name, $sformatf("L0 L1 L2 fetched %0d %0d %0d times", reads_after[0] - reads_before[0],
                          reads_after[1] - reads_before[1], reads_after[2] - reads_before[2]));
    endtask

    task automatic run_walks();
        logic [23:0] leaf;
        int          fetched;
        int          worst;

        bring_up();
        setup_engine(24'h0, 25'd1);
        use_default_tree();
        set_dram(20, 60, 1, 0);

        // walks that stop at each level
        leaf = 24'h01_2345;
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++) begin
            board.preload_line(line_of(leaf, 6'(slot)), 6'(3 * slot + 1));
            board.preload_line(line_of(leaf + 24'd1, 6'(slot)), 6'(slot));
            board.preload_line(line_of(leaf + 24'd64, 6'(slot)), 6'(60 - slot));
        end
        board.preload_path(leaf);
        board.preload_path(leaf + 24'd1);
        board.preload_path(leaf + 24'd64);
        start_group();
        walk_depth(line_of(leaf, 6'd0), 3, "walk to the root store");
        walk_depth(line_of(leaf + 24'd64, 6'd1), 2, "walk to a cached L2");
        walk_depth(line_of(leaf + 24'd1, 6'd2), 1, "walk to a cached L1");
        walk_depth(line_of(leaf, 6'd3), 0, "leaf hit");
        finish_group("walk answers");

        // merged misses on one leaf
        leaf = 24'h02_0040;
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            board.preload_line(line_of(leaf, 6'(8 * slot)), 6'(slot + 7));
        board.preload_path(leaf);
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            issue_read(line_address(line_of(leaf, 6'(8 * slot))));
        issue_write(line_address(line_of(leaf, 6'd8)));
        issue_read(line_address(line_of(leaf, 6'd8)));
        finish_group("merged misses on a leaf");
        fetched = board.block_reads(0, leaf) + board.block_reads(1, leaf >> 6) + board.block_reads(2, leaf >> 12);
        board.expect_true(fetched == 3, "leaf merge fetches",
                          $sformatf("%0d counter-block reads for one walk", fetched));

        // merged misses on one L1 block
        leaf = 24'h03_1080;
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 6; offset++) begin
            board.preload_line(line_of(leaf + 24'(offset), 6'(offset)), 6'(offset * 9));
            board.preload_path(leaf + 24'(offset));
        end
        start_group();
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 6; offset++)
            issue_read(line_address(line_of(leaf + 24'(offset), 6'(offset))));
        finish_group("merged misses on an L1");
        fetched = board.block_reads(1, leaf >> 6) + board.block_reads(2, leaf >> 12);
        board.expect_true(fetched == 2, "L1 merge fetches", $sformatf("L1 and L2 fetched %0d times in all", fetched));
        fetched = 0;
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 6; offset++)
            fetched += board.block_reads(0, leaf + 24'(offset));
        $display("NOTE six leaves below one L1 fetched %0d times in all", fetched);

        // Two misses below one uncached L1 block, queued behind a walk on another leaf that holds
        // slot 0. The first takes slot 1, and the second takes slot 0 when that walk ends. The
        // sweep moves this end across the first walk's lookups, so in some rounds the second
        // walk starts before the first has marked its L1 and L2 blocks as fetching.
        set_dram(20, 20, 0, 0);
        start_group();
        worst = 0;
        /*verilator unroll_disable*/
        for (int round = 0; round < SLOT_ROUNDS; round++) begin
            logic [23:0] holder;
            logic [23:0] first;
            holder = 24'h30_0005 + 24'(round << 12);
            first  = 24'h38_0001 + 24'(round << 12);
            board.preload_line(line_of(holder, 6'd2), 6'd0);
            board.preload_line(line_of(first, 6'd3), 6'd0);
            board.preload_line(line_of(first + 24'd1, 6'd4), 6'd0);
            issue_read(line_address(line_of(holder, 6'd2)));
            repeat (SLOT_DELAY + 2 * round) @(posedge clk);
            issue_read(line_address(line_of(first, 6'd3)));
            issue_read(line_address(line_of(first + 24'd1, 6'd4)));
            wait_quiet(8, 20000);
            fetched = board.block_reads(1, first >> 6) + board.block_reads(2, first >> 12);
            if (fetched != 2) begin
                worst++;
                board.fail("parent fetched once", $sformatf("round %0d: L1 and L2 above leaves %h and %h read %0d times",
                           round, first, first + 24'd1, fetched));
            end
        end
        finish_group("second walk below a parent being fetched");
        board.expect_true(worst == 0, "parent fetched once", $sformatf("%0d rounds, each L1 and L2 block read once",
                          SLOT_ROUNDS));

        // mixed traffic over four L2 groups with back-pressure
        set_dram(10, 90, 1, 15);
        set_aes(4, 9, 15, 1);
        u_sched.gap_percent   = 20;
        u_sched.stall_percent = 20;
        /*verilator unroll_disable*/
        for (int group = 0; group < 4; group++)
            for (int offset = 0; offset < 4; offset++) begin
                logic [23:0] mixed;
                mixed = 24'h10_0000 + 24'(group << 12) + 24'(offset * 65);
                /*verilator unroll_disable*/
                for (int slot = 0; slot < 4; slot++)
                    board.preload_line(line_of(mixed, 6'(slot * 16)), 6'(group * 4 + slot));
                board.preload_path(mixed);
            end
        start_group();
        /*verilator unroll_disable*/
        for (int request = 0; request < 300; request++) begin
            logic [23:0] mixed;
            logic [29:0] index;
            mixed = 24'h10_0000 + 24'($urandom_range(3) << 12) + 24'($urandom_range(3) * 65);
            index = line_of(mixed, 6'($urandom_range(3) * 16));
            if ($urandom_range(99) < 30)
                issue_write(line_address(index));
            else
                issue_read(line_address(index));
        end
        finish_group("mixed walks with back-pressure");
        board.expect_true(u_dram.reordered > 0, "metadata reordering", $sformatf("%0d reads returned out of order",
                          u_dram.reordered));

        // INIT_CMD while a fill evicts a dirty leaf. The fill of the last level of a walk takes
        // the way of a dirty leaf, and the command is written a cycle later in each round, so that
        // it reaches the core before, during and after that fill. The initialization discards
        // the victim, so no block may be written back once it has ended.
        set_dram(20, 20, 0, 0);
        set_aes(6, 7, 0, 0);
        u_sched.gap_percent   = 0;
        u_sched.stall_percent = 0;
        worst = 0;
        /*verilator unroll_disable*/
        for (int round = 0; round < INIT_ROUNDS; round++) begin
            logic [23:0] victim;
            logic [23:0] walked;
            logic [23:0] other;
            logic [39:0] address;
            int          writes_after;
            victim  = 24'h60_0003 + 24'(round << 12);
            walked  = set_neighbour(victim, 1);
            other   = set_neighbour(victim, 2);
            address = line_address(line_of(walked, 6'd2));
            board.preload_line(line_of(victim, 6'd1), 6'd0);
            board.preload_line(line_of(walked, 6'd2), 6'd0);
            board.preload_line(line_of(other, 6'd3), 6'd0);
            csr_write(CSR_INIT_FIRST, {8'h0, 24'h70_0000 + 24'(round)});
            csr_write(CSR_INIT_COUNT, 32'd1);
            issue_read(line_address(line_of(victim, 6'd1)));
            wait_quiet(8, 20000);
            issue_write(line_address(line_of(victim, 6'd1)));
            wait_quiet(8, 20000);
            issue_read(line_address(line_of(other, 6'd3)));
            wait_quiet(8, 20000);
            board.loose_pads[address] = 1;
            issue_unchecked(address, 0);
            repeat (INIT_DELAY + round) @(posedge clk);
            reference.tree_ready = 0;
            csr_write(CSR_INIT_CMD, 32'h1);
            reference.initialize(24'h70_0000 + 24'(round), 25'd1);
            wait_tree_ready(400);
            reference.tree_ready = 1;
            writes_after = board.writes_of(block_address(METADATA, 0, victim));
            wait_quiet(QUIET_CYCLES, 20000);
            board.loose_pads.delete(address);
            if (board.writes_of(block_address(METADATA, 0, victim)) != writes_after) begin
                worst++;
                board.fail("victim discarded", $sformatf("round %0d: leaf %h written back after the initialization",
                           round, victim));
            end
        end
        board.expect_true(worst == 0, "victim discarded", $sformatf("%0d rounds, no write-back after the initialization",
                          INIT_ROUNDS));

        // INIT_CMD written while a walk verifies its blocks. The walk has read the leaf with its
        // counters from before the command, and its fills must not bring them back.
        begin
            logic [23:0] walked;
            logic [39:0] address;
            walked  = 24'h50_0001;
            address = line_address(line_of(walked, 6'd6));
            board.preload_line(line_of(walked, 6'd6), 6'd9);
            board.preload_line(line_of(walked, 6'd7), 6'd9);
            board.preload_path(walked);
            csr_write(CSR_INIT_FIRST, {8'h0, walked});
            csr_write(CSR_INIT_COUNT, 32'd1);
            start_group();
            board.loose_pads[address] = 1;
            issue_unchecked(address, 0);
            reference.tree_ready = 0;
            csr_write(CSR_INIT_CMD, 32'h1);
            reference.initialize(walked, 25'd1);
            wait_tree_ready(400);
            reference.tree_ready = 1;
            wait_quiet(QUIET_CYCLES, 20000);
            board.loose_pads.delete(address);
            issue_read(line_address(line_of(walked, 6'd7)));
            issue_write(address);
            issue_read(address);
            finish_group("walk across an initialization");
        end
    endtask

    // ------------------------------------------------------------------------
    // test=writes
    // ------------------------------------------------------------------------

    // leaves that share a set with a leaf, under other L1 blocks
    function automatic logic [23:0] set_neighbour(input logic [23:0] leaf, input int number);
        return leaf + 24'(128 * number);
    endfunction

    task automatic evict_leaf(input logic [23:0] leaf, input int first_neighbour);
        /*verilator unroll_disable*/
        for (int number = first_neighbour; number < first_neighbour + 3; number++)
            issue_read(line_address(line_of(set_neighbour(leaf, number), 6'd63)));
    endtask

    task automatic run_writes();
        logic [23:0] leaf;

        bring_up();
        setup_engine(24'h0, 25'd1);
        use_default_tree();

        // back-to-back writes to one line, then to neighbouring lines of one page
        leaf = 24'h04_0010;
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++)
            board.preload_line(line_of(leaf, 6'(slot)), 6'(slot % 40));
        board.preload_path(leaf);
        start_group();
        issue_read(line_address(line_of(leaf, 6'd20)));
        wait_quiet(QUIET_CYCLES, 20000);
        /*verilator unroll_disable*/
        for (int repeat_count = 0; repeat_count < 5; repeat_count++)
            issue_write(line_address(line_of(leaf, 6'd1)));
        issue_read(line_address(line_of(leaf, 6'd1)));
        finish_group("writes to one line");

        start_group();
        /*verilator unroll_disable*/
        for (int slot = 2; slot < 12; slot++)
            issue_write(line_address(line_of(leaf, 6'(slot))));
        /*verilator unroll_disable*/
        for (int slot = 2; slot < 12; slot++)
            issue_read(line_address(line_of(leaf, 6'(slot))));
        finish_group("writes to one page");

        u_sched.gap_percent = 50;
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 12; slot < 40; slot++)
            issue_write(line_address(line_of(leaf, 6'(12 + $urandom_range(5)))));
        /*verilator unroll_disable*/
        for (int slot = 12; slot < 18; slot++)
            issue_read(line_address(line_of(leaf, 6'(slot))));
        finish_group("spaced writes to one page");
        u_sched.gap_percent = 0;

        // two dirty siblings written back together, then read through their parent
        start_group();
        /*verilator unroll_disable*/
        for (int sibling = 0; sibling < 2; sibling++)
            for (int number = 1; number <= 3; number++)
                board.preload_line(line_of(set_neighbour(leaf + 24'(sibling), number), 6'd63), 6'd0);
        issue_write(line_address(line_of(leaf + 24'd1, 6'd0)));
        wait_quiet(QUIET_CYCLES, 20000);
        /*verilator unroll_disable*/
        for (int number = 1; number <= 3; number++) begin
            issue_read(line_address(line_of(set_neighbour(leaf, number), 6'd63)));
            issue_read(line_address(line_of(set_neighbour(leaf + 24'd1, number), 6'd63)));
        end
        wait_quiet(QUIET_CYCLES, 20000);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 16; slot++)
            issue_read(line_address(line_of(leaf, 6'(slot))));
        issue_read(line_address(line_of(leaf + 24'd1, 6'd0)));
        finish_group("sibling write-backs");

        // a fill of one way and the first write to the other way of one set
        start_group();
        /*verilator unroll_disable*/
        for (int offset = 0; offset < 24; offset++) begin
            logic [23:0] clean;
            logic [23:0] filled;
            clean  = 24'h05_0000 + 24'(offset * 3 + 512);
            filled = set_neighbour(clean, 1);
            board.preload_line(line_of(clean, 6'd7), 6'd9);
            board.preload_line(line_of(filled, 6'd7), 6'd0);
            board.preload_path(clean);
            /*verilator unroll_disable*/
            for (int number = 2; number <= 4; number++)
                board.preload_line(line_of(set_neighbour(clean, number), 6'd63), 6'd0);
            issue_read(line_address(line_of(clean, 6'd7)));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_read(line_address(line_of(filled, 6'd7)));
            repeat (offset) @(posedge clk);
            issue_write(line_address(line_of(clean, 6'd7)));
            wait_quiet(QUIET_CYCLES, 20000);
            evict_leaf(clean, 2);
            wait_quiet(QUIET_CYCLES, 20000);
            issue_read(line_address(line_of(clean, 6'd7)));
        end
        finish_group("fill beside a first write");

        // MAC line absent: a write and a read of neighbouring lines, and a read then a write of one line
        set_dram(150, 250, 1, 0);
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 8; round++) begin
            logic [23:0] page;
            page = 24'h06_0000 + 24'(round * 5);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 64; slot++)
                board.preload_line(line_of(page, 6'(slot)), 6'(slot % 7));
            board.preload_path(page);
            issue_read(line_address(line_of(page, 6'd40)));
            wait_quiet(QUIET_CYCLES, 20000);
            if (round < 4) begin
                issue_write(line_address(line_of(page, 6'd8)));
                repeat (round) @(posedge clk);
                issue_read(line_address(line_of(page, 6'd9)));
            end else begin
                issue_read(line_address(line_of(page, 6'd16)));
                repeat (round - 4) @(posedge clk);
                issue_write(line_address(line_of(page, 6'd16)));
            end
            wait_quiet(QUIET_CYCLES, 20000);
            issue_read(line_address(line_of(page, 6'd8)));
            issue_read(line_address(line_of(page, 6'd9)));
            issue_read(line_address(line_of(page, 6'd16)));
            issue_read(line_address(line_of(page, 6'd17)));
        end
        finish_group("MAC-line ordering");

        // reads of one line on either side of a write, its MAC line still on its way
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 8; round++) begin
            logic [23:0] page;
            page = 24'h06_1000 + 24'(round * 5);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 16; slot++)
                board.preload_line(line_of(page, 6'(slot)), 6'(slot + 2));
            board.preload_path(page);
            issue_read(line_address(line_of(page, 6'd40)));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_read(line_address(line_of(page, 6'd3)));
            repeat (round * 20) @(posedge clk);
            issue_read(line_address(line_of(page, 6'd3)));
            repeat (round % 3) @(posedge clk);
            issue_write(line_address(line_of(page, 6'd3)));
            issue_read(line_address(line_of(page, 6'd3)));
            issue_read(line_address(line_of(page, 6'd4)));
        end
        finish_group("reads around a write");

        // A read of one slot waits behind a write to another slot of the same pending MAC line.
        // Each round is 17 requests long, so over 16 rounds the pair takes every queue position.
        set_dram(150, 250, 1, 0);
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 16; round++) begin
            logic [23:0] page;
            page = 24'h06_2000 + 24'(round * 3);
            /*verilator unroll_disable*/
            for (int slot = 8; slot < 17; slot++)
                board.preload_line(line_of(page, 6'(slot)), 6'(slot + round));
            /*verilator unroll_disable*/
            for (int slot = 40; slot < 48; slot++)
                board.preload_line(line_of(page, 6'(slot)), 6'(slot % 9));
            board.preload_path(page);
            issue_read(line_address(line_of(page, 6'd40)));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_write(line_address(line_of(page, 6'd8)));
            /*verilator unroll_disable*/
            for (int slot = 41; slot < 48; slot++)
                issue_read(line_address(line_of(page, 6'(slot))));
            issue_read(line_address(line_of(page, 6'd9)));
            /*verilator unroll_disable*/
            for (int slot = 10; slot < 17; slot++)
                issue_read(line_address(line_of(page, 6'(slot))));
            wait_quiet(QUIET_CYCLES, 20000);
        end
        finish_group("partly written MAC line at every queue position");
        set_dram(20, 20, 0, 0);
    endtask

    // ------------------------------------------------------------------------
    // test=overflow
    // ------------------------------------------------------------------------

    task automatic overflow_counts(input logic [31:0] overflows, input string name);
        check_counter(CSR_OVERFLOWS, overflows, {name, " OVERFLOW_COUNT"});
        check_counter(CSR_CHILD_FAILS, 32'h0, {name, " CHILD_FAIL_COUNT"});
    endtask

    task automatic run_overflow();
        logic [23:0] page;
        logic [23:0] inner;
        logic [31:0] overflows;
        int          rounds;

        bring_up();
        setup_engine(24'hF0_0000, 25'd1);
        use_default_tree();

        // leaf overflow with traffic to the locked page and a stream prefetching its first MAC line
        page = 24'h07_0101;
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++) begin
            board.preload_line(line_of(page, 6'(slot)), slot == 0 ? 6'd63 : 6'($urandom_range(62)));
            board.preload_line(line_of(page - 24'd1, 6'(slot)), 6'(slot));
        end
        board.preload_path(page);
        board.preload_path(page - 24'd1);
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 1; slot < 8; slot++)
            issue_read(line_address(line_of(page, 6'(slot))));
        wait_quiet(QUIET_CYCLES, 20000);
        issue_write(line_address(line_of(page, 6'd0)));
        repeat (40) @(posedge clk);
        issue_read(line_address(line_of(page, 6'd1)));
        issue_write(line_address(line_of(page, 6'd2)));
        issue_read(line_address(line_of(page, 6'd33)));
        /*verilator unroll_disable*/
        for (int slot = 48; slot < 64; slot++)
            issue_read(line_address(line_of(page - 24'd1, 6'(slot))));
        finish_group("leaf overflow");
        board.expect_true(board.reencrypt_seen[page] == board.reencrypt_due[page], "leaf re-encryption",
                          $sformatf("%0d of %0d lines re-encrypted", board.reencrypt_seen[page],
                          board.reencrypt_due[page]));
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++)
            issue_read(line_address(line_of(page, 6'(slot))));
        finish_group("page after the overflow");
        overflow_counts(32'd1, "leaf");

        // L1 overflow on the write-back of a dirty leaf
        page  = 24'h08_2043;
        inner = page >> 6;
        board.set_minor(1, inner, page[5:0], 6'd63);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++) begin
            board.preload_line(line_of(page, 6'(slot)), 6'(slot));
            board.preload_line(line_of(page + 24'd1, 6'(slot)), 6'(slot + 1));
        end
        board.preload_path(page);
        board.preload_path(page + 24'd1);
        /*verilator unroll_disable*/
        for (int number = 1; number <= 3; number++)
            board.preload_line(line_of(set_neighbour(page, number), 6'd63), 6'd0);
        start_group();
        issue_write(line_address(line_of(page, 6'd3)));
        wait_quiet(QUIET_CYCLES, 20000);
        evict_leaf(page, 1);
        repeat (60) @(posedge clk);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            issue_read(line_address(line_of(page + 24'd1, 6'(slot))));
        issue_write(line_address(line_of(page + 24'd1, 6'd4)));
        finish_group("L1 overflow");
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            issue_read(line_address(line_of(page, 6'(slot))));
        finish_group("leaf under the new L1 counter");
        overflow_counts(32'd2, "L1");

        // L2 overflow on the write-back of a dirty L1 block
        page  = 24'h09_3085;
        inner = page >> 6;
        board.set_minor(2, inner >> 6, inner[5:0], 6'd63);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            board.preload_line(line_of(page, 6'(slot)), 6'(slot + 2));
        board.preload_path(page);
        board.preload_block(1, (page + 24'd64) >> 6);
        /*verilator unroll_disable*/
        for (int number = 1; number <= 3; number++) begin
            board.preload_line(line_of(set_neighbour(page, number), 6'd63), 6'd0);
            board.preload_line(line_of((inner + 24'(128 * number)) << 6, 6'd62), 6'd0);
        end
        start_group();
        issue_write(line_address(line_of(page, 6'd5)));
        wait_quiet(QUIET_CYCLES, 20000);
        evict_leaf(page, 1);
        wait_quiet(QUIET_CYCLES, 20000);
        /*verilator unroll_disable*/
        for (int number = 1; number <= 3; number++)
            issue_read(line_address(line_of((inner + 24'(128 * number)) << 6, 6'd62)));
        repeat (60) @(posedge clk);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            issue_read(line_address(line_of(page + 24'd64, 6'(slot))));
        finish_group("L2 overflow");
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 8; slot++)
            issue_read(line_address(line_of(page, 6'(slot))));
        finish_group("leaf under the new L2 counter");
        overflow_counts(32'd3, "L2");

        // root overflow: leaf 0 and leaves that share its set at every level, written back in turn
        board.set_minor(1, 24'h0, 6'd0, 6'd30);
        board.set_minor(2, 24'h0, 6'd0, 6'd45);
        board.preload_path(24'h0);
        /*verilator unroll_disable*/
        for (int other = 1; other <= 3; other++)
            board.preload_line(line_of(24'(other << 19), 6'd1), 6'd0);
        start_group();
        overflows     = 0;
        rounds        = 0;
        while (rounds < 90 && overflows < 6) begin
            issue_write(line_address(line_of(24'h0, 6'(rounds % 64))));
            issue_read(line_address(line_of(24'((1 + rounds % 3) << 19), 6'd1)));
            wait_quiet(QUIET_CYCLES, 40000);
            rounds++;
            if (rounds % 8 == 0 || rounds > 60)
                csr_read(CSR_OVERFLOWS, overflows);
        end
        finish_group("overflow up to the root");
        board.expect_true(overflows >= 6, "root overflow",
                          $sformatf("%0d overflows after %0d rounds, for L1, L2 and the root", overflows - 3, rounds));
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++)
            if (slot < rounds)
                issue_read(line_address(line_of(24'h0, 6'(slot))));
        finish_group("leaf 0 after the root overflow");
        check_counter(CSR_CHILD_FAILS, 32'h0, "root CHILD_FAIL_COUNT");

        // A clean leaf in bank 3 overflows while another page holds the sequencer. A leaf fill
        // into its set, with the parents already cached, waits for the release and can evict the
        // leaf before its lock. The overflow leaves the block unchanged, so it is never written.
        /*verilator unroll_disable*/
        for (int round = 0; round < 2; round++) begin
            logic [23:0] clean;
            logic [23:0] recent;
            logic [23:0] incoming;
            logic [23:0] busy;
            int          reads_before;
            clean    = 24'h0D_0143 + 24'(round << 12);
            recent   = set_neighbour(clean, 1);
            incoming = set_neighbour(clean, 2);
            busy     = 24'h0E_0201 + 24'(round << 12);
            csr_read(CSR_OVERFLOWS, overflows);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++) begin
                board.preload_line(line_of(clean, 6'(slot)), 6'(slot + 9));
                board.preload_line(line_of(busy, 6'(slot)), slot == 0 ? 6'd63 : 6'(slot));
            end
            board.preload_line(line_of(clean, 6'd5), 6'd63);
            board.preload_line(line_of(recent, 6'd0), 6'd4);
            board.preload_line(line_of(incoming, 6'd0), 6'd8);
            board.preload_line(line_of(incoming + 24'd1, 6'd0), 6'd2);
            board.preload_path(clean);
            board.preload_path(recent);
            board.preload_path(incoming);
            board.preload_path(incoming + 24'd1);
            board.preload_path(busy);
            start_group();
            issue_read(line_address(line_of(clean, 6'd0)));
            issue_read(line_address(line_of(busy, 6'd1)));
            issue_read(line_address(line_of(incoming + 24'd1, 6'd0)));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_read(line_address(line_of(recent, 6'd0)));
            wait_quiet(QUIET_CYCLES, 20000);
            reads_before = board.block_reads(0, clean);
            issue_write(line_address(line_of(busy, 6'd0)));
            repeat (100) @(posedge clk);
            issue_write(line_address(line_of(clean, 6'd5)));
            repeat (20) @(posedge clk);
            issue_read(line_address(line_of(recent, 6'd0)));
            repeat (20 + 200 * round) @(posedge clk);
            issue_read(line_address(line_of(incoming, 6'd0)));
            finish_group($sformatf("overflow of a clean leaf in bank 3, round %0d", round));
            $display("NOTE clean leaf %h read %0d more times", clean, board.block_reads(0, clean) - reads_before);
            board.expect_true(board.writes_of(block_address(METADATA, 0, clean)) == 0, "clean leaf not written",
                              $sformatf("leaf %h written back %0d times", clean,
                              board.writes_of(block_address(METADATA, 0, clean))));
            check_counter(CSR_OVERFLOWS, overflows + 32'd2, "clean leaf OVERFLOW_COUNT");
            start_group();
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 6; slot++)
                issue_read(line_address(line_of(clean, 6'(slot))));
            finish_group("clean leaf after its overflow");
        end

        // Two leaf overflows back to back. The second page overflows while the first is being
        // re-encrypted, and its lock is raised in the cycle after the first release. A write to
        // the second page, issued shortly before that release and given a slow pad, is still in
        // flight then, so the second re-encryption must wait for its MAC.
        begin
            logic [23:0]  first_page;
            logic [23:0]  second_page;
            logic [39:0]  last_line;
            logic [39:0]  late;
            logic [447:0] old_counters;
            counter_t     late_counter;
            logic [31:0]  child_fails;
            int           waited;
            first_page  = 24'h0F_0301;
            second_page = 24'h0F_0702;
            late        = line_address(line_of(second_page, 6'd1));
            last_line   = line_address(line_of(first_page, 6'd63));
            csr_read(CSR_OVERFLOWS, overflows);
            csr_read(CSR_CHILD_FAILS, child_fails);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 64; slot++) begin
                board.preload_line(line_of(first_page, 6'(slot)), slot == 0 ? 6'd63 : 6'(slot % 50));
                board.preload_line(line_of(second_page, 6'(slot)), slot == 0 ? 6'd63 : 6'(slot % 40 + 2));
            end
            board.preload_path(first_page);
            board.preload_path(second_page);
            start_group();
            issue_read(line_address(line_of(first_page, 6'd2)));
            issue_read(line_address(line_of(second_page, 6'd2)));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_write(line_address(line_of(first_page, 6'd0)));
            repeat (60) @(posedge clk);
            issue_write(line_address(line_of(second_page, 6'd0)));
            waited = 0;
            while (!preq_sent[KIND_REENCRYPT].exists(last_line) && waited < 20000) begin
                @(posedge clk);
                waited++;
            end
            board.expect_true(waited < 20000, "first page re-encrypted", "last line of the first page re-encrypted");
            repeat (RELEASE_LEAD) @(posedge clk);

            // The late write increments the old counters, which the overflow then clears, so the
            // reference model is bypassed for it.
            old_counters                      = board.reencrypt_from[second_page];
            late_counter                      = block_counter(old_counters, 6'd1);
            late_counter.minor                = late_counter.minor + 6'd1;
            old_counters[64 + 6 +: 6]         = late_counter.minor;
            board.reencrypt_from[second_page] = old_counters;
            board.expect_pad(late, KIND_WRITE, late_counter);
            u_aes.pad_latency = 60;
            u_sched.issue(late, 1, EXPECT_PASS);
            waited = 0;
            while (!preq_sent[KIND_WRITE].exists(late) && waited < 2000) begin
                @(posedge clk);
                waited++;
            end
            u_aes.pad_latency = 6;
            finish_group("overflow behind an overflow");
            board.expect_true(board.reencrypt_seen[second_page] == board.reencrypt_due[second_page],
                              "second page re-encryption", $sformatf("%0d of %0d lines re-encrypted",
                              board.reencrypt_seen[second_page], board.reencrypt_due[second_page]));
            check_counter(CSR_OVERFLOWS, overflows + 32'd2, "back-to-back OVERFLOW_COUNT");
            check_counter(CSR_CHILD_FAILS, child_fails, "back-to-back CHILD_FAIL_COUNT");
            start_group();
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 64; slot++)
                issue_read(line_address(line_of(second_page, 6'(slot))));
            finish_group("second page after a late write");
        end
    endtask

    // ------------------------------------------------------------------------
    // test=evictions
    // ------------------------------------------------------------------------

    task automatic run_evictions();
        logic [23:0] leaves [$];
        logic [23:0] parent;
        logic [31:0] overflows;

        bring_up();
        setup_engine(24'hF0_0000, 25'd1);
        use_default_tree();
        set_dram(10, 80, 1, 10);
        set_aes(4, 8, 10, 1);
        u_sched.stall_percent = $test$plusargs("no_stalls") ? 0 : 10;

        // write-heavy traffic on a working set that crowds four sets
        /*verilator unroll_disable*/
        foreach (leaves[position])
            leaves.delete(position);
        /*verilator unroll_disable*/
        for (int set_index = 0; set_index < 4; set_index++)
            for (int number = 0; number < 6; number++)
                leaves.push_back(24'(set_index * 37 + 5) + 24'(number * 128 + (number % 2) * 8192));
        /*verilator unroll_disable*/
        foreach (leaves[position])
            for (int slot = 0; slot < 4; slot++)
                board.preload_line(line_of(leaves[position], 6'(slot)), 6'(slot * 5));
        /*verilator unroll_disable*/
        foreach (leaves[position])
            board.preload_path(leaves[position]);
        start_group();
        /*verilator unroll_disable*/
        for (int request = 0; request < 700; request++) begin
            logic [29:0] index;
            index = line_of(leaves[$urandom_range(leaves.size() - 1)], 6'($urandom_range(3)));
            if ($urandom_range(99) < 70)
                issue_write(line_address(index));
            else
                issue_read(line_address(index));
        end
        finish_group("write-heavy traffic");
        start_group();
        /*verilator unroll_disable*/
        foreach (leaves[position])
            for (int slot = 0; slot < 4; slot++)
                issue_read(line_address(line_of(leaves[position], 6'(slot))));
        finish_group("working set read back");

        // a walk holding an old copy of a parent that the sequencer increments meanwhile
        set_dram(120, 120, 0, 0);
        set_aes(4, 8, 0, 0);
        u_sched.stall_percent = 0;
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 6; round++) begin
            logic [23:0] walked;
            logic [23:0] dirty;
            parent = 24'h00_B003 + 24'(round * 16);
            walked = (parent << 6) + 24'd1;
            dirty  = (parent << 6) + 24'd2;
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++) begin
                board.preload_line(line_of(walked, 6'(slot)), 6'(slot + 3));
                board.preload_line(line_of(dirty, 6'(slot)), 6'(slot + 1));
            end
            board.preload_path(walked);
            board.preload_path(dirty);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++) begin
                board.preload_line(line_of(set_neighbour(dirty, number), 6'd62), 6'd0);
                board.preload_line(line_of((parent + 24'(128 * number)) << 6, 6'd61), 6'd0);
            end
            issue_write(line_address(line_of(dirty, 6'd0)));
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++)
                issue_read(line_address(line_of((parent + 24'(128 * number)) << 6, 6'd61)));
            wait_quiet(QUIET_CYCLES, 40000);
            issue_read(line_address(line_of(walked, 6'd0)));
            repeat (round * 12) @(posedge clk);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++)
                issue_read(line_address(line_of(set_neighbour(dirty, number), 6'd62)));
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++) begin
                issue_read(line_address(line_of(dirty, 6'(slot))));
                issue_read(line_address(line_of(walked, 6'(slot))));
            end
        end
        finish_group("stale parent in a walk");

        // a parent overflow while a walk through it needs the sequencer for its fill
        set_dram(40, 90, 1, 0);
        csr_read(CSR_OVERFLOWS, overflows);
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 4; round++) begin
            logic [23:0] victim;
            logic [23:0] walked;
            parent = 24'h00_C005 + 24'(round * 16);
            victim = (parent << 6) + 24'd9;
            walked = (parent << 6) + 24'd20;
            board.set_minor(1, parent, victim[5:0], 6'd63);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++) begin
                board.preload_line(line_of(victim, 6'(slot)), 6'(slot));
                board.preload_line(line_of(walked, 6'(slot)), 6'(slot + 2));
            end
            board.preload_path(victim);
            board.preload_path(walked);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++) begin
                board.preload_line(line_of(set_neighbour(victim, number), 6'd60), 6'd0);
                board.preload_line(line_of(set_neighbour(walked, number), 6'd60), 6'd0);
            end
            issue_write(line_address(line_of(victim, 6'd1)));
            issue_write(line_address(line_of(set_neighbour(walked, 1), 6'd60)));
            issue_write(line_address(line_of(set_neighbour(walked, 2), 6'd60)));
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++)
                issue_read(line_address(line_of(set_neighbour(victim, number), 6'd60)));
            repeat (round * 5) @(posedge clk);
            issue_read(line_address(line_of(walked, 6'd0)));
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++) begin
                issue_read(line_address(line_of(victim, 6'(slot))));
                issue_read(line_address(line_of(walked, 6'(slot))));
            end
        end
        finish_group("parent overflow beside a fill");
        check_counter(CSR_OVERFLOWS, overflows + 32'd4, "overflows beside fills");
        check_counter(CSR_CHILD_FAILS, 32'h0, "evictions CHILD_FAIL_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // test=sweeps
    // ------------------------------------------------------------------------

    // leaf of a given bank, set and tag
    function automatic logic [23:0] leaf_at(input logic [23:0] base, input int bank, input int set_index,
                                            input int tag);
        return base + 24'(bank) + 24'(set_index << 2) + 24'(tag << 7);
    endfunction

    task automatic minor_patterns(input logic [23:0] leaf, input int pattern);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++)
            board.preload_line(line_of(leaf, 6'(slot)), pattern == 0 ? 6'd61 : 6'(slot % 62));
        board.preload_path(leaf);
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 2; round++)
            for (int slot = 0; slot < 64; slot++)
                issue_write(line_address(line_of(leaf, 6'(pattern == 0 ? slot : 63 - slot))));
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++)
            issue_read(line_address(line_of(leaf, 6'(slot))));
        finish_group($sformatf("minor patterns %0d at bank %0d", pattern, leaf[1:0]));
    endtask

    task automatic run_sweeps();
        logic [23:0] leaf;
        logic [23:0] other;
        logic [29:0] index;
        logic [39:0] address;
        longint      accepted;
        longint      presented;
        int          writes_before;
        int          reads_before;
        int          worst;

        bring_up();
        setup_engine(24'h0, 25'd1);
        use_default_tree();
        scan_toggle = 1;

        // reads alone over every set of every bank, four tags a set
        set_dram(20, 40, 1, 0);
        /*verilator unroll_disable*/
        for (int tag = 0; tag < 4; tag++)
            for (int set_index = 0; set_index < 32; set_index++)
                for (int bank = 0; bank < 4; bank++)
                    board.preload_line(line_of(leaf_at(24'h20_0000, bank, set_index, tag), 6'(set_index + tag)), 6'd0);
        writes_before = board.metadata_writes;
        start_group();
        /*verilator unroll_disable*/
        for (int tag = 0; tag < 4; tag++)
            for (int set_index = 0; set_index < 32; set_index++)
                for (int bank = 0; bank < 4; bank++)
                    issue_read(line_address(line_of(leaf_at(24'h20_0000, bank, set_index, tag), 6'(set_index + tag))));
        finish_group("reads over every set");
        board.expect_true(board.metadata_writes == writes_before, "clean evictions",
                          $sformatf("%0d metadata writes from reads alone", board.metadata_writes - writes_before));

        // every minor value and bit at every slot of a leaf in each bank
        set_dram(20, 20, 0, 0);
        /*verilator unroll_disable*/
        for (int bank = 0; bank < 4; bank++) begin
            minor_patterns(leaf_at(24'h21_0000, bank, 5 + bank, 0), 0);
            minor_patterns(leaf_at(24'h21_0000, bank, 9 + bank, 1), 1);
        end

        // two walks on unrelated leaves run at once
        set_dram(150, 150, 0, 0);
        worst = 0;
        /*verilator unroll_disable*/
        for (int round = 0; round < 4; round++) begin
            logic [39:0] first_leaf;
            logic [39:0] second_leaf;
            leaf  = 24'h40_0000 + 24'(round << 13);
            other = 24'h58_0000 + 24'(round << 13) + 24'd1;
            board.preload_line(line_of(leaf, 6'd3), 6'd0);
            board.preload_line(line_of(other, 6'd4), 6'd0);
            start_group();
            issue_read(line_address(line_of(leaf, 6'd3)));
            issue_read(line_address(line_of(other, 6'd4)));
            finish_group($sformatf("two walks %0d", round));
            first_leaf  = block_address(METADATA, 0, leaf);
            second_leaf = block_address(METADATA, 0, other);
            if (!read_sent.exists(first_leaf) || !read_sent.exists(second_leaf))
                worst = 100000;
            else if (read_sent[second_leaf] - read_sent[first_leaf] > worst)
                worst = int'(read_sent[second_leaf] - read_sent[first_leaf]);
        end
        board.expect_true(worst < 40, "two walks at once", $sformatf("second leaf read at most %0d cycles after the first",
                          worst));

        // a walk below every slot of a root block
        set_dram(20, 20, 0, 0);
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++) begin
            index = line_of(24'h80_0000 + 24'(slot << 12) + 24'(slot), 6'(slot));
            board.preload_line(index, 6'd0);
            issue_read(line_address(index));
        end
        finish_group("walks below every root slot");

        // A dirty leaf whose L1 and L2 have left the cache, written back through a chain that
        // reaches the root store, once below every slot of a root block.
        start_group();
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 64; slot++) begin
            logic [23:0] dirty;
            logic [23:0] parent;
            logic [23:0] upper;
            dirty  = 24'hC0_0105 + 24'(slot << 12);
            parent = dirty >> 6;
            upper  = dirty >> 12;
            board.preload_line(line_of(dirty, 6'd3), 6'(slot % 60));
            board.preload_path(dirty);
            issue_write(line_address(line_of(dirty, 6'd3)));
            wait_quiet(8, 20000);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++) begin
                other = ((parent + 24'(128 * number)) << 6) | 24'h11;
                board.preload_line(line_of(other, 6'd1), 6'd0);
                issue_read(line_address(line_of(other, 6'd1)));
                other = ((((upper + 24'(128 * number)) << 6) | 24'h9) << 6) | 24'h21;
                board.preload_line(line_of(other, 6'd2), 6'd0);
                issue_read(line_address(line_of(other, 6'd2)));
            end
            wait_quiet(8, 20000);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++) begin
                other = dirty + 24'(number << 18);
                board.preload_line(line_of(other, 6'd4), 6'd0);
                issue_read(line_address(line_of(other, 6'd4)));
            end
            wait_quiet(8, 20000);
            issue_read(line_address(line_of(dirty, 6'd3)));
        end
        finish_group("write-back chains to the root store");

        // A hit behind misses on lines that differ from it in one address bit, with the misses
        // rotated over the queue entries and each bit taken both ways.
        set_dram(60, 60, 0, 0);
        worst = 0;
        start_group();
        /*verilator unroll_disable*/
        for (int round = 0; round < 64; round++) begin
            index = line_of(24'h0B_1234, 6'd21);
            if (round % 2 == 1)
                index = index ^ 30'h3FFF_FFC0;
            if (round < 2) begin
                board.preload_line(index, 6'd7);
                board.preload_path(index[29:6]);
            end
            address = line_address(index);
            issue_read(address);
            if (round % 4 == 3)
                issue_read(address);
            wait_quiet(8, 20000);
            /*verilator unroll_disable*/
            for (int position = 0; position < 12; position++)
                issue_read(line_address(index ^ (30'd1 << (6 + position + 12 * ((round / 2) % 2)))));
            timed_request(address, 0, KIND_READ, address, accepted, presented);
            if (presented - accepted > worst)
                worst = int'(presented - accepted);
            if (presented < 0 || presented - accepted >= 40)
                board.fail("hit behind misses", $sformatf("round %0d: held %0d cycles behind misses on other lines",
                           round, presented - accepted));
            wait_quiet(8, 20000);
        end
        finish_group("hits behind misses");
        board.pass("hit behind misses", $sformatf("pad request at most %0d cycles after acceptance", worst));

        // reads of one buffered MAC line leave DRAM alone
        set_dram(20, 20, 0, 0);
        leaf = 24'h24_0000;
        /*verilator unroll_disable*/
        for (int slot = 8; slot < 16; slot++)
            board.preload_line(line_of(leaf, 6'(slot)), 6'(slot));
        board.preload_path(leaf);
        index = line_of(leaf, 6'd8);
        start_group();
        issue_read(line_address(index));
        wait_quiet(8, 20000);
        reads_before = metadata_store.reads_of(mac_line_address(METADATA, index));
        /*verilator unroll_disable*/
        for (int round = 0; round < 4; round++)
            for (int slot = 8; slot < 16; slot++)
                issue_read(line_address(line_of(leaf, 6'(slot))));
        finish_group("reads of a buffered MAC line");
        board.expect_true(metadata_store.reads_of(mac_line_address(METADATA, index)) == reads_before,
                          "buffered MAC line", $sformatf("read %0d times more",
                          metadata_store.reads_of(mac_line_address(METADATA, index)) - reads_before));

        // An L1 overflow marks its cached children dirty. Its absent children share sets with clean
        // leaves of other parents, which must leave the cache without a write.
        begin
            logic [23:0] parent;
            logic [23:0] page;
            int          filler_writes;
            parent = 24'h00_9A13;
            page   = (parent << 6) + 24'd1;
            board.set_minor(1, parent, 6'd1, 6'd63);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++)
                board.preload_line(line_of(page, 6'(slot)), 6'(slot));
            board.preload_path(page);
            start_group();
            /*verilator unroll_disable*/
            for (int child = 2; child < 64; child += 4)
                for (int number = 1; number <= 5; number++)
                    board.preload_line(line_of((parent << 6) + 24'(child + 128 * number), 6'd0), 6'd0);
            /*verilator unroll_disable*/
            for (int child = 2; child < 64; child += 4)
                for (int number = 1; number <= 2; number++)
                    issue_read(line_address(line_of((parent << 6) + 24'(child + 128 * number), 6'd0)));
            wait_quiet(8, 20000);
            issue_write(line_address(line_of(page, 6'd1)));
            wait_quiet(8, 20000);
            /*verilator unroll_disable*/
            for (int number = 1; number <= 3; number++) begin
                board.preload_line(line_of(page + 24'(128 * number), 6'd63), 6'd0);
                issue_read(line_address(line_of(page + 24'(128 * number), 6'd63)));
            end
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int child = 2; child < 64; child += 4)
                for (int number = 3; number <= 5; number++)
                    issue_read(line_address(line_of((parent << 6) + 24'(child + 128 * number), 6'd0)));
            wait_quiet(QUIET_CYCLES, 40000);
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 4; slot++)
                issue_read(line_address(line_of(page, 6'(slot))));
            finish_group("L1 overflow beside clean leaves");
            filler_writes = 0;
            /*verilator unroll_disable*/
            for (int child = 2; child < 64; child += 4)
                for (int number = 1; number <= 2; number++)
                    filler_writes += board.writes_of(block_address(METADATA, 0, (parent << 6) + 24'(child + 128 * number)));
            board.expect_true(filler_writes == 0, "clean leaves beside an overflow",
                              $sformatf("%0d write-backs of leaves that were never written", filler_writes));
            check_counter(CSR_OVERFLOWS, 32'd1, "sweeps OVERFLOW_COUNT");
        end

        // pads answered long after their ciphertext
        set_dram(20, 40, 1, 0);
        set_aes(45, 4, 0, 0);
        /*verilator unroll_disable*/
        for (int page = 0; page < 4; page++) begin
            /*verilator unroll_disable*/
            for (int slot = 0; slot < 16; slot++)
                board.preload_line(line_of(24'h22_0000 + 24'(page * 5), 6'(slot)), 6'(slot));
            board.preload_path(24'h22_0000 + 24'(page * 5));
        end
        start_group();
        /*verilator unroll_disable*/
        for (int request = 0; request < 240; request++) begin
            index = line_of(24'h22_0000 + 24'($urandom_range(3) * 5), 6'($urandom_range(15)));
            if ($urandom_range(99) < 40)
                issue_write(line_address(index));
            else
                issue_read(line_address(index));
        end
        finish_group("late pads");

        // write traffic with the write-data channel stalled most of the time
        set_aes(6, 7, 0, 0);
        set_dram(20, 60, 1, 0);
        u_dram.beat_stall = 75;
        start_group();
        /*verilator unroll_disable*/
        for (int request = 0; request < 320; request++) begin
            leaf  = leaf_at(24'h23_0000, request % 4, (request / 4) % 3, (request / 12) % 4);
            index = line_of(leaf, 6'(request % 64));
            board.preload_line(index, 6'(request % 50));
            board.preload_path(leaf);
        end
        /*verilator unroll_disable*/
        for (int request = 0; request < 320; request++) begin
            leaf = leaf_at(24'h23_0000, request % 4, (request / 4) % 3, (request / 12) % 4);
            issue_write(line_address(line_of(leaf, 6'(request % 64))));
        end
        /*verilator unroll_disable*/
        for (int request = 0; request < 320; request++) begin
            leaf = leaf_at(24'h23_0000, request % 4, (request / 4) % 3, (request / 12) % 4);
            issue_read(line_address(line_of(leaf, 6'(request % 64))));
        end
        finish_group("writes with stalled beats");
        u_dram.beat_stall = 0;
        scan_toggle = 0;
        check_counter(CSR_FAIL_COUNT, 32'(u_sched.fail_count), "register FAIL_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // test=tamper
    // ------------------------------------------------------------------------

    task automatic run_tamper();
        logic [23:0]  leaf;
        logic [29:0]  index;
        logic [39:0]  address;
        logic [39:0]  block;
        logic [511:0] image;
        logic [511:0] old_text;
        logic [511:0] old_cipher;
        counter_t     old_counter;
        logic [511:0] old_mac_line;
        logic [31:0]  walk_fails;
        logic [31:0]  range_fails;

        bring_up();
        setup_engine(24'h0, 25'd4);
        check_init_images(24'h0, 25'd4);
        use_default_tree();
        set_dram(20, 50, 1, 0);

        // tampered ciphertext
        index = line_of(24'h0A_1000, 6'd3);
        board.preload_line(index, 6'd5);
        board.preload_line(index + 30'd1, 6'd6);
        board.preload_path(index[29:6]);
        address = line_address(index);
        data_store.tamper_line(address, 512'h1 << 300);
        reference.line_valid[index] = 0;
        start_group();
        issue_read(address);
        issue_read(address + 40'd1);
        finish_group("tampered data");

        // tampered data MAC in a MAC line never fetched
        index = line_of(24'h0A_2000, 6'd17);
        board.preload_line(index, 6'd2);
        board.preload_line(index + 30'd1, 6'd2);
        board.preload_path(index[29:6]);
        block = mac_line_address(METADATA, index);
        metadata_store.memory[block] = metadata_store.memory[block] ^ (512'h1 << (64 * index[2:0] + 11));
        reference.line_valid[index] = 0;
        start_group();
        issue_read(line_address(index));
        issue_read(line_address(index + 30'd1));
        finish_group("tampered data MAC");

        // tampered L0, L1 and L2 blocks, each never cached
        csr_read(CSR_WALK_FAILS, walk_fails);
        /*verilator unroll_disable*/
        for (int level = 0; level < 3; level++) begin
            logic [23:0] target;
            leaf  = 24'h0A_3000 + 24'(level << 13);
            index = line_of(leaf, 6'd9);
            board.preload_line(index, 6'd4);
            board.preload_path(leaf);
            target = reference.ancestor(level, index);
            block  = block_address(METADATA, level, target);
            image  = metadata_store.line_at(block);
            metadata_store.memory[block] = image ^ (512'h1 << (64 + 6 * level + 2));
            reference.note_tampered(level, target);
            start_group();
            issue_read(line_address(index));
            wait_quiet(QUIET_CYCLES, 20000);
            issue_write(line_address(index));
            finish_group($sformatf("tampered L%0d block", level));
        end
        check_counter(CSR_WALK_FAILS, walk_fails + 32'd6, "walk failures");

        // a replayed leaf: old block, data and MAC after the leaf was written back
        leaf  = 24'h0A_9010;
        index = line_of(leaf, 6'd12);
        /*verilator unroll_disable*/
        for (int slot = 0; slot < 16; slot++)
            board.preload_line(line_of(leaf, 6'(slot)), 6'(slot + 20));
        board.preload_path(leaf);
        /*verilator unroll_disable*/
        for (int number = 1; number <= 3; number++)
            board.preload_line(line_of(set_neighbour(leaf, number), 6'd63), 6'd0);
        address      = line_address(index);
        block        = block_address(METADATA, 0, leaf);
        image        = metadata_store.line_at(block);
        old_text     = data_store.plain[address];
        old_cipher   = data_store.cipher[address];
        old_counter  = data_store.line_count[address];
        old_mac_line = metadata_store.line_at(mac_line_address(METADATA, index));
        start_group();
        issue_write(address);
        wait_quiet(QUIET_CYCLES, 20000);
        evict_leaf(leaf, 1);
        wait_quiet(QUIET_CYCLES, 20000);
        issue_read(address);
        wait_quiet(QUIET_CYCLES, 20000);
        evict_leaf(leaf, 1);
        finish_group("leaf written back");
        board.expect_true(metadata_store.line_at(block) != image, "leaf image changed",
                          "the write-back replaced the leaf");
        metadata_store.memory[block] = image;
        metadata_store.memory[mac_line_address(METADATA, index)] = old_mac_line;
        data_store.restore_line(address, old_text, old_counter, old_cipher);
        reference.note_tampered(0, leaf);
        start_group();
        issue_read(address);
        finish_group("replayed leaf");
        check_counter(CSR_WALK_FAILS, walk_fails + 32'd7, "replay walk failure");

        // outside the region: fail, counted, and nothing sent to the neighbours
        csr_read(CSR_RANGE_COUNT, range_fails);
        start_group();
        begin
            int requests_before;
            int reads_before;
            requests_before = u_aes.requests;
            reads_before    = metadata_store.read_count.size();
            issue_read({REGION + 10'd1, 30'h123});
            issue_write({REGION - 10'd1, 30'h456});
            finish_group("outside the region");
            board.expect_true(u_aes.requests == requests_before && metadata_store.read_count.size() == reads_before,
                              "outside the region quiet", "no pad request and no metadata read");
        end
        check_counter(CSR_RANGE_COUNT, range_fails + 32'd2, "register RANGE_COUNT");
    endtask

    // ------------------------------------------------------------------------
    // test=resets
    // ------------------------------------------------------------------------

    task automatic random_traffic(input int count, input logic [23:0] base, input int span);
        /*verilator unroll_disable*/
        for (int request = 0; request < count; request++) begin
            logic [29:0] index;
            index = line_of(base + 24'($urandom_range(span - 1)), 6'($urandom_range(7)));
            if ($urandom_range(99) < 50)
                issue_write(line_address(index));
            else
                issue_read(line_address(index));
        end
    endtask

    // requests answered fail until the key and the tree are back
    task automatic recover_after_core_reset(input string name);
        logic [31:0] status;

        start_group();
        issue_read(line_address(30'h40));
        issue_write(line_address(30'h41));
        wait_quiet(QUIET_CYCLES, 20000);
        csr_read(CSR_STATUS, status);
        board.expect_true(status[1:0] == 2'b00, {name, " status"}, $sformatf("STATUS %h after the core reset",
                          status));
        csr_write(CSR_REGION_BASE, {22'h0, REGION});
        csr_write(CSR_MD_BASE, {20'h0, METADATA});
        reference.region_base = REGION;
        reference.md_base     = METADATA;
        csr_write(CSR_KEY_LO, HASH_KEY[31:0]);
        csr_write(CSR_KEY_HI, HASH_KEY[63:32]);
        reference.hash_key   = HASH_KEY;
        reference.key_loaded = 1;
        issue_read(line_address(30'h42));
        issue_write(line_address(30'h43));
        wait_quiet(QUIET_CYCLES, 20000);
        csr_write(CSR_INIT_FIRST, 32'h0);
        csr_write(CSR_INIT_COUNT, 32'd8);
        reference.initialize(24'h0, 25'd8);
        csr_write(CSR_INIT_CMD, 32'h1);
        issue_write(line_address(30'h44));
        wait_tree_ready(400);
        reference.tree_ready = 1;
        finish_group({name, " before key and tree"});

        start_group();
        /*verilator unroll_disable*/
        for (int line = 0; line < 48; line++)
            issue_write(line_address(30'(line * 11)));
        /*verilator unroll_disable*/
        for (int line = 0; line < 48; line++)
            issue_read(line_address(30'(line * 11)));
        finish_group({name, " traffic after"});
    endtask

    task automatic run_resets();
        int          dropped_pads;
        int          dropped_reads;
        logic [31:0] status;
        int          response;
        int          waited;

        bring_up();
        setup_engine(24'h0, 25'd8);
        set_dram(20, 60, 1, 0);
        u_aes.flush_delay  = CORE_RESET_MIN;
        u_dram.flush_delay = CORE_RESET_MIN;

        // core reset alone in mid-traffic, on a request handshake, with the neighbours holding returns
        random_traffic(120, 24'h0, 8);
        waited = 0;
        while (!(sch_req_valid && sch_req_ready && u_aes.pad_queue.size() > 0 &&
                 u_dram.timed_reads.size() + u_dram.held_reads.size() > 0) && waited < 4000) begin
            @(posedge clk);
            waited++;
        end
        board.expect_true(waited < 4000, "reset on a handshake", "core reset asserted after a request handshake");
        dropped_pads  = u_aes.dropped;
        dropped_reads = u_dram.dropped;
        assert_core_reset();
        issue_read(line_address(30'h7));
        repeat (CORE_RESET_MIN) @(posedge clk);
        release_core_reset();
        @(posedge clk);
        board.expect_true(u_aes.dropped > dropped_pads && u_dram.dropped > dropped_reads, "neighbours flushed",
                          $sformatf("%0d pads and beats, %0d metadata transfers dropped with the core reset",
                          u_aes.dropped - dropped_pads, u_dram.dropped - dropped_reads));
        recover_after_core_reset("core reset in traffic");

        // core reset on a half-written metadata line
        random_traffic(80, 24'h0, 8);
        waited = 0;
        while (!(md_wd_valid && md_wd_ready && !md_wd_last) && waited < 8000) begin
            @(posedge clk);
            waited++;
        end
        board.expect_true(waited < 8000, "reset in a write", "core reset asserted after a first write beat");
        assert_core_reset();
        repeat (CORE_RESET_MIN) @(posedge clk);
        release_core_reset();
        recover_after_core_reset("core reset in a write");

        // fabric reset alone: the core keeps working
        start_group();
        random_traffic(150, 24'h0, 8);
        repeat (30) @(posedge clk);
        fabric_reset_pulse(FABRIC_RESET_MIN);
        csr_access(0, CSR_STATUS, 32'h0, 3'd2, status, response);
        board.expect_true(response == OKAY, "access after fabric reset",
                          $sformatf("response %0d in the first cycle after", response));
        #(3 * FABRIC_SYNC_NS);
        csr_read(CSR_STATUS, status);
        board.expect_true(status[1:0] == 2'b11, "fabric reset status", $sformatf("STATUS %h, the core kept its state",
                                                                                  status));
        finish_group("traffic across a fabric reset");

        // both together
        random_traffic(100, 24'h0, 8);
        repeat (50) @(posedge clk);
        @(posedge clk);
        fork
            begin
                assert_core_reset();
                repeat (CORE_RESET_MIN) @(posedge clk);
                release_core_reset();
            end
            fabric_reset_pulse(FABRIC_RESET_MIN);
        join
        recover_after_core_reset("both resets");
        board.expect_true(releases_checked == 4, "core release edges",
                          $sformatf("%0d core reset releases, each ready first high at the fifth clk edge",
                          releases_checked));
    endtask

    // ------------------------------------------------------------------------
    // test=csr
    // ------------------------------------------------------------------------

    // clk and hclk cycles of a core register write, address phase to completion
    task automatic measure_transfer(output int clk_cycles, output int hclk_cycles);
        int          ticket;
        logic [31:0] ignored;
        int          response;
        ticket = u_ahb.posted;
        csr_access(1, CSR_REGION_BASE, {22'h0, REGION}, 3'd2, ignored, response);
        clk_cycles  = int'((u_ahb.ended[ticket] - u_ahb.started[ticket]) / period_ns + 0.5);
        hclk_cycles = int'((u_ahb.ended[ticket] - u_ahb.started[ticket]) / 2.0 + 0.5);
    endtask

    task automatic pulse_fabric_reset_now();
        #0.1;
        hresetn = 0;
        repeat (FABRIC_RESET_MIN) @(posedge hclk);
        #0.1;
        hresetn = 1;
    endtask

    task automatic run_csr();
        int          clk_cycles;
        int          hclk_cycles;
        int          response;
        int          answer;
        logic [31:0] value;
        logic [31:0] status;
        logic [39:0] init_leaf;
        int          writes_before;
        int          initializations;

        bring_up();
        setup_engine(24'h0, 25'd1);
        measure_transfer(clk_cycles, hclk_cycles);
        board.pass("transfer length", $sformatf("a core register write takes %0d clk and %0d hclk cycles",
                   clk_cycles, hclk_cycles));

        // AHB transfer across a fabric reset, then an access in the first cycle after it
        fork
            csr_access(0, CSR_STATUS, 32'h0, 3'd2, value, response);
            begin
                @(posedge hclk);
                pulse_fabric_reset_now();
            end
        join
        board.expect_true(response == OKAY || response == ABORTED, "transfer across fabric reset",
                          $sformatf("response %0d, no wait state and no error", response));

        // core reset in each clk cycle of a key write
        /*verilator unroll_disable*/
        for (int offset = 0; offset <= clk_cycles + 2; offset++) begin
            realtime released;
            fork
                csr_access(1, CSR_KEY_HI, HASH_KEY[63:32], 3'd2, value, answer);
                begin
                    @(posedge hclk);
                    repeat (offset) @(posedge clk);
                    assert_core_reset();
                    repeat (CORE_RESET_MIN) @(posedge clk);
                    release_core_reset();
                    released = $realtime;
                end
            join
            if (answer != OKAY && answer != ERROR)
                board.fail("core reset in a transfer", $sformatf("offset %0d: response %0d", offset, answer));
            if ($realtime < released + 12.0)
                #(released + 12.0 - $realtime);
            csr_access(0, CSR_REGION_BASE, 32'h0, 3'd2, value, response);
            if (response != OKAY || value != 32'h0)
                board.fail("core reset in a transfer", $sformatf("offset %0d: REGION_BASE %h response %0d after",
                                                                 offset, value, response));
            csr_access(0, CSR_STATUS, 32'h0, 3'd2, status, response);
            if (response != OKAY || status[2:0] != 3'b000)
                board.fail("core reset in a transfer", $sformatf("offset %0d: STATUS %h response %0d, key not lost",
                                                                 offset, status, response));
        end
        board.pass("core reset sweep", $sformatf("%0d offsets, no key write survived or repeated", clk_cycles + 3));

        // an access in the first cycle after a core reset gets ERROR and has no effect
        core_reset_pulse(CORE_RESET_MIN);
        csr_access(1, CSR_REGION_BASE, {22'h0, REGION}, 3'd2, value, answer);
        #12.0;
        csr_access(0, CSR_REGION_BASE, 32'h0, 3'd2, value, response);
        board.expect_true(answer == ERROR && response == OKAY && value == 32'h0, "access after core reset",
                          $sformatf("first access answered %0d, REGION_BASE then %h", answer, value));
        csr_access(1, CSR_REGION_BASE, {22'h0, REGION}, 3'd2, value, answer);
        csr_access(0, CSR_REGION_BASE, 32'h0, 3'd2, value, response);
        board.expect_true(answer == OKAY && value == {22'h0, REGION}, "access 10 ns after core reset",
                          $sformatf("write answered %0d, REGION_BASE then %h", answer, value));

        // An access in the first cycle after a fabric reset meets the synchronizer's release, so it
        // completes with OKAY and may have no effect. One two cycles later must act.
        fabric_reset_pulse(FABRIC_RESET_MIN);
        csr_access(1, CSR_MD_BASE, 32'h0, 3'd2, value, answer);
        board.expect_true(answer == OKAY, "access after fabric reset", $sformatf("write answered %0d", answer));
        fabric_reset_pulse(FABRIC_RESET_MIN);
        #(FABRIC_SYNC_NS);
        csr_access(1, CSR_MD_BASE, {20'h0, METADATA}, 3'd2, value, answer);
        csr_access(0, CSR_MD_BASE, 32'h0, 3'd2, value, response);
        board.expect_true(answer == OKAY && value == {20'h0, METADATA}, "access after fabric release",
                          $sformatf("write answered %0d, MD_BASE then %h", answer, value));

        // Interface specification 8.3: the fabric reset ends at the second rising hclk edge after
        // hresetn rises. An ID read whose address phase is sampled at that edge has no effect and
        // reads 0 with OKAY; one sampled at the third edge is served. fabric_reset_pulse returns
        // 0.1 ns after an hclk edge with hresetn high, and the master drives a queued transfer at
        // the next edge, so the read queued then is sampled at the second edge after the rise.
        fabric_reset_pulse(FABRIC_RESET_MIN);
        csr_access(0, CSR_ID, 32'h0, 3'd2, value, answer);
        board.expect_true(answer == OKAY && value == 32'h0, "read at the fabric release edge",
                          $sformatf("ID read sampled at the second hclk edge answered %0d with %h", answer, value));
        fabric_reset_pulse(FABRIC_RESET_MIN);
        @(posedge hclk);
        #0.1;
        csr_access(0, CSR_ID, 32'h0, 3'd2, value, answer);
        board.expect_true(answer == OKAY && value == ENGINE_ID, "read after the fabric release edge",
                          $sformatf("ID read sampled at the third hclk edge answered %0d with %h", answer, value));

        // fabric reset in each hclk cycle of an initialization command
        setup_engine(24'h30, 25'd1);
        init_leaf = block_address(METADATA, 0, 24'h30);
        /*verilator unroll_disable*/
        for (int offset = 0; offset <= hclk_cycles + 2; offset++) begin
            writes_before = board.writes_of(init_leaf);
            fork
                csr_access(1, CSR_INIT_CMD, 32'h1, 3'd2, value, answer);
                begin
                    @(posedge hclk);
                    repeat (offset) @(posedge hclk);
                    pulse_fabric_reset_now();
                end
            join
            #(FABRIC_SYNC_NS);
            csr_access(1, CSR_INIT_CMD, 32'h1, 3'd2, value, response);
            if (response != OKAY)
                board.fail("access after fabric reset", $sformatf("offset %0d: INIT_CMD response %0d", offset,
                           response));
            wait_tree_ready(400);
            wait_quiet(QUIET_CYCLES, 20000);
            wait_tree_ready(400);
            initializations = board.writes_of(init_leaf) - writes_before;
            if (initializations < 1 || initializations > 2)
                board.fail("fabric reset in a transfer", $sformatf("offset %0d: %0d initializations for two commands",
                           offset, initializations));
        end
        board.pass("fabric reset sweep", $sformatf("%0d offsets, no command invented or repeated", hclk_cycles + 3));

        // both resets on one transfer
        fork
            csr_access(1, CSR_KEY_HI, HASH_KEY[63:32], 3'd2, value, response);
            begin
                @(posedge hclk);
                repeat (2) @(posedge hclk);
                fork
                    begin
                        assert_core_reset();
                        repeat (CORE_RESET_MIN) @(posedge clk);
                        release_core_reset();
                    end
                    pulse_fabric_reset_now();
                join
            end
        join
        recover_after_core_reset("both resets in a transfer");

        // test mode clears the key and holds the request port, also while scan_en shifts.
        // STATUS is read before the chains shift: from then on the register block's flops
        // carry chain data in a scanned netlist (specification 8.4).
        begin
            int accepted_before;
            test_mode = 1;
            repeat (10) @(posedge clk);
            accepted_before = u_sched.accepted_count;
            csr_read(CSR_STATUS, value);
            issue_unchecked(line_address(30'h5), 0);
            scan_toggle = 1;
            repeat (40) @(posedge clk);
            board.expect_true(value[0] == 1'b0 && u_sched.accepted_count == accepted_before, "test mode",
                              $sformatf("STATUS %h, %0d requests accepted", value,
                              u_sched.accepted_count - accepted_before));
            scan_toggle = 0;
            repeat (2) @(posedge clk);
            test_mode = 0;
            core_reset_pulse(CORE_RESET_MIN);
            recover_after_core_reset("after test mode");
        end

        // read-only registers and access sizes
        csr_write(CSR_ID, 32'hFFFF_FFFF);
        check_counter(CSR_ID, ENGINE_ID, "register ID read-only");
        csr_read(CSR_KEY_LO, value);
        board.expect_true(value == 32'h0, "key reads zero", $sformatf("KEY_LO reads %h", value));
        csr_access(0, CSR_STATUS, 32'h0, 3'd1, value, response);
        board.expect_true(response == ERROR, "halfword access", $sformatf("response %0d", response));
    endtask

    // ------------------------------------------------------------------------
    // Run selection
    // ------------------------------------------------------------------------

    initial begin
        int self_errors;
        reference            = new();
        reference.cipher_key = CIPHER_KEY;
        data_store           = new(CIPHER_KEY);
        metadata_store       = new(CIPHER_KEY);
        metadata_store.md_base = METADATA;
        board                = new(reference, data_store, metadata_store);
        u_aes.store          = data_store;
        u_dram.store         = metadata_store;
        max_cycles           = 300000;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";

        self_errors = reference.self_check(6);
        board.expect_true(self_errors == 0, "reference hash", "Horner hash and power sum agree on two multipliers");

        case (test_name)
            "workload":  run_workload();
            "latency":   run_latency();
            "walks":     run_walks();
            "writes":    run_writes();
            "overflow":  run_overflow();
            "evictions": run_evictions();
            "tamper":    run_tamper();
            "resets":    run_resets();
            "csr":       run_csr();
            "sweeps":    run_sweeps();
            default:     board.fail("run selection", {"no test named ", test_name});
        endcase
        finish_run();
    end

endmodule
