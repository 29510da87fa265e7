// ============================================================================
// tva_compare4.sv
// Four-way compare-select of keyed candidates
// ============================================================================
// The smaller key wins and a tie goes to the lower position. The six pairwise
// comparisons run in parallel and give a one-hot select, as in a radix-4
// add-compare-select unit without the add. A caller that needs the winning
// key carries it in the payload.
module tva_compare4 #(
    parameter int KEY_WIDTH     = 13,
    parameter int PAYLOAD_WIDTH = 8
) (
    input  logic [4*KEY_WIDTH-1:0]     key,
    input  logic [4*PAYLOAD_WIDTH-1:0] payload,
    output logic [PAYLOAD_WIDTH-1:0]   winner_payload,
    output logic [1:0]                 winner_index
);

    logic [KEY_WIDTH-1:0] key0;
    logic [KEY_WIDTH-1:0] key1;
    logic [KEY_WIDTH-1:0] key2;
    logic [KEY_WIDTH-1:0] key3;

    assign key0 = key[0*KEY_WIDTH +: KEY_WIDTH];
    assign key1 = key[1*KEY_WIDTH +: KEY_WIDTH];
    assign key2 = key[2*KEY_WIDTH +: KEY_WIDTH];
    assign key3 = key[3*KEY_WIDTH +: KEY_WIDTH];

    // Pairwise comparisons
    logic keep01;
    logic keep02;
    logic keep03;
    logic keep12;
    logic keep13;
    logic keep23;

    assign keep01 = key0 <= key1;
    assign keep02 = key0 <= key2;
    assign keep03 = key0 <= key3;
    assign keep12 = key1 <= key2;
    assign keep13 = key1 <= key3;
    assign keep23 = key2 <= key3;

    // One-hot select
    logic [3:0] select;

    assign select[0] = keep01 & keep02 & keep03;
    assign select[1] = ~keep01 & keep12 & keep13;
    assign select[2] = ~keep02 & ~keep12 & keep23;
    assign select[3] = ~keep03 & ~keep13 & ~keep23;

    always_comb begin
        winner_payload = '0;
        for (int i = 0; i < 4; i++) begin
            winner_payload = winner_payload | ({PAYLOAD_WIDTH{select[i]}} & payload[i*PAYLOAD_WIDTH +: PAYLOAD_WIDTH]);
        end
    end

    assign winner_index[0] = select[1] | select[3];
    assign winner_index[1] = select[2] | select[3];

endmodule
