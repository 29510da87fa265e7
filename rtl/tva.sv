// ============================================================================
// tva.sv
// Flandreau-TVA top level band with sixteen tiles
// ============================================================================
module tva
    import tva_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         trk_valid,
    output logic         trk_ready,
    input  logic [1:0]   trk_type,
    input  logic         trk_last,
    input  logic [63:0]  trk_data,
    output logic         res_valid,
    input  logic         res_ready,
    output logic [1:0]   res_type,
    output logic         res_last,
    output logic [63:0]  res_data,
    input  logic         scan_en,
    input  logic [143:0] scan_in,
    output logic [143:0] scan_out
);

    // Reset port register
    logic rst_port;

    always_ff @(posedge clk) begin
        rst_port <= rst_n;
    end

    // ------------------------------------------------------------------------
    // Track input and loader
    // ------------------------------------------------------------------------
    logic        head_valid;
    logic [1:0]  head_type;
    logic        head_last;
    logic [63:0] head_data;
    logic        head_pop;

    tva_skid_buffer u_skid_buffer (
        .clk        (clk),
        .rst_port   (rst_port),
        .trk_valid  (trk_valid),
        .trk_ready  (trk_ready),
        .trk_type   (trk_type),
        .trk_last   (trk_last),
        .trk_data   (trk_data),
        .head_valid (head_valid),
        .head_type  (head_type),
        .head_last  (head_last),
        .head_data  (head_data),
        .pop        (head_pop)
    );

    logic [1:0]  buffer_loaded;
    logic [1:0]  buffer_release;
    logic        seed_release;
    logic [75:0] descriptor0;
    logic [75:0] descriptor1;
    logic [3:0]  track_write_enable;
    logic [7:0]  track_write_address;
    logic        seed_write_enable;
    logic [6:0]  seed_write_address;
    logic [63:0] load_data;

    tva_loader u_loader (
        .clk                 (clk),
        .rst_port            (rst_port),
        .scan_en             (scan_en),
        .head_valid          (head_valid),
        .head_type           (head_type),
        .head_last           (head_last),
        .head_data           (head_data),
        .pop                 (head_pop),
        .buffer_loaded       (buffer_loaded),
        .buffer_release      (buffer_release),
        .seed_release        (seed_release),
        .descriptor0         (descriptor0),
        .descriptor1         (descriptor1),
        .track_write_enable  (track_write_enable),
        .track_write_address (track_write_address),
        .seed_write_enable   (seed_write_enable),
        .seed_write_address  (seed_write_address),
        .write_data          (load_data)
    );

    // ------------------------------------------------------------------------
    // Track buffers and seed memory
    // ------------------------------------------------------------------------
    logic [3:0]       track_read_enable;
    logic [7:0]       track_read_address;
    logic [3:0][63:0] track_read_data;
    logic             seed_read_enable;
    logic [6:0]       seed_read_address;
    logic [63:0]      seed_read_data;

    // Buffer A holds macros 0 and 1, buffer B macros 2 and 3, each pair
    // split at track 256.
    for (genvar i = 0; i < 4; i++) begin : g_track_buffer
        tva_sram_256x64 u_sram (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_enable  (track_write_enable[i]),
            .write_address (track_write_address),
            .write_data    (load_data),
            .read_enable   (track_read_enable[i]),
            .read_address  (track_read_address),
            .read_data     (track_read_data[i])
        );
    end

    tva_sram_128x64 u_seed_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (seed_write_enable),
        .write_address (seed_write_address),
        .write_data    (load_data),
        .read_enable   (seed_read_enable),
        .read_address  (seed_read_address),
        .read_data     (seed_read_data)
    );

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    logic        command_valid;
    logic [2:0]  command_op;
    logic        command_phase;
    logic [6:0]  command_slot;
    logic [63:0] command_data;
    logic        readout_valid;
    logic [6:0]  readout_slot;
    logic        readout_beat;
    logic        pass_start;
    logic        assign_mode;
    logic [3:0]  pass_temp;
    logic [15:0] outlier;
    logic [7:0]  threshold;
    logic        band_busy;
    logic        tile_busy;
    logic        streamer_busy;
    logic        event_done;
    logic [35:0] event_info;

    tva_sequencer u_sequencer (
        .clk                (clk),
        .rst_port           (rst_port),
        .buffer_loaded      (buffer_loaded),
        .buffer_release     (buffer_release),
        .seed_release       (seed_release),
        .descriptor0        (descriptor0),
        .descriptor1        (descriptor1),
        .track_read_enable  (track_read_enable),
        .track_read_address (track_read_address),
        .track_read_data0   (track_read_data[0]),
        .track_read_data1   (track_read_data[1]),
        .track_read_data2   (track_read_data[2]),
        .track_read_data3   (track_read_data[3]),
        .seed_read_enable   (seed_read_enable),
        .seed_read_address  (seed_read_address),
        .seed_read_data     (seed_read_data),
        .command_valid      (command_valid),
        .command_op         (command_op),
        .command_phase      (command_phase),
        .command_slot       (command_slot),
        .command_data       (command_data),
        .readout_valid      (readout_valid),
        .readout_slot       (readout_slot),
        .readout_beat       (readout_beat),
        .pass_start         (pass_start),
        .assign_mode        (assign_mode),
        .pass_temp          (pass_temp),
        .outlier            (outlier),
        .threshold          (threshold),
        .band_busy          (band_busy),
        .tile_busy          (tile_busy),
        .streamer_busy      (streamer_busy),
        .event_done         (event_done),
        .event_info         (event_info)
    );

    // ------------------------------------------------------------------------
    // Hub
    // ------------------------------------------------------------------------
    logic         fwd_valid;
    logic [2:0]   fwd_op;
    logic         fwd_phase;
    logic [3:0]   fwd_temp;
    logic [15:0]  fwd_z;
    logic [15:0]  fwd_t;
    logic [7:0]   fwd_iz;
    logic [7:0]   fwd_it;
    logic [6:0]   fwd_slot;
    logic         fwd_rd_valid;
    logic [6:0]   fwd_rd_slot;
    logic         fwd_rd_beat;
    logic         nrm_valid;
    logic [3:0]   nrm_shift;
    logic [15:0]  nrm_mant;
    logic [15:0]  nrm_z;
    logic [15:0]  nrm_t;

    logic [3:0]        segment_valid;
    logic [3:0][12:0]  segment_sum;
    logic [3:0][12:0]  segment_key;
    logic [3:0][4:0]   segment_slot;
    logic [3:0][7:0]   segment_weight;
    logic [3:0]        segment_rd_valid;
    logic [3:0][31:0]  segment_rd;
    logic [3:0]        segment_busy;
    logic [3:0]        segment_active;

    logic [1:0]  result_write_enable;
    logic [7:0]  result_write_address;
    logic [31:0] result_write_data;
    logic        vertex_write_enable;
    logic [6:0]  vertex_write_address;
    logic [63:0] vertex_write_data;

    tva_hub u_hub (
        .clk                  (clk),
        .rst_port             (rst_port),
        .scan_en              (scan_en),
        .command_valid        (command_valid),
        .command_op           (command_op),
        .command_phase        (command_phase),
        .command_slot         (command_slot),
        .command_data         (command_data),
        .readout_valid        (readout_valid),
        .readout_slot         (readout_slot),
        .readout_beat         (readout_beat),
        .pass_start           (pass_start),
        .assign_mode          (assign_mode),
        .pass_temp            (pass_temp),
        .outlier              (outlier),
        .threshold            (threshold),
        .fwd_valid            (fwd_valid),
        .fwd_op               (fwd_op),
        .fwd_phase            (fwd_phase),
        .fwd_temp             (fwd_temp),
        .fwd_z                (fwd_z),
        .fwd_t                (fwd_t),
        .fwd_iz               (fwd_iz),
        .fwd_it               (fwd_it),
        .fwd_slot             (fwd_slot),
        .fwd_rd_valid         (fwd_rd_valid),
        .fwd_rd_slot          (fwd_rd_slot),
        .fwd_rd_beat          (fwd_rd_beat),
        .segment_valid        (segment_valid),
        .segment_sum          (segment_sum),
        .segment_key          (segment_key),
        .segment_slot         (segment_slot),
        .segment_weight       (segment_weight),
        .segment_rd_valid     (segment_rd_valid),
        .segment_rd           (segment_rd),
        .segment_busy         (segment_busy),
        .segment_active       (segment_active),
        .nrm_valid            (nrm_valid),
        .nrm_shift            (nrm_shift),
        .nrm_mant             (nrm_mant),
        .nrm_z                (nrm_z),
        .nrm_t                (nrm_t),
        .result_write_enable  (result_write_enable),
        .result_write_address (result_write_address),
        .result_write_data    (result_write_data),
        .vertex_write_enable  (vertex_write_enable),
        .vertex_write_address (vertex_write_address),
        .vertex_write_data    (vertex_write_data),
        .band_busy            (band_busy),
        .tile_busy            (tile_busy)
    );

    // ------------------------------------------------------------------------
    // Segment nodes and tiles
    // ------------------------------------------------------------------------
    for (genvar n = 0; n < SEGMENTS; n++) begin : g_segment
        logic         tile_rst_n;
        logic         tile_fwd_valid;
        logic [2:0]   tile_fwd_op;
        logic         tile_fwd_phase;
        logic [3:0]   tile_fwd_temp;
        logic [15:0]  tile_fwd_z;
        logic [15:0]  tile_fwd_t;
        logic [7:0]   tile_fwd_iz;
        logic [7:0]   tile_fwd_it;
        logic [3:0]   tile_fwd_sel;
        logic [2:0]   tile_fwd_slot;
        logic [3:0]   tile_fwd_rd_valid;
        logic [2:0]   tile_fwd_rd_slot;
        logic         tile_fwd_rd_beat;
        logic         tile_nrm_valid;
        logic         tile_nrm_phase;
        logic [3:0]   tile_nrm_shift;
        logic [15:0]  tile_nrm_mant;
        logic [15:0]  tile_nrm_z;
        logic [15:0]  tile_nrm_t;

        logic [3:0]        ret_valid;
        logic [3:0][10:0]  ret_sum;
        logic [3:0][11:0]  ret_chi2;
        logic [3:0][2:0]   ret_slot;
        logic [3:0]        ret_none;
        logic [3:0][7:0]   ret_weight;
        logic [3:0]        ret_rd_valid;
        logic [3:0][31:0]  ret_rd;
        logic [3:0]        ret_busy;

        tva_segment #(
            .INDEX (n)
        ) u_segment (
            .clk               (clk),
            .rst_port          (rst_port),
            .fwd_valid         (fwd_valid),
            .fwd_op            (fwd_op),
            .fwd_phase         (fwd_phase),
            .fwd_temp          (fwd_temp),
            .fwd_z             (fwd_z),
            .fwd_t             (fwd_t),
            .fwd_iz            (fwd_iz),
            .fwd_it            (fwd_it),
            .fwd_slot          (fwd_slot),
            .fwd_rd_valid      (fwd_rd_valid),
            .fwd_rd_slot       (fwd_rd_slot),
            .fwd_rd_beat       (fwd_rd_beat),
            .nrm_valid         (nrm_valid),
            .nrm_shift         (nrm_shift),
            .nrm_mant          (nrm_mant),
            .nrm_z             (nrm_z),
            .nrm_t             (nrm_t),
            .tile_rst_n        (tile_rst_n),
            .tile_fwd_valid    (tile_fwd_valid),
            .tile_fwd_op       (tile_fwd_op),
            .tile_fwd_phase    (tile_fwd_phase),
            .tile_fwd_temp     (tile_fwd_temp),
            .tile_fwd_z        (tile_fwd_z),
            .tile_fwd_t        (tile_fwd_t),
            .tile_fwd_iz       (tile_fwd_iz),
            .tile_fwd_it       (tile_fwd_it),
            .tile_fwd_sel      (tile_fwd_sel),
            .tile_fwd_slot     (tile_fwd_slot),
            .tile_fwd_rd_valid (tile_fwd_rd_valid),
            .tile_fwd_rd_slot  (tile_fwd_rd_slot),
            .tile_fwd_rd_beat  (tile_fwd_rd_beat),
            .tile_nrm_valid    (tile_nrm_valid),
            .tile_nrm_phase    (tile_nrm_phase),
            .tile_nrm_shift    (tile_nrm_shift),
            .tile_nrm_mant     (tile_nrm_mant),
            .tile_nrm_z        (tile_nrm_z),
            .tile_nrm_t        (tile_nrm_t),
            .ret_valid         (ret_valid),
            .ret_sum           (ret_sum),
            .ret_chi2          (ret_chi2),
            .ret_slot          (ret_slot),
            .ret_none          (ret_none),
            .ret_weight        (ret_weight),
            .ret_rd_valid      (ret_rd_valid),
            .ret_rd            (ret_rd),
            .ret_busy          (ret_busy),
            .segment_valid     (segment_valid[n]),
            .segment_sum       (segment_sum[n]),
            .segment_key       (segment_key[n]),
            .segment_slot      (segment_slot[n]),
            .segment_weight    (segment_weight[n]),
            .segment_rd_valid  (segment_rd_valid[n]),
            .segment_rd        (segment_rd[n]),
            .segment_busy      (segment_busy[n]),
            .segment_active    (segment_active[n])
        );

        // Tile 4n+j sits at position j of segment node n
        for (genvar j = 0; j < 4; j++) begin : g_tile
            localparam int TILE = 4 * n + j;

            tva_tile u_tile (
                .clk          (clk),
                .rst_n        (tile_rst_n),
                .fwd_valid    (tile_fwd_valid),
                .fwd_op       (tile_fwd_op),
                .fwd_phase    (tile_fwd_phase),
                .fwd_temp     (tile_fwd_temp),
                .fwd_z        (tile_fwd_z),
                .fwd_t        (tile_fwd_t),
                .fwd_iz       (tile_fwd_iz),
                .fwd_it       (tile_fwd_it),
                .fwd_sel      (tile_fwd_sel[j]),
                .fwd_slot     (tile_fwd_slot),
                .fwd_rd_valid (tile_fwd_rd_valid[j]),
                .fwd_rd_slot  (tile_fwd_rd_slot),
                .fwd_rd_beat  (tile_fwd_rd_beat),
                .nrm_valid    (tile_nrm_valid),
                .nrm_phase    (tile_nrm_phase),
                .nrm_shift    (tile_nrm_shift),
                .nrm_mant     (tile_nrm_mant),
                .nrm_z        (tile_nrm_z),
                .nrm_t        (tile_nrm_t),
                .ret_valid    (ret_valid[j]),
                .ret_sum      (ret_sum[j]),
                .ret_chi2     (ret_chi2[j]),
                .ret_slot     (ret_slot[j]),
                .ret_none     (ret_none[j]),
                .ret_weight   (ret_weight[j]),
                .ret_rd_valid (ret_rd_valid[j]),
                .ret_rd       (ret_rd[j]),
                .ret_busy     (ret_busy[j]),
                .scan_en      (scan_en),
                .scan_in      (scan_in[TOP_CHAINS + TILE_CHAINS * TILE +: TILE_CHAINS]),
                .scan_out     (scan_out[TOP_CHAINS + TILE_CHAINS * TILE +: TILE_CHAINS])
            );
        end
    end

    // The top's own chains are stitched at scan insertion.
    assign scan_out[TOP_CHAINS-1:0] = '0;

    // ------------------------------------------------------------------------
    // Result and vertex memories
    // ------------------------------------------------------------------------
    logic [1:0]       result_read_enable;
    logic [7:0]       result_read_address;
    logic [1:0][31:0] result_read_data;
    logic             vertex_read_enable;
    logic [6:0]       vertex_read_address;
    logic [63:0]      vertex_read_data;

    for (genvar i = 0; i < 2; i++) begin : g_result_memory
        tva_sram_256x32 u_sram (
            .clk           (clk),
            .scan_en       (scan_en),
            .write_enable  (result_write_enable[i]),
            .write_address (result_write_address),
            .write_data    (result_write_data),
            .read_enable   (result_read_enable[i]),
            .read_address  (result_read_address),
            .read_data     (result_read_data[i])
        );
    end

    tva_sram_128x64 u_vertex_memory (
        .clk           (clk),
        .scan_en       (scan_en),
        .write_enable  (vertex_write_enable),
        .write_address (vertex_write_address),
        .write_data    (vertex_write_data),
        .read_enable   (vertex_read_enable),
        .read_address  (vertex_read_address),
        .read_data     (vertex_read_data)
    );

    // ------------------------------------------------------------------------
    // Result stream
    // ------------------------------------------------------------------------
    tva_streamer u_streamer (
        .clk                 (clk),
        .rst_n               (rst_n),
        .rst_port            (rst_port),
        .scan_en             (scan_en),
        .res_valid           (res_valid),
        .res_ready           (res_ready),
        .res_type            (res_type),
        .res_last            (res_last),
        .res_data            (res_data),
        .event_done          (event_done),
        .event_info          (event_info),
        .streamer_busy       (streamer_busy),
        .result_read_enable  (result_read_enable),
        .result_read_address (result_read_address),
        .result_read_data0   (result_read_data[0]),
        .result_read_data1   (result_read_data[1]),
        .vertex_read_enable  (vertex_read_enable),
        .vertex_read_address (vertex_read_address),
        .vertex_read_data    (vertex_read_data)
    );

endmodule
