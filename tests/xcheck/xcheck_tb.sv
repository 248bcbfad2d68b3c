// Four-state reset bench that checks the netlist's control outputs from an unknown start.
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  // The clock periods are those of the netlist's constraints, given as +clk_period_ps and
  // +apb_period_ps; the bench stops without them. Each reset is held for twice its minimum of 6 APB
  // cycles, and the bench stops where that does not also cover 16 core cycles.
  real clk_period_ns;
  real apb_period_ns;
  localparam int RESET_APB_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;
  localparam int APB_CHECK_CYCLES = 30;
  localparam real STOPPED_NS = 20.0;

  // DESIGN
  logic         clk;
  logic         apb_pclk;
  logic         rst_n;
  logic         apb_presetn;
  logic [15:0]  scan_out;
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

  // Every input is known and idle, so an unknown output can come only from the design's state.
  fno_tile u_tile (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .act_tdata   (64'd0),
    .act_tvalid  (1'b0),
    .act_tlast   (1'b0),
    .act_tready  (act_tready),
    .wgt_tdata   (256'd0),
    .wgt_tvalid  (1'b0),
    .wgt_tlast   (1'b0),
    .wgt_tready  (wgt_tready),
    .res_tdata   (64'd0),
    .res_tvalid  (1'b0),
    .res_tlast   (1'b0),
    .res_tready  (res_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (1'b1),
    .apb_paddr   (12'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pready  (apb_pready),
    .apb_prdata  (apb_prdata),
    .apb_pslverr (apb_pslverr),
    .busy        (busy),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  logic clocks_on;

  initial begin
    int clk_period_ps;
    int apb_period_ps;
    if (!$value$plusargs("clk_period_ps=%d", clk_period_ps) || clk_period_ps <= 0
        || !$value$plusargs("apb_period_ps=%d", apb_period_ps) || apb_period_ps <= 0) begin
      $fatal(1, "xcheck: FAIL no clock periods, give +clk_period_ps and +apb_period_ps");
    end
    if (16 * clk_period_ps > RESET_APB_CYCLES * apb_period_ps) begin
      $fatal(1, "xcheck: FAIL %0d APB cycles of reset do not cover 16 core cycles of %0d ps",
        RESET_APB_CYCLES, clk_period_ps);
    end
    clk_period_ns = clk_period_ps / 1000.0;
    apb_period_ns = apb_period_ps / 1000.0;
    $display("xcheck: clk period %0d ps, apb_pclk period %0d ps", clk_period_ps, apb_period_ps);
  end

  initial begin
    clk = 1'b0;
    #0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = clocks_on ? ~clk : 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #0;
    forever begin
      #(apb_period_ns / 2.0);
      apb_pclk = clocks_on ? ~apb_pclk : 1'b0;
    end
  end

  // CHECKS
  int errors;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      $error("xcheck: %s is %b at %0t", name, value, $realtime);
    end
  endtask

  task automatic expect_low(string name, logic value);
    if (value !== 1'b0) begin
      errors++;
      $error("xcheck: %s is %b at %0t, not 0", name, value, $realtime);
    end
  endtask

  // An idle tile after reset offers no stream transfer and is not busy.
  task automatic check_core_outputs();
    expect_low("act_tready", act_tready);
    expect_low("wgt_tready", wgt_tready);
    expect_low("res_tready", res_tready);
    expect_low("out_tvalid", out_tvalid);
    expect_known("out_tlast", out_tlast);
    expect_low("busy", busy);
  endtask

  task automatic check_apb_outputs();
    expect_known("apb_pready", apb_pready);
    expect_known("apb_pslverr", apb_pslverr);
  endtask

  // STOPPED CLOCKS
  // Both resets are low and neither clock has run, so every register is still unknown. The port
  // gates of the asynchronous resets alone must hold the handshakes low.
  task automatic run_stopped();
    clocks_on = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #(STOPPED_NS);
    expect_low("act_tready", act_tready);
    expect_low("wgt_tready", wgt_tready);
    expect_low("res_tready", res_tready);
    expect_low("out_tvalid", out_tvalid);
    expect_low("apb_pready", apb_pready);
  endtask

  // RESET WITH CLOCKS
  task automatic run_clocked();
    clocks_on = 1'b1;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (RESET_APB_CYCLES) begin
      @(posedge apb_pclk);
    end
    #(apb_period_ns / 4.0);
    rst_n = 1'b1;
    apb_presetn = 1'b1;

    // Each domain is checked from the cycle after its reset synchronizer has released.
    fork
      begin
        repeat (SETTLE_CYCLES) begin
          @(posedge clk);
        end
        repeat (CHECK_CYCLES) begin
          @(negedge clk);
          check_core_outputs();
        end
      end
      begin
        repeat (SETTLE_CYCLES) begin
          @(posedge apb_pclk);
        end
        repeat (APB_CHECK_CYCLES) begin
          @(negedge apb_pclk);
          check_apb_outputs();
        end
      end
    join
  endtask

  initial begin
    string test;
    errors = 0;
    clocks_on = 1'b0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "clocked";
    end
    case (test)
      "stopped": run_stopped();
      "clocked": run_clocked();
      default: $fatal(1, "xcheck: unknown test %s", test);
    endcase
    if (errors != 0) begin
      $fatal(1, "xcheck: FAIL %s, %0d unknown or wrong control outputs", test, errors);
    end
    $display("xcheck: PASS %s, act_tready %b wgt_tready %b res_tready %b out_tvalid %b out_tlast %b busy %b apb_pready %b apb_pslverr %b",
      test, act_tready, wgt_tready, res_tready, out_tvalid, out_tlast, busy, apb_pready, apb_pslverr);
    $finish;
  end

endmodule
