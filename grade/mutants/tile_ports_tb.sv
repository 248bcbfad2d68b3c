// Tile bench of the scan enable at the clock gates and of a start request held through a core reset.
module tile_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] CTRL   = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;

  localparam int BUSY_BIT    = 0;
  localparam int READY_BIT   = 1;
  localparam int DROPPED_BIT = 2;

  // SETTINGS
  real   period_ns = 0.625;
  real   apb_period_ns = 5.0;
  int    reset_apb_cycles = 20;    // length of the core reset around the start
  string test;
  int    errors = 0;

  // CLOCKS
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(apb_period_ns / 2.0) apb_pclk = ~apb_pclk;
  end

  // PORTS
  logic         rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [63:0]  res_tdata = '0;
  logic         out_tready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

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
    .act_tdata   (64'd0),
    .act_tvalid  (1'b0),
    .act_tlast   (1'b0),
    .act_tready  (act_tready),
    .wgt_tdata   (256'd0),
    .wgt_tvalid  (1'b0),
    .wgt_tlast   (1'b0),
    .wgt_tready  (wgt_tready),
    .res_tdata   (res_tdata),
    .res_tvalid  (1'b0),
    .res_tlast   (1'b0),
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
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // BUSY WATCH
  int busy_rises = 0;

  always @(posedge busy) begin
    busy_rises++;
  end

  // APB
  task automatic apb_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            output logic [31:0] read);
    @(posedge apb_pclk);
    #(0.1);
    apb_paddr   = address;
    apb_pwrite  = write;
    apb_pwdata  = data;
    apb_pstrb   = write ? 4'hF : 4'h0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #(0.1);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (!apb_pready);
    read = apb_prdata;
    #(0.1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_access(STATUS, 1'b0, 32'd0, status);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(address, 1'b1, data, unused);
  endtask

  task automatic wait_ready(input string where);
    logic [31:0] status;
    for (int poll = 0; poll < 50; poll++) begin
      read_status(status);
      if (status[READY_BIT] && !status[BUSY_BIT]) begin
        return;
      end
    end
    fail($sformatf("READY not high and BUSY not low %s, STATUS %08h", where, status));
  endtask

  // RESETS
  task automatic reset_both();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    repeat (8) @(posedge apb_pclk);
    #(0.2);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    wait_ready("after the resets");
  endtask

  // IDLE OUTPUT
  // Extreme residual bytes in turn, so that any pixel short of full scale changes the sum.
  task automatic watch_idle_output(output int changes);
    logic [63:0] previous;
    changes = 0;
    @(posedge clk);
    #(0.1);
    previous = out_tdata;
    for (int i = 0; i < 64; i++) begin
      res_tdata = (i % 2 == 0) ? 64'h8080_8080_8080_8080 : 64'h7F7F_7F7F_7F7F_7F7F;
      @(posedge clk);
      #(0.1);
      if (out_tvalid !== 1'b0) begin
        fail("out_tvalid rose while the tile was idle");
      end
      if (out_tdata !== previous) begin
        changes++;
      end
      previous = out_tdata;
    end
  endtask

  // SCAN ENABLE AT THE CLOCK GATES
  // scan_en alone opens every clock gate, as test_mode does, so the idle output follows res_tdata.
  task automatic test_scan_gates();
    int changes;
    reset_both();

    watch_idle_output(changes);
    $display("idle out_tdata changed %0d times in 64 cycles with scan_en and test_mode low", changes);
    if (changes != 0) begin
      fail($sformatf("out_tdata of the idle tile changed %0d times with res_tdata in normal operation", changes));
    end

    scan_en = 1'b1;
    repeat (4) @(posedge clk);
    watch_idle_output(changes);
    $display("idle out_tdata changed %0d times in 64 cycles with scan_en high and test_mode low", changes);
    if (changes < 32) begin
      fail($sformatf("out_tdata of the idle tile changed %0d times in 64 cycles with scan_en high", changes));
    end

    scan_en = 1'b0;
    repeat (4) @(posedge clk);
    watch_idle_output(changes);
    if (changes != 0) begin
      fail($sformatf("out_tdata of the idle tile changed %0d times after scan_en fell", changes));
    end
  endtask

  // START HELD THROUGH A CORE RESET
  // A start written right after rst_n falls is accepted on the old READY. Its request stays up through
  // the reset, BUSY stays high and READY low until the core leaves reset, and the core then answers
  // it with a drop and starts no run.
  task automatic test_reset_start();
    logic [31:0] status;
    int          reads;
    reset_both();
    write_register(STATUS, 32'h4);

    // rst_n falls in the setup phase of the write, so READY is still high at its access edge
    @(posedge apb_pclk);
    #(0.1);
    apb_paddr   = CTRL;
    apb_pwrite  = 1'b1;
    apb_pwdata  = 32'h1;
    apb_pstrb   = 4'hF;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    #(0.2);
    rst_n = 1'b0;
    @(posedge apb_pclk);
    #(0.1);
    apb_penable = 1'b1;
    @(posedge apb_pclk);
    #(0.1);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    read_status(status);
    if (!status[BUSY_BIT] || status[DROPPED_BIT]) begin
      fail($sformatf("the start written as rst_n fell was not accepted, STATUS %08h", status));
    end

    reads = 0;
    for (int cycle = 0; cycle < reset_apb_cycles - 6; cycle += 2) begin
      read_status(status);
      reads++;
      if (!status[BUSY_BIT] || status[DROPPED_BIT]) begin
        fail($sformatf("STATUS %08h in the core reset: BUSY fell or DROPPED rose before the core left reset",
                       status));
      end
      if (reads > 1 && status[READY_BIT]) begin
        fail($sformatf("STATUS %08h in the core reset: READY high", status));
      end
    end
    $display("%0d reads of STATUS in the core reset, last %08h", reads, status);
    @(posedge apb_pclk);
    #(0.3);
    rst_n = 1'b1;

    wait_ready("after the core reset");
    read_status(status);
    $display("STATUS %08h after the core reset", status);
    if (!status[DROPPED_BIT]) begin
      fail($sformatf("the start held through the core reset was not reported dropped, STATUS %08h", status));
    end
    repeat (200) @(posedge clk);
    if (busy_rises != 0) begin
      fail($sformatf("busy rose %0d times, and no run may start", busy_rises));
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "FAIL: no +test");
    end
    void'($value$plusargs("reset_apb_cycles=%d", reset_apb_cycles));
    $display("test %s, clk %0.3f ns, apb_pclk %0.3f ns", test, period_ns, apb_period_ns);
    case (test)
      "scan_gates":  test_scan_gates();
      "reset_start": test_reset_start();
      default:       $fatal(1, "FAIL: unknown test %s", test);
    endcase
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: timeout");
  end

endmodule
