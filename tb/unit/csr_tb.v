// ----------------------------------------------------------------------------
// csr_tb.v   Register block testbench with reset sweeps
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module csr_tb;

    localparam        CLK_HALF_LOW   = 455;
    localparam        CLK_HALF_HIGH  = 454;
    localparam        HCLK_HALF      = 1000;
    localparam        HASH_LANES     = 3;

    // Minimum reset lengths tested
    localparam        CORE_RESET_PS   = 8 * 909;
    localparam        FABRIC_RESET_PS = 2 * 2000;

    localparam [11:0] ID               = 12'h000;
    localparam [11:0] LANES            = 12'h004;
    localparam [11:0] STATUS           = 12'h008;
    localparam [11:0] KEY_LO           = 12'h010;
    localparam [11:0] KEY_HI           = 12'h014;
    localparam [11:0] REGION_BASE      = 12'h018;
    localparam [11:0] MD_BASE          = 12'h01C;
    localparam [11:0] INIT_FIRST       = 12'h020;
    localparam [11:0] INIT_COUNT       = 12'h024;
    localparam [11:0] INIT_CMD         = 12'h028;
    localparam [11:0] PASS_COUNT       = 12'h040;

    localparam [2:0]  WORD             = 3'b010;

    reg         clk;
    reg         hclk;
    reg         rst_n_raw;
    reg         hresetn_raw;
    wire        core_rst_n;
    wire        fabric_rst_n;

    reg         hsel;
    reg  [11:0] haddr;
    reg  [1:0]  htrans;
    reg         hwrite;
    reg  [2:0]  hsize;
    reg  [31:0] hwdata;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;

    reg         test_mode;
    reg         scan_en;
    wire        test_clear;
    wire        fabric_clear;
    wire        scan_enable_int;

    wire [63:0] key;
    wire        key_loaded;
    wire        tree_ready;
    wire [9:0]  region_base;
    wire [11:0] md_base;
    wire        init_start;
    wire [23:0] init_first;
    wire [24:0] init_count;
    reg         init_busy;
    reg         init_done;
    reg  [5:0]  events;

    integer     seed;
    integer     errors;
    integer     trials;
    integer     init_pulses;
    integer     last_pulse_time;
    integer     core_release_time;
    integer     event_total [0:5];

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    mee_reset_sync u_core_reset (
        .clk        (clk),
        .rst_n_in   (rst_n_raw),
        .rst_n_out  (core_rst_n)
    );

    mee_reset_sync u_fabric_reset (
        .clk        (hclk),
        .rst_n_in   (hresetn_raw),
        .rst_n_out  (fabric_rst_n)
    );

    mee_test_ctrl u_test (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .fabric_clear     (fabric_clear),
        .test_clear       (test_clear),
        .scan_enable_int  (scan_enable_int)
    );

    mee_csr #(
        .HASH_LANES  (HASH_LANES)
    ) u_csr (
        .hclk           (hclk),
        .hrst_n         (fabric_rst_n),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .clk            (clk),
        .rst_n          (core_rst_n),
        .test_clear     (test_clear),
        .clear_applied_seen (fabric_clear),
        .key            (key),
        .key_loaded     (key_loaded),
        .tree_ready     (tree_ready),
        .region_base    (region_base),
        .md_base        (md_base),
        .init_start     (init_start),
        .init_first     (init_first),
        .init_count     (init_count),
        .init_busy      (init_busy),
        .init_done      (init_done),
        .ev_pass        (events[0]),
        .ev_fail        (events[1]),
        .ev_range       (events[2]),
        .ev_overflow    (events[3]),
        .ev_child_fail  (events[4]),
        .ev_walk_fail   (events[5])
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    integer hclk_offset;

    initial begin
        clk = 1'b0;
        forever begin
            #CLK_HALF_LOW  clk = 1'b1;
            #CLK_HALF_HIGH clk = 1'b0;
        end
    end

    initial begin
        hclk = 1'b0;
        #(hclk_offset);
        forever begin
            #HCLK_HALF hclk = ~hclk;
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (init_start) begin
            init_pulses     = init_pulses + 1;
            last_pulse_time = $time;
        end
    end

    always @(posedge core_rst_n) begin
        core_release_time = $time;
    end

    // Bus response rules, from values seen at each hclk edge
    reg previous_error_first;
    reg fabric_reset_between;

    always @(negedge fabric_rst_n) begin
        fabric_reset_between = 1'b1;
    end

    always @(posedge hclk) begin
        if (!fabric_rst_n) begin
            if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR %0t hreadyout %b hresp %b during fabric reset", $time, hreadyout, hresp);
            end
        end else if (!fabric_reset_between) begin
            if (previous_error_first && !(hresp === 1'b1 && hreadyout === 1'b1)) begin
                errors = errors + 1;
                $display("ERROR %0t error response not completed", $time);
            end
            if (hresp === 1'b1 && hreadyout === 1'b1 && !previous_error_first) begin
                errors = errors + 1;
                $display("ERROR %0t single-cycle error response", $time);
            end
            if (hreadyout === 1'bx || hresp === 1'bx) begin
                errors = errors + 1;
                $display("ERROR %0t unknown bus response", $time);
            end
        end
        previous_error_first = hresp === 1'b1 && hreadyout === 1'b0;
        fabric_reset_between = !fabric_rst_n;
    end

    // ------------------------------------------------------------------------
    // Bus master
    // ------------------------------------------------------------------------

    // Called 100 ps after an hclk edge. The address phase is presented at once
    // and the task returns 100 ps after the edge that ends the data phase.
    task ahb_access;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        input  [2:0]  size;
        output        error;
        output [31:0] read_value;
        integer       waited;
        begin
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = address;
            hwrite = write;
            hsize  = size;
            @(posedge hclk);
            while (hreadyout !== 1'b1) begin
                @(posedge hclk);
            end
            #100;
            hsel   = 1'b0;
            htrans = 2'b00;
            haddr  = $random(seed);
            hwdata = write ? data : $random(seed);
            waited = 0;
            @(posedge hclk);
            while (hreadyout !== 1'b1 && waited < 200) begin
                waited = waited + 1;
                @(posedge hclk);
            end
            if (waited >= 200) begin
                errors = errors + 1;
                $display("ERROR %0t bus transfer to %h never completed", $time, address);
            end
            error      = hresp;
            read_value = hrdata;
            #100;
            hwdata = $random(seed);
        end
    endtask

    reg        bus_error;
    reg [31:0] bus_data;

    task write_ok;
        input [11:0] address;
        input [31:0] data;
        begin
            ahb_access(1'b1, address, data, WORD, bus_error, bus_data);
            if (bus_error !== 1'b0) begin
                errors = errors + 1;
                $display("ERROR %0t write %h got %b", $time, address, bus_error);
            end
        end
    endtask

    task read_check;
        input [11:0] address;
        input [31:0] expected;
        begin
            ahb_access(1'b0, address, 32'b0, WORD, bus_error, bus_data);
            if (bus_error !== 1'b0 || bus_data !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t read %h got %h resp %b, expected %h", $time, address, bus_data, bus_error, expected);
            end
        end
    endtask

    task expect_equal;
        input [63:0]  value;
        input [63:0]  expected;
        input [255:0] name;
        begin
            if (value !== expected) begin
                errors = errors + 1;
                $display("ERROR %0t %0s is %h, expected %h", $time, name, value, expected);
            end
        end
    endtask

    task settle;
        begin
            @(posedge hclk);
            #100;
        end
    endtask

    // Pulse a random set of events, one cycle each
    task pulse_events;
        input integer count;
        integer i;
        integer e;
        begin
            for (i = 0; i < count; i = i + 1) begin
                @(posedge clk);
                #50;
                events = $random(seed);
                for (e = 0; e < 6; e = e + 1) begin
                    if (events[e]) begin
                        event_total[e] = event_total[e] + 1;
                    end
                end
            end
            @(posedge clk);
            #50;
            events = 6'b0;
            repeat (2) @(posedge clk);
            settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Register walk
    // ------------------------------------------------------------------------

    reg [31:0] value;
    reg [31:0] key_low;
    integer    e;
    integer    pulses;

    task register_walk;
        begin
            read_check(ID, 32'h4D454501);
            read_check(LANES, HASH_LANES);
            read_check(STATUS, {29'b0, init_busy, 1'b0, 1'b0});

            // Key
            key_low = $random(seed);
            value   = $random(seed);
            write_ok(KEY_LO, key_low);
            expect_equal(key_loaded, 1'b0, "key_loaded");
            write_ok(KEY_HI, value);
            expect_equal(key, {value, key_low}, "key");
            expect_equal(key_loaded, 1'b1, "key_loaded");
            read_check(KEY_LO, 32'b0);
            read_check(KEY_HI, 32'b0);
            expect_equal(u_csr.write_data, 32'b0, "held write data");

            // Configuration
            value = $random(seed);
            write_ok(REGION_BASE, value);
            expect_equal(region_base, value[9:0], "region_base");
            read_check(REGION_BASE, {22'b0, value[9:0]});
            value = $random(seed);
            write_ok(MD_BASE, value);
            expect_equal(md_base, value[11:0], "md_base");
            read_check(MD_BASE, {20'b0, value[11:0]});
            value = $random(seed);
            write_ok(INIT_FIRST, value);
            expect_equal(init_first, value[23:0], "init_first");
            read_check(INIT_FIRST, {8'b0, value[23:0]});
            value = $random(seed);
            write_ok(INIT_COUNT, value);
            expect_equal(init_count, value[24:0], "init_count");
            read_check(INIT_COUNT, {7'b0, value[24:0]});

            // Initialization and status
            pulses = init_pulses;
            write_ok(INIT_CMD, 32'h0);
            expect_equal(init_pulses, pulses, "init pulses after INIT_CMD 0");
            write_ok(INIT_CMD, 32'h1);
            expect_equal(init_pulses, pulses + 1, "init pulses after INIT_CMD 1");
            read_check(INIT_CMD, 32'b0);
            init_busy = 1'b1;
            read_check(STATUS, 32'h5);
            @(posedge clk);
            #50;
            init_busy = 1'b0;
            init_done = 1'b1;
            @(posedge clk);
            #50;
            init_done = 1'b0;
            settle;
            read_check(STATUS, 32'h3);
            write_ok(INIT_CMD, 32'h1);
            read_check(STATUS, 32'h1);
            @(posedge clk);
            #50;
            init_done = 1'b1;
            @(posedge clk);
            #50;
            init_done = 1'b0;
            settle;
            write_ok(KEY_HI, $random(seed));
            read_check(STATUS, 32'h1);

            // Event counters
            pulse_events(40 + {$random(seed)} % 40);
            for (e = 0; e < 6; e = e + 1) begin
                read_check(PASS_COUNT + 4 * e, event_total[e]);
            end

            // Unmapped offsets and read-only registers
            value = {region_base, md_base};
            write_ok(ID, 32'hFFFF_FFFF);
            write_ok(LANES, 32'hFFFF_FFFF);
            write_ok(STATUS, 32'hFFFF_FFFF);
            write_ok(12'h00C, 32'hFFFF_FFFF);
            write_ok(12'h02C, 32'hFFFF_FFFF);
            write_ok(PASS_COUNT, 32'hFFFF_FFFF);
            write_ok(12'h058, 32'hFFFF_FFFF);
            write_ok(12'hFFC, 32'hFFFF_FFFF);
            read_check(ID, 32'h4D454501);
            read_check(12'h00C, 32'b0);
            read_check(12'h02C, 32'b0);
            read_check(12'h058, 32'b0);
            read_check(12'h3C0, 32'b0);
            read_check(12'hFFC, 32'b0);
            read_check(PASS_COUNT, event_total[0]);
            expect_equal({region_base, md_base}, value, "configuration after unmapped writes");

            // Sizes other than 32 bits
            pulses = init_pulses;
            ahb_access(1'b1, INIT_CMD, 32'h1, 3'b000, bus_error, bus_data);
            expect_equal(bus_error, 1'b1, "byte write response");
            ahb_access(1'b1, REGION_BASE, 32'h0, 3'b001, bus_error, bus_data);
            expect_equal(bus_error, 1'b1, "halfword write response");
            ahb_access(1'b0, ID, 32'h0, 3'b001, bus_error, bus_data);
            expect_equal(bus_error, 1'b1, "halfword read response");
            ahb_access(1'b1, KEY_LO, 32'h0, 3'b011, bus_error, bus_data);
            expect_equal(bus_error, 1'b1, "doubleword write response");
            expect_equal(init_pulses, pulses, "init pulses after sized writes");
            expect_equal({region_base, md_base}, value, "configuration after sized writes");
            read_check(ID, 32'h4D454501);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test-mode clear
    // ------------------------------------------------------------------------

    integer wait_cycles;
    integer clear_cycles;
    reg     unlocked;

    task test_clear_check;
        begin
            write_ok(KEY_LO, $random(seed));
            write_ok(KEY_HI, $random(seed) | 1);

            // A fabric reset cuts a KEY_HI write; the held data is cleared
            // once the core can no longer take it
            fork
                begin
                    ahb_access(1'b1, KEY_HI, 32'hA5A5_5A5A, WORD, bus_error, bus_data);
                end
                begin
                    wait (u_csr.request === 1'b1);
                    hresetn_raw = 1'b0;
                    #(FABRIC_RESET_PS);
                    hresetn_raw = 1'b1;
                end
            join
            wait (fabric_rst_n === 1'b1);
            repeat (4) settle;
            expect_equal(u_csr.write_data, 32'b0, "held write data after a fabric reset");

            // Test mode and scan enable rise together
            @(posedge hclk);
            #700;
            test_mode    = 1'b1;
            scan_en      = 1'b1;
            clear_cycles = 0;
            wait_cycles  = 0;
            unlocked     = 1'b0;
            while (!unlocked && wait_cycles < 20) begin
                @(posedge clk);
                if (scan_enable_int) begin
                    unlocked = 1'b1;
                    // every copy of the clear, the fabric side's included,
                    // has been applied before the first shift edge
                    if (clear_cycles < 2 || u_csr.write_data !== 32'b0) begin
                        errors = errors + 1;
                        $display("ERROR %0t scan enabled after %0d clear cycles with held write data %h",
                                 $time, clear_cycles, u_csr.write_data);
                    end
                end else if (test_clear) begin
                    clear_cycles = clear_cycles + 1;
                end
                wait_cycles = wait_cycles + 1;
            end
            #50;
            expect_equal(scan_enable_int, 1'b1, "scan_enable_int after clear");
            expect_equal(key, 64'b0, "key after test_clear");
            expect_equal(key_loaded, 1'b0, "key_loaded after test_clear");
            expect_equal(u_csr.key_low, 32'b0, "key low half after test_clear");
            repeat (4) settle;
            expect_equal(u_csr.write_data, 32'b0, "held write data after test_clear");

            // Leaving test mode keeps the unlock until a core reset
            test_mode = 1'b0;
            repeat (6) @(posedge clk);
            #50;
            expect_equal(scan_enable_int, 1'b1, "scan_enable_int after test mode");
            scan_en = 1'b0;
            core_reset_pulse(CORE_RESET_PS);
            scan_en = 1'b1;
            #10;
            expect_equal(scan_enable_int, 1'b0, "scan_enable_int after core reset");

            // Scan enable alone never unlocks
            repeat (10) @(posedge clk);
            #50;
            expect_equal(scan_enable_int, 1'b0, "scan_enable_int with scan_en alone");
            scan_en = 1'b0;
        end
    endtask

    // ------------------------------------------------------------------------
    // Scan interlock against key data (interface specification, section 9)
    // ------------------------------------------------------------------------

    // When the internal scan enable first rises, every flop that the test
    // clear covers holds its cleared value: the next edge of either clock
    // shifts scan data in a scanned netlist. The check samples after the
    // rising clk edge's updates, before the next hclk edge.
    integer unlock_checks;
    integer unlock_leaks;

    always @(posedge scan_enable_int) begin
        #1;
        unlock_checks = unlock_checks + 1;
        if (u_csr.write_data !== 32'b0 || key !== 64'b0 || u_csr.key_low !== 32'b0) begin
            unlock_leaks = unlock_leaks + 1;
            errors       = errors + 1;
            $display("ERROR %0t scan enable rose with held write data %h, key %h, key low %h",
                     $time, u_csr.write_data, key, u_csr.key_low);
        end
    end

    // Waits up to limit clk cycles for the interlock to open
    task wait_unlock;
        input integer limit;
        integer       waited;
        begin
            waited = 0;
            while (scan_enable_int !== 1'b1 && waited < limit) begin
                @(posedge clk);
                #1;
                waited = waited + 1;
            end
            if (scan_enable_int !== 1'b1) begin
                errors = errors + 1;
                $display("ERROR %0t scan interlock still closed %0d clk cycles after test_mode", $time, limit);
            end
        end
    endtask

    // Leaves test mode through a core reset and loads a key again
    task leave_test_mode;
        begin
            test_mode = 1'b0;
            scan_en   = 1'b0;
            repeat (3) @(posedge clk);
            core_reset_pulse(CORE_RESET_PS);
            write_ok(KEY_LO, 32'h0BAD_F00D);
            write_ok(KEY_HI, 32'h1234_5679);
        end
    endtask

    integer inflight_offset;

    task interlock_check;
        begin
            unlock_checks = 0;
            // A KEY_HI write cut by a fabric reset, then test_mode with
            // scan_en already high
            fork
                begin
                    ahb_access(1'b1, KEY_HI, 32'hCAFE_F00D, WORD, bus_error, bus_data);
                end
                begin
                    wait (u_csr.request === 1'b1);
                    repeat (2) @(posedge hclk);
                    #300;
                    hresetn_raw = 1'b0;
                    #4500;
                    hresetn_raw = 1'b1;
                end
            join
            wait (fabric_rst_n === 1'b1);
            scan_en = 1'b1;
            #14000;
            test_mode = 1'b1;
            wait_unlock(40);
            leave_test_mode;

            // A KEY_HI write in flight when test_mode rises, at each clk
            // cycle of the access
            for (inflight_offset = 0; inflight_offset < 12; inflight_offset = inflight_offset + 1) begin
                fork
                    begin
                        ahb_access(1'b1, KEY_HI, 32'h5EC0_0DED ^ inflight_offset, WORD, bus_error, bus_data);
                    end
                    begin
                        @(posedge hclk);
                        repeat (inflight_offset) @(posedge clk);
                        #200;
                        scan_en   = 1'b1;
                        test_mode = 1'b1;
                    end
                join
                wait_unlock(40);
                leave_test_mode;
            end

            if (unlock_checks != 13) begin
                errors = errors + 1;
                $display("ERROR %0t interlock opened %0d times in 13 cases", $time, unlock_checks);
            end
        end
    endtask

    task core_reset_pulse;
        input integer length;
        begin
            rst_n_raw = 1'b0;
            #(length);
            rst_n_raw = 1'b1;
            wait (core_rst_n === 1'b1);
            repeat (8) settle;
        end
    endtask

    // ------------------------------------------------------------------------
    // Reset sweep
    // ------------------------------------------------------------------------

    localparam KIND_CORE   = 0;
    localparam KIND_FABRIC = 1;
    localparam KIND_BOTH   = 2;

    localparam CUT_REGION  = 0;
    localparam CUT_INIT    = 1;
    localparam CUT_READ    = 2;

    reg        cut_error;
    reg [31:0] cut_data;
    reg [9:0]  old_region;
    reg [9:0]  new_region;
    integer    start_time;
    integer    reset_time;
    integer    done_time;
    integer    old_pulses;
    integer    attempts;
    integer    pass_before;
    integer    cut_errors;
    integer    late_errors;
    reg        core_hit;
    reg        fabric_hit;
    reg        overlapped;

    task reset_trial;
        input integer kind;
        input integer cut;
        input integer delay;
        begin
            trials     = trials + 1;
            core_hit   = kind == KIND_CORE || kind == KIND_BOTH;
            fabric_hit = kind == KIND_FABRIC || kind == KIND_BOTH;

            // Random start state
            old_region = $random(seed);
            new_region = ~old_region;
            write_ok(REGION_BASE, old_region);
            pulse_events({$random(seed)} % 4);
            old_pulses  = init_pulses;
            pass_before = event_total[0];
            repeat ({$random(seed)} % 3) settle;

            // Cut access with a reset at a swept point of it
            start_time = $time;
            fork
                begin
                    case (cut)
                        CUT_REGION: ahb_access(1'b1, REGION_BASE, new_region, WORD, cut_error, cut_data);
                        CUT_INIT:   ahb_access(1'b1, INIT_CMD, 32'h1, WORD, cut_error, cut_data);
                        default:    ahb_access(1'b0, PASS_COUNT, 32'h0, WORD, cut_error, cut_data);
                    endcase
                    done_time = $time - 100;
                end
                begin
                    #(delay);
                    reset_time = $time;
                    if (core_hit) begin
                        rst_n_raw = 1'b0;
                    end
                    if (fabric_hit) begin
                        hresetn_raw = 1'b0;
                    end
                    if (kind == KIND_BOTH) begin
                        #(FABRIC_RESET_PS);
                        hresetn_raw = 1'b1;
                        #(CORE_RESET_PS - FABRIC_RESET_PS);
                        rst_n_raw = 1'b1;
                    end else if (core_hit) begin
                        #(CORE_RESET_PS);
                        rst_n_raw = 1'b1;
                    end else begin
                        #(FABRIC_RESET_PS);
                        hresetn_raw = 1'b1;
                    end
                end
            join
            overlapped = reset_time <= done_time;
            if (cut_error) begin
                cut_errors = cut_errors + 1;
            end
            wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
            if (core_hit) begin
                for (e = 0; e < 6; e = e + 1) begin
                    event_total[e] = 0;
                end
            end

            // Access in the first cycle after the reset
            #100;
            attempts = 0;
            bus_error = 1'b1;
            while (bus_error && attempts < 8) begin
                attempts = attempts + 1;
                if (core_hit) begin
                    expect_equal(region_base, 10'b0, "region_base after core reset");
                    expect_equal(init_pulses > old_pulses && last_pulse_time > core_release_time, 1'b0,
                                 "initialization after core reset");
                end
                ahb_access(1'b1, REGION_BASE, 32'h155, WORD, bus_error, bus_data);
                if (bus_error) begin
                    late_errors = late_errors + 1;
                end
                if (!core_hit && bus_error) begin
                    errors = errors + 1;
                    $display("ERROR %0t first access after fabric reset got an error", $time);
                end
            end
            if (attempts > 5) begin
                errors = errors + 1;
                $display("ERROR %0t core registers unreachable for %0d accesses after reset", $time, attempts - 1);
            end
            repeat (10) @(posedge clk);
            settle;
            expect_equal(region_base, 10'h155, "region_base written after reset");

            // Effect of the cut access
            case (cut)
                CUT_REGION: begin
                    if (!overlapped) begin
                        expect_equal(cut_error, 1'b0, "response before reset");
                    end
                end
                CUT_INIT: begin
                    if (init_pulses > old_pulses + 1) begin
                        errors = errors + 1;
                        $display("ERROR %0t INIT_CMD performed %0d times", $time, init_pulses - old_pulses);
                    end
                    if (!overlapped) begin
                        expect_equal(init_pulses, old_pulses + 1, "INIT_CMD pulses before reset");
                    end
                end
                default: begin
                    expect_equal(init_pulses, old_pulses, "INIT pulses after a read");
                    if (!overlapped) begin
                        expect_equal(cut_error, 1'b0, "read response before reset");
                    end
                    if (!fabric_hit && !cut_error) begin
                        expect_equal(cut_data, pass_before, "read data");
                    end
                end
            endcase
            if (cut == CUT_REGION && !core_hit && !overlapped) begin
                expect_equal(u_csr.region_base, 10'h155, "region_base");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer kind;
    integer cut;
    integer delay;
    integer step;

    initial begin
        seed = 7;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        hclk_offset          = 137 + {$random(seed)} % 1800;
        errors               = 0;
        trials               = 0;
        cut_errors           = 0;
        late_errors          = 0;
        init_pulses          = 0;
        last_pulse_time      = 0;
        core_release_time    = 0;
        previous_error_first = 1'b0;
        fabric_reset_between = 1'b0;
        rst_n_raw            = 1'b0;
        hresetn_raw          = 1'b0;
        hsel                 = 1'b0;
        haddr                = 12'b0;
        htrans               = 2'b00;
        hwrite               = 1'b0;
        hsize                = WORD;
        hwdata               = 32'b0;
        test_mode            = 1'b0;
        scan_en              = 1'b0;
        init_busy            = 1'b0;
        init_done            = 1'b0;
        events               = 6'b0;
        for (e = 0; e < 6; e = e + 1) begin
            event_total[e] = 0;
        end

        #(CORE_RESET_PS + FABRIC_RESET_PS);
        rst_n_raw   = 1'b1;
        hresetn_raw = 1'b1;
        wait (core_rst_n === 1'b1 && fabric_rst_n === 1'b1);
        repeat (6) settle;

        register_walk;
        unlock_checks        = 0;
        unlock_leaks         = 0;
        test_clear_check;
        interlock_check;

        step = 173 + {$random(seed)} % 50;
        for (kind = 0; kind < 3; kind = kind + 1) begin
            for (cut = 0; cut < 3; cut = cut + 1) begin
                for (delay = 0; delay < 26000; delay = delay + step) begin
                    reset_trial(kind, cut, delay);
                end
            end
        end

        register_walk;

        if (errors == 0) begin
            $display("PASS csr_tb: %0d reset trials, %0d cut accesses answered ERROR, %0d errors after a core reset, %0d initialization pulses, %0d interlock openings with the clear applied",
                     trials, cut_errors, late_errors, init_pulses, unlock_checks);
        end else begin
            $display("FAIL csr_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
