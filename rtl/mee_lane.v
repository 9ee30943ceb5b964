// ----------------------------------------------------------------------------
// mee_lane.v   Hash lane, GF(2^64) multiply-accumulate and MAC compare
// ----------------------------------------------------------------------------

module mee_lane (
    input             clk,
    input             rst_n,
    input             test_clear,
    input             scan_enable,
    input      [63:0] key,

    input             in_valid,
    input             in_first,
    input             in_last,
    input      [63:0] in_word,
    input      [55:0] in_pad,
    input      [55:0] in_mac,
    input      [5:0]  in_tag,

    output reg        out_valid,
    output reg [55:0] out_mac,
    output reg        out_match,
    output reg [5:0]  out_tag
);

    wire        clear;
    wire        key_clock;
    wire        key_reload;
    wire        held_clock;
    wire        held_load;
    wire        result_clock;
    wire        result_load;
    wire [63:0] operand;
    wire [63:0] product;
    wire [55:0] mac;

    reg  [63:0] key_copy;
    reg  [63:0] accumulator;
    reg         finish;
    reg  [55:0] held_pad;
    reg  [55:0] held_mac;
    reg  [5:0]  held_tag;

    assign clear = !rst_n || test_clear;

    // ------------------------------------------------------------------------
    // Local key copy
    // ------------------------------------------------------------------------

    // The copy keeps the key's 64 loads per bit inside the lane. It follows the
    // register key one cycle late, which is harmless because a new key is
    // always followed by an initialization before any hash is checked.
    assign key_reload = clear || (key_copy != key);

    mee_clock_gate u_key_gate (
        .clk          (clk),
        .enable       (key_reload),
        .test_enable  (scan_enable),
        .gated_clk    (key_clock)
    );

    always @(posedge key_clock) begin
        if (clear) begin
            key_copy <= 64'b0;
        end else begin
            key_copy <= key;
        end
    end

    // ------------------------------------------------------------------------
    // Multiply-accumulate
    // ------------------------------------------------------------------------

    assign operand = (in_first ? 64'b0 : accumulator) ^ in_word;

    mee_gf_mul u_multiply (
        .multiplicand  (operand),
        .multiplier    (key_copy),
        .product       (product)
    );

    always @(posedge clk) begin
        if (clear) begin
            accumulator <= 64'b0;
        end else if (in_valid) begin
            accumulator <= product;
        end
    end

    // ------------------------------------------------------------------------
    // Pad, MAC and tag of the last word
    // ------------------------------------------------------------------------

    assign held_load = clear || (in_valid && in_last);

    mee_clock_gate u_held_gate (
        .clk          (clk),
        .enable       (held_load),
        .test_enable  (scan_enable),
        .gated_clk    (held_clock)
    );

    always @(posedge held_clock) begin
        if (clear) begin
            held_pad <= 56'b0;
            held_mac <= 56'b0;
            held_tag <= 6'b0;
        end else begin
            held_pad <= in_pad;
            held_mac <= in_mac;
            held_tag <= in_tag;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            finish <= 1'b0;
        end else begin
            finish <= in_valid && in_last;
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign mac         = accumulator[55:0] ^ held_pad;
    assign result_load = clear || finish;

    mee_clock_gate u_result_gate (
        .clk          (clk),
        .enable       (result_load),
        .test_enable  (scan_enable),
        .gated_clk    (result_clock)
    );

    always @(posedge result_clock) begin
        if (clear) begin
            out_mac   <= 56'b0;
            out_match <= 1'b0;
            out_tag   <= 6'b0;
        end else begin
            out_mac   <= mac;
            out_match <= (mac == held_mac);
            out_tag   <= held_tag;
        end
    end

    always @(posedge clk) begin
        if (clear) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= finish;
        end
    end

endmodule
