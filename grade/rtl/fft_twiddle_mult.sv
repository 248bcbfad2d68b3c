// Three-stage complex multiply by a twiddle factor, rounded half to even and saturated to 18 bits.
module fft_twiddle_mult (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam logic signed [33:0] HALF = 34'sd8192;

  logic               product_valid;
  logic               product_first;
  logic signed [33:0] product_rr;
  logic signed [33:0] product_ii;
  logic signed [33:0] product_ri;
  logic signed [33:0] product_ir;

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic               rounded_valid;
  logic               rounded_first;
  logic signed [19:0] rounded_re;
  logic signed [19:0] rounded_im;
  logic               tie_re;
  logic               tie_im;

  logic signed [19:0] even_re;
  logic signed [19:0] even_im;

  function automatic logic signed [17:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd131071) begin
      return 18'sd131071;
    end
    if (value < -20'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_rr <= in_re * twiddle_re;
    product_ii <= in_im * twiddle_im;
    product_ri <= in_re * twiddle_im;
    product_ir <= in_im * twiddle_re;
  end

  // SUMS ROUNDED HALF UP
  assign sum_re = product_rr - product_ii + HALF;
  assign sum_im = product_ri + product_ir + HALF;

  // A sum whose low 14 bits are zero after adding the half was an exact tie before.
  always_ff @(posedge clk) begin
    rounded_re <= sum_re[33:14];
    rounded_im <= sum_im[33:14];
    tie_re     <= sum_re[13:0] == 14'd0;
    tie_im     <= sum_im[13:0] == 14'd0;
  end

  // TIES TO EVEN
  assign even_re = {rounded_re[19:1], rounded_re[0] & ~tie_re};
  assign even_im = {rounded_im[19:1], rounded_im[0] & ~tie_im};

  // SATURATION
  always_ff @(posedge clk) begin
    out_re <= saturate(even_re);
    out_im <= saturate(even_im);
  end

  // VALID AND FIRST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      rounded_valid <= 1'b0;
      rounded_first <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
      rounded_valid <= product_valid;
      rounded_first <= product_first;
      out_valid     <= rounded_valid;
      out_first     <= rounded_first;
    end
  end

endmodule
