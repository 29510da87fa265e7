// ============================================================================
// reset_x_tb.sv
// Control outputs of the top netlist known after reset
// ============================================================================
`timescale 1ns/1ps

module reset_x_tb;

    parameter int RESET_CYCLES = 8;
    parameter int IDLE_CYCLES = 50;

    localparam real PERIOD = 0.941;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    wire          trk_ready;
    wire          res_valid;
    wire  [1:0]   res_type;
    wire          res_last;
    wire  [63:0]  res_data;
    wire  [143:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // No traffic, and a consumer that is never ready, so that only reset
    // can settle the result register
    tva dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .trk_valid (1'b0),
        .trk_ready (trk_ready),
        .trk_type  (2'd0),
        .trk_last  (1'b0),
        .trk_data  (64'd0),
        .res_valid (res_valid),
        .res_ready (1'b0),
        .res_type  (res_type),
        .res_last  (res_last),
        .res_data  (res_data),
        .scan_en   (1'b0),
        .scan_in   (144'd0),
        .scan_out  (scan_out)
    );

    // ------------------------------------------------------------------------
    // Reset and idle
    // ------------------------------------------------------------------------
    localparam int OUTPUTS = 4;

    wire [OUTPUTS-1:0][1:0] controls = {{1'b0, trk_ready}, {1'b0, res_valid}, res_type, {1'b0, res_last}};

    int unknown [OUTPUTS];
    int first_unknown [OUTPUTS];
    int known_in_reset [OUTPUTS];

    function automatic string name(int index);
        case (index)
            3:       return "trk_ready";
            2:       return "res_valid";
            1:       return "res_type";
            default: return "res_last";
        endcase
    endfunction

    int failures = 0;

    initial begin
        for (int index = 0; index < OUTPUTS; index++) begin
            unknown[index]        = 0;
            first_unknown[index]  = -1;
            known_in_reset[index] = -1;
        end

        // Outputs are read just before each rising edge. A reduction XOR
        // stands in for $isunknown, which Icarus 13 gets wrong on an indexed
        // element of a packed array.
        for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
            @(posedge clk);
            #(PERIOD * 0.75);
            for (int index = 0; index < OUTPUTS; index++)
                if (known_in_reset[index] < 0 && ^controls[index] !== 1'bx)
                    known_in_reset[index] = cycle;
        end
        rst_n = 1'b1;

        for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
            @(posedge clk);
            #(PERIOD * 0.75);
            for (int index = 0; index < OUTPUTS; index++)
                if (^controls[index] === 1'bx) begin
                    if (unknown[index] == 0)
                        first_unknown[index] = cycle;
                    unknown[index]++;
                end
        end

        // ------------------------------------------------------------------------
        // Verdict
        // ------------------------------------------------------------------------
        for (int index = OUTPUTS - 1; index >= 0; index--) begin
            if (unknown[index] == 0) begin
                $display("PASS %s: known from reset cycle %0d, then %0d idle cycles",
                         name(index), known_in_reset[index], IDLE_CYCLES);
            end else begin
                failures++;
                $display("FAIL %s: unknown in %0d of %0d idle cycles, first at %0d (value %b)",
                         name(index), unknown[index], IDLE_CYCLES, first_unknown[index], controls[index]);
            end
        end

        $display("RESET %s: %0d of %0d outputs known", failures == 0 ? "PASS" : "FAIL",
                 OUTPUTS - failures, OUTPUTS);
        $finish;
    end

endmodule
