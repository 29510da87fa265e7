// ============================================================================
// tva_loader.sv
// Track stream decoder and event buffer writer
// ============================================================================
module tva_loader
    import tva_pkg::*;
(
    input  logic        clk,
    input  logic        rst_port,
    input  logic        scan_en,

    // Skid buffer head
    input  logic        head_valid,
    input  logic [1:0]  head_type,
    input  logic        head_last,
    input  logic [63:0] head_data,
    output logic        pop,

    // Buffer hand-over
    output logic [1:0]  buffer_loaded,
    input  logic [1:0]  buffer_release,
    input  logic        seed_release,
    output logic [75:0] descriptor0,
    output logic [75:0] descriptor1,

    // Memory writes
    output logic [3:0]  track_write_enable,
    output logic [7:0]  track_write_address,
    output logic        seed_write_enable,
    output logic [6:0]  seed_write_address,
    output logic [63:0] write_data
);

    // Local reset
    logic rst_local;

    always_ff @(posedge clk) begin
        rst_local <= rst_port;
    end

    // Event state
    logic        in_event;
    logic        fill_select;
    logic        seed_free;
    logic [9:0]  track_count;
    logic [7:0]  seed_count;
    logic        track_overflow;
    logic        seed_overflow;
    logic [15:0] reserved_count;

    // Acceptance
    logic accept_first;

    assign accept_first = ~in_event & ~buffer_loaded[fill_select] & seed_free;
    assign pop          = head_valid & (in_event | accept_first);

    // Word decode
    logic is_track;
    logic is_seed;
    logic is_config;
    logic is_reserved;
    logic keep_track;
    logic keep_seed;
    logic close;

    assign is_track    = pop & (head_type == TRK_TRACK);
    assign is_seed     = pop & (head_type == TRK_SEED);
    assign is_config   = pop & (head_type == TRK_CONFIG);
    assign is_reserved = pop & (head_type == TRK_RESERVED);
    assign keep_track  = is_track & (track_count < 10'(MAX_TRACKS));
    assign keep_seed   = is_seed & (seed_count < 8'(SLOTS));
    assign close       = pop & head_last;

    // Counts after this word
    logic [9:0]  track_count_next;
    logic [7:0]  seed_count_next;
    logic        track_overflow_next;
    logic        seed_overflow_next;
    logic [15:0] reserved_count_next;

    assign track_count_next    = track_count + {9'd0, keep_track};
    assign seed_count_next     = seed_count + {7'd0, keep_seed};
    assign track_overflow_next = track_overflow | (is_track & ~keep_track);
    assign seed_overflow_next  = seed_overflow | (is_seed & ~keep_seed);
    assign reserved_count_next = reserved_count + {15'd0, is_reserved & (reserved_count != 16'hffff)};

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            in_event       <= 1'b0;
            fill_select    <= 1'b0;
            track_count    <= 10'd0;
            seed_count     <= 8'd0;
            track_overflow <= 1'b0;
            seed_overflow  <= 1'b0;
            reserved_count <= 16'd0;
        end else if (close) begin
            in_event       <= 1'b0;
            fill_select    <= ~fill_select;
            track_count    <= 10'd0;
            seed_count     <= 8'd0;
            track_overflow <= 1'b0;
            seed_overflow  <= 1'b0;
            reserved_count <= 16'd0;
        end else begin
            in_event       <= in_event | pop;
            track_count    <= track_count_next;
            seed_count     <= seed_count_next;
            track_overflow <= track_overflow_next;
            seed_overflow  <= seed_overflow_next;
            reserved_count <= reserved_count_next;
        end
    end

    // Buffer and seed memory ownership
    always_ff @(posedge clk) begin
        if (!rst_local) begin
            buffer_loaded <= 2'b00;
            seed_free     <= 1'b1;
        end else begin
            for (int i = 0; i < 2; i++) begin
                if (close && fill_select == 1'(i))
                    buffer_loaded[i] <= 1'b1;
                else if (buffer_release[i])
                    buffer_loaded[i] <= 1'b0;
            end
            if (close)
                seed_free <= 1'b0;
            else if (seed_release)
                seed_free <= 1'b1;
        end
    end

    // Staged configuration
    logic [3:0]  temp1;
    logic [3:0]  temp2;
    logic [3:0]  temp3;
    logic [3:0]  temp4;
    logic [15:0] outlier;
    logic [7:0]  threshold;
    logic [39:0] staged_next;

    always_comb begin
        staged_next = {threshold, outlier, temp4, temp3, temp2, temp1};
        if (is_config) begin
            case (head_data[2:0])
                3'd0: staged_next[3:0]   = head_data[19:16];
                3'd1: staged_next[7:4]   = head_data[19:16];
                3'd2: staged_next[11:8]  = head_data[19:16];
                3'd3: staged_next[15:12] = head_data[19:16];
                3'd4: staged_next[31:16] = head_data[31:16];
                3'd5: staged_next[39:32] = head_data[23:16];
                default: ;
            endcase
        end
    end

    logic config_clock;

    tva_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (is_config | ~rst_local),
        .test_enable (scan_en),
        .clk_gated   (config_clock)
    );

    always_ff @(posedge config_clock) begin
        if (!rst_local) begin
            temp1     <= 4'd4;
            temp2     <= 4'd2;
            temp3     <= 4'd1;
            temp4     <= 4'd0;
            outlier   <= 16'd64;
            threshold <= 8'd128;
        end else begin
            temp1     <= staged_next[3:0];
            temp2     <= staged_next[7:4];
            temp3     <= staged_next[11:8];
            temp4     <= staged_next[15:12];
            outlier   <= staged_next[31:16];
            threshold <= staged_next[39:32];
        end
    end

    // Event descriptors
    logic [75:0] descriptor_next;
    logic        descriptor0_clock;
    logic        descriptor1_clock;

    assign descriptor_next = {reserved_count_next, seed_overflow_next, track_overflow_next,
                              seed_count_next, track_count_next, staged_next};

    tva_clock_gate u_descriptor0_gate (
        .clk         (clk),
        .enable      (close & ~fill_select),
        .test_enable (scan_en),
        .clk_gated   (descriptor0_clock)
    );

    tva_clock_gate u_descriptor1_gate (
        .clk         (clk),
        .enable      (close & fill_select),
        .test_enable (scan_en),
        .clk_gated   (descriptor1_clock)
    );

    always_ff @(posedge descriptor0_clock) begin
        descriptor0 <= descriptor_next;
    end

    always_ff @(posedge descriptor1_clock) begin
        descriptor1 <= descriptor_next;
    end

    // Memory write registers
    always_ff @(posedge clk) begin
        if (!rst_local) begin
            track_write_enable <= 4'd0;
            seed_write_enable  <= 1'b0;
        end else begin
            for (int i = 0; i < 4; i++) begin
                track_write_enable[i] <= keep_track && {fill_select, track_count[8]} == 2'(i);
            end
            seed_write_enable <= keep_seed;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            track_write_address <= track_count[7:0];
            seed_write_address  <= seed_count[6:0];
            write_data          <= head_data;
        end
    end

endmodule
