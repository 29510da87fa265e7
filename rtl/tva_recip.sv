// ============================================================================
// tva_recip.sv
// Two-stage reciprocal of the weight sum
// ============================================================================
module tva_recip (
    input  logic        clk,
    input  logic [15:0] sum,
    output logic [3:0]  shift,
    output logic [15:0] mantissa
);

    // Leading one and normalize
    logic [3:0] leading;
    logic [6:0] fraction;

    always_comb begin
        leading = 4'd0;
        for (int i = 1; i < 16; i++) begin
            if (sum[i])
                leading = 4'(i);
        end
    end

    // Seven bits below the leading one, zero filled
    assign fraction = 7'((sum << (4'd15 - leading)) >> 8);

    logic       zero_q;
    logic [3:0] leading_q;
    logic [6:0] fraction_q;

    always_ff @(posedge clk) begin
        zero_q     <= sum == 16'd0;
        leading_q  <= leading;
        fraction_q <= fraction;
    end

    // Mantissa table
    logic [15:0] table_value;

    always_comb begin
        case (fraction_q)
            7'd0  : table_value = 16'd32768;
            7'd1  : table_value = 16'd32514;
            7'd2  : table_value = 16'd32264;
            7'd3  : table_value = 16'd32018;
            7'd4  : table_value = 16'd31775;
            7'd5  : table_value = 16'd31536;
            7'd6  : table_value = 16'd31301;
            7'd7  : table_value = 16'd31069;
            7'd8  : table_value = 16'd30840;
            7'd9  : table_value = 16'd30615;
            7'd10 : table_value = 16'd30394;
            7'd11 : table_value = 16'd30175;
            7'd12 : table_value = 16'd29959;
            7'd13 : table_value = 16'd29747;
            7'd14 : table_value = 16'd29537;
            7'd15 : table_value = 16'd29331;
            7'd16 : table_value = 16'd29127;
            7'd17 : table_value = 16'd28926;
            7'd18 : table_value = 16'd28728;
            7'd19 : table_value = 16'd28533;
            7'd20 : table_value = 16'd28340;
            7'd21 : table_value = 16'd28150;
            7'd22 : table_value = 16'd27962;
            7'd23 : table_value = 16'd27777;
            7'd24 : table_value = 16'd27594;
            7'd25 : table_value = 16'd27414;
            7'd26 : table_value = 16'd27236;
            7'd27 : table_value = 16'd27060;
            7'd28 : table_value = 16'd26887;
            7'd29 : table_value = 16'd26715;
            7'd30 : table_value = 16'd26546;
            7'd31 : table_value = 16'd26379;
            7'd32 : table_value = 16'd26214;
            7'd33 : table_value = 16'd26052;
            7'd34 : table_value = 16'd25891;
            7'd35 : table_value = 16'd25732;
            7'd36 : table_value = 16'd25575;
            7'd37 : table_value = 16'd25420;
            7'd38 : table_value = 16'd25267;
            7'd39 : table_value = 16'd25116;
            7'd40 : table_value = 16'd24966;
            7'd41 : table_value = 16'd24818;
            7'd42 : table_value = 16'd24672;
            7'd43 : table_value = 16'd24528;
            7'd44 : table_value = 16'd24385;
            7'd45 : table_value = 16'd24245;
            7'd46 : table_value = 16'd24105;
            7'd47 : table_value = 16'd23967;
            7'd48 : table_value = 16'd23831;
            7'd49 : table_value = 16'd23697;
            7'd50 : table_value = 16'd23564;
            7'd51 : table_value = 16'd23432;
            7'd52 : table_value = 16'd23302;
            7'd53 : table_value = 16'd23173;
            7'd54 : table_value = 16'd23046;
            7'd55 : table_value = 16'd22920;
            7'd56 : table_value = 16'd22795;
            7'd57 : table_value = 16'd22672;
            7'd58 : table_value = 16'd22550;
            7'd59 : table_value = 16'd22429;
            7'd60 : table_value = 16'd22310;
            7'd61 : table_value = 16'd22192;
            7'd62 : table_value = 16'd22075;
            7'd63 : table_value = 16'd21960;
            7'd64 : table_value = 16'd21845;
            7'd65 : table_value = 16'd21732;
            7'd66 : table_value = 16'd21620;
            7'd67 : table_value = 16'd21509;
            7'd68 : table_value = 16'd21400;
            7'd69 : table_value = 16'd21291;
            7'd70 : table_value = 16'd21183;
            7'd71 : table_value = 16'd21077;
            7'd72 : table_value = 16'd20972;
            7'd73 : table_value = 16'd20867;
            7'd74 : table_value = 16'd20764;
            7'd75 : table_value = 16'd20662;
            7'd76 : table_value = 16'd20560;
            7'd77 : table_value = 16'd20460;
            7'd78 : table_value = 16'd20361;
            7'd79 : table_value = 16'd20262;
            7'd80 : table_value = 16'd20165;
            7'd81 : table_value = 16'd20068;
            7'd82 : table_value = 16'd19973;
            7'd83 : table_value = 16'd19878;
            7'd84 : table_value = 16'd19784;
            7'd85 : table_value = 16'd19692;
            7'd86 : table_value = 16'd19600;
            7'd87 : table_value = 16'd19508;
            7'd88 : table_value = 16'd19418;
            7'd89 : table_value = 16'd19329;
            7'd90 : table_value = 16'd19240;
            7'd91 : table_value = 16'd19152;
            7'd92 : table_value = 16'd19065;
            7'd93 : table_value = 16'd18979;
            7'd94 : table_value = 16'd18893;
            7'd95 : table_value = 16'd18809;
            7'd96 : table_value = 16'd18725;
            7'd97 : table_value = 16'd18641;
            7'd98 : table_value = 16'd18559;
            7'd99 : table_value = 16'd18477;
            7'd100: table_value = 16'd18396;
            7'd101: table_value = 16'd18316;
            7'd102: table_value = 16'd18236;
            7'd103: table_value = 16'd18157;
            7'd104: table_value = 16'd18079;
            7'd105: table_value = 16'd18001;
            7'd106: table_value = 16'd17924;
            7'd107: table_value = 16'd17848;
            7'd108: table_value = 16'd17772;
            7'd109: table_value = 16'd17697;
            7'd110: table_value = 16'd17623;
            7'd111: table_value = 16'd17549;
            7'd112: table_value = 16'd17476;
            7'd113: table_value = 16'd17404;
            7'd114: table_value = 16'd17332;
            7'd115: table_value = 16'd17261;
            7'd116: table_value = 16'd17190;
            7'd117: table_value = 16'd17120;
            7'd118: table_value = 16'd17050;
            7'd119: table_value = 16'd16981;
            7'd120: table_value = 16'd16913;
            7'd121: table_value = 16'd16845;
            7'd122: table_value = 16'd16777;
            7'd123: table_value = 16'd16710;
            7'd124: table_value = 16'd16644;
            7'd125: table_value = 16'd16578;
            7'd126: table_value = 16'd16513;
            7'd127: table_value = 16'd16448;
        endcase
    end

    always_ff @(posedge clk) begin
        shift    <= zero_q ? 4'd0 : leading_q;
        mantissa <= zero_q ? 16'd0 : table_value;
    end

endmodule
