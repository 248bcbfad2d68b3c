// Fourier neural operator spectral-layer tile.
`ifndef FNO_LANES
`define FNO_LANES 8
`endif

module fno_tile #(
  parameter int LANES = `FNO_LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic [63:0]  act_tdata,
  input  logic         act_tvalid,
  input  logic         act_tlast,
  output logic         act_tready,

  input  logic [255:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,

  input  logic [63:0]  res_tdata,
  input  logic         res_tvalid,
  input  logic         res_tlast,
  output logic         res_tready,

  output logic [63:0]  out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,

  output logic         busy,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS AND TEST
  logic core_rst_n;
  logic apb_rst_n;
  logic cg_test;
  logic apb_clock;        // apb_pclk, or clk in test mode

  // The APB side runs on clk in test mode, so scan shift needs no second clock.
  apb_clock_select u_apb_clock_select (
    .clk       (clk),
    .apb_pclk  (apb_pclk),
    .test_mode (test_mode),
    .apb_clock (apb_clock)
  );

  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_clock),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // clock gates stay open in scan shift and test mode
  assign cg_test = scan_en | test_mode;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // RUN CONTROL
  logic         start_request;
  logic         start_acknowledge;
  logic         core_ready;
  logic [7:0]   held_batches;
  logic [4:0]   held_fwd_row_shift;
  logic [4:0]   held_fwd_col_shift;
  logic [4:0]   held_inv_col_shift;
  logic [4:0]   held_inv_row_shift;
  logic [4:0]   held_mix_shift;
  logic [4:0]   held_out_shift;
  logic         act_tlast_error;
  logic         wgt_tlast_error;
  logic         res_tlast_error;

  logic         run_start;
  logic [7:0]   run_batches;
  logic [4:0]   cfg_fwd_row_shift;
  logic [4:0]   cfg_fwd_col_shift;
  logic [4:0]   cfg_inv_col_shift;
  logic [4:0]   cfg_inv_row_shift;
  logic [4:0]   cfg_mix_shift;
  logic [4:0]   cfg_out_shift;
  logic         out_done;
  logic         err_act_tlast;
  logic         err_wgt_tlast;
  logic         err_res_tlast;

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_pclk             (apb_clock),
    .apb_rst_n            (apb_rst_n),
    .apb_paddr            (apb_paddr),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_pwdata           (apb_pwdata),
    .apb_pstrb            (apb_pstrb),
    .apb_pready           (apb_pready),
    .apb_prdata           (apb_prdata),
    .apb_pslverr          (apb_pslverr),
    .start_request        (start_request),
    .start_acknowledge    (start_acknowledge),
    .core_busy            (busy),
    .core_ready           (core_ready),
    .core_act_tlast_error (act_tlast_error),
    .core_wgt_tlast_error (wgt_tlast_error),
    .core_res_tlast_error (res_tlast_error),
    .held_batches         (held_batches),
    .held_fwd_row_shift   (held_fwd_row_shift),
    .held_fwd_col_shift   (held_fwd_col_shift),
    .held_inv_col_shift   (held_inv_col_shift),
    .held_inv_row_shift   (held_inv_row_shift),
    .held_mix_shift       (held_mix_shift),
    .held_out_shift       (held_out_shift)
  );

  tile_ctrl u_tile_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .core_ready        (core_ready),
    .reg_batches       (held_batches),
    .reg_fwd_row_shift (held_fwd_row_shift),
    .reg_fwd_col_shift (held_fwd_col_shift),
    .reg_inv_col_shift (held_inv_col_shift),
    .reg_inv_row_shift (held_inv_row_shift),
    .reg_mix_shift     (held_mix_shift),
    .reg_out_shift     (held_out_shift),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_fwd_row_shift (cfg_fwd_row_shift),
    .cfg_fwd_col_shift (cfg_fwd_col_shift),
    .cfg_inv_col_shift (cfg_inv_col_shift),
    .cfg_inv_row_shift (cfg_inv_row_shift),
    .cfg_mix_shift     (cfg_mix_shift),
    .cfg_out_shift     (cfg_out_shift),
    .busy              (busy),
    .out_done          (out_done),
    .err_act_tlast     (err_act_tlast),
    .err_wgt_tlast     (err_wgt_tlast),
    .err_res_tlast     (err_res_tlast),
    .act_tlast_error   (act_tlast_error),
    .wgt_tlast_error   (wgt_tlast_error),
    .res_tlast_error   (res_tlast_error)
  );

  // FORWARD PATH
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
  logic [1:0]   mode_full;

  act_ingress u_act_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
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
    .rst_n             (core_rst_n),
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

  // MIXING
  localparam int WEIGHT_INDEX_BITS = 7 + $clog2(8 / LANES);

  logic [1:0]                   mode_clear;
  logic                         gather_enable;
  logic                         gather_bank;
  logic [8:0]                   gather_addr;
  logic [2:0]                   gather_select;
  logic [31:0]                  broadcast_mode;

  logic [1:0]                   weight_full;
  logic [1:0]                   weight_clear;
  logic                         weight_read;
  logic                         weight_read_bank;
  logic [WEIGHT_INDEX_BITS-1:0] weight_read_index;
  logic [LANES*16-1:0]          lane_weights;

  logic                         load_weight;
  logic                         load_product;
  logic                         load_sum;
  logic                         acc_valid;
  logic                         acc_first;
  logic                         load_round;
  logic                         load_result;
  logic [4:0]                   shift_amount;
  logic [31:0]                  half_mask;
  logic [31:0]                  below_mask;
  logic [31:0]                  odd_mask;
  logic [LANES*32-1:0]          lane_results;

  logic                         mixw_we;
  logic                         mixw_bank;
  logic [8:0]                   mixw_addr;
  logic [255:0]                 mixw_data;
  logic [1:0]                   mixw_set;
  logic [1:0]                   mixed_full;
  logic                         inv_rd_en;
  logic                         inv_rd_bank;
  logic [8:0]                   inv_rd_addr;
  logic [255:0]                 mixed_rdata;
  logic [1:0]                   inv_clear;

  mode_buffer u_mode_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cg_test        (cg_test),
    .run_start      (run_start),
    .mode_we        (mode_we),
    .mode_wbank     (mode_wbank),
    .mode_waddr     (mode_waddr),
    .mode_wdata     (mode_wdata),
    .mode_set       (mode_set),
    .mode_clear     (mode_clear),
    .mode_full      (mode_full),
    .gather_enable  (gather_enable),
    .gather_bank    (gather_bank),
    .gather_addr    (gather_addr),
    .gather_select  (gather_select),
    .broadcast_mode (broadcast_mode)
  );

  weight_stage #(
    .LANES (LANES)
  ) u_weight_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .wgt_tdata         (wgt_tdata),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tlast         (wgt_tlast),
    .wgt_tready        (wgt_tready),
    .err_wgt_tlast     (err_wgt_tlast),
    .weight_read       (weight_read),
    .weight_read_bank  (weight_read_bank),
    .weight_read_index (weight_read_index),
    .weight_clear      (weight_clear),
    .weight_full       (weight_full),
    .lane_weights      (lane_weights)
  );

  mix_ctrl #(
    .LANES (LANES)
  ) u_mix_ctrl (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_mix_shift     (cfg_mix_shift),
    .mode_full         (mode_full),
    .mode_clear        (mode_clear),
    .gather_enable     (gather_enable),
    .gather_bank       (gather_bank),
    .gather_addr       (gather_addr),
    .gather_select     (gather_select),
    .weight_full       (weight_full),
    .weight_clear      (weight_clear),
    .weight_read       (weight_read),
    .weight_read_bank  (weight_read_bank),
    .weight_read_index (weight_read_index),
    .load_weight       (load_weight),
    .load_product      (load_product),
    .load_sum          (load_sum),
    .acc_valid         (acc_valid),
    .acc_first         (acc_first),
    .load_round        (load_round),
    .load_result       (load_result),
    .shift_amount      (shift_amount),
    .half_mask         (half_mask),
    .below_mask        (below_mask),
    .odd_mask          (odd_mask),
    .lane_results      (lane_results),
    .mixed_full        (mixed_full),
    .mixw_we           (mixw_we),
    .mixw_bank         (mixw_bank),
    .mixw_addr         (mixw_addr),
    .mixw_data         (mixw_data),
    .mixw_set          (mixw_set)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    mix_lane u_mix_lane (
      .clk            (clk),
      .cg_test        (cg_test),
      .shift_amount   (shift_amount),
      .half_mask      (half_mask),
      .below_mask     (below_mask),
      .odd_mask       (odd_mask),
      .weight_word    (lane_weights[lane*16 +: 16]),
      .broadcast_mode (broadcast_mode),
      .load_weight    (load_weight),
      .load_product   (load_product),
      .load_sum       (load_sum),
      .acc_valid      (acc_valid),
      .acc_first      (acc_first),
      .load_round     (load_round),
      .load_result    (load_result),
      .result         (lane_results[lane*32 +: 32])
    );
  end

  mixed_buffer u_mixed_buffer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .run_start   (run_start),
    .mixw_we     (mixw_we),
    .mixw_bank   (mixw_bank),
    .mixw_addr   (mixw_addr),
    .mixw_data   (mixw_data),
    .mixw_set    (mixw_set),
    .inv_rd_en   (inv_rd_en),
    .inv_rd_bank (inv_rd_bank),
    .inv_rd_addr (inv_rd_addr),
    .inv_clear   (inv_clear),
    .mixed_rdata (mixed_rdata),
    .mixed_full  (mixed_full)
  );

  // INVERSE PATH
  logic                pair_room;
  logic                pair_reserve;
  logic                row_valid;
  logic                row_last;
  logic [4:0]          row_pixel;
  logic signed [17:0]  row_even;
  logic signed [17:0]  row_odd;

  inv_engine #(
    .LANES (LANES)
  ) u_inv_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_inv_col_shift (cfg_inv_col_shift),
    .cfg_inv_row_shift (cfg_inv_row_shift),
    .inv_rd_en         (inv_rd_en),
    .inv_rd_bank       (inv_rd_bank),
    .inv_rd_addr       (inv_rd_addr),
    .mixed_rdata       (mixed_rdata),
    .inv_clear         (inv_clear),
    .mixed_full        (mixed_full),
    .pair_room         (pair_room),
    .pair_reserve      (pair_reserve),
    .row_valid         (row_valid),
    .row_last          (row_last),
    .row_pixel         (row_pixel),
    .row_even          (row_even),
    .row_odd           (row_odd)
  );

  out_egress u_out_egress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .cfg_out_shift (cfg_out_shift),
    .pair_room     (pair_room),
    .pair_reserve  (pair_reserve),
    .row_valid     (row_valid),
    .row_last      (row_last),
    .row_pixel     (row_pixel),
    .row_even      (row_even),
    .row_odd       (row_odd),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .err_res_tlast (err_res_tlast),
    .out_tdata     (out_tdata),
    .out_tvalid    (out_tvalid),
    .out_tlast     (out_tlast),
    .out_tready    (out_tready),
    .out_done      (out_done)
  );

endmodule
