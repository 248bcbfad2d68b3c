// Four-stage complex multiply by a twiddle factor, rounded half to even and saturated to 18 bits.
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

  localparam logic signed [27:0] HALF = 28'sd8192;

  logic signed [7:0]  twiddle_re_high;
  logic signed [8:0]  twiddle_re_low;
  logic signed [7:0]  twiddle_im_high;
  logic signed [8:0]  twiddle_im_low;

  logic               product_valid;
  logic               product_first;
  logic signed [25:0] product_rr_high;
  logic signed [25:0] product_rr_low;
  logic signed [25:0] product_ii_high;
  logic signed [25:0] product_ii_low;
  logic signed [25:0] product_ri_high;
  logic signed [25:0] product_ri_low;
  logic signed [25:0] product_ir_high;
  logic signed [25:0] product_ir_low;

  logic               partial_valid;
  logic               partial_first;
  logic signed [26:0] partial_re_high;
  logic signed [27:0] partial_re_low;
  logic signed [26:0] partial_im_high;
  logic signed [27:0] partial_im_low;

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

  // TWIDDLE HALVES
  // A twiddle is its signed upper byte times 256 plus its unsigned lower byte, so each product is
  // taken as two 18 x 8 products that need half the depth of one 18 x 16 product.
  assign twiddle_re_high = twiddle_re[15:8];
  assign twiddle_re_low  = {1'b0, twiddle_re[7:0]};
  assign twiddle_im_high = twiddle_im[15:8];
  assign twiddle_im_low  = {1'b0, twiddle_im[7:0]};

  // PRODUCTS
  always_ff @(posedge clk) begin
    product_rr_high <= 26'(in_re * twiddle_re_high);
    product_rr_low  <= 26'(in_re * twiddle_re_low);
    product_ii_high <= 26'(in_im * twiddle_im_high);
    product_ii_low  <= 26'(in_im * twiddle_im_low);
    product_ri_high <= 26'(in_re * twiddle_im_high);
    product_ri_low  <= 26'(in_re * twiddle_im_low);
    product_ir_high <= 26'(in_im * twiddle_re_high);
    product_ir_low  <= 26'(in_im * twiddle_re_low);
  end

  // PARTIAL SUMS
  // The half used for rounding up goes into the lower sums.
  always_ff @(posedge clk) begin
    partial_re_high <= 27'(product_rr_high) - 27'(product_ii_high);
    partial_re_low  <= 28'(product_rr_low) - 28'(product_ii_low) + HALF;
    partial_im_high <= 27'(product_ri_high) + 27'(product_ir_high);
    partial_im_low  <= 28'(product_ri_low) + 28'(product_ir_low) + HALF;
  end

  // SUMS ROUNDED HALF UP
  assign sum_re = (34'(partial_re_high) <<< 8) + 34'(partial_re_low);
  assign sum_im = (34'(partial_im_high) <<< 8) + 34'(partial_im_low);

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
      partial_valid <= 1'b0;
      partial_first <= 1'b0;
      rounded_valid <= 1'b0;
      rounded_first <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      product_first <= in_first;
      partial_valid <= product_valid;
      partial_first <= product_first;
      rounded_valid <= partial_valid;
      rounded_first <= partial_first;
      out_valid     <= rounded_valid;
      out_first     <= rounded_first;
    end
  end

endmodule
