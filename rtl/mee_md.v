// ----------------------------------------------------------------------------
// mee_md.v   Metadata port, command order and read assembly
// ----------------------------------------------------------------------------

module mee_md #(
    parameter LINE_COPIES = 1
) (
    input  wire           clk,
    input  wire           rst_n,
    input  wire           port_rst_n,
    input  wire           test_clear,

    input  wire [2:0]     client_valid,
    output wire [2:0]     client_ready,
    input  wire [2:0]     client_write,
    input  wire [119:0]   client_addr,
    input  wire [17:0]    client_tag,
    input  wire [1535:0]  client_wdata,
    input  wire [191:0]   client_wstrb,

    output reg  [LINE_COPIES-1:0]   line_valid,
    output reg  [6*LINE_COPIES-1:0] line_tag,
    output wire [511:0]             line_data,

    output wire           md_cmd_valid,
    input  wire           md_cmd_ready,
    output wire           md_cmd_write,
    output wire [39:0]    md_cmd_addr,
    output wire [5:0]     md_cmd_tag,
    output wire           md_wd_valid,
    input  wire           md_wd_ready,
    output wire [255:0]   md_wd_data,
    output wire [31:0]    md_wd_strb,
    output wire           md_wd_last,
    input  wire           md_rd_valid,
    output wire           md_rd_ready,
    input  wire [255:0]   md_rd_data,
    input  wire [5:0]     md_rd_tag,
    input  wire           md_rd_last
);

    localparam CMD_DEPTH  = 2;
    localparam BEAT_DEPTH = 4;

    integer k;

    // ------------------------------------------------------------------------
    // Client arbitration
    // ------------------------------------------------------------------------

    // Space is judged on registered occupancy only, so a grant never depends
    // on the DRAM controller's ready in the same cycle. Both space flags are
    // registered from the next counts, so the grant does not wait for the adders.
    reg  [1:0] cmd_count;
    reg  [1:0] last_client;
    reg  [2:0] grant;
    reg  [1:0] grant_index;
    reg        cmd_space;
    reg        beat_space;

    wire [2:0] eligible = client_valid & ~(client_write & {3{~beat_space}}) & {3{cmd_space & rst_n}};

    always @(*) begin
        grant       = 3'b000;
        grant_index = 2'd0;
        case (last_client)
            2'd0: begin
                if (eligible[1]) begin
                    grant       = 3'b010;
                    grant_index = 2'd1;
                end else if (eligible[2]) begin
                    grant       = 3'b100;
                    grant_index = 2'd2;
                end else if (eligible[0]) begin
                    grant       = 3'b001;
                    grant_index = 2'd0;
                end
            end
            2'd1: begin
                if (eligible[2]) begin
                    grant       = 3'b100;
                    grant_index = 2'd2;
                end else if (eligible[0]) begin
                    grant       = 3'b001;
                    grant_index = 2'd0;
                end else if (eligible[1]) begin
                    grant       = 3'b010;
                    grant_index = 2'd1;
                end
            end
            default: begin
                if (eligible[0]) begin
                    grant       = 3'b001;
                    grant_index = 2'd0;
                end else if (eligible[1]) begin
                    grant       = 3'b010;
                    grant_index = 2'd1;
                end else if (eligible[2]) begin
                    grant       = 3'b100;
                    grant_index = 2'd2;
                end
            end
        endcase
    end

    assign client_ready = grant;

    // Beat data select
    // The write data is picked by the same rotation over the clients' valids
    // alone, which leaves the space flags out of its wide multiplexer. It
    // equals the grant whenever a push is possible, since a push needs both
    // kinds of space and then every valid client is eligible.
    reg [1:0] data_index;

    always @(*) begin
        case (last_client)
            2'd0:    data_index = client_valid[1] ? 2'd1 : client_valid[2] ? 2'd2 : 2'd0;
            2'd1:    data_index = client_valid[2] ? 2'd2 : client_valid[0] ? 2'd0 : 2'd1;
            default: data_index = client_valid[0] ? 2'd0 : client_valid[1] ? 2'd1 : 2'd2;
        endcase
    end

    wire         accept       = |grant;
    wire         accept_write = client_write[grant_index];
    wire [39:0]  accept_addr  = client_addr[40*grant_index +: 40];
    wire [5:0]   accept_tag   = client_tag[6*grant_index +: 6];
    wire [511:0] accept_data  = client_wdata[512*data_index +: 512];
    wire [63:0]  accept_strb  = client_wstrb[64*data_index +: 64];

    always @(posedge clk) begin
        if (!rst_n) begin
            last_client <= 2'd2;
        end else if (accept) begin
            last_client <= grant_index;
        end
    end

    // ------------------------------------------------------------------------
    // Command queue
    // ------------------------------------------------------------------------

    reg [CMD_DEPTH-1:0] cmd_write_q;
    reg [39:0]          cmd_addr_q [0:CMD_DEPTH-1];
    reg [5:0]           cmd_tag_q  [0:CMD_DEPTH-1];

    wire cmd_pop = (cmd_count != 2'd0) & md_cmd_ready & rst_n & ~test_clear;

    wire [1:0] cmd_base = cmd_count - {1'b0, cmd_pop};

    wire [1:0] cmd_count_next = cmd_base + {1'b0, accept};

    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_count <= 2'd0;
            cmd_space <= 1'b1;
        end else begin
            cmd_count <= cmd_count_next;
            cmd_space <= (cmd_count_next < CMD_DEPTH);
        end
    end

    // write flags and last flags are control outputs, so they are reset
    always @(posedge clk) begin
        if (!rst_n) begin
            cmd_write_q <= {CMD_DEPTH{1'b0}};
        end else begin
            for (k = 0; k < CMD_DEPTH; k = k + 1) begin
                if (accept && (cmd_base == k)) begin
                    cmd_write_q[k] <= accept_write;
                end else if (cmd_pop && (k < CMD_DEPTH - 1)) begin
                    cmd_write_q[k] <= cmd_write_q[k+1];
                end
            end
        end
    end

    always @(posedge clk) begin
        for (k = 0; k < CMD_DEPTH; k = k + 1) begin
            if (accept && (cmd_base == k)) begin
                cmd_addr_q[k]  <= accept_addr;
                cmd_tag_q[k]   <= accept_write ? 6'd0 : accept_tag;
            end else if (cmd_pop && (k < CMD_DEPTH - 1)) begin
                cmd_addr_q[k]  <= cmd_addr_q[k+1];
                cmd_tag_q[k]   <= cmd_tag_q[k+1];
            end
        end
    end

    assign md_cmd_valid = (cmd_count != 2'd0) & port_rst_n & ~test_clear;
    assign md_cmd_write = cmd_write_q[0];
    assign md_cmd_addr  = cmd_addr_q[0];
    assign md_cmd_tag   = cmd_tag_q[0];

    // ------------------------------------------------------------------------
    // Write data beats
    // ------------------------------------------------------------------------

    // Beats wait in a ring written only by pushes, and the port is driven by
    // one output register. md_wd_ready then moves only that register and the
    // ring's read side, not every stored beat.
    reg [255:0] ring_data [0:BEAT_DEPTH-1];
    reg [31:0]  ring_strb [0:BEAT_DEPTH-1];
    reg [1:0]   ring_read;
    reg [1:0]   ring_write;
    reg [2:0]   ring_count;
    reg         ring_filled;
    reg [3:0]   ring_open;

    reg         out_valid;
    reg [255:0] out_data;
    reg [31:0]  out_strb;
    reg         out_last;

    wire beat_pop  = out_valid & md_wd_ready & rst_n & ~test_clear;
    wire beat_push = accept & accept_write;
    wire out_load  = ~out_valid | beat_pop;

    // The output takes the oldest stored beat, or beat 0 of a push into an
    // empty ring, which is stored as well and skipped on the read side.
    // Pushes write two beats from an even position, so beat 1 is odd.
    wire         out_fill   = out_load & (ring_filled | beat_push);
    wire [2:0]   ring_taken = {2'b00, out_fill};

    wire [1:0]   ring_write_next = ring_write + {beat_push, 1'b0};
    wire [2:0]   ring_count_next = ring_count + {beat_push, 1'b0} - ring_taken;
    wire         out_valid_next  = out_load ? (ring_filled | beat_push) : out_valid;
    wire [2:0]   beat_count_next = {2'b00, out_valid_next} + ring_count_next;

    // Slot pairs
    // The two slots at the write position load the accepted block every cycle
    // while they are free, so their clock gates see only a registered flag and
    // never the grant. A push needs beat space, which keeps them free.
    always @(posedge clk) begin
        if (!rst_n) begin
            ring_open <= 4'b0011;
        end else if (ring_count_next <= BEAT_DEPTH - 2) begin
            ring_open <= ring_write_next[1] ? 4'b1100 : 4'b0011;
        end else begin
            ring_open <= 4'b0000;
        end
    end

    genvar slot;

    generate
        for (slot = 0; slot < BEAT_DEPTH; slot = slot + 1) begin : ring_slot
            always @(posedge clk) begin
                if (ring_open[slot]) begin
                    ring_data[slot] <= accept_data[256 * (slot % 2) +: 256];
                    ring_strb[slot] <= accept_strb[32 * (slot % 2) +: 32];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            ring_read   <= 2'd0;
            ring_write  <= 2'd0;
            ring_count  <= 3'd0;
            ring_filled <= 1'b0;
            beat_space  <= 1'b1;
            out_valid   <= 1'b0;
            out_last    <= 1'b0;
        end else begin
            if (out_fill) begin
                ring_read <= ring_read + 2'd1;
            end
            ring_write  <= ring_write_next;
            ring_count  <= ring_count_next;
            ring_filled <= (ring_count_next != 3'd0);
            beat_space  <= (beat_count_next <= BEAT_DEPTH - 2);
            out_valid   <= out_valid_next;
            if (out_load) begin
                out_last <= ring_filled & ring_read[0];
            end
        end
    end

    // The output data ignores the reset in its load, so that its clock gate
    // sees the port's ready through one gate only.
    wire out_data_load = ~out_valid | md_wd_ready;

    always @(posedge clk) begin
        if (out_data_load) begin
            out_data <= ring_filled ? ring_data[ring_read] : accept_data[255:0];
            out_strb <= ring_filled ? ring_strb[ring_read] : accept_strb[31:0];
        end
    end

    assign md_wd_valid = out_valid & port_rst_n & ~test_clear;
    assign md_wd_data  = out_data;
    assign md_wd_strb  = out_strb;
    assign md_wd_last  = out_last;

    // ------------------------------------------------------------------------
    // Read return assembly
    // ------------------------------------------------------------------------

    // The port beat is taken into a free-running register and the low half is
    // copied from it a cycle later. No clock gate then sees md_rd_last, which
    // arrives late in the cycle. The high half is the registered last beat.
    reg         rd_ready_q;
    reg [255:0] beat_q;
    reg         low_load;
    reg [255:0] low_half_q;

    // Held high in test mode, so the DRAM controller never waits on shifting
    // scan flops. The returns taken then are dropped.
    assign md_rd_ready = (rd_ready_q | test_clear) & port_rst_n;

    wire rd_take = md_rd_valid & md_rd_ready;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_ready_q <= 1'b0;
            low_load   <= 1'b0;
        end else begin
            rd_ready_q <= 1'b1;
            low_load   <= rd_take & ~md_rd_last;
        end
    end

    always @(posedge clk) begin
        beat_q <= md_rd_data;
    end

    always @(posedge clk) begin
        if (low_load) begin
            low_half_q <= beat_q;
        end
    end

    assign line_data = {beat_q, low_half_q};

    // Line strobe copies
    // Each reader of the line takes its own valid and tag flops, placed beside
    // it, because the tag decodes feed the clock gates of its block buffers.
    // keep stops synthesis from merging the copies back into one.
    genvar copy;

    generate
        for (copy = 0; copy < LINE_COPIES; copy = copy + 1) begin : line_copy
            (* keep *)
            always @(posedge clk) begin
                if (!rst_n) begin
                    line_valid[copy]       <= 1'b0;
                    line_tag[6*copy +: 6]  <= 6'd0;
                end else begin
                    line_valid[copy]       <= rd_take & md_rd_last;
                    line_tag[6*copy +: 6]  <= md_rd_tag;
                end
            end
        end
    endgenerate

endmodule
