// ============================================================================
// walk_tb.v
// Unit testbench of the tree walker and write-back sequencer
// ============================================================================

`timescale 1ns/1ps

module walk_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam bit [63:0] KEY         = 64'h0F1E_2D3C_4B5A_6978;
  localparam bit [9:0]  REGION_BASE = 10'h2A5;
  localparam bit [11:0] MD_BASE     = 12'h3C0;
  localparam int        WATCHDOG    = 400000;

  localparam bit [2:0] OP_LOOKUP = 3'd0;
  localparam bit [2:0] OP_INCR   = 3'd1;
  localparam bit [2:0] OP_FILL   = 3'd2;
  localparam bit [2:0] OP_WRITE  = 3'd3;
  localparam bit [2:0] OP_DIRTY  = 3'd4;

  bit clk = 1'b0;
  always #0.5 clk = ~clk;

  bit rst_n      = 1'b0;
  bit test_clear = 1'b0;
  bit key_loaded = 1'b1;

  int cycle  = 0;
  int errors = 0;
  int checks = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("CHECK FAIL cycle %0d: %s", cycle, message);
  endtask

  task automatic pass(input string message);
    checks++;
    $display("CHECK PASS cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Reference functions written from the formats
  // --------------------------------------------------------------------------

  function automatic bit [63:0] gf_multiply(bit [63:0] a, bit [63:0] b);
    /*verilator no_inline_task*/
    bit [63:0] product = 64'd0;
    bit [63:0] shifted = a;
    for (int i = 0; i < 64; i++) begin
      if (b[i])
        product ^= shifted;
      shifted = shifted[63] ? ((shifted << 1) ^ 64'h1B) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic bit [63:0] hash_line(bit [511:0] line);
    /*verilator no_inline_task*/
    bit [63:0] accumulator = 64'd0;
    for (int k = 0; k < 8; k++)
      accumulator = gf_multiply(accumulator ^ line[64*k +: 64], KEY);
    return accumulator;
  endfunction

  function automatic bit [63:0] mix(bit [63:0] value);
    /*verilator no_inline_task*/
    bit [63:0] h = value;
    h = (h ^ (h >> 31)) * 64'hBF58_476D_1CE4_E5B9;
    h = (h ^ (h >> 29)) * 64'h94D0_49BB_1331_11EB;
    return h ^ (h >> 32);
  endfunction

  // stand-in for the AES pad of {address, major, minor}
  function automatic bit [55:0] pad_of(bit [109:0] request);
    /*verilator no_inline_task*/
    bit [63:0] h = mix(request[63:0] ^ 64'h5555_AAAA_0F0F_F0F0);
    h = mix(h ^ {18'd0, request[109:64]});
    return h[55:0];
  endfunction

  function automatic bit [511:0] keystream(bit [39:0] address, bit [69:0] counter);
    /*verilator no_inline_task*/
    bit [511:0] stream;
    for (int k = 0; k < 8; k++)
      stream[64*k +: 64] = mix({24'd0, address} ^ mix(counter[63:0] ^ {58'd0, counter[69:64]} + 64'(k)) ^ 64'(k * 977));
    return stream;
  endfunction

  function automatic bit [39:0] block_address(int level, bit [23:0] index);
    bit [39:0] base = {MD_BASE, 28'd0};
    case (level)
      0:       return base + (40'd1 << 27) + 40'(index);
      1:       return base + (40'd1 << 27) + (40'd1 << 24) + 40'(index);
      default: return base + (40'd1 << 27) + (40'd1 << 24) + (40'd1 << 18) + 40'(index);
    endcase
  endfunction

  function automatic bit [69:0] counter_of(bit [511:0] block, int slot);
    return {block[63:0], block[64 + 6*slot +: 6]};
  endfunction

  function automatic bit [55:0] block_mac(bit [511:0] block, int level, bit [23:0] index, bit [69:0] parent_counter);
    /*verilator no_inline_task*/
    bit [511:0] zeroed = block;
    zeroed[503:448] = 56'd0;
    return hash_line(zeroed)[55:0] ^ pad_of({block_address(level, index), parent_counter});
  endfunction

  function automatic bit [511:0] with_mac(bit [511:0] block, bit [55:0] mac);
    bit [511:0] result = block;
    result[503:448] = mac;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  // crossbar, requester 0 is the bench
  logic [2:0]   req_valid;
  logic [2:0]   req_gnt;
  logic [2:0]   req_op    [0:2];
  logic [1:0]   req_level [0:2];
  logic [23:0]  req_index [0:2];
  logic [5:0]   req_slot  [0:2];
  logic [511:0] req_data  [0:2];
  logic [2:0]   rsp_valid;
  logic [2:0]   rsp_op;
  logic [1:0]   rsp_level;
  logic [23:0]  rsp_index;
  logic         rsp_hit;
  logic         rsp_overflow;
  logic         rsp_victim;
  logic [1:0]   rsp_vlevel;
  logic [23:0]  rsp_vindex;
  logic [511:0] rsp_block;

  // metadata clients 1 and 2
  logic         md_valid  [1:2];
  logic         md_ready  [1:2];
  logic         md_write  [1:2];
  logic [39:0]  md_addr   [1:2];
  logic [5:0]   md_tag    [1:2];
  logic [511:0] md_wdata  [1:2];
  logic [63:0]  md_wstrb  [1:2];
  logic         rd_valid;
  logic [5:0]   rd_tag;
  logic [511:0] rd_data;

  // AES, index 0 walk and 1 wb
  logic         preq_valid [0:1];
  logic         preq_ready [0:1];
  logic [109:0] preq_data  [0:1];
  logic [1:0]   preq_kind  [0:1];
  logic [5:0]   preq_tag   [0:1];
  logic         pad_valid;
  logic [5:0]   pad_tag;
  logic [55:0]  pad_data;
  logic         ct_valid;
  logic [5:0]   ct_tag;
  logic [255:0] ct_data;
  logic         ct_last;

  // hash lanes
  logic         hjob_valid [0:1];
  logic         hjob_ready [0:1];
  logic [511:0] hjob_block [0:1];
  logic [55:0]  hjob_pad   [0:1];
  logic [55:0]  hjob_mac   [0:1];
  logic [5:0]   hjob_tag   [0:1];
  logic         hres_valid;
  logic [5:0]   hres_tag;
  logic [55:0]  hres_mac;
  logic         hres_match;

  // front ports
  logic         miss_valid = 1'b0;
  logic         miss_ready;
  logic [23:0]  miss_leaf  = 24'd0;
  logic         done_valid;
  logic [23:0]  done_leaf;
  logic         done_pass;
  logic         ovf_valid  = 1'b0;
  logic         ovf_ready;
  logic [23:0]  ovf_leaf   = 24'd0;
  logic         lock_valid;
  logic [1:0]   lock_level;
  logic [23:0]  lock_index;
  logic         front_drained;
  logic         mwr_valid;
  logic         mwr_ready;
  logic [29:0]  mwr_line;
  logic [55:0]  mwr_mac;

  // registers
  logic         init_start = 1'b0;
  logic [23:0]  init_first = 24'd0;
  logic [24:0]  init_count = 25'd1;
  logic         init_busy;
  logic         init_done;
  logic         inval_all;
  logic         ev_overflow;
  logic         ev_child_fail;
  logic         ev_walk_fail;

  // walker and sequencer
  logic [3:0]   hold_valid;
  logic [7:0]   hold_level;
  logic [95:0]  hold_index;
  logic         vic_free;
  logic         fill_busy;
  logic [1:0]   fill_level;
  logic [23:0]  fill_index;
  logic         walks_parked;
  logic         seq_fail;

  mee_walk u_walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_clear    (test_clear),
    .scan_enable   (1'b0),
    .key_loaded    (key_loaded),
    .md_base       (MD_BASE),
    .miss_valid    (miss_valid),
    .miss_ready    (miss_ready),
    .miss_leaf     (miss_leaf),
    .done_valid    (done_valid),
    .done_leaf     (done_leaf),
    .done_pass     (done_pass),
    .xb_req_valid  (req_valid[1]),
    .xb_req_gnt    (req_gnt[1]),
    .xb_req_op     (req_op[1]),
    .xb_req_level  (req_level[1]),
    .xb_req_index  (req_index[1]),
    .xb_req_slot   (req_slot[1]),
    .xb_req_data   (req_data[1]),
    .xb_rsp_valid  (rsp_valid[1]),
    .xb_rsp_op     (rsp_op),
    .xb_rsp_level  (rsp_level),
    .xb_rsp_index  (rsp_index),
    .xb_rsp_hit    (rsp_hit),
    .xb_rsp_block  (rsp_block),
    .md_cmd_valid  (md_valid[1]),
    .md_cmd_ready  (md_ready[1]),
    .md_cmd_write  (md_write[1]),
    .md_cmd_addr   (md_addr[1]),
    .md_cmd_tag    (md_tag[1]),
    .md_cmd_wdata  (md_wdata[1]),
    .md_cmd_wstrb  (md_wstrb[1]),
    .md_rd_valid   (rd_valid),
    .md_rd_tag     (rd_tag),
    .md_rd_data    (rd_data),
    .preq_valid    (preq_valid[0]),
    .preq_ready    (preq_ready[0]),
    .preq_data     (preq_data[0]),
    .preq_kind     (preq_kind[0]),
    .preq_tag      (preq_tag[0]),
    .pad_valid     (pad_valid),
    .pad_tag       (pad_tag),
    .pad_data      (pad_data),
    .hjob_valid    (hjob_valid[0]),
    .hjob_ready    (hjob_ready[0]),
    .hjob_block    (hjob_block[0]),
    .hjob_pad      (hjob_pad[0]),
    .hjob_mac      (hjob_mac[0]),
    .hjob_tag      (hjob_tag[0]),
    .hres_valid    (hres_valid),
    .hres_tag      (hres_tag),
    .hres_mac      (hres_mac),
    .hres_match    (hres_match),
    .lock_valid    (lock_valid),
    .lock_level    (lock_level),
    .lock_index    (lock_index),
    .hold_valid    (hold_valid),
    .hold_level    (hold_level),
    .hold_index    (hold_index),
    .vic_free      (vic_free),
    .fill_busy     (fill_busy),
    .fill_level    (fill_level),
    .fill_index    (fill_index),
    .walks_parked  (walks_parked),
    .seq_fail      (seq_fail),
    .ev_walk_fail  (ev_walk_fail)
  );

  mee_wb u_wb (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_clear      (test_clear),
    .scan_enable     (1'b0),
    .key_loaded      (key_loaded),
    .region_base     (REGION_BASE),
    .md_base         (MD_BASE),
    .init_start      (init_start),
    .init_first      (init_first),
    .init_count      (init_count),
    .init_busy       (init_busy),
    .init_done       (init_done),
    .inval_all       (inval_all),
    .ev_overflow     (ev_overflow),
    .ev_child_fail   (ev_child_fail),
    .ovf_valid       (ovf_valid),
    .ovf_ready       (ovf_ready),
    .ovf_leaf        (ovf_leaf),
    .lock_valid      (lock_valid),
    .lock_level      (lock_level),
    .lock_index      (lock_index),
    .front_drained   (front_drained),
    .mwr_valid       (mwr_valid),
    .mwr_ready       (mwr_ready),
    .mwr_line        (mwr_line),
    .mwr_mac         (mwr_mac),
    .xb_req_valid    (req_valid[2]),
    .xb_req_gnt      (req_gnt[2]),
    .xb_req_op       (req_op[2]),
    .xb_req_level    (req_level[2]),
    .xb_req_index    (req_index[2]),
    .xb_req_slot     (req_slot[2]),
    .xb_req_data     (req_data[2]),
    .xb_rsp_valid    (rsp_valid[2]),
    .walk_rsp_valid  (rsp_valid[1]),
    .xb_rsp_op       (rsp_op),
    .xb_rsp_level    (rsp_level),
    .xb_rsp_index    (rsp_index),
    .xb_rsp_hit      (rsp_hit),
    .xb_rsp_overflow (rsp_overflow),
    .xb_rsp_victim   (rsp_victim),
    .xb_rsp_vlevel   (rsp_vlevel),
    .xb_rsp_vindex   (rsp_vindex),
    .xb_rsp_block    (rsp_block),
    .md_cmd_valid    (md_valid[2]),
    .md_cmd_ready    (md_ready[2]),
    .md_cmd_write    (md_write[2]),
    .md_cmd_addr     (md_addr[2]),
    .md_cmd_tag      (md_tag[2]),
    .md_cmd_wdata    (md_wdata[2]),
    .md_cmd_wstrb    (md_wstrb[2]),
    .md_rd_valid     (rd_valid),
    .md_rd_tag       (rd_tag),
    .md_rd_data      (rd_data),
    .preq_valid      (preq_valid[1]),
    .preq_ready      (preq_ready[1]),
    .preq_data       (preq_data[1]),
    .preq_kind       (preq_kind[1]),
    .preq_tag        (preq_tag[1]),
    .pad_valid       (pad_valid),
    .pad_tag         (pad_tag),
    .pad_data        (pad_data),
    .ct_valid        (ct_valid),
    .ct_tag          (ct_tag),
    .ct_data         (ct_data),
    .ct_last         (ct_last),
    .hjob_valid      (hjob_valid[1]),
    .hjob_ready      (hjob_ready[1]),
    .hjob_block      (hjob_block[1]),
    .hjob_pad        (hjob_pad[1]),
    .hjob_mac        (hjob_mac[1]),
    .hjob_tag        (hjob_tag[1]),
    .hres_valid      (hres_valid),
    .hres_tag        (hres_tag),
    .hres_mac        (hres_mac),
    .hres_match      (hres_match),
    .hold_valid      (hold_valid),
    .hold_level      (hold_level),
    .hold_index      (hold_index),
    .vic_free        (vic_free),
    .fill_busy       (fill_busy),
    .fill_level      (fill_level),
    .fill_index      (fill_index),
    .walks_parked    (walks_parked),
    .seq_fail        (seq_fail)
  );

  // --------------------------------------------------------------------------
  // Counter cache and crossbar model
  // --------------------------------------------------------------------------

  bit         cache_valid [0:127][0:1];
  bit         cache_dirty [0:127][0:1];
  bit         cache_mru   [0:127];
  bit [18:0]  cache_tag   [0:127][0:1];
  bit [511:0] cache_data  [0:127][0:1];
  bit [511:0] root_store  [0:63];

  typedef struct packed {
    logic [2:0]   valid;
    logic [2:0]   op;
    logic [1:0]   level;
    logic [23:0]  index;
    logic         hit;
    logic         overflow;
    logic         victim;
    logic [1:0]   vlevel;
    logic [23:0]  vindex;
    logic [511:0] block;
  } response_t;

  response_t response_pipe [0:4];
  int        grant_pointer = 0;
  int        grant_cycle [0:2];

  function automatic logic [2:0] grant_of(logic [2:0] valid, int pointer);
    for (int k = 0; k < 3; k++) begin
      int r = (pointer + k) % 3;
      if (valid[r])
        return 3'(1 << r);
    end
    return 3'b000;
  endfunction

  assign req_gnt = grant_of(req_valid, grant_pointer);

  assign rsp_valid    = response_pipe[4].valid;
  assign rsp_op       = response_pipe[4].op;
  assign rsp_level    = response_pipe[4].level;
  assign rsp_index    = response_pipe[4].index;
  assign rsp_hit      = response_pipe[4].hit;
  assign rsp_overflow = response_pipe[4].overflow;
  assign rsp_victim   = response_pipe[4].victim;
  assign rsp_vlevel   = response_pipe[4].vlevel;
  assign rsp_vindex   = response_pipe[4].vindex;
  assign rsp_block    = response_pipe[4].block;

  function automatic int find_way(int level, bit [23:0] index);
    int set = index[6:0];
    for (int w = 0; w < 2; w++)
      if (cache_valid[set][w] && cache_tag[set][w] == {2'(level), index[23:7]})
        return w;
    return -1;
  endfunction

  function automatic response_t cache_operation(int requester, bit [2:0] op, int level, bit [23:0] index,
                                                int slot, bit [511:0] data);
    response_t r;
    int set = index[6:0];
    int way;
    r = '0;
    r.valid[requester] = 1'b1;
    r.op    = op;
    r.level = 2'(level);
    r.index = index;
    if (level == 3) begin
      r.hit = 1'b1;
      case (op)
        OP_LOOKUP: r.block = root_store[index[5:0]];
        OP_INCR: begin
          if (root_store[index[5:0]][64 + 6*slot +: 6] == 6'd63) begin
            r.overflow = 1'b1;
          end else begin
            root_store[index[5:0]][64 + 6*slot +: 6] += 6'd1;
          end
          r.block = root_store[index[5:0]];
        end
        OP_FILL, OP_WRITE: root_store[index[5:0]] = data;
        default: ;
      endcase
      return r;
    end
    way = find_way(level, index);
    case (op)
      OP_LOOKUP: begin
        if (way >= 0) begin
          r.hit = 1'b1;
          r.block = cache_data[set][way];
          cache_mru[set] = way[0];
        end
      end
      OP_INCR: begin
        if (way >= 0) begin
          r.hit = 1'b1;
          if (cache_data[set][way][64 + 6*slot +: 6] == 6'd63) begin
            r.overflow = 1'b1;
          end else begin
            cache_data[set][way][64 + 6*slot +: 6] += 6'd1;
            cache_dirty[set][way] = 1'b1;
          end
          r.block = cache_data[set][way];
          cache_mru[set] = way[0];
        end
      end
      OP_FILL: begin
        if (way >= 0) begin
          r.hit = 1'b1;
        end else begin
          int target = !cache_valid[set][0] ? 0 : !cache_valid[set][1] ? 1 : (cache_mru[set] ? 0 : 1);
          if (cache_valid[set][target] && cache_dirty[set][target]) begin
            r.victim = 1'b1;
            r.vlevel = cache_tag[set][target][18:17];
            r.vindex = {cache_tag[set][target][16:0], 7'(set)};
            r.block  = cache_data[set][target];
          end
          cache_valid[set][target] = 1'b1;
          cache_dirty[set][target] = 1'b0;
          cache_tag[set][target]   = {2'(level), index[23:7]};
          cache_data[set][target]  = data;
          cache_mru[set]           = target[0];
        end
      end
      OP_WRITE: begin
        if (way >= 0) begin
          r.hit = 1'b1;
          cache_data[set][way]  = data;
          cache_dirty[set][way] = 1'b1;
          cache_mru[set]        = way[0];
        end
      end
      OP_DIRTY: begin
        if (way >= 0) begin
          r.hit = 1'b1;
          cache_dirty[set][way] = 1'b1;
          cache_mru[set]        = way[0];
        end
      end
      default: ;
    endcase
    return r;
  endfunction

  always @(posedge clk) begin
    response_t granted;
    granted = '0;
    for (int r = 0; r < 3; r++) begin
      if (req_gnt[r]) begin
        granted = cache_operation(r, req_op[r], req_level[r], req_index[r], req_slot[r], req_data[r]);
        grant_cycle[r] <= cycle;
        grant_pointer <= (r + 1) % 3;
      end
    end
    if (inval_all) begin
      for (int s = 0; s < 128; s++) begin
        cache_valid[s][0] = 1'b0;
        cache_valid[s][1] = 1'b0;
        cache_dirty[s][0] = 1'b0;
        cache_dirty[s][1] = 1'b0;
      end
    end
    response_pipe[0] <= granted;
    for (int s = 1; s < 5; s++)
      response_pipe[s] <= response_pipe[s-1];
  end

  bit trace  = 1'b0;
  bit trace2 = 1'b0;
  initial trace  = $test$plusargs("trace");
  initial trace2 = $test$plusargs("events");

  always @(posedge clk) begin
    if (trace && cycle < 40)
      $display("%0d wb state %0d xb_req_valid %0d req_valid %b gnt %b init_start %0d pending %0d", cycle, u_wb.state, u_wb.xb_req_valid, req_valid, req_gnt, init_start, u_wb.init_pending);
    if (trace) begin
      for (int r = 0; r < 3; r++)
        if (req_gnt[r])
          $display("%0d grant r%0d op %0d level %0d index %0h slot %0d", cycle, r, req_op[r], req_level[r], req_index[r], req_slot[r]);
      if (rsp_valid != 3'b000)
        $display("%0d response %b op %0d hit %0d overflow %0d victim %0d", cycle, rsp_valid, rsp_op, rsp_hit, rsp_overflow, rsp_victim);
    end
  end

  // walk slot events seen by the directed tests
  int  drains        = 0;
  int  fills_locked  = 0;
  logic [2:0]  slot_state [0:1];
  logic [23:0] slot_leaf  [0:1];

  assign slot_state[0] = u_walk.walk_slot[0].u_slot.state;
  assign slot_state[1] = u_walk.walk_slot[1].u_slot.state;
  assign slot_leaf[0]  = u_walk.walk_slot[0].u_slot.leaf_register;
  assign slot_leaf[1]  = u_walk.walk_slot[1].u_slot.leaf_register;

  logic [2:0] state_previous [0:1];
  logic       lock_previous = 1'b0;
  always @(posedge clk) begin
    if (trace2) begin
      for (int k = 0; k < 2; k++)
        if (slot_state[k] != state_previous[k])
          $display("%0d slot %0d leaf %0d state %0d -> %0d", cycle, k, slot_leaf[k], state_previous[k], slot_state[k]);
      if (lock_valid != lock_previous)
        $display("%0d lock %0d level %0d index %0d", cycle, lock_valid, lock_level, lock_index);
      if (rsp_valid[1] && rsp_op == OP_FILL && rsp_victim)
        $display("%0d victim level %0d index %0d", cycle, rsp_vlevel, rsp_vindex);
    end
    state_previous[0] <= slot_state[0];
    state_previous[1] <= slot_state[1];
    lock_previous     <= lock_valid;
  end

  logic [1:0] draining_previous = 2'b00;
  always @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (slot_state[k] == 3'd4 && !draining_previous[k])
        drains++;
      draining_previous[k] <= (slot_state[k] == 3'd4);
      if (slot_state[k] == 3'd3 && lock_valid && lock_level == 2'd1 && slot_leaf[k][23:6] == lock_index[17:0])
        fills_locked++;
    end
  end

  // the sequencer's victim register must be empty whenever a victim arrives
  always @(posedge clk) begin
    if (rsp_valid[1] && rsp_op == OP_FILL && rsp_victim && u_wb.victim_valid)
      fail("victim arrived while the victim register was full");
  end

  // --------------------------------------------------------------------------
  // Metadata model: reads snapshot at acceptance, any return order
  // --------------------------------------------------------------------------

  bit [511:0] dram [bit [39:0]];
  int         md_stall_percent = 20;
  int         md_latency_min   = 12;
  int         md_latency_max   = 40;
  int         md_turn          = 1;
  int         md_writes        = 0;
  int         md_reads         = 0;
  int         read_count [bit [39:0]];
  bit [39:0]  slow_address     = 40'd0;
  int         slow_extra       = 0;

  typedef struct {
    int         ready_cycle;
    bit [39:0]  address;
    bit [5:0]   tag;
    bit [511:0] data;
  } read_return_t;

  // one read can be held until another chosen read returns
  bit [39:0]  held_address    = 40'd0;
  bit [39:0]  release_address = 40'd0;
  bit         hold_armed      = 1'b0;

  read_return_t read_queue [$];

  function automatic bit [511:0] dram_read(bit [39:0] address);
    if (dram.exists(address))
      return dram[address];
    return 512'd0;
  endfunction

  logic md_stall;
  always @(posedge clk) md_stall <= ($urandom_range(99) < md_stall_percent);

  always_comb begin
    md_ready[1] = 1'b0;
    md_ready[2] = 1'b0;
    if (!md_stall) begin
      if (md_valid[md_turn])
        md_ready[md_turn] = 1'b1;
      else if (md_valid[3 - md_turn])
        md_ready[3 - md_turn] = 1'b1;
    end
  end

  always @(posedge clk) begin
    for (int c = 1; c <= 2; c++) begin
      if (md_valid[c] && md_ready[c]) begin
        md_turn <= 3 - c;
        if (md_write[c]) begin
          if (md_wstrb[c] != {64{1'b1}})
            fail("partial metadata write from the hub");
          dram[md_addr[c]] = md_wdata[c];
          md_writes++;
        end else begin
          read_return_t entry;
          entry.ready_cycle = cycle + $urandom_range(md_latency_max, md_latency_min);
          // one chosen read is held back once
          if (slow_extra > 0 && md_addr[c] == slow_address) begin
            entry.ready_cycle += slow_extra;
            slow_extra = 0;
          end
          entry.address     = md_addr[c];
          entry.tag         = md_tag[c];
          entry.data        = dram_read(md_addr[c]);
          if (hold_armed && md_addr[c] == held_address)
            entry.ready_cycle = 32'h7fff_ffff;
          read_queue.push_back(entry);
          md_reads++;
          read_count[md_addr[c]] = read_count.exists(md_addr[c]) ? read_count[md_addr[c]] + 1 : 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    int pick;
    pick = -1;
    rd_valid <= 1'b0;
    for (int k = 0; k < read_queue.size(); k++) begin
      if (pick < 0 && read_queue[k].ready_cycle <= cycle)
        pick = k;
    end
    if (pick >= 0) begin
      if (hold_armed && read_queue[pick].address == release_address) begin
        hold_armed = 1'b0;
        foreach (read_queue[k])
          if (read_queue[k].address == held_address)
            read_queue[k].ready_cycle = cycle + 1;
      end
      rd_valid <= 1'b1;
      rd_tag   <= read_queue[pick].tag;
      rd_data  <= read_queue[pick].data;
      read_queue.delete(pick);
    end
  end

  // --------------------------------------------------------------------------
  // Data lines held by the AES model
  // --------------------------------------------------------------------------

  bit [69:0]  line_counter [bit [29:0]];

  function automatic bit [511:0] plain_of(bit [29:0] line);
    /*verilator no_inline_task*/
    return {mix(64'(line) ^ 1), mix(64'(line) ^ 2), mix(64'(line) ^ 3), mix(64'(line) ^ 4),
            mix(64'(line) ^ 5), mix(64'(line) ^ 6), mix(64'(line) ^ 7), mix(64'(line) ^ 8)};
  endfunction

  function automatic bit [511:0] cipher_of(bit [29:0] line, bit [69:0] counter);
    /*verilator no_inline_task*/
    return plain_of(line) ^ keystream({REGION_BASE, line}, counter);
  endfunction

  function automatic bit [39:0] mac_line_address(bit [29:0] line);
    return {MD_BASE, 28'd0} + 40'(line >> 3);
  endfunction

  // data MAC written as the front end would
  task automatic store_data_mac(bit [29:0] line, bit [55:0] mac);
    bit [511:0] macs = dram_read(mac_line_address(line));
    macs[64*line[2:0] +: 64] = {8'd0, mac};
    dram[mac_line_address(line)] = macs;
  endtask

  // data line written under a counter, with its MAC
  task automatic write_line(bit [29:0] line, bit [69:0] counter);
    bit [511:0] cipher = cipher_of(line, counter);
    line_counter[line] = counter;
    store_data_mac(line, hash_line(cipher)[55:0] ^ pad_of({{REGION_BASE, line}, counter}));
  endtask

  // --------------------------------------------------------------------------
  // AES model: pads in request order, two beats for kinds 1 and 3
  // --------------------------------------------------------------------------

  typedef struct {
    int         ready_cycle;
    bit [5:0]   tag;
    bit [55:0]  pad;
    bit         beats;
    bit [511:0] cipher;
  } pad_return_t;

  pad_return_t pad_queue [$];
  pad_return_t beat_queue [$];
  int          aes_turn       = 0;
  int          last_pad_ready = 0;
  int          pad_requests   = 0;
  logic        aes_stall;

  always @(posedge clk) aes_stall <= ($urandom_range(99) < 15);

  always_comb begin
    preq_ready[0] = 1'b0;
    preq_ready[1] = 1'b0;
    if (!aes_stall) begin
      if (preq_valid[aes_turn])
        preq_ready[aes_turn] = 1'b1;
      else if (preq_valid[1 - aes_turn])
        preq_ready[1 - aes_turn] = 1'b1;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (preq_valid[c] && preq_ready[c]) begin
        pad_return_t entry;
        bit [29:0] line;
        aes_turn <= 1 - c;
        pad_requests++;
        entry.ready_cycle = ((cycle + 6) > last_pad_ready ? (cycle + 6) : last_pad_ready) + $urandom_range(4);
        last_pad_ready    = entry.ready_cycle;
        entry.tag         = preq_tag[c];
        entry.pad         = pad_of(preq_data[c]);
        entry.beats       = (preq_kind[c] == 2'd1) || (preq_kind[c] == 2'd3);
        entry.cipher      = 512'd0;
        if (entry.beats) begin
          if (preq_data[c][109:100] != REGION_BASE)
            fail("data pad request outside the region");
          line = preq_data[c][99:70];
          if (preq_kind[c] == 2'd1)
            entry.cipher = cipher_of(line, line_counter.exists(line) ? line_counter[line] : 70'd0);
          else begin
            entry.cipher = cipher_of(line, preq_data[c][69:0]);
            line_counter[line] = preq_data[c][69:0];
          end
          beat_queue.push_back(entry);
        end
        if (c == 0 && preq_kind[c] != 2'd0)
          fail("walker pad request with a data kind");
        pad_queue.push_back(entry);
      end
    end
  end

  always @(posedge clk) begin
    pad_valid <= 1'b0;
    if (pad_queue.size() > 0 && pad_queue[0].ready_cycle <= cycle) begin
      pad_valid <= 1'b1;
      pad_tag   <= pad_queue[0].tag;
      pad_data  <= pad_queue[0].pad;
      void'(pad_queue.pop_front());
    end
  end

  bit beat_second = 1'b0;
  always @(posedge clk) begin
    ct_valid <= 1'b0;
    ct_last  <= 1'b0;
    if (beat_queue.size() > 0 && beat_queue[0].ready_cycle + 1 <= cycle) begin
      ct_valid <= 1'b1;
      ct_tag   <= beat_queue[0].tag;
      ct_data  <= beat_second ? beat_queue[0].cipher[511:256] : beat_queue[0].cipher[255:0];
      ct_last  <= beat_second;
      if (beat_second)
        void'(beat_queue.pop_front());
      beat_second = ~beat_second;
    end
  end

  // --------------------------------------------------------------------------
  // Hash lane model
  // --------------------------------------------------------------------------

  typedef struct {
    int        ready_cycle;
    bit [5:0]  tag;
    bit [55:0] mac;
    bit        match;
  } hash_return_t;

  hash_return_t hash_queue [$];
  int           lane_turn = 0;

  always_comb begin
    hjob_ready[0] = 1'b0;
    hjob_ready[1] = 1'b0;
    if (hjob_valid[lane_turn])
      hjob_ready[lane_turn] = 1'b1;
    else if (hjob_valid[1 - lane_turn])
      hjob_ready[1 - lane_turn] = 1'b1;
  end

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (hjob_valid[c] && hjob_ready[c]) begin
        hash_return_t entry;
        lane_turn <= 1 - c;
        entry.ready_cycle = cycle + 10;
        entry.tag         = hjob_tag[c];
        entry.mac         = hash_line(hjob_block[c])[55:0] ^ hjob_pad[c];
        entry.match       = (entry.mac == hjob_mac[c]);
        hash_queue.push_back(entry);
      end
    end
  end

  always @(posedge clk) begin
    hres_valid <= 1'b0;
    if (hash_queue.size() > 0 && hash_queue[0].ready_cycle <= cycle) begin
      hres_valid <= 1'b1;
      hres_tag   <= hash_queue[0].tag;
      hres_mac   <= hash_queue[0].mac;
      hres_match <= hash_queue[0].match;
      void'(hash_queue.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Front end model: MAC writes, events and the bench requester
  // --------------------------------------------------------------------------

  int mac_writes       = 0;
  int overflow_events  = 0;
  int child_fail_count = 0;
  int walk_fail_count  = 0;
  int init_done_count  = 0;
  int inval_count      = 0;

  assign mwr_ready = 1'b1;

  always @(posedge clk) begin
    if (mwr_valid && mwr_ready) begin
      store_data_mac(mwr_line, mwr_mac);
      mac_writes++;
    end
    if (ev_overflow)
      overflow_events++;
    if (ev_child_fail)
      child_fail_count++;
    if (ev_walk_fail)
      walk_fail_count++;
    if (init_done)
      init_done_count++;
    if (inval_all)
      inval_count++;
  end

  int done_count [bit [23:0]];
  bit done_result [bit [23:0]];

  always @(posedge clk) begin
    if (done_valid) begin
      done_count[done_leaf]  = done_count.exists(done_leaf) ? done_count[done_leaf] + 1 : 1;
      done_result[done_leaf] = done_pass;
    end
  end

  // bench requester 0
  bit front_busy = 1'b0;

  logic         front_valid = 1'b0;
  logic [2:0]   front_op    = OP_LOOKUP;
  logic [1:0]   front_level = 2'd0;
  logic [23:0]  front_index = 24'd0;
  logic [5:0]   front_slot  = 6'd0;

  assign req_valid[0] = front_valid;
  assign req_op[0]    = front_op;
  assign req_level[0] = front_level;
  assign req_index[0] = front_index;
  assign req_slot[0]  = front_slot;
  assign req_data[0]  = 512'd0;

  // Requests are presented and sampled at the falling edge to avoid racing
  // the design's rising edge.
  bit        front_inflight = 1'b0;
  bit [23:0] front_leaf     = 24'd0;

  task automatic front_operation(input bit [2:0] op, input int level, input bit [23:0] index, input int slot,
                                 output bit hit, output bit overflow, output bit [511:0] block);
    while (front_busy)
      @(negedge clk);
    front_busy = 1'b1;
    @(negedge clk);
    forever begin
      if (level == 0 && lock_covers(index)) begin
        front_valid = 1'b0;
      end else begin
        front_op    = op;
        front_level = 2'(level);
        front_index = index;
        front_slot  = 6'(slot);
        front_valid = 1'b1;
        #0.1;
        if (req_gnt[0])
          break;
      end
      @(negedge clk);
    end
    front_inflight = 1'b1;
    front_leaf     = index;
    @(negedge clk);
    front_valid = 1'b0;
    while (!rsp_valid[0])
      @(negedge clk);
    hit      = rsp_hit;
    overflow = rsp_overflow;
    block    = rsp_block;
    front_inflight = 1'b0;
    front_busy     = 1'b0;
  endtask

  assign front_drained = ~(front_inflight & lock_covers(front_leaf));

  bit miss_busy = 1'b0;

  task automatic send_miss(input bit [23:0] leaf, output int ticket);
    while (miss_busy)
      @(negedge clk);
    miss_busy = 1'b1;
    @(negedge clk);
    miss_valid = 1'b1;
    miss_leaf  = leaf;
    #0.1;
    while (!miss_ready) begin
      @(negedge clk);
      #0.1;
    end
    ticket = done_count.exists(leaf) ? done_count[leaf] : 0;
    @(negedge clk);
    miss_valid = 1'b0;
    miss_busy  = 1'b0;
  endtask

  task automatic wait_done(input bit [23:0] leaf, input int ticket, output bit passed);
    while (!(done_count.exists(leaf) && done_count[leaf] > ticket))
      @(posedge clk);
    passed = done_result[leaf];
  endtask

  function automatic bit lock_covers(bit [23:0] leaf);
    if (!lock_valid)
      return 1'b0;
    case (lock_level)
      2'd0:    return lock_index == leaf;
      2'd1:    return lock_index == {6'd0, leaf[23:6]};
      2'd2:    return lock_index == {12'd0, leaf[23:12]};
      default: return lock_index == {18'd0, leaf[23:18]};
    endcase
  endfunction

  // expected counters of every data line touched
  bit [69:0] expected [bit [29:0]];

  function automatic bit [69:0] expected_of(bit [29:0] line);
    return expected.exists(line) ? expected[line] : 70'd0;
  endfunction

  task automatic make_leaf_present(input bit [23:0] leaf);
    bit hit;
    bit overflow;
    bit [511:0] block;
    bit passed;
    int ticket;
    forever begin
      while (lock_covers(leaf))
        @(negedge clk);
      front_operation(OP_LOOKUP, 0, leaf, 0, hit, overflow, block);
      if (hit)
        break;
      send_miss(leaf, ticket);
      wait_done(leaf, ticket, passed);
      if (!passed) begin
        fail($sformatf("walk of leaf %0d failed", leaf));
        break;
      end
    end
  endtask

  // a write as the front end does it: INCR, overflow, miss and retry
  task automatic front_write(input bit [23:0] leaf, input int slot);
    bit hit;
    bit overflow;
    bit [511:0] block;
    bit passed;
    int ticket;
    bit [29:0] line = {leaf, 6'(slot)};
    forever begin
      while (lock_covers(leaf))
        @(negedge clk);
      front_operation(OP_INCR, 0, leaf, slot, hit, overflow, block);
      if (hit && !overflow) begin
        bit [69:0] want = expected_of(line) + 70'd1;
        if (counter_of(block, slot) != want)
          fail($sformatf("line %0h counter %0h, expected %0h", line, counter_of(block, slot), want));
        expected[line] = counter_of(block, slot);
        write_line(line, counter_of(block, slot));
        break;
      end else if (hit) begin
        @(negedge clk);
        ovf_valid = 1'b1;
        ovf_leaf  = leaf;
        #0.1;
        while (!ovf_ready) begin
          @(negedge clk);
          #0.1;
        end
        @(negedge clk);
        ovf_valid = 1'b0;
        while (lock_valid)
          @(negedge clk);
        begin
          bit [63:0] major = expected_of(line)[69:6] + 64'd1;
          for (int j = 0; j < 64; j++)
            expected[{leaf, 6'(j)}] = {major, 6'd0};
        end
      end else begin
        send_miss(leaf, ticket);
        wait_done(leaf, ticket, passed);
        if (!passed) begin
          fail($sformatf("walk of leaf %0d failed during a write", leaf));
          break;
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Tree checks
  // --------------------------------------------------------------------------

  function automatic bit cached(int level, bit [23:0] index, output bit [511:0] block);
    int way = find_way(level, index);
    if (level == 3) begin
      block = root_store[index[5:0]];
      return 1'b1;
    end
    if (way < 0)
      return 1'b0;
    block = cache_data[index[6:0]][way];
    return 1'b1;
  endfunction

  // the newest copy of a block: cache, else metadata
  function automatic bit [511:0] current_block(int level, bit [23:0] index);
    bit [511:0] block;
    if (cached(level, index, block))
      return block;
    return dram_read(block_address(level, index));
  endfunction

  // every uncached block verifies under its parent's newest counter
  task automatic check_tree(input string name, input int first_leaf, input int leaves);
    int bad = 0;
    int seen = 0;
    for (int level = 0; level < 3; level++) begin
      int shift = 6 * level;
      int first = first_leaf >> shift;
      int last  = (first_leaf + leaves - 1) >> shift;
      for (int index = first; index <= last; index++) begin
        bit [511:0] block;
        bit [511:0] parent;
        if (cached(level, 24'(index), block))
          continue;
        block  = dram_read(block_address(level, 24'(index)));
        parent = current_block(level + 1, 24'(index >> 6));
        seen++;
        if (block[503:448] != block_mac(block, level, 24'(index), counter_of(parent, index % 64))) begin
          bad++;
          if (bad < 5)
            $display("  level %0d block %0h does not verify", level, index);
        end
      end
    end
    if (bad == 0)
      pass($sformatf("%s: %0d uncached blocks verify under their parents", name, seen));
    else
      fail($sformatf("%s: %0d of %0d uncached blocks fail", name, bad, seen));
  endtask

  // every data line written verifies under its leaf's newest counter
  task automatic check_lines(input string name);
    int bad = 0;
    int seen = 0;
    foreach (expected[line]) begin
      bit [511:0] leaf = current_block(0, line[29:6]);
      bit [69:0]  counter = counter_of(leaf, line[5:0]);
      bit [511:0] macs;
      if (!line_counter.exists(line))
        continue;
      seen++;
      macs = dram_read(mac_line_address(line));
      if (counter != expected[line] || line_counter[line] != counter ||
          macs[64*line[2:0] +: 56] != (hash_line(cipher_of(line, counter))[55:0] ^ pad_of({{REGION_BASE, line}, counter}))) begin
        bad++;
        if (bad < 5)
          $display("  line %0h counter %0h expected %0h", line, counter, expected[line]);
      end
    end
    if (bad == 0)
      pass($sformatf("%s: %0d data lines match their counters and MACs", name, seen));
    else
      fail($sformatf("%s: %0d of %0d data lines wrong", name, bad, seen));
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 60) begin
      @(posedge clk);
      if (u_wb.state == 0 && !u_wb.victim_valid && u_walk.slot_idle == 2'b11 && !fill_busy &&
          read_queue.size() == 0 && pad_queue.size() == 0 && hash_queue.size() == 0 &&
          req_valid == 3'b000)
        quiet++;
      else
        quiet = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic initialize(input int first, input int count);
    @(negedge clk);
    init_first = 24'(first);
    init_count = 25'(count);
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    while (init_done_count == 0 || init_busy)
      @(posedge clk);
    expected.delete();
    line_counter.delete();
  endtask

  // zero tree written straight into the metadata model
  task automatic preload_zero_tree(input int leaves);
    for (int level = 0; level < 3; level++)
      for (int index = 0; index <= (leaves - 1) >> (6 * level); index++)
        dram[block_address(level, 24'(index))] = with_mac(512'd0, pad_of({block_address(level, 24'(index)), 70'd0}));
  endtask

  task automatic test_init();
    int bad = 0;
    int previous = init_done_count;
    initialize(100, 200);
    if (init_done_count != previous + 1 || inval_count == 0)
      fail("initialization pulses");
    for (int r = 0; r < 64; r++)
      if (root_store[r] != 512'd0)
        bad++;
    for (int level = 0; level < 3; level++) begin
      for (int index = 100 >> (6 * level); index <= 299 >> (6 * level); index++) begin
        bit [511:0] block = dram_read(block_address(level, 24'(index)));
        if (block != with_mac(512'd0, pad_of({block_address(level, 24'(index)), 70'd0})))
          bad++;
      end
    end
    if (bad == 0)
      pass("initialization wrote zero root blocks and zero blocks with MACs");
    else
      fail($sformatf("initialization: %0d blocks wrong", bad));
    check_tree("after initialization", 100, 200);
  endtask

  // full miss timing: L1, L2, L3 granted in the three cycles after the miss
  task automatic test_full_miss();
    int accept_cycle;
    int lookup_cycles [0:2];
    int pad_cycle;
    int ticket;
    bit passed;
    int seen = 0;
    fork
      begin
        send_miss(24'd150, ticket);
      end
      begin
        @(posedge clk);
        while (!(miss_valid && miss_ready))
          @(posedge clk);
        accept_cycle = cycle;
        while (seen < 3) begin
          @(posedge clk);
          if (req_gnt[1] && req_op[1] == OP_LOOKUP) begin
            lookup_cycles[seen] = cycle;
            seen++;
          end
        end
        while (!(preq_valid[0] && preq_data[0][109:70] == block_address(2, 24'd0)))
          @(posedge clk);
        pad_cycle = cycle;
      end
    join
    wait_done(24'd150, ticket, passed);
    if (lookup_cycles[0] == accept_cycle + 1 && lookup_cycles[1] == accept_cycle + 2 &&
        lookup_cycles[2] == accept_cycle + 3)
      pass("full miss: L1, L2 and L3 lookups granted in consecutive cycles after the miss");
    else
      fail($sformatf("full miss lookups at +%0d +%0d +%0d", lookup_cycles[0] - accept_cycle,
                     lookup_cycles[1] - accept_cycle, lookup_cycles[2] - accept_cycle));
    if (pad_cycle == accept_cycle + 10)
      pass("full miss: L2 pad request presented 10 cycles after the miss (root lookup 6 cycles)");
    else
      fail($sformatf("full miss: L2 pad request %0d cycles after the miss", pad_cycle - accept_cycle));
    if (passed)
      pass("full miss walk passed");
    else
      fail("full miss walk failed");
    begin
      bit [511:0] block;
      if (cached(0, 24'd150, block) && cached(1, 24'd2, block) && cached(2, 24'd0, block))
        pass("full miss filled L2, L1 and the leaf");
      else
        fail("full miss did not fill every level");
    end
  endtask

  task automatic test_partial_miss();
    int ticket;
    bit passed;
    int reads = md_reads;
    send_miss(24'd151, ticket);
    wait_done(24'd151, ticket, passed);
    if (passed && md_reads == reads + 1)
      pass("walk below a cached L1 fetched only the leaf and passed");
    else
      fail($sformatf("partial miss: pass %0d, reads %0d", passed, md_reads - reads));
  endtask

  task automatic test_tamper();
    int ticket;
    bit passed;
    int fails = walk_fail_count;
    bit [511:0] block = dram_read(block_address(0, 24'd170));
    block[100] = ~block[100];
    dram[block_address(0, 24'd170)] = block;
    send_miss(24'd170, ticket);
    wait_done(24'd170, ticket, passed);
    repeat (3) @(posedge clk);
    if (!passed && walk_fail_count == fails + 1)
      pass("tampered leaf answered fail and counted");
    else
      fail("tampered leaf not detected");
    block[100] = ~block[100];
    dram[block_address(0, 24'd170)] = block;

    // replayed L1 block: an old copy under an older counter
    begin
      bit [511:0] old_l1 = dram_read(block_address(1, 24'd4));
      bit [511:0] newer  = old_l1;
      bit [511:0] parent = current_block(2, 24'd0);
      newer[64 + 6*10 +: 6] = 6'd5;
      dram[block_address(1, 24'd4)] = with_mac(newer, block_mac(newer, 1, 24'd4, counter_of(parent, 4) + 70'd1));
      fails = walk_fail_count;
      send_miss(24'd260, ticket);
      wait_done(24'd260, ticket, passed);
      if (!passed)
        pass("leaf under a replayed L1 answered fail");
      else
        fail("leaf under a replayed L1 passed");
      dram[block_address(1, 24'd4)] = old_l1;
    end
  endtask

  task automatic test_merge();
    int ticket_a;
    int ticket_b;
    int ticket_c;
    bit passed_a;
    bit passed_b;
    bit passed_c;
    int reads = md_reads;
    fork
      begin
        send_miss(24'd200, ticket_a);
      end
      begin
        @(negedge clk);
        @(negedge clk);
        send_miss(24'd200, ticket_b);
      end
    join
    wait_done(24'd200, ticket_a, passed_a);
    if (passed_a && ticket_a == ticket_b && md_reads - reads == 2)
      pass("two misses on one leaf merged into one walk");
    else
      fail($sformatf("merge on one leaf: pass %0d tickets %0d %0d reads %0d", passed_a, ticket_a, ticket_b, md_reads - reads));

    // two leaves under one absent L1 block: the second waits and restarts
    reads = read_count.exists(block_address(1, 24'd4)) ? read_count[block_address(1, 24'd4)] : 0;
    fork
      begin
        send_miss(24'd280, ticket_b);
      end
      begin
        @(negedge clk);
        send_miss(24'd281, ticket_c);
      end
    join
    fork
      begin
        wait_done(24'd280, ticket_b, passed_b);
      end
      begin
        wait_done(24'd281, ticket_c, passed_c);
      end
    join
    if (passed_b && passed_c && read_count[block_address(1, 24'd4)] == reads + 1)
      pass("two leaves under one absent L1 block fetched it once");
    else
      fail($sformatf("L1 merge: pass %0d %0d, L1 reads %0d", passed_b, passed_c, read_count[block_address(1, 24'd4)] - reads));
  endtask

  // fill set 0x17 with dirty leaves so later fills evict them
  task automatic test_writeback_cached_parent();
    int writes = md_writes;
    for (int k = 0; k < 4; k++)
      for (int s = 0; s < 3; s++)
        front_write(24'(128 + 23 + 128 * k), s);
    wait_quiet();
    if (md_writes > writes)
      pass($sformatf("dirty leaves written back, %0d metadata writes", md_writes - writes));
    else
      fail("no write-back happened");
    check_tree("write-back with cached parents", 0, 700);
    check_lines("write-back with cached parents");
  endtask

  // evict the parents first, then the dirty leaves, so the chain climbs
  task automatic test_writeback_absent_parent();
    int writes = md_writes;
    int seqfails = walk_fail_count;
    for (int k = 0; k < 3; k++)
      front_write(24'(64 * k + 5), 1);
    // evict L1 blocks 0..2 (sets 0..2) with other L1 blocks of the same sets
    for (int k = 0; k < 3; k++) begin
      make_leaf_present(24'(64 * (k + 128) + 7));
      make_leaf_present(24'(64 * (k + 256) + 7));
    end
    // evict the leaves 5, 69, 133 (sets 5, 69, 5)
    make_leaf_present(24'(5 + 128 * 9));
    make_leaf_present(24'(5 + 128 * 10));
    make_leaf_present(24'(69 + 128 * 9));
    make_leaf_present(24'(69 + 128 * 10));
    wait_quiet();
    for (int k = 0; k < 3; k++) begin
      bit [511:0] block;
      if (cached(0, 24'(64 * k + 5), block))
        fail($sformatf("leaf %0d still cached", 64 * k + 5));
    end
    if (walk_fail_count == seqfails)
      pass($sformatf("absent-parent chains ran without a verify failure, %0d writes", md_writes - writes));
    else
      fail("verify failure during absent-parent chains");
    check_tree("absent-parent chains", 0, 16384 + 64 * 260);
    check_lines("absent-parent chains");
    for (int k = 0; k < 3; k++)
      front_write(24'(64 * k + 5), 1);
    check_lines("rewrite after chains");
  endtask

  // random traffic over a small working set, parents often absent
  task automatic test_random(input int operations, input int seed);
    int leaves [0:15];
    void'($urandom(seed));
    for (int k = 0; k < 16; k++)
      leaves[k] = (k % 4) * 128 + (k / 4) * 4096 + 9 + (k % 2) * 64;
    fork
      begin
        for (int n = 0; n < operations; n++)
          front_write(24'(leaves[$urandom_range(15)]), $urandom_range(63));
      end
      begin
        for (int n = 0; n < operations; n++) begin
          int leaf = leaves[$urandom_range(15)] + 128 * $urandom_range(3);
          make_leaf_present(24'(leaf));
        end
      end
    join
    wait_quiet();
    check_tree($sformatf("random run seed %0d", seed), 0, 20000);
    check_lines($sformatf("random run seed %0d", seed));
  endtask

  // a leaf whose minor reaches 63 is re-encrypted under {major+1, 0}
  task automatic test_leaf_overflow();
    bit [23:0] leaf = 24'd300;
    int mwrs = mac_writes;
    int events = overflow_events;
    bit [511:0] block;
    bit hit;
    bit overflow;
    for (int j = 0; j < 64; j++)
      if (j != 3)
        write_line({leaf, 6'(j)}, 70'd0);
    for (int j = 0; j < 64; j++)
      if (j != 3)
        expected[{leaf, 6'(j)}] = 70'd0;
    // tamper one line so its old check fails
    store_data_mac({leaf, 6'd9}, 56'h123456);
    for (int n = 0; n < 64; n++)
      front_write(leaf, 3);
    wait_quiet();
    if (overflow_events == events + 1)
      pass("leaf overflow counted once");
    else
      fail($sformatf("leaf overflow events %0d", overflow_events - events));
    if (mac_writes - mwrs == 63 && child_fail_count == 1)
      pass("leaf overflow re-MACed 63 lines and counted the tampered one");
    else
      fail($sformatf("leaf overflow: %0d MAC writes, %0d child failures", mac_writes - mwrs, child_fail_count));
    front_operation(OP_LOOKUP, 0, leaf, 0, hit, overflow, block);
    if (hit && block[63:0] == 64'd1 && counter_of(block, 3) == {64'd1, 6'd1})
      pass("leaf carries major 1 after the overflow");
    else
      fail($sformatf("leaf after overflow: hit %0d major %0d", hit, block[63:0]));
    expected.delete({leaf, 6'd9});
    line_counter.delete({leaf, 6'd9});
    check_lines("leaf overflow");
  endtask

  // an L1 minor at 63: its write-back overflows the L1 block
  task automatic test_inner_overflow();
    bit [23:0] leaf = 24'd6400;
    bit [23:0] l1 = 24'd100;
    bit [511:0] parent;
    bit [511:0] l1_block;
    int events = overflow_events;
    int fails = child_fail_count;
    // L1 block 100 with minor 63 for leaf 6400 and minors 7 for the others
    l1_block = 512'd0;
    for (int j = 0; j < 64; j++)
      l1_block[64 + 6*j +: 6] = (j == 0) ? 6'd63 : 6'd7;
    parent = current_block(2, 24'd1);
    dram[block_address(1, l1)] = with_mac(l1_block, block_mac(l1_block, 1, l1, counter_of(parent, 100 % 64)));
    for (int j = 0; j < 64; j++) begin
      bit [511:0] child = 512'd0;
      child[64 + 6*63 +: 6] = 6'(j);
      dram[block_address(0, 24'(6400 + j))] = with_mac(child, block_mac(child, 0, 24'(6400 + j),
                                                        counter_of(l1_block, j)));
    end
    front_write(leaf, 5);
    front_write(24'(6400 + 33), 2);
    // evict the two leaves
    make_leaf_present(24'(6400 + 128 * 20));
    make_leaf_present(24'(6400 + 128 * 21));
    make_leaf_present(24'(6433 + 128 * 20));
    make_leaf_present(24'(6433 + 128 * 21));
    wait_quiet();
    if (overflow_events == events + 1 && child_fail_count == fails)
      pass("L1 overflow during a write-back handled once, every child verified");
    else
      fail($sformatf("L1 overflow: events %0d, child failures %0d", overflow_events - events, child_fail_count - fails));
    check_tree("L1 overflow", 6400, 64);
    check_lines("L1 overflow");
    front_write(leaf, 5);
    front_write(24'(6400 + 40), 0);
    check_lines("writes after the L1 overflow");
  endtask

  // R22: the sequencer fetches and increments an L1 block that a walk is
  // still reading
  task automatic test_stale_parent();
    bit [23:0] parent_l1 = 24'd200;
    bit [23:0] leaf_b    = 24'd12840;
    bit [23:0] leaf_a    = 24'd12841;
    bit [511:0] block;
    bit passed;
    int ticket;
    int writes = md_writes;
    front_write(leaf_b, 0);
    make_leaf_present(24'd4658);
    make_leaf_present(24'd21042);
    if (cached(1, parent_l1, block))
      fail("R22 setup: L1 block still cached");
    slow_address = block_address(1, parent_l1);
    slow_extra   = 400;
    drains       = 0;
    fork
      begin
        send_miss(leaf_a, ticket);
        wait_done(leaf_a, ticket, passed);
      end
      begin
        repeat (30) @(negedge clk);
        make_leaf_present(24'd168);
        make_leaf_present(24'd296);
      end
    join
    wait_quiet();
    if (cached(0, leaf_b, block))
      fail("R22 setup: dirty leaf was not evicted");
    if (drains > 0)
      pass($sformatf("R22: the walk was marked stale and restarted (%0d discards)", drains));
    else
      fail("R22: no walk was marked stale, the case was not reached");
    if (passed)
      pass("R22: walk overlapping the sequencer's fetch of its L1 block passed");
    else
      fail("R22: walk overlapping the sequencer's fetch failed");
    block = current_block(1, parent_l1);
    if (block[64 + 6*40 +: 6] == 6'd1)
      pass("R22: the L1 block carries the written-back leaf's new minor");
    else
      fail($sformatf("R22: L1 minor for the written-back leaf is %0d", block[64 + 6*40 +: 6]));
    make_leaf_present(leaf_b);
    check_tree("R22", 12800, 64);
    check_lines("R22");
  endtask

  // R23: a walk through an overflowing L1 block needs the sequencer for its
  // own fill
  task automatic test_overflow_with_fill();
    bit [23:0] parent_l1 = 24'd300;
    bit [23:0] leaf_v    = 24'd19220;
    bit [23:0] leaf_a    = 24'd19221;
    bit [511:0] l1_block;
    bit [511:0] leaf_block;
    bit passed;
    int ticket;
    int events = overflow_events;
    l1_block = 512'd0;
    l1_block[64 + 6*20 +: 6] = 6'd63;
    dram[block_address(1, parent_l1)] = with_mac(l1_block, block_mac(l1_block, 1, parent_l1,
                                                 counter_of(current_block(2, 24'd4), 300 % 64)));
    leaf_block = 512'd0;
    dram[block_address(0, leaf_v)] = with_mac(leaf_block, block_mac(leaf_block, 0, leaf_v, counter_of(l1_block, 20)));
    front_write(leaf_v, 0);
    front_write(24'd149, 0);
    front_write(24'd277, 0);
    fills_locked = 0;
    drains       = 0;
    // the walk of A verifies just as the fill that evicts V goes out
    make_leaf_present(24'd148);
    held_address    = block_address(0, leaf_a);
    release_address = block_address(0, 24'd276);
    hold_armed      = 1'b1;
    fork
      begin
        send_miss(leaf_a, ticket);
        wait_done(leaf_a, ticket, passed);
      end
      begin
        repeat (4) @(negedge clk);
        make_leaf_present(24'd276);
      end
    join
    wait_quiet();
    if (fills_locked > 0 && drains > 0)
      pass($sformatf("R23: a verified walk waiting to fill was discarded under the lock (%0d cycles)", fills_locked));
    else
      fail($sformatf("R23: not reached (fill under lock %0d cycles, discards %0d)", fills_locked, drains));
    if (passed)
      pass("R23: walk through the overflowing L1 block passed after the lock");
    else
      fail("R23: walk through the overflowing L1 block failed");
    if (overflow_events == events + 1)
      pass("R23: L1 overflow handled without a hang");
    else
      fail($sformatf("R23: %0d overflows", overflow_events - events));
    make_leaf_present(leaf_v);
    check_tree("R23", 19200, 64);
    check_lines("R23");
  endtask

  // an L2 overflow, then a root overflow, each during a write-back chain
  task automatic test_upper_overflow();
    bit [511:0] block;
    int events;
    int fails;
    initialize(0, 64);
    preload_zero_tree(40000);
    for (int g = 0; g < 64; g++)
      dram[block_address(2, 24'(g))] = with_mac(512'd0, pad_of({block_address(2, 24'(g)), 70'd0}));

    // L2 block 3 with minor 63 for its L1 child 202
    block = 512'd0;
    block[64 + 6*10 +: 6] = 6'd63;
    dram[block_address(2, 24'd3)] = with_mac(block, block_mac(block, 2, 24'd3, 70'd0));
    dram[block_address(1, 24'd202)] = with_mac(512'd0, block_mac(512'd0, 1, 24'd202, {64'd0, 6'd63}));
    events = overflow_events;
    fails  = child_fail_count;
    front_write(24'd12929, 0);
    make_leaf_present(24'd129);
    make_leaf_present(24'd257);
    make_leaf_present(24'd4739);
    make_leaf_present(24'd21123);
    wait_quiet();
    if (overflow_events == events + 1 && child_fail_count == fails)
      pass("L2 overflow during an L1 write-back handled, every L1 child verified");
    else
      fail($sformatf("L2 overflow: events %0d, child failures %0d", overflow_events - events, child_fail_count - fails));
    check_tree("L2 overflow", 12288, 4096);
    check_lines("L2 overflow");

    // root minor 63 for L2 block 6
    root_store[0][64 + 6*6 +: 6] = 6'd63;
    dram[block_address(2, 24'd6)] = with_mac(512'd0, block_mac(512'd0, 2, 24'd6, {64'd0, 6'd63}));
    events = overflow_events;
    fails  = child_fail_count;
    front_write(24'd25605, 0);
    make_leaf_present(24'd133);
    make_leaf_present(24'd261);
    make_leaf_present(24'd1027);
    make_leaf_present(24'd9219);
    make_leaf_present(24'd134);
    make_leaf_present(24'd262);
    wait_quiet();
    if (overflow_events == events + 1 && child_fail_count == fails)
      pass("root overflow during an L2 write-back handled, every L2 child verified");
    else
      fail($sformatf("root overflow: events %0d, child failures %0d", overflow_events - events, child_fail_count - fails));
    if (root_store[0][63:0] == 64'd1 && root_store[0][64 + 6*6 +: 6] == 6'd1)
      pass("root block carries major 1 and the written-back L2 minor 1");
    else
      fail($sformatf("root after overflow: major %0d minor %0d", root_store[0][63:0], root_store[0][64 + 6*6 +: 6]));
    check_tree("root overflow", 0, 40000);
    begin
      int bad = 0;
      for (int g = 0; g < 64; g++) begin
        bit [511:0] l2;
        if (cached(2, 24'(g), l2))
          continue;
        l2 = dram_read(block_address(2, 24'(g)));
        if (l2[503:448] != block_mac(l2, 2, 24'(g), counter_of(root_store[0], g)))
          bad++;
      end
      if (bad == 0)
        pass("root overflow: every uncached L2 block verifies under the new root counters");
      else
        fail($sformatf("root overflow: %0d L2 blocks fail", bad));
    end
    check_lines("root overflow");
    front_write(24'd25605, 1);
    front_write(24'd40, 1);
    check_lines("writes after the root overflow");
  endtask

  // test_clear in the middle of a leaf overflow empties every slot
  task automatic test_clear_in_job();
    bit [23:0] leaf = 24'd900;
    bit clean;
    for (int n = 0; n < 63; n++)
      front_write(leaf, 7);
    fork
      begin
        bit hit;
        bit overflow;
        bit [511:0] block;
        front_operation(OP_INCR, 0, leaf, 7, hit, overflow, block);
        @(negedge clk);
        ovf_valid = 1'b1;
        ovf_leaf  = leaf;
        #0.1;
        while (!ovf_ready) begin
          @(negedge clk);
          #0.1;
        end
        @(negedge clk);
        ovf_valid = 1'b0;
      end
      begin
        int ticket;
        send_miss(24'd1000, ticket);
      end
    join
    repeat (300) @(negedge clk);
    test_clear = 1'b1;
    @(negedge clk);
    @(negedge clk);
    clean = !lock_valid && !req_valid[1] && !req_valid[2] && !md_valid[1] && !md_valid[2] &&
            !preq_valid[0] && !preq_valid[1] && !hjob_valid[0] && !hjob_valid[1] && !mwr_valid &&
            hold_valid == 4'd0 && u_walk.slot_idle == 2'b11 && u_wb.state == 0 &&
            u_walk.slot_pads == 336'd0 && u_wb.result_pad == 56'd0 && u_wb.hash_pad == 56'd0;
    test_clear = 1'b0;
    if (clean)
      pass("test_clear in mid-overflow emptied both walk slots, the sequencer, the lock and the pads");
    else
      fail("test_clear left state behind");
  endtask

  initial begin
    int timeout;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    preload_zero_tree(40000);
    test_init();
    test_full_miss();
    test_partial_miss();
    test_tamper();
    test_merge();
    test_writeback_cached_parent();
    test_writeback_absent_parent();
    test_random(300, 11);
    md_latency_min = 2;
    md_latency_max = 80;
    test_random(300, 23);
    test_leaf_overflow();
    test_inner_overflow();
    md_latency_min = 12;
    md_latency_max = 40;
    test_stale_parent();
    test_overflow_with_fill();
    test_upper_overflow();
    test_clear_in_job();

    $display("checks passed %0d, failed %0d, cycles %0d", checks, errors, cycle);
    if (errors == 0)
      $display("WALK BENCH PASS");
    else
      $display("WALK BENCH FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG);
    $display("CHECK FAIL watchdog at cycle %0d (wb state %0d, slots idle %b)", cycle, u_wb.state, u_walk.slot_idle);
    $display("WALK BENCH FAIL");
    $finish;
  end

endmodule
