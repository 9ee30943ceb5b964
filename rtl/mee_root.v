// ----------------------------------------------------------------------------
// mee_root.v   Root store of the 64 top-level counter blocks
// ----------------------------------------------------------------------------

module mee_root (
    input              clk,
    input              rst_n,
    input              scan_enable,

    input              request_valid,
    input      [2:0]   request_op,
    input      [5:0]   request_row,
    input      [5:0]   request_slot,
    input      [511:0] write_data,

    output reg         response_overflow,
    output     [511:0] response_block
);

    localparam OP_LOOKUP = 3'd0;
    localparam OP_INCR   = 3'd1;
    localparam OP_FILL   = 3'd2;
    localparam OP_WRITE  = 3'd3;

    // The root store keeps the bank's schedule and write slot. Cycle 2 only carries the op,
    // so the block reaches the return station in the same cycle as a bank's.

    // ------------------------------------------------------------------------
    // Cycle 1 and 2: request stages
    // ------------------------------------------------------------------------

    reg          align_valid;
    reg  [2:0]   align_op;
    reg  [5:0]   align_row;
    reg  [5:0]   align_slot;

    always @(posedge clk) begin
        if (!rst_n)
            align_valid <= 1'b0;
        else
            align_valid <= request_valid;
    end

    // loaded only by a root grant, so the copy stays beside the macros
    always @(posedge clk) begin
        if (request_valid) begin
            align_op   <= request_op;
            align_row  <= request_row;
            align_slot <= request_slot;
        end
    end

    wire         align_read  = align_valid & ((align_op == OP_LOOKUP) | (align_op == OP_INCR));

    reg          address_valid;
    reg          address_read;
    reg  [2:0]   address_op;
    reg  [5:0]   address_row;
    reg  [5:0]   address_slot;

    always @(posedge clk) begin
        if (!rst_n) begin
            address_valid <= 1'b0;
            address_read  <= 1'b0;
        end
        else begin
            address_valid <= align_valid;
            address_read  <= align_read;
        end
    end

    always @(posedge clk) begin
        address_op   <= align_op;
        address_row  <= align_row;
        address_slot <= align_slot;
    end

    // ------------------------------------------------------------------------
    // Cycle 3: data macros
    // ------------------------------------------------------------------------

    reg          write_valid;
    reg          write_from_bus;
    reg  [5:0]   write_row_address;
    reg  [511:0] block_register;

    wire [511:0] write_row    = write_from_bus ? write_data : block_register;
    wire         data_enable  = address_read | write_valid;
    wire [5:0]   data_address = write_valid ? write_row_address : address_row;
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
    reg  [5:0]   data_row;
    reg  [63:0]  data_select;
    reg          data_increment;
    reg  [63:0]  increment_select;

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
    wire         address_increment = address_valid & (address_op == OP_INCR);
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
        data_op     <= address_op;
        data_row    <= address_row;
        data_select <= address_select;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: row forward and increment
    // ------------------------------------------------------------------------

    // The forward decision is registered at the end of cycle 3, and the minor
    // is picked from the macro row, the pending block and the write data in
    // parallel. The write data is steady from cycle 2 of its op, so its minor
    // is picked a cycle early with the slot of the op in cycle 3.
    reg          row_forward;
    reg  [5:0]   bus_minor;

    wire [511:0] macro_row     = {data_high_out, data_low_out};
    wire         forward_bus   = row_forward & write_from_bus;
    wire         forward_block = row_forward & ~write_from_bus;
    wire [511:0] row           = ({512{forward_bus}}   & write_data)
                               | ({512{forward_block}} & block_register)
                               | ({512{~row_forward}}  & macro_row);

    wire [63:0]  slot_select = data_select;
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
            macro_minor    = macro_minor    | ({6{slot_select[position]}}    & macro_row[64 + 6 * position +: 6]);
            block_minor    = block_minor    | ({6{slot_select[position]}}    & block_register[64 + 6 * position +: 6]);
            bus_minor_next = bus_minor_next | ({6{address_select[position]}} & write_data[64 + 6 * position +: 6]);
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
    wire         replace     = data_valid & ((data_op == OP_FILL) | (data_op == OP_WRITE));

    always @(*) begin
        block_next = row;
        for (position = 0; position < 64; position = position + 1) begin
            if (increment_select[position])
                block_next[64 + 6 * position +: 6] = minor_next;
        end
    end

    // root output register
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

    wire         write_next  = advance | replace;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            row_forward <= 1'b0;
        end
        else begin
            write_valid <= write_next;
            row_forward <= write_next & (data_row == address_row);
        end
    end

    always @(posedge clk) begin
        write_from_bus    <= replace;
        write_row_address <= data_row;
        response_overflow <= increment & overflow;
    end

    // ------------------------------------------------------------------------
    // Cycle 5: write-back and return
    // ------------------------------------------------------------------------

    assign response_block = block_register;

endmodule
