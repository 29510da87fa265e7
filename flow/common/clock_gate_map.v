// ============================================================================
// clock_gate_map.v
// Maps the clock gate wrapper onto the kit ICG
// ============================================================================
// The test enable goes to SE, so that scan_en opens every gate in shift mode.
module tva_clock_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output clk_gated
);

    ICGx1_ASAP7_75t_R _TECHMAP_REPLACE_ (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_gated)
    );

endmodule
