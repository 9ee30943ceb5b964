// ----------------------------------------------------------------------------
// fakeram7_64x256.v   Behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [255:0] rd_out;
    input      [5:0]   addr_in;
    input              we_in;
    input      [255:0] wd_in;
    input              clk;
    input              ce_in;

    reg [255:0] memory [0:63];

    integer row;

    // An unknown control on an enabled cycle corrupts the whole array, as the kit model does.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (row = 0; row < 64; row = row + 1)
                    memory[row] <= {256{1'bx}};
                $display("%m: unknown control at %0t (we_in %b, addr_in %h)", $time, we_in, addr_in);
            end
            else if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end
        else begin
            rd_out <= {256{1'bx}};
        end
    end

endmodule
