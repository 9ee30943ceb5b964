// ----------------------------------------------------------------------------
// mee_csr.v   AHB-Lite register block with core handshake
// ----------------------------------------------------------------------------

module mee_csr #(
    parameter HASH_LANES = 4
) (
    input             hclk,
    input             hrst_n,
    input             hsel,
    input      [11:0] haddr,
    input      [1:0]  htrans,
    input             hwrite,
    input      [2:0]  hsize,
    input      [31:0] hwdata,
    input             hready,
    output reg [31:0] hrdata,
    output            hreadyout,
    output            hresp,

    input             clk,
    input             rst_n,
    input             test_clear,
    output            clear_applied_seen,
    output reg [63:0] key,
    output reg        key_loaded,
    output reg        tree_ready,
    output reg [9:0]  region_base,
    output reg [11:0] md_base,
    output reg        init_start,
    output reg [23:0] init_first,
    output reg [24:0] init_count,
    input             init_busy,
    input             init_done,
    input             ev_pass,
    input             ev_fail,
    input             ev_range,
    input             ev_overflow,
    input             ev_child_fail,
    input             ev_walk_fail
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    localparam [11:0] OFFSET_ID               = 12'h000;
    localparam [11:0] OFFSET_HASH_LANES       = 12'h004;
    localparam [11:0] OFFSET_STATUS           = 12'h008;
    localparam [11:0] OFFSET_KEY_LO           = 12'h010;
    localparam [11:0] OFFSET_KEY_HI           = 12'h014;
    localparam [11:0] OFFSET_REGION_BASE      = 12'h018;
    localparam [11:0] OFFSET_MD_BASE          = 12'h01C;
    localparam [11:0] OFFSET_INIT_FIRST       = 12'h020;
    localparam [11:0] OFFSET_INIT_COUNT       = 12'h024;
    localparam [11:0] OFFSET_INIT_CMD         = 12'h028;
    localparam [11:0] OFFSET_PASS_COUNT       = 12'h040;
    localparam [11:0] OFFSET_WALK_FAIL_COUNT  = 12'h054;

    localparam [31:0] ID_VALUE                = 32'h4D454501;

    // ========================================================================
    // Fabric side (hclk)
    // ========================================================================

    localparam [2:0] BUS_IDLE         = 3'd0;
    localparam [2:0] BUS_CORE_WAIT    = 3'd1;
    localparam [2:0] BUS_CORE_REQUEST = 3'd2;
    localparam [2:0] BUS_ERROR_FIRST  = 3'd3;
    localparam [2:0] BUS_ERROR_LAST   = 3'd4;

    reg         acknowledge;
    reg         core_ready;
    reg  [31:0] read_data;
    wire        acknowledge_seen;
    wire        core_ready_seen;
    wire        clear_seen;
    reg         clear_applied;
    reg         clear_once;
    reg  [1:0]  reset_age;
    wire        cut_clear;

    wire        transfer;
    wire [11:0] offset;
    wire        word_size;
    wire        core_register;
    wire        accept;

    reg  [2:0]  bus_state;
    reg  [2:0]  bus_next;
    reg         bus_ready;
    reg         bus_error;
    reg  [31:0] local_data;

    reg  [9:0]  pending_offset;
    reg         pending_write;
    reg         request;
    reg  [9:0]  access_offset;
    reg         access_write;
    reg  [31:0] write_data;

    // Synchronizers
    // The acknowledge resets to busy, so no request is raised after a fabric
    // reset until the core has been seen idle. The core counts as ready until
    // its own level arrives.
    mee_sync #(
        .RESET_VALUE  (1'b1)
    ) u_acknowledge_sync (
        .clk    (hclk),
        .rst_n  (hrst_n),
        .d      (acknowledge),
        .q      (acknowledge_seen)
    );

    mee_sync #(
        .RESET_VALUE  (1'b1)
    ) u_core_ready_sync (
        .clk    (hclk),
        .rst_n  (hrst_n),
        .d      (core_ready),
        .q      (core_ready_seen)
    );

    // The fabric copy of the test clear is not reset by the fabric reset, so
    // the clear and its acknowledge to the scan interlock hold through one.
    mee_sync u_clear_sync (
        .clk    (hclk),
        .rst_n  (1'b1),
        .d      (test_clear),
        .q      (clear_seen)
    );

    // Acknowledge to the scan interlock: the clear has been applied to the
    // held write data at two consecutive hclk edges. It crosses to clk in
    // the core side's u_clear_applied_sync.
    always @(posedge hclk) begin
        clear_once    <= clear_seen;
        clear_applied <= clear_seen & clear_once;
    end

    // Address phase decode
    assign transfer      = hsel && htrans[1] && hready;
    assign offset        = {haddr[11:2], 2'b00};
    assign word_size     = (hsize == 3'b010);
    assign core_register = (offset == OFFSET_STATUS)
                        || (offset >= OFFSET_KEY_LO && offset <= OFFSET_INIT_CMD)
                        || (offset >= OFFSET_PASS_COUNT && offset <= OFFSET_WALK_FAIL_COUNT);
    assign accept        = transfer && (bus_state == BUS_IDLE || bus_state == BUS_ERROR_LAST);

    always @(*) begin
        case (offset)
            OFFSET_ID:         local_data = ID_VALUE;
            OFFSET_HASH_LANES: local_data = HASH_LANES;
            default:           local_data = 32'b0;
        endcase
    end

    // Transfer state
    always @(*) begin
        bus_next = bus_state;
        case (bus_state)
            BUS_IDLE,
            BUS_ERROR_LAST: begin
                if (!transfer) begin
                    bus_next = BUS_IDLE;
                end else if (!word_size) begin
                    bus_next = BUS_ERROR_FIRST;
                end else if (!core_register) begin
                    bus_next = BUS_IDLE;
                end else if (!core_ready_seen) begin
                    bus_next = BUS_ERROR_FIRST;
                end else begin
                    bus_next = BUS_CORE_WAIT;
                end
            end
            BUS_CORE_WAIT: begin
                if (!core_ready_seen) begin
                    bus_next = BUS_ERROR_FIRST;
                end else if (!acknowledge_seen) begin
                    bus_next = BUS_CORE_REQUEST;
                end
            end
            BUS_CORE_REQUEST: begin
                if (!core_ready_seen) begin
                    bus_next = BUS_ERROR_FIRST;
                end else if (acknowledge_seen) begin
                    bus_next = BUS_IDLE;
                end
            end
            BUS_ERROR_FIRST: begin
                bus_next = BUS_ERROR_LAST;
            end
            default: begin
                bus_next = BUS_IDLE;
            end
        endcase
    end

    always @(posedge hclk) begin
        if (!hrst_n) begin
            bus_state <= BUS_IDLE;
            bus_ready <= 1'b1;
            bus_error <= 1'b0;
            request   <= 1'b0;
        end else begin
            bus_state <= bus_next;
            bus_ready <= (bus_next == BUS_IDLE) || (bus_next == BUS_ERROR_LAST);
            bus_error <= (bus_next == BUS_ERROR_FIRST) || (bus_next == BUS_ERROR_LAST);
            request   <= (bus_next == BUS_CORE_REQUEST);
        end
    end

    // AHB-Lite wants HREADYOUT high and OKAY while this slave is in reset
    assign hreadyout = bus_ready | ~hrst_n;
    assign hresp     = bus_error & hrst_n;

    // Read data
    always @(posedge hclk) begin
        if (!hrst_n) begin
            hrdata <= 32'b0;
        end else if (accept) begin
            hrdata <= hwrite ? 32'b0 : local_data;
        end else if (bus_state == BUS_CORE_REQUEST && bus_next == BUS_IDLE) begin
            hrdata <= access_write ? 32'b0 : read_data;
        end
    end

    // Access held for the core
    // The held access is not reset. A fabric reset cuts the request level only,
    // so the core either completes the cut access with its own address and
    // data or never sees it.
    always @(posedge hclk) begin
        if (accept) begin
            pending_offset <= haddr[11:2];
            pending_write  <= hwrite;
        end
    end

    always @(posedge hclk) begin
        if (bus_state == BUS_CORE_WAIT && bus_next == BUS_CORE_REQUEST) begin
            access_offset <= pending_offset;
            access_write  <= pending_write;
        end
    end

    // Age of a fabric reset in hclk edges. The request level falls at the
    // reset's first edge, and the core stops using the held access within
    // three clk cycles of that (its request synchronizer and one edge). The
    // third edge of the reset comes at least 4 ns after the first, so the
    // held write data of an access cut by the reset is cleared there.
    always @(posedge hclk) begin
        reset_age <= {reset_age[0], ~hrst_n};
    end

    assign cut_clear = ~hrst_n & reset_age[1];

    // Write data, cleared after its access, by a fabric reset that cut it
    // and by test_clear
    always @(posedge hclk) begin
        if (clear_seen || cut_clear) begin
            write_data <= 32'b0;
        end else if (bus_state == BUS_CORE_WAIT && bus_next == BUS_CORE_REQUEST) begin
            write_data <= pending_write ? hwdata : 32'b0;
        end else if (bus_state == BUS_CORE_REQUEST && bus_next != BUS_CORE_REQUEST) begin
            write_data <= 32'b0;
        end
    end

    // ========================================================================
    // Core side (clk)
    // ========================================================================

    wire         request_seen;
    wire         perform;
    wire         write_access;
    wire         init_command;
    wire [11:0]  core_offset;
    wire [5:0]   events;

    reg          armed;
    reg  [31:0]  register_data;
    reg  [31:0]  key_low;
    reg  [191:0] event_count;

    // The request resets to busy, so a request that rose before this reset
    // must be seen low once before the core acts on a new one.
    mee_sync #(
        .RESET_VALUE  (1'b1)
    ) u_request_sync (
        .clk    (clk),
        .rst_n  (rst_n),
        .d      (request),
        .q      (request_seen)
    );

    mee_sync u_clear_applied_sync (
        .clk    (clk),
        .rst_n  (rst_n),
        .d      (clear_applied),
        .q      (clear_applied_seen)
    );

    // Handshake
    assign perform = armed && request_seen && !acknowledge;

    always @(posedge clk) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            acknowledge <= 1'b0;
            core_ready  <= 1'b0;
        end else begin
            core_ready <= 1'b1;

            if (!request_seen) begin
                armed <= 1'b1;
            end

            if (perform) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Register read
    assign core_offset = {access_offset, 2'b00};

    always @(*) begin
        case (core_offset)
            OFFSET_STATUS:      register_data = {29'b0, init_busy, tree_ready, key_loaded};
            OFFSET_REGION_BASE: register_data = {22'b0, region_base};
            OFFSET_MD_BASE:     register_data = {20'b0, md_base};
            OFFSET_INIT_FIRST:  register_data = {8'b0, init_first};
            OFFSET_INIT_COUNT:  register_data = {7'b0, init_count};
            default: begin
                if (core_offset >= OFFSET_PASS_COUNT && core_offset <= OFFSET_WALK_FAIL_COUNT) begin
                    register_data = event_count[32*core_offset[4:2] +: 32];
                end else begin
                    register_data = 32'b0;
                end
            end
        endcase
    end

    // Read data is held, not reset, because the fabric can still take it on an
    // acknowledge that was already in its synchronizer when a core reset came.
    always @(posedge clk) begin
        if (perform) begin
            read_data <= access_write ? 32'b0 : register_data;
        end
    end

    // Register write
    assign write_access = perform && access_write;
    assign init_command = write_access && core_offset == OFFSET_INIT_CMD && write_data[0];

    always @(posedge clk) begin
        if (!rst_n) begin
            region_base <= 10'b0;
            md_base     <= 12'b0;
            init_first  <= 24'b0;
            init_count  <= 25'b0;
        end else if (write_access) begin
            case (core_offset)
                OFFSET_REGION_BASE: region_base <= write_data[9:0];
                OFFSET_MD_BASE:     md_base     <= write_data[11:0];
                OFFSET_INIT_FIRST:  init_first  <= write_data[23:0];
                OFFSET_INIT_COUNT:  init_count  <= write_data[24:0];
                default:            ;
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            init_start <= 1'b0;
        end else begin
            init_start <= init_command;
        end
    end

    // Key
    always @(posedge clk) begin
        if (!rst_n || test_clear) begin
            key_low    <= 32'b0;
            key        <= 64'b0;
            key_loaded <= 1'b0;
        end else if (write_access && core_offset == OFFSET_KEY_LO) begin
            key_low <= write_data;
        end else if (write_access && core_offset == OFFSET_KEY_HI) begin
            key        <= {write_data, key_low};
            key_loaded <= 1'b1;
        end
    end

    // A new key or a new initialization invalidates the tree until the
    // sequencer reports the initialization done.
    always @(posedge clk) begin
        if (!rst_n) begin
            tree_ready <= 1'b0;
        end else if (init_command || (write_access && core_offset == OFFSET_KEY_HI)) begin
            tree_ready <= 1'b0;
        end else if (init_done) begin
            tree_ready <= 1'b1;
        end
    end

    // Event counters
    assign events = {ev_walk_fail, ev_child_fail, ev_overflow, ev_range, ev_fail, ev_pass};

    genvar counter;
    generate
        for (counter = 0; counter < 6; counter = counter + 1) begin : g_counter
            always @(posedge clk) begin
                if (!rst_n) begin
                    event_count[32*counter +: 32] <= 32'b0;
                end else if (events[counter]) begin
                    event_count[32*counter +: 32] <= event_count[32*counter +: 32] + 32'd1;
                end
            end
        end
    endgenerate

endmodule
