// Formal harness of the tile for the mixed buffer's premise at run start.
module fno_tile_formal (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  input  logic [63:0]  act_tdata,
  input  logic         act_tvalid,
  input  logic         act_tlast,
  input  logic [255:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  input  logic [63:0]  res_tdata,
  input  logic         res_tvalid,
  input  logic         res_tlast,
  input  logic         out_tready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,

  input  logic [3:0]   sync_late
);

  logic         act_tready;
  logic         wgt_tready;
  logic         res_tready;
  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         apb_pready;
  logic [31:0]  apb_prdata;
  logic         apb_pslverr;
  logic         busy;
  logic [15:0]  scan_out;

  fno_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .act_tdata   (act_tdata),
    .act_tvalid  (act_tvalid),
    .act_tlast   (act_tlast),
    .act_tready  (act_tready),
    .wgt_tdata   (wgt_tdata),
    .wgt_tvalid  (wgt_tvalid),
    .wgt_tlast   (wgt_tlast),
    .wgt_tready  (wgt_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tlast   (res_tlast),
    .res_tready  (res_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .busy        (busy),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // SYNCHRONIZER LATENCY
  // The first stages of the handshake synchronizers are cut from the design and follow these models,
  // so that each crossing takes two or three edges and the four crossings can differ.
  logic acknowledge_meta;
  logic busy_meta;
  logic ready_meta;
  logic request_meta;

  sync_stage_model u_acknowledge_stage (
    .clk  (apb_pclk),
    .d    (u_tile.u_apb_regs.u_sync_acknowledge.d),
    .late (sync_late[0]),
    .meta (acknowledge_meta)
  );

  sync_stage_model u_busy_stage (
    .clk  (apb_pclk),
    .d    (u_tile.u_apb_regs.u_sync_busy.d),
    .late (sync_late[1]),
    .meta (busy_meta)
  );

  sync_stage_model u_ready_stage (
    .clk  (apb_pclk),
    .d    (u_tile.u_apb_regs.u_sync_ready.d),
    .late (sync_late[2]),
    .meta (ready_meta)
  );

  sync_stage_model u_request_stage (
    .clk  (clk),
    .d    (u_tile.u_tile_ctrl.u_sync_request.d),
    .late (sync_late[3]),
    .meta (request_meta)
  );

  always_comb begin
    acknowledge_stage: assume (u_tile.u_apb_regs.u_sync_acknowledge.meta == acknowledge_meta);
    busy_stage:        assume (u_tile.u_apb_regs.u_sync_busy.meta == busy_meta);
    ready_stage:       assume (u_tile.u_apb_regs.u_sync_ready.meta == ready_meta);
    request_stage:     assume (u_tile.u_tile_ctrl.u_sync_request.meta == request_meta);
  end

  // PREMISE
  logic       core_rst_n;
  logic       run_start;
  logic [1:0] mixed_full;
  logic [1:0] mixw_set;

  assign core_rst_n = u_tile.core_rst_n;
  assign run_start  = u_tile.run_start;
  assign mixed_full = u_tile.mixed_full;
  assign mixw_set   = u_tile.mixw_set;

`ifndef HANDSHAKE_CHECK
`ifndef SETTINGS_CHECK
  always_comb begin
    if (core_rst_n && run_start) begin
`ifdef PLANTED
      // Deliberately false: a run start with both banks empty counts as a failure.
      mixed_idle_planted: assert (mixed_full != 2'b00 || mixw_set != 2'b00);
`else
      mixed_idle_at_start: assert (mixed_full == 2'b00 && mixw_set == 2'b00);
`endif
    end
  end
`endif
`endif

  // HANDSHAKE LEMMA
  // The core takes a start request only while it is idle.
  logic take;
  logic busy_core;

  assign take      = u_tile.u_tile_ctrl.take;
  assign busy_core = u_tile.u_tile_ctrl.busy;

  // The core state is defined from the first clk edge in reset on, and so is the lemma.
  logic core_clean = 1'b0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_clean <= 1'b1;
    end
  end

`ifdef HANDSHAKE_CHECK
  always_comb begin
    if (core_clean && core_rst_n && take) begin
      take_when_idle: assert (!busy_core);
    end
  end
`elsif HELPERS
  // Proved by the handshake and settings tasks with out_done left free, so assuming them here drops no
  // trace of the design.
  always_comb begin
    if (core_clean && core_rst_n && take) begin
      take_when_idle:  assume (!busy_core);
      batches_at_take: assume (u_tile.u_tile_ctrl.reg_batches != 8'd0);
    end
  end
`endif

`ifdef SETTINGS_CHECK
`include "fno_tile_settings.svh"
`elsif HELPERS
`include "fno_tile_invariants.svh"
`endif

endmodule
