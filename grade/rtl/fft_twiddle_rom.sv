// Twiddle factors of the 32-point transform, scaled by 2**14.
module fft_twiddle_rom #(
  parameter bit INVERSE = 1'b0
) (
  input  logic [3:0]         index,
  output logic signed [15:0] twiddle_re,
  output logic signed [15:0] twiddle_im
);

  logic signed [15:0] negative_sine;

  // COSINE
  always_comb begin
    case (index)
      4'd0:    twiddle_re = 16'sd16384;
      4'd1:    twiddle_re = 16'sd16069;
      4'd2:    twiddle_re = 16'sd15137;
      4'd3:    twiddle_re = 16'sd13623;
      4'd4:    twiddle_re = 16'sd11585;
      4'd5:    twiddle_re = 16'sd9102;
      4'd6:    twiddle_re = 16'sd6270;
      4'd7:    twiddle_re = 16'sd3196;
      4'd8:    twiddle_re = 16'sd0;
      4'd9:    twiddle_re = -16'sd3196;
      4'd10:   twiddle_re = -16'sd6270;
      4'd11:   twiddle_re = -16'sd9102;
      4'd12:   twiddle_re = -16'sd11585;
      4'd13:   twiddle_re = -16'sd13623;
      4'd14:   twiddle_re = -16'sd15137;
      default: twiddle_re = -16'sd16069;
    endcase
  end

  // MINUS SINE
  always_comb begin
    case (index)
      4'd0:    negative_sine = 16'sd0;
      4'd1:    negative_sine = -16'sd3196;
      4'd2:    negative_sine = -16'sd6270;
      4'd3:    negative_sine = -16'sd9102;
      4'd4:    negative_sine = -16'sd11585;
      4'd5:    negative_sine = -16'sd13623;
      4'd6:    negative_sine = -16'sd15137;
      4'd7:    negative_sine = -16'sd16069;
      4'd8:    negative_sine = -16'sd16384;
      4'd9:    negative_sine = -16'sd16069;
      4'd10:   negative_sine = -16'sd15137;
      4'd11:   negative_sine = -16'sd13623;
      4'd12:   negative_sine = -16'sd11585;
      4'd13:   negative_sine = -16'sd9102;
      4'd14:   negative_sine = -16'sd6270;
      default: negative_sine = -16'sd3196;
    endcase
  end

  // CONJUGATE FOR THE INVERSE
  assign twiddle_im = INVERSE ? -negative_sine : negative_sine;

endmodule
