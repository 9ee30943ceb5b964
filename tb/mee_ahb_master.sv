// ============================================================================
// mee_ahb_master.sv : AHB-Lite master on the fabric clock
// ============================================================================

`timescale 1ns / 1ps

module mee_ahb_master (
    input  logic           hclk,
    input  logic           hresetn,

    output logic           hsel,
    output logic [11:0]    haddr,
    output logic [1:0]     htrans,
    output logic           hwrite,
    output logic [2:0]     hsize,
    output logic [31:0]    hwdata,
    input  logic [31:0]    hrdata,
    input  logic           hreadyout,
    input  logic           hresp
);

    localparam logic [1:0] IDLE    = 2'b00;
    localparam logic [1:0] NONSEQ  = 2'b10;
    localparam int         OKAY    = 0;
    localparam int         ERROR   = 1;
    localparam int         ABORTED = 2;
    localparam int         STUCK   = 3;

    typedef struct {
        bit          write;
        logic [11:0] address;
        logic [31:0] data;
        logic [2:0]  size;
    } command_t;

    int          timeout   = 2000;
    longint      cycle     = 0;
    int          posted    = 0;
    int          completed = 0;
    bit          trace     = 0;

    command_t    commands  [$];
    logic [31:0] read_data [int];
    int          response  [int];
    realtime     started   [int];
    realtime     ended     [int];

    always @(posedge hclk)
        cycle <= cycle + 1;

    // queue a transfer; the returned ticket completes when completed exceeds it
    function automatic int post(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size);
        command_t command;
        command.write   = write;
        command.address = address;
        command.data    = data;
        command.size    = size;
        commands.push_back(command);
        posted++;
        return posted - 1;
    endfunction

    // One transfer at a time, address phase on the first edge after it is queued.
    // A fabric reset ends a transfer as aborted.
    initial begin
        command_t command;
        int       waited;
        int       ticket;
        hsel   = 0;
        haddr  = '0;
        htrans = IDLE;
        hwrite = 0;
        hsize  = 3'd2;
        hwdata = '0;
        trace  = $test$plusargs("trace");
        forever begin
            @(posedge hclk);
            if (commands.size() > 0) begin
                command         = commands.pop_front();
                ticket          = completed;
                started[ticket] = $realtime;
                waited          = 0;
                hsel   <= 1;
                htrans <= NONSEQ;
                haddr  <= command.address;
                hwrite <= command.write;
                hsize  <= command.size;

                // address phase ends on an edge with the bus ready
                do begin
                    @(posedge hclk);
                    waited++;
                end while (!hreadyout && hresetn && waited < timeout);
                hsel   <= 0;
                htrans <= IDLE;
                hwdata <= command.write ? command.data : 32'h0;

                // data phase
                do begin
                    @(posedge hclk);
                    waited++;
                end while (!hreadyout && hresetn && waited < timeout);

                if (waited >= timeout)
                    response[ticket] = STUCK;
                else if (!hresetn)
                    response[ticket] = ABORTED;
                else if (hresp)
                    response[ticket] = ERROR;
                else
                    response[ticket] = OKAY;
                read_data[ticket] = hrdata;
                ended[ticket]     = $realtime;
                if (trace)
                    $display("TRACE ahb at %0t ns %s %h data %h response %0d", $realtime,
                             command.write ? "write" : "read", command.address,
                             command.write ? command.data : hrdata, response[ticket]);
                completed++;
            end
        end
    end

endmodule
