// ----------------------------------------------------------------------------
// mee_sram_32x46.v   Wrapper for the 32x46 single-port tag SRAM
// ----------------------------------------------------------------------------

module mee_sram_32x46 (
    input         clk,
    input         chip_enable,
    input         write_enable,
    input  [4:0]  address,
    input  [45:0] write_data,
    output [45:0] read_data
);

    fakeram_32x46 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
