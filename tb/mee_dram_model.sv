// ============================================================================
// mee_dram_model.sv : DRAM controller behind the metadata port
// ============================================================================

`timescale 1ns / 1ps

module mee_dram_model (
    input  logic           clk,
    input  logic           rst_n,

    input  logic           cmd_valid,
    output logic           cmd_ready,
    input  logic           cmd_write,
    input  logic [39:0]    cmd_addr,
    input  logic [5:0]     cmd_tag,

    input  logic           wd_valid,
    output logic           wd_ready,
    input  logic [255:0]   wd_data,
    input  logic [31:0]    wd_strb,
    input  logic           wd_last,

    output logic           rd_valid,
    input  logic           rd_ready,
    output logic [255:0]   rd_data,
    output logic [5:0]     rd_tag,
    output logic           rd_last
);

    import mee_ref_pkg::*;
    import mee_bench_pkg::*;

    localparam int DEPTH = 64;

    typedef struct {
        longint       serial;
        logic [39:0]  address;
        logic [5:0]   tag;
        longint       due;
        logic [511:0] line;
    } read_t;

    typedef struct {
        longint       serial;
        logic [39:0]  address;
    } write_t;

    // ------------------------------------------------------------------------
    // Settings and queues
    // ------------------------------------------------------------------------

    int                latency_min   = 20;
    int                latency_max   = 20;
    bit                reorder       = 0;
    int                stall_percent = 0;
    int                beat_stall    = 0;
    int                flush_delay   = 1;
    mee_metadata_store store;

    write_t            open_writes [$];
    read_t             held_reads  [$];
    read_t             timed_reads [$];
    logic [255:0]      beats       [$];
    logic [31:0]       beat_strobe [$];
    logic              beat_last   [$];
    bit                tag_busy    [64];

    // completed writes for the testbench
    logic [39:0]       log_address [$];
    logic [511:0]      log_line    [$];
    logic [63:0]       log_strobe  [$];

    read_t             sending;
    bit                busy;
    bit                second;
    longint            cycle;
    longint            serial;
    int                reset_cycles;
    int                reordered;
    int                dropped;
    int                errors;
    bit                trace;
    bit                write_tag_seen;

    initial begin
        busy           = 0;
        second         = 0;
        cycle          = 0;
        serial         = 0;
        reset_cycles   = 0;
        reordered      = 0;
        dropped        = 0;
        errors         = 0;
        cmd_ready      = 0;
        wd_ready       = 0;
        rd_valid       = 0;
        rd_data        = '0;
        rd_tag         = '0;
        rd_last        = 0;
        trace          = $test$plusargs("trace");
        write_tag_seen = 0;
        foreach (tag_busy[tag])
            tag_busy[tag] = 0;
    end

    // ------------------------------------------------------------------------
    // Queue handling
    // ------------------------------------------------------------------------

    function automatic void fail(input string reason);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL dram model at cycle %0d: %s", cycle, reason);
    endfunction

    function automatic bit write_pending_before(input logic [39:0] address, input longint limit);
        foreach (open_writes[position])
            if (open_writes[position].address == address && open_writes[position].serial < limit)
                return 1;
        return 0;
    endfunction

    function automatic longint oldest_read();
        longint oldest;
        oldest = serial + 1;
        foreach (held_reads[position])
            if (held_reads[position].serial < oldest)
                oldest = held_reads[position].serial;
        foreach (timed_reads[position])
            if (timed_reads[position].serial < oldest)
                oldest = timed_reads[position].serial;
        return oldest;
    endfunction

    // two beats and the oldest open write make one line write
    function automatic void complete_write();
        logic [39:0]  address;
        logic [511:0] data;
        logic [63:0]  strobe;
        if (open_writes.size() == 0 || beats.size() < 2)
            return;
        if (beat_last[0] || !beat_last[1])
            fail($sformatf("write to %h: wd_last not on the second beat", open_writes[0].address));
        address = open_writes[0].address;
        data    = {beats[1], beats[0]};
        strobe  = {beat_strobe[1], beat_strobe[0]};
        store.write_line(address, data, strobe);
        log_address.push_back(address);
        log_line.push_back(data);
        log_strobe.push_back(strobe);
        void'(open_writes.pop_front());
        repeat (2) begin
            void'(beats.pop_front());
            void'(beat_strobe.pop_front());
            void'(beat_last.pop_front());
        end
    endfunction

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // A core reset drops queued reads, beats and half-written lines, flush_delay cycles in.
        if (!rst_n) begin
            reset_cycles++;
            cmd_ready <= 0;
            wd_ready  <= 0;
            if (reset_cycles == flush_delay) begin
                dropped = dropped + held_reads.size() + timed_reads.size() + open_writes.size() + busy;
                held_reads.delete();
                timed_reads.delete();
                open_writes.delete();
                beats.delete();
                beat_strobe.delete();
                beat_last.delete();
                foreach (tag_busy[tag])
                    tag_busy[tag] = 0;
                busy      = 0;
                second    = 0;
                rd_valid <= 0;
                rd_last  <= 0;
            end
        end else begin
            reset_cycles = 0;

            // return beats
            if (rd_valid && rd_ready) begin
                if (second) begin
                    tag_busy[sending.tag] = 0;
                    busy   = 0;
                    second = 0;
                end else begin
                    second = 1;
                end
            end

            // commands
            if (cmd_valid && cmd_ready) begin
                serial++;
                if (trace)
                    $display("TRACE md cycle %0d %s %h tag %0d", cycle, cmd_write ? "write" : "read", cmd_addr,
                             cmd_tag);
                if (cmd_write) begin
                    write_t write;
                    if (cmd_tag != 6'd0 && !write_tag_seen) begin
                        fail($sformatf("write to %h with tag %0d, and later writes not reported", cmd_addr,
                                       cmd_tag));
                        write_tag_seen = 1;
                    end
                    write.serial  = serial;
                    write.address = cmd_addr;
                    open_writes.push_back(write);
                end else begin
                    read_t read;
                    if (tag_busy[cmd_tag])
                        fail($sformatf("read tag %0d reused while outstanding", cmd_tag));
                    tag_busy[cmd_tag] = 1;
                    read.serial  = serial;
                    read.address = cmd_addr;
                    read.tag     = cmd_tag;
                    read.due     = 0;
                    read.line    = '0;
                    held_reads.push_back(read);
                    store.note_read(cmd_addr);
                end
            end

            // write beats
            if (wd_valid && wd_ready) begin
                beats.push_back(wd_data);
                beat_strobe.push_back(wd_strb);
                beat_last.push_back(wd_last);
            end
            complete_write();

            // A read is kept behind every earlier write to its line.
            for (int position = 0; position < held_reads.size(); position++) begin
                if (!write_pending_before(held_reads[position].address, held_reads[position].serial)) begin
                    read_t read;
                    read      = held_reads[position];
                    read.line = store.line_at(read.address);
                    read.due  = cycle + 64'($urandom_range(latency_max, latency_min));
                    timed_reads.push_back(read);
                    held_reads.delete(position);
                    position--;
                end
            end

            // pick the next read to return
            if (!busy) begin
                int choice;
                choice = -1;
                if (reorder) begin
                    int ready_count;
                    ready_count = 0;
                    foreach (timed_reads[position])
                        if (timed_reads[position].due <= cycle)
                            ready_count++;
                    if (ready_count > 0) begin
                        int pick;
                        pick = $urandom_range(ready_count - 1);
                        foreach (timed_reads[position])
                            if (timed_reads[position].due <= cycle) begin
                                if (pick == 0 && choice < 0)
                                    choice = position;
                                pick--;
                            end
                    end
                end else if (timed_reads.size() > 0 && timed_reads[0].due <= cycle) begin
                    choice = 0;
                end
                if (choice >= 0) begin
                    if (timed_reads[choice].serial != oldest_read())
                        reordered++;
                    sending = timed_reads[choice];
                    timed_reads.delete(choice);
                    busy   = 1;
                    second = 0;
                end
            end

            rd_valid <= busy;
            rd_tag   <= sending.tag;
            rd_data  <= second ? sending.line[511:256] : sending.line[255:0];
            rd_last  <= busy && second;

            cmd_ready <= held_reads.size() + timed_reads.size() + open_writes.size() < DEPTH - 2 &&
                         $urandom_range(99) >= stall_percent;
            wd_ready  <= beats.size() < 8 && $urandom_range(99) >= stall_percent &&
                         (beat_stall == 0 || $urandom_range(99) >= beat_stall);
        end
    end

endmodule
