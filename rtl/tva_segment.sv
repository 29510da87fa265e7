// ============================================================================
// tva_segment.sv
// Segment node between the hub and four tiles
// ============================================================================
module tva_segment #(
    parameter int INDEX = 0
) (
    input  logic         clk,
    input  logic         rst_port,

    // Broadcast from the hub
    input  logic         fwd_valid,
    input  logic [2:0]   fwd_op,
    input  logic         fwd_phase,
    input  logic [3:0]   fwd_temp,
    input  logic [15:0]  fwd_z,
    input  logic [15:0]  fwd_t,
    input  logic [7:0]   fwd_iz,
    input  logic [7:0]   fwd_it,
    input  logic [6:0]   fwd_slot,
    input  logic         fwd_rd_valid,
    input  logic [6:0]   fwd_rd_slot,
    input  logic         fwd_rd_beat,

    // Normalizer from the hub
    input  logic         nrm_valid,
    input  logic [3:0]   nrm_shift,
    input  logic [15:0]  nrm_mant,
    input  logic [15:0]  nrm_z,
    input  logic [15:0]  nrm_t,

    // Toward the tiles
    output logic         tile_rst_n,
    output logic         tile_fwd_valid,
    output logic [2:0]   tile_fwd_op,
    output logic         tile_fwd_phase,
    output logic [3:0]   tile_fwd_temp,
    output logic [15:0]  tile_fwd_z,
    output logic [15:0]  tile_fwd_t,
    output logic [7:0]   tile_fwd_iz,
    output logic [7:0]   tile_fwd_it,
    output logic [3:0]   tile_fwd_sel,
    output logic [2:0]   tile_fwd_slot,
    output logic [3:0]   tile_fwd_rd_valid,
    output logic [2:0]   tile_fwd_rd_slot,
    output logic         tile_fwd_rd_beat,
    output logic         tile_nrm_valid,
    output logic         tile_nrm_phase,
    output logic [3:0]   tile_nrm_shift,
    output logic [15:0]  tile_nrm_mant,
    output logic [15:0]  tile_nrm_z,
    output logic [15:0]  tile_nrm_t,

    // From the tiles
    input  logic [3:0]   ret_valid,
    input  logic [43:0]  ret_sum,
    input  logic [47:0]  ret_chi2,
    input  logic [11:0]  ret_slot,
    input  logic [3:0]   ret_none,
    input  logic [31:0]  ret_weight,
    input  logic [3:0]   ret_rd_valid,
    input  logic [127:0] ret_rd,
    input  logic [3:0]   ret_busy,

    // Toward the hub
    output logic         segment_valid,
    output logic [12:0]  segment_sum,
    output logic [12:0]  segment_key,
    output logic [4:0]   segment_slot,
    output logic [7:0]   segment_weight,
    output logic         segment_rd_valid,
    output logic [31:0]  segment_rd,
    output logic         segment_busy,
    output logic         segment_active
);

    // Reset toward the tiles, also used by this node
    always_ff @(posedge clk) begin
        tile_rst_n <= rst_port;
    end

    // Forward register
    always_ff @(posedge clk) begin
        if (!tile_rst_n) begin
            tile_fwd_valid    <= 1'b0;
            tile_fwd_rd_valid <= 4'd0;
        end else begin
            tile_fwd_valid <= fwd_valid;
            for (int j = 0; j < 4; j++) begin
                tile_fwd_rd_valid[j] <= fwd_rd_valid && fwd_rd_slot[6:3] == 4'(4 * INDEX + j);
            end
        end
    end

    always_ff @(posedge clk) begin
        tile_fwd_op      <= fwd_op;
        tile_fwd_phase   <= fwd_phase;
        tile_fwd_temp    <= fwd_temp;
        tile_fwd_z       <= fwd_z;
        tile_fwd_t       <= fwd_t;
        tile_fwd_iz      <= fwd_iz;
        tile_fwd_it      <= fwd_it;
        tile_fwd_slot    <= fwd_slot[2:0];
        tile_fwd_rd_slot <= fwd_rd_slot[2:0];
        tile_fwd_rd_beat <= fwd_rd_beat;
        for (int j = 0; j < 4; j++) begin
            tile_fwd_sel[j] <= fwd_slot[6:3] == 4'(4 * INDEX + j);
        end
    end

    // Capture of the tile returns
    logic         capture_valid;
    logic [43:0]  capture_sum;
    logic [51:0]  capture_key;
    logic [43:0]  capture_payload;
    logic [95:0]  candidates;

    always_ff @(posedge clk) begin
        if (!tile_rst_n) begin
            capture_valid    <= 1'b0;
            segment_rd_valid <= 1'b0;
            segment_busy     <= 1'b0;
        end else begin
            capture_valid    <= |ret_valid;
            segment_rd_valid <= |ret_rd_valid;
            segment_busy     <= |ret_busy;
        end
    end

    // Readout beats are zero from tiles that were not addressed.
    always_ff @(posedge clk) begin
        capture_sum <= ret_sum;
        segment_rd  <= ret_rd[31:0] | ret_rd[63:32] | ret_rd[95:64] | ret_rd[127:96];
        for (int j = 0; j < 4; j++) begin
            capture_key[13*j +: 13]     <= {ret_none[j], ret_chi2[12*j +: 12]};
            capture_payload[11*j +: 11] <= {ret_slot[3*j +: 3], ret_weight[8*j +: 8]};
        end
    end

    // Four-way sum and compare-select
    for (genvar j = 0; j < 4; j++) begin : g_candidate
        assign candidates[24*j +: 24] = {capture_key[13*j +: 13], capture_payload[11*j +: 11]};
    end

    logic [23:0] winner_payload;
    logic [1:0]  winner_tile;

    tva_compare4 #(
        .KEY_WIDTH     (13),
        .PAYLOAD_WIDTH (24)
    ) u_compare (
        .key            (capture_key),
        .payload        (candidates),
        .winner_payload (winner_payload),
        .winner_index   (winner_tile)
    );

    always_ff @(posedge clk) begin
        if (!tile_rst_n)
            segment_valid <= 1'b0;
        else
            segment_valid <= capture_valid;
    end

    always_ff @(posedge clk) begin
        segment_sum    <= {2'd0, capture_sum[10:0]} + {2'd0, capture_sum[21:11]}
                        + {2'd0, capture_sum[32:22]} + {2'd0, capture_sum[43:33]};
        segment_key    <= winner_payload[23:11];
        segment_slot   <= {winner_tile, winner_payload[10:8]};
        segment_weight <= winner_payload[7:0];
    end

    // Normalizer return register
    // Each normalizer arrives for one cycle and goes to the tiles twice,
    // phase 0 and then phase 1.
    always_ff @(posedge clk) begin
        if (!tile_rst_n) begin
            tile_nrm_valid <= 1'b0;
            tile_nrm_phase <= 1'b0;
        end else if (nrm_valid) begin
            tile_nrm_valid <= 1'b1;
            tile_nrm_phase <= 1'b0;
        end else if (tile_nrm_valid && !tile_nrm_phase) begin
            tile_nrm_phase <= 1'b1;
        end else begin
            tile_nrm_valid <= 1'b0;
            tile_nrm_phase <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (nrm_valid) begin
            tile_nrm_shift <= nrm_shift;
            tile_nrm_mant  <= nrm_mant;
            tile_nrm_z     <= nrm_z;
            tile_nrm_t     <= nrm_t;
        end
    end

    assign segment_active = tile_fwd_valid | (|tile_fwd_rd_valid) | capture_valid | segment_valid
                          | segment_rd_valid | tile_nrm_valid;

endmodule
