// ============================================================================
// mee_ref.sv : transaction-level reference model of the engine
// ============================================================================

`timescale 1ns / 1ps

// Functions and methods carry no_inline_task, so that the simulator builds one copy of each
// rather than one for every call site.

package mee_ref_pkg;

    // ------------------------------------------------------------------------
    // Formats
    // ------------------------------------------------------------------------

    localparam logic [63:0]  REDUCTION     = 64'h1B;
    localparam logic [39:0]  L0_OFFSET     = 40'h0_0800_0000;
    localparam logic [39:0]  L1_OFFSET     = 40'h0_0900_0000;
    localparam logic [39:0]  L2_OFFSET     = 40'h0_0904_0000;
    localparam logic [39:0]  MD_SPAN       = 40'h0_0904_1000;

    localparam int           LEVEL_ROOT    = 3;

    typedef struct packed {
        logic [63:0] major;
        logic [5:0]  minor;
    } counter_t;

    // ------------------------------------------------------------------------
    // GF(2^64) arithmetic
    // ------------------------------------------------------------------------

    // bit-serial shift and add
    function automatic logic [63:0] gf_multiply(input logic [63:0] a, input logic [63:0] b);
        /*verilator no_inline_task*/
        logic [63:0] product;
        logic [63:0] shifted;
        product = '0;
        shifted = a;
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (b[bit_index])
                product = product ^ shifted;
            shifted = {shifted[62:0], 1'b0} ^ (shifted[63] ? REDUCTION : 64'h0);
        end
        return product;
    endfunction

    // carry-less product, then long division
    function automatic logic [63:0] gf_multiply_wide(input logic [63:0] a, input logic [63:0] b);
        /*verilator no_inline_task*/
        logic [127:0] wide;
        logic [127:0] modulus;
        wide    = '0;
        modulus = {63'h0, 1'b1, REDUCTION};
        for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (b[bit_index])
                wide = wide ^ ({64'h0, a} << bit_index);
        end
        for (int bit_index = 127; bit_index >= 64; bit_index--) begin
            if (wide[bit_index])
                wide = wide ^ (modulus << (bit_index - 64));
        end
        return wide[63:0];
    endfunction

    // Horner form of the line hash
    function automatic logic [63:0] line_hash(input logic [63:0] key, input logic [511:0] line);
        /*verilator no_inline_task*/
        logic [63:0] accumulator;
        accumulator = '0;
        for (int word = 0; word < 8; word++)
            accumulator = gf_multiply(accumulator ^ line[64*word +: 64], key);
        return accumulator;
    endfunction

    function automatic logic [63:0] key_power(input logic [63:0] key, input int exponent);
        /*verilator no_inline_task*/
        logic [63:0] power;
        power = key;
        for (int step = 1; step < exponent; step++)
            power = gf_multiply_wide(power, key);
        return power;
    endfunction

    // sum of w_k * K^(8-k)
    function automatic logic [63:0] line_hash_powers(input logic [63:0] key, input logic [511:0] line);
        /*verilator no_inline_task*/
        logic [63:0] hash;
        hash = '0;
        for (int word = 0; word < 8; word++)
            hash = hash ^ gf_multiply_wide(line[64*word +: 64], key_power(key, 8 - word));
        return hash;
    endfunction

    // ------------------------------------------------------------------------
    // Keyed stand-in for the AES pipeline
    // ------------------------------------------------------------------------

    function automatic logic [63:0] mix(input logic [63:0] value);
        /*verilator no_inline_task*/
        logic [63:0] state;
        state = value + 64'h9E37_79B9_7F4A_7C15;
        state = (state ^ (state >> 30)) * 64'hBF58_476D_1CE4_E5B9;
        state = (state ^ (state >> 27)) * 64'h94D0_49BB_1331_11EB;
        return state ^ (state >> 31);
    endfunction

    function automatic logic [63:0] counter_seed(input logic [63:0] cipher_key, input logic [39:0] address,
                                                 input counter_t counter);
        /*verilator no_inline_task*/
        return mix(mix(mix(cipher_key ^ {24'h0, address}) ^ counter.major) ^ {58'h0, counter.minor});
    endfunction

    function automatic logic [55:0] pad_of(input logic [63:0] cipher_key, input logic [39:0] address,
                                           input counter_t counter);
        /*verilator no_inline_task*/
        logic [63:0] seed;
        seed = counter_seed(cipher_key, address, counter);
        return seed[55:0];
    endfunction

    function automatic logic [511:0] keystream(input logic [63:0] cipher_key, input logic [39:0] address,
                                               input counter_t counter);
        /*verilator no_inline_task*/
        logic [511:0] stream;
        logic [63:0]  seed;
        seed = counter_seed(cipher_key ^ 64'h5A5A_0000_0000_A5A5, address, counter);
        for (int word = 0; word < 8; word++)
            stream[64*word +: 64] = mix(seed + 64'(word));
        return stream;
    endfunction

    function automatic logic [55:0] data_mac(input logic [63:0] hash_key, input logic [63:0] cipher_key,
                                             input logic [39:0] address, input counter_t counter,
                                             input logic [511:0] ciphertext);
        /*verilator no_inline_task*/
        logic [63:0] hash;
        hash = line_hash(hash_key, ciphertext);
        return hash[55:0] ^ pad_of(cipher_key, address, counter);
    endfunction

    // ------------------------------------------------------------------------
    // Metadata addresses
    // ------------------------------------------------------------------------

    function automatic logic [39:0] md_origin(input logic [11:0] md_base);
        return {md_base, 28'h0};
    endfunction

    function automatic logic [39:0] mac_line_address(input logic [11:0] md_base, input logic [29:0] index);
        /*verilator no_inline_task*/
        return md_origin(md_base) + {13'h0, index[29:3]};
    endfunction

    function automatic logic [39:0] block_address(input logic [11:0] md_base, input int level,
                                                  input logic [23:0] block);
        /*verilator no_inline_task*/
        case (level)
            0:       return md_origin(md_base) + L0_OFFSET + {16'h0, block};
            1:       return md_origin(md_base) + L1_OFFSET + {22'h0, block[17:0]};
            default: return md_origin(md_base) + L2_OFFSET + {28'h0, block[11:0]};
        endcase
    endfunction

    // level of a counter-block address, or -1
    function automatic int block_level(input logic [11:0] md_base, input logic [39:0] address,
                                       output logic [23:0] block);
        /*verilator no_inline_task*/
        logic [39:0] offset;
        offset = address - md_origin(md_base);
        block  = '0;
        if (address < md_origin(md_base) || offset >= MD_SPAN || offset < L0_OFFSET)
            return -1;
        if (offset < L1_OFFSET) begin
            block = offset[23:0];
            return 0;
        end
        if (offset < L2_OFFSET) begin
            block = {6'h0, offset[17:0]};
            return 1;
        end
        block = {12'h0, offset[11:0]};
        return 2;
    endfunction

    function automatic bit is_mac_line(input logic [11:0] md_base, input logic [39:0] address);
        /*verilator no_inline_task*/
        return address >= md_origin(md_base) && (address - md_origin(md_base)) < L0_OFFSET;
    endfunction

    // ------------------------------------------------------------------------
    // Counter blocks
    // ------------------------------------------------------------------------

    // parent block and slot of a block at a level
    function automatic logic [23:0] parent_block(input logic [23:0] block);
        return {6'h0, block[23:6]};
    endfunction

    function automatic logic [511:0] block_pack(input logic [447:0] counters, input logic [55:0] mac);
        /*verilator no_inline_task*/
        return {8'h0, mac, counters};
    endfunction

    function automatic counter_t block_counter(input logic [447:0] counters, input logic [5:0] slot);
        /*verilator no_inline_task*/
        counter_t counter;
        counter.major = counters[63:0];
        counter.minor = counters[64 + 6*slot +: 6];
        return counter;
    endfunction

    // MAC of a zero block under a zero parent counter, as initialization writes it
    function automatic logic [511:0] zero_block_image(input logic [63:0] cipher_key, input logic [39:0] address);
        /*verilator no_inline_task*/
        return block_pack('0, pad_of(cipher_key, address, '0));
    endfunction

    // ------------------------------------------------------------------------
    // Engine state
    // ------------------------------------------------------------------------

    class mee_ref;

        logic [63:0]  hash_key;
        logic [63:0]  cipher_key;
        logic [9:0]   region_base;
        logic [11:0]  md_base;
        bit           key_loaded;
        bit           tree_ready;
        bit           default_tree;
        logic [23:0]  init_first;
        logic [24:0]  init_count;
        int           epoch;

        // counters by {level, block}; absent entries are zero
        logic [447:0] counters [logic [25:0]];
        int           written  [logic [25:0]];
        bit           tampered [logic [25:0]];
        bit           line_valid [logic [29:0]];

        // page whose last write overflowed, with its counters before
        bit           overflow_seen;
        logic [23:0]  overflow_leaf;
        logic [447:0] overflow_before;

        function new();
            hash_key      = '0;
            cipher_key    = 64'h0123_4567_89AB_CDEF;
            region_base   = '0;
            md_base       = '0;
            key_loaded    = 0;
            tree_ready    = 0;
            default_tree  = 0;
            init_first    = '0;
            init_count    = '0;
            epoch         = 1;
            overflow_seen = 0;
        endfunction

        // ---------------------------------------------------------------- lookup

        function logic [25:0] key_of(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            return {level[1:0], block};
        endfunction

        function logic [447:0] block_counters(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            logic [25:0]  key;
            logic [447:0] value;
            key   = key_of(level, block);
            value = '0;
            if (counters.exists(key))
                value = counters[key];
            return value;
        endfunction

        function void set_block_counters(input int level, input logic [23:0] block, input logic [447:0] value);
            /*verilator no_inline_task*/
            counters[key_of(level, block)] = value;
        endfunction

        function bit in_region(input logic [39:0] address);
            /*verilator no_inline_task*/
            return address[39:30] == region_base;
        endfunction

        function logic [23:0] ancestor(input int level, input logic [29:0] index);
            /*verilator no_inline_task*/
            case (level)
                0:       return index[29:6];
                1:       return {6'h0, index[29:12]};
                2:       return {12'h0, index[29:18]};
                default: return {18'h0, index[29:24]};
            endcase
        endfunction

        function counter_t line_counter(input logic [29:0] index);
            /*verilator no_inline_task*/
            return block_counter(block_counters(0, index[29:6]), index[5:0]);
        endfunction

        function counter_t parent_counter(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            return block_counter(block_counters(level + 1, parent_block(block)), block[5:0]);
        endfunction

        // image of a counter block as it must stand in DRAM
        function logic [511:0] block_image(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            logic [447:0] value;
            logic [63:0]  hash;
            logic [39:0]  address;
            value   = block_counters(level, block);
            hash    = line_hash(hash_key, block_pack(value, '0));
            address = block_address(md_base, level, block);
            return block_pack(value, hash[55:0] ^ pad_of(cipher_key, address, parent_counter(level, block)));
        endfunction

        // ---------------------------------------------------------------- validity

        function bit in_init_range(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            logic [24:0] last;
            last = {1'b0, init_first} + init_count - 25'd1;
            case (level)
                0:       return {1'b0, block} >= {1'b0, init_first} && {1'b0, block} <= last;
                1:       return block[17:0] >= init_first[23:6] && block[17:0] <= last[23:6];
                default: return block[11:0] >= init_first[23:12] && block[11:0] <= last[23:12];
            endcase
        endfunction

        function bit block_valid(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            logic [25:0] key;
            key = key_of(level, block);
            if (level == LEVEL_ROOT)
                return 1;
            if (tampered.exists(key))
                return 0;
            if (written.exists(key))
                return written[key] == epoch;
            if (in_init_range(level, block))
                return 1;
            return default_tree;
        endfunction

        function bit path_valid(input logic [29:0] index);
            /*verilator no_inline_task*/
            return block_valid(0, ancestor(0, index)) && block_valid(1, ancestor(1, index)) &&
                   block_valid(2, ancestor(2, index));
        endfunction

        // a block written by the engine or preloaded in this epoch
        function void note_written(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            written[key_of(level, block)] = epoch;
            tampered.delete(key_of(level, block));
        endfunction

        function void note_tampered(input int level, input logic [23:0] block);
            /*verilator no_inline_task*/
            tampered[key_of(level, block)] = 1;
        endfunction

        function bit line_is_valid(input logic [29:0] index);
            /*verilator no_inline_task*/
            if (!line_valid.exists(index))
                return 0;
            return line_valid[index];
        endfunction

        // ---------------------------------------------------------------- transactions

        // expected answer to a read; pad_expected when the line reaches the AES pipeline
        function bit expect_read(input logic [39:0] address, output bit pad_expected, output counter_t counter);
            /*verilator no_inline_task*/
            logic [29:0] index;
            index        = address[29:0];
            pad_expected = 0;
            counter      = '0;
            if (!in_region(address) || !key_loaded || !tree_ready || !path_valid(index))
                return 0;
            pad_expected = 1;
            counter      = line_counter(index);
            return line_is_valid(index);
        endfunction

        function bit expect_write(input logic [39:0] address, output bit pad_expected, output counter_t counter);
            /*verilator no_inline_task*/
            logic [29:0]  index;
            logic [447:0] value;
            logic [5:0]   slot;
            index         = address[29:0];
            slot          = index[5:0];
            pad_expected  = 0;
            counter       = '0;
            overflow_seen = 0;
            if (!in_region(address) || !key_loaded || !tree_ready || !path_valid(index))
                return 0;
            value = block_counters(0, index[29:6]);
            if (value[64 + 6*slot +: 6] == 6'd63) begin
                overflow_seen   = 1;
                overflow_leaf   = index[29:6];
                overflow_before = value;
                value[63:0]     = value[63:0] + 64'd1;
                value[447:64]   = '0;
            end
            value[64 + 6*slot +: 6] = value[64 + 6*slot +: 6] + 6'd1;
            set_block_counters(0, index[29:6], value);
            line_valid[index] = 1;
            pad_expected      = 1;
            counter           = block_counter(value, slot);
            return 1;
        endfunction

        function void initialize(input logic [23:0] first, input logic [24:0] count);
            /*verilator no_inline_task*/
            epoch      = epoch + 1;
            init_first = first;
            init_count = count;
            counters.delete();
            tampered.delete();
            line_valid.delete();
        endfunction

        function void core_reset();
            /*verilator no_inline_task*/
            key_loaded  = 0;
            tree_ready  = 0;
            region_base = '0;
            md_base     = '0;
            hash_key    = '0;
            epoch       = epoch + 1;
            counters.delete();
            tampered.delete();
            line_valid.delete();
        endfunction

        // ---------------------------------------------------------------- self-check

        // Horner hash against the power sum on the wide multiply
        function int self_check(input int rounds);
            /*verilator no_inline_task*/
            logic [63:0]  key;
            logic [511:0] line;
            int           errors;
            errors = 0;
            if (gf_multiply(64'h8000_0000_0000_0000, 64'h2) != 64'h1B)
                errors++;
            if (gf_multiply(64'h1, 64'hDEAD_BEEF_0BAD_F00D) != 64'hDEAD_BEEF_0BAD_F00D)
                errors++;
            if (gf_multiply_wide(64'hC000_0000_0000_0000, 64'h4) != 64'h2D)
                errors++;
            for (int round = 0; round < rounds; round++) begin
                key = mix(64'(round) ^ 64'h7777);
                for (int word = 0; word < 8; word++)
                    line[64*word +: 64] = mix(64'(round * 8 + word));
                if (line_hash(key, line) != line_hash_powers(key, line))
                    errors++;
                if (gf_multiply(line[63:0], key) != gf_multiply_wide(key, line[63:0]))
                    errors++;
                if (keystream(key, line[39:0], '0) == '0 || pad_of(key, line[39:0], '0) == '0)
                    errors++;
            end
            return errors;
        endfunction

    endclass

endpackage
