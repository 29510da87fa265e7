// ============================================================================
// tva_sequencer.sv
// Event phases, track reads and command issue
// ============================================================================
module tva_sequencer
    import tva_pkg::*;
(
    input  logic        clk,
    input  logic        rst_port,

    // Loaded events
    input  logic [1:0]  buffer_loaded,
    output logic [1:0]  buffer_release,
    output logic        seed_release,
    input  logic [75:0] descriptor0,
    input  logic [75:0] descriptor1,

    // Memory reads
    output logic [3:0]  track_read_enable,
    output logic [7:0]  track_read_address,
    input  logic [63:0] track_read_data0,
    input  logic [63:0] track_read_data1,
    input  logic [63:0] track_read_data2,
    input  logic [63:0] track_read_data3,
    output logic        seed_read_enable,
    output logic [6:0]  seed_read_address,
    input  logic [63:0] seed_read_data,

    // Commands toward the hub
    output logic        command_valid,
    output logic [2:0]  command_op,
    output logic        command_phase,
    output logic [6:0]  command_slot,
    output logic [63:0] command_data,
    output logic        readout_valid,
    output logic [6:0]  readout_slot,
    output logic        readout_beat,

    // Pass settings
    output logic        pass_start,
    output logic        assign_mode,
    output logic [3:0]  pass_temp,
    output logic [15:0] outlier,
    output logic [7:0]  threshold,

    // Pipeline state
    input  logic        band_busy,
    input  logic        tile_busy,

    // Streamer hand-over
    input  logic        streamer_busy,
    output logic        event_done,
    output logic [35:0] event_info
);

    // Local reset
    logic rst_local;

    always_ff @(posedge clk) begin
        rst_local <= rst_port;
    end

    // Running event
    logic        run_select;
    logic [75:0] descriptor;
    logic [9:0]  event_tracks;
    logic [7:0]  event_seeds;

    assign descriptor   = run_select ? descriptor1 : descriptor0;
    assign event_tracks = descriptor[49:40];
    assign event_seeds  = descriptor[57:50];
    assign event_info   = descriptor[75:40];

    // Phase states
    typedef enum logic [3:0] {
        IDLE,
        SEED_ISSUE,
        SEED_DRAIN,
        PASS_ISSUE,
        PASS_DRAIN,
        UPDATE_ISSUE,
        UPDATE_DRAIN,
        ASSIGN_WAIT,
        ASSIGN_ISSUE,
        ASSIGN_DRAIN,
        DONE
    } state_t;

    state_t     state;
    logic       started;
    logic       second_word;
    logic [9:0] item;
    logic [8:0] beat;
    logic [1:0] pass;
    logic [4:0] window;
    logic       empty;

    // Slot address toward the tiles
    // The segment nodes decode an address of {tile, local slot}. It is
    // counted in two parts because a tile of three lanes holds six slots.
    logic [3:0] slot_tile;
    logic [2:0] slot_local;
    logic       slot_restart;
    logic       slot_advance;
    logic       last_local;

    assign last_local = slot_local == 3'(SLOTS_PER_TILE - 1);

    // Issue registers
    logic       issue_valid;
    logic [2:0] issue_op;
    logic       issue_phase;
    logic [6:0] issue_slot;
    logic [2:0] issue_source;
    logic       issue_readout;
    logic [6:0] issue_readout_slot;
    logic       issue_readout_beat;

    localparam logic [2:0] SOURCE_SEED = 3'd4;
    localparam logic [2:0] SOURCE_NONE = 3'd7;

    // Pipeline empty
    // A command reaches the tiles four cycles after issue, and its first
    // busy or valid flag is back at the hub about ten cycles later. The
    // window holds a phase open over that gap.
    localparam logic [4:0] WINDOW = 5'd16;

    assign empty = (window == 5'd0) & ~issue_valid & ~issue_readout & ~band_busy & ~tile_busy;

    // Issue decisions
    logic tracks_left;
    logic beats_left;
    logic issue_track;
    logic issue_beat;

    assign tracks_left = item < event_tracks;
    assign beats_left  = beat < 9'(2 * SLOTS);
    assign issue_track = ((state == PASS_ISSUE) & started) | (state == ASSIGN_ISSUE);
    assign issue_beat  = (state == ASSIGN_ISSUE) & beats_left;

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            state             <= IDLE;
            run_select        <= 1'b0;
            started           <= 1'b0;
            second_word       <= 1'b0;
            item              <= 10'd0;
            beat              <= 9'd0;
            pass              <= 2'd0;
            issue_valid       <= 1'b0;
            issue_readout     <= 1'b0;
            track_read_enable <= 4'd0;
            seed_read_enable  <= 1'b0;
            buffer_release    <= 2'b00;
            seed_release      <= 1'b0;
            event_done        <= 1'b0;
            pass_start        <= 1'b0;
            assign_mode       <= 1'b0;
            pass_temp         <= 4'd0;
        end else begin
            issue_valid       <= 1'b0;
            issue_readout     <= 1'b0;
            track_read_enable <= 4'd0;
            seed_read_enable  <= 1'b0;
            buffer_release    <= 2'b00;
            seed_release      <= 1'b0;
            event_done        <= 1'b0;
            pass_start        <= 1'b0;

            case (state)
                IDLE: begin
                    if (buffer_loaded[run_select]) begin
                        state   <= SEED_ISSUE;
                        started <= 1'b0;
                        item    <= 10'd0;
                        pass    <= 2'd0;
                    end
                end

                SEED_ISSUE: begin
                    if (!started) begin
                        issue_valid  <= 1'b1;
                        issue_op     <= OP_CLEAR;
                        issue_source <= SOURCE_NONE;
                        started      <= 1'b1;
                    end else if (item < {2'd0, event_seeds}) begin
                        issue_valid       <= 1'b1;
                        issue_op          <= OP_SEED;
                        issue_slot        <= {slot_tile, slot_local};
                        issue_source      <= SOURCE_SEED;
                        seed_read_enable  <= 1'b1;
                        seed_read_address <= item[6:0];
                        item              <= item + 10'd1;
                    end else begin
                        state        <= SEED_DRAIN;
                        seed_release <= 1'b1;
                    end
                end

                SEED_DRAIN: begin
                    if (empty) begin
                        state      <= PASS_ISSUE;
                        started    <= 1'b0;
                        item       <= 10'd0;
                        pass_start <= 1'b1;
                        pass_temp  <= descriptor[3:0];
                    end
                end

                PASS_ISSUE: begin
                    if (!started) begin
                        issue_valid  <= 1'b1;
                        issue_op     <= OP_START;
                        issue_source <= SOURCE_NONE;
                        started      <= 1'b1;
                    end else if (!tracks_left && !second_word) begin
                        state <= PASS_DRAIN;
                    end
                end

                PASS_DRAIN: begin
                    if (empty)
                        state <= UPDATE_ISSUE;
                end

                UPDATE_ISSUE: begin
                    issue_valid  <= 1'b1;
                    issue_op     <= OP_UPDATE;
                    issue_source <= SOURCE_NONE;
                    state        <= UPDATE_DRAIN;
                end

                UPDATE_DRAIN: begin
                    if (empty) begin
                        started <= 1'b0;
                        item    <= 10'd0;
                        if (pass == 2'd2) begin
                            state <= ASSIGN_WAIT;
                        end else begin
                            state      <= PASS_ISSUE;
                            pass       <= pass + 2'd1;
                            pass_start <= 1'b1;
                            pass_temp  <= (pass == 2'd0) ? descriptor[7:4] : descriptor[11:8];
                        end
                    end
                end

                // The result and vertex memories still hold the previous
                // event until the streamer has read them out.
                ASSIGN_WAIT: begin
                    if (!streamer_busy) begin
                        state       <= ASSIGN_ISSUE;
                        beat        <= 9'd0;
                        pass_start  <= 1'b1;
                        assign_mode <= 1'b1;
                        pass_temp   <= descriptor[15:12];
                    end
                end

                ASSIGN_ISSUE: begin
                    if (issue_beat) begin
                        issue_readout      <= 1'b1;
                        issue_readout_slot <= {slot_tile, slot_local};
                        issue_readout_beat <= beat[0];
                        beat               <= beat + 9'd1;
                    end
                    if (!tracks_left && !second_word && !beats_left)
                        state <= ASSIGN_DRAIN;
                end

                ASSIGN_DRAIN: begin
                    if (empty) begin
                        state      <= DONE;
                        event_done <= 1'b1;
                    end
                end

                DONE: begin
                    state                      <= IDLE;
                    assign_mode                <= 1'b0;
                    buffer_release[run_select] <= 1'b1;
                    run_select                 <= ~run_select;
                end

                default: state <= IDLE;
            endcase

            // Tracks, two words each
            if (issue_track && (tracks_left || second_word)) begin
                issue_valid  <= 1'b1;
                issue_op     <= assign_mode ? OP_ASSIGN : OP_ANNEAL;
                issue_phase  <= second_word;
                issue_source <= SOURCE_NONE;
                second_word  <= ~second_word;
                if (!second_word) begin
                    track_read_enable[{run_select, item[8]}] <= 1'b1;
                    track_read_address                       <= item[7:0];
                    issue_source                             <= {1'b0, run_select, item[8]};
                end else begin
                    item <= item + 10'd1;
                end
            end
        end
    end

    // Slot address counters
    // The seed load and the readout never overlap, so they share one pair.
    assign slot_restart = (state == IDLE) | (state == ASSIGN_WAIT);
    assign slot_advance = ((state == SEED_ISSUE) & started & (item < {2'd0, event_seeds})) | (issue_beat & beat[0]);

    always_ff @(posedge clk) begin
        if (!rst_local || slot_restart) begin
            slot_tile  <= 4'd0;
            slot_local <= 3'd0;
        end else if (slot_advance) begin
            if (last_local) begin
                slot_tile  <= slot_tile + 4'd1;
                slot_local <= 3'd0;
            end else begin
                slot_local <= slot_local + 3'd1;
            end
        end
    end

    // Window after the last issue
    always_ff @(posedge clk) begin
        if (!rst_local)
            window <= 5'd0;
        else if (issue_valid || issue_readout)
            window <= WINDOW;
        else if (window != 5'd0)
            window <= window - 5'd1;
    end

    // Read stages
    logic       read_valid;
    logic [2:0] read_op;
    logic       read_phase;
    logic [6:0] read_slot;
    logic [2:0] read_source;
    logic       read_readout;
    logic [6:0] read_readout_slot;
    logic       read_readout_beat;

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            read_valid    <= 1'b0;
            read_readout  <= 1'b0;
            command_valid <= 1'b0;
            readout_valid <= 1'b0;
        end else begin
            read_valid    <= issue_valid;
            read_readout  <= issue_readout;
            command_valid <= read_valid;
            readout_valid <= read_readout;
        end
    end

    always_ff @(posedge clk) begin
        read_op           <= issue_op;
        read_phase        <= issue_phase;
        read_slot         <= issue_slot;
        read_source       <= issue_source;
        read_readout_slot <= issue_readout_slot;
        read_readout_beat <= issue_readout_beat;
        command_op        <= read_op;
        command_phase     <= read_phase;
        command_slot      <= read_slot;
        readout_slot      <= read_readout_slot;
        readout_beat      <= read_readout_beat;
    end

    // Read data register
    always_ff @(posedge clk) begin
        if (read_valid) begin
            case (read_source)
                3'd0: command_data <= track_read_data0;
                3'd1: command_data <= track_read_data1;
                3'd2: command_data <= track_read_data2;
                3'd3: command_data <= track_read_data3;
                SOURCE_SEED: command_data <= seed_read_data;
                default: ;
            endcase
        end
    end

    // Event settings
    always_ff @(posedge clk) begin
        outlier   <= descriptor[31:16];
        threshold <= descriptor[39:32];
    end

endmodule
