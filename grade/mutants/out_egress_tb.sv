// Unit bench of the output stage, with stalls on a run's last beats and a core reset in mid-drain.
module out_egress_tb;

  localparam int PAIR_BEATS  = 8;
  localparam int PLANE_BEATS = 128;
  localparam int BATCH_PAIRS = 512;
  localparam int MAX_PAIRS   = 2 * BATCH_PAIRS;
  localparam int MAX_BEATS   = MAX_PAIRS * PAIR_BEATS;

  // CLOCK
  logic   clk = 1'b0;
  longint cycle = 0;

  initial begin
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SETTINGS
  string test;
  int    seed = 1;
  int    batches = 1;
  int    shift = 5;
  int    out_stall = 30;       // percent of cycles with out_tready low
  int    row_gap = 20;         // percent of cycles without a pixel pair
  int    res_gap = 20;         // percent of cycles without a residual beat on offer
  int    stop_at = 1234;       // results taken before the core reset of the reset run
  int    errors = 0;

  // DEVICE
  logic               rst_n = 1'b0;
  logic               run_start = 1'b0;
  logic [7:0]         run_batches = 8'd0;
  logic [4:0]         cfg_out_shift = 5'd0;
  logic               pair_room;
  logic               pair_reserve = 1'b0;
  logic               row_valid = 1'b0;
  logic               row_last = 1'b0;
  logic [4:0]         row_pixel = 5'd0;
  logic signed [17:0] row_even = '0;
  logic signed [17:0] row_odd = '0;
  logic [63:0]        res_tdata = '0;
  logic               res_tvalid = 1'b0;
  logic               res_tlast = 1'b0;
  logic               res_tready;
  logic               err_res_tlast;
  logic [63:0]        out_tdata;
  logic               out_tvalid;
  logic               out_tlast;
  logic               out_tready = 1'b0;
  logic               out_done;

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

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  // REFERENCE
  // Pixel pair p of row pair j, and residual beat b of the run.
  logic signed [17:0] even_pixels [MAX_PAIRS][32];
  logic signed [17:0] odd_pixels  [MAX_PAIRS][32];
  logic [63:0]        residuals   [MAX_BEATS];

  function automatic int round_shift(input logic signed [17:0] value, input int amount);
    longint quotient;
    longint remainder;
    longint half;
    quotient = longint'(value) >>> amount;
    if (amount == 0) begin
      return int'(quotient);
    end
    remainder = longint'(value) - (quotient <<< amount);
    half = longint'(1) <<< (amount - 1);
    if (remainder > half || (remainder == half && quotient[0])) begin
      quotient++;
    end
    return int'(quotient);
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    return value < low ? low : value > high ? high : value;
  endfunction

  function automatic int pixel_value(input int pair, input int pixel, input bit odd);
    return clamp(round_shift(odd ? odd_pixels[pair][pixel] : even_pixels[pair][pixel], shift), -256, 255);
  endfunction

  // Beats 0 to 3 of a pair carry row 2r, beats 4 to 7 row 2r+1, eight pixels each.
  function automatic logic [63:0] sum_beat(input int pair, input int beat, input logic [63:0] residual);
    logic [63:0] sum;
    for (int i = 0; i < 8; i++) begin
      sum[8 * i +: 8] = 8'(clamp(pixel_value(pair, 8 * (beat % 4) + i, beat >= 4) + int'($signed(residual[8 * i +: 8])),
                                 -128, 127));
    end
    return sum;
  endfunction

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  task automatic make_data(input int pairs);
    for (int j = 0; j < pairs; j++) begin
      for (int p = 0; p < 32; p++) begin
        even_pixels[j][p] = 18'($urandom_range(0, 8191)) - 18'sd4096;
        odd_pixels[j][p]  = 18'($urandom_range(0, 8191)) - 18'sd4096;
      end
    end
    for (int b = 0; b < pairs * PAIR_BEATS; b++) begin
      residuals[b] = {$urandom, $urandom};
    end
  endtask

  // ROW PAIRS
  // Each pair is reserved while there is room, then written in bit-reversed pixel order.
  bit rows_on = 1'b0;
  bit feed_restart = 1'b0;
  int pairs_total = 0;
  int rows_sent = 0;
  bit row_writing = 1'b0;
  int row_step = 0;

  always @(posedge clk) begin
    pair_reserve <= 1'b0;
    if (feed_restart) begin
      rows_sent   <= 0;
      row_writing <= 1'b0;
      row_valid   <= 1'b0;
      row_last    <= 1'b0;
    end else if (!row_writing) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
      if (rows_on && rows_sent < pairs_total && pair_room) begin
        pair_reserve <= 1'b1;
        row_writing  <= 1'b1;
        row_step     <= 0;
      end
    end else if ($urandom_range(0, 99) < row_gap) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= 1'b1;
      row_last  <= row_step == 31;
      row_pixel <= reverse5(5'(row_step));
      row_even  <= even_pixels[rows_sent][reverse5(5'(row_step))];
      row_odd   <= odd_pixels[rows_sent][reverse5(5'(row_step))];
      row_step  <= row_step + 1;
      if (row_step == 31) begin
        row_writing <= 1'b0;
        rows_sent   <= rows_sent + 1;
      end
    end
  end

  // RESIDUALS
  bit res_on = 1'b0;
  int res_taken = 0;
  int res_offer;

  assign res_offer = (res_tvalid && res_tready) ? res_taken + 1 : res_taken;

  always @(posedge clk) begin
    if (feed_restart) begin
      res_taken  <= 0;
      res_tvalid <= 1'b0;
    end else begin
      res_taken <= res_offer;
      if (!res_tvalid || res_tready) begin
        if (res_on && res_offer < pairs_total * PAIR_BEATS && $urandom_range(0, 99) >= res_gap) begin
          res_tvalid <= 1'b1;
          res_tdata  <= residuals[res_offer];
          res_tlast  <= res_offer % PLANE_BEATS == PLANE_BEATS - 1;
        end else begin
          res_tvalid <= 1'b0;
        end
      end
    end
  end

  // RESULTS
  // The checker compares each accepted beat, counts out_done and drives out_tready. hold_after stops
  // taking results once that many have been taken.
  int     beats_expected = 0;
  int     taken = 0;
  int     done_count = 0;
  longint last_taken_at = 0;
  int     hold_after = -1;
  int     final_hold = 0;       // cycles out_tready stays low with the last three beats waiting
  bit     checking = 1'b0;

  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (out_tvalid && out_tready) begin
        if (taken >= beats_expected) begin
          fail("result beat beyond the end of the run");
        end else begin
          if (out_tdata !== sum_beat(taken / PAIR_BEATS, taken % PAIR_BEATS, residuals[taken])) begin
            fail($sformatf("beat %0d is %016h, expected %016h", taken, out_tdata,
                           sum_beat(taken / PAIR_BEATS, taken % PAIR_BEATS, residuals[taken])));
          end
          if (out_tlast !== (taken % PLANE_BEATS == PLANE_BEATS - 1)) begin
            fail($sformatf("beat %0d has tlast %0b", taken, out_tlast));
          end
        end
        taken = taken + 1;
        last_taken_at = cycle;
      end
      if (out_done) begin
        done_count++;
        if (taken != beats_expected || last_taken_at != cycle - 1) begin
          fail($sformatf("out_done after %0d of %0d beats, the last taken at cycle %0d", taken, beats_expected,
                         last_taken_at));
        end
      end
      if (err_res_tlast) begin
        fail("residual tlast error flagged on a correct stream");
      end
      if (hold_after < 0 && done_count == 0 && cycle - last_taken_at > 5000) begin
        $fatal(1, "FAIL: no result and no out_done for 5000 cycles, %0d of %0d beats taken", taken,
               beats_expected);
      end
    end

    if (hold_after >= 0 && taken >= hold_after) begin
      out_tready <= 1'b0;
    end else if (final_hold > 0 && taken == beats_expected - 3) begin
      out_tready <= 1'b0;
      final_hold = final_hold - 1;
    end else begin
      out_tready <= $urandom_range(0, 99) >= out_stall;
    end
  end

  // RUN CONTROL
  // The bench drives its controls at the falling edge.
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  task automatic start_run(input int run);
    @(negedge clk);
    run_batches    = 8'(batches);
    cfg_out_shift  = 5'(shift);
    run_start      = 1'b1;
    feed_restart   = 1'b1;
    pairs_total    = batches * BATCH_PAIRS;
    taken          = 0;
    done_count     = 0;
    last_taken_at  = cycle;
    beats_expected = batches * BATCH_PAIRS * PAIR_BEATS;
    checking       = 1'b1;
    @(negedge clk);
    run_start      = 1'b0;
    feed_restart   = 1'b0;
    $display("run %0d: %0d batches, output shift %0d, seed %0d", run, batches, shift, seed);
  endtask

  task automatic whole_run(input int run);
    make_data(batches * BATCH_PAIRS);
    start_run(run);
    rows_on = 1'b1;
    res_on  = 1'b1;
    wait (done_count != 0);
    repeat (20) @(negedge clk);
    if (taken != beats_expected || done_count != 1) begin
      fail($sformatf("run %0d ended with %0d of %0d beats and %0d out_done pulses", run, taken, beats_expected,
                     done_count));
    end
    $display("run %0d: %0d beats checked, out_done after the last", run, taken);
  endtask

  // FINAL STALL
  // The run's last beat waits in the beat register behind a full port and skid register.
  task automatic test_final_stall();
    core_reset(16);
    final_hold = 40;
    whole_run(0);
    if (final_hold != 0) begin
      fail($sformatf("the stall before the last beats did not happen, %0d cycles left", final_hold));
    end
  endtask

  // RESET IN MID-DRAIN
  // The results stop with a pair part-drained. After a core reset and with no start, the idle output
  // register holds beat 0 of the first pair buffer plus the first residual entry: the drain restarts
  // there, as it does at a start.
  task automatic test_reset_drain();
    int          issued;
    int          last_even;
    int          residual_index;
    logic [63:0] expected;
    core_reset(16);
    make_data(batches * BATCH_PAIRS);
    hold_after = stop_at;
    start_run(0);
    rows_on = 1'b1;
    res_on  = 1'b1;

    // Rows and residuals stop ahead of the drain, so that every write has landed before the reset.
    wait (taken >= stop_at);
    issued = stop_at + 3;
    wait (rows_sent * PAIR_BEATS >= issued + PAIR_BEATS && res_taken >= issued + 4);
    rows_on = 1'b0;
    res_on  = 1'b0;
    repeat (100) @(negedge clk);
    if (!out_tvalid || taken != stop_at) begin
      fail($sformatf("the results did not stop at beat %0d (%0d taken)", stop_at, taken));
    end
    $display("results held at beat %0d: pair %0d beat %0d drains next, %0d pairs and %0d residuals in",
             stop_at, issued / PAIR_BEATS, issued % PAIR_BEATS, rows_sent, res_taken);
    if (issued % PAIR_BEATS == 0 || issued / PAIR_BEATS % 3 == 0) begin
      fail("the reset must come in mid-pair and with another pair buffer draining");
    end

    checking = 1'b0;
    core_reset(16);
    hold_after = -1;
    repeat (10) @(negedge clk);

    // the last pair written to buffer 0, and the last residual written to entry 0
    last_even = (rows_sent - 1) / 3 * 3;
    residual_index = (res_taken - 1) / 8 * 8;
    expected = sum_beat(last_even, 0, residuals[residual_index]);
    $display("idle out_tdata after the reset %016h, expected %016h (pair %0d beat 0, residual %0d)", out_tdata,
             expected, last_even, residual_index);
    if (out_tvalid !== 1'b0) begin
      fail("out_tvalid high after the core reset");
    end
    if (out_tdata !== expected) begin
      fail($sformatf("idle out_tdata after the core reset is %016h, expected beat 0 of pair buffer 0, %016h",
                     out_tdata, expected));
    end

    whole_run(1);
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "FAIL: no +test");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("shift=%d", shift));
    void'($value$plusargs("out_stall=%d", out_stall));
    void'($value$plusargs("stop_at=%d", stop_at));
    void'($urandom(seed));
    if (batches < 1 || batches > 2) begin
      $fatal(1, "FAIL: batches must be 1 or 2");
    end
    case (test)
      "final_stall": test_final_stall();
      "reset_drain": test_reset_drain();
      default:       $fatal(1, "FAIL: unknown test %s", test);
    endcase
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "FAIL: timeout with %0d of %0d beats taken, %0d out_done pulses", taken, beats_expected, done_count);
  end

endmodule
