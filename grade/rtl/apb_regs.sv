// APB registers of the tile and the APB side of the start handshake.
module apb_regs #(
  parameter int LANES = 8
) (
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic        apb_pready,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,

  // start handshake, core signals unsynchronized
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        core_busy,
  input  logic        core_ready,
  input  logic        core_act_tlast_error,
  input  logic        core_wgt_tlast_error,
  input  logic        core_res_tlast_error,

  // settings of the accepted start, held for the core
  output logic [7:0]  held_batches,
  output logic [4:0]  held_fwd_row_shift,
  output logic [4:0]  held_fwd_col_shift,
  output logic [4:0]  held_inv_col_shift,
  output logic [4:0]  held_inv_row_shift,
  output logic [4:0]  held_mix_shift,
  output logic [4:0]  held_out_shift
);

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_BATCHES   = 12'h008;
  localparam logic [11:0] ADDR_FWD_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_INV_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_OUT_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_INFO      = 12'h018;

  logic [7:0]  reg_batches;
  logic [4:0]  reg_fwd_row_shift;
  logic [4:0]  reg_fwd_col_shift;
  logic [4:0]  reg_inv_col_shift;
  logic [4:0]  reg_inv_row_shift;
  logic [4:0]  reg_mix_shift;
  logic [4:0]  reg_out_shift;

  logic        acknowledge_sync;
  logic        busy_sync;
  logic        ready_sync;
  logic        act_error_sync;
  logic        wgt_error_sync;
  logic        res_error_sync;

  logic        ready_flop;
  logic        load;
  logic        write;
  logic        listed;
  logic [12:0] read_data;
  logic [12:0] read_flop;

  logic        pending;
  logic        launch;
  logic        raise;
  logic        dropped;
  logic        status_busy;
  logic        start_write;
  logic        start_accept;
  logic        start_refuse;
  logic        run_seen;
  logic        run_lost;
  logic        dropped_clear;
  logic        unused_write_bits;

  // CORE STATUS SYNCHRONIZERS
  // These stay out of the APB reset, so that BUSY and READY read right in the first transfer after it.
  sync_2ff u_sync_acknowledge (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (start_acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff u_sync_busy (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_busy),
    .q     (busy_sync)
  );

  sync_2ff u_sync_ready (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  sync_2ff u_sync_act_error (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_act_tlast_error),
    .q     (act_error_sync)
  );

  sync_2ff u_sync_wgt_error (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_wgt_tlast_error),
    .q     (wgt_error_sync)
  );

  sync_2ff u_sync_res_error (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (core_res_tlast_error),
    .q     (res_error_sync)
  );

  // TRANSFER
  // Read data and the error answer are registered in the address phase, or in any access cycle still
  // waiting after reset, so every APB output comes from a flip-flop.
  assign load  = apb_psel && !(apb_penable && ready_flop);
  assign write = apb_psel && apb_penable && ready_flop && apb_pwrite;

  // address decode
  always_comb begin
    case (apb_paddr)
      ADDR_CTRL,
      ADDR_STATUS,
      ADDR_BATCHES,
      ADDR_FWD_SHIFT,
      ADDR_INV_SHIFT,
      ADDR_OUT_SHIFT,
      ADDR_INFO: listed = 1'b1;
      default:   listed = 1'b0;
    endcase
  end

  // read multiplexer
  // No register has a field above bit 12, so only the low 13 bits of read data are registered.
  always_comb begin
    case (apb_paddr)
      ADDR_STATUS:    read_data = {7'd0, res_error_sync, wgt_error_sync, act_error_sync, dropped, ready_sync, status_busy};
      ADDR_BATCHES:   read_data = {5'd0, reg_batches};
      ADDR_FWD_SHIFT: read_data = {reg_fwd_col_shift, 3'd0, reg_fwd_row_shift};
      ADDR_INV_SHIFT: read_data = {reg_inv_row_shift, 3'd0, reg_inv_col_shift};
      ADDR_OUT_SHIFT: read_data = {reg_out_shift, 3'd0, reg_mix_shift};
      ADDR_INFO:      read_data = 13'(LANES);
      default:        read_data = 13'd0;
    endcase
  end

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ready_flop  <= 1'b0;
      read_flop   <= 13'd0;
      apb_pslverr <= 1'b0;
    end else begin
      ready_flop <= 1'b1;
      if (load) begin
        read_flop   <= read_data;
        apb_pslverr <= !listed;
      end
    end
  end

  assign apb_prdata = {19'd0, read_flop};

  // The reset clears pready at once, even with the clock stopped.
  assign apb_pready = ready_flop && apb_rst_n;

  // SETTINGS
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      reg_batches       <= 8'd1;
      reg_fwd_row_shift <= 5'd0;
      reg_fwd_col_shift <= 5'd0;
      reg_inv_col_shift <= 5'd0;
      reg_inv_row_shift <= 5'd0;
      reg_mix_shift     <= 5'd0;
      reg_out_shift     <= 5'd0;
    end else if (write) begin
      if (apb_paddr == ADDR_BATCHES && apb_pstrb[0]) begin
        reg_batches <= apb_pwdata[7:0];
      end
      if (apb_paddr == ADDR_FWD_SHIFT && apb_pstrb[0]) begin
        reg_fwd_row_shift <= apb_pwdata[4:0];
      end
      if (apb_paddr == ADDR_FWD_SHIFT && apb_pstrb[1]) begin
        reg_fwd_col_shift <= apb_pwdata[12:8];
      end
      if (apb_paddr == ADDR_INV_SHIFT && apb_pstrb[0]) begin
        reg_inv_col_shift <= apb_pwdata[4:0];
      end
      if (apb_paddr == ADDR_INV_SHIFT && apb_pstrb[1]) begin
        reg_inv_row_shift <= apb_pwdata[12:8];
      end
      if (apb_paddr == ADDR_OUT_SHIFT && apb_pstrb[0]) begin
        reg_mix_shift <= apb_pwdata[4:0];
      end
      if (apb_paddr == ADDR_OUT_SHIFT && apb_pstrb[1]) begin
        reg_out_shift <= apb_pwdata[12:8];
      end
    end
  end

  assign unused_write_bits = ^{apb_pwdata[31:13], apb_pstrb[3:2]};

  // START
  assign status_busy  = pending || busy_sync;
  assign start_write  = write && apb_paddr == ADDR_CTRL && apb_pstrb[0] && apb_pwdata[0];
  assign start_accept = start_write && ready_sync && !status_busy && reg_batches != 8'd0;
  assign start_refuse = start_write && !start_accept;

  // A request is raised only once the previous acknowledge is seen low. After a run shorter than the
  // handshake a start can be accepted before that, and it waits in launch.
  assign raise = (start_accept || launch) && !acknowledge_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      launch <= 1'b0;
    end else if (raise) begin
      launch <= 1'b0;
    end else if (start_accept) begin
      launch <= 1'b1;
    end
  end

  // The start has run once busy is seen. It is lost when the handshake ends without busy: either the
  // core answered a request that was already high when it left reset, or a core reset ended the run
  // before busy reached this side. The core holds busy until its acknowledge falls, so a run that goes
  // on is always seen first.
  assign run_seen = pending && busy_sync;
  assign run_lost = pending && !launch && !busy_sync && !start_request && !acknowledge_sync;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      pending <= 1'b0;
    end else if (start_accept) begin
      pending <= 1'b1;
    end else if (run_seen || run_lost) begin
      pending <= 1'b0;
    end
  end

  // The request stays up through a core reset, and falls once the core has answered or started.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      start_request <= 1'b0;
    end else if (raise) begin
      start_request <= 1'b1;
    end else if (acknowledge_sync || busy_sync) begin
      start_request <= 1'b0;
    end
  end

  // ACCEPTED SETTINGS
  // The settings are copied here when a start is accepted, and the core copies them from here when it
  // takes the request. No start is accepted again until that handshake has ended, so this copy holds
  // still until the core has its own, and a write after the start changes only the next run. It has no
  // reset because the core reads it only after an accepted start.
  always_ff @(posedge apb_pclk) begin
    if (start_accept) begin
      held_batches       <= reg_batches;
      held_fwd_row_shift <= reg_fwd_row_shift;
      held_fwd_col_shift <= reg_fwd_col_shift;
      held_inv_col_shift <= reg_inv_col_shift;
      held_inv_row_shift <= reg_inv_row_shift;
      held_mix_shift     <= reg_mix_shift;
      held_out_shift     <= reg_out_shift;
    end
  end

  // DROPPED
  // A new drop wins over a clear written in the same cycle.
  assign dropped_clear = write && apb_paddr == ADDR_STATUS && apb_pstrb[0] && apb_pwdata[2];

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      dropped <= 1'b0;
    end else if (start_refuse || run_lost) begin
      dropped <= 1'b1;
    end else if (dropped_clear) begin
      dropped <= 1'b0;
    end
  end

endmodule
