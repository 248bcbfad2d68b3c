// Scan shift bench that flushes a pseudo-random pattern through every chain of the netlist.
module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  // SHIFT MODE
  // The tester runs both clock ports in phase at the shift rate. With +apb_pclk_held it holds
  // apb_pclk low and shifts with clk alone.
  localparam real PERIOD_NS = 10.0;
  localparam int TAIL_CYCLES = 64;
  localparam int REPORT_LIMIT = 4;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + TAIL_CYCLES;

  // DESIGN
  logic         clk;
  logic         apb_pclk;
  logic         rst_n;
  logic         apb_presetn;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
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
    .out_tready  (1'b0),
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
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  bit apb_pclk_held;

  initial begin
    apb_pclk_held = $test$plusargs("apb_pclk_held");
    clk = 1'b0;
    apb_pclk = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0);
      clk = ~clk;
      if (!apb_pclk_held) begin
        apb_pclk = ~apb_pclk;
      end
    end
  end

  // PATTERN
  // One xorshift generator a chain. The bit sent in each cycle is kept, so that the bit seen at
  // the scan output can be checked against the one sent a chain length earlier.
  logic [31:0] state [CHAIN_COUNT];
  logic        sent [CHAIN_COUNT][CYCLES];
  int          checked [CHAIN_COUNT];
  int          mismatches [CHAIN_COUNT];
  int          first_mismatch [CHAIN_COUNT];

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // FLUSH
  initial begin
    int seed;
    int chained;
    int failed;
    logic expected;
    string broken;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($test$plusargs("apb_pclk_held")) begin
      $display("scan flush: apb_pclk held low, clk alone shifts");
    end
    if (CHAIN_COUNT != 16) begin
      $fatal(1, "scan flush: FAIL the netlist has %0d chains, not 16", CHAIN_COUNT);
    end

    rst_n = 1'b1;
    apb_presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state[chain] = 32'(seed) * 32'd2654435761 + 32'(chain + 1) * 32'd2246822519;
      if (state[chain] == 0) begin
        state[chain] = 1;
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Inputs change and outputs are sampled on the falling edge, half a period from either
    // rising edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_LENGTH[chain] > 0 && cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < REPORT_LIMIT) begin
              $display("scan chain %0d: cycle %0d, scan_out %b, expected %b", chain, cycle,
                scan_out[chain], expected);
            end
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = cycle;
            end
            mismatches[chain]++;
          end
        end
        state[chain] = xorshift(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
    end

    // VERDICT
    chained = 0;
    failed = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      chained += CHAIN_LENGTH[chain];
      if (!CHAIN_TRACED[chain] || CHAIN_LENGTH[chain] == 0 || checked[chain] < TAIL_CYCLES
          || mismatches[chain] != 0) begin
        failed++;
        // A string variable, so that the simulator does not pad the empty note with spaces.
        broken = CHAIN_TRACED[chain] ? "" : " (broken)";
        $display("scan chain %2d: FAIL, %0d flops%s, %0d of %0d bits wrong from cycle %0d", chain,
          CHAIN_LENGTH[chain], broken, mismatches[chain], checked[chain], first_mismatch[chain]);
      end else begin
        $display("scan chain %2d: pass, %0d flops, %0d bits checked", chain, CHAIN_LENGTH[chain],
          checked[chain]);
      end
    end
    if (failed != 0 || chained != SCAN_FLOPS) begin
      $fatal(1, "scan flush: FAIL %0d of %0d chains, %0d of %0d scan flops on no traced chain", failed,
        CHAIN_COUNT, SCAN_FLOPS - chained, SCAN_FLOPS);
    end
    $display("scan flush: PASS %0d chains, %0d scan flops, %0d cycles at %.0f ns", CHAIN_COUNT,
      chained, CYCLES, PERIOD_NS);
    $finish;
  end

endmodule
