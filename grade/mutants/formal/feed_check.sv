// The activation port and the forward engine, wired as fno_tile wires them, for the first sample that
// the forward FFT core takes after a core reset.
module feed_check (
  input  logic         initial_step,    // the proof's first step
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         run_start,
  input  logic [7:0]   run_batches,
  input  logic [4:0]   cfg_fwd_row_shift,
  input  logic [4:0]   cfg_fwd_col_shift,
  input  logic [63:0]  act_tdata,
  input  logic         act_tvalid,
  input  logic         act_tlast,
  input  logic [1:0]   mode_full
);

  logic         act_tready;
  logic         err_act_tlast;
  logic         pair_ready;
  logic         pair_take;
  logic         pixel_valid;
  logic         pixel_first;
  logic [7:0]   pixel_a;
  logic [7:0]   pixel_b;
  logic         mode_we;
  logic         mode_wbank;
  logic [8:0]   mode_waddr;
  logic [255:0] mode_wdata;
  logic [1:0]   mode_set;

  act_ingress u_act_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .act_tdata     (act_tdata),
    .act_tvalid    (act_tvalid),
    .act_tlast     (act_tlast),
    .act_tready    (act_tready),
    .err_act_tlast (err_act_tlast),
    .pair_ready    (pair_ready),
    .pair_take     (pair_take),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_a       (pixel_a),
    .pixel_b       (pixel_b)
  );

  fwd_engine u_fwd_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_fwd_row_shift (cfg_fwd_row_shift),
    .cfg_fwd_col_shift (cfg_fwd_col_shift),
    .pair_ready        (pair_ready),
    .pair_take         (pair_take),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_a           (pixel_a),
    .pixel_b           (pixel_b),
    .mode_we           (mode_we),
    .mode_wbank        (mode_wbank),
    .mode_waddr        (mode_waddr),
    .mode_wdata        (mode_wdata),
    .mode_set          (mode_set),
    .mode_full         (mode_full)
  );

  // FIRST SAMPLE AFTER A RESET
  // fed is the assumption's own flag in the FFT core's proof. It starts high, because nothing is known
  // of the time before the first reset.
  logic core_in_valid;
  logic core_in_first;
  logic fed = 1'b1;

  assign core_in_valid = u_fwd_engine.core_in_valid;
  assign core_in_first = u_fwd_engine.core_in_first;

  always_ff @(posedge clk) begin
    fed <= rst_n && (fed || core_in_valid);
  end

  always_comb begin
    if (rst_n && core_in_valid && !fed) begin
`ifdef PLANTED
      // Deliberately false: the first sample after a reset is not a first one.
      first_after_reset_planted: assert (!core_in_first);
`else
      first_after_reset: assert (core_in_first);
`endif
    end
  end

  logic unused;
  assign unused = ^{initial_step, act_tready, err_act_tlast, mode_we, mode_wbank, mode_waddr, mode_wdata, mode_set};

endmodule
