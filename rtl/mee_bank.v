// ----------------------------------------------------------------------------
// mee_bank.v   Counter-cache bank, 32 sets of two ways
// ----------------------------------------------------------------------------

module mee_bank (
    input              clk,
    input              rst_n,
    input              scan_enable,
    input              inval_all,

    input              request_valid,
    input      [2:0]   request_op,
    input      [18:0]  request_tag,
    input      [4:0]   request_set,
    input      [5:0]   request_slot,
    input      [511:0] write_data,

    output reg         response_hit,
    output reg         response_overflow,
    output reg         response_victim,
    output reg [18:0]  response_victim_tag,
    output     [511:0] response_block
);

    localparam OP_LOOKUP = 3'd0;
    localparam OP_INCR   = 3'd1;
    localparam OP_FILL   = 3'd2;
    localparam OP_WRITE  = 3'd3;
    localparam OP_DIRTY  = 3'd4;

    // A writing op stores its row at the end of its cycle 5, which is the data-macro slot of
    // an op granted two cycles after it, and a FILL stores its tag word at the end of cycle 3,
    // which is that op's tag slot. The crossbar grants nothing to this bank in that cycle, so
    // a read and a write never meet on a single-port macro. The op granted in the next cycle
    // reads both macros before these writes land, so the pending tag word and row are
    // forwarded to it.

    // ------------------------------------------------------------------------
    // State flops
    // ------------------------------------------------------------------------

    reg  [31:0]  valid_way0;
    reg  [31:0]  valid_way1;
    reg  [31:0]  dirty_way0;
    reg  [31:0]  dirty_way1;
    reg  [31:0]  replace_way;

    // ------------------------------------------------------------------------
    // Cycle 1: tag macro
    // ------------------------------------------------------------------------

    reg          tag_pending_valid;
    reg  [4:0]   tag_pending_set;
    reg  [45:0]  tag_pending_word;
    wire [45:0]  tag_read_data;

    wire         tag_chip_enable = request_valid | tag_pending_valid;
    wire [4:0]   tag_address     = tag_pending_valid ? tag_pending_set : request_set;

    mee_sram_32x46 u_tag (
        .clk          (clk),
        .chip_enable  (tag_chip_enable),
        .write_enable (tag_pending_valid),
        .address      (tag_address),
        .write_data   (tag_pending_word),
        .read_data    (tag_read_data)
    );

    reg          compare_valid;
    reg  [2:0]   compare_op;
    reg  [18:0]  compare_tag;
    reg  [4:0]   compare_set;
    reg  [5:0]   compare_slot;

    always @(posedge clk) begin
        if (!rst_n)
            compare_valid <= 1'b0;
        else
            compare_valid <= request_valid;
    end

    // The request copy loads in every cycle from this bank's own select, which is
    // zero without its grant, so it needs no clock gate on the grant. The select
    // differs from the hub's pipeline record, so synthesis keeps the copy here,
    // beside the state flops. Every use of the copy is qualified by compare_valid.
    always @(posedge clk) begin
        compare_op   <= request_op;
        compare_tag  <= request_tag;
        compare_set  <= request_set;
        compare_slot <= request_slot;
    end

    // ------------------------------------------------------------------------
    // Cycle 2: tag compare and way choice
    // ------------------------------------------------------------------------

    // set state and replacement way, ready before the tag word
    wire [31:0]  set_select     = 32'b1 << compare_set;
    wire         way0_valid     = valid_way0[compare_set];
    wire         way1_valid     = valid_way1[compare_set];
    wire         install_way    = ~way0_valid ? 1'b0 :
                                  ~way1_valid ? 1'b1 :
                                  replace_way[compare_set];
    wire         is_fill        = compare_valid & (compare_op == OP_FILL);
    wire         is_read        = (compare_op == OP_LOOKUP) | (compare_op == OP_INCR);

    // both tag words are compared, and the forward only selects a result
    wire         tag_forward    = tag_pending_valid & (tag_pending_set == compare_set);
    wire         way0_read      = tag_read_data[18:0]     == compare_tag;
    wire         way1_read      = tag_read_data[41:23]    == compare_tag;
    wire         way0_pending   = tag_pending_word[18:0]  == compare_tag;
    wire         way1_pending   = tag_pending_word[41:23] == compare_tag;

    wire         way0_match     = way0_valid & (tag_forward ? way0_pending : way0_read);
    wire         way1_match     = way1_valid & (tag_forward ? way1_pending : way1_read);
    wire         compare_hit    = compare_valid & (way0_match | way1_match);

    wire         install        = is_fill & ~compare_hit;
    wire         chosen_way     = compare_hit ? way1_match : install_way;
    wire         victim_valid   = install & way0_valid & way1_valid;
    wire         touch          = (compare_hit & ~is_fill) | install;
    wire         needs_row      = (compare_hit & is_read) | victim_valid;

    wire [45:0]  tag_word       = tag_forward ? tag_pending_word : tag_read_data;
    wire [18:0]  victim_tag     = install_way ? tag_word[41:23] : tag_word[18:0];

    // spare bits of each way are written as zero
    wire [45:0]  installed_word = install_way ? {4'b0, compare_tag, tag_word[22:0]}
                                              : {tag_word[45:23], 4'b0, compare_tag};

    always @(posedge clk) begin
        if (!rst_n)
            tag_pending_valid <= 1'b0;
        else
            tag_pending_valid <= install;
    end

    always @(posedge clk) begin
        tag_pending_set  <= compare_set;
        tag_pending_word <= installed_word;
    end

    // valid and replacement flops
    integer      set;

    always @(posedge clk) begin
        if (!rst_n || inval_all) begin
            valid_way0  <= 32'b0;
            valid_way1  <= 32'b0;
            replace_way <= 32'b0;
        end
        else begin
            for (set = 0; set < 32; set = set + 1) begin
                if (set_select[set] && install && !install_way)
                    valid_way0[set] <= 1'b1;
                if (set_select[set] && install && install_way)
                    valid_way1[set] <= 1'b1;
                if (set_select[set] && touch)
                    replace_way[set] <= ~chosen_way;
            end
        end
    end

    reg          address_valid;
    reg          address_read;
    reg  [2:0]   address_op;
    reg  [4:0]   address_set;
    reg  [5:0]   address_slot;
    reg          address_way;
    reg          address_hit;
    reg          address_install;
    reg          address_victim_valid;
    reg  [18:0]  address_victim_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_read  <= 1'b0;
        end
        else begin
            address_valid <= compare_valid;
            address_read  <= needs_row;
        end
    end

    always @(posedge clk) begin
        address_op           <= compare_op;
        address_set          <= compare_set;
        address_slot         <= compare_slot;
        address_way          <= chosen_way;
        address_hit          <= compare_hit;
        address_install      <= install;
        address_victim_valid <= victim_valid;
        address_victim_tag   <= victim_tag;
    end

    // ------------------------------------------------------------------------
    // Cycle 3: data macros
    // ------------------------------------------------------------------------

    reg          write_valid;
    reg          write_from_bus;
    reg  [4:0]   write_set;
    reg          write_way;
    reg  [511:0] block_register;
    reg  [511:0] bank_write_data;

    wire [511:0] write_row    = write_from_bus ? bank_write_data : block_register;
    wire         data_enable  = address_read | write_valid;
    wire [5:0]   data_address = write_valid ? {write_set, write_way} : {address_set, address_way};
    wire [255:0] data_low_out;
    wire [255:0] data_high_out;

    mee_sram_64x256 u_data_lo (
        .clk          (clk),
        .chip_enable  (data_enable),
        .write_enable (write_valid),
        .address      (data_address),
        .write_data   (write_row[255:0]),
        .read_data    (data_low_out)
    );

    mee_sram_64x256 u_data_hi (
        .clk          (clk),
        .chip_enable  (data_enable),
        .write_enable (write_valid),
        .address      (data_address),
        .write_data   (write_row[511:256]),
        .read_data    (data_high_out)
    );

    reg          data_valid;
    reg          data_read;
    reg  [2:0]   data_op;
    reg  [4:0]   data_set;
    reg  [63:0]  data_select;
    reg          data_increment;
    reg  [63:0]  increment_select;
    reg          data_way;
    reg          data_hit;
    reg          data_install;
    reg          data_victim_valid;
    reg  [18:0]  data_victim_tag;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_valid <= 1'b0;
            data_read  <= 1'b0;
        end
        else begin
            data_valid <= address_valid;
            data_read  <= address_read;
        end
    end

    // The slot is decoded a cycle early, because each select bit fans out to
    // three minor pickers and the minor insert of cycle 4.
    wire         address_increment = address_valid & address_hit & (address_op == OP_INCR);
    wire [63:0]  address_select    = 64'b1 << address_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            data_increment   <= 1'b0;
            increment_select <= 64'b0;
        end
        else begin
            data_increment   <= address_increment;
            increment_select <= address_increment ? address_select : 64'b0;
        end
    end

    always @(posedge clk) begin
        data_op           <= address_op;
        data_set          <= address_set;
        data_select       <= address_select;
        data_way          <= address_way;
        data_hit          <= address_hit;
        data_install      <= address_install;
        data_victim_valid <= address_victim_valid;
        data_victim_tag   <= address_victim_tag;
    end

    // local write data
    // The crossbar's write-data register lies in the hub. Each bank loads its
    // own copy in cycle 2 of its own FILL or WRITE, so that the row mux of
    // cycle 4 is fed from beside the bank and not from across the die.
    wire         write_copy_clock;

    mee_clock_gate u_write_copy_gate (
        .clk         (clk),
        .enable      (compare_valid & ((compare_op == OP_FILL) | (compare_op == OP_WRITE))),
        .test_enable (scan_enable),
        .gated_clk   (write_copy_clock)
    );

    always @(posedge write_copy_clock) begin
        bank_write_data <= write_data;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: row forward, increment, dirty flops
    // ------------------------------------------------------------------------

    // The forward decision is registered at the end of cycle 3, and the minor
    // is picked from the macro row, the pending block and the local write
    // data in parallel. The write data is steady from cycle 3, so its minor
    // is picked a cycle early with the slot of the op in cycle 3.
    reg          row_forward;
    reg  [5:0]   bus_minor;

    wire [511:0] macro_row   = {data_high_out, data_low_out};
    wire [511:0] row         = row_forward ? write_row : macro_row;

    wire [63:0]  slot_select = data_select;
    wire [63:0]  next_select = address_select;
    wire         increment   = data_increment;
    reg  [5:0]   macro_minor;
    reg  [5:0]   block_minor;
    reg  [5:0]   bus_minor_next;
    reg  [511:0] block_next;
    integer      position;

    always @(*) begin
        macro_minor    = 6'b0;
        block_minor    = 6'b0;
        bus_minor_next = 6'b0;
        for (position = 0; position < 64; position = position + 1) begin
            macro_minor    = macro_minor    | ({6{slot_select[position]}} & macro_row[64 + 6 * position +: 6]);
            block_minor    = block_minor    | ({6{slot_select[position]}} & block_register[64 + 6 * position +: 6]);
            bus_minor_next = bus_minor_next | ({6{next_select[position]}} & bank_write_data[64 + 6 * position +: 6]);
        end
    end

    always @(posedge clk) begin
        bus_minor <= bus_minor_next;
    end

    wire [5:0]   forward_minor = write_from_bus ? bus_minor : block_minor;
    wire [5:0]   minor         = row_forward ? forward_minor : macro_minor;

    // A minor at 63 saturates, which leaves the block unchanged on an overflow.
    wire         overflow    = (minor == 6'd63);
    wire         advance     = increment & ~overflow;
    wire [5:0]   minor_next  = overflow ? minor : minor + 6'd1;

    always @(*) begin
        block_next = row;
        for (position = 0; position < 64; position = position + 1) begin
            if (increment_select[position])
                block_next[64 + 6 * position +: 6] = minor_next;
        end
    end

    wire         mark_dirty  = advance | (data_valid & data_hit & ((data_op == OP_WRITE) | (data_op == OP_DIRTY)));
    wire         way_dirty   = data_way ? dirty_way1[data_set] : dirty_way0[data_set];

    // bank output register
    wire         block_clock;

    mee_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (data_read),
        .test_enable (scan_enable),
        .gated_clk   (block_clock)
    );

    always @(posedge block_clock) begin
        block_register <= block_next;
    end

    always @(posedge clk) begin
        if (!rst_n || inval_all) begin
            dirty_way0 <= 32'b0;
            dirty_way1 <= 32'b0;
        end
        else begin
            if (mark_dirty && !data_way)
                dirty_way0[data_set] <= 1'b1;
            if (mark_dirty && data_way)
                dirty_way1[data_set] <= 1'b1;
            if (data_install && !data_way)
                dirty_way0[data_set] <= 1'b0;
            if (data_install && data_way)
                dirty_way1[data_set] <= 1'b0;
        end
    end

    wire         write_next  = data_install | (data_valid & data_hit & ((data_op == OP_WRITE) | advance));

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            row_forward <= 1'b0;
        end
        else begin
            write_valid <= write_next;
            row_forward <= write_next & (data_set == address_set) & (data_way == address_way);
        end
    end

    always @(posedge clk) begin
        write_from_bus      <= (data_op == OP_FILL) | (data_op == OP_WRITE);
        write_set           <= data_set;
        write_way           <= data_way;
        response_hit        <= data_hit;
        response_overflow   <= increment & overflow;
        response_victim     <= data_victim_valid & way_dirty;
        response_victim_tag <= data_victim_tag;
    end

    // ------------------------------------------------------------------------
    // Cycle 5: write-back and return
    // ------------------------------------------------------------------------

    assign response_block = block_register;

endmodule
