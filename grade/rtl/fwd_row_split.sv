// Splits a transform of two packed real rows into bins 0 to 7 of each row.
module fwd_row_split (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               run_start,

  input  logic               in_valid,
  input  logic [4:0]         in_position,    // output position p carries bin bitrev5(p)
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic               in_bank,
  input  logic [3:0]         in_pair,
  input  logic               in_plane_end,

  output logic               write_valid,
  output logic               write_bank,
  output logic [7:0]         write_addr,     // row * 8 + bin
  output logic [31:0]        write_data,     // imaginary in [31:16], real in [15:0]
  output logic               write_plane_end
);

  // BIN PAIRS
  //
  // Bin k needs bin 32-k as well. The first of the two to leave the core is held until the other comes.

  function automatic logic [4:0] hold_position(int k);
    case (k)
      1:       return 5'd16;     // bin 1
      2:       return 5'd8;      // bin 2
      3:       return 5'd23;     // bin 29
      4:       return 5'd4;      // bin 4
      5:       return 5'd20;     // bin 5
      6:       return 5'd11;     // bin 26
      default: return 5'd19;     // bin 25
    endcase
  endfunction

  // Entry 0 is the value now leaving the core, because bin 0 pairs with itself.
  logic signed [17:0] hold_re [8];
  logic signed [17:0] hold_im [8];

  assign hold_re[0] = in_re;
  assign hold_im[0] = in_im;

  for (genvar k = 1; k < 8; k++) begin : g_hold
    logic               enable;
    logic               gclk;
    logic signed [17:0] value_re;
    logic signed [17:0] value_im;

    assign enable = in_valid && in_position == hold_position(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (cg_test),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      value_re <= in_re;
      value_im <= in_im;
    end

    assign hold_re[k] = value_re;
    assign hold_im[k] = value_im;
  end

  // PAIR COMPLETION

  logic               complete;
  logic [2:0]         complete_bin;
  logic               held_is_low;     // the held value is bin k, not bin 32-k
  logic signed [17:0] held_re;
  logic signed [17:0] held_im;

  always_comb begin
    complete = 1'b1;
    complete_bin = 3'd0;
    case (in_position)
      5'd0:    complete_bin = 3'd0;
      5'd7:    complete_bin = 3'd4;
      5'd12:   complete_bin = 3'd6;
      5'd15:   complete_bin = 3'd2;
      5'd24:   complete_bin = 3'd3;
      5'd27:   complete_bin = 3'd5;
      5'd28:   complete_bin = 3'd7;
      5'd31:   complete_bin = 3'd1;
      default: complete = 1'b0;
    endcase
  end

  // Bins 1, 2, 4 and 5 leave ahead of their partners, bins 3, 6 and 7 after them.
  assign held_is_low = complete_bin == 3'd1 || complete_bin == 3'd2
                    || complete_bin == 3'd4 || complete_bin == 3'd5;

  assign held_re = hold_re[complete_bin];
  assign held_im = hold_im[complete_bin];

  // PAIR REGISTER

  logic               pair_valid;
  logic [2:0]         pair_bin;
  logic               pair_bank;
  logic [3:0]         pair_index;
  logic               pair_plane_end;
  logic signed [17:0] low_re;          // Z[k]
  logic signed [17:0] low_im;
  logic signed [17:0] high_re;         // Z[32-k]
  logic signed [17:0] high_im;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid && complete;
    end
  end

  always_ff @(posedge clk) begin
    pair_bin <= complete_bin;
    pair_bank <= in_bank;
    pair_index <= in_pair;
    pair_plane_end <= in_plane_end && in_position == 5'd31;
    low_re <= held_is_low ? held_re : in_re;
    low_im <= held_is_low ? held_im : in_im;
    high_re <= held_is_low ? in_re : held_re;
    high_im <= held_is_low ? in_im : held_im;
  end

  // SUMS

  logic               sum_valid;
  logic [2:0]         sum_bin;
  logic               sum_bank;
  logic [3:0]         sum_index;
  logic               sum_plane_end;
  logic signed [18:0] sum_a_re;
  logic signed [18:0] sum_a_im;
  logic signed [18:0] sum_b_re;
  logic signed [18:0] sum_b_im;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_bin <= pair_bin;
    sum_bank <= pair_bank;
    sum_index <= pair_index;
    sum_plane_end <= pair_plane_end;
    sum_a_re <= 19'(low_re) + 19'(high_re);
    sum_a_im <= 19'(low_im) - 19'(high_im);
    sum_b_re <= 19'(low_im) + 19'(high_im);
    sum_b_im <= 19'(high_re) - 19'(low_re);
  end

  // ROUND TO ROW BINS

  logic signed [15:0] bin_a_re;
  logic signed [15:0] bin_a_im;
  logic signed [15:0] bin_b_re;
  logic signed [15:0] bin_b_im;

  fwd_round_sat #(.WIDTH(19), .SHIFT(3)) u_round_a_re (.value(sum_a_re), .result(bin_a_re));
  fwd_round_sat #(.WIDTH(19), .SHIFT(3)) u_round_a_im (.value(sum_a_im), .result(bin_a_im));
  fwd_round_sat #(.WIDTH(19), .SHIFT(3)) u_round_b_re (.value(sum_b_re), .result(bin_b_re));
  fwd_round_sat #(.WIDTH(19), .SHIFT(3)) u_round_b_im (.value(sum_b_im), .result(bin_b_im));

  // WRITE QUEUE
  //
  // Each completed pair gives a bin of row 2r and one of row 2r+1 for the same bank. Pairs complete at
  // positions 0, 7, 12, 15, 24, 27, 28 and 31, so two pair slots drained one write a cycle never overflow.

  logic [1:0]  slot_full;
  logic        slot_write;
  logic        slot_read;
  logic        half_read;        // 0: row 2r, 1: row 2r+1

  typedef struct packed {
    logic [2:0]  bin;
    logic        bank;
    logic [3:0]  index;
    logic        plane_end;
    logic [31:0] a;
    logic [31:0] b;
  } slot_t;

  slot_t slot_push;
  slot_t slot_entry [2];
  slot_t slot_head;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      slot_full <= '0;
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      half_read <= 1'b0;
    end else begin
      if (write_valid) begin
        half_read <= ~half_read;
        if (half_read) begin
          slot_full[slot_read] <= 1'b0;
          slot_read <= ~slot_read;
        end
      end
      if (sum_valid) begin
        slot_full[slot_write] <= 1'b1;
        slot_write <= ~slot_write;
      end
    end
  end

  always_comb begin
    slot_push.bin = sum_bin;
    slot_push.bank = sum_bank;
    slot_push.index = sum_index;
    slot_push.plane_end = sum_plane_end;
    slot_push.a = {bin_a_im, bin_a_re};
    slot_push.b = {bin_b_im, bin_b_re};
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic  enable;
    logic  gclk;
    slot_t held;

    assign enable = sum_valid && slot_write == s;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (cg_test),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      held <= slot_push;
    end

    assign slot_entry[s] = held;
  end

  // ROW-BIN WRITE

  assign slot_head = slot_entry[slot_read];
  assign write_valid = slot_full[slot_read];
  assign write_bank = slot_head.bank;
  assign write_addr = {slot_head.index, half_read, slot_head.bin};
  assign write_data = half_read ? slot_head.b : slot_head.a;
  assign write_plane_end = slot_head.plane_end && half_read;

endmodule
