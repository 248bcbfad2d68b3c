// Unit bench of the inverse engine and output stage against the reference model's vectors.
`ifndef FNO_LANES
`define FNO_LANES 8
`endif

module inv_path_tb;

  localparam int LANES       = `FNO_LANES;
  localparam int MAX_BATCHES = 4;
  localparam int BATCH_WORDS = 512;
  localparam int BATCH_BEATS = 4096;
  localparam int PLANE_BEATS = 128;

  // CLOCK AND RESET
  logic   clk;
  logic   rst_n;
  longint cycle;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= longint'($time / 10);
  end

  // SETTINGS
  string  vectors;
  int     out_stall = 0;        // percent of cycles with out_tready low
  int     res_gap = 0;          // percent of cycles without a residual beat on offer
  int     late_batch = -1;      // batch whose modes arrive late
  int     late_cycles = 0;      // cycles after the previous batch's bank is cleared
  int     bad_tlast = -1;       // residual beat sent with tlast inverted
  longint reset_at = -1;        // cycle of a core reset in mid-run
  longint timeout = 20000;      // cycles without an output beat that count as a hang
  int     seed = 1;
  bit     show_planes = 1'b0;

  logic [7:0]   settings [4];
  logic [255:0] mixed_words [MAX_BATCHES * BATCH_WORDS];
  logic [63:0]  residual_beats [MAX_BATCHES * BATCH_BEATS];
  logic [63:0]  expected_beats [MAX_BATCHES * BATCH_BEATS];
  int           batches;
  int           total_beats;

  // BENCH RANDOM
  logic [31:0] random_state = 32'h1;

  function automatic int percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  // DEVICE
  logic         run_start;
  logic [7:0]   run_batches;
  logic [4:0]   cfg_inv_col_shift;
  logic [4:0]   cfg_inv_row_shift;
  logic [4:0]   cfg_out_shift;
  logic         inv_rd_en;
  logic         inv_rd_bank;
  logic [8:0]   inv_rd_addr;
  logic [255:0] mixed_rdata;
  logic [1:0]   inv_clear;
  logic [1:0]   mixed_full;
  logic         pair_room;
  logic         pair_reserve;
  logic         row_valid;
  logic         row_last;
  logic [4:0]   row_pixel;
  logic [17:0]  row_even;
  logic [17:0]  row_odd;
  logic [63:0]  res_tdata;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic         err_res_tlast;
  logic [63:0]  out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready;
  logic         out_done;

  inv_engine #(
    .LANES (LANES)
  ) u_inv_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (1'b0),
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
    .rst_n         (rst_n),
    .cg_test       (1'b0),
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

  // FAILURES
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // PROGRESS
  logic   running;
  logic   restart;
  int     out_index;
  int     res_index;
  int     done_count;
  longint last_beat_at;

  assign restart = !rst_n || run_start;

  // MIXED BUFFER
  // Batch b is written into bank b%2 as soon as that bank is empty, or later for the late batch.
  logic [255:0] bank_words [2][BATCH_WORDS];
  int           delivered;
  int           cleared;
  longint       cleared_at [MAX_BATCHES];
  logic         delivery_bank;
  logic         delivery_due;
  logic         deliver;

  always_comb begin
    delivery_bank = delivered[0];
    delivery_due  = delivered != late_batch;
    if (!delivery_due && cleared >= delivered) begin
      delivery_due = cycle >= cleared_at[delivered - 1] + longint'(late_cycles);
    end
    deliver = running && delivered < batches && !mixed_full[delivery_bank] && !inv_clear[delivery_bank]
              && delivery_due;
  end

  always @(posedge clk) begin
    if (restart) begin
      mixed_full <= 2'b00;
      delivered  <= 0;
      cleared    <= 0;
    end else begin
      mixed_full <= (mixed_full & ~inv_clear) | (deliver ? (delivery_bank ? 2'b10 : 2'b01) : 2'b00);

      for (int k = 0; k < 2; k++) begin
        if (inv_clear[k]) begin
          if (!mixed_full[k] || k != cleared % 2) begin
            fail($sformatf("clear of bank %0d out of turn", k));
          end
          cleared_at[cleared % MAX_BATCHES] <= cycle;
          cleared <= cleared + 1;
        end
      end

      if (deliver) begin
        if (delivered == late_batch && out_index != delivered * BATCH_BEATS) begin
          fail($sformatf("batch %0d still has %0d beats to send when the next batch arrives", delivered - 1,
                         delivered * BATCH_BEATS - out_index));
        end
        for (int w = 0; w < BATCH_WORDS; w++) begin
          bank_words[delivery_bank][w] <= mixed_words[delivered * BATCH_WORDS + w];
        end
        delivered <= delivered + 1;
      end
    end

    if (inv_rd_en) begin
      if (rst_n && !mixed_full[inv_rd_bank]) begin
        fail($sformatf("read of bank %0d while it is not full", inv_rd_bank));
      end
      mixed_rdata <= bank_words[inv_rd_bank][inv_rd_addr];
    end else begin
      mixed_rdata <= {8{random_state}};
    end
  end

  // RESIDUAL STREAM
  int tlast_errors_sent;
  int offer_index;

  assign offer_index = (res_tvalid && res_tready) ? res_index + 1 : res_index;

  always @(posedge clk) begin
    if (restart) begin
      res_index         <= 0;
      tlast_errors_sent <= 0;
      res_tvalid        <= 1'b0;
      res_tdata         <= 64'd0;
      res_tlast         <= 1'b0;
    end else begin
      res_index <= offer_index;
      if (!running) begin
        res_tvalid <= 1'b0;
      end else if (!res_tvalid || res_tready) begin
        if (offer_index < total_beats && percent() >= res_gap) begin
          res_tvalid <= 1'b1;
          res_tdata  <= residual_beats[offer_index];
          res_tlast  <= (offer_index % PLANE_BEATS == PLANE_BEATS - 1) ^ (offer_index == bad_tlast);
          if (offer_index == bad_tlast) begin
            tlast_errors_sent <= tlast_errors_sent + 1;
          end
        end else begin
          res_tvalid <= 1'b0;
        end
      end
    end
  end

  // RESULT STREAM
  int          tlast_errors_seen;
  longint      plane_end [MAX_BATCHES * 32];
  logic        held_valid;
  logic        held_ready;
  logic [63:0] held_data;
  logic        held_last;

  always @(posedge clk) begin
    if (rst_n && held_valid && !held_ready) begin
      if (!out_tvalid || out_tdata != held_data || out_tlast != held_last) begin
        fail("result beat changed before it was accepted");
      end
    end
    held_valid <= out_tvalid;
    held_ready <= out_tready;
    held_data  <= out_tdata;
    held_last  <= out_tlast;
    out_tready <= percent() >= out_stall;

    if (restart) begin
      out_index         <= 0;
      done_count        <= 0;
      tlast_errors_seen <= 0;
      last_beat_at      <= cycle;
    end else begin
      if (out_tvalid && out_tready) begin
        if (out_index >= total_beats) begin
          fail("result beat beyond the end of the run");
        end else begin
          if (out_tdata != expected_beats[out_index]) begin
            fail($sformatf("beat %0d (plane %0d row %0d quarter %0d) is %016h, expected %016h", out_index,
                           out_index / PLANE_BEATS, out_index % PLANE_BEATS / 4, out_index % 4, out_tdata,
                           expected_beats[out_index]));
          end
          if (out_tlast != (out_index % PLANE_BEATS == PLANE_BEATS - 1)) begin
            fail($sformatf("beat %0d has tlast %0d", out_index, out_tlast));
          end
          if (out_index % PLANE_BEATS == PLANE_BEATS - 1) begin
            plane_end[out_index / PLANE_BEATS] <= cycle;
          end
        end
        out_index    <= out_index + 1;
        last_beat_at <= cycle;
      end

      if (out_done) begin
        done_count <= done_count + 1;
        if (out_index != total_beats || last_beat_at != cycle - 1) begin
          fail("out_done does not follow the last beat");
        end
      end
      if (err_res_tlast) begin
        tlast_errors_seen <= tlast_errors_seen + 1;
      end
    end
  end

  // RESET IN MID-RUN
  // The ports must close as soon as the reset falls, between clock edges.
  task automatic reset_ports();
    @(posedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    if (res_tready !== 1'b0 || out_tvalid !== 1'b0) begin
      fail("res_tready or out_tvalid still high after the reset fell");
    end
    running = 1'b0;
    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;
  endtask

  task automatic start_run();
    @(posedge clk);
    #2;
    run_start = 1'b1;
    @(posedge clk);
    #2;
    run_start = 1'b0;
    running   = 1'b1;
  endtask

  // THROUGHPUT
  // The first two planes and the last two, which have no column work beside their rows, are left out.
  longint run_cycle;

  function automatic void report_throughput();
    longint gap;
    longint low;
    longint high;
    int     planes;
    planes = total_beats / PLANE_BEATS;
    if (planes < 5) begin
      return;
    end
    low  = 64'h7fffffffffffffff;
    high = 0;
    for (int p = 2; p < planes - 2; p++) begin
      gap = plane_end[p] - plane_end[p - 1];
      if (show_planes) begin
        $display("plane %0d ends at %0d, %0d cycles after the previous one", p, plane_end[p] - run_cycle, gap);
      end
      low  = (gap < low) ? gap : low;
      high = (gap > high) ? gap : high;
    end
    $display("first plane out after %0d cycles", plane_end[0] - run_cycle);
    $display("plane_cycles mean %0.1f min %0d max %0d over planes 2 to %0d",
             real'(plane_end[planes - 3] - plane_end[1]) / real'(planes - 4), low, high, planes - 3);
  endfunction

  // MAIN
  initial begin
    rst_n             = 1'b0;
    run_start         = 1'b0;
    running           = 1'b0;
    run_batches       = 8'd0;
    cfg_inv_col_shift = 5'd0;
    cfg_inv_row_shift = 5'd0;
    cfg_out_shift     = 5'd0;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "give +vectors=DIR");
    end
    void'($value$plusargs("out_stall=%d", out_stall));
    void'($value$plusargs("res_gap=%d", res_gap));
    void'($value$plusargs("late_batch=%d", late_batch));
    void'($value$plusargs("late_cycles=%d", late_cycles));
    void'($value$plusargs("bad_tlast=%d", bad_tlast));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("timeout=%d", timeout));
    void'($value$plusargs("seed=%d", seed));
    show_planes = $test$plusargs("show_planes");
    random_state = (seed == 0) ? 32'h1 : 32'(seed);
    if (late_batch == 0) begin
      $fatal(1, "the late batch must follow another batch");
    end

    $readmemh({vectors, "/settings.hex"}, settings);
    batches = int'(settings[0]);
    if (batches < 1 || batches > MAX_BATCHES) begin
      $fatal(1, "vectors hold %0d batches, the bench takes 1 to %0d", batches, MAX_BATCHES);
    end
    total_beats = batches * BATCH_BEATS;
    $readmemh({vectors, "/mixed.hex"}, mixed_words, 0, batches * BATCH_WORDS - 1);
    $readmemh({vectors, "/residual.hex"}, residual_beats, 0, total_beats - 1);
    $readmemh({vectors, "/expected.hex"}, expected_beats, 0, total_beats - 1);
    timeout = timeout + longint'(late_cycles);

    run_batches       = 8'(batches);
    cfg_inv_col_shift = settings[1][4:0];
    cfg_inv_row_shift = settings[2][4:0];
    cfg_out_shift     = settings[3][4:0];
    $display("LANES %0d, %0d batches, shifts %0d %0d %0d, out_stall %0d%%, res_gap %0d%%", LANES, batches,
             cfg_inv_col_shift, cfg_inv_row_shift, cfg_out_shift, out_stall, res_gap);

    repeat (16) @(posedge clk);
    #2;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    start_run();
    run_cycle = cycle;

    if (reset_at >= 0) begin
      wait (cycle >= reset_at);
      $display("core reset at cycle %0d after %0d beats", cycle, out_index);
      reset_ports();
      repeat (4) @(posedge clk);
      start_run();
      run_cycle = cycle;
    end

    while (done_count == 0) begin
      @(posedge clk);
      if (cycle - last_beat_at > timeout) begin
        fail($sformatf("no result beat for %0d cycles after beat %0d", timeout, out_index));
        break;
      end
    end
    repeat (200) @(posedge clk);

    // END OF RUN
    if (out_index != total_beats) begin
      fail($sformatf("%0d result beats, expected %0d", out_index, total_beats));
    end
    if (done_count != 1) begin
      fail($sformatf("out_done pulsed %0d times", done_count));
    end
    if (res_index != total_beats) begin
      fail($sformatf("%0d residual beats taken, expected %0d", res_index, total_beats));
    end
    if (res_tready || out_tvalid) begin
      fail("a stream port is still open after the run");
    end
    if (mixed_full != 2'b00 || delivered != batches) begin
      fail("mixed buffer banks not all read and cleared");
    end
    if (tlast_errors_seen != tlast_errors_sent) begin
      fail($sformatf("err_res_tlast pulsed %0d times for %0d bad beats", tlast_errors_seen, tlast_errors_sent));
    end
    report_throughput();
    $display("run took %0d cycles", last_beat_at - run_cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors", errors);
    end
    $display("PASS %0d beats checked", total_beats);
    $finish;
  end

endmodule
