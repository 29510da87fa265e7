// ============================================================================
// tva_tile.sv
// Hardened tile of lanes with sum and minimum
// ============================================================================
module tva_tile #(
    parameter int LANES = tva_pkg::LANES
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        fwd_valid,
    input  logic [2:0]  fwd_op,
    input  logic        fwd_phase,
    input  logic [3:0]  fwd_temp,
    input  logic [15:0] fwd_z,
    input  logic [15:0] fwd_t,
    input  logic [7:0]  fwd_iz,
    input  logic [7:0]  fwd_it,
    input  logic        fwd_sel,
    input  logic [2:0]  fwd_slot,
    input  logic        fwd_rd_valid,
    input  logic [2:0]  fwd_rd_slot,
    input  logic        fwd_rd_beat,

    input  logic        nrm_valid,
    input  logic        nrm_phase,
    input  logic [3:0]  nrm_shift,
    input  logic [15:0] nrm_mant,
    input  logic [15:0] nrm_z,
    input  logic [15:0] nrm_t,

    output logic        ret_valid,
    output logic [10:0] ret_sum,
    output logic [11:0] ret_chi2,
    output logic [2:0]  ret_slot,
    output logic        ret_none,
    output logic [7:0]  ret_weight,
    output logic        ret_rd_valid,
    output logic [31:0] ret_rd,
    output logic        ret_busy,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    import tva_pkg::*;

    // The minimum tree is built for four lanes, and missing lanes are
    // filled with disabled candidates.
    localparam int CANDIDATES = 4;

    // Scan chains are stitched by the flow
    assign scan_out = '0;

    // ========================================================================
    // Input registers
    // ========================================================================
    logic        clk_command;
    logic        clk_norm;
    logic        fwd_valid_q;
    logic [2:0]  fwd_op_q;
    logic        fwd_phase_q;
    logic [3:0]  fwd_temp_q;
    logic [15:0] fwd_z_q;
    logic [15:0] fwd_t_q;
    logic [7:0]  fwd_iz_q;
    logic [7:0]  fwd_it_q;
    logic        fwd_sel_q;
    logic [2:0]  fwd_slot_q;
    logic        fwd_rd_valid_q;
    logic [2:0]  fwd_rd_slot_q;
    logic        fwd_rd_beat_q;
    logic        nrm_valid_q;
    logic        nrm_phase_q;
    logic [3:0]  nrm_shift_q;
    logic [15:0] nrm_mant_q;
    logic [15:0] nrm_z_q;
    logic [15:0] nrm_t_q;

    tva_clock_gate u_gate_command (
        .clk         (clk),
        .enable      (fwd_valid),
        .test_enable (scan_en),
        .clk_gated   (clk_command)
    );

    tva_clock_gate u_gate_norm (
        .clk         (clk),
        .enable      (nrm_valid),
        .test_enable (scan_en),
        .clk_gated   (clk_norm)
    );

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fwd_valid_q    <= 1'b0;
            fwd_rd_valid_q <= 1'b0;
            nrm_valid_q    <= 1'b0;
        end else begin
            fwd_valid_q    <= fwd_valid;
            fwd_rd_valid_q <= fwd_rd_valid;
            nrm_valid_q    <= nrm_valid;
        end
    end

    always_ff @(posedge clk) begin
        fwd_rd_slot_q <= fwd_rd_slot;
        fwd_rd_beat_q <= fwd_rd_beat;
    end

    always_ff @(posedge clk_command) begin
        fwd_op_q    <= fwd_op;
        fwd_phase_q <= fwd_phase;
        fwd_temp_q  <= fwd_temp;
        fwd_z_q     <= fwd_z;
        fwd_t_q     <= fwd_t;
        fwd_iz_q    <= fwd_iz;
        fwd_it_q    <= fwd_it;
        fwd_sel_q   <= fwd_sel;
        fwd_slot_q  <= fwd_slot;
    end

    always_ff @(posedge clk_norm) begin
        nrm_phase_q <= nrm_phase;
        nrm_shift_q <= nrm_shift;
        nrm_mant_q  <= nrm_mant;
        nrm_z_q     <= nrm_z;
        nrm_t_q     <= nrm_t;
    end

    // ========================================================================
    // Command decode
    // ========================================================================
    logic track_word;
    logic anneal_word;
    logic clear_slots;
    logic clear_sums;
    logic seed_word;
    logic update_word;

    assign track_word  = fwd_valid_q & ((fwd_op_q == OP_ANNEAL) | (fwd_op_q == OP_ASSIGN));
    assign anneal_word = fwd_valid_q & (fwd_op_q == OP_ANNEAL);
    assign clear_slots = fwd_valid_q & (fwd_op_q == OP_CLEAR);
    assign clear_sums  = fwd_valid_q & ((fwd_op_q == OP_CLEAR) | (fwd_op_q == OP_START));
    assign seed_word   = fwd_valid_q & (fwd_op_q == OP_SEED) & fwd_sel_q;
    assign update_word = fwd_valid_q & (fwd_op_q == OP_UPDATE);

    // ========================================================================
    // Track and annealing tokens
    // ========================================================================
    // Bit i of each vector marks a word that entered the input register i
    // cycles ago.
    logic [5:1]  track_flight;
    logic [5:1]  phase_flight;
    logic [17:1] anneal_flight;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            track_flight  <= '0;
            anneal_flight <= '0;
        end else begin
            track_flight  <= {track_flight[4:1], track_word};
            anneal_flight <= {anneal_flight[16:1], anneal_word};
        end
    end

    always_ff @(posedge clk) begin
        phase_flight <= {phase_flight[4:1], fwd_phase_q};
    end

    // ========================================================================
    // Shared track stages
    // ========================================================================
    logic [7:0] iz_difference;
    logic [7:0] it_difference;
    logic [3:0] temp_difference;
    logic [3:0] temp_scale;
    logic [3:0] temp_square;

    always_ff @(posedge clk) begin
        iz_difference   <= fwd_iz_q;
        it_difference   <= fwd_it_q;
        temp_difference <= fwd_temp_q;
        temp_scale      <= temp_difference;
        temp_square     <= temp_scale;
    end

    // ========================================================================
    // Shared normalizer stages
    // ========================================================================
    logic        clk_norm_product;
    logic        clk_norm_probability;
    logic        clk_norm_term;
    logic        norm_valid_product;
    logic        norm_phase_product;
    logic [3:0]  norm_shift_product;
    logic [15:0] norm_z_product;
    logic [15:0] norm_t_product;
    logic        norm_valid_probability;
    logic        norm_phase_probability;
    logic [15:0] norm_z_probability;
    logic [15:0] norm_t_probability;
    logic        norm_valid_term;
    logic        norm_phase_term;

    tva_clock_gate u_gate_norm_product (
        .clk         (clk),
        .enable      (anneal_flight[14]),
        .test_enable (scan_en),
        .clk_gated   (clk_norm_product)
    );

    tva_clock_gate u_gate_norm_probability (
        .clk         (clk),
        .enable      (anneal_flight[15]),
        .test_enable (scan_en),
        .clk_gated   (clk_norm_probability)
    );

    tva_clock_gate u_gate_norm_term (
        .clk         (clk),
        .enable      (anneal_flight[16]),
        .test_enable (scan_en),
        .clk_gated   (clk_norm_term)
    );

    always_ff @(posedge clk_norm_product) begin
        norm_valid_product <= nrm_valid_q;
        norm_phase_product <= nrm_phase_q;
        norm_shift_product <= nrm_shift_q;
        norm_z_product     <= nrm_z_q;
        norm_t_product     <= nrm_t_q;
    end

    always_ff @(posedge clk_norm_probability) begin
        norm_valid_probability <= norm_valid_product;
        norm_phase_probability <= norm_phase_product;
        norm_z_probability     <= norm_z_product;
        norm_t_probability     <= norm_t_product;
    end

    always_ff @(posedge clk_norm_term) begin
        norm_valid_term <= norm_valid_probability;
        norm_phase_term <= norm_phase_probability;
    end

    // ========================================================================
    // Vertex update sequence
    // ========================================================================
    // Counts 0 to 63 run four divisions of 16 cycles (slot 0 z, slot 0 t,
    // slot 1 z, slot 1 t). Each quotient is written at the first count of
    // the next division, and the last one at count 64.
    logic       update_active;
    logic [6:0] update_count;
    logic       divide_load;
    logic       divide_step;
    logic       vertex_write;
    logic [1:0] write_select;

    always_ff @(posedge clk) begin
        if (!rst_n)
            update_active <= 1'b0;
        else if (update_word)
            update_active <= 1'b1;
        else if (update_count[6])
            update_active <= 1'b0;
    end

    always_ff @(posedge clk) begin
        if (update_word)
            update_count <= 7'd0;
        else if (update_active)
            update_count <= update_count + 7'd1;
    end

    assign divide_load  = update_active & (update_count[3:0] == 4'd0) & ~update_count[6];
    assign divide_step  = update_active & (update_count[3:0] != 4'd0);
    assign vertex_write = update_active & (update_count[3:0] == 4'd0) & (update_count[6:4] != 3'd0);
    assign write_select = update_count[5:4] - 2'd1;

    // ========================================================================
    // Lanes
    // ========================================================================
    logic [LANES-1:0][11:0]      lane_chi2;
    logic [LANES-1:0]            lane_none;
    logic [LANES-1:0][7:0]       lane_weight;
    logic [LANES-1:0][1:0][15:0] lane_vertex_z;
    logic [LANES-1:0][1:0][15:0] lane_vertex_t;
    logic [LANES-1:0][1:0][15:0] lane_sum_p;
    logic [LANES-1:0][1:0]       lane_enabled;
    logic                        line_shift;
    logic                        accumulate;

    assign line_shift = |anneal_flight[13:4];
    assign accumulate = anneal_flight[17] & norm_valid_term;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
        logic [1:0] seed_write;

        assign seed_write[0] = seed_word & (fwd_slot_q == 3'(2 * l));
        assign seed_write[1] = seed_word & (fwd_slot_q == 3'(2 * l + 1));

        tva_lane u_lane (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .difference_load  (track_word),
            .scale_load       (track_flight[1]),
            .square_load      (track_flight[2]),
            .weight_load      (track_flight[3]),
            .phase            (fwd_phase_q),
            .track_z          (fwd_z_q),
            .track_t          (fwd_t_q),
            .track_iz         (iz_difference),
            .track_it         (it_difference),
            .temp             (temp_square),
            .chi2             (lane_chi2[l]),
            .none             (lane_none[l]),
            .weight           (lane_weight[l]),
            .line_shift       (line_shift),
            .product_load     (anneal_flight[14]),
            .probability_load (anneal_flight[15]),
            .term_load        (anneal_flight[16]),
            .norm_mant        (nrm_mant_q),
            .norm_shift       (norm_shift_product),
            .norm_z           (norm_z_probability),
            .norm_t           (norm_t_probability),
            .accumulate       (accumulate),
            .accumulate_slot  (norm_phase_term),
            .clear_slots      (clear_slots),
            .clear_sums       (clear_sums),
            .seed_write       (seed_write),
            .divide_load      (divide_load),
            .divide_step      (divide_step),
            .divide_select    (update_count[5:4]),
            .vertex_write     (vertex_write),
            .write_select     (write_select),
            .vertex_z         (lane_vertex_z[l]),
            .vertex_t         (lane_vertex_t[l]),
            .sum_p            (lane_sum_p[l]),
            .enabled          (lane_enabled[l])
        );
    end

    // ========================================================================
    // Sum and minimum of the lanes
    // ========================================================================
    logic [CANDIDATES-1:0][12:0] candidate_key;
    logic [CANDIDATES-1:0][7:0]  candidate_weight;
    logic [1:0]                  low_lane;
    logic [1:0]                  high_lane;
    logic [1:0]                  best_lane;
    logic [9:0]                  lane_sum;

    // Key is the no-slot flag above chi2, and a tie keeps the lower lane
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
        if (c < LANES) begin : g_present
            assign candidate_key[c]    = {lane_none[c], lane_chi2[c]};
            assign candidate_weight[c] = lane_weight[c];
        end else begin : g_filler
            assign candidate_key[c]    = 13'h1fff;
            assign candidate_weight[c] = 8'd0;
        end
    end

    assign low_lane  = (candidate_key[1] < candidate_key[0]) ? 2'd1 : 2'd0;
    assign high_lane = (candidate_key[3] < candidate_key[2]) ? 2'd3 : 2'd2;
    assign best_lane = (candidate_key[high_lane] < candidate_key[low_lane]) ? high_lane : low_lane;
    assign lane_sum  = ({2'b00, candidate_weight[0]} + {2'b00, candidate_weight[1]}) + ({2'b00, candidate_weight[2]} + {2'b00, candidate_weight[3]});

    logic        clk_phase;
    logic        clk_held;
    logic [9:0]  phase_sum;
    logic [12:0] phase_key;
    logic [1:0]  phase_lane;
    logic [7:0]  phase_weight;
    logic [9:0]  held_sum;
    logic [12:0] held_key;
    logic [1:0]  held_lane;
    logic [7:0]  held_weight;

    tva_clock_gate u_gate_phase (
        .clk         (clk),
        .enable      (track_flight[4]),
        .test_enable (scan_en),
        .clk_gated   (clk_phase)
    );

    tva_clock_gate u_gate_held (
        .clk         (clk),
        .enable      (track_flight[5] & ~phase_flight[5]),
        .test_enable (scan_en),
        .clk_gated   (clk_held)
    );

    always_ff @(posedge clk_phase) begin
        phase_sum    <= lane_sum;
        phase_key    <= candidate_key[best_lane];
        phase_lane   <= best_lane;
        phase_weight <= candidate_weight[best_lane];
    end

    // Phase 0 result waits one cycle for phase 1
    always_ff @(posedge clk_held) begin
        held_sum    <= phase_sum;
        held_key    <= phase_key;
        held_lane   <= phase_lane;
        held_weight <= phase_weight;
    end

    // ========================================================================
    // Output registers
    // ========================================================================
    logic clk_result;
    logic result_ready;
    logic odd_wins;

    assign result_ready = track_flight[5] & phase_flight[5];
    assign odd_wins     = {phase_key, phase_lane, 1'b1} < {held_key, held_lane, 1'b0};

    tva_clock_gate u_gate_result (
        .clk         (clk),
        .enable      (result_ready),
        .test_enable (scan_en),
        .clk_gated   (clk_result)
    );

    always_ff @(posedge clk) begin
        if (!rst_n)
            ret_valid <= 1'b0;
        else
            ret_valid <= result_ready;
    end

    always_ff @(posedge clk_result) begin
        ret_sum    <= {1'b0, held_sum} + {1'b0, phase_sum};
        ret_chi2   <= odd_wins ? phase_key[11:0] : held_key[11:0];
        ret_none   <= odd_wins ? phase_key[12] : held_key[12];
        ret_slot   <= odd_wins ? {phase_lane, 1'b1} : {held_lane, 1'b0};
        ret_weight <= odd_wins ? phase_weight : held_weight;
    end

    // ========================================================================
    // Busy
    // ========================================================================
    always_ff @(posedge clk) begin
        if (!rst_n)
            ret_busy <= 1'b0;
        else
            ret_busy <= anneal_word | (|anneal_flight[16:1]) | update_word | (update_active & ~update_count[6]);
    end

    // ========================================================================
    // Readout
    // ========================================================================
    logic [LANES-1:0][31:0] lane_read;
    logic                   read_half;
    logic [31:0]            read_word;
    logic                   read_valid;
    logic [31:0]            read_data;

    assign read_half = fwd_rd_slot_q[0];

    for (genvar l = 0; l < LANES; l++) begin : g_read
        assign lane_read[l] = fwd_rd_beat_q ? {lane_enabled[l][read_half], 12'd0, fwd_rd_slot_q, lane_sum_p[l][read_half]} : {lane_vertex_t[l][read_half], lane_vertex_z[l][read_half]};
    end

    // A local slot beyond the last lane reads as zero
    always_comb begin
        read_word = 32'd0;
        for (int l = 0; l < LANES; l++) begin
            if (fwd_rd_slot_q[2:1] == 2'(l))
                read_word = lane_read[l];
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_valid   <= 1'b0;
            ret_rd_valid <= 1'b0;
        end else begin
            read_valid   <= fwd_rd_valid_q;
            ret_rd_valid <= read_valid;
        end
    end

    // A beat that is not valid reads as zero
    always_ff @(posedge clk) begin
        read_data <= fwd_rd_valid_q ? read_word : 32'd0;
        ret_rd    <= read_data;
    end

endmodule
