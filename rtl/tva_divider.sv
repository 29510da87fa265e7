// ============================================================================
// tva_divider.sv
// Serial restoring divider for the vertex update
// ============================================================================
// The divisor is not stored, so it must be held from the load cycle to the
// last step.
module tva_divider (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic        step,
    input  logic [31:0] numerator,
    input  logic [15:0] divisor,
    output logic [15:0] quotient
);

    logic        clk_divide;
    logic [31:0] magnitude;
    logic        overflow;
    logic [16:0] trial;
    logic [17:0] difference;
    logic        borrow;
    logic [15:0] remainder;
    logic [14:0] dividend_low;
    logic [14:0] quotient_bits;
    logic        saturated;
    logic        negative;
    logic [15:0] result;

    tva_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | step),
        .test_enable (scan_en),
        .clk_gated   (clk_divide)
    );

    // Magnitude and saturation check
    assign magnitude = numerator[31] ? 32'd0 - numerator : numerator;
    assign overflow  = magnitude[31:15] >= {1'b0, divisor};

    // Trial subtraction
    assign trial      = {remainder, dividend_low[14]};
    assign difference = {1'b0, trial} - {2'b00, divisor};
    assign borrow     = difference[17];

    always_ff @(posedge clk_divide) begin
        if (load) begin
            remainder     <= magnitude[30:15];
            dividend_low  <= magnitude[14:0];
            saturated     <= overflow;
            negative      <= numerator[31];
        end else begin
            remainder     <= borrow ? trial[15:0] : difference[15:0];
            dividend_low  <= {dividend_low[13:0], 1'b0};
            quotient_bits <= {quotient_bits[13:0], ~borrow};
        end
    end

    // Signed result
    assign result   = saturated ? 16'd32767 : {1'b0, quotient_bits};
    assign quotient = negative ? 16'd0 - result : result;

endmodule
