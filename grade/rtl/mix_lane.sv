// Mixing lane: complex multiply, exact accumulate and output rounding for one output channel.
module mix_lane (
  input  logic        clk,
  input  logic        cg_test,
  input  logic [4:0]  shift_amount,
  input  logic [31:0] half_mask,       // bit shift - 1
  input  logic [31:0] below_mask,      // bits below shift - 1
  input  logic [31:0] odd_mask,        // bit shift
  input  logic [15:0] weight_word,     // real in the low byte
  input  logic [31:0] broadcast_mode,  // real in the low half
  input  logic        load_weight,
  input  logic        load_product,
  input  logic        load_sum,
  input  logic        acc_valid,
  input  logic        acc_first,
  input  logic        load_round,
  input  logic        load_result,
  output logic [31:0] result           // real in the low half
);

  // CLOCK GATES
  logic weight_clk;
  logic product_clk;
  logic sum_clk;
  logic acc_clk;
  logic round_clk;
  logic result_clk;

  clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (load_weight),
    .test_enable (cg_test),
    .gclk        (weight_clk)
  );

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (load_product),
    .test_enable (cg_test),
    .gclk        (product_clk)
  );

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (load_sum),
    .test_enable (cg_test),
    .gclk        (sum_clk)
  );

  clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (cg_test),
    .gclk        (acc_clk)
  );

  clock_gate u_gate_round (
    .clk         (clk),
    .enable      (load_round),
    .test_enable (cg_test),
    .gclk        (round_clk)
  );

  clock_gate u_gate_result (
    .clk         (clk),
    .enable      (load_result),
    .test_enable (cg_test),
    .gclk        (result_clk)
  );

  // STAGE G: WEIGHT REGISTER
  logic signed [7:0] weight_re;
  logic signed [7:0] weight_im;

  always_ff @(posedge weight_clk) begin
    weight_re <= weight_word[7:0];
    weight_im <= weight_word[15:8];
  end

  // STAGE B: PARTIAL PRODUCTS
  // Each 16x8 product is taken as two 8x8 products of the mode's high and low bytes, which
  // halves the depth of this stage. Stage P adds them back with the shift.
  logic signed [7:0]  mode_re_high;
  logic signed [7:0]  mode_im_high;
  logic signed [8:0]  mode_re_low;
  logic signed [8:0]  mode_im_low;
  logic signed [15:0] high_rr;
  logic signed [15:0] high_ii;
  logic signed [15:0] high_ri;
  logic signed [15:0] high_ir;
  logic signed [16:0] low_rr;
  logic signed [16:0] low_ii;
  logic signed [16:0] low_ri;
  logic signed [16:0] low_ir;

  assign mode_re_high = broadcast_mode[15:8];
  assign mode_im_high = broadcast_mode[31:24];
  assign mode_re_low  = {1'b0, broadcast_mode[7:0]};
  assign mode_im_low  = {1'b0, broadcast_mode[23:16]};

  always_ff @(posedge product_clk) begin
    high_rr <= mode_re_high * weight_re;
    high_ii <= mode_im_high * weight_im;
    high_ri <= mode_re_high * weight_im;
    high_ir <= mode_im_high * weight_re;
    low_rr  <= mode_re_low * weight_re;
    low_ii  <= mode_im_low * weight_im;
    low_ri  <= mode_re_low * weight_im;
    low_ir  <= mode_im_low * weight_re;
  end

  // STAGE P: PRODUCT SUMS
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;

  always_ff @(posedge sum_clk) begin
    sum_re <= (25'(high_rr) <<< 8) + 25'(low_rr) - (25'(high_ii) <<< 8) - 25'(low_ii);
    sum_im <= (25'(high_ri) <<< 8) + 25'(low_ri) + (25'(high_ir) <<< 8) + 25'(low_ir);
  end

  // STAGE A: ACCUMULATE
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] addend_re;
  logic signed [31:0] addend_im;
  logic signed [31:0] total_re;
  logic signed [31:0] total_im;

  assign addend_re = 32'(sum_re);
  assign addend_im = 32'(sum_im);
  assign total_re  = acc_re + addend_re;
  assign total_im  = acc_im + addend_im;

  // The add, the first-channel select and the hold (clock gate) form one single-cycle loop.
  // The select comes after the adder, so that the widely shared first bit is not in the carry path.
  always_ff @(posedge acc_clk) begin
    acc_re <= acc_first ? addend_re : total_re;
    acc_im <= acc_first ? addend_im : total_im;
  end

  // STAGE R: SHIFT AND ROUND
  logic signed [31:0] shifted_re;
  logic signed [31:0] shifted_im;
  logic        round_up_re;
  logic        round_up_im;

  assign shifted_re = acc_re >>> shift_amount;
  assign shifted_im = acc_im >>> shift_amount;

  // half-to-even: up when above half, or at half with an odd quotient
  assign round_up_re = (|(acc_re & half_mask)) && ((|(acc_re & below_mask)) || (|(acc_re & odd_mask)));
  assign round_up_im = (|(acc_im & half_mask)) && ((|(acc_im & below_mask)) || (|(acc_im & odd_mask)));

  logic signed [31:0] quotient_re;
  logic signed [31:0] quotient_im;
  logic        increment_re;
  logic        increment_im;

  always_ff @(posedge round_clk) begin
    quotient_re  <= shifted_re;
    quotient_im  <= shifted_im;
    increment_re <= round_up_re;
    increment_im <= round_up_im;
  end

  // STAGE R: SATURATE
  logic signed [32:0] rounded_re;
  logic signed [32:0] rounded_im;
  logic signed [15:0] saturated_re;
  logic signed [15:0] saturated_im;

  assign rounded_re = 33'(quotient_re) + 33'(increment_re);
  assign rounded_im = 33'(quotient_im) + 33'(increment_im);

  always_comb begin
    if (rounded_re > 33'sd32767) begin
      saturated_re = 16'h7fff;
    end else if (rounded_re < -33'sd32768) begin
      saturated_re = 16'h8000;
    end else begin
      saturated_re = rounded_re[15:0];
    end
  end

  always_comb begin
    if (rounded_im > 33'sd32767) begin
      saturated_im = 16'h7fff;
    end else if (rounded_im < -33'sd32768) begin
      saturated_im = 16'h8000;
    end else begin
      saturated_im = rounded_im[15:0];
    end
  end

  always_ff @(posedge result_clk) begin
    result <= {saturated_im, saturated_re};
  end

endmodule
