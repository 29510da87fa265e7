// ============================================================================
// tva_skid_buffer.sv
// Track input registers and two-entry skid buffer
// ============================================================================
module tva_skid_buffer (
    input  logic        clk,
    input  logic        rst_port,
    input  logic        trk_valid,
    output logic        trk_ready,
    input  logic [1:0]  trk_type,
    input  logic        trk_last,
    input  logic [63:0] trk_data,
    output logic        head_valid,
    output logic [1:0]  head_type,
    output logic        head_last,
    output logic [63:0] head_data,
    input  logic        pop
);

    // Local reset
    logic rst_local;

    always_ff @(posedge clk) begin
        rst_local <= rst_port;
    end

    // Port registers
    logic        valid_q;
    logic        ready_q;
    logic [1:0]  type_q;
    logic        last_q;
    logic [63:0] data_q;

    always_ff @(posedge clk) begin
        valid_q <= trk_valid;
        ready_q <= trk_ready;
        type_q  <= trk_type;
        last_q  <= trk_last;
        data_q  <= trk_data;
    end

    // The reset port register is sampled at the same edge as the handshake,
    // so a handshake at an edge with rst_n low is never a transfer.
    logic take;

    assign take = valid_q & ready_q & rst_port;

    // Two entries
    logic [66:0] entry [2];
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  count;
    logic [1:0]  count_next;
    logic        popped;

    assign popped     = pop & head_valid;
    assign count_next = count + {1'b0, take} - {1'b0, popped};

    always_ff @(posedge clk) begin
        if (take)
            entry[write_pointer] <= {type_q, last_q, data_q};
    end

    always_ff @(posedge clk) begin
        if (!rst_local) begin
            write_pointer <= 1'b0;
            read_pointer  <= 1'b0;
            count         <= 2'd0;
        end else begin
            if (take)
                write_pointer <= ~write_pointer;
            if (popped)
                read_pointer <= ~read_pointer;
            count <= count_next;
        end
    end

    assign head_valid = count != 2'd0;
    assign head_type  = entry[read_pointer][66:65];
    assign head_last  = entry[read_pointer][64];
    assign head_data  = entry[read_pointer][63:0];

    // Ready after the tiles leave reset
    logic [3:0] wake;

    always_ff @(posedge clk) begin
        if (!rst_local)
            wake <= 4'd0;
        else
            wake <= {wake[2:0], 1'b1};
    end

    // A word captured at this edge and one taken in the next cycle must both
    // fit, and the loader may not pop in between.
    always_ff @(posedge clk) begin
        if (!rst_local)
            trk_ready <= 1'b0;
        else
            trk_ready <= wake[3] & ({1'b0, count_next} + {2'd0, trk_ready} <= 3'd1);
    end

endmodule
