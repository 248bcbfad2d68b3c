// The forward FFT core and a mutant copy side by side, every input shared, for a proof of equal outputs.
module fft_miter (
  input  logic               initial_step,    // the proof's first step
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [4:0]         in_shift,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im
);

  localparam int CHAIN = 22;    // input register, 16 delay places, butterfly and four multiply places

  logic [37:0] ports_original;
  logic [37:0] ports_mutant;

  fft_core #(
    .INVERSE (1'b0)
  ) original (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_shift  (in_shift),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (ports_original[37]),
    .out_first (ports_original[36]),
    .out_re    (ports_original[35:18]),
    .out_im    (ports_original[17:0])
  );

  mutant_fft_core #(
    .INVERSE (1'b0)
  ) mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_shift  (in_shift),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (ports_mutant[37]),
    .out_first (ports_mutant[36]),
    .out_re    (ports_mutant[35:18]),
    .out_im    (ports_mutant[17:0])
  );

  // OUTPUTS
  always_comb begin
    same_outputs: assert (ports_original == ports_mutant);
  end

  // ENVIRONMENT
  // The first sample that the core takes after a reset carries the first bit. The forward engine's
  // own proof shows that it feeds the core so. Before the first reset nothing is known of the past,
  // so fed starts high.
  logic fed = 1'b1;
  logic clean = 1'b0;

  always_ff @(posedge clk) begin
    fed <= rst_n && (fed || in_valid);
    if (!rst_n) begin
      clean <= 1'b1;
    end
  end

  always_comb begin
    if (rst_n && in_valid && !fed) begin
      first_after_reset: assume (in_first);
    end
  end

  // EQUAL REGISTERS
  // Both copies start from one state, whatever it is, and every register that the mutant does not
  // change stays equal.
`define SAME(label, name) \
  always_comb begin \
    if (initial_step) assume (original.name == mutant.name); \
    label: assert (original.name == mutant.name); \
  end
`include "registers.svh"
`SAME(same_stage_first_0, stage_first[0])
`SAME(same_stage_first_2, stage_first[2])
`SAME(same_stage_first_3, stage_first[3])
`SAME(same_stage_first_4, stage_first[4])
`SAME(same_stage_first_5, stage_first[5])
`SAME(same_stage_shift_0, stage_shift[0])
`SAME(same_stage_shift_1, stage_shift[1])
`SAME(same_stage_shift_3, stage_shift[3])
`SAME(same_stage_shift_4, stage_shift[4])
`SAME(same_stage_shift_5, stage_shift[5])

  // FIRST BITS OF STAGE 0
  // The valid bits are shared. Past the input register, which takes in_first as it comes, the mutant
  // may carry a first bit with no sample and the original never does after a reset.
`define STAGE0 gen_stage[0].u_stage
`define MULT0 gen_stage[0].u_stage.gen_multiply.u_twiddle_mult
  logic [CHAIN-1:0] chain_valid;
  logic [CHAIN-1:0] first_original;
  logic [CHAIN-1:0] first_mutant;

  assign chain_valid[0]    = original.stage_valid[0];
  assign first_original[0] = original.stage_first[0];
  assign first_mutant[0]   = mutant.stage_first[0];

  for (genvar i = 0; i < 16; i++) begin : gen_delay
    assign chain_valid[1 + i]    = original.`STAGE0.delay_valid[i];
    assign first_original[1 + i] = original.`STAGE0.delay_first[i];
    assign first_mutant[1 + i]   = mutant.`STAGE0.delay_first[i];
  end

  assign chain_valid[17]    = original.`STAGE0.butterfly_valid;
  assign first_original[17] = original.`STAGE0.butterfly_first;
  assign first_mutant[17]   = mutant.`STAGE0.butterfly_first;
  assign chain_valid[18]    = original.`MULT0.product_valid;
  assign first_original[18] = original.`MULT0.product_first;
  assign first_mutant[18]   = mutant.`MULT0.product_first;
  assign chain_valid[19]    = original.`MULT0.partial_valid;
  assign first_original[19] = original.`MULT0.partial_first;
  assign first_mutant[19]   = mutant.`MULT0.partial_first;
  assign chain_valid[20]    = original.`MULT0.rounded_valid;
  assign first_original[20] = original.`MULT0.rounded_first;
  assign first_mutant[20]   = mutant.`MULT0.rounded_first;
  assign chain_valid[21]    = original.`MULT0.out_valid;
  assign first_original[21] = original.`MULT0.out_first;
  assign first_mutant[21]   = mutant.`MULT0.out_first;

  // The oldest sample in stage 0 carries the first bit, or stage 0 is empty and no sample came since
  // the reset: the next sample to reach stage 1 is then a first one.
  logic oldest_first;
  logic stray_ahead;
  logic [CHAIN-1:0] stray;

  always_comb begin
    oldest_first = chain_valid == '0 && !fed;
    for (int p = 0; p < CHAIN; p++) begin
      if (chain_valid[p]) begin
        oldest_first = first_original[p];
      end
    end
  end

  assign stray = {first_mutant[CHAIN-1:1] & ~chain_valid[CHAIN-1:1], 1'b0};

  // A stray first bit has no sample ahead of it.
  always_comb begin
    stray_ahead = 1'b0;
    for (int p = 0; p < CHAIN; p++) begin
      for (int q = p + 1; q < CHAIN; q++) begin
        if (stray[p] && chain_valid[q]) begin
          stray_ahead = 1'b1;
        end
      end
    end
  end

  // STAGE 1 BEFORE ITS FIRST SAMPLE
`define STAGE1 gen_stage[1].u_stage
`define MULT1 gen_stage[1].u_stage.gen_multiply.u_twiddle_mult
  logic stage1_empty;

  always_comb begin
    stage1_empty = original.`STAGE1.in_position == '0 && !original.`STAGE1.butterfly_valid
      && !original.`STAGE1.butterfly_first && !original.`MULT1.product_valid && !original.`MULT1.product_first
      && !original.`MULT1.partial_valid && !original.`MULT1.partial_first && !original.`MULT1.rounded_valid
      && !original.`MULT1.rounded_first && !original.`MULT1.out_valid && !original.`MULT1.out_first;
    for (int i = 0; i < 8; i++) begin
      if (original.`STAGE1.delay_valid[i] || original.`STAGE1.delay_first[i]) begin
        stage1_empty = 1'b0;
      end
    end
  end

  // Before the first reset both copies are one. After it the mutant's extra first bits run ahead of
  // every sample, and stage 1 takes another mask only while it is empty and its next sample is a
  // first one, which loads the mask again in both.
  always_comb begin
    if (initial_step) begin
      assume (first_original == first_mutant);
      assume (original.`STAGE1.shift_held == mutant.`STAGE1.shift_held);
    end
    first_where_sample: assert (((first_original ^ first_mutant) & chain_valid) == '0);
    if (!clean) begin
      one_before_reset: assert (first_original == first_mutant
                                && original.`STAGE1.shift_held == mutant.`STAGE1.shift_held);
    end else begin
      first_with_sample: assert ((first_original[CHAIN-1:1] & ~chain_valid[CHAIN-1:1]) == '0);
      stray_in_front:    assert (stray == '0 || (!stray_ahead && stage1_empty && oldest_first));
      stage1_mask:       assert (original.`STAGE1.shift_held == mutant.`STAGE1.shift_held
                                 || (stage1_empty && oldest_first));
    end
  end

`undef STAGE0
`undef MULT0
`undef STAGE1
`undef MULT1

endmodule
