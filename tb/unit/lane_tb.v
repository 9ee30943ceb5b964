// ----------------------------------------------------------------------------
// lane_tb.v   Hash lane testbench against a bit-serial reference
// ----------------------------------------------------------------------------

`timescale 1ps / 1ps

module lane_tb;

    localparam [63:0] REDUCTION = 64'h1B;
    localparam        JOBS      = 400;

    reg         clk;
    reg         rst_n;
    reg         test_clear;
    reg  [63:0] key;
    reg         in_valid;
    reg         in_first;
    reg         in_last;
    reg  [63:0] in_word;
    reg  [55:0] in_pad;
    reg  [55:0] in_mac;
    reg  [5:0]  in_tag;
    wire        out_valid;
    wire [55:0] out_mac;
    wire        out_match;
    wire [5:0]  out_tag;

    integer     seed;
    integer     cycle;
    integer     errors;
    integer     result_count;
    integer     match_count;

    reg  [63:0] model_accumulator;
    reg         expect_valid [0:15];
    reg  [55:0] expect_mac   [0:15];
    reg         expect_match [0:15];
    reg  [5:0]  expect_tag   [0:15];

    mee_lane u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_clear   (test_clear),
        .scan_enable  (1'b0),
        .key          (key),
        .in_valid     (in_valid),
        .in_first     (in_first),
        .in_last      (in_last),
        .in_word      (in_word),
        .in_pad       (in_pad),
        .in_mac       (in_mac),
        .in_tag       (in_tag),
        .out_valid    (out_valid),
        .out_mac      (out_mac),
        .out_match    (out_match),
        .out_tag      (out_tag)
    );

    // ------------------------------------------------------------------------
    // Reference multiply
    // ------------------------------------------------------------------------

    // Shift-and-add with a reduction after every shift, unlike the flat tree
    function [63:0] serial_multiply;
        input [63:0] a;
        input [63:0] b;
        reg   [63:0] shifted;
        integer      i;
        begin
            serial_multiply = 64'b0;
            shifted         = a;
            for (i = 0; i < 64; i = i + 1) begin
                if (b[i]) begin
                    serial_multiply = serial_multiply ^ shifted;
                end
                shifted = shifted[63] ? ((shifted << 1) ^ REDUCTION) : (shifted << 1);
            end
        end
    endfunction

    function [63:0] random64;
        input integer dummy;
        begin
            random64 = {$random(seed), $random(seed)};
        end
    endfunction

    // ------------------------------------------------------------------------
    // Clock and checker
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever begin
            #454 clk = 1'b1;
            #455 clk = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(negedge clk) begin
        if (out_valid !== expect_valid[cycle % 16]) begin
            errors = errors + 1;
            $display("ERROR cycle %0d out_valid %b, expected %b", cycle, out_valid, expect_valid[cycle % 16]);
        end else if (out_valid) begin
            result_count = result_count + 1;
            if (out_match) begin
                match_count = match_count + 1;
            end
            if (out_mac !== expect_mac[cycle % 16] || out_match !== expect_match[cycle % 16] || out_tag !== expect_tag[cycle % 16]) begin
                errors = errors + 1;
                $display("ERROR cycle %0d out mac %h match %b tag %0d, expected %h %b %0d", cycle, out_mac, out_match, out_tag,
                         expect_mac[cycle % 16], expect_match[cycle % 16], expect_tag[cycle % 16]);
            end
        end
        expect_valid[cycle % 16] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // Drive one cycle and update the model. The word is taken at the end of
    // this cycle, so a result is due two cycles later.
    task drive;
        input        valid;
        input        first;
        input        last;
        input [63:0] word;
        input        good_mac;
        reg   [63:0] hash;
        reg   [55:0] pad;
        reg   [55:0] mac;
        reg   [5:0]  tag;
        begin
            pad  = random64(0);
            tag  = $random(seed);
            hash = serial_multiply((first ? 64'b0 : model_accumulator) ^ word, key);
            mac  = good_mac ? (hash[55:0] ^ pad) : random64(0);
            if (!good_mac && ($random(seed) & 1)) begin
                mac = (hash[55:0] ^ pad) ^ (56'b1 << ({$random(seed)} % 56));
            end

            in_valid = valid;
            in_first = first;
            in_last  = last;
            in_word  = word;
            in_pad   = pad;
            in_mac   = mac;
            in_tag   = tag;

            if (valid) begin
                model_accumulator = hash;
                if (last) begin
                    expect_valid[(cycle + 2) % 16] = 1'b1;
                    expect_mac[(cycle + 2) % 16]   = hash[55:0] ^ pad;
                    expect_match[(cycle + 2) % 16] = good_mac;
                    expect_tag[(cycle + 2) % 16]   = tag;
                end
            end

            @(posedge clk);
            #10;
        end
    endtask

    task idle;
        begin
            drive(1'b0, $random(seed), $random(seed), random64(0), 1'b0);
        end
    endtask

    // Clear in this cycle: results due in the next two cycles are cancelled,
    // and the key copy needs two cycles to follow the key again.
    task clear_cycle;
        input use_reset;
        begin
            if (use_reset) begin
                rst_n = 1'b0;
            end else begin
                test_clear = 1'b1;
            end
            drive(1'b1, $random(seed), 1'b1, random64(0), 1'b1);
            rst_n      = 1'b1;
            test_clear = 1'b0;
            expect_valid[cycle % 16]       = 1'b0;
            expect_valid[(cycle + 1) % 16] = 1'b0;
            model_accumulator              = 64'b0;
            drive(1'b0, 1'b0, 1'b0, 64'b0, 1'b0);
            if (out_mac !== 56'b0 || out_match !== 1'b0 || out_tag !== 6'b0) begin
                errors = errors + 1;
                $display("ERROR cycle %0d outputs not cleared", cycle);
            end
            idle;
        end
    endtask

    integer job;
    integer words;
    integer w;
    reg     good;
    reg     skip_first;

    initial begin
        seed       = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        cycle      = 0;
        errors     = 0;
        result_count = 0;
        match_count  = 0;
        rst_n      = 1'b0;
        test_clear = 1'b0;
        key        = random64(0);
        in_valid   = 1'b0;
        for (w = 0; w < 16; w = w + 1) begin
            expect_valid[w] = 1'b0;
        end
        model_accumulator = 64'b0;

        // Reference self-check
        if (serial_multiply(64'h2, 64'h8000_0000_0000_0000) !== REDUCTION
            || serial_multiply(64'h1234_5678_9ABC_DEF0, 64'h1) !== 64'h1234_5678_9ABC_DEF0) begin
            errors = errors + 1;
            $display("ERROR reference multiply");
        end

        repeat (3) @(posedge clk);
        #10;
        rst_n = 1'b1;
        idle;
        idle;

        // Directed words: zero, one and the top bit
        drive(1'b1, 1'b1, 1'b1, 64'h0, 1'b1);
        drive(1'b1, 1'b1, 1'b1, 64'h1, 1'b1);
        drive(1'b1, 1'b1, 1'b1, 64'h8000_0000_0000_0000, 1'b1);
        drive(1'b1, 1'b1, 1'b1, 64'hFFFF_FFFF_FFFF_FFFF, 1'b0);

        // Random jobs
        for (job = 0; job < JOBS; job = job + 1) begin
            if ($random(seed) % 50 == 0) begin
                key = random64(0);
                idle;
                idle;
            end

            words      = ($random(seed) & 3) == 0 ? 1 + ({$random(seed)} % 8) : 8;
            good       = $random(seed) & 1;
            skip_first = ($random(seed) % 20) == 0;

            for (w = 0; w < words; w = w + 1) begin
                while (($random(seed) % 6) == 0) begin
                    idle;
                end
                if (($random(seed) % 60) == 0) begin
                    clear_cycle($random(seed) & 1);
                end
                drive(1'b1, w == 0 && !skip_first, w == words - 1, random64(0), good);
            end

            if ($random(seed) & 1) begin
                idle;
            end
        end

        repeat (4) idle;

        if (result_count < JOBS / 2 || match_count == 0 || match_count == result_count) begin
            errors = errors + 1;
            $display("ERROR too few results checked: %0d results, %0d matches", result_count, match_count);
        end

        if (errors == 0) begin
            $display("PASS lane_tb: %0d results, %0d matches, %0d cycles", result_count, match_count, cycle);
        end else begin
            $display("FAIL lane_tb: %0d errors", errors);
        end
        $finish;
    end

endmodule
