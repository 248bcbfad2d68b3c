// Gathers the kept wavenumbers of each forward column transform into mode-buffer words.
module fwd_column_gather (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               run_start,

  input  logic               in_valid,
  input  logic [4:0]         in_position,    // output position p carries bin bitrev5(p)
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  input  logic [2:0]         in_bin,         // row bin kx of the column
  input  logic [4:0]         in_channel,
  input  logic               in_bank,
  input  logic               in_batch_end,

  output logic               mode_we,
  output logic               mode_wbank,
  output logic [8:0]         mode_waddr,
  output logic [255:0]       mode_wdata,
  output logic [1:0]         mode_set
);

  // KEPT BINS
  //
  // Bins 0 to 7 leave at positions 4j and bins 24 to 31 at positions 4j+3, in both cases bin j reversed
  // in three bits. The first go to word 2kx and the second to word 2kx+1.

  logic               keep;
  logic signed [15:0] round_re;
  logic signed [15:0] round_im;

  assign keep = in_position[1:0] == 2'd0 || in_position[1:0] == 2'd3;

  fwd_round_sat #(.WIDTH(18), .SHIFT(2)) u_round_re (.value(in_re), .result(round_re));
  fwd_round_sat #(.WIDTH(18), .SHIFT(2)) u_round_im (.value(in_im), .result(round_im));

  logic               mode_valid;
  logic [2:0]         mode_slot;
  logic               mode_odd;
  logic               mode_word_end;
  logic [2:0]         mode_bin;
  logic [4:0]         mode_channel;
  logic               mode_bank;
  logic               mode_batch_end;
  logic [31:0]        mode_value;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      mode_valid <= 1'b0;
    end else begin
      mode_valid <= in_valid && keep;
    end
  end

  always_ff @(posedge clk) begin
    mode_slot <= {in_position[2], in_position[3], in_position[4]};
    mode_odd <= in_position[0];
    mode_word_end <= in_position[4:2] == 3'd7;
    mode_bin <= in_bin;
    mode_channel <= in_channel;
    mode_bank <= in_bank;
    mode_batch_end <= in_batch_end;
    mode_value <= {round_im, round_re};
  end

  // GATHER

  logic [255:0] gather_even;
  logic [255:0] gather_odd;

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic        enable_even;
    logic        enable_odd;
    logic        gclk_even;
    logic        gclk_odd;
    logic [31:0] held_even;
    logic [31:0] held_odd;

    assign enable_even = mode_valid && !mode_odd && mode_slot == s;
    assign enable_odd = mode_valid && mode_odd && mode_slot == s;

    clock_gate u_gate_even (
      .clk         (clk),
      .enable      (enable_even),
      .test_enable (cg_test),
      .gclk        (gclk_even)
    );

    clock_gate u_gate_odd (
      .clk         (clk),
      .enable      (enable_odd),
      .test_enable (cg_test),
      .gclk        (gclk_odd)
    );

    always_ff @(posedge gclk_even) begin
      held_even <= mode_value;
    end

    always_ff @(posedge gclk_odd) begin
      held_odd <= mode_value;
    end

    assign gather_even[s * 32 +: 32] = held_even;
    assign gather_odd[s * 32 +: 32] = held_odd;
  end

  // WORD DONE

  logic       word_ready;
  logic       word_odd;
  logic [8:0] word_addr;
  logic       word_bank;
  logic       word_batch_end;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= mode_valid && mode_word_end;
    end
  end

  always_ff @(posedge clk) begin
    word_odd <= mode_odd;
    word_addr <= {mode_channel, mode_bin, mode_odd};
    word_bank <= mode_bank;
    word_batch_end <= mode_batch_end && mode_odd;
  end

  // MODE-BUFFER WRITE

  logic data_gclk;
  logic set_pending;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (word_ready),
    .test_enable (cg_test),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    mode_wdata <= word_odd ? gather_odd : gather_even;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      mode_we <= 1'b0;
      set_pending <= 1'b0;
      mode_set <= '0;
    end else begin
      mode_we <= word_ready;
      set_pending <= word_ready && word_batch_end;
      mode_set[0] <= set_pending && !mode_wbank;
      mode_set[1] <= set_pending && mode_wbank;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      mode_waddr <= word_addr;
      mode_wbank <= word_bank;
    end
  end

endmodule
