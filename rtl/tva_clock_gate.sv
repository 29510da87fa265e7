// ============================================================================
// tva_clock_gate.sv
// Integrated clock gate wrapper
// ============================================================================
// Synthesis replaces this module by the kit's integrated clock-gating cell.
module tva_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic clk_gated
);

    logic enable_latched;

    always_latch begin
        if (!clk)
            enable_latched = enable | test_enable;
    end

    assign clk_gated = clk & enable_latched;

endmodule
