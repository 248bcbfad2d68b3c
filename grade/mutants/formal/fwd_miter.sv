// The forward engine and a mutant copy side by side, every input shared, for a proof of equal outputs.
module fwd_miter (
  input  logic        initial_step,    // the proof's first step
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        run_start,
  input  logic [7:0]  run_batches,
  input  logic [4:0]  cfg_fwd_row_shift,
  input  logic [4:0]  cfg_fwd_col_shift,
  input  logic        pair_ready,
  input  logic        pixel_valid,
  input  logic        pixel_first,
  input  logic [7:0]  pixel_a,
  input  logic [7:0]  pixel_b,
  input  logic [1:0]  mode_full
);

  logic [269:0] ports_original;
  logic [269:0] ports_mutant;

  fwd_engine original (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_fwd_row_shift (cfg_fwd_row_shift),
    .cfg_fwd_col_shift (cfg_fwd_col_shift),
    .pair_ready        (pair_ready),
    .pair_take         (ports_original[0]),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_a           (pixel_a),
    .pixel_b           (pixel_b),
    .mode_we           (ports_original[1]),
    .mode_wbank        (ports_original[2]),
    .mode_waddr        (ports_original[11:3]),
    .mode_wdata        (ports_original[267:12]),
    .mode_set          (ports_original[269:268]),
    .mode_full         (mode_full)
  );

  mutant_fwd_engine mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_fwd_row_shift (cfg_fwd_row_shift),
    .cfg_fwd_col_shift (cfg_fwd_col_shift),
    .pair_ready        (pair_ready),
    .pair_take         (ports_mutant[0]),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_a           (pixel_a),
    .pixel_b           (pixel_b),
    .mode_we           (ports_mutant[1]),
    .mode_wbank        (ports_mutant[2]),
    .mode_waddr        (ports_mutant[11:3]),
    .mode_wdata        (ports_mutant[267:12]),
    .mode_set          (ports_mutant[269:268]),
    .mode_full         (mode_full)
  );

  // OUTPUTS
  always_comb begin
    same_outputs: assert (ports_original == ports_mutant);
  end

  // RESET FIRST
  // The copies start from one state, whatever it is, and the first clock edge resets them. Without
  // that reset the two can differ, because a column may issue from the start state.
  logic clean = 1'b0;

  always_ff @(posedge clk) begin
    clean <= 1'b1;
  end

  always_comb begin
    if (!clean) begin
      reset_first: assume (!rst_n);
    end
  end

  // ROW-BIN MACROS
  // The macros are empty boxes. Their inputs are registers of the engine that stay equal in both
  // copies whenever the macro is enabled, so each mutant macro gives the same read data as the
  // original one.
  always_comb begin
    same_read_data: assume (mutant.bin_rdata[0] == original.bin_rdata[0] && mutant.bin_rdata[1] == original.bin_rdata[1]);
  end

  // FFT CORES
  // The cores are cut at their outputs. Their inputs are registers of the engine that stay equal in
  // both copies, and a core is the same logic in both, so the mutant core gives the original's outputs.
  always_comb begin
    same_core_outputs: assume (mutant.core_out_valid == original.core_out_valid
                               && mutant.core_out_first == original.core_out_first
                               && mutant.core_out_re == original.core_out_re
                               && mutant.core_out_im == original.core_out_im);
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

  // MUTANT 100
  // The mutant's column_bin loads next_bin at every cycle but those of a column issue, where it holds.
  // Issues are a slot of 32 cycles apart and never follow a start or reset directly, so it holds the
  // same value the original loads. Rows' tags take the bin too, but only a column's tag reaches a
  // mode-buffer address.
