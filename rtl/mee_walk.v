// ============================================================================
// mee_walk.v
// Tree walker with two walk slots
// ============================================================================

module mee_walk (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          test_clear,
  input  wire          scan_enable,
  input  wire          key_loaded,
  input  wire [11:0]   md_base,

  // front end
  input  wire          miss_valid,
  output wire          miss_ready,
  input  wire [23:0]   miss_leaf,
  output reg           done_valid,
  output reg  [23:0]   done_leaf,
  output reg           done_pass,

  // crossbar requester
  output reg           xb_req_valid,
  input  wire          xb_req_gnt,
  output reg  [2:0]    xb_req_op,
  output reg  [1:0]    xb_req_level,
  output reg  [23:0]   xb_req_index,
  output wire [5:0]    xb_req_slot,
  output wire [511:0]  xb_req_data,
  input  wire          xb_rsp_valid,
  input  wire [2:0]    xb_rsp_op,
  input  wire [1:0]    xb_rsp_level,
  input  wire [23:0]   xb_rsp_index,
  input  wire          xb_rsp_hit,
  input  wire [511:0]  xb_rsp_block,

  // metadata client
  output reg           md_cmd_valid,
  input  wire          md_cmd_ready,
  output wire          md_cmd_write,
  output reg  [39:0]   md_cmd_addr,
  output reg  [5:0]    md_cmd_tag,
  output wire [511:0]  md_cmd_wdata,
  output wire [63:0]   md_cmd_wstrb,
  input  wire          md_rd_valid,
  input  wire [5:0]    md_rd_tag,
  input  wire [511:0]  md_rd_data,

  // pad requests
  output reg           preq_valid,
  input  wire          preq_ready,
  output reg  [109:0]  preq_data,
  output wire [1:0]    preq_kind,
  output reg  [5:0]    preq_tag,
  input  wire          pad_valid,
  input  wire [5:0]    pad_tag,
  input  wire [55:0]   pad_data,

  // hash jobs
  output reg           hjob_valid,
  input  wire          hjob_ready,
  output wire [511:0]  hjob_block,
  output wire [55:0]   hjob_pad,
  output wire [55:0]   hjob_mac,
  output reg  [5:0]    hjob_tag,
  input  wire          hres_valid,
  input  wire [5:0]    hres_tag,
  input  wire [55:0]   hres_mac,
  input  wire          hres_match,

  // sequencer
  input  wire          lock_valid,
  input  wire [1:0]    lock_level,
  input  wire [23:0]   lock_index,
  input  wire [3:0]    hold_valid,
  input  wire [7:0]    hold_level,
  input  wire [95:0]   hold_index,
  input  wire          vic_free,
  output wire          fill_busy,
  output reg  [1:0]    fill_level,
  output reg  [23:0]   fill_index,
  output wire          walks_parked,
  input  wire          seq_fail,

  // events
  output reg           ev_walk_fail
);

  localparam [2:0] OP_LOOKUP = 3'd0;
  localparam [2:0] OP_FILL   = 3'd2;

  // slot signals
  wire [1:0]    slot_idle;
  wire [1:0]    slot_merge_open;
  wire [47:0]   slot_leaf;
  wire [5:0]    slot_fetch_levels;
  wire [1:0]    slot_lock_parked;
  wire [1:0]    slot_want_lookup;
  wire [1:0]    slot_lookup_continue;
  wire [3:0]    slot_lookup_level;
  wire [47:0]   slot_lookup_index;
  wire [11:0]   slot_lookup_child;
  wire [1:0]    slot_want_fill;
  wire [3:0]    slot_fill_level;
  wire [47:0]   slot_fill_index;
  wire [1:0]    slot_want_read;
  wire [79:0]   slot_read_address;
  wire [11:0]   slot_read_tag;
  wire [1:0]    slot_want_pad;
  wire [219:0]  slot_pad_request;
  wire [11:0]   slot_pad_tag;
  wire [1:0]    slot_want_hash;
  wire [3:0]    slot_hash_level;
  wire [3071:0] slot_buffers;
  wire [335:0]  slot_pads;
  wire [1:0]    slot_want_done;
  wire [1:0]    slot_done_pass;

  reg  [1:0]    alloc;
  reg  [1:0]    lookup_take;
  reg  [1:0]    fill_take;
  wire [1:0]    rsp_take;
  reg  [1:0]    read_take;
  reg  [1:0]    pad_take;
  reg  [1:0]    hash_take;
  reg  [1:0]    done_take;

  // miss acceptance and merging
  wire merge_0 = slot_merge_open[0] & (slot_leaf[23:0]  == miss_leaf);
  wire merge_1 = slot_merge_open[1] & (slot_leaf[47:24] == miss_leaf);
  wire merge   = merge_0 | merge_1;

  assign miss_ready = merge | slot_idle[0] | slot_idle[1];

  wire accept = miss_valid & miss_ready;

  always @(*) begin
    alloc[0] = accept & ~merge & slot_idle[0];
    alloc[1] = accept & ~merge & ~slot_idle[0] & slot_idle[1];
  end

  // six-bit minor of one slot, as a plain multiplexer tree
  function [5:0] minor_select;
    input [383:0] minors;
    input [5:0]   slot;
    reg   [191:0] stage1;
    reg   [95:0]  stage2;
    reg   [47:0]  stage3;
    reg   [23:0]  stage4;
    reg   [11:0]  stage5;
    integer k;
    begin
      for (k = 0; k < 32; k = k + 1)
        stage1[6*k +: 6] = slot[0] ? minors[12*k + 6 +: 6] : minors[12*k +: 6];
      for (k = 0; k < 16; k = k + 1)
        stage2[6*k +: 6] = slot[1] ? stage1[12*k + 6 +: 6] : stage1[12*k +: 6];
      for (k = 0; k < 8; k = k + 1)
        stage3[6*k +: 6] = slot[2] ? stage2[12*k + 6 +: 6] : stage2[12*k +: 6];
      for (k = 0; k < 4; k = k + 1)
        stage4[6*k +: 6] = slot[3] ? stage3[12*k + 6 +: 6] : stage3[12*k +: 6];
      for (k = 0; k < 2; k = k + 1)
        stage5[6*k +: 6] = slot[4] ? stage4[12*k + 6 +: 6] : stage4[12*k +: 6];
      minor_select = slot[5] ? stage5[11:6] : stage5[5:0];
    end
  endfunction

  // child counters, one extractor for both slots
  wire        response_owner;

  // The child slot is queued with the owner at the grant, so the minor of a
  // returning block is picked by a register and not by the response's level
  wire [5:0] response_slot;

  wire [69:0] rsp_counter   = {xb_rsp_block[63:0], minor_select(xb_rsp_block[447:64], response_slot)};

  // walk slots
  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : walk_slot
      // Each slot extracts its own child counters from a returning line, so
      // the read tag only enables the load and selects no minor.
      wire [69:0] read_counter_l1 = {md_rd_data[63:0], minor_select(md_rd_data[447:64], slot_leaf[24*slot +: 6])};
      wire [69:0] read_counter_l2 = {md_rd_data[63:0], minor_select(md_rd_data[447:64], slot_leaf[24*slot + 6 +: 6])};

      mee_walk_slot #(
        .SLOT (slot)
      ) u_slot (
        .clk                (clk),
        .rst_n              (rst_n),
        .test_clear         (test_clear),
        .scan_enable        (scan_enable),
        .key_loaded         (key_loaded),
        .md_base            (md_base),
        .alloc              (alloc[slot]),
        .alloc_leaf         (miss_leaf),
        .idle               (slot_idle[slot]),
        .merge_open         (slot_merge_open[slot]),
        .leaf               (slot_leaf[24*slot +: 24]),
        .fetch_levels       (slot_fetch_levels[3*slot +: 3]),
        .other_fetch_levels (slot_fetch_levels[3*(1-slot) +: 3]),
        .other_leaf         (slot_leaf[24*(1-slot) +: 24]),
        .hold_valid         (hold_valid),
        .hold_level         (hold_level),
        .hold_index         (hold_index),
        .lock_valid         (lock_valid),
        .lock_level         (lock_level),
        .lock_index         (lock_index),
        .lock_parked        (slot_lock_parked[slot]),
        .want_lookup        (slot_want_lookup[slot]),
        .lookup_continue    (slot_lookup_continue[slot]),
        .lookup_level       (slot_lookup_level[2*slot +: 2]),
        .lookup_index       (slot_lookup_index[24*slot +: 24]),
        .lookup_child       (slot_lookup_child[6*slot +: 6]),
        .lookup_take        (lookup_take[slot]),
        .want_fill          (slot_want_fill[slot]),
        .fill_level         (slot_fill_level[2*slot +: 2]),
        .fill_index         (slot_fill_index[24*slot +: 24]),
        .fill_take          (fill_take[slot]),
        .rsp_take           (rsp_take[slot]),
        .rsp_op             (xb_rsp_op),
        .rsp_level          (xb_rsp_level),
        .rsp_hit            (xb_rsp_hit),
        .rsp_counter        (rsp_counter),
        .want_read          (slot_want_read[slot]),
        .read_address       (slot_read_address[40*slot +: 40]),
        .read_tag           (slot_read_tag[6*slot +: 6]),
        .read_take          (read_take[slot]),
        .md_rd_valid        (md_rd_valid),
        .md_rd_tag          (md_rd_tag),
        .md_rd_data         (md_rd_data),
        .md_rd_counter_l1   (read_counter_l1),
        .md_rd_counter_l2   (read_counter_l2),
        .want_pad           (slot_want_pad[slot]),
        .pad_request        (slot_pad_request[110*slot +: 110]),
        .pad_request_tag    (slot_pad_tag[6*slot +: 6]),
        .pad_take           (pad_take[slot]),
        .pad_valid          (pad_valid),
        .pad_tag            (pad_tag),
        .pad_data           (pad_data),
        .want_hash          (slot_want_hash[slot]),
        .hash_level         (slot_hash_level[2*slot +: 2]),
        .hash_take          (hash_take[slot]),
        .hres_valid         (hres_valid),
        .hres_tag           (hres_tag),
        .hres_match         (hres_match),
        .buffers            (slot_buffers[1536*slot +: 1536]),
        .pads               (slot_pads[168*slot +: 168]),
        .want_done          (slot_want_done[slot]),
        .done_pass          (slot_done_pass[slot]),
        .done_take          (done_take[slot])
      );
    end
  endgenerate

  // crossbar request register
  reg fill_in_flight;
  reg request_slot;
  reg [5:0] request_child;

  wire request_free = ~xb_req_valid | xb_req_gnt;
  wire fill_queued  = xb_req_valid & (xb_req_op == OP_FILL);

  assign fill_busy = fill_queued | fill_in_flight;

  // Fills and hash jobs take turns on one block multiplexer, which saves a
  // second 512-bit selector.
  wire hjob_free   = ~hjob_valid | hjob_ready;
  wire fill_permit = vic_free & ~lock_valid & ~fill_busy & hjob_free;

  always @(*) begin
    lookup_take = 2'b00;
    fill_take   = 2'b00;
    if (request_free) begin
      if (slot_want_lookup[0] && (slot_lookup_continue[0] || !slot_lookup_continue[1]))
        lookup_take[0] = 1'b1;
      else if (slot_want_lookup[1])
        lookup_take[1] = 1'b1;
      else if (fill_permit && slot_want_fill[0])
        fill_take[0] = 1'b1;
      else if (fill_permit && slot_want_fill[1])
        fill_take[1] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      xb_req_valid <= 1'b0;
      xb_req_op    <= OP_LOOKUP;
      xb_req_level <= 2'd0;
      xb_req_index <= 24'd0;
      request_slot <= 1'b0;
      fill_level   <= 2'd0;
      fill_index   <= 24'd0;
    end else if (request_free) begin
      if (lookup_take != 2'b00) begin
        xb_req_valid <= 1'b1;
        xb_req_op    <= OP_LOOKUP;
        xb_req_level <= lookup_take[1] ? slot_lookup_level[3:2]  : slot_lookup_level[1:0];
        xb_req_index <= lookup_take[1] ? slot_lookup_index[47:24] : slot_lookup_index[23:0];
        request_slot  <= lookup_take[1];
        request_child <= lookup_take[1] ? slot_lookup_child[11:6] : slot_lookup_child[5:0];
      end else if (fill_take != 2'b00) begin
        xb_req_valid <= 1'b1;
        xb_req_op    <= OP_FILL;
        xb_req_level <= fill_take[1] ? slot_fill_level[3:2]  : slot_fill_level[1:0];
        xb_req_index <= fill_take[1] ? slot_fill_index[47:24] : slot_fill_index[23:0];
        request_slot <= fill_take[1];
        fill_level   <= fill_take[1] ? slot_fill_level[3:2]  : slot_fill_level[1:0];
        fill_index   <= fill_take[1] ? slot_fill_index[47:24] : slot_fill_index[23:0];
      end else begin
        xb_req_valid <= 1'b0;
      end
    end
  end

  assign xb_req_slot = 6'd0;

  // response owners in grant order
  reg [7:0]  owner_queue;
  reg [47:0] child_queue;
  reg [3:0]  owner_count;

  // Child slots are written through constant part-selects. A part-select
  // at 6 * (count - 1) read as 32-bit arithmetic and was interpreted
  // differently by the Yosys SystemVerilog frontend.
  wire [2:0] last_position = owner_count[2:0] - 3'd1;
  integer    position;

  wire granted = xb_req_valid & xb_req_gnt;

  assign response_owner = owner_queue[0];
  assign response_slot  = child_queue[5:0];
  assign rsp_take[0]    = xb_rsp_valid & ~response_owner;
  assign rsp_take[1]    = xb_rsp_valid &  response_owner;

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      owner_queue    <= 8'd0;
      child_queue    <= 48'd0;
      owner_count    <= 4'd0;
      fill_in_flight <= 1'b0;
    end else begin
      case ({granted, xb_rsp_valid})
        2'b10: begin
          owner_queue[owner_count[2:0]]                   <= request_slot;
          for (position = 0; position < 8; position = position + 1)
            if (owner_count[2:0] == position)
              child_queue[6*position +: 6] <= request_child;
          owner_count                                     <= owner_count + 4'd1;
        end
        2'b01: begin
          owner_queue <= {1'b0, owner_queue[7:1]};
          child_queue <= {6'd0, child_queue[47:6]};
          owner_count <= owner_count - 4'd1;
        end
        2'b11: begin
          owner_queue                                     <= {1'b0, owner_queue[7:1]};
          child_queue                                     <= {6'd0, child_queue[47:6]};
          owner_queue[owner_count[2:0] - 3'd1]            <= request_slot;
          for (position = 0; position < 8; position = position + 1)
            if (last_position == position)
              child_queue[6*position +: 6] <= request_child;
        end
        default: begin
        end
      endcase

      if (granted && xb_req_op == OP_FILL)
        fill_in_flight <= 1'b1;
      else if (xb_rsp_valid && xb_rsp_op == OP_FILL)
        fill_in_flight <= 1'b0;
    end
  end

  // metadata reads
  wire md_free = ~md_cmd_valid | md_cmd_ready;

  always @(*) begin
    read_take[0] = md_free & slot_want_read[0];
    read_take[1] = md_free & slot_want_read[1] & ~slot_want_read[0];
  end

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      md_cmd_valid <= 1'b0;
      md_cmd_addr  <= 40'd0;
      md_cmd_tag   <= 6'd0;
    end else if (md_free) begin
      md_cmd_valid <= |read_take;
      md_cmd_addr  <= read_take[1] ? slot_read_address[79:40] : slot_read_address[39:0];
      md_cmd_tag   <= read_take[1] ? slot_read_tag[11:6]      : slot_read_tag[5:0];
    end
  end

  assign md_cmd_write = 1'b0;
  assign md_cmd_wdata = 512'd0;
  assign md_cmd_wstrb = 64'd0;

  // pad requests
  wire preq_free = ~preq_valid | preq_ready;

  always @(*) begin
    pad_take[0] = preq_free & slot_want_pad[0];
    pad_take[1] = preq_free & slot_want_pad[1] & ~slot_want_pad[0];
  end

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      preq_valid <= 1'b0;
      preq_data  <= 110'd0;
      preq_tag   <= 6'd0;
    end else if (preq_free) begin
      // slot 0 first, as in the take, with no valid in the data select
      preq_valid <= |pad_take;
      preq_data  <= slot_want_pad[0] ? slot_pad_request[109:0] : slot_pad_request[219:110];
      preq_tag   <= slot_want_pad[0] ? slot_pad_tag[5:0]       : slot_pad_tag[11:6];
    end
  end

  assign preq_kind = 2'd0;

  // hash jobs
  reg       hash_slot;
  reg [1:0] hash_level;

  wire hash_permit = hjob_free & (~fill_queued | xb_req_gnt) & (fill_take == 2'b00);

  always @(*) begin
    hash_take[0] = hash_permit & slot_want_hash[0];
    hash_take[1] = hash_permit & slot_want_hash[1] & ~slot_want_hash[0];
  end

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      hjob_valid <= 1'b0;
      hjob_tag   <= 6'd0;
      hash_slot  <= 1'b0;
      hash_level <= 2'd0;
    end else if (hjob_free) begin
      hjob_valid <= |hash_take;
      if (hash_take != 2'b00) begin
        hash_slot  <= hash_take[1];
        hash_level <= hash_take[1] ? slot_hash_level[3:2] : slot_hash_level[1:0];
        hjob_tag   <= 6'd32 + {3'd0, hash_take[1], 2'd0} + {4'd0, hash_take[1] ? slot_hash_level[3:2] : slot_hash_level[1:0]};
      end
    end
  end

  // one buffer multiplexer for the queued fill or the pending hash job
  wire          block_slot    = fill_queued ? request_slot : hash_slot;
  wire [1:0]    block_level   = fill_queued ? xb_req_level : hash_level;
  wire [1535:0] block_buffers = block_slot ? slot_buffers[3071:1536] : slot_buffers[1535:0];
  wire [167:0]  hash_pads     = hash_slot ? slot_pads[335:168] : slot_pads[167:0];

  reg [511:0] block_source;
  reg [55:0]  hash_pad_value;
  always @(*) begin
    case (block_level)
      2'd0:    block_source = block_buffers[511:0];
      2'd1:    block_source = block_buffers[1023:512];
      default: block_source = block_buffers[1535:1024];
    endcase
    case (hash_level)
      2'd0:    hash_pad_value = hash_pads[55:0];
      2'd1:    hash_pad_value = hash_pads[111:56];
      default: hash_pad_value = hash_pads[167:112];
    endcase
  end

  assign xb_req_data = block_source;

  // MAC field hashed as zero
  assign hjob_block = {block_source[511:504], 56'd0, block_source[447:0]};
  assign hjob_mac   = block_source[503:448];
  assign hjob_pad   = hash_pad_value;

  // walk results
  always @(*) begin
    done_take[0] = slot_want_done[0];
    done_take[1] = slot_want_done[1] & ~slot_want_done[0];
  end

  wire walk_failed = |(done_take & ~slot_done_pass);

  reg  [1:0] fail_pending;
  wire [2:0] fail_total = {2'd0, walk_failed} + {2'd0, seq_fail} + {1'b0, fail_pending};

  always @(posedge clk) begin
    if (!rst_n || test_clear) begin
      done_valid   <= 1'b0;
      done_leaf    <= 24'd0;
      done_pass    <= 1'b0;
      ev_walk_fail <= 1'b0;
      fail_pending <= 2'd0;
    end else begin
      done_valid   <= |done_take;
      done_leaf    <= done_take[1] ? slot_leaf[47:24] : slot_leaf[23:0];
      done_pass    <= done_take[1] ? slot_done_pass[1] : slot_done_pass[0];
      ev_walk_fail <= (fail_total != 3'd0);
      if (fail_total > 3'd3)
        fail_pending <= 2'd3;
      else if (fail_total != 3'd0)
        fail_pending <= fail_total[1:0] - 2'd1;
    end
  end

  // lock drain
  assign walks_parked = ~fill_busy & (&slot_lock_parked);

endmodule
