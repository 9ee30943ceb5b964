// ============================================================================
// mee_aes_model.sv : AES pipeline with a keyed stand-in cipher
// ============================================================================

`timescale 1ns / 1ps

module mee_aes_model (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           preq_valid,
    output logic           preq_ready,
    input  logic [109:0]   preq_data,
    input  logic [1:0]     preq_kind,
    input  logic [5:0]     preq_tag,

    output logic           pad_valid,
    input  logic           pad_ready,
    output logic [55:0]    pad_data,
    output logic [5:0]     pad_tag,

    output logic           ct_valid,
    input  logic           ct_ready,
    output logic [255:0]   ct_data,
    output logic [5:0]     ct_tag,
    output logic           ct_last
);

    import mee_ref_pkg::*;
    import mee_bench_pkg::*;

    localparam int DEPTH = 48;

    typedef struct {
        longint       due;
        logic [5:0]   tag;
        logic [55:0]  pad;
        logic [511:0] line;
    } reply_t;

    // ------------------------------------------------------------------------
    // Settings and data store
    // ------------------------------------------------------------------------

    int            pad_latency   = 6;
    int            ct_latency    = 7;
    int            stall_percent = 0;
    bit            reorder       = 0;
    int            flush_delay   = 1;
    mee_data_store store;

    reply_t        pad_queue [$];
    reply_t        ct_queue  [$];
    bit            pad_busy  [64];
    bit            ct_busy   [64];
    bit            ct_second;
    longint        cycle;
    int            reset_cycles;
    int            requests;
    int            dropped;
    int            errors;
    bit            trace;

    initial begin
        ct_second    = 0;
        cycle        = 0;
        reset_cycles = 0;
        requests     = 0;
        dropped      = 0;
        errors       = 0;
        trace        = $test$plusargs("trace");
        foreach (pad_busy[tag]) begin
            pad_busy[tag] = 0;
            ct_busy[tag]  = 0;
        end
        preq_ready = 0;
        pad_valid  = 0;
        pad_data   = '0;
        pad_tag    = '0;
        ct_valid   = 0;
        ct_data    = '0;
        ct_tag     = '0;
        ct_last    = 0;
    end

    // ------------------------------------------------------------------------
    // Request handling
    // ------------------------------------------------------------------------

    function automatic void accept(input logic [109:0] data, input logic [1:0] kind, input logic [5:0] tag);
        reply_t      reply;
        logic [39:0] address;
        counter_t    counter;
        address       = data[109:70];
        counter.major = data[69:6];
        counter.minor = data[5:0];
        requests++;
        if (trace)
            $display("TRACE aes cycle %0d kind %0d tag %0d %h counter %0d.%0d", cycle, kind, tag, address,
                     counter.major, counter.minor);
        if (pad_busy[tag] || ct_busy[tag]) begin
            errors++;
            if (errors <= 20)
                $display("BENCH FAIL aes model at cycle %0d: tag %0d reused before its answer was taken", cycle, tag);
        end
        pad_busy[tag] = 1;
        ct_busy[tag]  = int'(kind) != KIND_BLOCK;

        reply.due  = cycle + 64'(pad_latency);
        reply.tag  = tag;
        reply.pad  = pad_of(store.cipher_key, address, counter);
        reply.line = '0;
        pad_queue.push_back(reply);

        if (int'(kind) == KIND_WRITE)
            store.write_line(address, counter);
        else if (int'(kind) == KIND_REENCRYPT)
            store.reencrypt_line(address, counter);
        if (int'(kind) != KIND_BLOCK) begin
            reply.due  = cycle + 64'(ct_latency);
            reply.line = store.stored_cipher(address);
            ct_queue.push_back(reply);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // A core reset drops every request, pad and beat of this engine, flush_delay cycles in.
        if (!rst_n) begin
            reset_cycles++;
            preq_ready <= 0;
            if (reset_cycles == flush_delay) begin
                dropped   <= dropped + pad_queue.size() + ct_queue.size();
                pad_queue.delete();
                ct_queue.delete();
                foreach (pad_busy[tag]) begin
                    pad_busy[tag] = 0;
                    ct_busy[tag]  = 0;
                end
                ct_second  = 0;
                pad_valid <= 0;
                ct_valid  <= 0;
                ct_last   <= 0;
            end
        end else begin
            bit ct_shown;
            reset_cycles = 0;
            ct_shown     = ct_valid;

            if (pad_valid && pad_ready) begin
                pad_busy[pad_queue[0].tag] = 0;
                void'(pad_queue.pop_front());
            end

            if (ct_valid && ct_ready) begin
                if (ct_second) begin
                    ct_busy[ct_queue[0].tag] = 0;
                    void'(ct_queue.pop_front());
                    ct_second = 0;
                    ct_shown  = 0;
                end else begin
                    ct_second = 1;
                end
            end

            if (preq_valid && preq_ready)
                accept(preq_data, preq_kind, preq_tag);

            // lines in any order, beats of one line back to back
            if (reorder && !ct_second && !ct_shown && ct_queue.size() > 1) begin
                int ready_count;
                ready_count = 0;
                foreach (ct_queue[position])
                    if (ct_queue[position].due <= cycle)
                        ready_count++;
                if (ready_count > 1) begin
                    int     pick;
                    reply_t chosen;
                    pick = $urandom_range(ready_count - 1);
                    foreach (ct_queue[position])
                        if (ct_queue[position].due <= cycle) begin
                            if (pick == 0 && position > 0) begin
                                chosen = ct_queue[position];
                                ct_queue.delete(position);
                                ct_queue.push_front(chosen);
                                break;
                            end
                            pick--;
                        end
                end
            end

            preq_ready <= pad_queue.size() < DEPTH - 2 && $urandom_range(99) >= stall_percent;

            if (pad_queue.size() > 0 && pad_queue[0].due <= cycle) begin
                pad_valid <= 1;
                pad_data  <= pad_queue[0].pad;
                pad_tag   <= pad_queue[0].tag;
            end else begin
                pad_valid <= 0;
            end

            if (ct_queue.size() > 0 && ct_queue[0].due <= cycle) begin
                ct_valid <= 1;
                ct_tag   <= ct_queue[0].tag;
                ct_data  <= ct_second ? ct_queue[0].line[511:256] : ct_queue[0].line[255:0];
                ct_last  <= ct_second;
            end else begin
                ct_valid <= 0;
                ct_last  <= 0;
            end
        end
    end

endmodule
