// One radix-2 decimation-in-frequency stage with a single-path delay feedback.
module fft_stage #(
  parameter int STAGE   = 0,
  parameter bit INVERSE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [4:0]         in_shift,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic [4:0]         out_shift,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int HALF       = 16 >> STAGE;
  localparam int COUNT_BITS = 5 - STAGE;

  logic [COUNT_BITS-1:0] in_position;
  logic                  second_half;
  logic [4:0]            shift_held;
  logic                  halve;

  logic signed [17:0]    delay_re [HALF];
  logic signed [17:0]    delay_im [HALF];
  logic                  delay_valid [HALF];
  logic                  delay_first [HALF];
  logic signed [17:0]    earlier_re;
  logic signed [17:0]    earlier_im;

  logic signed [17:0]    sum_re;
  logic signed [17:0]    sum_im;
  logic signed [17:0]    difference_re;
  logic signed [17:0]    difference_im;

  logic                  select_valid;
  logic                  select_first;
  logic                  butterfly_valid;
  logic                  butterfly_first;
  logic signed [17:0]    butterfly_re;
  logic signed [17:0]    butterfly_im;

  function automatic logic signed [17:0] saturate(input logic signed [18:0] value);
    if (value[18] != value[17]) begin
      return {value[18], {17{~value[18]}}};
    end
    return value[17:0];
  endfunction

  // Rounding to even on a halving adds one only when the two low bits of the exact result are both set, so the
  // carry-in is taken from the two low bits of the operands.
  function automatic logic signed [17:0] add_halve(
    input logic signed [17:0] left,
    input logic signed [17:0] right,
    input logic               halve_result
  );
    logic [1:0]         low;
    logic               round_up;
    logic signed [19:0] total;
    low      = left[1:0] + right[1:0];
    round_up = halve_result && low == 2'b11;
    total    = 20'(left) + 20'(right) + 20'(round_up);
    if (halve_result) begin
      return saturate(total[19:1]);
    end
    return saturate(total[18:0]);
  endfunction

  function automatic logic signed [17:0] subtract_halve(
    input logic signed [17:0] left,
    input logic signed [17:0] right,
    input logic               halve_result
  );
    logic [1:0]         low;
    logic               round_up;
    logic signed [19:0] total;
    low      = left[1:0] - right[1:0];
    round_up = halve_result && low == 2'b11;
    total    = 20'(left) - 20'(right) + 20'(round_up);
    if (halve_result) begin
      return saturate(total[19:1]);
    end
    return saturate(total[18:0]);
  endfunction

  // INPUT POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_position <= '0;
    end else if (in_valid) begin
      in_position <= in_position + 1'b1;
    end
  end

  assign second_half = in_position[COUNT_BITS-1];

  // The mask is taken with the first sample, and every butterfly of a transform comes later. A first bit on an
  // idle cycle can only come between transforms, so it is not qualified here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_held <= '0;
    end else if (in_first) begin
      shift_held <= in_shift;
    end
  end

  assign halve     = shift_held[STAGE];
  assign out_shift = shift_held;

  // BUTTERFLY
  assign earlier_re    = delay_re[HALF-1];
  assign earlier_im    = delay_im[HALF-1];
  assign sum_re        = add_halve(earlier_re, in_re, halve);
  assign sum_im        = add_halve(earlier_im, in_im, halve);
  assign difference_re = subtract_halve(earlier_re, in_re, halve);
  assign difference_im = subtract_halve(earlier_im, in_im, halve);

  // DELAY LINE
  always_ff @(posedge clk) begin
    delay_re[0] <= second_half ? difference_re : in_re;
    delay_im[0] <= second_half ? difference_im : in_im;
    for (int i = 1; i < HALF; i++) begin
      delay_re[i] <= delay_re[i-1];
      delay_im[i] <= delay_im[i-1];
    end
  end

  // VALID AND FIRST BESIDE THE DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < HALF; i++) begin
        delay_valid[i] <= 1'b0;
        delay_first[i] <= 1'b0;
      end
    end else begin
      delay_valid[0] <= in_valid;
      delay_first[0] <= in_valid && in_first;
      for (int i = 1; i < HALF; i++) begin
        delay_valid[i] <= delay_valid[i-1];
        delay_first[i] <= delay_first[i-1];
      end
    end
  end

  assign select_valid = delay_valid[HALF-1];
  assign select_first = delay_first[HALF-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      butterfly_valid <= 1'b0;
      butterfly_first <= 1'b0;
    end else begin
      butterfly_valid <= select_valid;
      butterfly_first <= select_first;
    end
  end

  // OUTPUT
  if (STAGE < 3) begin : gen_multiply

    logic [COUNT_BITS-1:0] out_position;
    logic [3:0]            twiddle_index;
    logic signed [15:0]    table_re;
    logic signed [15:0]    table_im;
    logic signed [15:0]    twiddle_re;
    logic signed [15:0]    twiddle_im;

    // Output position counts the samples leaving the select, which go on while the input pauses.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_position <= '0;
      end else if (select_valid) begin
        out_position <= out_position + 1'b1;
      end
    end

    // Sums leave with twiddle 0, and difference i of a block with twiddle i << STAGE.
    assign twiddle_index = out_position[COUNT_BITS-1] ? 4'(out_position[COUNT_BITS-2:0]) << STAGE : 4'd0;

    fft_twiddle_rom #(
      .INVERSE (INVERSE)
    ) u_twiddle_rom (
      .index      (twiddle_index),
      .twiddle_re (table_re),
      .twiddle_im (table_im)
    );

    always_ff @(posedge clk) begin
      butterfly_re <= second_half ? sum_re : earlier_re;
      butterfly_im <= second_half ? sum_im : earlier_im;
      twiddle_re   <= table_re;
      twiddle_im   <= table_im;
    end

    fft_twiddle_mult u_twiddle_mult (
      .clk        (clk),
      .rst_n      (rst_n),
      .in_valid   (butterfly_valid),
      .in_first   (butterfly_first),
      .in_re      (butterfly_re),
      .in_im      (butterfly_im),
      .twiddle_re (twiddle_re),
      .twiddle_im (twiddle_im),
      .out_valid  (out_valid),
      .out_first  (out_first),
      .out_re     (out_re),
      .out_im     (out_im)
    );

  end else if (STAGE == 3) begin : gen_rotate

    logic [1:0]         out_position;
    logic signed [17:0] rotated_re;
    logic signed [17:0] rotated_im;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_position <= '0;
      end else if (select_valid) begin
        out_position <= out_position + 1'b1;
      end
    end

    // Twiddle 8 is -j forward and +j inverse. The exact swap and negation gives the rounded product, and the
    // negation of the most negative value saturates as the product would.
    if (INVERSE) begin : gen_plus_j
      assign rotated_re = earlier_im == -18'sd131072 ? 18'sd131071 : -earlier_im;
      assign rotated_im = earlier_re;
    end else begin : gen_minus_j
      assign rotated_re = earlier_im;
      assign rotated_im = earlier_re == -18'sd131072 ? 18'sd131071 : -earlier_re;
    end

    always_ff @(posedge clk) begin
      if (second_half) begin
        butterfly_re <= sum_re;
        butterfly_im <= sum_im;
      end else if (out_position == 2'd3) begin
        butterfly_re <= rotated_re;
        butterfly_im <= rotated_im;
      end else begin
        butterfly_re <= earlier_re;
        butterfly_im <= earlier_im;
      end
    end

    assign out_valid = butterfly_valid;
    assign out_first = butterfly_first;
    assign out_re    = butterfly_re;
    assign out_im    = butterfly_im;

  end else begin : gen_last

    always_ff @(posedge clk) begin
      butterfly_re <= second_half ? sum_re : earlier_re;
      butterfly_im <= second_half ? sum_im : earlier_im;
    end

    assign out_valid = butterfly_valid;
    assign out_first = butterfly_first;
    assign out_re    = butterfly_re;
    assign out_im    = butterfly_im;

  end

endmodule
