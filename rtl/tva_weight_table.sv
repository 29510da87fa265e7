// ============================================================================
// tva_weight_table.sv
// Weight table W indexed by shifted chi-square
// ============================================================================
module tva_weight_table (
    input  logic [6:0] index,
    output logic [7:0] weight
);

    // W[x] = floor(255 exp(-x/16) + 1/2), sixteen entries a row. Entry 0
    // is the most significant byte, which keeps the rows in table order.
    localparam logic [1023:0] TABLE = {
        8'd255, 8'd240, 8'd225, 8'd211, 8'd199, 8'd187, 8'd175, 8'd165, 8'd155, 8'd145, 8'd136, 8'd128, 8'd120, 8'd113, 8'd106, 8'd100,
         8'd94,  8'd88,  8'd83,  8'd78,  8'd73,  8'd69,  8'd64,  8'd61,  8'd57,  8'd53,  8'd50,  8'd47,  8'd44,  8'd42,  8'd39,  8'd37,
         8'd35,  8'd32,  8'd30,  8'd29,  8'd27,  8'd25,  8'd24,  8'd22,  8'd21,  8'd20,  8'd18,  8'd17,  8'd16,  8'd15,  8'd14,  8'd14,
         8'd13,  8'd12,  8'd11,  8'd11,  8'd10,   8'd9,   8'd9,   8'd8,   8'd8,   8'd7,   8'd7,   8'd6,   8'd6,   8'd6,   8'd5,   8'd5,
          8'd5,   8'd4,   8'd4,   8'd4,   8'd4,   8'd3,   8'd3,   8'd3,   8'd3,   8'd3,   8'd2,   8'd2,   8'd2,   8'd2,   8'd2,   8'd2,
          8'd2,   8'd2,   8'd2,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,   8'd1,
          8'd1,   8'd1,   8'd1,   8'd1,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,
          8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0,   8'd0
    };

    assign weight = TABLE[8 * (7'd127 - index) +: 8];

endmodule
