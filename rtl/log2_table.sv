// =============================================================================
// log2_table.sv : mantissa table of the base-2 logarithm
// =============================================================================

module log2_table (
  input  logic [5:0] fraction,
  output logic [5:0] value
);

  // Entry f is floor(64 * log2(1 + f / 64) + 0.5).
  always_comb begin
    case (fraction)
      6'd0  : value = 6'd0;
      6'd1  : value = 6'd1;
      6'd2  : value = 6'd3;
      6'd3  : value = 6'd4;
      6'd4  : value = 6'd6;
      6'd5  : value = 6'd7;
      6'd6  : value = 6'd8;
      6'd7  : value = 6'd10;
      6'd8  : value = 6'd11;
      6'd9  : value = 6'd12;
      6'd10 : value = 6'd13;
      6'd11 : value = 6'd15;
      6'd12 : value = 6'd16;
      6'd13 : value = 6'd17;
      6'd14 : value = 6'd18;
      6'd15 : value = 6'd19;
      6'd16 : value = 6'd21;
      6'd17 : value = 6'd22;
      6'd18 : value = 6'd23;
      6'd19 : value = 6'd24;
      6'd20 : value = 6'd25;
      6'd21 : value = 6'd26;
      6'd22 : value = 6'd27;
      6'd23 : value = 6'd28;
      6'd24 : value = 6'd29;
      6'd25 : value = 6'd30;
      6'd26 : value = 6'd31;
      6'd27 : value = 6'd32;
      6'd28 : value = 6'd34;
      6'd29 : value = 6'd35;
      6'd30 : value = 6'd35;
      6'd31 : value = 6'd36;
      6'd32 : value = 6'd37;
      6'd33 : value = 6'd38;
      6'd34 : value = 6'd39;
      6'd35 : value = 6'd40;
      6'd36 : value = 6'd41;
      6'd37 : value = 6'd42;
      6'd38 : value = 6'd43;
      6'd39 : value = 6'd44;
      6'd40 : value = 6'd45;
      6'd41 : value = 6'd46;
      6'd42 : value = 6'd47;
      6'd43 : value = 6'd47;
      6'd44 : value = 6'd48;
      6'd45 : value = 6'd49;
      6'd46 : value = 6'd50;
      6'd47 : value = 6'd51;
      6'd48 : value = 6'd52;
      6'd49 : value = 6'd52;
      6'd50 : value = 6'd53;
      6'd51 : value = 6'd54;
      6'd52 : value = 6'd55;
      6'd53 : value = 6'd56;
      6'd54 : value = 6'd56;
      6'd55 : value = 6'd57;
      6'd56 : value = 6'd58;
      6'd57 : value = 6'd59;
      6'd58 : value = 6'd60;
      6'd59 : value = 6'd60;
      6'd60 : value = 6'd61;
      6'd61 : value = 6'd62;
      6'd62 : value = 6'd63;
      6'd63 : value = 6'd63;
    endcase
  end

endmodule
