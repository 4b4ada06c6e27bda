// Twiddle table
module stoat_twiddle (
  input  logic [5:0] exponent,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine
);

  // round(16384 cos(2 pi e / 64)) and round(16384 sin(2 pi e / 64))
  always_comb begin
    case (exponent)
      6'd0: begin
        cosine = 16'sd16384;
        sine = 16'sd0;
      end
      6'd1: begin
        cosine = 16'sd16305;
        sine = 16'sd1606;
      end
      6'd2: begin
        cosine = 16'sd16069;
        sine = 16'sd3196;
      end
      6'd3: begin
        cosine = 16'sd15679;
        sine = 16'sd4756;
      end
      6'd4: begin
        cosine = 16'sd15137;
        sine = 16'sd6270;
      end
      6'd5: begin
        cosine = 16'sd14449;
        sine = 16'sd7723;
      end
      6'd6: begin
        cosine = 16'sd13623;
        sine = 16'sd9102;
      end
      6'd7: begin
        cosine = 16'sd12665;
        sine = 16'sd10394;
      end
      6'd8: begin
        cosine = 16'sd11585;
        sine = 16'sd11585;
      end
      6'd9: begin
        cosine = 16'sd10394;
        sine = 16'sd12665;
      end
      6'd10: begin
        cosine = 16'sd9102;
        sine = 16'sd13623;
      end
      6'd11: begin
        cosine = 16'sd7723;
        sine = 16'sd14449;
      end
      6'd12: begin
        cosine = 16'sd6270;
        sine = 16'sd15137;
      end
      6'd13: begin
        cosine = 16'sd4756;
        sine = 16'sd15679;
      end
      6'd14: begin
        cosine = 16'sd3196;
        sine = 16'sd16069;
      end
      6'd15: begin
        cosine = 16'sd1606;
        sine = 16'sd16305;
      end
      6'd16: begin
        cosine = 16'sd0;
        sine = 16'sd16384;
      end
      6'd17: begin
        cosine = -16'sd1606;
        sine = 16'sd16305;
      end
      6'd18: begin
        cosine = -16'sd3196;
        sine = 16'sd16069;
      end
      6'd19: begin
        cosine = -16'sd4756;
        sine = 16'sd15679;
      end
      6'd20: begin
        cosine = -16'sd6270;
        sine = 16'sd15137;
      end
      6'd21: begin
        cosine = -16'sd7723;
        sine = 16'sd14449;
      end
      6'd22: begin
        cosine = -16'sd9102;
        sine = 16'sd13623;
      end
      6'd23: begin
        cosine = -16'sd10394;
        sine = 16'sd12665;
      end
      6'd24: begin
        cosine = -16'sd11585;
        sine = 16'sd11585;
      end
      6'd25: begin
        cosine = -16'sd12665;
        sine = 16'sd10394;
      end
      6'd26: begin
        cosine = -16'sd13623;
        sine = 16'sd9102;
      end
      6'd27: begin
        cosine = -16'sd14449;
        sine = 16'sd7723;
      end
      6'd28: begin
        cosine = -16'sd15137;
        sine = 16'sd6270;
      end
      6'd29: begin
        cosine = -16'sd15679;
        sine = 16'sd4756;
      end
      6'd30: begin
        cosine = -16'sd16069;
        sine = 16'sd3196;
      end
      6'd31: begin
        cosine = -16'sd16305;
        sine = 16'sd1606;
      end
      6'd32: begin
        cosine = -16'sd16384;
        sine = 16'sd0;
      end
      6'd33: begin
        cosine = -16'sd16305;
        sine = -16'sd1606;
      end
      6'd34: begin
        cosine = -16'sd16069;
        sine = -16'sd3196;
      end
      6'd35: begin
        cosine = -16'sd15679;
        sine = -16'sd4756;
      end
      6'd36: begin
        cosine = -16'sd15137;
        sine = -16'sd6270;
      end
      6'd37: begin
        cosine = -16'sd14449;
        sine = -16'sd7723;
      end
      6'd38: begin
        cosine = -16'sd13623;
        sine = -16'sd9102;
      end
      6'd39: begin
        cosine = -16'sd12665;
        sine = -16'sd10394;
      end
      6'd40: begin
        cosine = -16'sd11585;
        sine = -16'sd11585;
      end
      6'd41: begin
        cosine = -16'sd10394;
        sine = -16'sd12665;
      end
      6'd42: begin
        cosine = -16'sd9102;
        sine = -16'sd13623;
      end
      6'd43: begin
        cosine = -16'sd7723;
        sine = -16'sd14449;
      end
      6'd44: begin
        cosine = -16'sd6270;
        sine = -16'sd15137;
      end
      6'd45: begin
        cosine = -16'sd4756;
        sine = -16'sd15679;
      end
      6'd46: begin
        cosine = -16'sd3196;
        sine = -16'sd16069;
      end
      6'd47: begin
        cosine = -16'sd1606;
        sine = -16'sd16305;
      end
      6'd48: begin
        cosine = 16'sd0;
        sine = -16'sd16384;
      end
      6'd49: begin
        cosine = 16'sd1606;
        sine = -16'sd16305;
      end
      6'd50: begin
        cosine = 16'sd3196;
        sine = -16'sd16069;
      end
      6'd51: begin
        cosine = 16'sd4756;
        sine = -16'sd15679;
      end
      6'd52: begin
        cosine = 16'sd6270;
        sine = -16'sd15137;
      end
      6'd53: begin
        cosine = 16'sd7723;
        sine = -16'sd14449;
      end
      6'd54: begin
        cosine = 16'sd9102;
        sine = -16'sd13623;
      end
      6'd55: begin
        cosine = 16'sd10394;
        sine = -16'sd12665;
      end
      6'd56: begin
        cosine = 16'sd11585;
        sine = -16'sd11585;
      end
      6'd57: begin
        cosine = 16'sd12665;
        sine = -16'sd10394;
      end
      6'd58: begin
        cosine = 16'sd13623;
        sine = -16'sd9102;
      end
      6'd59: begin
        cosine = 16'sd14449;
        sine = -16'sd7723;
      end
      6'd60: begin
        cosine = 16'sd15137;
        sine = -16'sd6270;
      end
      6'd61: begin
        cosine = 16'sd15679;
        sine = -16'sd4756;
      end
      6'd62: begin
        cosine = 16'sd16069;
        sine = -16'sd3196;
      end
      6'd63: begin
        cosine = 16'sd16305;
        sine = -16'sd1606;
      end
    endcase
  end

endmodule
