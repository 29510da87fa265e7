// ============================================================================
// tva_sram_128x64.sv
// Single-port SRAM wrapper with write and read owners
// ============================================================================
// Ownership is exclusive, so the write and read ports are never active in the
// same cycle. A write takes the address when both are requested.
module tva_sram_128x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [63:0] write_data,
    input  logic        read_enable,
    input  logic [6:0]  read_address,
    output logic [63:0] read_data
);

    logic       chip_enable;
    logic [6:0] address;

    assign chip_enable = (write_enable | read_enable) & ~scan_en;
    assign address     = write_enable ? write_address : read_address;

    fakeram7_128x64 u_macro (
        .clk     (clk),
        .ce_in   (chip_enable),
        .we_in   (write_enable),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
