// ============================================================================
// tva_streamer.sv
// Result stream of track results, vertices and trailer
// ============================================================================
module tva_streamer
    import tva_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_port,
    input  logic        scan_en,

    // Result port
    output logic        res_valid,
    input  logic        res_ready,
    output logic [1:0]  res_type,
    output logic        res_last,
    output logic [63:0] res_data,

    // Event hand-over
    input  logic        event_done,
    input  logic [35:0] event_info,
    output logic        streamer_busy,

    // Memory reads
    output logic [1:0]  result_read_enable,
    output logic [7:0]  result_read_address,
    input  logic [31:0] result_read_data0,
    input  logic [31:0] result_read_data1,
    output logic        vertex_read_enable,
    output logic [6:0]  vertex_read_address,
    input  logic [63:0] vertex_read_data
);

    // Local reset
    logic rst_local;

    always_ff @(posedge clk) begin
        rst_local <= rst_port;
    end

    // Event information
    logic [35:0] info;
    logic        info_clock;

    tva_clock_gate u_info_gate (
        .clk         (clk),
        .enable      (event_done),
        .test_enable (scan_en),
        .clk_gated   (info_clock)
    );

    always_ff @(posedge info_clock) begin
        info <= event_info;
    end

    // Read issue
    typedef enum logic [1:0] {
        SEND_TRACKS,
        SEND_VERTICES,
        SEND_TRAILER,
        SEND_DONE
    } section_t;

    section_t    section;
    logic [9:0]  index;
    logic [11:0] event_number;
    logic [2:0]  count;
    logic        issue;
    logic        issue_valid;
    logic [1:0]  issue_type;
    logic [8:0]  issue_index;
    logic        data_valid;
    logic [1:0]  data_type;
    logic [8:0]  data_index;

    assign issue = (section != SEND_DONE) & (count + {2'd0, issue_valid} + {2'd0, data_valid} < 3'd4);

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            section            <= SEND_DONE;
            index              <= 10'd0;
            issue_valid        <= 1'b0;
            result_read_enable <= 2'b00;
            vertex_read_enable <= 1'b0;
        end else begin
            issue_valid        <= 1'b0;
            result_read_enable <= 2'b00;
            vertex_read_enable <= 1'b0;
            if (event_done) begin
                section <= SEND_TRACKS;
                index   <= 10'd0;
            end else if (issue) begin
                case (section)
                    SEND_TRACKS: begin
                        if (index < info[9:0]) begin
                            issue_valid                      <= 1'b1;
                            issue_type                       <= RES_TRACK;
                            issue_index                      <= index[8:0];
                            result_read_enable[index[8]]     <= 1'b1;
                            result_read_address              <= index[7:0];
                            index                            <= index + 10'd1;
                        end else begin
                            section <= SEND_VERTICES;
                            index   <= 10'd0;
                        end
                    end

                    SEND_VERTICES: begin
                        issue_valid         <= 1'b1;
                        issue_type          <= RES_VERTEX;
                        vertex_read_enable  <= 1'b1;
                        vertex_read_address <= index[6:0];
                        index               <= index + 10'd1;
                        if (index == 10'(SLOTS - 1))
                            section <= SEND_TRAILER;
                    end

                    default: begin
                        issue_valid <= 1'b1;
                        issue_type  <= RES_TRAILER;
                        section     <= SEND_DONE;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_local)
            data_valid <= 1'b0;
        else
            data_valid <= issue_valid;
    end

    always_ff @(posedge clk) begin
        data_type  <= issue_type;
        data_index <= issue_index;
    end

    // Word formatting
    logic [66:0] word;
    logic [31:0] track_result;

    assign track_result = data_index[8] ? result_read_data1 : result_read_data0;

    always_comb begin
        case (data_type)
            RES_TRACK:  word = {RES_TRACK, 1'b0, 23'd0, data_index, track_result};
            RES_VERTEX: word = {RES_VERTEX, 1'b0, vertex_read_data};
            default:    word = {RES_TRAILER, 1'b1, 16'd0, event_number, info};
        endcase
    end

    // Busy until the trailer has left the memories' read path
    logic trailer_pushed;

    assign trailer_pushed = data_valid & (data_type == RES_TRAILER);

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            streamer_busy <= 1'b0;
            event_number  <= 12'd0;
        end else begin
            if (event_done)
                streamer_busy <= 1'b1;
            else if (trailer_pushed)
                streamer_busy <= 1'b0;
            if (trailer_pushed)
                event_number <= event_number + 12'd1;
        end
    end

    // Output queue
    logic [66:0] queue [4];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic        load;
    logic        pop;

    // res_ready enables the output register directly, so a word is taken
    // exactly once at each edge with res_valid and res_ready high. rst_n and
    // rst_port hold the word at the two edges from E on, before rst_local
    // clears the queue, since no handshake there is a transfer.
    assign load = (~res_valid | res_ready) & rst_n & rst_port;
    assign pop  = load & (count != 3'd0);

    always_ff @(posedge clk) begin
        if (data_valid)
            queue[write_pointer] <= word;
    end

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            write_pointer <= 2'd0;
            read_pointer  <= 2'd0;
            count         <= 3'd0;
        end else begin
            if (data_valid)
                write_pointer <= write_pointer + 2'd1;
            if (pop)
                read_pointer <= read_pointer + 2'd1;
            count <= count + {2'd0, data_valid} - {2'd0, pop};
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (!rst_local)
            res_valid <= 1'b0;
        else if (load)
            res_valid <= count != 3'd0;
    end

    // Control fields are reset so that no control output is unknown before
    // the first word. The data field needs no reset.
    always_ff @(posedge clk) begin
        if (!rst_local) begin
            res_type <= 2'd0;
            res_last <= 1'b0;
        end else if (pop) begin
            res_type <= queue[read_pointer][66:65];
            res_last <= queue[read_pointer][64];
        end
    end

    always_ff @(posedge clk) begin
        if (pop)
            res_data <= queue[read_pointer][63:0];
    end

endmodule
