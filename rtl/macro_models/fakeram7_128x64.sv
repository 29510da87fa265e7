// ============================================================================
// fakeram7_128x64.sv
// Behavioural model of the kit SRAM macro
// ============================================================================
// Writes replace the stored word. The kit's own model ORs them in.
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] memory [128];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in)
                memory[addr_in] <= wd_in;
            rd_out <= memory[addr_in];
        end
    end

endmodule
