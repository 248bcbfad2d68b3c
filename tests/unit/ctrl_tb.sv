// Test of the APB registers and the start handshake between the APB and core clocks.
module ctrl_tb;

  localparam int  LANES       = 8;
  localparam time CORE_PERIOD = 714ps;
  localparam time APB_PERIOD  = 5000ps;
  localparam time APB_DRIVE   = 100ps;     // bus inputs change this long after the APB edge
  localparam time MIN_RESET   = 30000ps;   // 6 APB cycles, longer than 16 core cycles
  localparam int  BUSY_LIMIT  = 16;        // core cycles from acceptance to busy
  localparam int  POLL_LIMIT  = 400;
  localparam int  SHOWN       = 20;

  // delay profiles of the synchronizer inputs
  localparam int DIRECT     = 0;
  localparam int CORE_CYCLE = 1;
  localparam int APB_CYCLE  = 2;

  // STATUS fields
  localparam int BUSY_BIT    = 0;
  localparam int READY_BIT   = 1;
  localparam int DROPPED_BIT = 2;

  localparam logic [11:0] ADDR_CTRL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS    = 12'h004;
  localparam logic [11:0] ADDR_BATCHES   = 12'h008;
  localparam logic [11:0] ADDR_FWD_SHIFT = 12'h00C;
  localparam logic [11:0] ADDR_INV_SHIFT = 12'h010;
  localparam logic [11:0] ADDR_OUT_SHIFT = 12'h014;
  localparam logic [11:0] ADDR_INFO      = 12'h018;

  // CLOCKS AND RESETS
  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  bit   apb_clock_on = 1'b1;
  logic rst_pin_n;
  logic apb_presetn;
  logic rst_n;
  logic apb_rst_n;

  // APB BUS
  logic [11:0] apb_paddr   = 12'd0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = 32'd0;
  logic [3:0]  apb_pstrb   = 4'd0;
  logic        apb_pready;
  logic [31:0] apb_prdata;
  logic        apb_pslverr;

  // CROSSING SIGNALS
  logic       start_request;
  logic       start_acknowledge;
  logic       busy;
  logic       core_ready;
  logic [2:0] core_errors;
  logic       request_to_core;
  logic [5:0] status_from_core;
  logic [5:0] status_to_apb;
  logic       request_core_late;
  logic [5:0] status_core_late;
  logic [5:0] status_apb_late;
  int         request_delay = DIRECT;
  int         status_delay [6] = '{default: DIRECT};

  // SETTINGS
  logic [7:0] reg_batches;
  logic [4:0] reg_fwd_row_shift;
  logic [4:0] reg_fwd_col_shift;
  logic [4:0] reg_inv_col_shift;
  logic [4:0] reg_inv_row_shift;
  logic [4:0] reg_mix_shift;
  logic [4:0] reg_out_shift;
  logic       run_start;
  logic [7:0] run_batches;
  logic [4:0] cfg_fwd_row_shift;
  logic [4:0] cfg_fwd_col_shift;
  logic [4:0] cfg_inv_col_shift;
  logic [4:0] cfg_inv_row_shift;
  logic [4:0] cfg_mix_shift;
  logic [4:0] cfg_out_shift;
  logic       out_done;
  logic       err_act_tlast = 1'b0;
  logic       err_wgt_tlast = 1'b0;
  logic       err_res_tlast = 1'b0;

  // BENCH STATE
  int          errors;
  int          accepts;
  int          runs;
  int          seen;
  int          lost;
  int          lost_after_run;
  int          lost_in_reset;
  int          refusals;
  int          requests_in_reset;
  int          trials;
  bit          token;
  bit          accept_ran;
  bit          reset_since_accept;
  bit          dropped_model;
  bit          dropped_loaded;
  string       test_name;
  int          clear_meets_drop;
  int          deferred;
  int          slowest_busy;
  int          cycles_since_accept;
  int          run_cycles = 200;
  int          run_left;
  int          quiet_cycles;
  int          reset_cycles;
  int          pending_cycles;
  logic [37:0] accepted_settings;
  logic [37:0] run_settings;
  logic [7:0]  model_batches;
  logic [12:0] model_fwd;
  logic [12:0] model_inv;
  logic [12:0] model_out;
  event        access_phase;
  event        transfer_done;

  // DESIGN
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (rst_n)
  );

  reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .apb_pclk             (apb_pclk),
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
    .start_acknowledge    (status_to_apb[0]),
    .core_busy            (status_to_apb[1]),
    .core_ready           (status_to_apb[2]),
    .core_act_tlast_error (status_to_apb[3]),
    .core_wgt_tlast_error (status_to_apb[4]),
    .core_res_tlast_error (status_to_apb[5]),
    .reg_batches          (reg_batches),
    .reg_fwd_row_shift    (reg_fwd_row_shift),
    .reg_fwd_col_shift    (reg_fwd_col_shift),
    .reg_inv_col_shift    (reg_inv_col_shift),
    .reg_inv_row_shift    (reg_inv_row_shift),
    .reg_mix_shift        (reg_mix_shift),
    .reg_out_shift        (reg_out_shift)
  );

  tile_ctrl u_tile_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .start_request     (request_to_core),
    .start_acknowledge (start_acknowledge),
    .core_ready        (core_ready),
    .reg_batches       (reg_batches),
    .reg_fwd_row_shift (reg_fwd_row_shift),
    .reg_fwd_col_shift (reg_fwd_col_shift),
    .reg_inv_col_shift (reg_inv_col_shift),
    .reg_inv_row_shift (reg_inv_row_shift),
    .reg_mix_shift     (reg_mix_shift),
    .reg_out_shift     (reg_out_shift),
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
    .act_tlast_error   (core_errors[0]),
    .wgt_tlast_error   (core_errors[1]),
    .res_tlast_error   (core_errors[2])
  );

  // SYNCHRONIZER DELAYS
  // A synchronizer input can be taken one cycle late, as when its first flop resolves the other way.
  // A core signal is delayed by one core cycle (moving it past an APB edge it was close to) or held
  // for one APB cycle. The request is delayed by one core cycle.
  assign status_from_core = {core_errors, core_ready, busy, start_acknowledge};

  always @(posedge clk) begin
    request_core_late <= start_request;
    status_core_late  <= status_from_core;
  end

  always @(posedge apb_pclk) begin
    status_apb_late <= status_from_core;
  end

  assign request_to_core = request_delay == CORE_CYCLE ? request_core_late : start_request;

  for (genvar i = 0; i < 6; i++) begin : gen_status_delay
    assign status_to_apb[i] = status_delay[i] == CORE_CYCLE ? status_core_late[i]
                            : status_delay[i] == APB_CYCLE  ? status_apb_late[i]
                            : status_from_core[i];
  end

  task automatic set_delays(input int profile);
    request_delay = DIRECT;
    for (int i = 0; i < 6; i++) begin
      status_delay[i] = DIRECT;
    end
    case (profile)
      1: status_delay[1] = CORE_CYCLE;
      2: status_delay[0] = CORE_CYCLE;
      3: status_delay[1] = APB_CYCLE;
      4: status_delay[0] = APB_CYCLE;
      5: status_delay[2] = APB_CYCLE;
      6: request_delay = CORE_CYCLE;
      default: begin
        request_delay = $urandom_range(1);
        for (int i = 0; i < 6; i++) begin
          status_delay[i] = $urandom_range(2);
        end
      end
    endcase
  endtask

  // CHECKS
  task automatic fail(input string message);
    errors++;
    if (errors <= SHOWN) begin
      $display("%0t ERROR in %s: %s", $time, test_name, message);
    end
  endtask

  function automatic logic [37:0] model_settings();
    return {model_batches, model_fwd[4:0], model_fwd[12:8], model_inv[4:0], model_inv[12:8], model_out[4:0], model_out[12:8]};
  endfunction

  function automatic logic [37:0] core_settings();
    return {run_batches, cfg_fwd_row_shift, cfg_fwd_col_shift, cfg_inv_col_shift, cfg_inv_row_shift, cfg_mix_shift, cfg_out_shift};
  endfunction

  // APB side events
  always @(posedge apb_pclk) begin
    if (apb_rst_n === 1'b1) begin
      if (u_apb_regs.start_accept) begin
        accepts++;
        token               = 1'b1;
        accept_ran          = 1'b0;
        reset_since_accept  = 1'b0;
        cycles_since_accept = 0;
        accepted_settings   = model_settings();
        if (u_apb_regs.acknowledge_sync) begin
          deferred++;
        end
      end
      if (u_apb_regs.run_seen) begin
        seen++;
      end
      if (u_apb_regs.run_lost) begin
        lost++;
        token = 1'b0;
        if (accept_ran) begin
          lost_after_run++;
          if (!u_apb_regs.ready_sync) begin
            lost_in_reset++;
          end
          if (!reset_since_accept) begin
            fail("start reported lost while its run went on");
          end
        end
      end
      if (u_apb_regs.load) begin
        dropped_loaded = dropped_model;
      end
      if (u_apb_regs.dropped_clear && (u_apb_regs.run_lost || u_apb_regs.start_refuse)) begin
        clear_meets_drop++;
      end
      if (u_apb_regs.start_refuse || u_apb_regs.run_lost) begin
        dropped_model = 1'b1;
      end else if (u_apb_regs.dropped_clear) begin
        dropped_model = 1'b0;
      end
      if (start_request && !u_apb_regs.ready_sync) begin
        requests_in_reset++;
      end
      pending_cycles = u_apb_regs.pending && u_apb_regs.ready_sync ? pending_cycles + 1 : 0;
      if (pending_cycles == 40) begin
        fail("start pending for 40 APB cycles with the core out of reset");
      end
    end else begin
      dropped_model  = 1'b0;
      pending_cycles = 0;
    end
  end

  // FOUR-PHASE RULE
  // Each side changes its signal only after seeing the other side's last change.
  always @(posedge apb_pclk) begin
    logic request_before;
    logic acknowledge_seen;
    request_before   = start_request;
    acknowledge_seen = u_apb_regs.acknowledge_sync;
    #1ps;
    if (apb_rst_n === 1'b1 && start_request && !request_before && acknowledge_seen) begin
      fail("request raised while the acknowledge is still seen high");
    end
  end

  always @(posedge clk) begin
    logic acknowledge_before;
    logic request_seen;
    acknowledge_before = start_acknowledge;
    request_seen       = u_tile_ctrl.request_sync;
    #1ps;
    if (rst_n === 1'b1 && start_acknowledge !== acknowledge_before && start_acknowledge !== request_seen) begin
      fail("acknowledge changed against the request");
    end
  end

  // The reset takes pready low at once, with or without the clock.
  always @(negedge apb_rst_n) begin
    #1ps;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high in reset");
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_rst_n !== 1'b1 && apb_pready !== 1'b0) begin
      fail("apb_pready high in reset");
    end
    if (apb_rst_n === 1'b1 && $isunknown({apb_pready, apb_pslverr, apb_prdata})) begin
      fail("APB output unknown");
    end
  end

  // core side events
  always @(posedge clk) begin
    cycles_since_accept++;
    if (rst_n !== 1'b1) begin
      reset_since_accept = 1'b1;
    end
    if (rst_n === 1'b1 && u_tile_ctrl.refuse) begin
      refusals++;
    end
  end

  always @(negedge clk) begin
    if (run_start === 1'b1) begin
      if (!token) begin
        fail("run started without an accepted start");
      end else if (cycles_since_accept > BUSY_LIMIT) begin
        fail($sformatf("busy rose %0d core cycles after the start was accepted", cycles_since_accept));
      end else if (core_settings() != accepted_settings) begin
        fail($sformatf("run settings %h, accepted %h", core_settings(), accepted_settings));
      end
      if (token && cycles_since_accept > slowest_busy) begin
        slowest_busy = cycles_since_accept;
      end
      token        = 1'b0;
      accept_ran   = 1'b1;
      run_settings = core_settings();
      runs++;
    end

    if (rst_n === 1'b1 && (run_left > 0 || out_done)) begin
      if (busy !== 1'b1) begin
        fail("busy low during a run");
      end
      if (core_settings() != run_settings) begin
        fail("settings changed during a run");
      end
    end

    quiet_cycles = run_left == 0 && !out_done && !start_acknowledge ? quiet_cycles + 1 : 0;
    if (quiet_cycles >= 2 && busy !== 1'b0) begin
      fail("busy high with no run");
    end

    if (reset_cycles > 0 && {busy, core_ready, start_acknowledge, run_start} !== 4'd0) begin
      fail("core control high in reset");
    end
  end

  // DATAPATH MODEL
  always @(posedge clk) begin
    out_done <= 1'b0;
    if (rst_n !== 1'b1) begin
      run_left     = 0;
      reset_cycles++;
    end else begin
      reset_cycles = 0;
      if (run_start) begin
        run_left = run_cycles;
      end else if (run_left > 0) begin
        run_left--;
        if (run_left == 0) begin
          out_done <= 1'b1;
        end
      end
    end
  end

  // APB MASTER
  task automatic apb_align();
    @(posedge apb_pclk);
    #(APB_DRIVE);
  endtask

  // Starts at APB_DRIVE after an edge and ends there, so transfers can follow back to back.
  task automatic apb_access(input bit is_write, input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe, output logic [31:0] read, output logic error);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = is_write;
    apb_paddr   = address;
    apb_pwdata  = is_write ? data : $urandom;
    apb_pstrb   = is_write ? strobe : 4'd0;
    @(posedge apb_pclk);
    -> access_phase;
    #(APB_DRIVE);
    apb_penable = 1'b1;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
      @(posedge apb_pclk);
    end
    read  = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    -> transfer_done;
    if (is_write && !error) begin
      model_write(address, data, strobe);
    end
    #(APB_DRIVE);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'($urandom);
    apb_paddr   = 12'($urandom);
    apb_pwdata  = $urandom;
    apb_pstrb   = 4'($urandom);
  endtask

  task automatic model_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case (address)
      ADDR_BATCHES: begin
        if (strobe[0]) model_batches = data[7:0];
      end
      ADDR_FWD_SHIFT: begin
        if (strobe[0]) model_fwd[4:0] = data[4:0];
        if (strobe[1]) model_fwd[12:8] = data[12:8];
      end
      ADDR_INV_SHIFT: begin
        if (strobe[0]) model_inv[4:0] = data[4:0];
        if (strobe[1]) model_inv[12:8] = data[12:8];
      end
      ADDR_OUT_SHIFT: begin
        if (strobe[0]) model_out[4:0] = data[4:0];
        if (strobe[1]) model_out[12:8] = data[12:8];
      end
      default: ;
    endcase
  endtask

  task automatic model_reset();
    model_batches = 8'd1;
    model_fwd     = 13'd0;
    model_inv     = 13'd0;
    model_out     = 13'd0;
  endtask

  function automatic bit listed(input logic [11:0] address);
    return address inside {ADDR_CTRL, ADDR_STATUS, ADDR_BATCHES, ADDR_FWD_SHIFT, ADDR_INV_SHIFT, ADDR_OUT_SHIFT, ADDR_INFO};
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] address);
    case (address)
      ADDR_BATCHES:   return {24'd0, model_batches};
      ADDR_FWD_SHIFT: return {19'd0, model_fwd};
      ADDR_INV_SHIFT: return {19'd0, model_inv};
      ADDR_OUT_SHIFT: return {19'd0, model_out};
      ADDR_INFO:      return 32'(LANES);
      default:        return 32'd0;
    endcase
  endfunction

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [31:0] read;
    logic        error;
    apb_access(1'b1, address, data, strobe, read, error);
    if (error !== !listed(address)) begin
      fail($sformatf("write to %h answered pslverr %b", address, error));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] read);
    logic error;
    apb_access(1'b0, address, 32'd0, 4'd0, read, error);
    if (error !== !listed(address)) begin
      fail($sformatf("read of %h answered pslverr %b", address, error));
    end
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] read;
    read_register(address, read);
    if (read !== expected_read(address)) begin
      fail($sformatf("register %h reads %h, expected %h", address, read, expected_read(address)));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
    if (status[31:6] !== 26'd0) begin
      fail($sformatf("STATUS reads %h", status));
    end
    if (status[DROPPED_BIT] !== dropped_loaded) begin
      fail($sformatf("DROPPED reads %b, last drop or clear left %b", status[DROPPED_BIT], dropped_loaded));
    end
  endtask

  task automatic clear_dropped();
    write_register(ADDR_STATUS, 32'h4, 4'h1);
  endtask

  task automatic write_start();
    write_register(ADDR_CTRL, 32'h1, 4'h1);
  endtask

  // Waits until the core is out of reset and no start is pending or running.
  task automatic wait_idle(input string where);
    logic [31:0] status;
    int          polls;
    polls = 0;
    forever begin
      read_status(status);
      if (!status[BUSY_BIT] && status[READY_BIT]) begin
        break;
      end
      polls++;
      if (polls == POLL_LIMIT) begin
        fail($sformatf("%s: STATUS stays at %h", where, status));
        break;
      end
    end
  endtask

  // Waits until the core is out of reset, no start is pending and the model's run has ended, then
  // expects STATUS to show idle within a few transfers.
  task automatic wait_settled(input string where);
    logic [31:0] status;
    int          cycles;
    int          polls;
    cycles = 0;
    while (!(rst_n === 1'b1 && u_apb_regs.pending === 1'b0 && run_left == 0 && !out_done && busy === 1'b0)) begin
      @(posedge clk);
      cycles++;
      if (cycles == 20000) begin
        fail($sformatf("%s: no end to the start or the run", where));
        break;
      end
    end
    apb_align();
    polls = 0;
    forever begin
      read_status(status);
      if (!status[BUSY_BIT] && status[READY_BIT]) begin
        break;
      end
      polls++;
      if (polls == 8) begin
        fail($sformatf("%s: STATUS stays at %h with the core idle", where, status));
        break;
      end
    end
  endtask

  task automatic expect_status(input string where, input logic [31:0] status, input logic [31:0] mask, input logic [31:0] value);
    if ((status & mask) !== value) begin
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", where, status, value, mask));
    end
  endtask

  // Starts a run and checks that it begins.
  task automatic run_once(input string where, input int cycles);
    int          runs_before;
    logic [31:0] status;
    run_cycles  = cycles;
    runs_before = runs;
    write_start();
    read_status(status);
    expect_status(where, status, 32'h7, 32'h3);
    repeat (BUSY_LIMIT + 2) @(posedge clk);
    if (runs != runs_before + 1) begin
      fail($sformatf("%s: accepted start made %0d runs", where, runs - runs_before));
    end
    apb_align();
  endtask

  // RESET DRIVERS
  task automatic pulse_core_reset(input time length);
    rst_pin_n = 1'b0;
    #(length);
    rst_pin_n = 1'b1;
  endtask

  // The APB reset is released at the bus drive point, so an access can start in the same cycle.
  task automatic pulse_apb_reset(input time length);
    apb_presetn = 1'b0;
    model_reset();
    #(length);
    apb_align();
    apb_presetn = 1'b1;
  endtask

  // TESTS
  // Both resets fall from unknown at time zero, which starts the reset synchronizers at once.
  task automatic test_power_on();
    logic [31:0] status;
    rst_pin_n   = 1'b0;
    apb_presetn = 1'b0;
    model_reset();
    #(MIN_RESET);
    #($urandom_range(4000) * 1ps);
    fork
      begin
        #($urandom_range(3000) * 1ps);
        rst_pin_n = 1'b1;
      end
      begin
        apb_align();
        apb_presetn = 1'b1;
      end
    join
    read_status(status);
    expect_status("first transfer after power-on", status, 32'h3D, 32'h0);
    wait_idle("power-on");
  endtask

  task automatic test_register_map();
    logic [31:0] read;
    logic [11:0] address;
    logic [11:0] settings [4] = '{ADDR_BATCHES, ADDR_FWD_SHIFT, ADDR_INV_SHIFT, ADDR_OUT_SHIFT};
    logic [11:0] unlisted [8] = '{12'h01C, 12'h020, 12'h7FC, 12'hFFC, 12'h001, 12'h006, 12'h00A, 12'h818};

    // reset values
    foreach (settings[i]) begin
      check_register(settings[i]);
    end
    check_register(ADDR_CTRL);
    check_register(ADDR_INFO);

    // writes with byte enables
    repeat (60) begin
      address = settings[$urandom_range(3)];
      write_register(address, $urandom, 4'($urandom));
      check_register(address);
    end
    write_register(ADDR_INFO, $urandom, 4'hF);
    check_register(ADDR_INFO);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE, 4'hF);
    check_register(ADDR_CTRL);
    write_register(ADDR_CTRL, 32'h1, 4'hE);
    check_register(ADDR_CTRL);
    read_status(read);
    expect_status("start without its byte enable", read, 32'h7, 32'h2);

    // unlisted addresses
    foreach (unlisted[i]) begin
      read_register(unlisted[i], read);
      if (read !== 32'd0) begin
        fail($sformatf("unlisted %h reads %h", unlisted[i], read));
      end
      write_register(unlisted[i], $urandom, 4'hF);
    end
    repeat (40) begin
      do begin
        address = 12'($urandom);
      end while (listed(address));
      if ($urandom_range(1) == 1) begin
        read_register(address, read);
        if (read !== 32'd0) begin
          fail($sformatf("unlisted %h reads %h", address, read));
        end
      end else begin
        write_register(address, $urandom | 32'h1, 4'hF);
      end
    end
    foreach (settings[i]) begin
      check_register(settings[i]);
    end
    read_status(read);
    expect_status("after unlisted writes", read, 32'h7, 32'h2);
    if (runs != 0) begin
      fail("a run started during the register test");
    end
  endtask

  task automatic random_settings();
    write_register(ADDR_BATCHES, 32'($urandom_range(255, 1)));
    write_register(ADDR_FWD_SHIFT, $urandom);
    write_register(ADDR_INV_SHIFT, $urandom);
    write_register(ADDR_OUT_SHIFT, $urandom);
  endtask

  task automatic test_normal_runs();
    logic [31:0] status;
    repeat (8) begin
      random_settings();
      run_once("normal run", $urandom_range(600, 100));
      wait_idle("normal run");
      read_status(status);
      expect_status("after a normal run", status, 32'h3F, 32'h2);
    end
  endtask

  task automatic test_start_conflicts();
    logic [31:0] status;
    int          runs_before;

    // start while busy
    run_once("start while busy", 3000);
    repeat (10) apb_align();
    runs_before = runs;
    write_start();
    read_status(status);
    expect_status("start while busy", status, 32'h7, 32'h7);
    clear_dropped();
    read_status(status);
    expect_status("DROPPED cleared", status, 32'h7, 32'h3);
    wait_idle("start while busy");
    if (runs != runs_before) begin
      fail("start while busy made a run");
    end

    // second start in the transfer after a start, then a status read in the next
    runs_before = runs;
    run_cycles  = 400;
    write_start();
    write_start();
    read_status(status);
    expect_status("second start", status, 32'h7, 32'h7);
    wait_idle("second start");
    if (runs != runs_before + 1) begin
      fail($sformatf("two back-to-back starts made %0d runs", runs - runs_before));
    end
    clear_dropped();

    // status read in the transfer after a start
    runs_before = runs;
    write_start();
    read_status(status);
    expect_status("read after start", status, 32'h7, 32'h3);
    wait_idle("read after start");
    if (runs != runs_before + 1) begin
      fail("start then read made no run");
    end

    // CTRL reads zero while the request is up
    write_start();
    check_register(ADDR_CTRL);
    wait_idle("CTRL read after start");

    // zero batches
    runs_before = runs;
    write_register(ADDR_BATCHES, 32'h0, 4'h1);
    write_start();
    read_status(status);
    expect_status("zero batches", status, 32'h7, 32'h6);
    repeat (4) apb_align();
    if (runs != runs_before) begin
      fail("start with zero batches made a run");
    end
    clear_dropped();
    write_register(ADDR_BATCHES, 32'h3, 4'h1);

    // DROPPED: a clear without its byte enable is ignored, a write of zero too
    write_register(ADDR_BATCHES, 32'h0, 4'h1);
    write_start();
    write_register(ADDR_STATUS, 32'h4, 4'h2);
    write_register(ADDR_STATUS, 32'h0, 4'hF);
    read_status(status);
    expect_status("DROPPED held", status, 32'h4, 32'h4);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF);
    read_status(status);
    expect_status("DROPPED cleared", status, 32'h4, 32'h0);
    write_register(ADDR_BATCHES, 32'h2, 4'h1);
  endtask

  task automatic test_settings_while_busy();
    logic [31:0] status;
    random_settings();
    run_once("settings while busy", 2000);
    repeat (3) begin
      random_settings();
    end
    wait_idle("settings while busy");
    run_once("settings of the next run", 300);
    wait_idle("settings of the next run");
    read_status(status);
    expect_status("settings while busy", status, 32'h7, 32'h2);
  endtask

  task automatic pulse_error(input int which);
    @(negedge clk);
    case (which)
      0: err_act_tlast = 1'b1;
      1: err_wgt_tlast = 1'b1;
      default: err_res_tlast = 1'b1;
    endcase
    @(negedge clk);
    err_act_tlast = 1'b0;
    err_wgt_tlast = 1'b0;
    err_res_tlast = 1'b0;
  endtask

  task automatic test_error_bits();
    logic [31:0] status;
    for (int which = 0; which < 3; which++) begin
      run_once("error bits", 1500);
      pulse_error(which);
      repeat (4) apb_align();
      read_status(status);
      expect_status("error bit set", status, 32'h38, 32'(1 << (3 + which)));
      wait_idle("error bits");
      read_status(status);
      expect_status("error bit after the run", status, 32'h38, 32'(1 << (3 + which)));
      run_once("error bits cleared", 200);
      repeat (4) apb_align();
      read_status(status);
      expect_status("error bit cleared by a start", status, 32'h38, 32'h0);
      wait_idle("error bits cleared");
    end
  endtask

  // apb_presetn alone in mid-run, then a status read or a start in the first transfer after it.
  task automatic test_apb_reset_mid_run();
    logic [31:0] status;
    int          runs_before;
    for (int variant = 0; variant < 2; variant++) begin
      random_settings();
      run_once("APB reset mid-run", 1500);
      repeat ($urandom_range(20, 5)) apb_align();
      #($urandom_range(4999) * 1ps);
      runs_before = runs;
      pulse_apb_reset(MIN_RESET);
      if (variant == 0) begin
        read_status(status);
        expect_status("status read first after the APB reset", status, 32'h3F, 32'h3);
      end else begin
        write_start();
        read_status(status);
        expect_status("start first after the APB reset", status, 32'h3F, 32'h7);
      end
      check_register(ADDR_BATCHES);
      check_register(ADDR_FWD_SHIFT);
      check_register(ADDR_INV_SHIFT);
      check_register(ADDR_OUT_SHIFT);
      wait_idle("APB reset mid-run");
      if (runs != runs_before) begin
        fail("APB reset mid-run made a run");
      end
      clear_dropped();
    end
  endtask

  // rst_n alone in mid-run, a start while it is low, and a start as soon as READY is back.
  task automatic test_core_reset_mid_run();
    logic [31:0] status;
    int          runs_before;
    run_once("core reset mid-run", 1500);
    repeat ($urandom_range(20, 5)) apb_align();
    #($urandom_range(4999) * 1ps);
    runs_before = runs;
    fork
      pulse_core_reset(MIN_RESET);
      begin
        repeat (4) apb_align();
        read_status(status);
        expect_status("core in reset", status, 32'h7, 32'h0);
        write_start();
      end
    join
    wait (rst_n === 1'b1);
    apb_align();
    forever begin
      read_status(status);
      if (status[READY_BIT]) begin
        break;
      end
    end
    expect_status("core back from reset", status, 32'h7, 32'h6);
    if (runs != runs_before) begin
      fail("start during the core reset made a run");
    end
    clear_dropped();
    run_once("start as READY returns", 300);
    wait_idle("start as READY returns");
  endtask

  // A start written while rst_n is low, at each APB cycle of the reset (DR-1).
  task automatic test_start_in_core_reset();
    logic [31:0] status;
    int          runs_before;
    int          accepts_before;
    for (int delay = 0; delay < 6; delay++) begin
      set_delays(7);
      runs_before = runs;
      apb_align();
      #($urandom_range(4800) * 1ps);
      fork
        pulse_core_reset(MIN_RESET + APB_PERIOD * 2);
        begin
          repeat (delay) apb_align();
          if (delay == 0) begin
            apb_align();
          end
          write_start();
        end
      join
      wait_settled("start in core reset");
      read_status(status);
      expect_status("start in core reset", status, 32'h7, 32'h6);
      if (runs != runs_before) begin
        fail($sformatf("start %0d APB cycles into the core reset made a run", delay));
      end
      clear_dropped();
    end

    // A long reset. A start accepted on a READY not yet low stays pending until the core leaves
    // reset and answers it.
    for (int delay = 0; delay < 4; delay++) begin
      set_delays(7);
      runs_before    = runs;
      accepts_before = accepts;
      apb_align();
      fork
        pulse_core_reset(APB_PERIOD * 40);
        begin
          repeat (delay) apb_align();
          write_start();
          repeat (15) apb_align();
          read_status(status);
          if (accepts == accepts_before) begin
            expect_status("start refused in a long core reset", status, 32'h7, 32'h4);
          end else begin
            expect_status("start pending in a long core reset", status, 32'h7, 32'h1);
          end
        end
      join
      wait_settled("start in a long core reset");
      if (runs != runs_before) begin
        fail("start in a long core reset made a run");
      end
      clear_dropped();
    end
    set_delays(0);
  endtask

  // rst_n pulsed at each core cycle of the start handshake, at the minimum length and shorter.
  task automatic test_core_reset_in_handshake();
    logic [31:0] status;
    int          runs_before;
    int          seen_before;
    int          lost_before;
    int          accepts_before;
    time         length;
    string       where;
    for (int profile = 0; profile < 8; profile++) begin
      for (int short_pulse = 0; short_pulse < 2; short_pulse++) begin
        for (int offset = 0; offset < 48; offset++) begin
          trials++;
          where = $sformatf("core reset at cycle %0d, profile %0d, %s", offset, profile, short_pulse == 1 ? "short" : "minimum");
          set_delays(profile);
          length         = short_pulse == 1 ? $urandom_range(4, 1) * CORE_PERIOD : MIN_RESET;
          runs_before    = runs;
          seen_before    = seen;
          lost_before    = lost;
          accepts_before = accepts;
          run_cycles     = 150;
          apb_align();
          fork
            write_start();
            begin
              @(access_phase);
              repeat (offset) @(posedge clk);
              #($urandom_range(713) * 1ps);
              pulse_core_reset(length);
            end
          join
          wait_settled(where);
          read_status(status);
          if (accepts != accepts_before + 1) begin
            fail($sformatf("%s: start not accepted", where));
          end else if (seen + lost != seen_before + lost_before + 1) begin
            fail($sformatf("%s: start resolved %0d times", where, seen + lost - seen_before - lost_before));
          end else if (runs == runs_before && lost == lost_before) begin
            fail($sformatf("%s: start lost without DROPPED", where));
          end else if (status[DROPPED_BIT] !== (lost != lost_before)) begin
            fail($sformatf("%s: DROPPED %b, start %s", where, status[DROPPED_BIT], lost != lost_before ? "lost" : "seen"));
          end
          if (runs > runs_before + 1) begin
            fail($sformatf("%s: one start made %0d runs", where, runs - runs_before));
          end
          clear_dropped();
          set_delays(0);
          run_once(where, 40);
          wait_idle(where);
        end
      end
    end
  endtask

  // apb_presetn pulsed at each APB cycle of the start handshake.
  task automatic test_apb_reset_in_handshake();
    logic [31:0] status;
    int          runs_before;
    for (int offset = 0; offset < 12; offset++) begin
      for (int profile = 0; profile < 8; profile++) begin
        trials++;
        set_delays(profile);
        runs_before = runs;
        run_cycles  = 150;
        write_start();
        repeat (offset) @(posedge apb_pclk);
        #($urandom_range(4999) * 1ps);
        pulse_apb_reset(MIN_RESET);
        read_status(status);
        if (status[DROPPED_BIT] !== 1'b0) begin
          fail("DROPPED set after the APB reset");
        end
        wait_settled($sformatf("APB reset at cycle %0d", offset));
        if (runs != runs_before + 1) begin
          fail($sformatf("APB reset %0d cycles after the start: %0d runs", offset, runs - runs_before));
        end
        set_delays(0);
        run_once("after the APB reset", 40);
        wait_idle("after the APB reset");
      end
    end
  endtask

  // Both resets together, in mid-run and across the handshake.
  task automatic test_both_resets();
    logic [31:0] status;
    for (int offset = 0; offset < 24; offset++) begin
      trials++;
      set_delays(7);
      run_cycles = 300;
      fork
        write_start();
        begin
          @(transfer_done);
          repeat (offset * 3) @(posedge clk);
          #($urandom_range(713) * 1ps);
          fork
            pulse_core_reset(MIN_RESET);
            pulse_apb_reset(MIN_RESET);
          join
        end
      join
      wait_settled("both resets");
      read_status(status);
      expect_status("both resets", status, 32'h3F, 32'h2);
      set_delays(0);
      run_once("after both resets", 40);
      wait_idle("after both resets");
    end
  endtask

  // A request still high when the core leaves reset is answered without a run. The reset is shorter
  // than the minimum and falls between two APB edges, so the APB side never sees READY low.
  task automatic test_request_at_reset_exit();
    logic [31:0] status;
    int          runs_before;
    int          refusals_before;
    for (int attempt = 0; attempt < 8; attempt++) begin
      set_delays(attempt);
      runs_before     = runs;
      refusals_before = refusals;
      fork
        write_start();
        begin
          @(transfer_done);
          #200ps;
          pulse_core_reset(CORE_PERIOD);
        end
      join
      wait_settled("request at reset exit");
      read_status(status);
      expect_status("request at reset exit", status, 32'h7, 32'h6);
      if (runs != runs_before || refusals != refusals_before + 1) begin
        fail($sformatf("request at reset exit: %0d runs, %0d refusals", runs - runs_before, refusals - refusals_before));
      end
      clear_dropped();
    end
    set_delays(0);
  endtask

  // Runs shorter than the handshake still show as run, not dropped.
  task automatic test_short_runs();
    logic [31:0] status;
    int          lost_before;
    for (int cycles = 1; cycles < 12; cycles++) begin
      set_delays(cycles % 8);
      lost_before = lost;
      run_cycles  = cycles;
      write_start();
      wait_settled("short run");
      read_status(status);
      expect_status("short run", status, 32'h7, 32'h2);
      if (lost != lost_before) begin
        fail($sformatf("run of %0d cycles reported lost", cycles));
      end
      repeat (4) apb_align();
    end
    set_delays(0);
  endtask

  // Short runs started again as soon as STATUS shows idle. A start can meet the end of the previous
  // handshake there, which must not report a run as lost.
  task automatic test_short_runs_back_to_back();
    logic [31:0] status;
    int          runs_before;
    int          accepts_before;
    for (int profile = 0; profile < 8; profile++) begin
      set_delays(profile);
      repeat (12) begin
        run_cycles     = $urandom_range(6, 1);
        runs_before    = runs;
        accepts_before = accepts;
        write_start();
        forever begin
          read_status(status);
          if (!status[BUSY_BIT]) begin
            break;
          end
        end
        if (runs - runs_before != accepts - accepts_before) begin
          fail("short run back to back: runs and accepted starts differ");
        end
        if (status[DROPPED_BIT]) begin
          clear_dropped();
        end
      end
      wait_settled("short runs back to back");
    end
    set_delays(0);
  endtask

  // Starts written back to back without looking at STATUS, over short runs. Some meet the end of the
  // previous handshake.
  task automatic test_blind_starts();
    int seen_before;
    int lost_before;
    int accepts_before;
    seen_before    = seen;
    lost_before    = lost;
    accepts_before = accepts;
    for (int profile = 0; profile < 8; profile++) begin
      set_delays(profile);
      repeat (150) begin
        run_cycles = $urandom_range(8, 1);
        write_start();
      end
      wait_settled("blind starts");
      clear_dropped();
    end
    if (seen + lost - seen_before - lost_before != accepts - accepts_before) begin
      fail($sformatf("blind starts: %0d accepted, %0d seen, %0d lost", accepts - accepts_before,
                     seen - seen_before, lost - lost_before));
    end
    set_delays(0);
  endtask

  // A drop reported in the same cycle as a write that clears DROPPED leaves it set. The clears
  // alternate with reads, and each delay profile is tried at all four phases of that sequence.
  task automatic test_clear_meets_drop();
    logic [31:0] status;
    int          meetings_before;
    meetings_before = clear_meets_drop;
    for (int attempt = 0; attempt < 32; attempt++) begin
      set_delays(attempt / 4);
      fork
        write_start();
        begin
          @(transfer_done);
          #200ps;
          pulse_core_reset(CORE_PERIOD);
        end
      join
      repeat (attempt % 4) apb_align();
      repeat (8) begin
        clear_dropped();
        read_status(status);
      end
      wait_settled("clear meets drop");
      clear_dropped();
    end
    if (clear_meets_drop == meetings_before) begin
      fail("no DROPPED clear met a drop");
    end
    set_delays(0);
  endtask

  // The APB reset takes pready low with the clock stopped.
  task automatic test_apb_reset_clock_stopped();
    logic [31:0] status;
    apb_clock_on = 1'b0;
    #(3 * APB_PERIOD);
    apb_presetn = 1'b0;
    model_reset();
    #10ps;
    if (apb_pready !== 1'b0) begin
      fail("apb_pready high in reset with the clock stopped");
    end
    #(2 * APB_PERIOD);
    apb_clock_on = 1'b1;
    #(MIN_RESET);
    apb_align();
    apb_presetn = 1'b1;
    read_status(status);
    expect_status("after the APB reset with the clock stopped", status, 32'h7, 32'h2);
  endtask

  // MAIN
  initial begin
    int unsigned seed;
    time         core_phase;
    time         apb_phase;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    core_phase = time'($urandom_range(713) * 1ps);
    apb_phase  = time'($urandom_range(4999) * 1ps);
    $display("seed %0d, core clock phase %0t, APB clock phase %0t", seed, core_phase, apb_phase);

    fork
      begin
        #(core_phase);
        forever begin
          #(CORE_PERIOD / 2);
          clk = ~clk;
        end
      end
      begin
        #(apb_phase);
        forever begin
          #(APB_PERIOD / 2);
          if (apb_clock_on || apb_pclk) begin
            apb_pclk = ~apb_pclk;
          end
        end
      end
    join_none

    test_name = "power on";
    test_power_on();
    test_name = "register map";
    test_register_map();
    test_name = "normal runs";
    test_normal_runs();
    test_name = "start conflicts";
    test_start_conflicts();
    test_name = "settings while busy";
    test_settings_while_busy();
    test_name = "error bits";
    test_error_bits();
    test_name = "apb reset mid run";
    test_apb_reset_mid_run();
    test_name = "core reset mid run";
    test_core_reset_mid_run();
    test_name = "start in core reset";
    test_start_in_core_reset();
    test_name = "request at reset exit";
    test_request_at_reset_exit();
    test_name = "short runs";
    test_short_runs();
    test_name = "short runs back to back";
    test_short_runs_back_to_back();
    test_name = "blind starts";
    test_blind_starts();
    test_name = "clear meets drop";
    test_clear_meets_drop();
    test_name = "core reset in handshake";
    test_core_reset_in_handshake();
    test_name = "apb reset in handshake";
    test_apb_reset_in_handshake();
    test_name = "both resets";
    test_both_resets();
    test_name = "apb reset clock stopped";
    test_apb_reset_clock_stopped();

    // coverage of the paths that resolve a start
    if (refusals == 0 || lost_in_reset == 0 || requests_in_reset == 0 || deferred == 0) begin
      fail($sformatf("paths not reached: %0d refusals, %0d lost in reset after a run, %0d cycles of requests in reset, %0d deferred",
                     refusals, lost_in_reset, requests_in_reset, deferred));
    end

    $display("%0d trials, %0d accepted starts, %0d runs, %0d seen, %0d lost (%0d after a run, %0d of them in reset), %0d refusals, %0d APB cycles with a request up in a core reset, %0d clears meeting a drop",
             trials, accepts, runs, seen, lost, lost_after_run, lost_in_reset, refusals, requests_in_reset, clear_meets_drop);
    $display("%0d starts waited for the previous acknowledge, busy rose at most %0d core cycles after acceptance",
             deferred, slowest_busy);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20ms);
    $fatal(1, "FAIL: timeout with %0d errors", errors);
  end

endmodule
