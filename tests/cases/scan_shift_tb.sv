// ============================================================================
// scan_shift_tb.sv
// Shift test of the scan chains of a tile or top netlist
// ============================================================================
`timescale 1ns/1ps

`ifndef DUT
`define DUT tva_tile
`endif

module scan_shift_tb;

    parameter int CHAINS = 8;
    parameter int PORTS = CHAINS;
    parameter int MAX_LENGTH = 311;
    parameter int MARGIN = 40;

    localparam real PERIOD = 5.0;
    localparam int  SHIFTS = MAX_LENGTH + MARGIN;

    logic              clk = 1'b0;
    logic              rst_n = 1'b0;
    logic              scan_en = 1'b1;
    logic [PORTS-1:0]  scan_in = '0;
    wire  [PORTS-1:0]  scan_out;

    always #(PERIOD / 2) clk = ~clk;

    // Functional inputs stay open, because the flops and clock gates
    // take only SI and SE while scan_en is high. Scan inputs above CHAINS
    // stay low.
    `DUT dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .scan_in  (scan_in),
        .scan_out (scan_out)
    );

    // ------------------------------------------------------------------------
    // Expected chains
    // ------------------------------------------------------------------------
    int chain_count;
    int chain_length [CHAINS];
    bit chain_invert [CHAINS];

    initial begin
        `include "chains.svh"
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    logic [15:0]       lfsr [CHAINS];
    logic [CHAINS-1:0] sent [SHIFTS];
    logic [CHAINS-1:0] seen [SHIFTS];

    function automatic logic [15:0] lfsr_step(logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    // The delay at which chain c gives back its pattern, with the given
    // inversion, or 0 if there is none
    function automatic int returned_after(int c, bit invert);
        int found;
        bit match;
        found = 0;
        for (int delay = SHIFTS - MARGIN / 2; delay >= 1; delay--) begin
            match = 1'b1;
            for (int shift = delay - 1; shift < SHIFTS; shift++)
                if (seen[shift][c] !== (sent[shift - delay + 1][c] ^ invert))
                    match = 1'b0;
            if (match)
                found = delay;
        end
        return found;
    endfunction

    int failures = 0;

    initial begin
        for (int c = 0; c < CHAINS; c++)
            lfsr[c] = 16'hACE1 ^ (16'h1F35 * (c + 1));

        // Inputs change at the falling edge, outputs are read after the
        // rising edge plus the flops' clock-to-output.
        for (int shift = 0; shift < SHIFTS; shift++) begin
            @(negedge clk);
            for (int c = 0; c < CHAINS; c++) begin
                scan_in[c] = lfsr[c][0];
                lfsr[c]    = lfsr_step(lfsr[c]);
            end
            sent[shift] = scan_in[CHAINS-1:0];
            @(posedge clk);
            #(PERIOD / 4);
            seen[shift] = scan_out[CHAINS-1:0];
        end

        // ------------------------------------------------------------------------
        // Verdict
        // ------------------------------------------------------------------------
        if (chain_count != CHAINS) begin
            $display("FAIL bench: %0d chains traced, %0d expected", chain_count, CHAINS);
            failures++;
        end

        for (int c = 0; c < CHAINS; c++) begin
            int    length;
            int    delay;
            int    other;
            string sense;

            length = chain_length[c];
            delay  = (length > 0) ? returned_after(c, chain_invert[c]) : 0;
            other  = returned_after(c, !chain_invert[c]);
            sense  = chain_invert[c] ? "inverted" : "true";

            if (length > 0 && delay == length) begin
                $display("PASS chain %0d: %0d flops, pattern back %s after %0d shifts",
                         c, length, sense, delay);
            end else begin
                failures++;
                if (delay != 0)
                    $display("FAIL chain %0d: %0d flops traced, pattern back %s after %0d shifts",
                             c, length, sense, delay);
                else if (other != 0)
                    $display("FAIL chain %0d: %0d flops traced, pattern back with the opposite sense after %0d shifts",
                             c, length, other);
                else
                    $display("FAIL chain %0d: %0d flops traced, pattern not back within %0d shifts",
                             c, length, SHIFTS);
            end
        end

        $display("SCAN %s: %0d of %0d chains", failures == 0 ? "PASS" : "FAIL",
                 CHAINS - failures, CHAINS);
        $finish;
    end

endmodule
