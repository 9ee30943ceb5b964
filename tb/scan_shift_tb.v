// ============================================================================
// scan_shift_tb.v : chain flush, key clear, key leak and port gates
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

    `include "scan_chains.vh"

    localparam real CLK_HALF     = 0.4545;
    localparam real HCLK_HALF    = 1.0;
    localparam real SHIFT_HALF   = 5.0;
    localparam      CORE_RESET   = 8;
    localparam      FABRIC_RESET = 2;
    // The scan interlock opens at the latest seven clk and five hclk cycles
    // after test_mode rises (16.4 ns at the rated clocks): 20 clk cycles.
    localparam      CLEAR_WAIT   = 20;
    localparam      LEAK_WINDOW  = 40;
    localparam      STREAM       = LEAK_WINDOW + MAX_LENGTH;
    localparam      PATTERN      = 64;
    localparam      FLUSH        = MAX_LENGTH + PATTERN;
    localparam      AHB_TIMEOUT  = 200;
    localparam      PORT_COUNT   = 8;

    localparam [11:0] STATUS = 12'h008;
    localparam [11:0] KEY_LO = 12'h010;
    localparam [11:0] KEY_HI = 12'h014;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // In shift one tester clock drives both clock ports, as the lockup
    // latches between the domains expect. The functional clocks start
    // together, low, each time they are switched on, so that a sequence
    // started after the switch sees the same clock phases each time.
    reg functional_clocks = 1'b1;
    reg shift_mode        = 1'b0;
    reg core_clock        = 1'b0;
    reg fabric_clock      = 1'b0;
    reg shift_clock       = 1'b0;

    always begin
        wait (functional_clocks === 1'b1);
        while (functional_clocks === 1'b1)
            #(CLK_HALF) core_clock = functional_clocks ? ~core_clock : 1'b0;
        core_clock = 1'b0;
    end

    always begin
        wait (functional_clocks === 1'b1);
        while (functional_clocks === 1'b1)
            #(HCLK_HALF) fabric_clock = functional_clocks ? ~fabric_clock : 1'b0;
        fabric_clock = 1'b0;
    end

    always #(SHIFT_HALF) shift_clock  = shift_mode        ? ~shift_clock  : 1'b0;

    wire clk  = shift_mode ? shift_clock : core_clock;
    wire hclk = shift_mode ? shift_clock : fabric_clock;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg          rst_n      = 1'b1;
    reg          hresetn    = 1'b1;
    reg          scan_en    = 1'b0;
    reg          test_mode  = 1'b0;
    reg  [15:0]  scan_in    = 16'd0;
    wire [15:0]  scan_out;

    reg          ahb_hsel   = 1'b0;
    reg  [11:0]  ahb_haddr  = 12'd0;
    reg  [1:0]   ahb_htrans = 2'd0;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize  = 3'd0;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    wire         sch_req_ready;
    wire         sch_rsp_valid;
    wire         aes_preq_valid;
    wire         aes_pad_ready;
    wire         aes_ct_ready;
    wire         md_cmd_valid;
    wire         md_wd_valid;
    wire         md_rd_ready;

    skikda_mee dut (
        .clk             (clk),
        .hclk            (hclk),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .sch_req_valid   (1'b0),
        .sch_req_ready   (sch_req_ready),
        .sch_req_addr    (40'd0),
        .sch_req_op      (1'b0),
        .sch_req_id      (8'd0),
        .sch_rsp_valid   (sch_rsp_valid),
        .sch_rsp_ready   (1'b0),
        .sch_rsp_id      (),
        .sch_rsp_pass    (),
        .aes_preq_valid  (aes_preq_valid),
        .aes_preq_ready  (1'b0),
        .aes_preq_data   (),
        .aes_preq_kind   (),
        .aes_preq_tag    (),
        .aes_pad_valid   (1'b0),
        .aes_pad_ready   (aes_pad_ready),
        .aes_pad_data    (56'd0),
        .aes_pad_tag     (6'd0),
        .aes_ct_valid    (1'b0),
        .aes_ct_ready    (aes_ct_ready),
        .aes_ct_data     (256'd0),
        .aes_ct_tag      (6'd0),
        .aes_ct_last     (1'b0),
        .md_cmd_valid    (md_cmd_valid),
        .md_cmd_ready    (1'b0),
        .md_cmd_write    (),
        .md_cmd_addr     (),
        .md_cmd_tag      (),
        .md_wd_valid     (md_wd_valid),
        .md_wd_ready     (1'b0),
        .md_wd_data      (),
        .md_wd_strb      (),
        .md_wd_last      (),
        .md_rd_valid     (1'b0),
        .md_rd_ready     (md_rd_ready),
        .md_rd_data      (256'd0),
        .md_rd_tag       (6'd0),
        .md_rd_last      (1'b0),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (ahb_hsize),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp)
    );

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------

    reg     applied   [0:CHAIN_COUNT-1][1:FLUSH];
    reg     reference [0:CHAIN_COUNT-1][0:MAX_LENGTH-1];
    reg     image     [0:CHAIN_COUNT-1][0:MAX_LENGTH-1];
    reg     [31:0] lfsr [0:CHAIN_COUNT-1];
    integer chain_errors [0:CHAIN_COUNT-1];
    integer errors = 0;
    reg     [8*96:1] line;
    integer chain;
    integer cycle;
    integer number;
    reg     [8*11:1] phase;
    reg     [8*14:1] port_name [0:PORT_COUNT-1];
    integer port_errors [0:PORT_COUNT-1];
    integer port_edges    = 0;
    integer port_failures = 0;

    task fail;
        input [8*96:1] message;
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("SCAN FAIL: %0s", message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Port gates
    // ------------------------------------------------------------------------

    task check_port;
        input integer  port;
        input [8*14:1] name;
        input          value;
        input          held;
        begin
            port_name[port] = name;
            if (value !== held) begin
                port_failures     = port_failures + 1;
                port_errors[port] = port_errors[port] + 1;
                if (port_failures == 1) begin
                    $sformat(line, "%0s went %b at edge %0d of the %0s shift", name, value, cycle + 1, phase);
                    fail(line);
                end
            end
        end
    endtask

    // Held values in test mode
    task check_ports;
        begin
            port_edges = port_edges + 1;
            check_port(0, "sch_req_ready",  sch_req_ready,  1'b0);
            check_port(1, "sch_rsp_valid",  sch_rsp_valid,  1'b0);
            check_port(2, "aes_preq_valid", aes_preq_valid, 1'b0);
            check_port(3, "md_cmd_valid",   md_cmd_valid,   1'b0);
            check_port(4, "md_wd_valid",    md_wd_valid,    1'b0);
            check_port(5, "aes_pad_ready",  aes_pad_ready,  1'b1);
            check_port(6, "aes_ct_ready",   aes_ct_ready,   1'b1);
            check_port(7, "md_rd_ready",    md_rd_ready,    1'b1);
        end
    endtask

    task report_ports;
        begin
            for (number = 0; number < PORT_COUNT; number = number + 1) begin
                if (port_errors[number] != 0) begin
                    $sformat(line, "%0s off its test-mode value on %0d of %0d shift edges",
                             port_name[number], port_errors[number], port_edges);
                    fail(line);
                end
            end
            $display("ports     %0d gated outputs on %0d shift edges, %0d failures", PORT_COUNT,
                     port_edges, port_failures);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------

    task apply_resets;
        begin
            @(negedge core_clock);
            rst_n   = 1'b0;
            hresetn = 1'b0;
            fork
                begin
                    repeat (CORE_RESET) @(posedge core_clock);
                    @(negedge core_clock);
                    rst_n = 1'b1;
                end
                begin
                    repeat (FABRIC_RESET) @(posedge fabric_clock);
                    @(negedge fabric_clock);
                    hresetn = 1'b1;
                end
            join
            repeat (8) @(posedge core_clock);
        end
    endtask

    // Test mode is held for its clear cycles before the tester clock starts.
    task enter_shift;
        begin
            @(negedge core_clock);
            test_mode = 1'b1;
            repeat (CLEAR_WAIT) @(posedge core_clock);
            @(negedge core_clock);
            functional_clocks = 1'b0;
            #(4 * HCLK_HALF);
            shift_mode = 1'b1;
            scan_en    = 1'b1;
        end
    endtask

    task leave_shift;
        begin
            @(negedge shift_clock);
            scan_en    = 1'b0;
            shift_mode = 1'b0;
            #(4 * SHIFT_HALF);
            test_mode         = 1'b0;
            functional_clocks = 1'b1;
        end
    endtask

    // Sample m is taken after shift edge m, so a chain of length L shows its
    // own flops in samples 0 to L-1 and the bit applied before edge t in
    // sample t+L-1, inverted when the path inverts an odd number of times.
    task shift;
        input integer cycles;
        input         flush;
        integer expected;
        begin
            phase = flush ? "flush" : "key readout";
            for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
                for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
                    if (cycle < chain_length[chain]) begin
                        if (flush)
                            reference[chain][cycle] = scan_out[chain];
                        else
                            image[chain][cycle] = scan_out[chain];
                    end
                    else if (flush) begin
                        expected = applied[chain][cycle - chain_length[chain] + 1] ^ chain_parity[chain];
                        if (scan_out[chain] !== expected[0])
                            chain_errors[chain] = chain_errors[chain] + 1;
                    end
                    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                    scan_in[chain] = lfsr[chain][0];
                    if (cycle < FLUSH)
                        applied[chain][cycle + 1] = lfsr[chain][0];
                end
                @(posedge shift_clock);
                @(negedge shift_clock);
                check_ports;
            end
        end
    endtask

    task ahb_transfer;
        input         write;
        input  [11:0] address;
        input  [31:0] write_data;
        output [31:0] read_data;
        output        error;
        integer       waited;
        begin
            waited = 0;
            @(negedge fabric_clock);
            while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
                @(negedge fabric_clock);
                waited = waited + 1;
            end
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_hwrite = write;
            ahb_hsize  = 3'b010;
            ahb_haddr  = address;

            @(negedge fabric_clock);
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwrite = 1'b0;
            ahb_hwdata = write_data;
            while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
                @(negedge fabric_clock);
                waited = waited + 1;
            end
            read_data = ahb_hrdata;
            error     = (ahb_hresp !== 1'b0) || (waited >= AHB_TIMEOUT);
        end
    endtask

    // ------------------------------------------------------------------------
    // Key leak runs
    // ------------------------------------------------------------------------

    // A leak run loads a key, leaves a KEY_HI write of the same value either
    // cut by a fabric reset or in flight, raises scan_en and then test_mode
    // with the functional clocks running, so that the chains shift from the
    // moment the scan interlock opens, and records scan_out for LEAK_WINDOW
    // clk cycles and then for MAX_LENGTH tester cycles. Every scan flop
    // starts from a shift of zeros, so two runs differ only in the key value.
    // With the clear applied everywhere before the interlock opens, the
    // streams of a key of all ones and of all zeros are equal.
    reg     [15:0] stream [0:1][0:STREAM-1];
    reg     [31:0] leak_status;
    reg            leak_error;
    integer        step;
    integer        leak_differ;
    integer        leak_first;

    task zero_chains;
        begin
            apply_resets;
            enter_shift;
            scan_in = 16'd0;
            for (step = 0; step < MAX_LENGTH; step = step + 1) begin
                @(posedge shift_clock);
                @(negedge shift_clock);
            end
            leave_shift;
        end
    endtask

    task record_window;
        input integer run;
        begin
            @(negedge core_clock);
            test_mode = 1'b1;
            for (step = 0; step < LEAK_WINDOW; step = step + 1) begin
                @(negedge core_clock);
                stream[run][step] = scan_out;
            end
        end
    endtask

    task leak_run;
        input integer run;
        input [31:0]  value;
        input         in_flight;
        begin
            zero_chains;
            apply_resets;
            ahb_transfer(1'b1, KEY_LO, value, leak_status, leak_error);
            ahb_transfer(1'b1, KEY_HI, value, leak_status, leak_error);
            if (!in_flight) begin
                // The write is in its request state two hclk edges after its
                // address phase; the fabric reset lasts three hclk cycles.
                fork
                    ahb_transfer(1'b1, KEY_HI, value, leak_status, leak_error);
                    begin
                        wait (ahb_hsel === 1'b1);
                        repeat (3) @(negedge fabric_clock);
                        hresetn = 1'b0;
                        repeat (3) @(negedge fabric_clock);
                        hresetn = 1'b1;
                    end
                join
                repeat (8) @(negedge fabric_clock);
                @(negedge core_clock);
                scan_en = 1'b1;
                #14;
                record_window(run);
            end else begin
                @(negedge core_clock);
                scan_en = 1'b1;
                fork
                    ahb_transfer(1'b1, KEY_HI, value, leak_status, leak_error);
                    begin
                        wait (ahb_hsel === 1'b1);
                        repeat (2) @(negedge fabric_clock);
                        record_window(run);
                    end
                join
            end
            functional_clocks = 1'b0;
            #(4 * HCLK_HALF);
            shift_mode = 1'b1;
            for (step = 0; step < MAX_LENGTH; step = step + 1) begin
                @(posedge shift_clock);
                @(negedge shift_clock);
                stream[run][LEAK_WINDOW + step] = scan_out;
            end
            leave_shift;
        end
    endtask

    task leak_pair;
        input         in_flight;
        input [8*24:1] name;
        begin
            // A shift of zeros ahead of the pair gives both runs the same
            // history, macro contents included, up to their key values.
            zero_chains;
            leak_run(0, 32'hFFFF_FFFF, in_flight);
            leak_run(1, 32'h0000_0000, in_flight);
            leak_differ = 0;
            leak_first  = -1;
            for (step = 0; step < STREAM; step = step + 1) begin
                if (stream[0][step] !== stream[1][step]) begin
                    leak_differ = leak_differ + 1;
                    if (leak_first < 0)
                        leak_first = step;
                    if (leak_differ <= 12)
                        $display("leak      sample %0d: scan_out %h with a key of ones, %h with zeros", step,
                                 stream[0][step], stream[1][step]);
                end
            end
            if (leak_differ != 0) begin
                $sformat(line, "key bits reach scan_out with a KEY_HI write %0s (%0d of %0d samples differ, first %0d)",
                         name, leak_differ, STREAM, leak_first);
                fail(line);
            end
            $display("leak      KEY_HI write %0s: %0d of %0d scan_out samples depend on the key", name,
                     leak_differ, STREAM);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test
    // ------------------------------------------------------------------------

    reg [31:0] status;
    reg        error_write_low;
    reg        error_write_high;
    reg        error_read;
    integer    key_unknown;
    integer    key_differ;

    initial begin
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            lfsr[chain]         = 32'h1357_9BDF ^ (chain * 32'h0101_0101 + 1);
            chain_errors[chain] = 0;
        end
        for (number = 0; number < PORT_COUNT; number = number + 1)
            port_errors[number] = 0;

        // Flush every chain, keeping the cleared state as the reference
        apply_resets;
        enter_shift;
        shift(FLUSH, 1'b1);
        leave_shift;
        for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin
            if (chain_errors[chain] == 0)
                $display("chain %2d  length %5d  parity %0d  flushed, %0d pattern bits matched", chain,
                         chain_length[chain], chain_parity[chain], FLUSH - chain_length[chain]);
            else begin
                $sformat(line, "chain %0d length %0d: %0d of %0d pattern bits wrong", chain,
                         chain_length[chain], chain_errors[chain], FLUSH - chain_length[chain]);
                fail(line);
            end
        end

        if (!$test$plusargs("flush_only")) begin

            // Load a key of all ones over the register bus
            apply_resets;
            ahb_transfer(1'b1, KEY_LO, 32'hFFFF_FFFF, status, error_write_low);
            ahb_transfer(1'b1, KEY_HI, 32'hFFFF_FFFF, status, error_write_high);
            ahb_transfer(1'b0, STATUS, 32'd0, status, error_read);
            if (error_write_low || error_write_high || error_read)
                fail("register access to the key or STATUS failed");
            else if (status[0] !== 1'b1)
                fail("STATUS does not show the key loaded, so the clear cannot be judged");
            else
                $display("key       loaded, STATUS %h", status);

            // The key flops must read out as they do after reset
            enter_shift;
            shift(MAX_LENGTH, 1'b0);
            leave_shift;
            key_unknown = 0;
            key_differ  = 0;
            for (number = 0; number < KEY_COUNT; number = number + 1) begin
                chain = key_chain[number];
                cycle = key_index[number];
                if (reference[chain][cycle] === 1'bx || image[chain][cycle] === 1'bx)
                    key_unknown = key_unknown + 1;
                else if (reference[chain][cycle] !== image[chain][cycle])
                    key_differ = key_differ + 1;
            end
            if (key_unknown != 0)
                fail("key flops read out unknown");
            if (key_differ != 0)
                fail("key flops keep key bits after test_mode");
            $display("key       %0d flops (%0d of the held AHB write data), %0d unknown, %0d not cleared after %0d cycles of test_mode",
                     KEY_COUNT, FABRIC_KEY_COUNT, key_unknown, key_differ, CLEAR_WAIT);

            // Shifting from the moment the interlock opens must carry no key
            // bit out, neither of a write cut by a fabric reset nor of one in
            // flight when test_mode rises.
            leak_pair(1'b0, "cut by a fabric reset");
            leak_pair(1'b1, "in flight");
        end

        report_ports;
        if (errors == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL: %0d errors", errors);
        $finish;
    end

endmodule
