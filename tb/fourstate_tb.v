// ============================================================================
// fourstate_tb.v : unknown outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

    localparam real CLK_HALF     = 0.4545;
    localparam real HCLK_HALF    = 1.0;
    localparam      CORE_RESET   = 8;
    localparam      FABRIC_RESET = 2;
    localparam      WINDOW       = 256;
    localparam      WATCHDOG_NS  = 2000;

    // ------------------------------------------------------------------------
    // Clocks, resets and inputs
    // ------------------------------------------------------------------------

    reg clk     = 1'b0;
    reg hclk    = 1'b0;
    reg rst_n   = 1'b1;
    reg hresetn = 1'b1;

    always #(CLK_HALF)  clk  = ~clk;
    always #(HCLK_HALF) hclk = ~hclk;

    wire         sch_req_ready;
    wire         sch_rsp_valid;
    wire [7:0]   sch_rsp_id;
    wire         sch_rsp_pass;
    wire         aes_preq_valid;
    wire [109:0] aes_preq_data;
    wire [1:0]   aes_preq_kind;
    wire [5:0]   aes_preq_tag;
    wire         aes_pad_ready;
    wire         aes_ct_ready;
    wire         md_cmd_valid;
    wire         md_cmd_write;
    wire [39:0]  md_cmd_addr;
    wire [5:0]   md_cmd_tag;
    wire         md_wd_valid;
    wire [255:0] md_wd_data;
    wire [31:0]  md_wd_strb;
    wire         md_wd_last;
    wire         md_rd_ready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [15:0]  scan_out;

    // Every input at 0, so every valid is low
    skikda_mee dut (
        .clk             (clk),
        .hclk            (hclk),
        .rst_n           (rst_n),
        .hresetn         (hresetn),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (16'd0),
        .scan_out        (scan_out),
        .sch_req_valid   (1'b0),
        .sch_req_ready   (sch_req_ready),
        .sch_req_addr    (40'd0),
        .sch_req_op      (1'b0),
        .sch_req_id      (8'd0),
        .sch_rsp_valid   (sch_rsp_valid),
        .sch_rsp_ready   (1'b0),
        .sch_rsp_id      (sch_rsp_id),
        .sch_rsp_pass    (sch_rsp_pass),
        .aes_preq_valid  (aes_preq_valid),
        .aes_preq_ready  (1'b0),
        .aes_preq_data   (aes_preq_data),
        .aes_preq_kind   (aes_preq_kind),
        .aes_preq_tag    (aes_preq_tag),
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
        .md_cmd_write    (md_cmd_write),
        .md_cmd_addr     (md_cmd_addr),
        .md_cmd_tag      (md_cmd_tag),
        .md_wd_valid     (md_wd_valid),
        .md_wd_ready     (1'b0),
        .md_wd_data      (md_wd_data),
        .md_wd_strb      (md_wd_strb),
        .md_wd_last      (md_wd_last),
        .md_rd_valid     (1'b0),
        .md_rd_ready     (md_rd_ready),
        .md_rd_data      (256'd0),
        .md_rd_tag       (6'd0),
        .md_rd_last      (1'b0),
        .ahb_hsel        (1'b0),
        .ahb_haddr       (12'd0),
        .ahb_htrans      (2'd0),
        .ahb_hwrite      (1'b0),
        .ahb_hsize       (3'd0),
        .ahb_hwdata      (32'd0),
        .ahb_hready      (1'b0),
        .ahb_hrdata      (ahb_hrdata),
        .ahb_hreadyout   (ahb_hreadyout),
        .ahb_hresp       (ahb_hresp)
    );

    // ------------------------------------------------------------------------
    // Reset sequence
    // ------------------------------------------------------------------------

    reg core_done   = 1'b0;
    reg fabric_done = 1'b0;

    initial begin
        #(3 * CLK_HALF);
        rst_n   = 1'b0;
        hresetn = 1'b0;
    end

    initial begin
        wait (rst_n === 1'b0);
        repeat (CORE_RESET) @(posedge clk);
        @(negedge clk);
        rst_n     = 1'b1;
        core_done = 1'b1;
    end

    initial begin
        wait (hresetn === 1'b0);
        repeat (FABRIC_RESET) @(posedge hclk);
        @(negedge hclk);
        hresetn     = 1'b1;
        fabric_done = 1'b1;
    end

    wire released = core_done & fabric_done;

    // A read data phase qualifies ahb_hrdata, and with every input at 0 there is none.
    reg read_phase = 1'b0;

    always @(posedge hclk)
        read_phase <= 1'b0;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam CONTROL_COUNT = 15;
    localparam DATA_COUNT    = 8;

    integer errors        = 0;
    integer core_cycles   = 0;
    integer fabric_cycles = 0;
    integer data_unknown    [0:DATA_COUNT-1];
    integer control_unknown [0:CONTROL_COUNT-1];
    integer control_cycles  [0:CONTROL_COUNT-1];
    reg     [8*16:1] control_name [0:CONTROL_COUNT-1];
    integer index;

    initial begin
        for (index = 0; index < DATA_COUNT; index = index + 1)
            data_unknown[index] = 0;
        for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
            control_unknown[index] = 0;
            control_cycles[index]  = 0;
            control_name[index]    = "";
        end
    end

    task control;
        input integer  number;
        input [8*16:1] name;
        input          reduced;
        input integer  cycles;
        begin
            control_name[number]   = name;
            control_cycles[number] = cycles;
            if (reduced === 1'bx) begin
                errors = errors + 1;
                if (control_unknown[number] == 0)
                    $display("FOURSTATE FAIL at %0.3f ns: control output %0s is unknown", $realtime, name);
                control_unknown[number] = control_unknown[number] + 1;
            end
        end
    endtask

    task data;
        input integer  number;
        input [8*16:1] name;
        input          reduced;
        input          valid;
        begin
            if (reduced === 1'bx) begin
                if (valid !== 1'b0) begin
                    errors = errors + 1;
                    if (errors <= 20)
                        $display("FOURSTATE FAIL at %0.3f ns: data output %0s is unknown with its valid high",
                                 $realtime, name);
                end
                else begin
                    data_unknown[number] = data_unknown[number] + 1;
                end
            end
        end
    endtask

    // Core outputs, sampled mid-cycle
    always @(negedge clk) begin
        if (released) begin
            core_cycles = core_cycles + 1;
            control(0,  "sch_req_ready",  ^sch_req_ready,  core_cycles);
            control(1,  "sch_rsp_valid",  ^sch_rsp_valid,  core_cycles);
            control(2,  "sch_rsp_pass",   ^sch_rsp_pass,   core_cycles);
            control(3,  "aes_preq_valid", ^aes_preq_valid, core_cycles);
            control(4,  "aes_preq_kind",  ^aes_preq_kind,  core_cycles);
            control(5,  "aes_pad_ready",  ^aes_pad_ready,  core_cycles);
            control(6,  "aes_ct_ready",   ^aes_ct_ready,   core_cycles);
            control(7,  "md_cmd_valid",   ^md_cmd_valid,   core_cycles);
            control(8,  "md_cmd_write",   ^md_cmd_write,   core_cycles);
            control(9,  "md_wd_valid",    ^md_wd_valid,    core_cycles);
            control(10, "md_wd_last",     ^md_wd_last,     core_cycles);
            control(11, "md_rd_ready",    ^md_rd_ready,    core_cycles);
            control(12, "scan_out",       ^scan_out,       core_cycles);
            data(0,  "sch_rsp_id",     ^sch_rsp_id,     sch_rsp_valid);
            data(1,  "aes_preq_data",  ^aes_preq_data,  aes_preq_valid);
            data(2,  "aes_preq_tag",   ^aes_preq_tag,   aes_preq_valid);
            data(3,  "md_cmd_addr",    ^md_cmd_addr,    md_cmd_valid);
            data(4,  "md_cmd_tag",     ^md_cmd_tag,     md_cmd_valid);
            data(5,  "md_wd_data",     ^md_wd_data,     md_wd_valid);
            data(6,  "md_wd_strb",     ^md_wd_strb,     md_wd_valid);
        end
    end

    // Fabric outputs, sampled mid-cycle
    always @(negedge hclk) begin
        if (released) begin
            fabric_cycles = fabric_cycles + 1;
            control(13, "ahb_hreadyout",  ^ahb_hreadyout,  fabric_cycles);
            control(14, "ahb_hresp",      ^ahb_hresp,      fabric_cycles);
            data(7,  "ahb_hrdata",     ^ahb_hrdata,     read_phase);
        end
    end

    // ------------------------------------------------------------------------
    // Summary
    // ------------------------------------------------------------------------

    task summary;
        input integer  number;
        input [8*16:1] name;
        input [8*24:1] valid;
        input integer  cycles;
        begin
            $display("data     %0s unknown in %0d of %0d cycles, only while %0s was low",
                     name, data_unknown[number], cycles, valid);
        end
    endtask

    initial begin
        #(WATCHDOG_NS);
        $display("FOURSTATE FAIL: watchdog, resets not released by %0d ns", WATCHDOG_NS);
        $finish;
    end

    initial begin
        wait (core_cycles == WINDOW);
        @(posedge clk);
        $display("window   %0d clk and %0d hclk cycles after both resets", core_cycles, fabric_cycles);
        for (index = 0; index < CONTROL_COUNT; index = index + 1) begin
            if (control_unknown[index] == 0)
                $display("control  %0s known in every one of %0d cycles", control_name[index], control_cycles[index]);
            else
                $display("control  %0s unknown in %0d of %0d cycles", control_name[index],
                         control_unknown[index], control_cycles[index]);
        end
        summary(0, "sch_rsp_id",    "sch_rsp_valid",  core_cycles);
        summary(1, "aes_preq_data", "aes_preq_valid", core_cycles);
        summary(2, "aes_preq_tag",  "aes_preq_valid", core_cycles);
        summary(3, "md_cmd_addr",   "md_cmd_valid",   core_cycles);
        summary(4, "md_cmd_tag",    "md_cmd_valid",   core_cycles);
        summary(5, "md_wd_data",    "md_wd_valid",    core_cycles);
        summary(6, "md_wd_strb",    "md_wd_valid",    core_cycles);
        summary(7, "ahb_hrdata",    "a read data phase", fabric_cycles);
        if (errors == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL: %0d unknown samples", errors);
        $finish;
    end

endmodule
