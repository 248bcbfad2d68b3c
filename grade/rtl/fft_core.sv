// Streaming 32-point FFT core shared by the forward and inverse engines.
module fft_core #(
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [4:0]         in_shift,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  // Cycles from input sample p to output position p: the input register, 31 cycles of delay line, the output
  // register of each of the five stages and the four multiply stages of stages 0 to 2.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1 + 31 + 5 + 3 * 4;
  /* verilator lint_on UNUSEDPARAM */

  logic               stage_valid [6];
  logic               stage_first [6];
  logic [4:0]         stage_shift [6];
  logic signed [17:0] stage_re    [6];
  logic signed [17:0] stage_im    [6];

  // The delay lines shift every cycle, so nothing here is clock-gated and the test enable is not used.
  logic               unused_test;
  assign unused_test = cg_test;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[0] <= 1'b0;
      stage_first[0] <= 1'b0;
    end else begin
      stage_valid[0] <= in_valid;
      stage_first[0] <= in_first;
    end
  end

  always_ff @(posedge clk) begin
    stage_shift[0] <= in_shift;
    stage_re[0]    <= in_re;
    stage_im[0]    <= in_im;
  end

  // STAGES
  for (genvar s = 0; s < 5; s++) begin : gen_stage
    fft_stage #(
      .STAGE   (s),
      .INVERSE (INVERSE)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (stage_valid[s]),
      .in_first  (stage_first[s]),
      .in_shift  (stage_shift[s]),
      .in_re     (stage_re[s]),
      .in_im     (stage_im[s]),
      .out_valid (stage_valid[s+1]),
      .out_first (stage_first[s+1]),
      .out_shift (stage_shift[s+1]),
      .out_re    (stage_re[s+1]),
      .out_im    (stage_im[s+1])
    );
  end

  // OUTPUT
  assign out_valid = stage_valid[5];
  assign out_first = stage_first[5];
  assign out_re    = stage_re[5];
  assign out_im    = stage_im[5];

endmodule