`ifdef MUTANT_100
`define SCHEDULE u_scheduler
`define GATHER u_column_gather
  logic [1:0] tags_alike;

  for (genvar i = 0; i < 2; i++) begin : gen_tag
    assign tags_alike[i] = {original.tag_entry[i].column, original.tag_entry[i].row_bank, original.tag_entry[i].row_pair,
                            original.tag_entry[i].row_plane_end, original.tag_entry[i].column_channel,
                            original.tag_entry[i].column_mode_bank, original.tag_entry[i].column_batch_end}
                        == {mutant.tag_entry[i].column, mutant.tag_entry[i].row_bank, mutant.tag_entry[i].row_pair,
                            mutant.tag_entry[i].row_plane_end, mutant.tag_entry[i].column_channel,
                            mutant.tag_entry[i].column_mode_bank, mutant.tag_entry[i].column_batch_end}
                        && (!original.tag_entry[i].column
                            || original.tag_entry[i].column_bin == mutant.tag_entry[i].column_bin);
  end

  always_comb begin
    if (initial_step) begin
      assume (original.`SCHEDULE.column_bin == mutant.`SCHEDULE.column_bin);
      assume (original.tag_entry[0] == mutant.tag_entry[0] && original.tag_entry[1] == mutant.tag_entry[1]);
      assume (original.out_tag == mutant.out_tag);
      assume (original.`GATHER.mode_bin == mutant.`GATHER.mode_bin);
      assume (original.`GATHER.word_addr == mutant.`GATHER.word_addr);
    end
    if (!clean) begin
      one_before_reset: assert (original.`SCHEDULE.column_bin == mutant.`SCHEDULE.column_bin
                                && original.tag_entry[0] == mutant.tag_entry[0]
                                && original.tag_entry[1] == mutant.tag_entry[1]
                                && original.out_tag == mutant.out_tag
                                && original.`GATHER.mode_bin == mutant.`GATHER.mode_bin
                                && original.`GATHER.word_addr == mutant.`GATHER.word_addr);
    end
    bin_at_issue:  assert (!clean || !original.`SCHEDULE.issue_column
                           || mutant.`SCHEDULE.column_bin == original.`SCHEDULE.next_bin);
    bin_at_go:     assert (!clean || !original.column_go || original.column_bin == mutant.column_bin);
    tag_entries:   assert (&tags_alike);
    tag_out:       assert (original.out_tag.column == mutant.out_tag.column
                           && original.out_tag.row_bank == mutant.out_tag.row_bank
                           && original.out_tag.row_pair == mutant.out_tag.row_pair
                           && original.out_tag.row_plane_end == mutant.out_tag.row_plane_end
                           && original.out_tag.column_channel == mutant.out_tag.column_channel
                           && original.out_tag.column_mode_bank == mutant.out_tag.column_mode_bank
                           && original.out_tag.column_batch_end == mutant.out_tag.column_batch_end
                           && (!original.out_tag.column || original.out_tag.column_bin == mutant.out_tag.column_bin));
    gather_bin:    assert (!original.`GATHER.mode_valid || original.`GATHER.mode_bin == mutant.`GATHER.mode_bin);
    gather_word:   assert (!original.`GATHER.word_ready || original.`GATHER.word_addr == mutant.`GATHER.word_addr);
  end
`undef SCHEDULE
`undef GATHER
`endif

  // MUTANT 3
  // The mutant does not clear the column read at a run start. It equals the design only under the
  // premise that no column read is active or starting at a run start, which no proof here covers.
  // Without a read the row counter of the two copies may differ, and reaches only the address of an
  // idle macro.
`ifdef MUTANT_3
  always_comb begin
    if (rst_n && run_start) begin
      idle_read_at_start: assume (!original.read_request);
    end
  end

  always_comb begin
    if (initial_step) begin
      assume (original.read_row == mutant.read_row);
      assume (original.bin_addr[0] == mutant.bin_addr[0] && original.bin_addr[1] == mutant.bin_addr[1]);
    end
    if (!clean) begin
      one_before_reset: assert (original.read_row == mutant.read_row && original.bin_addr[0] == mutant.bin_addr[0]
                                && original.bin_addr[1] == mutant.bin_addr[1]);
    end
    row_in_read:   assert (!original.read_active || original.read_row == mutant.read_row);
    enabled_bank0: assert (!original.bin_ce[0] || original.bin_addr[0] == mutant.bin_addr[0]);
    enabled_bank1: assert (!original.bin_ce[1] || original.bin_addr[1] == mutant.bin_addr[1]);
  end
`endif

endmodule
