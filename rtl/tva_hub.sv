// ============================================================================
// tva_hub.sv
// Band centre broadcast, normalizer and result writer
// ============================================================================
module tva_hub
    import tva_pkg::*;
(
    input  logic         clk,
    input  logic         rst_port,
    input  logic         scan_en,

    // Commands from the sequencer
    input  logic         command_valid,
    input  logic [2:0]   command_op,
    input  logic         command_phase,
    input  logic [6:0]   command_slot,
    input  logic [63:0]  command_data,
    input  logic         readout_valid,
    input  logic [6:0]   readout_slot,
    input  logic         readout_beat,
    input  logic         pass_start,
    input  logic         assign_mode,
    input  logic [3:0]   pass_temp,
    input  logic [15:0]  outlier,
    input  logic [7:0]   threshold,

    // Broadcast toward the segment nodes
    output logic         fwd_valid,
    output logic [2:0]   fwd_op,
    output logic         fwd_phase,
    output logic [3:0]   fwd_temp,
    output logic [15:0]  fwd_z,
    output logic [15:0]  fwd_t,
    output logic [7:0]   fwd_iz,
    output logic [7:0]   fwd_it,
    output logic [6:0]   fwd_slot,
    output logic         fwd_rd_valid,
    output logic [6:0]   fwd_rd_slot,
    output logic         fwd_rd_beat,

    // Returns from the segment nodes
    input  logic [3:0]   segment_valid,
    input  logic [51:0]  segment_sum,
    input  logic [51:0]  segment_key,
    input  logic [19:0]  segment_slot,
    input  logic [31:0]  segment_weight,
    input  logic [3:0]   segment_rd_valid,
    input  logic [127:0] segment_rd,
    input  logic [3:0]   segment_busy,
    input  logic [3:0]   segment_active,

    // Normalizer toward the segment nodes
    output logic         nrm_valid,
    output logic [3:0]   nrm_shift,
    output logic [15:0]  nrm_mant,
    output logic [15:0]  nrm_z,
    output logic [15:0]  nrm_t,

    // Result and vertex memory writes
    output logic [1:0]   result_write_enable,
    output logic [7:0]   result_write_address,
    output logic [31:0]  result_write_data,
    output logic         vertex_write_enable,
    output logic [6:0]   vertex_write_address,
    output logic [63:0]  vertex_write_data,

    // Pipeline state
    output logic         band_busy,
    output logic         tile_busy
);

    // Local reset
    logic rst_local;

    always_ff @(posedge clk) begin
        rst_local <= rst_port;
    end

    // Track register
    always_ff @(posedge clk) begin
        if (!rst_local) begin
            fwd_valid    <= 1'b0;
            fwd_rd_valid <= 1'b0;
        end else begin
            fwd_valid    <= command_valid;
            fwd_rd_valid <= readout_valid;
        end
    end

    always_ff @(posedge clk) begin
        fwd_op      <= command_op;
        fwd_phase   <= command_phase;
        fwd_temp    <= pass_temp;
        fwd_z       <= command_data[15:0];
        fwd_t       <= command_data[31:16];
        fwd_iz      <= command_data[39:32];
        fwd_it      <= command_data[47:40];
        fwd_slot    <= command_slot;
        fwd_rd_slot <= readout_slot;
        fwd_rd_beat <= readout_beat;
    end

    // Track delay ring
    // A track returns 14 cycles after it passes here and tracks are two
    // cycles apart, so eight entries hold every track in flight.
    logic        ring_write;
    logic        ring_read;
    logic [2:0]  ring_write_pointer;
    logic [2:0]  ring_read_pointer;
    logic [7:0][47:0] ring;

    assign ring_write = command_valid & ~command_phase & ((command_op == OP_ANNEAL) | (command_op == OP_ASSIGN));

    for (genvar i = 0; i < 8; i++) begin : g_ring
        logic        entry_clock;
        logic [47:0] entry;

        tva_clock_gate u_gate (
            .clk         (clk),
            .enable      (ring_write && ring_write_pointer == 3'(i)),
            .test_enable (scan_en),
            .clk_gated   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            entry <= {command_data[63:48], command_data[31:0]};
        end

        assign ring[i] = entry;
    end

    always_ff @(posedge clk) begin
        if (!rst_local || pass_start) begin
            ring_write_pointer <= 3'd0;
            ring_read_pointer  <= 3'd0;
        end else begin
            if (ring_write)
                ring_write_pointer <= ring_write_pointer + 3'd1;
            if (ring_read)
                ring_read_pointer <= ring_read_pointer + 3'd1;
        end
    end

    // Four-way sum with outlier
    logic [16:0] total;
    logic [15:0] sum_saturated;

    assign total = {4'd0, segment_sum[12:0]} + {4'd0, segment_sum[25:13]}
                 + {4'd0, segment_sum[38:26]} + {4'd0, segment_sum[51:39]}
                 + {1'd0, outlier};
    assign sum_saturated = total[16] ? 16'hffff : total[15:0];

    // Final compare-select
    logic [13:0] winner_payload;
    logic [1:0]  winner_segment;

    tva_compare4 #(
        .KEY_WIDTH     (13),
        .PAYLOAD_WIDTH (14)
    ) u_compare (
        .key            (segment_key),
        .payload        ({segment_key[51], segment_slot[19:15], segment_weight[31:24],
                          segment_key[38], segment_slot[14:10], segment_weight[23:16],
                          segment_key[25], segment_slot[9:5],   segment_weight[15:8],
                          segment_key[12], segment_slot[4:0],   segment_weight[7:0]}),
        .winner_payload (winner_payload),
        .winner_index   (winner_segment)
    );

    logic        sum_valid;
    logic [15:0] sum_q;
    logic        sum_none;
    logic [3:0]  sum_tile;
    logic [2:0]  sum_local;
    logic [7:0]  sum_weight;

    always_ff @(posedge clk) begin
        sum_q      <= sum_saturated;
        sum_none   <= winner_payload[13];
        sum_tile   <= {winner_segment, winner_payload[12:11]};
        sum_local  <= winner_payload[10:8];
        sum_weight <= winner_payload[7:0];
    end

    // Global slot of the winner
    // The product is taken a stage after the compare-select to keep it off
    // that path.
    logic [6:0] winner_slot;

    assign winner_slot = 7'(sum_tile) * 7'(SLOTS_PER_TILE) + {4'd0, sum_local};

    // Reciprocal
    logic [3:0]  recip_shift;
    logic [15:0] recip_mant;

    tva_recip u_recip (
        .clk      (clk),
        .sum      (sum_q),
        .shift    (recip_shift),
        .mantissa (recip_mant)
    );

    logic        lead_valid;
    logic        lead_none;
    logic [6:0]  lead_slot;
    logic [7:0]  lead_weight;
    logic        table_valid;
    logic        table_none;
    logic [6:0]  table_slot;
    logic [7:0]  table_weight;
    logic [15:0] table_id;

    assign ring_read = lead_valid;

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            sum_valid   <= 1'b0;
            lead_valid  <= 1'b0;
            table_valid <= 1'b0;
        end else begin
            sum_valid   <= |segment_valid;
            lead_valid  <= sum_valid;
            table_valid <= lead_valid;
        end
    end

    always_ff @(posedge clk) begin
        lead_none    <= sum_none;
        lead_slot    <= winner_slot;
        lead_weight  <= sum_weight;
        table_none   <= lead_none;
        table_slot   <= lead_slot;
        table_weight <= lead_weight;
    end

    // Normalizer with the track's z and t
    always_ff @(posedge clk) begin
        if (lead_valid) begin
            nrm_z    <= ring[ring_read_pointer][15:0];
            nrm_t    <= ring[ring_read_pointer][31:16];
            table_id <= ring[ring_read_pointer][47:32];
        end
    end

    assign nrm_valid = table_valid & ~assign_mode;
    assign nrm_shift = recip_shift;
    assign nrm_mant  = recip_mant;

    // Winner probability, product stage
    logic        product_valid;
    logic [23:0] product;
    logic [3:0]  product_shift;
    logic        product_none;
    logic [6:0]  product_slot;
    logic [15:0] product_id;

    always_ff @(posedge clk) begin
        if (!rst_local)
            product_valid <= 1'b0;
        else
            product_valid <= table_valid & assign_mode;
    end

    always_ff @(posedge clk) begin
        product       <= table_weight * recip_mant;
        product_shift <= recip_shift;
        product_none  <= table_none;
        product_slot  <= table_slot;
        product_id    <= table_id;
    end

    // Shift, saturate and assign
    logic [23:0] shifted;
    logic [7:0]  probability;
    logic        assigned;

    assign shifted     = product >> (5'd7 + {1'b0, product_shift});
    assign probability = product_none ? 8'd0 : (shifted[23:8] != 16'd0) ? 8'hff : shifted[7:0];
    assign assigned    = ~product_none & (probability != 8'd0) & (probability >= threshold);

    logic [8:0] result_index;

    always_ff @(posedge clk) begin
        if (!rst_local || pass_start) begin
            result_write_enable <= 2'b00;
            result_index        <= 9'd0;
        end else begin
            result_write_enable[0] <= product_valid & ~result_index[8];
            result_write_enable[1] <= product_valid & result_index[8];
            if (product_valid)
                result_index <= result_index + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (product_valid) begin
            result_write_address <= result_index[7:0];
            result_write_data    <= {probability, assigned, product_none ? 7'd0 : product_slot, product_id};
        end
    end

    // Readout collection
    logic        readout_return;
    logic [31:0] readout_data;
    logic [8:0]  readout_count;
    logic [31:0] readout_first;
    logic        slot_enabled;

    always_ff @(posedge clk) begin
        if (!rst_local)
            readout_return <= 1'b0;
        else
            readout_return <= |segment_rd_valid;
    end

    always_ff @(posedge clk) begin
        readout_data <= segment_rd[31:0] | segment_rd[63:32] | segment_rd[95:64] | segment_rd[127:96];
    end

    assign slot_enabled = readout_data[31];

    // Beats arrive in request order, so a count gives the global slot. A
    // disabled slot is written with zero fields.
    always_ff @(posedge clk) begin
        if (!rst_local || pass_start) begin
            readout_count       <= 9'd0;
            vertex_write_enable <= 1'b0;
        end else begin
            vertex_write_enable <= readout_return & readout_count[0];
            if (readout_return)
                readout_count <= readout_count + 9'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (readout_return && !readout_count[0])
            readout_first <= readout_data;
        if (readout_return && readout_count[0]) begin
            vertex_write_address <= readout_count[7:1];
            vertex_write_data    <= {slot_enabled, 8'd0, readout_count[7:1],
                                     slot_enabled ? readout_data[15:0] : 16'd0,
                                     slot_enabled ? readout_first : 32'd0};
        end
    end

    // Pipeline state
    always_ff @(posedge clk) begin
        if (!rst_local) begin
            band_busy <= 1'b0;
            tile_busy <= 1'b0;
        end else begin
            band_busy <= (|segment_active) | fwd_valid | fwd_rd_valid | sum_valid | lead_valid
                       | table_valid | product_valid | (|result_write_enable) | readout_return
                       | vertex_write_enable;
            tile_busy <= |segment_busy;
        end
    end

endmodule
