// The output stage and a mutant copy side by side, every input shared, for a proof of equal outputs.
module egress_miter (
  input  logic        initial_step,    // the proof's first step
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        run_start,
  input  logic [7:0]  run_batches,
  input  logic [4:0]  cfg_out_shift,
  input  logic        pair_reserve,
  input  logic        row_valid,
  input  logic        row_last,
  input  logic [4:0]  row_pixel,
  input  logic [17:0] row_even,
  input  logic [17:0] row_odd,
  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic        out_tready
);

  logic [69:0] ports_original;
  logic [69:0] ports_mutant;

  out_egress original (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .cfg_out_shift (cfg_out_shift),
    .pair_room     (ports_original[0]),
    .pair_reserve  (pair_reserve),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_pixel     (row_pixel),
    .row_even      (row_even),
    .row_odd       (row_odd),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (ports_original[1]),
    .err_res_tlast (ports_original[2]),
    .out_tdata     (ports_original[69:6]),
    .out_tvalid    (ports_original[3]),
    .out_tlast     (ports_original[4]),
    .out_tready    (out_tready),
    .out_done      (ports_original[5])
  );

  mutant_out_egress mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .cfg_out_shift (cfg_out_shift),
    .pair_room     (ports_mutant[0]),
    .pair_reserve  (pair_reserve),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_pixel     (row_pixel),
    .row_even      (row_even),
    .row_odd       (row_odd),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (ports_mutant[1]),
    .err_res_tlast (ports_mutant[2]),
    .out_tdata     (ports_mutant[69:6]),
    .out_tvalid    (ports_mutant[3]),
    .out_tlast     (ports_mutant[4]),
    .out_tready    (out_tready),
    .out_done      (ports_mutant[5])
  );

  // OUTPUTS
  always_comb begin
    same_outputs: assert (ports_original == ports_mutant);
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

  // MUTANT 102
  // The reset value of beats_left has bit 9 set. Until the next run start the residual port stays
  // closed, so no beat issues and beats_left is read only as beats_left == 1, which is false for both.
`ifdef MUTANT_102
  logic residual_idle;

  assign residual_idle = original.u_residual.beats_left == 20'd0 && !original.u_residual.ready_q
    && !original.u_residual.beat_valid && original.u_residual.occupied == 4'd0;

  always_comb begin
    if (initial_step) assume (original.beats_left == mutant.beats_left);
    beats_left_after_reset: assert (original.beats_left == mutant.beats_left
      || (original.beats_left == 20'd0 && mutant.beats_left == 20'h00200 && residual_idle));
  end
`endif

endmodule
