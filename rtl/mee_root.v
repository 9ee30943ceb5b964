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
    reg  [5:0]   data_slot;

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

    always @(posedge clk) begin
        data_op   <= address_op;
        data_row  <= address_row;
        data_slot <= address_slot;
    end

    // ------------------------------------------------------------------------
    // Cycle 4: row forward and increment
    // ------------------------------------------------------------------------

    wire         row_forward   = write_valid & (write_row_address == data_row);
    wire         forward_bus   = row_forward & write_from_bus;
    wire         forward_block = row_forward & ~write_from_bus;
    wire [511:0] row           = ({512{forward_bus}}   & write_data)
                               | ({512{forward_block}} & block_register)
                               | ({512{~row_forward}}  & {data_high_out, data_low_out});

    wire [63:0]  slot_select = 64'b1 << data_slot;
    wire         increment   = data_valid & (data_op == OP_INCR);
    reg  [5:0]   minor;
    reg  [511:0] block_next;
    integer      position;

    always @(*) begin
        minor = 6'b0;
        for (position = 0; position < 64; position = position + 1)
            minor = minor | ({6{slot_select[position]}} & row[64 + 6 * position +: 6]);
    end

    // A minor at 63 saturates, which leaves the block unchanged on an overflow.
    wire         overflow    = (minor == 6'd63);
    wire         advance     = increment & ~overflow;
    wire [5:0]   minor_next  = overflow ? minor : minor + 6'd1;
    wire         replace     = data_valid & ((data_op == OP_FILL) | (data_op == OP_WRITE));

    always @(*) begin
        block_next = row;
        for (position = 0; position < 64; position = position + 1) begin
            if (increment && slot_select[position])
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

    always @(posedge clk) begin
        if (!rst_n)
            write_valid <= 1'b0;
        else
            write_valid <= advance | replace;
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
