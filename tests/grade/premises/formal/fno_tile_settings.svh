// Checks on the settings of an accepted start, included into the harness body.

`define APB  u_tile.u_apb_regs
`define CTRL u_tile.u_tile_ctrl

  // ACCEPTED SETTINGS
  // Ghost copies of the APB registers, taken at every accepted start. An accept in the first edge of an
  // APB reset sets nothing and raises no request, so it is not counted.
  logic start_accepted;

  assign start_accepted = `APB.start_accept && `APB.apb_rst_n;

  logic [7:0] accepted_batches;
  logic [4:0] accepted_fwd_row_shift;
  logic [4:0] accepted_fwd_col_shift;
  logic [4:0] accepted_inv_col_shift;
  logic [4:0] accepted_inv_row_shift;
  logic [4:0] accepted_mix_shift;
  logic [4:0] accepted_out_shift;

  always_ff @(posedge apb_pclk) begin
    if (start_accepted) begin
      accepted_batches       <= `APB.reg_batches;
      accepted_fwd_row_shift <= `APB.reg_fwd_row_shift;
      accepted_fwd_col_shift <= `APB.reg_fwd_col_shift;
      accepted_inv_col_shift <= `APB.reg_inv_col_shift;
      accepted_inv_row_shift <= `APB.reg_inv_row_shift;
      accepted_mix_shift     <= `APB.reg_mix_shift;
      accepted_out_shift     <= `APB.reg_out_shift;
    end
  end

  // OPEN START
  // A start is open from its accept until the core takes it, or until no request is left on either
  // side, after a reset dropped it or the core refused it. It is open while the two phases differ.
  logic accept_phase = 1'b0;
  logic close_phase  = 1'b0;
  logic request_quiet;
  logic start_open;

  assign request_quiet = !`APB.launch && !`APB.start_request
    && !`CTRL.u_sync_request.meta && !`CTRL.request_sync;
  assign start_open    = accept_phase != close_phase;

  always_ff @(posedge apb_pclk) begin
    if (start_accepted) begin
      accept_phase <= !accept_phase;
    end
  end

  always_ff @(posedge clk) begin
    if ((core_rst_n && take) || request_quiet) begin
      close_phase <= accept_phase;
    end
  end

  // A second accept is recorded at the APB edge that makes it.
  logic accept_while_open = 1'b0;

  always_ff @(posedge apb_pclk) begin
    if (start_accepted && start_open) begin
      accept_while_open <= 1'b1;
    end
  end

  // PROPERTIES
  logic settings_match;
  logic copies_match;

  assign settings_match = `CTRL.reg_batches == accepted_batches
    && `CTRL.reg_fwd_row_shift == accepted_fwd_row_shift && `CTRL.reg_fwd_col_shift == accepted_fwd_col_shift
    && `CTRL.reg_inv_col_shift == accepted_inv_col_shift && `CTRL.reg_inv_row_shift == accepted_inv_row_shift
    && `CTRL.reg_mix_shift == accepted_mix_shift && `CTRL.reg_out_shift == accepted_out_shift;

  assign copies_match = `CTRL.run_batches == accepted_batches
    && `CTRL.cfg_fwd_row_shift == accepted_fwd_row_shift && `CTRL.cfg_fwd_col_shift == accepted_fwd_col_shift
    && `CTRL.cfg_inv_col_shift == accepted_inv_col_shift && `CTRL.cfg_inv_row_shift == accepted_inv_row_shift
    && `CTRL.cfg_mix_shift == accepted_mix_shift && `CTRL.cfg_out_shift == accepted_out_shift;

`ifndef SETTINGS_REACH
  always_comb begin
    single_open_start: assert (!accept_while_open);
    settings_held:     assert (!start_open || settings_match);
    if (core_clean && core_rst_n && take) begin
      take_of_open_start: assert (start_open);
      batches_at_take:    assert (`CTRL.reg_batches != 8'd0);
    end
    if (core_clean && core_rst_n && run_start) begin
      settings_copied: assert (copies_match);
    end
  end
`endif

`ifdef SETTINGS_REACH
  // WRITES WHILE OPEN
  // Each check below must fail, which shows that the core can take a start after that write was made
  // while the start was open. The records clear at the next accept.
  logic write_batches_zero;
  logic write_fwd_shift;
  logic write_inv_shift;
  logic write_out_shift;
  logic batches_zero_open   = 1'b0;
  logic batches_zero_launch = 1'b0;
  logic fwd_shift_open      = 1'b0;
  logic inv_shift_open      = 1'b0;
  logic out_shift_open      = 1'b0;

  assign write_batches_zero = `APB.write && apb_paddr == 12'h008 && apb_pstrb[0] && apb_pwdata[7:0] == 8'd0;
  assign write_fwd_shift    = `APB.write && apb_paddr == 12'h00C && apb_pstrb[1:0] != 2'b00;
  assign write_inv_shift    = `APB.write && apb_paddr == 12'h010 && apb_pstrb[1:0] != 2'b00;
  assign write_out_shift    = `APB.write && apb_paddr == 12'h014 && apb_pstrb[1:0] != 2'b00;

  always_ff @(posedge apb_pclk) begin
    if (start_accepted) begin
      batches_zero_open   <= 1'b0;
      batches_zero_launch <= 1'b0;
      fwd_shift_open      <= 1'b0;
      inv_shift_open      <= 1'b0;
      out_shift_open      <= 1'b0;
    end else if (start_open && `APB.apb_rst_n) begin
      batches_zero_open   <= batches_zero_open || write_batches_zero;
      batches_zero_launch <= batches_zero_launch || (write_batches_zero && `APB.launch);
      fwd_shift_open      <= fwd_shift_open || write_fwd_shift;
      inv_shift_open      <= inv_shift_open || write_inv_shift;
      out_shift_open      <= out_shift_open || write_out_shift;
    end
  end

  always_comb begin
    if (core_clean && core_rst_n && take) begin
      reach_batches_zero:   assert (!batches_zero_open);
      reach_zero_in_launch: assert (!batches_zero_launch);
      reach_fwd_shift:      assert (!fwd_shift_open);
      reach_inv_shift:      assert (!inv_shift_open);
      reach_out_shift:      assert (!out_shift_open);
    end
  end
`endif

`undef APB
`undef CTRL
