// ----------------------------------------------------------------------------
// top_smoke_tb.v   Top-level smoke test of the integrated engine
// ----------------------------------------------------------------------------

module top_smoke_tb;

    parameter  HASH_LANES   = 4;
    localparam CLK_HALF     = 5;
    localparam HCLK_HALF    = 11;
    localparam PAD_LATENCY  = 6;
    localparam CT_LATENCY   = 8;
    localparam MD_LATENCY   = 20;
    localparam MD_SLOW      = 70;
    localparam [9:0]  REGION = 10'h001;
    localparam [11:0] MDBASE = 12'h800;
    localparam [63:0] KEY    = 64'h0123_4567_89AB_CDEF;
    localparam [63:0] AESKEY = 64'h5DEE_CE66_D1CE_4E5B;

    // ------------------------------------------------------------------------
    // Clocks and design
    // ------------------------------------------------------------------------

    reg clk     = 1'b0;
    reg hclk    = 1'b0;
    reg rst_n   = 1'b0;
    reg hresetn = 1'b0;

    always #CLK_HALF  clk  = ~clk;
    always #HCLK_HALF hclk = ~hclk;

    reg          sch_req_valid = 1'b0;
    wire         sch_req_ready;
    reg  [39:0]  sch_req_addr  = 40'd0;
    reg          sch_req_op    = 1'b0;
    reg  [7:0]   sch_req_id    = 8'd0;
    wire         sch_rsp_valid;
    wire [7:0]   sch_rsp_id;
    wire         sch_rsp_pass;

    wire         aes_preq_valid;
    wire [109:0] aes_preq_data;
    wire [1:0]   aes_preq_kind;
    wire [5:0]   aes_preq_tag;
    reg          aes_pad_valid = 1'b0;
    wire         aes_pad_ready;
    reg  [55:0]  aes_pad_data  = 56'd0;
    reg  [5:0]   aes_pad_tag   = 6'd0;
    reg          aes_ct_valid  = 1'b0;
    wire         aes_ct_ready;
    reg  [255:0] aes_ct_data   = 256'd0;
    reg  [5:0]   aes_ct_tag    = 6'd0;
    reg          aes_ct_last   = 1'b0;

    wire         md_cmd_valid;
    wire         md_cmd_write;
    wire [39:0]  md_cmd_addr;
    wire [5:0]   md_cmd_tag;
    wire         md_wd_valid;
    wire [255:0] md_wd_data;
    wire [31:0]  md_wd_strb;
    wire         md_wd_last;
    reg          md_rd_valid   = 1'b0;
    wire         md_rd_ready;
    reg  [255:0] md_rd_data    = 256'd0;
    reg  [5:0]   md_rd_tag     = 6'd0;
    reg          md_rd_last    = 1'b0;

    reg          ahb_hsel      = 1'b0;
    reg  [11:0]  ahb_haddr     = 12'd0;
    reg  [1:0]   ahb_htrans    = 2'd0;
    reg          ahb_hwrite    = 1'b0;
    reg  [31:0]  ahb_hwdata    = 32'd0;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [15:0]  scan_out;

    skikda_mee #(
        .HASH_LANES (HASH_LANES)
    ) dut (
        .clk             (clk),
        .hclk            (hclk),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .sch_req_valid   (sch_req_valid),
        .sch_req_ready   (sch_req_ready),
        .sch_req_addr    (sch_req_addr),
        .sch_req_op      (sch_req_op),
        .sch_req_id      (sch_req_id),
        .sch_rsp_valid   (sch_rsp_valid),
        .sch_rsp_ready   (1'b1),
        .sch_rsp_id      (sch_rsp_id),
        .sch_rsp_pass    (sch_rsp_pass),
        .aes_preq_valid  (aes_preq_valid),
        .aes_preq_ready  (1'b1),
        .aes_preq_data   (aes_preq_data),
        .aes_preq_kind   (aes_preq_kind),
        .aes_preq_tag    (aes_preq_tag),
        .aes_pad_valid   (aes_pad_valid),
        .aes_pad_ready   (aes_pad_ready),
        .aes_pad_data    (aes_pad_data),
        .aes_pad_tag     (aes_pad_tag),
        .aes_ct_valid    (aes_ct_valid),
        .aes_ct_ready    (aes_ct_ready),
        .aes_ct_data     (aes_ct_data),
        .aes_ct_tag      (aes_ct_tag),
        .aes_ct_last     (aes_ct_last),
        .md_cmd_valid    (md_cmd_valid),
        .md_cmd_ready    (1'b1),
        .md_cmd_write    (md_cmd_write),
        .md_cmd_addr     (md_cmd_addr),
        .md_cmd_tag      (md_cmd_tag),
        .md_wd_valid     (md_wd_valid),
        .md_wd_ready     (1'b1),
        .md_wd_data      (md_wd_data),
        .md_wd_strb      (md_wd_strb),
        .md_wd_last      (md_wd_last),
        .md_rd_valid     (md_rd_valid),
        .md_rd_ready     (md_rd_ready),
        .md_rd_data      (md_rd_data),
        .md_rd_tag       (md_rd_tag),
        .md_rd_last      (md_rd_last),
        .ahb_hsel        (ahb_hsel),
        .ahb_haddr       (ahb_haddr),
        .ahb_htrans      (ahb_htrans),
        .ahb_hwrite      (ahb_hwrite),
        .ahb_hsize       (3'b010),
        .ahb_hwdata      (ahb_hwdata),
        .ahb_hready      (ahb_hreadyout),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp)
    );

    integer cycle  = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ------------------------------------------------------------------------
    // AES pipeline stand-in
    // ------------------------------------------------------------------------

    function [63:0] mix;
        input [63:0] value;
        reg   [63:0] h;
        begin
            h   = value ^ AESKEY;
            h   = h ^ (h >> 31);
            h   = h * 64'h9E37_79B9_7F4A_7C15;
            h   = h ^ (h >> 29);
            h   = h * 64'hBF58_476D_1CE4_E5B9;
            mix = h ^ (h >> 32);
        end
    endfunction

    function [55:0] pad_of;
        input [109:0] request;
        begin
            pad_of = mix(mix(request[63:0]) ^ {18'd0, request[109:64]}) & 56'hFF_FFFF_FFFF_FFFF;
        end
    endfunction

    function [511:0] cipher_of;
        input [109:0] request;
        integer       word;
        begin
            for (word = 0; word < 8; word = word + 1) begin
                cipher_of[64*word +: 64] = mix(request[63:0] ^ {request[109:70], 24'd0} ^ word);
            end
        end
    endfunction

    // Ciphertext kept per data line of the test region
    reg [511:0] line_cipher [0:1023];

    reg [109:0] pad_fifo_request [0:255];
    reg [5:0]   pad_fifo_tag     [0:255];
    integer     pad_fifo_time    [0:255];
    reg [1:0]   pad_fifo_kind    [0:255];
    reg [511:0] pad_fifo_cipher  [0:255];
    integer     pad_put = 0;
    integer     pad_get = 0;
    integer     ct_get  = 0;
    integer     ct_beat = 0;
    integer     i;

    initial begin
        for (i = 0; i < 1024; i = i + 1) begin
            line_cipher[i] = {8{64'hA5A5_0000_0000_0000 | i}};
        end
    end

    always @(posedge clk) begin
        if (aes_preq_valid) begin
            pad_fifo_request[pad_put % 256] <= aes_preq_data;
            pad_fifo_tag[pad_put % 256]     <= aes_preq_tag;
            pad_fifo_kind[pad_put % 256]    <= aes_preq_kind;
            pad_fifo_time[pad_put % 256]    <= cycle;
            pad_put                         <= pad_put + 1;
            // A read sees the line as it stands when its pad is asked for, a
            // write or a re-encryption replaces it
            if (aes_preq_kind[1]) begin
                line_cipher[aes_preq_data[79:70]] <= cipher_of(aes_preq_data);
                pad_fifo_cipher[pad_put % 256]    <= cipher_of(aes_preq_data);
            end else begin
                pad_fifo_cipher[pad_put % 256]    <= line_cipher[aes_preq_data[79:70]];
            end
        end
    end

    // Pads in request order
    always @(posedge clk) begin
        if (aes_pad_valid && aes_pad_ready) begin
            pad_get = pad_get + 1;
        end
        if ((pad_get < pad_put) && (cycle - pad_fifo_time[pad_get % 256] >= PAD_LATENCY - 1)) begin
            aes_pad_valid <= 1'b1;
            aes_pad_tag   <= pad_fifo_tag[pad_get % 256];
            aes_pad_data  <= pad_of(pad_fifo_request[pad_get % 256]);
        end else begin
            aes_pad_valid <= 1'b0;
        end
    end

    // Two ciphertext beats for every data-line request
    reg [511:0] beat_line;

    always @(posedge clk) begin
        if (aes_ct_valid && aes_ct_ready) begin
            if (ct_beat == 1) begin
                ct_beat = 0;
                ct_get  = ct_get + 1;
            end else begin
                ct_beat = 1;
            end
        end
        while ((ct_get < pad_put) && (pad_fifo_kind[ct_get % 256] == 2'd0)) begin
            ct_get = ct_get + 1;
        end
        if ((ct_get < pad_put) && (cycle - pad_fifo_time[ct_get % 256] >= CT_LATENCY - 1)) begin
            beat_line    = pad_fifo_cipher[ct_get % 256];
            aes_ct_valid <= 1'b1;
            aes_ct_tag   <= pad_fifo_tag[ct_get % 256];
            aes_ct_data  <= (ct_beat == 1) ? beat_line[511:256] : beat_line[255:0];
            aes_ct_last  <= (ct_beat == 1);
        end else begin
            aes_ct_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // DRAM controller stand-in
    // ------------------------------------------------------------------------

    reg [511:0] meta [0:2047];
    integer     md_latency = MD_LATENCY;

    function integer meta_slot;
        input [39:0] address;
        reg   [27:0] offset;
        begin
            offset = address[27:0];
            if (address[39:28] != MDBASE) begin
                meta_slot = -1;
            end else if (offset < 28'h800_0000) begin
                meta_slot = (offset < 1024) ? offset : -1;
            end else if (offset < 28'h900_0000) begin
                meta_slot = ((offset - 28'h800_0000) < 256) ? 1024 + (offset - 28'h800_0000) : -1;
            end else if (offset < 28'h904_0000) begin
                meta_slot = ((offset - 28'h900_0000) < 256) ? 1280 + (offset - 28'h900_0000) : -1;
            end else begin
                meta_slot = ((offset - 28'h904_0000) < 256) ? 1536 + (offset - 28'h904_0000) : -1;
            end
        end
    endfunction

    initial begin
        for (i = 0; i < 2048; i = i + 1) begin
            meta[i] = 512'd0;
        end
    end

    reg [39:0]  cmd_addr_q  [0:255];
    reg         cmd_write_q [0:255];
    reg [5:0]   cmd_tag_q   [0:255];
    integer     cmd_time_q  [0:255];
    integer     cmd_put = 0;
    integer     cmd_get = 0;
    reg [255:0] wd_low;
    reg [31:0]  wd_low_strb;
    reg         wd_have_low = 1'b0;
    reg [511:0] wd_line [0:255];
    reg [63:0]  wd_strb [0:255];
    integer     wd_put = 0;
    integer     wd_get = 0;
    integer     rd_beat = 0;
    integer     slot;
    integer     byte_index;
    reg [511:0] rd_line;

    always @(posedge clk) begin
        if (md_cmd_valid) begin
            cmd_addr_q[cmd_put % 256]  <= md_cmd_addr;
            cmd_write_q[cmd_put % 256] <= md_cmd_write;
            cmd_tag_q[cmd_put % 256]   <= md_cmd_tag;
            cmd_time_q[cmd_put % 256]  <= cycle;
            cmd_put                    <= cmd_put + 1;
        end
        if (md_wd_valid) begin
            if (!md_wd_last) begin
                wd_low      <= md_wd_data;
                wd_low_strb <= md_wd_strb;
            end else begin
                wd_line[wd_put % 256] <= {md_wd_data, wd_low};
                wd_strb[wd_put % 256] <= {md_wd_strb, wd_low_strb};
                wd_put                <= wd_put + 1;
            end
        end
    end

    // Commands complete in order, so a read stays behind an earlier write
    always @(posedge clk) begin
        md_rd_valid <= 1'b0;
        if (cmd_get < cmd_put) begin
            if (cmd_write_q[cmd_get % 256]) begin
                if (wd_get < wd_put) begin
                    slot = meta_slot(cmd_addr_q[cmd_get % 256]);
                    if (slot < 0) begin
                        $display("SMOKE FAIL write outside the modelled metadata %h", cmd_addr_q[cmd_get % 256]);
                        errors = errors + 1;
                    end else begin
                        for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin
                            if (wd_strb[wd_get % 256][byte_index]) begin
                                meta[slot][8*byte_index +: 8] = wd_line[wd_get % 256][8*byte_index +: 8];
                            end
                        end
                    end
                    wd_get  = wd_get + 1;
                    cmd_get = cmd_get + 1;
                end
            end else if (cycle - cmd_time_q[cmd_get % 256] >= md_latency - 1) begin
                slot = meta_slot(cmd_addr_q[cmd_get % 256]);
                rd_line = (slot < 0) ? 512'd0 : meta[slot];
                if (slot < 0) begin
                    $display("SMOKE FAIL read outside the modelled metadata %h", cmd_addr_q[cmd_get % 256]);
                    errors = errors + 1;
                end
                md_rd_valid <= 1'b1;
                md_rd_tag   <= cmd_tag_q[cmd_get % 256];
                md_rd_data  <= (rd_beat == 1) ? rd_line[511:256] : rd_line[255:0];
                md_rd_last  <= (rd_beat == 1);
                if (rd_beat == 1) begin
                    rd_beat = 0;
                    cmd_get = cmd_get + 1;
                end else begin
                    rd_beat = 1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // AHB-Lite master
    // ------------------------------------------------------------------------

    reg [31:0] read_value;

    task ahb_access;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        begin
            @(posedge hclk);
            #1;
            ahb_hsel   = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr  = address;
            ahb_hwrite = write;
            @(posedge hclk);
            while (!ahb_hreadyout) @(posedge hclk);
            #1;
            ahb_hsel   = 1'b0;
            ahb_htrans = 2'b00;
            ahb_hwdata = data;
            @(posedge hclk);
            while (!ahb_hreadyout) @(posedge hclk);
            read_value = ahb_hrdata;
            if (ahb_hresp) begin
                $display("SMOKE FAIL AHB error response at offset %h", address);
                errors = errors + 1;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Channel scheduler
    // ------------------------------------------------------------------------

    reg     expect_pass [0:255];
    reg     expect_used [0:255];
    integer sent     = 0;
    integer received = 0;
    integer passes   = 0;
    integer request_cycle;
    integer pad_cycle;

    task request;
        input [29:0] line;
        input        write;
        input        pass;
        input        outside;
        begin
            @(posedge clk);
            #1;
            sch_req_valid = 1'b1;
            sch_req_addr  = {outside ? REGION + 10'd1 : REGION, line};
            sch_req_op    = write;
            sch_req_id    = sent[7:0];
            expect_pass[sent % 256] = pass;
            expect_used[sent % 256] = 1'b1;
            @(posedge clk);
            while (!sch_req_ready) @(posedge clk);
            request_cycle = cycle;
            #1;
            sch_req_valid = 1'b0;
            sent = sent + 1;
        end
    endtask

    always @(posedge clk) begin
        if (sch_rsp_valid) begin
            if (sch_rsp_id != received[7:0]) begin
                $display("SMOKE FAIL response %0d carries id %0d", received, sch_rsp_id);
                errors = errors + 1;
            end else if (sch_rsp_pass != expect_pass[received % 256]) begin
                $display("SMOKE FAIL response %0d pass %0d, expected %0d", received, sch_rsp_pass,
                         expect_pass[received % 256]);
                errors = errors + 1;
            end
            passes   = passes + sch_rsp_pass;
            received = received + 1;
        end
    end

    // Back-to-back requests, one offered in every cycle
    task stream;
        input [29:0] first;
        input integer number;
        input        write;
        integer      index;
        begin
            index = 0;
            @(posedge clk);
            #1;
            while (index < number) begin
                sch_req_valid = 1'b1;
                sch_req_addr  = {REGION, first + index[29:0]};
                sch_req_op    = write;
                sch_req_id    = sent[7:0];
                expect_pass[sent % 256] = 1'b1;
                @(posedge clk);
                if (sch_req_ready) begin
                    index = index + 1;
                    sent  = sent + 1;
                end
                #1;
            end
            sch_req_valid = 1'b0;
        end
    endtask

    integer first_pass_cycle;
    integer last_pass_cycle;

    always @(posedge clk) begin
        if (sch_rsp_valid && sch_rsp_pass) begin
            if (first_pass_cycle < 0) begin
                first_pass_cycle = cycle;
            end
            last_pass_cycle = cycle;
        end
    end

    task drain;
        integer wait_cycles;
        begin
            wait_cycles = 0;
            while ((received < sent) && (wait_cycles < 20000)) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (received < sent) begin
                $display("SMOKE FAIL %0d responses missing", sent - received);
                errors = errors + 1;
            end
        end
    endtask

    // Cycle of the last response
    integer response_cycle;

    always @(posedge clk) begin
        if (sch_rsp_valid) begin
            response_cycle = cycle;
        end
    end

    // Walker lookups and the first block pad request of a full miss
    integer walk_grant [0:2];
    integer walk_grants = 3;
    integer block_pad_cycle;

    always @(posedge clk) begin
        if (dut.xb_req_valid[1] && dut.xb_req_gnt[1] && (walk_grants < 3)) begin
            walk_grant[walk_grants] = cycle;
            walk_grants = walk_grants + 1;
        end
        if (aes_preq_valid && (aes_preq_kind == 2'd0) && (block_pad_cycle < 0)) begin
            block_pad_cycle = cycle;
        end
    end

    // First data-line pad request after a request
    always @(posedge clk) begin
        if (aes_preq_valid && (aes_preq_kind != 2'd0) && (pad_cycle < 0)) begin
            pad_cycle = cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer line;
    integer poll;

    initial begin
        pad_cycle = 0;
        repeat (4) @(posedge clk);
        rst_n   = 1'b1;
        hresetn = 1'b1;
        repeat (120) @(posedge clk);

        // Before the key
        request(30'd4, 1'b0, 1'b0, 1'b0);
        drain;
        $display("SMOKE check request before the key answered fail");

        // Key, region and initialization
        ahb_access(1'b0, 12'h000, 32'd0);
        if (read_value != 32'h4D45_4501) begin
            $display("SMOKE FAIL ID reads %h", read_value);
            errors = errors + 1;
        end
        ahb_access(1'b1, 12'h010, KEY[31:0]);
        ahb_access(1'b1, 12'h014, KEY[63:32]);
        ahb_access(1'b1, 12'h018, {22'd0, REGION});
        ahb_access(1'b1, 12'h01C, {20'd0, MDBASE});
        ahb_access(1'b1, 12'h020, 32'd0);
        ahb_access(1'b1, 12'h024, 32'd4);

        request(30'd4, 1'b0, 1'b0, 1'b0);
        drain;
        $display("SMOKE check request before the initialization answered fail");

        ahb_access(1'b1, 12'h028, 32'd1);
        poll = 0;
        read_value = 32'd0;
        while (!read_value[1] && (poll < 2000)) begin
            ahb_access(1'b0, 12'h008, 32'd0);
            poll = poll + 1;
        end
        if (!read_value[1]) begin
            $display("SMOKE FAIL tree not ready after the initialization");
            errors = errors + 1;
        end else begin
            $display("SMOKE check initialization done at cycle %0d", cycle);
        end

        // A full miss first, then writes and reads of the same lines
        walk_grants     = 0;
        block_pad_cycle = -1;
        request(30'd0, 1'b1, 1'b1, 1'b0);
        drain;
        if ((walk_grant[0] - request_cycle != 9) || (walk_grant[1] - request_cycle != 10)
            || (walk_grant[2] - request_cycle != 11) || (block_pad_cycle - request_cycle != 19)) begin
            $display("SMOKE FAIL full miss lookups in t+%0d, t+%0d, t+%0d and block pad in t+%0d",
                     walk_grant[0] - request_cycle, walk_grant[1] - request_cycle,
                     walk_grant[2] - request_cycle, block_pad_cycle - request_cycle);
            errors = errors + 1;
        end else begin
            $display("SMOKE check full miss lookups in t+9, t+10, t+11 and block pad in t+19");
        end
        for (line = 0; line < 16; line = line + 1) begin
            request(line, 1'b1, 1'b1, 1'b0);
        end
        drain;
        $display("SMOKE check 16 writes answered");
        for (line = 0; line < 16; line = line + 1) begin
            request(line, 1'b0, 1'b1, 1'b0);
        end
        drain;
        $display("SMOKE check 16 reads answered");

        // Idle engine, cached leaf
        repeat (40) @(posedge clk);
        pad_cycle = -1;
        request(30'd2, 1'b0, 1'b1, 1'b0);
        drain;
        if (pad_cycle - request_cycle != 8) begin
            $display("SMOKE FAIL pad request %0d cycles after the request, expected 8",
                     pad_cycle - request_cycle);
            errors = errors + 1;
        end else begin
            $display("SMOKE check pad request in t+8");
        end
        if (response_cycle - request_cycle != 21 + CT_LATENCY) begin
            $display("SMOKE FAIL read response %0d cycles after the request, expected %0d",
                     response_cycle - request_cycle, 21 + CT_LATENCY);
            errors = errors + 1;
        end else begin
            $display("SMOKE check read response in t+21+L_aes");
        end
        repeat (40) @(posedge clk);
        request(30'd2, 1'b1, 1'b1, 1'b0);
        drain;
        if (response_cycle - request_cycle != 23 + CT_LATENCY) begin
            $display("SMOKE FAIL write response %0d cycles after the request, expected %0d",
                     response_cycle - request_cycle, 23 + CT_LATENCY);
            errors = errors + 1;
        end else begin
            $display("SMOKE check write response in t+23+L_aes");
        end

        // Same line back to back, a page in another leaf, and misses
        request(30'd5, 1'b1, 1'b1, 1'b0);
        request(30'd5, 1'b0, 1'b1, 1'b0);
        request(30'd5, 1'b1, 1'b1, 1'b0);
        request(30'd6, 1'b0, 1'b1, 1'b0);
        request(30'd200, 1'b1, 1'b1, 1'b0);
        request(30'd200, 1'b0, 1'b1, 1'b0);
        request(30'd100, 1'b0, 1'b0, 1'b0);
        request(30'd7, 1'b0, 1'b0, 1'b1);
        drain;
        $display("SMOKE check same-line, miss, unwritten and outside requests answered");

        // Tampered ciphertext
        line_cipher[3] = line_cipher[3] ^ 512'd1;
        request(30'd3, 1'b0, 1'b0, 1'b0);
        drain;
        $display("SMOKE check tampered line answered fail");

        // Minor overflow of leaf 0, then reads of its lines
        for (line = 0; line < 66; line = line + 1) begin
            request(30'd10, 1'b1, 1'b1, 1'b0);
        end
        request(30'd10, 1'b0, 1'b1, 1'b0);
        request(30'd11, 1'b0, 1'b1, 1'b0);
        request(30'd12, 1'b0, 1'b1, 1'b0);
        request(30'd20, 1'b0, 1'b0, 1'b0);
        drain;
        ahb_access(1'b0, 12'h04C, 32'd0);
        if (read_value != 1) begin
            $display("SMOKE FAIL OVERFLOW_COUNT %0d", read_value);
            errors = errors + 1;
        end else begin
            $display("SMOKE check leaf overflow handled and its lines read back");
        end

        // Sustained reads with counters hitting
        stream(30'd64, 128, 1'b1);
        drain;
        repeat (40) @(posedge clk);
        first_pass_cycle = -1;
        stream(30'd64, 128, 1'b0);
        drain;
        $display("SMOKE FIGURE stream_cycles %0d for 127 lines at %0d lanes",
                 last_pass_cycle - first_pass_cycle, HASH_LANES);
        if ((last_pass_cycle - first_pass_cycle) * HASH_LANES > 127 * 8) begin
            $display("SMOKE FAIL stream slower than 8 cycles a line per lane");
            errors = errors + 1;
        end

        // Slow metadata reads: a write's slot survives the return of an
        // older read of its MAC line, and a read takes its MAC before a
        // later write to its line replaces it
        md_latency = MD_SLOW;
        request(30'd241, 1'b0, 1'b0, 1'b0);
        request(30'd240, 1'b1, 1'b1, 1'b0);
        drain;
        request(30'd240, 1'b0, 1'b1, 1'b0);
        drain;
        request(30'd200, 1'b0, 1'b1, 1'b0);
        request(30'd200, 1'b1, 1'b1, 1'b0);
        request(30'd200, 1'b0, 1'b1, 1'b0);
        drain;
        md_latency = MD_LATENCY;
        $display("SMOKE check MAC-line ordering with slow metadata reads");

        // Counters
        ahb_access(1'b0, 12'h040, 32'd0);
        $display("SMOKE PASS_COUNT %0d, bench saw %0d passes", read_value, passes);
        if (read_value != passes) begin
            errors = errors + 1;
        end
        // The request before the key also counts, as REGION_BASE was still zero
        ahb_access(1'b0, 12'h048, 32'd0);
        if (read_value != 2) begin
            $display("SMOKE FAIL RANGE_COUNT %0d", read_value);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL with %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #4000000;
        $display("SMOKE FAIL watchdog");
        $finish;
    end

endmodule
