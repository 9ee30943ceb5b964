// ----------------------------------------------------------------------------
// skikda_mee.v   Counter-tree integrity engine, top level
// ----------------------------------------------------------------------------

module skikda_mee #(
    parameter HASH_LANES = 2
) (
    input  wire           clk,
    input  wire           hclk,
    input  wire           rst_n,
    input  wire           hresetn,
    input  wire           scan_en,
    input  wire           test_mode,
    input  wire [15:0]    scan_in,
    output wire [15:0]    scan_out,

    input  wire           sch_req_valid,
    output wire           sch_req_ready,
    input  wire [39:0]    sch_req_addr,
    input  wire           sch_req_op,
    input  wire [7:0]     sch_req_id,
    output wire           sch_rsp_valid,
    input  wire           sch_rsp_ready,
    output wire [7:0]     sch_rsp_id,
    output wire           sch_rsp_pass,

    output wire           aes_preq_valid,
    input  wire           aes_preq_ready,
    output wire [109:0]   aes_preq_data,
    output wire [1:0]     aes_preq_kind,
    output wire [5:0]     aes_preq_tag,
    input  wire           aes_pad_valid,
    output wire           aes_pad_ready,
    input  wire [55:0]    aes_pad_data,
    input  wire [5:0]     aes_pad_tag,
    input  wire           aes_ct_valid,
    output wire           aes_ct_ready,
    input  wire [255:0]   aes_ct_data,
    input  wire [5:0]     aes_ct_tag,
    input  wire           aes_ct_last,

    output wire           md_cmd_valid,
    input  wire           md_cmd_ready,
    output wire           md_cmd_write,
    output wire [39:0]    md_cmd_addr,
    output wire [5:0]     md_cmd_tag,
    output wire           md_wd_valid,
    input  wire           md_wd_ready,
    output wire [255:0]   md_wd_data,
    output wire [31:0]    md_wd_strb,
    output wire           md_wd_last,
    input  wire           md_rd_valid,
    output wire           md_rd_ready,
    input  wire [255:0]   md_rd_data,
    input  wire [5:0]     md_rd_tag,
    input  wire           md_rd_last,

    input  wire           ahb_hsel,
    input  wire [11:0]    ahb_haddr,
    input  wire [1:0]     ahb_htrans,
    input  wire           ahb_hwrite,
    input  wire [2:0]     ahb_hsize,
    input  wire [31:0]    ahb_hwdata,
    input  wire           ahb_hready,
    output wire [31:0]    ahb_hrdata,
    output wire           ahb_hreadyout,
    output wire           ahb_hresp
);

    // ------------------------------------------------------------------------
    // Resets and test control
    // ------------------------------------------------------------------------

    // one core reset copy per unit: test, csr, xbar, md, lanes, front, walk, wb,
    // and one for the metadata port's valid and ready gates alone
    wire [8:0] core_rst_n;
    wire       fabric_rst_n;
    wire [7:0] test_clear;
    wire       scan_enable_int;
    wire       fabric_clear_applied;

    mee_reset_sync #(
        .COPIES     (9)
    ) u_core_reset (
        .clk        (clk),
        .rst_n_in   (rst_n),
        .rst_n_out  (core_rst_n)
    );

    mee_reset_sync u_fabric_reset (
        .clk        (hclk),
        .rst_n_in   (hresetn),
        .rst_n_out  (fabric_rst_n)
    );

    // one test clear copy per unit: csr, xbar, lanes, front, walk, wb, the
    // interlock's own, and the metadata port's gates
    mee_test_ctrl #(
        .COPIES           (8)
    ) u_test (
        .clk              (clk),
        .rst_n            (core_rst_n[0]),
        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .fabric_clear     (fabric_clear_applied),
        .test_clear       (test_clear),
        .scan_enable_int  (scan_enable_int)
    );

    // Chains are stitched after placement, so the outputs stay low here
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    wire [63:0] key;
    wire        key_loaded;
    wire        tree_ready;
    wire [9:0]  region_base;
    wire [11:0] md_base;
    wire        init_start;
    wire [23:0] init_first;
    wire [24:0] init_count;
    wire        init_busy;
    wire        init_done;
    wire        ev_pass;
    wire        ev_fail;
    wire        ev_range;
    wire        ev_overflow;
    wire        ev_child_fail;
    wire        ev_walk_fail;

    mee_csr #(
        .HASH_LANES (HASH_LANES)
    ) u_csr (
        .hclk           (hclk),
        .hrst_n         (fabric_rst_n),
        .clk            (clk),
        .rst_n          (core_rst_n[1]),
        .test_clear     (test_clear[0]),
        .clear_applied_seen (fabric_clear_applied),
        .hsel           (ahb_hsel),
        .haddr          (ahb_haddr),
        .htrans         (ahb_htrans),
        .hwrite         (ahb_hwrite),
        .hsize          (ahb_hsize),
        .hwdata         (ahb_hwdata),
        .hready         (ahb_hready),
        .hrdata         (ahb_hrdata),
        .hreadyout      (ahb_hreadyout),
        .hresp          (ahb_hresp),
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
        .ev_pass        (ev_pass),
        .ev_fail        (ev_fail),
        .ev_range       (ev_range),
        .ev_overflow    (ev_overflow),
        .ev_child_fail  (ev_child_fail),
        .ev_walk_fail   (ev_walk_fail)
    );

    // ------------------------------------------------------------------------
    // Crossbar, banks and root store
    // ------------------------------------------------------------------------

    wire [2:0]    xb_req_valid;
    wire [2:0]    xb_req_gnt;
    wire [8:0]    xb_req_op;
    wire [5:0]    xb_req_level;
    wire [71:0]   xb_req_index;
    wire [17:0]   xb_req_slot;
    wire [1535:0] xb_req_data;
    wire [2:0]    xb_rsp_valid;
    wire [2:0]    xb_rsp_op;
    wire [1:0]    xb_rsp_level;
    wire [23:0]   xb_rsp_index;
    wire          xb_rsp_hit;
    wire          xb_rsp_overflow;
    wire          xb_rsp_victim;
    wire [1:0]    xb_rsp_vlevel;
    wire [23:0]   xb_rsp_vindex;
    wire [511:0]  xb_rsp_block;
    wire          inval_all;

    mee_xbar u_xbar (
        .clk           (clk),
        .rst_n         (core_rst_n[2]),
        .scan_enable   (scan_enable_int),
        .test_clear    (test_clear[1]),
        .inval_all     (inval_all),
        .req_valid     (xb_req_valid),
        .req_gnt       (xb_req_gnt),
        .req_op        (xb_req_op),
        .req_level     (xb_req_level),
        .req_index     (xb_req_index),
        .req_slot      (xb_req_slot),
        .req_data      (xb_req_data),
        .rsp_valid     (xb_rsp_valid),
        .rsp_op        (xb_rsp_op),
        .rsp_level     (xb_rsp_level),
        .rsp_index     (xb_rsp_index),
        .rsp_hit       (xb_rsp_hit),
        .rsp_overflow  (xb_rsp_overflow),
        .rsp_victim    (xb_rsp_victim),
        .rsp_vlevel    (xb_rsp_vlevel),
        .rsp_vindex    (xb_rsp_vindex),
        .rsp_block     (xb_rsp_block)
    );

    // ------------------------------------------------------------------------
    // Metadata interface
    // ------------------------------------------------------------------------

    wire [2:0]    mdc_cmd_valid;
    wire [2:0]    mdc_cmd_ready;
    wire [2:0]    mdc_cmd_write;
    wire [119:0]  mdc_cmd_addr;
    wire [17:0]   mdc_cmd_tag;
    wire [1535:0] mdc_cmd_wdata;
    wire [191:0]  mdc_cmd_wstrb;
    // line strobe copies: front, walk, wb
    wire [2:0]    mdc_rd_valid;
    wire [17:0]   mdc_rd_tag;
    wire [511:0]  mdc_rd_data;

    mee_md #(
        .LINE_COPIES      (3)
    ) u_md (
        .clk              (clk),
        .rst_n            (core_rst_n[3]),
        .port_rst_n       (core_rst_n[8]),
        .test_clear       (test_clear[7]),
        .client_valid     (mdc_cmd_valid),
        .client_ready     (mdc_cmd_ready),
        .client_write     (mdc_cmd_write),
        .client_addr      (mdc_cmd_addr),
        .client_tag       (mdc_cmd_tag),
        .client_wdata     (mdc_cmd_wdata),
        .client_wstrb     (mdc_cmd_wstrb),
        .line_valid       (mdc_rd_valid),
        .line_tag         (mdc_rd_tag),
        .line_data        (mdc_rd_data),
        .md_cmd_valid     (md_cmd_valid),
        .md_cmd_ready     (md_cmd_ready),
        .md_cmd_write     (md_cmd_write),
        .md_cmd_addr      (md_cmd_addr),
        .md_cmd_tag       (md_cmd_tag),
        .md_wd_valid      (md_wd_valid),
        .md_wd_ready      (md_wd_ready),
        .md_wd_data       (md_wd_data),
        .md_wd_strb       (md_wd_strb),
        .md_wd_last       (md_wd_last),
        .md_rd_valid      (md_rd_valid),
        .md_rd_ready      (md_rd_ready),
        .md_rd_data       (md_rd_data),
        .md_rd_tag        (md_rd_tag),
        .md_rd_last       (md_rd_last)
    );

    // ------------------------------------------------------------------------
    // Hub links between front end, walker and sequencer
    // ------------------------------------------------------------------------

    wire          miss_valid;
    wire          miss_ready;
    wire [23:0]   miss_leaf;
    wire          done_valid;
    wire [23:0]   done_leaf;
    wire          done_pass;
    wire          ovf_valid;
    wire          ovf_ready;
    wire [23:0]   ovf_leaf;
    wire          lock_valid;
    wire [1:0]    lock_level;
    wire [23:0]   lock_index;
    wire          front_drained;
    wire          mwr_valid;
    wire          mwr_ready;
    wire [29:0]   mwr_line;
    wire [55:0]   mwr_mac;

    wire [1:0]    xpreq_valid;
    wire [1:0]    xpreq_ready;
    wire [219:0]  xpreq_data;
    wire [3:0]    xpreq_kind;
    wire [11:0]   xpreq_tag;
    wire          pad_valid;
    wire [5:0]    pad_tag;
    wire [55:0]   pad_data;
    wire          ct_valid;
    wire [5:0]    ct_tag;
    wire [255:0]  ct_data;
    wire          ct_last;

    wire [1:0]    hjob_valid;
    wire [1:0]    hjob_ready;
    wire [1023:0] hjob_block;
    wire [111:0]  hjob_pad;
    wire [111:0]  hjob_mac;
    wire [11:0]   hjob_tag;
    wire          hres_valid;
    wire [5:0]    hres_tag;
    wire [55:0]   hres_mac;
    wire          hres_match;

    wire [3:0]    hold_valid;
    wire [7:0]    hold_level;
    wire [95:0]   hold_index;
    wire          vic_free;
    wire          fill_busy;
    wire [1:0]    fill_level;
    wire [23:0]   fill_index;
    wire          walks_parked;
    wire          seq_fail;

    // ------------------------------------------------------------------------
    // Hash lanes
    // ------------------------------------------------------------------------

    wire [HASH_LANES-1:0]    lane_in_valid;
    wire [HASH_LANES-1:0]    lane_in_first;
    wire [HASH_LANES-1:0]    lane_in_last;
    wire [64*HASH_LANES-1:0] lane_in_word;
    wire [56*HASH_LANES-1:0] lane_in_pad;
    wire [56*HASH_LANES-1:0] lane_in_mac;
    wire [6*HASH_LANES-1:0]  lane_in_tag;
    wire [HASH_LANES-1:0]    lane_out_valid;
    wire [56*HASH_LANES-1:0] lane_out_mac;
    wire [HASH_LANES-1:0]    lane_out_match;
    wire [6*HASH_LANES-1:0]  lane_out_tag;

    genvar lane;
    generate
        for (lane = 0; lane < HASH_LANES; lane = lane + 1) begin : g_lane
            mee_lane u_lane (
                .clk         (clk),
                .rst_n       (core_rst_n[4]),
                .test_clear  (test_clear[2]),
                .scan_enable (scan_enable_int),
                .key         (key),
                .in_valid    (lane_in_valid[lane]),
                .in_first    (lane_in_first[lane]),
                .in_last     (lane_in_last[lane]),
                .in_word     (lane_in_word[64*lane +: 64]),
                .in_pad      (lane_in_pad[56*lane +: 56]),
                .in_mac      (lane_in_mac[56*lane +: 56]),
                .in_tag      (lane_in_tag[6*lane +: 6]),
                .out_valid   (lane_out_valid[lane]),
                .out_mac     (lane_out_mac[56*lane +: 56]),
                .out_match   (lane_out_match[lane]),
                .out_tag     (lane_out_tag[6*lane +: 6])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Request front end
    // ------------------------------------------------------------------------

    mee_front #(
        .HASH_LANES (HASH_LANES)
    ) u_front (
        .clk              (clk),
        .rst_n            (core_rst_n[5]),
        .test_clear       (test_clear[3]),
        .key_loaded       (key_loaded),
        .tree_ready       (tree_ready),
        .region_base      (region_base),
        .md_base          (md_base),

        .sch_req_valid    (sch_req_valid),
        .sch_req_ready    (sch_req_ready),
        .sch_req_addr     (sch_req_addr),
        .sch_req_op       (sch_req_op),
        .sch_req_id       (sch_req_id),
        .sch_rsp_valid    (sch_rsp_valid),
        .sch_rsp_ready    (sch_rsp_ready),
        .sch_rsp_id       (sch_rsp_id),
        .sch_rsp_pass     (sch_rsp_pass),

        .aes_preq_valid   (aes_preq_valid),
        .aes_preq_ready   (aes_preq_ready),
        .aes_preq_data    (aes_preq_data),
        .aes_preq_kind    (aes_preq_kind),
        .aes_preq_tag     (aes_preq_tag),
        .aes_pad_valid    (aes_pad_valid),
        .aes_pad_ready    (aes_pad_ready),
        .aes_pad_data     (aes_pad_data),
        .aes_pad_tag      (aes_pad_tag),
        .aes_ct_valid     (aes_ct_valid),
        .aes_ct_ready     (aes_ct_ready),
        .aes_ct_data      (aes_ct_data),
        .aes_ct_tag       (aes_ct_tag),
        .aes_ct_last      (aes_ct_last),

        .xb_req_valid     (xb_req_valid[0]),
        .xb_req_gnt       (xb_req_gnt[0]),
        .xb_req_op        (xb_req_op[2:0]),
        .xb_req_level     (xb_req_level[1:0]),
        .xb_req_index     (xb_req_index[23:0]),
        .xb_req_slot      (xb_req_slot[5:0]),
        .xb_req_data      (xb_req_data[511:0]),
        .xb_rsp_valid     (xb_rsp_valid[0]),
        .xb_rsp_hit       (xb_rsp_hit),
        .xb_rsp_overflow  (xb_rsp_overflow),
        .xb_rsp_block     (xb_rsp_block),

        .miss_valid       (miss_valid),
        .miss_ready       (miss_ready),
        .miss_leaf        (miss_leaf),
        .done_valid       (done_valid),
        .done_leaf        (done_leaf),
        .done_pass        (done_pass),
        .ovf_valid        (ovf_valid),
        .ovf_ready        (ovf_ready),
        .ovf_leaf         (ovf_leaf),
        .lock_valid       (lock_valid),
        .lock_level       (lock_level),
        .lock_index       (lock_index),
        .front_drained    (front_drained),
        .mwr_valid        (mwr_valid),
        .mwr_ready        (mwr_ready),
        .mwr_line         (mwr_line),
        .mwr_mac          (mwr_mac),

        .xpreq_valid      (xpreq_valid),
        .xpreq_ready      (xpreq_ready),
        .xpreq_data       (xpreq_data),
        .xpreq_kind       (xpreq_kind),
        .xpreq_tag        (xpreq_tag),
        .pad_valid        (pad_valid),
        .pad_tag          (pad_tag),
        .pad_data         (pad_data),
        .ct_valid         (ct_valid),
        .ct_tag           (ct_tag),
        .ct_data          (ct_data),
        .ct_last          (ct_last),

        .hjob_valid       (hjob_valid),
        .hjob_ready       (hjob_ready),
        .hjob_block       (hjob_block),
        .hjob_pad         (hjob_pad),
        .hjob_mac         (hjob_mac),
        .hjob_tag         (hjob_tag),
        .hres_valid       (hres_valid),
        .hres_tag         (hres_tag),
        .hres_mac         (hres_mac),
        .hres_match       (hres_match),

        .lane_in_valid    (lane_in_valid),
        .lane_in_first    (lane_in_first),
        .lane_in_last     (lane_in_last),
        .lane_in_word     (lane_in_word),
        .lane_in_pad      (lane_in_pad),
        .lane_in_mac      (lane_in_mac),
        .lane_in_tag      (lane_in_tag),
        .lane_out_valid   (lane_out_valid),
        .lane_out_mac     (lane_out_mac),
        .lane_out_match   (lane_out_match),
        .lane_out_tag     (lane_out_tag),

        .md_cmd_valid     (mdc_cmd_valid[0]),
        .md_cmd_ready     (mdc_cmd_ready[0]),
        .md_cmd_write     (mdc_cmd_write[0]),
        .md_cmd_addr      (mdc_cmd_addr[39:0]),
        .md_cmd_tag       (mdc_cmd_tag[5:0]),
        .md_cmd_wdata     (mdc_cmd_wdata[511:0]),
        .md_cmd_wstrb     (mdc_cmd_wstrb[63:0]),
        .md_rd_valid      (mdc_rd_valid[0]),
        .md_rd_tag        (mdc_rd_tag[5:0]),
        .md_rd_data       (mdc_rd_data),

        .ev_pass          (ev_pass),
        .ev_fail          (ev_fail),
        .ev_range         (ev_range)
    );

    // ------------------------------------------------------------------------
    // Tree walker
    // ------------------------------------------------------------------------

    mee_walk u_walk (
        .clk            (clk),
        .rst_n          (core_rst_n[6]),
        .scan_enable    (scan_enable_int),
        .test_clear     (test_clear[4]),
        .key_loaded     (key_loaded),
        .md_base        (md_base),

        .miss_valid     (miss_valid),
        .miss_ready     (miss_ready),
        .miss_leaf      (miss_leaf),
        .done_valid     (done_valid),
        .done_leaf      (done_leaf),
        .done_pass      (done_pass),

        .xb_req_valid   (xb_req_valid[1]),
        .xb_req_gnt     (xb_req_gnt[1]),
        .xb_req_op      (xb_req_op[5:3]),
        .xb_req_level   (xb_req_level[3:2]),
        .xb_req_index   (xb_req_index[47:24]),
        .xb_req_slot    (xb_req_slot[11:6]),
        .xb_req_data    (xb_req_data[1023:512]),
        .xb_rsp_valid   (xb_rsp_valid[1]),
        .xb_rsp_op      (xb_rsp_op),
        .xb_rsp_level   (xb_rsp_level),
        .xb_rsp_index   (xb_rsp_index),
        .xb_rsp_hit     (xb_rsp_hit),
        .xb_rsp_block   (xb_rsp_block),

        .md_cmd_valid   (mdc_cmd_valid[1]),
        .md_cmd_ready   (mdc_cmd_ready[1]),
        .md_cmd_write   (mdc_cmd_write[1]),
        .md_cmd_addr    (mdc_cmd_addr[79:40]),
        .md_cmd_tag     (mdc_cmd_tag[11:6]),
        .md_cmd_wdata   (mdc_cmd_wdata[1023:512]),
        .md_cmd_wstrb   (mdc_cmd_wstrb[127:64]),
        .md_rd_valid    (mdc_rd_valid[1]),
        .md_rd_tag      (mdc_rd_tag[11:6]),
        .md_rd_data     (mdc_rd_data),

        .preq_valid     (xpreq_valid[0]),
        .preq_ready     (xpreq_ready[0]),
        .preq_data      (xpreq_data[109:0]),
        .preq_kind      (xpreq_kind[1:0]),
        .preq_tag       (xpreq_tag[5:0]),
        .pad_valid      (pad_valid),
        .pad_tag        (pad_tag),
        .pad_data       (pad_data),

        .hjob_valid     (hjob_valid[0]),
        .hjob_ready     (hjob_ready[0]),
        .hjob_block     (hjob_block[511:0]),
        .hjob_pad       (hjob_pad[55:0]),
        .hjob_mac       (hjob_mac[55:0]),
        .hjob_tag       (hjob_tag[5:0]),
        .hres_valid     (hres_valid),
        .hres_tag       (hres_tag),
        .hres_mac       (hres_mac),
        .hres_match     (hres_match),

        .lock_valid     (lock_valid),
        .lock_level     (lock_level),
        .lock_index     (lock_index),
        .hold_valid     (hold_valid),
        .hold_level     (hold_level),
        .hold_index     (hold_index),
        .vic_free       (vic_free),
        .fill_busy      (fill_busy),
        .fill_level     (fill_level),
        .fill_index     (fill_index),
        .walks_parked   (walks_parked),
        .seq_fail       (seq_fail),
        .ev_walk_fail   (ev_walk_fail)
    );

    // ------------------------------------------------------------------------
    // Write-back sequencer
    // ------------------------------------------------------------------------

    mee_wb u_wb (
        .clk              (clk),
        .rst_n            (core_rst_n[7]),
        .scan_enable      (scan_enable_int),
        .test_clear       (test_clear[5]),
        .key_loaded       (key_loaded),
        .region_base      (region_base),
        .md_base          (md_base),
        .init_start       (init_start),
        .init_first       (init_first),
        .init_count       (init_count),
        .init_busy        (init_busy),
        .init_done        (init_done),
        .inval_all        (inval_all),
        .ev_overflow      (ev_overflow),
        .ev_child_fail    (ev_child_fail),

        .ovf_valid        (ovf_valid),
        .ovf_ready        (ovf_ready),
        .ovf_leaf         (ovf_leaf),
        .lock_valid       (lock_valid),
        .lock_level       (lock_level),
        .lock_index       (lock_index),
        .front_drained    (front_drained),
        .mwr_valid        (mwr_valid),
        .mwr_ready        (mwr_ready),
        .mwr_line         (mwr_line),
        .mwr_mac          (mwr_mac),

        .xb_req_valid     (xb_req_valid[2]),
        .xb_req_gnt       (xb_req_gnt[2]),
        .xb_req_op        (xb_req_op[8:6]),
        .xb_req_level     (xb_req_level[5:4]),
        .xb_req_index     (xb_req_index[71:48]),
        .xb_req_slot      (xb_req_slot[17:12]),
        .xb_req_data      (xb_req_data[1535:1024]),
        .xb_rsp_valid     (xb_rsp_valid[2]),
        .walk_rsp_valid   (xb_rsp_valid[1]),
        .xb_rsp_op        (xb_rsp_op),
        .xb_rsp_level     (xb_rsp_level),
        .xb_rsp_index     (xb_rsp_index),
        .xb_rsp_hit       (xb_rsp_hit),
        .xb_rsp_overflow  (xb_rsp_overflow),
        .xb_rsp_victim    (xb_rsp_victim),
        .xb_rsp_vlevel    (xb_rsp_vlevel),
        .xb_rsp_vindex    (xb_rsp_vindex),
        .xb_rsp_block     (xb_rsp_block),

        .md_cmd_valid     (mdc_cmd_valid[2]),
        .md_cmd_ready     (mdc_cmd_ready[2]),
        .md_cmd_write     (mdc_cmd_write[2]),
        .md_cmd_addr      (mdc_cmd_addr[119:80]),
        .md_cmd_tag       (mdc_cmd_tag[17:12]),
        .md_cmd_wdata     (mdc_cmd_wdata[1535:1024]),
        .md_cmd_wstrb     (mdc_cmd_wstrb[191:128]),
        .md_rd_valid      (mdc_rd_valid[2]),
        .md_rd_tag        (mdc_rd_tag[17:12]),
        .md_rd_data       (mdc_rd_data),

        .preq_valid       (xpreq_valid[1]),
        .preq_ready       (xpreq_ready[1]),
        .preq_data        (xpreq_data[219:110]),
        .preq_kind        (xpreq_kind[3:2]),
        .preq_tag         (xpreq_tag[11:6]),
        .pad_valid        (pad_valid),
        .pad_tag          (pad_tag),
        .pad_data         (pad_data),
        .ct_valid         (ct_valid),
        .ct_tag           (ct_tag),
        .ct_data          (ct_data),
        .ct_last          (ct_last),

        .hjob_valid       (hjob_valid[1]),
        .hjob_ready       (hjob_ready[1]),
        .hjob_block       (hjob_block[1023:512]),
        .hjob_pad         (hjob_pad[111:56]),
        .hjob_mac         (hjob_mac[111:56]),
        .hjob_tag         (hjob_tag[11:6]),
        .hres_valid       (hres_valid),
        .hres_tag         (hres_tag),
        .hres_mac         (hres_mac),
        .hres_match       (hres_match),

        .hold_valid       (hold_valid),
        .hold_level       (hold_level),
        .hold_index       (hold_index),
        .vic_free         (vic_free),
        .fill_busy        (fill_busy),
        .fill_level       (fill_level),
        .fill_index       (fill_index),
        .walks_parked     (walks_parked),
        .seq_fail         (seq_fail)
    );

endmodule
