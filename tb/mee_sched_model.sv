// ============================================================================
// mee_sched_model.sv : channel scheduler, requests and responses
// ============================================================================

`timescale 1ns / 1ps

module mee_sched_model (
    input  logic           clk,
    input  logic           rst_n,

    output logic           req_valid,
    input  logic           req_ready,
    output logic [39:0]    req_addr,
    output logic           req_op,
    output logic [7:0]     req_id,

    input  logic           rsp_valid,
    output logic           rsp_ready,
    input  logic [7:0]     rsp_id,
    input  logic           rsp_pass
);

    localparam int EXPECT_PASS = 1;
    localparam int EXPECT_ANY  = 2;

    typedef struct {
        logic [39:0] address;
        logic        write;
        logic [7:0]  id;
        int          expect_pass;
        longint      accepted;
    } request_t;

    typedef struct {
        logic [39:0] address;
        logic        write;
        logic [7:0]  id;
        bit          pass;
        longint      accepted;
        longint      answered;
    } answer_t;

    // ------------------------------------------------------------------------
    // Settings and queues
    // ------------------------------------------------------------------------

    int           gap_percent   = 0;
    int           stall_percent = 0;
    int           timeout       = 20000;

    request_t     waiting     [$];
    request_t     outstanding [$];
    answer_t      answers     [$];

    longint       cycle;
    longint       last_accept;
    int           accepted_count;
    int           answered_count;
    int           pass_count;
    int           fail_count;
    int           flushed;
    int           errors;
    bit           trace;
    bit           stalled;
    logic [7:0]   next_id;

    initial begin
        cycle          = 0;
        last_accept    = -1;
        accepted_count = 0;
        answered_count = 0;
        pass_count     = 0;
        fail_count     = 0;
        flushed        = 0;
        errors         = 0;
        next_id        = '0;
        stalled        = 0;
        trace          = $test$plusargs("trace");
        req_valid      = 0;
        req_addr       = '0;
        req_op         = 0;
        req_id         = '0;
        rsp_ready      = 0;
    end

    function automatic void fail(input string reason);
        errors++;
        if (errors <= 20)
            $display("BENCH FAIL scheduler at cycle %0d: %s", cycle, reason);
    endfunction

    // queue a request with its expected answer
    function automatic void issue(input logic [39:0] address, input logic write, input int expect_pass);
        request_t request;
        request.address     = address;
        request.write       = write;
        request.id          = next_id;
        request.expect_pass = expect_pass;
        request.accepted    = -1;
        next_id             = next_id + 8'd1;
        waiting.push_back(request);
    endfunction

    function automatic bit idle();
        return waiting.size() == 0 && outstanding.size() == 0 && !req_valid;
    endfunction

    function automatic void drop_waiting();
        flushed = flushed + waiting.size();
        waiting.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle <= cycle + 1;

        // responses
        if (rsp_valid && rsp_ready) begin
            if (outstanding.size() == 0) begin
                fail($sformatf("response id %0d with no request outstanding", rsp_id));
            end else begin
                answer_t answer;
                request_t oldest;
                oldest = outstanding.pop_front();
                if (rsp_id != oldest.id)
                    fail($sformatf("response id %0d, expected %0d in acceptance order", rsp_id, oldest.id));
                if (oldest.expect_pass != EXPECT_ANY && rsp_pass != oldest.expect_pass[0])
                    fail($sformatf("%s of %h id %0d answered %s, expected %s", oldest.write ? "write" : "read",
                                   oldest.address, oldest.id, rsp_pass ? "pass" : "fail",
                                   oldest.expect_pass == EXPECT_PASS ? "pass" : "fail"));
                if (trace)
                    $display("TRACE sch cycle %0d answer id %0d %s", cycle, rsp_id, rsp_pass ? "pass" : "fail");
                answer.address  = oldest.address;
                answer.write    = oldest.write;
                answer.id       = oldest.id;
                answer.pass     = rsp_pass;
                answer.accepted = oldest.accepted;
                answer.answered = cycle;
                answers.push_back(answer);
                answered_count++;
                if (rsp_pass)
                    pass_count++;
                else
                    fail_count++;
            end
        end else if (rsp_valid === 1'bx) begin
            fail("sch_rsp_valid unknown");
        end

        // Requests accepted before a core reset are never answered.
        if (!rst_n) begin
            flushed = flushed + outstanding.size();
            outstanding.delete();
        end

        // requests
        if (req_valid && req_ready) begin
            request_t request;
            if (trace)
                $display("TRACE sch cycle %0d %s %h id %0d", cycle, req_op ? "write" : "read", req_addr, req_id);
            request          = waiting.pop_front();
            request.accepted = cycle;
            outstanding.push_back(request);
            last_accept      = cycle;
            accepted_count++;
        end

        if (outstanding.size() > 0 && cycle - outstanding[0].accepted > 64'(timeout) && !stalled) begin
            fail($sformatf("request id %0d to %h, accepted in cycle %0d, unanswered after %0d cycles",
                           outstanding[0].id, outstanding[0].address, outstanding[0].accepted, timeout));
            stalled = 1;
        end

        if (waiting.size() > 0 && (req_valid && !req_ready || $urandom_range(99) >= gap_percent)) begin
            req_valid <= 1;
            req_addr  <= waiting[0].address;
            req_op    <= waiting[0].write;
            req_id    <= waiting[0].id;
        end else begin
            req_valid <= 0;
        end

        rsp_ready <= $urandom_range(99) >= stall_percent;
    end

endmodule
