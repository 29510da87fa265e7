// ============================================================================
// tva_lane.sv
// One lane serving two vertex slots
// ============================================================================
module tva_lane (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    // Track stages
    input  logic             difference_load,
    input  logic             scale_load,
    input  logic             square_load,
    input  logic             weight_load,
    input  logic             phase,
    input  logic [15:0]      track_z,
    input  logic [15:0]      track_t,
    input  logic [7:0]       track_iz,
    input  logic [7:0]       track_it,
    input  logic [3:0]       temp,
    output logic [11:0]      chi2,
    output logic             none,
    output logic [7:0]       weight,

    // Normalizer stages
    input  logic             line_shift,
    input  logic             product_load,
    input  logic             probability_load,
    input  logic             term_load,
    input  logic [15:0]      norm_mant,
    input  logic [3:0]       norm_shift,
    input  logic [15:0]      norm_z,
    input  logic [15:0]      norm_t,
    input  logic             accumulate,
    input  logic             accumulate_slot,

    // Slot commands
    input  logic             clear_slots,
    input  logic             clear_sums,
    input  logic [1:0]       seed_write,
    input  logic             divide_load,
    input  logic             divide_step,
    input  logic [1:0]       divide_select,
    input  logic             vertex_write,
    input  logic [1:0]       write_select,

    // Slot state
    output logic [1:0][15:0] vertex_z,
    output logic [1:0][15:0] vertex_t,
    output logic [1:0][15:0] sum_p,
    output logic [1:0]       enabled
);

    logic [1:0][31:0] sum_pz;
    logic [1:0][31:0] sum_pt;

    // ========================================================================
    // Difference
    // ========================================================================
    logic        clk_difference;
    logic [15:0] slot_z;
    logic [15:0] slot_t;
    logic [16:0] z_ahead;
    logic [15:0] z_behind;
    logic [16:0] t_ahead;
    logic [15:0] t_behind;
    logic [15:0] distance_z;
    logic [15:0] distance_t;
    logic        disabled_difference;

    tva_clock_gate u_gate_difference (
        .clk         (clk),
        .enable      (difference_load),
        .test_enable (scan_en),
        .clk_gated   (clk_difference)
    );

    assign slot_z = vertex_z[phase];
    assign slot_t = vertex_t[phase];

    // Both differences are formed so that the sign only selects. The
    // reverse one needs no sign bit, because it is used only when positive.
    assign z_ahead  = {track_z[15], track_z} - {slot_z[15], slot_z};
    assign z_behind = slot_z - track_z;
    assign t_ahead  = {track_t[15], track_t} - {slot_t[15], slot_t};
    assign t_behind = slot_t - track_t;

    always_ff @(posedge clk_difference) begin
        distance_z          <= z_ahead[16] ? z_behind : z_ahead[15:0];
        distance_t          <= t_ahead[16] ? t_behind : t_ahead[15:0];
        disabled_difference <= ~enabled[phase];
    end

    // ========================================================================
    // Scale
    // ========================================================================
    logic        clk_scale;
    logic [23:0] product_z;
    logic [23:0] product_t;
    logic [7:0]  scaled_z;
    logic [7:0]  scaled_t;
    logic        disabled_scale;

    tva_clock_gate u_gate_scale (
        .clk         (clk),
        .enable      (scale_load),
        .test_enable (scan_en),
        .clk_gated   (clk_scale)
    );

    assign product_z = distance_z * track_iz;
    assign product_t = distance_t * track_it;

    always_ff @(posedge clk_scale) begin
        scaled_z       <= (|product_z[23:16]) ? 8'd255 : product_z[15:8];
        scaled_t       <= (|product_t[23:16]) ? 8'd255 : product_t[15:8];
        disabled_scale <= disabled_difference;
    end

    // ========================================================================
    // Square and sum
    // ========================================================================
    logic        clk_square;
    logic [16:0] squares;
    logic [11:0] square_chi2;
    logic        disabled_square;

    tva_clock_gate u_gate_square (
        .clk         (clk),
        .enable      (square_load),
        .test_enable (scan_en),
        .clk_gated   (clk_square)
    );

    assign squares = scaled_z * scaled_z + scaled_t * scaled_t;

    always_ff @(posedge clk_square) begin
        square_chi2     <= (disabled_scale | squares[16]) ? 12'd4095 : squares[15:4];
        disabled_square <= disabled_scale;
    end

    // ========================================================================
    // Temperature shift and weight
    // ========================================================================
    logic        clk_weight;
    logic [11:0] cooled;
    logic [7:0]  table_weight;
    logic        in_table;

    tva_clock_gate u_gate_weight (
        .clk         (clk),
        .enable      (weight_load),
        .test_enable (scan_en),
        .clk_gated   (clk_weight)
    );

    assign cooled   = square_chi2 >> temp;
    assign in_table = ~|cooled[11:7];

    tva_weight_table u_table (
        .index  (cooled[6:0]),
        .weight (table_weight)
    );

    always_ff @(posedge clk_weight) begin
        chi2   <= square_chi2;
        none   <= disabled_square;
        weight <= (in_table & ~disabled_square) ? table_weight : 8'd0;
    end

    // ========================================================================
    // Weight delay line
    // ========================================================================
    // Ten registers, so that a weight leaves the line in the cycle in which
    // its normalizer word sits in the tile input register.
    logic            clk_line;
    logic [9:0][7:0] weight_line;

    tva_clock_gate u_gate_line (
        .clk         (clk),
        .enable      (line_shift),
        .test_enable (scan_en),
        .clk_gated   (clk_line)
    );

    always_ff @(posedge clk_line) begin
        weight_line <= {weight_line[8:0], weight};
    end

    // ========================================================================
    // Probability
    // ========================================================================
    logic        clk_product;
    logic        clk_probability;
    logic [23:0] full_product;
    logic [16:0] weight_product;
    logic [16:0] shifted_product;
    logic [7:0]  probability;

    tva_clock_gate u_gate_product (
        .clk         (clk),
        .enable      (product_load),
        .test_enable (scan_en),
        .clk_gated   (clk_product)
    );

    tva_clock_gate u_gate_probability (
        .clk         (clk),
        .enable      (probability_load),
        .test_enable (scan_en),
        .clk_gated   (clk_probability)
    );

    // p = min((w * m) >> (7 + k), 255), with the fixed part of the shift
    // taken before the register
    assign full_product = weight_line[9] * norm_mant;

    always_ff @(posedge clk_product) begin
        weight_product <= full_product[23:7];
    end

    assign shifted_product = weight_product >> norm_shift;

    always_ff @(posedge clk_probability) begin
        probability <= (|shifted_product[16:8]) ? 8'd255 : shifted_product[7:0];
    end

    // ========================================================================
    // Products with z and t
    // ========================================================================
    logic               clk_term;
    logic signed [23:0] moment_z;
    logic signed [23:0] moment_t;
    logic [7:0]         term_p;
    logic [23:0]        term_z;
    logic [23:0]        term_t;

    tva_clock_gate u_gate_term (
        .clk         (clk),
        .enable      (term_load),
        .test_enable (scan_en),
        .clk_gated   (clk_term)
    );

    assign moment_z = $signed({1'b0, probability}) * $signed(norm_z);
    assign moment_t = $signed({1'b0, probability}) * $signed(norm_t);

    always_ff @(posedge clk_term) begin
        term_p <= probability;
        term_z <= moment_z;
        term_t <= moment_t;
    end

    // ========================================================================
    // Accumulate
    // ========================================================================
    logic [15:0] old_p;
    logic [31:0] old_pz;
    logic [31:0] old_pt;
    logic [16:0] total_p;
    logic [32:0] total_pz;
    logic [32:0] total_pt;
    logic [15:0] saturated_p;
    logic [31:0] saturated_pz;
    logic [31:0] saturated_pt;
    logic [15:0] next_p;
    logic [31:0] next_pz;
    logic [31:0] next_pt;

    assign old_p  = sum_p[accumulate_slot];
    assign old_pz = sum_pz[accumulate_slot];
    assign old_pt = sum_pt[accumulate_slot];

    assign total_p  = {1'b0, old_p} + {9'd0, term_p};
    assign total_pz = {old_pz[31], old_pz} + {{9{term_z[23]}}, term_z};
    assign total_pt = {old_pt[31], old_pt} + {{9{term_t[23]}}, term_t};

    // Saturate on a carry out of the field
    assign saturated_p  = total_p[16] ? 16'hffff : total_p[15:0];
    assign saturated_pz = (total_pz[32] == total_pz[31]) ? total_pz[31:0] : total_pz[32] ? 32'h8000_0000 : 32'h7fff_ffff;
    assign saturated_pt = (total_pt[32] == total_pt[31]) ? total_pt[31:0] : total_pt[32] ? 32'h8000_0000 : 32'h7fff_ffff;

    // A clear wins over a write in the same cycle
    assign next_p  = clear_sums ? 16'd0 : saturated_p;
    assign next_pz = clear_sums ? 32'd0 : saturated_pz;
    assign next_pt = clear_sums ? 32'd0 : saturated_pt;

    // ========================================================================
    // Divider
    // ========================================================================
    logic [31:0] numerator;
    logic [15:0] quotient;

    assign numerator = divide_select[0] ? sum_pt[divide_select[1]] : sum_pz[divide_select[1]];

    tva_divider u_divider (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (divide_load),
        .step      (divide_step),
        .numerator (numerator),
        .divisor   (sum_p[divide_select[1]]),
        .quotient  (quotient)
    );

    // ========================================================================
    // Slot state
    // ========================================================================
    logic [15:0] new_z;
    logic [15:0] new_t;

    always_comb begin
        new_z = quotient;
        new_t = quotient;
        if (|seed_write) begin
            new_z = track_z;
            new_t = track_t;
        end
        if (clear_slots) begin
            new_z = 16'd0;
            new_t = 16'd0;
        end
    end

    for (genvar h = 0; h < 2; h++) begin : g_slot
        logic        clk_sums;
        logic        clk_z;
        logic        clk_t;
        logic        update_allowed;
        logic        load_sums;
        logic        load_z;
        logic        load_t;
        logic        enabled_q;
        logic [15:0] z_q;
        logic [15:0] t_q;
        logic [15:0] p_q;
        logic [31:0] pz_q;
        logic [31:0] pt_q;

        // A slot keeps its vertex when disabled or when it collected no weight
        assign update_allowed = enabled_q & (|p_q);
        assign load_sums      = clear_sums | (accumulate & (accumulate_slot == 1'(h)));
        assign load_z         = clear_slots | seed_write[h] | (vertex_write & update_allowed & (write_select == {1'(h), 1'b0}));
        assign load_t         = clear_slots | seed_write[h] | (vertex_write & update_allowed & (write_select == {1'(h), 1'b1}));

        tva_clock_gate u_gate_sums (
            .clk         (clk),
            .enable      (load_sums),
            .test_enable (scan_en),
            .clk_gated   (clk_sums)
        );

        tva_clock_gate u_gate_z (
            .clk         (clk),
            .enable      (load_z),
            .test_enable (scan_en),
            .clk_gated   (clk_z)
        );

        tva_clock_gate u_gate_t (
            .clk         (clk),
            .enable      (load_t),
            .test_enable (scan_en),
            .clk_gated   (clk_t)
        );

        always_ff @(posedge clk_sums) begin
            p_q  <= next_p;
            pz_q <= next_pz;
            pt_q <= next_pt;
        end

        always_ff @(posedge clk_z) begin
            z_q <= new_z;
        end

        always_ff @(posedge clk_t) begin
            t_q <= new_t;
        end

        always_ff @(posedge clk) begin
            if (!rst_n)
                enabled_q <= 1'b0;
            else if (clear_slots)
                enabled_q <= 1'b0;
            else if (seed_write[h])
                enabled_q <= 1'b1;
        end

        assign vertex_z[h] = z_q;
        assign vertex_t[h] = t_q;
        assign sum_p[h]    = p_q;
        assign sum_pz[h]   = pz_q;
        assign sum_pt[h]   = pt_q;
        assign enabled[h]  = enabled_q;
    end

endmodule
