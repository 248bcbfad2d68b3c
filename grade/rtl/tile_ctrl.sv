// Run control of the tile in the core clock domain.
module tile_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // start handshake, request unsynchronized
  input  logic       start_request,
  output logic       start_acknowledge,
  output logic       core_ready,

  // settings from the APB side, held while a start is requested
  input  logic [7:0] reg_batches,
  input  logic [4:0] reg_fwd_row_shift,
  input  logic [4:0] reg_fwd_col_shift,
  input  logic [4:0] reg_inv_col_shift,
  input  logic [4:0] reg_inv_row_shift,
  input  logic [4:0] reg_mix_shift,
  input  logic [4:0] reg_out_shift,

  // run control of the datapath
  output logic       run_start,
  output logic [7:0] run_batches,
  output logic [4:0] cfg_fwd_row_shift,
  output logic [4:0] cfg_fwd_col_shift,
  output logic [4:0] cfg_inv_col_shift,
  output logic [4:0] cfg_inv_row_shift,
  output logic [4:0] cfg_mix_shift,
  output logic [4:0] cfg_out_shift,
  output logic       busy,
  input  logic       out_done,

  // stream errors
  input  logic       err_act_tlast,
  input  logic       err_wgt_tlast,
  input  logic       err_res_tlast,
  output logic       act_tlast_error,
  output logic       wgt_tlast_error,
  output logic       res_tlast_error
);

  logic request_sync;
  logic armed;
  logic take;
  logic refuse;
  logic finish_held;
  logic finish;

  // REQUEST SYNCHRONIZER
  // It stays out of the core reset, so that a request already high when the reset ends is seen as high.
  sync_2ff u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start_request),
    .q     (request_sync)
  );

  // HANDSHAKE
  // A request is taken only after it has been seen low since the reset. One that is already high is
  // acknowledged without a run, and the APB side reports it as dropped.
  assign take   = request_sync && armed && !start_acknowledge;
  assign refuse = request_sync && !armed && !start_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready        <= 1'b0;
      armed             <= 1'b0;
      start_acknowledge <= 1'b0;
    end else begin
      core_ready <= 1'b1;
      if (!request_sync) begin
        armed <= 1'b1;
      end
      if (take || refuse) begin
        start_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        start_acknowledge <= 1'b0;
      end
    end
  end

  // RUN
  // Busy stays high until the acknowledge has fallen, so the APB side sees every run, however short.
  assign finish = (out_done || finish_held) && !start_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_start   <= 1'b0;
      busy        <= 1'b0;
      finish_held <= 1'b0;
    end else begin
      run_start   <= take;
      finish_held <= busy && (out_done || finish_held) && start_acknowledge;
      if (take) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // SETTINGS COPY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_batches       <= 8'd0;
      cfg_fwd_row_shift <= 5'd0;
      cfg_fwd_col_shift <= 5'd0;
      cfg_inv_col_shift <= 5'd0;
      cfg_inv_row_shift <= 5'd0;
      cfg_mix_shift     <= 5'd0;
      cfg_out_shift     <= 5'd0;
    end else if (take) begin
      run_batches       <= reg_batches;
      cfg_fwd_row_shift <= reg_fwd_row_shift;
      cfg_fwd_col_shift <= reg_fwd_col_shift;
      cfg_inv_col_shift <= reg_inv_col_shift;
      cfg_inv_row_shift <= reg_inv_row_shift;
      cfg_mix_shift     <= reg_mix_shift;
      cfg_out_shift     <= reg_out_shift;
    end
  end

  // STREAM ERRORS
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      act_tlast_error <= 1'b0;
      wgt_tlast_error <= 1'b0;
      res_tlast_error <= 1'b0;
    end else begin
      if (err_act_tlast) begin
        act_tlast_error <= 1'b1;
      end
      if (err_wgt_tlast) begin
        wgt_tlast_error <= 1'b1;
      end
      if (err_res_tlast) begin
        res_tlast_error <= 1'b1;
      end
    end
  end

endmodule
