// Fixed right shift with rounding half to even, saturated to 16 bits.
module fwd_round_sat #(
  parameter int WIDTH = 18,
  parameter int SHIFT = 2
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [15:0]      result
);

  localparam int ROUNDED_WIDTH = WIDTH - SHIFT + 1;

  logic signed [WIDTH-SHIFT-1:0] quotient;
  logic [SHIFT-1:0]              remainder;
  logic                          round_up;
  logic signed [ROUNDED_WIDTH-1:0] rounded;
  logic                          in_range;

  // ROUND

  assign quotient = value[WIDTH-1:SHIFT];
  assign remainder = value[SHIFT-1:0];
  assign round_up = remainder[SHIFT-1] && ((remainder << 1) != '0 || quotient[0]);
  assign rounded = {quotient[WIDTH-SHIFT-1], quotient} + {{(ROUNDED_WIDTH-1){1'b0}}, round_up};

  // SATURATE

  assign in_range = rounded[ROUNDED_WIDTH-1:15] == '0 || rounded[ROUNDED_WIDTH-1:15] == '1;
  assign result = in_range ? rounded[15:0] : (rounded[ROUNDED_WIDTH-1] ? 16'sh8000 : 16'sh7fff);

endmodule
