// Bit-exact test of the mixing path from the mode buffer's write port to the mixed buffer's read port.
`ifndef FNO_LANES
`define FNO_LANES 8
`endif

module mix_path_tb;

  localparam int LANES        = `FNO_LANES;
  localparam int GROUPS       = 32 / LANES;
  localparam int GROUP_BITS   = $clog2(GROUPS);
  localparam int WORDS        = 512;
  localparam int MAX_BATCHES  = 4;
  localparam int BATCH_BEATS  = 8192;
  localparam int GROUP_ISSUES = 4096;
  localparam int ENGINE_BATCH = 24576;
  localparam int SHOWN        = 10;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // SETTINGS
  string     folder;
  int        batches;
  int        seed;
  int        wamp;
  int        out_shift;
  int        weight_gap;
  int        mode_gap;
  int        read_gap;
  int        mode_delay;
  int        read_delay;
  int        bad_tlast;
  int        timeout;
  bit        pattern_rows;
  bit        reset_first;
  string     pattern;

  logic [255:0] mode_words  [MAX_BATCHES * WORDS];
  logic [255:0] mixed_words [MAX_BATCHES * WORDS];

  // DUT PORTS
  logic         rst_n;
  logic         run_start;
  logic [7:0]   run_batches;
  logic [4:0]   cfg_mix_shift;
  logic         mode_we;
  logic         mode_wbank;
  logic [8:0]   mode_waddr;
  logic [255:0] mode_wdata;
  logic [1:0]   mode_set;
  logic [1:0]   mode_full;
  logic [255:0] wgt_tdata;
  logic         wgt_tvalid;
  logic         wgt_tlast;
  logic         wgt_tready;
  logic         err_wgt_tlast;
  logic         inv_rd_en;
  logic         inv_rd_bank;
  logic [8:0]   inv_rd_addr;
  logic [1:0]   inv_clear;
  logic [255:0] mixed_rdata;
  logic [1:0]   mixed_full;

  // MIXER WIRING
  logic [1:0]                 mode_clear;
  logic                       gather_enable;
  logic                       gather_bank;
  logic [8:0]                 gather_addr;
  logic [2:0]                 gather_select;
  logic [31:0]                broadcast_mode;
  logic [1:0]                 weight_full;
  logic [1:0]                 weight_clear;
  logic                       weight_read;
  logic                       weight_read_bank;
  logic [6+$clog2(8/LANES):0] weight_read_index;
  logic [LANES*16-1:0]        lane_weights;
  logic                       load_weight;
  logic                       load_product;
  logic                       load_sum;
  logic                       acc_valid;
  logic                       acc_first;
  logic                       load_round;
  logic                       load_result;
  logic [4:0]                 shift_amount;
  logic [31:0]                half_mask;
  logic [31:0]                below_mask;
  logic [31:0]                odd_mask;
  logic [LANES*32-1:0]        lane_results;
  logic                       mixw_we;
  logic                       mixw_bank;
  logic [8:0]                 mixw_addr;
  logic [255:0]               mixw_data;
  logic [1:0]                 mixw_set;

  mode_buffer u_mode_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (1'b0),
    .run_start      (run_start),
    .mode_we        (mode_we),
    .mode_wbank     (mode_wbank),
    .mode_waddr     (mode_waddr),
    .mode_wdata     (mode_wdata),
    .mode_set       (mode_set),
    .mode_clear     (mode_clear),
    .mode_full      (mode_full),
    .gather_enable  (gather_enable),
    .gather_bank    (gather_bank),
    .gather_addr    (gather_addr),
    .gather_select  (gather_select),
    .broadcast_mode (broadcast_mode)
  );

  weight_stage #(
    .LANES (LANES)
  ) u_weight_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (1'b0),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .wgt_tdata         (wgt_tdata),
    .wgt_tvalid        (wgt_tvalid),
    .wgt_tlast         (wgt_tlast),
    .wgt_tready        (wgt_tready),
    .err_wgt_tlast     (err_wgt_tlast),
    .weight_read       (weight_read),
    .weight_read_bank  (weight_read_bank),
    .weight_read_index (weight_read_index),
    .weight_clear      (weight_clear),
    .weight_full       (weight_full),
    .lane_weights      (lane_weights)
  );

  mix_ctrl #(
    .LANES (LANES)
  ) u_mix_ctrl (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (1'b0),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_mix_shift     (cfg_mix_shift),
    .mode_full         (mode_full),
    .mode_clear        (mode_clear),
    .gather_enable     (gather_enable),
    .gather_bank       (gather_bank),
    .gather_addr       (gather_addr),
    .gather_select     (gather_select),
    .weight_full       (weight_full),
    .weight_clear      (weight_clear),
    .weight_read       (weight_read),
    .weight_read_bank  (weight_read_bank),
    .weight_read_index (weight_read_index),
    .load_weight       (load_weight),
    .load_product      (load_product),
    .load_sum          (load_sum),
    .acc_valid         (acc_valid),
    .acc_first         (acc_first),
    .load_round        (load_round),
    .load_result       (load_result),
    .shift_amount      (shift_amount),
    .half_mask         (half_mask),
    .below_mask        (below_mask),
    .odd_mask          (odd_mask),
    .lane_results      (lane_results),
    .mixed_full        (mixed_full),
    .mixw_we           (mixw_we),
    .mixw_bank         (mixw_bank),
    .mixw_addr         (mixw_addr),
    .mixw_data         (mixw_data),
    .mixw_set          (mixw_set)
  );

  for (genvar i = 0; i < LANES; i++) begin : gen_lane
    mix_lane u_mix_lane (
      .clk            (clk),
      .cg_test        (1'b0),
      .shift_amount   (shift_amount),
      .half_mask      (half_mask),
      .below_mask     (below_mask),
      .odd_mask       (odd_mask),
      .weight_word    (lane_weights[16*i +: 16]),
      .broadcast_mode (broadcast_mode),
      .load_weight    (load_weight),
      .load_product   (load_product),
      .load_sum       (load_sum),
      .acc_valid      (acc_valid),
      .acc_first      (acc_first),
      .load_round     (load_round),
      .load_result    (load_result),
      .result         (lane_results[32*i +: 32])
    );
  end

  mixed_buffer u_mixed_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .run_start   (run_start),
    .mixw_we     (mixw_we),
    .mixw_bank   (mixw_bank),
    .mixw_addr   (mixw_addr),
    .mixw_data   (mixw_data),
    .mixw_set    (mixw_set),
    .inv_rd_en   (inv_rd_en),
    .inv_rd_bank (inv_rd_bank),
    .inv_rd_addr (inv_rd_addr),
    .inv_clear   (inv_clear),
    .mixed_rdata (mixed_rdata),
    .mixed_full  (mixed_full)
  );

  // CYCLE COUNT
  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // WEIGHT GENERATOR
  logic [31:0] weight_state;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] raw;
    logic [255:0] beat;
    for (int i = 0; i < 8; i++) begin
      weight_state = xorshift(weight_state);
      raw[32*i +: 32] = weight_state;
    end
    for (int i = 0; i < 32; i++) begin
      beat[8*i +: 8] = $signed(raw[8*i +: 8]) >>> wamp;
    end
    return beat;
  endfunction

  // Identity weights: W[o][c][m] is 1 when o equals c.
  function automatic logic [255:0] pattern_beat(input int beat_index);
    logic [255:0] beat;
    int           field;
    int           issue;
    int           output_channel;
    int           input_channel;
    beat = '0;
    for (int f = 0; f < 16; f++) begin
      field          = 16 * (beat_index % BATCH_BEATS) + f;
      issue          = field / LANES;
      input_channel  = issue % 32;
      output_channel = LANES * (issue / GROUP_ISSUES) + field % LANES;
      if (output_channel == input_channel) begin
        beat[16*f +: 16] = 16'h0001;
      end
    end
    return beat;
  endfunction

  // RUN CONTROL
  event start_sources;
  bit   weights_sent;
  bit   modes_sent;
  bit   reads_done;
  int   words_checked;
  int   beats_taken;
  int   tlast_errors;

  always @(posedge clk) begin
    if (rst_n && wgt_tvalid && wgt_tready) begin
      beats_taken++;
    end
    if (rst_n && err_wgt_tlast) begin
      tlast_errors++;
    end
  end

  // A beat offered while rst_n is low must never be taken, even between clock edges.
  always @(negedge rst_n) begin
    #1;
    if (wgt_tready !== 1'b0) begin
      errors++;
      $display("wgt_tready still high after rst_n fell at %0t", $time);
    end
  end

  always @(posedge clk) begin
    if (!rst_n && wgt_tready) begin
      errors++;
      $display("cycle %0d: wgt_tready high in reset", cycle);
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    batches     = 1;
    seed        = 1;
    wamp        = 3;
    out_shift   = 0;
    weight_gap  = 0;
    mode_gap    = 0;
    read_gap    = 0;
    mode_delay  = 0;
    read_delay  = 0;
    bad_tlast   = -1;
    pattern     = "";
    reset_first = 1'b0;
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wamp=%d", wamp));
    void'($value$plusargs("out_shift=%h", out_shift));
    void'($value$plusargs("weight_gap=%d", weight_gap));
    void'($value$plusargs("mode_gap=%d", mode_gap));
    void'($value$plusargs("read_gap=%d", read_gap));
    void'($value$plusargs("mode_delay=%d", mode_delay));
    void'($value$plusargs("read_delay=%d", read_delay));
    void'($value$plusargs("bad_tlast=%d", bad_tlast));
    void'($value$plusargs("pattern=%s", pattern));
    reset_first  = $test$plusargs("reset_first");
    pattern_rows = pattern == "rows";
    if (batches < 1 || batches > MAX_BATCHES) begin
      $fatal(1, "+batches must be 1 to %0d", MAX_BATCHES);
    end
    $readmemh({folder, "/mode_words.hex"}, mode_words, 0, batches * WORDS - 1);
    $readmemh({folder, "/mixed_words.hex"}, mixed_words, 0, batches * WORDS - 1);
    timeout = batches * (GROUPS * GROUP_ISSUES * (100 + weight_gap) / 100 * 3 + 20000) + mode_delay + read_delay * batches;

    rst_n         = 1'b0;
    run_start     = 1'b0;
    run_batches   = 8'(batches);
    cfg_mix_shift = 5'(out_shift);
    wgt_tvalid    = 1'b0;
    wgt_tlast     = 1'b0;
    wgt_tdata     = '0;
    mode_we       = 1'b0;
    mode_wbank    = 1'b0;
    mode_waddr    = '0;
    mode_wdata    = '0;
    mode_set      = 2'b00;
    inv_rd_en     = 1'b0;
    inv_rd_bank   = 1'b0;
    inv_rd_addr   = '0;
    inv_clear     = 2'b00;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // A first run is cut by a reset in mid-stream, between clock edges, and must leave nothing behind.
    if (reset_first) begin
      repeat (3) @(negedge clk);
      run_start = 1'b1;
      @(negedge clk);
      run_start = 1'b0;
      weight_state = 32'h1234_5678;
      for (int k = 0; k < 300; k++) begin
        wgt_tvalid = 1'b1;
        wgt_tlast  = 1'b0;
        wgt_tdata  = random_beat();
        @(negedge clk);
      end
      #3;
      rst_n = 1'b0;
      repeat (16) @(negedge clk);
      wgt_tvalid = 1'b0;
      rst_n = 1'b1;
      $display("first run cut by reset after %0d beats", beats_taken);
      beats_taken = 0;
    end

    repeat (3) @(negedge clk);
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    -> start_sources;
  end

  // WEIGHT SOURCE
  initial begin
    @(start_sources);
    weight_state = 32'(seed * 32'd2654435761 + 2 * 32'd2246822519);
    if (weight_state == 0) begin
      weight_state = 32'd1;
    end
    for (int beat = 0; beat < batches * BATCH_BEATS; beat++) begin
      while (chance(weight_gap)) begin
        wgt_tvalid = 1'b0;
        wgt_tdata  = {8{$urandom()}};
        @(negedge clk);
      end
      wgt_tvalid = 1'b1;
      wgt_tdata  = pattern_rows ? pattern_beat(beat) : random_beat();
      wgt_tlast  = (beat % BATCH_BEATS == BATCH_BEATS - 1) ^ (beat == bad_tlast);
      @(posedge clk);
      while (!wgt_tready) begin
        @(posedge clk);
      end
      @(negedge clk);
    end
    wgt_tvalid   = 1'b0;
    wgt_tlast    = 1'b0;
    weights_sent = 1'b1;
  end

  // MODE SOURCE
  initial begin
    @(start_sources);
    for (int b = 0; b < batches; b++) begin
      repeat (mode_delay) @(negedge clk);
      while (mode_full[b % 2]) begin
        @(negedge clk);
      end
      for (int w = 0; w < WORDS; w++) begin
        while (chance(mode_gap)) begin
          mode_we = 1'b0;
          @(negedge clk);
        end
        mode_we    = 1'b1;
        mode_wbank = 1'(b % 2);
        mode_waddr = 9'(w);
        mode_wdata = mode_words[b * WORDS + w];
        @(negedge clk);
      end
      mode_we = 1'b0;
      @(negedge clk);
      mode_set[b % 2] = 1'b1;
      @(negedge clk);
      mode_set = 2'b00;
    end
    modes_sent = 1'b1;
  end

  // MIXED BUFFER READER
  logic       check_valid;
  logic [8:0] check_addr;
  int         check_batch;

  initial begin
    check_valid = 1'b0;
    @(start_sources);
    for (int b = 0; b < batches; b++) begin
      while (!mixed_full[b % 2]) begin
        @(negedge clk);
      end
      repeat (read_delay) @(negedge clk);
      check_batch = b;
      for (int w = 0; w < WORDS; w++) begin
        while (chance(read_gap)) begin
          inv_rd_en   = 1'b0;
          inv_rd_addr = 9'($urandom());
          @(negedge clk);
        end
        inv_rd_en   = 1'b1;
        inv_rd_bank = 1'(b % 2);
        inv_rd_addr = 9'(w);
        @(negedge clk);
      end
      inv_rd_en = 1'b0;
      @(negedge clk);
      inv_clear[b % 2] = 1'b1;
      @(negedge clk);
      inv_clear = 2'b00;
    end
    reads_done = 1'b1;
  end

  always @(posedge clk) begin
    check_valid <= inv_rd_en;
    check_addr  <= inv_rd_addr;
    if (check_valid) begin
      check_word(check_batch, int'(check_addr));
    end
  end

  task automatic check_word(input int b, input int address);
    logic [255:0] expected;
    expected = mixed_words[b * WORDS + address];
    words_checked++;
    if (mixed_rdata !== expected) begin
      errors++;
      if (errors <= SHOWN) begin
        $display("batch %0d word %0d:", b, address);
        for (int s = 0; s < 8; s++) begin
          if (mixed_rdata[32*s +: 32] !== expected[32*s +: 32]) begin
            $display("  slot %0d: got %0d %0d, expected %0d %0d", s,
                     $signed(mixed_rdata[32*s +: 16]), $signed(mixed_rdata[32*s+16 +: 16]),
                     $signed(expected[32*s +: 16]), $signed(expected[32*s+16 +: 16]));
          end
        end
      end
    end
  endtask

  // ACCUMULATOR HOLD
  // Stalls fall on bank boundaries, which are mode boundaries, so a wrong hold would not show in
  // the results. Every accumulator is therefore checked to keep its value through each bubble.
  int holds_checked = 0;

  for (genvar i = 0; i < LANES; i++) begin : gen_hold_check
    logic [63:0] acc_before;
    logic [63:0] acc_now;
    bit          hold_pending = 1'b0;

    assign acc_now = {gen_lane[i].u_mix_lane.acc_im, gen_lane[i].u_mix_lane.acc_re};

    always @(posedge clk) begin
      if (hold_pending) begin
        holds_checked++;
        if (acc_now !== acc_before) begin
          errors++;
          $display("cycle %0d: lane %0d accumulator changed without a valid product", cycle, i);
        end
      end
      hold_pending = rst_n && !acc_valid;
      acc_before   = acc_now;
    end
  end

  // ISSUE MONITOR
  // Issue cycles per group are counted from the group's first issue to its last.
  int group_first [MAX_BATCHES * 16];
  int group_last  [MAX_BATCHES * 16];
  int batch_first [MAX_BATCHES];
  int batch_last  [MAX_BATCHES];
  int issue_batch = 0;
  int issues      = 0;
  int group_seen  = -1;

  always @(posedge clk) begin
    int g;
    if (rst_n && u_mix_ctrl.issue_valid) begin
      g = issue_batch * GROUPS + int'(u_mix_ctrl.issue_index[12 +: GROUP_BITS]);
      if (g != group_seen) begin
        group_first[g] = cycle;
        group_seen     = g;
      end
      if (u_mix_ctrl.issue_index == '0) begin
        batch_first[issue_batch] = cycle;
      end
      group_last[g] = cycle;
      issues++;
      if (&u_mix_ctrl.issue_index) begin
        batch_last[issue_batch] = cycle;
        issue_batch++;
      end
    end
  end

  // RESULT
  initial begin
    int span;
    int span_min;
    int span_max;
    int batch_span;
    int batch_limit;

    @(start_sources);
    fork
      wait (weights_sent && modes_sent && reads_done);
      begin
        repeat (timeout) @(posedge clk);
        errors++;
        $display("timeout after %0d cycles: %0d beats taken, %0d issues, %0d words checked",
                 timeout, beats_taken, issues, words_checked);
      end
    join_any
    repeat (20) @(posedge clk);

    // end of run
    if (words_checked != batches * WORDS) begin
      errors++;
      $display("%0d words checked, expected %0d", words_checked, batches * WORDS);
    end
    if (beats_taken != batches * BATCH_BEATS || wgt_tready) begin
      errors++;
      $display("%0d beats taken, expected %0d, wgt_tready %0b after the run", beats_taken, batches * BATCH_BEATS, wgt_tready);
    end
    if (tlast_errors != (bad_tlast >= 0 && bad_tlast < batches * BATCH_BEATS ? 1 : 0)) begin
      errors++;
      $display("%0d tlast errors flagged, bad tlast at beat %0d", tlast_errors, bad_tlast);
    end
    if (issues != batches * GROUPS * GROUP_ISSUES) begin
      errors++;
      $display("%0d issues, expected %0d", issues, batches * GROUPS * GROUP_ISSUES);
    end

    // issue rate
    span_min = 1 << 30;
    span_max = 0;
    for (int g = 0; g < batches * GROUPS; g++) begin
      span = group_last[g] - group_first[g] + 1;
      span_min = span < span_min ? span : span_min;
      span_max = span > span_max ? span : span_max;
    end
    $display("FIGURE issue_cycles_per_group min %0d max %0d", span_min, span_max);
    for (int b = 0; b < batches; b++) begin
      batch_span = batch_last[b] - batch_first[b] + 1;
      $display("FIGURE batch_issue_cycles %0d batch %0d (%0.1f a plane)", batch_span, b, batch_span / 32.0);
    end
    for (int b = 1; b < batches; b++) begin
      $display("FIGURE batch_period %0d batch %0d", batch_first[b] - batch_first[b - 1], b);
    end

    // At eight lanes the engines set the rate. At fewer lanes an unstarved mixer issues every cycle.
    if (weight_gap == 0 && mode_delay == 0 && read_delay == 0) begin
      for (int b = 0; b < batches; b++) begin
        batch_span  = batch_last[b] - batch_first[b] + 1;
        batch_limit = LANES == 8 ? ENGINE_BATCH : GROUPS * GROUP_ISSUES;
        if (batch_span > batch_limit) begin
          errors++;
          $display("batch %0d took %0d issue cycles, limit %0d", b, batch_span, batch_limit);
        end
        if (b > 0 && batch_first[b] - batch_first[b - 1] > batch_limit) begin
          errors++;
          $display("batch %0d started %0d cycles after the one before, limit %0d", b, batch_first[b] - batch_first[b - 1], batch_limit);
        end
      end
      if (LANES < 8 && (span_min != GROUP_ISSUES || span_max != GROUP_ISSUES)) begin
        errors++;
        $display("group issue cycles %0d to %0d, expected %0d", span_min, span_max, GROUP_ISSUES);
      end
    end

    $display("lanes %0d, batches %0d, mix shift %0d: %0d words checked, %0d beats, %0d tlast errors flagged, %0d holds checked",
             LANES, batches, cfg_mix_shift, words_checked, beats_taken, tlast_errors, holds_checked);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
