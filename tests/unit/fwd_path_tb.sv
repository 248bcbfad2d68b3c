// Unit testbench of the activation port and the forward engine against the reference model's mode words.
`timescale 1ns / 1ps

module fwd_path_tb;

  // CLOCK

  logic clk = 1'b0;
  logic clock_enable = 1'b1;
  longint cycle = 0;

  always begin
    #0.357;
    if (clock_enable) begin
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST

  logic         rst_n = 1'b0;
  logic         cg_test = 1'b0;
  logic         run_start = 1'b0;
  logic [7:0]   run_batches = 8'd1;
  logic [4:0]   cfg_fwd_row_shift = '0;
  logic [4:0]   cfg_fwd_col_shift = '0;

  logic [63:0]  act_tdata = '0;
  logic         act_tvalid = 1'b0;
  logic         act_tlast = 1'b0;
  logic         act_tready;
  logic         err_act_tlast;

  logic         pair_ready;
  logic         pair_take;
  logic         pixel_valid;
  logic         pixel_first;
  logic [7:0]   pixel_a;
  logic [7:0]   pixel_b;

  logic         mode_we;
  logic         mode_wbank;
  logic [8:0]   mode_waddr;
  logic [255:0] mode_wdata;
  logic [1:0]   mode_set;
  logic [1:0]   mode_full;

  act_ingress u_act_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .act_tdata     (act_tdata),
    .act_tvalid    (act_tvalid),
    .act_tlast     (act_tlast),
    .act_tready    (act_tready),
    .err_act_tlast (err_act_tlast),
    .pair_ready    (pair_ready),
    .pair_take     (pair_take),
    .pixel_valid   (pixel_valid),
    .pixel_first   (pixel_first),
    .pixel_a       (pixel_a),
    .pixel_b       (pixel_b)
  );

  fwd_engine u_fwd_engine (
    .clk               (clk),
    .rst_n             (rst_n),
    .cg_test           (cg_test),
    .run_start         (run_start),
    .run_batches       (run_batches),
    .cfg_fwd_row_shift (cfg_fwd_row_shift),
    .cfg_fwd_col_shift (cfg_fwd_col_shift),
    .pair_ready        (pair_ready),
    .pair_take         (pair_take),
    .pixel_valid       (pixel_valid),
    .pixel_first       (pixel_first),
    .pixel_a           (pixel_a),
    .pixel_b           (pixel_b),
    .mode_we           (mode_we),
    .mode_wbank        (mode_wbank),
    .mode_waddr        (mode_waddr),
    .mode_wdata        (mode_wdata),
    .mode_set          (mode_set),
    .mode_full         (mode_full)
  );

  // CASE DATA

  localparam int MAX_BATCHES = 3;

  string        vector_dir;
  logic [63:0]  act_beat [MAX_BATCHES * 4096];
  logic [255:0] mode_word [MAX_BATCHES * 512];
  int           case_batches;
  int           case_shift;
  int           failures = 0;
  int           passed_cases = 0;
  int           failed_cases = 0;

  task automatic load_case(string name);
    int fd;
    int fields;
    fd = $fopen({vector_dir, "/", name, ".cfg"}, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s/%s.cfg, run tests/unit/fwd_path_vectors.py first", vector_dir, name);
    end
    fields = $fscanf(fd, "%d %h", case_batches, case_shift);
    $fclose(fd);
    if (fields != 2 || case_batches < 1 || case_batches > MAX_BATCHES) begin
      $fatal(1, "bad case file %s.cfg", name);
    end
    $readmemh({vector_dir, "/", name, ".act.hex"}, act_beat, 0, case_batches * 4096 - 1);
    $readmemh({vector_dir, "/", name, ".modes.hex"}, mode_word, 0, case_batches * 512 - 1);
  endtask

  task automatic fail(string message);
    $display("ERROR at cycle %0d: %s", cycle, message);
    failures++;
  endtask

  // The bench changes its controls just after a rising edge, drives the stream on the falling edge and
  // samples on the rising edge, so no two of them meet in one time step.
  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  // ACTIVATION DRIVER
  //
  // A beat stays on the bus until it is taken. Between beats the driver leaves a gap with the chance
  // gap_percent, and beats listed in flip_beat are sent with tlast inverted.

  int   send_next = 0;
  int   send_limit = 0;
  int   gap_percent = 0;
  int   flip_beat [2] = '{-1, -1};
  logic beat_taken = 1'b0;
  logic driver_clear = 1'b0;
  int   taken_in_reset = 0;

  always @(posedge clk) begin
    beat_taken <= act_tvalid && act_tready;
    if (act_tvalid && act_tready && !rst_n) begin
      taken_in_reset <= taken_in_reset + 1;
    end
  end

  always @(negedge clk) begin
    if (driver_clear) begin
      send_next = 0;
      act_tvalid <= 1'b0;
    end else if (beat_taken) begin
      send_next = send_next + 1;
    end
    if (!driver_clear && (!act_tvalid || beat_taken)) begin
      if (send_next < send_limit && $urandom_range(99) >= gap_percent) begin
        act_tvalid <= 1'b1;
        act_tdata <= act_beat[send_next];
        act_tlast <= (send_next % 128 == 127) ^ (send_next == flip_beat[0] || send_next == flip_beat[1]);
      end else begin
        act_tvalid <= 1'b0;
      end
    end
  end

  // MODE-BUFFER SINK
  //
  // Every word is checked in write order, which is address order within a batch. A bank stays full for
  // clear_delay cycles after its set, as if the mixer were reading it, and force_full holds a bank full.

  int         write_count = 0;
  int         set_count = 0;
  int         tlast_errors = 0;
  int         clear_delay = 100;
  int         clear_count [2] = '{0, 0};
  logic [1:0] sink_full = '0;
  logic [1:0] force_full = '0;
  logic       sink_clear = 1'b0;
  logic       expect_writes = 1'b0;
  longint     plane_time [MAX_BATCHES * 32];
  longint     set_time [MAX_BATCHES];

  assign mode_full = sink_full | force_full;

  always @(posedge clk) begin
    if (sink_clear) begin
      sink_full <= '0;
      write_count <= 0;
      set_count <= 0;
      tlast_errors <= 0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (mode_set[k]) begin
          sink_full[k] <= 1'b1;
          clear_count[k] = clear_delay;
        end else if (sink_full[k]) begin
          if (clear_count[k] == 0) begin
            sink_full[k] <= 1'b0;
          end else begin
            clear_count[k] = clear_count[k] - 1;
          end
        end
      end

      if (err_act_tlast) begin
        tlast_errors <= tlast_errors + 1;
      end

      if (mode_set != 2'b00) begin
        if (mode_set == 2'b11) begin
          fail("both mode_set bits at once");
        end else if (write_count == 0 || write_count % 512 != 0 || set_count != write_count / 512 - 1) begin
          fail($sformatf("mode_set after %0d words and %0d sets", write_count, set_count));
        end else if (mode_set[(write_count / 512 - 1) % 2] != 1'b1) begin
          fail($sformatf("mode_set %b for batch %0d", mode_set, write_count / 512 - 1));
        end
        if (set_count < MAX_BATCHES) begin
          set_time[set_count] = cycle;
        end
        set_count <= set_count + 1;
      end

      if (mode_we) begin
        if (!expect_writes) begin
          fail("mode-buffer write outside a run");
        end else if (write_count >= case_batches * 512) begin
          fail("more mode-buffer words than the run has");
        end else begin
          if (mode_full[mode_wbank]) begin
            fail($sformatf("write to full bank %0d", mode_wbank));
          end
          if (mode_wbank != 1'((write_count / 512) % 2) || mode_waddr != 9'(write_count % 512)) begin
            fail($sformatf("word %0d written to bank %0d address %0d", write_count, mode_wbank, mode_waddr));
          end
          if (mode_wdata != mode_word[write_count]) begin
            fail($sformatf("word %0d (batch %0d address %0d) is %h, model %h", write_count,
                           write_count / 512, write_count % 512, mode_wdata, mode_word[write_count]));
          end
          if (write_count % 16 == 0) begin
            plane_time[write_count / 16] = cycle;
          end
        end
        write_count <= write_count + 1;
      end
    end
  end

  // PORT RULE IN RESET

  always @(posedge clk) begin
    if (!rst_n && act_tready) begin
      fail("act_tready high in reset");
    end
  end

  // CASE CONTROL

  task automatic start_case(string name, int gaps, int delay);
    load_case(name);
    step();
    sink_clear = 1'b1;
    driver_clear = 1'b1;
    force_full = '0;
    clear_delay = delay;
    gap_percent = gaps;
    send_limit = 0;
    flip_beat = '{-1, -1};
    run_batches = 8'(case_batches);
    cfg_fwd_row_shift = 5'(case_shift);
    cfg_fwd_col_shift = 5'(case_shift >> 8);
    step();
    sink_clear = 1'b0;
    driver_clear = 1'b0;
    expect_writes = 1'b1;
    run_start = 1'b1;
    step();
    run_start = 1'b0;
    $display("case %s: %0d batches, FWD_SHIFT %04h, gaps %0d%%", name, case_batches, case_shift, gaps);
  endtask

  task automatic wait_for(string what, int limit, ref int count, input int target);
    int waited = 0;
    while (count < target && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (count < target) begin
      fail($sformatf("timed out after %0d cycles waiting for %s (%0d of %0d)", limit, what, count, target));
    end
  endtask

  task automatic finish_case(int tlast_expected);
    wait_for("mode words", 400000, write_count, case_batches * 512);
    wait_for("mode sets", 2000, set_count, case_batches);
    repeat (200) @(posedge clk);
    if (send_next != case_batches * 4096) begin
      fail($sformatf("%0d activation beats taken, %0d sent", send_next, case_batches * 4096));
    end
    if (act_tready) begin
      fail("act_tready high after the run's last beat");
    end
    if (write_count != case_batches * 512) begin
      fail($sformatf("%0d mode words written, %0d expected", write_count, case_batches * 512));
    end
    if (tlast_errors != tlast_expected) begin
      fail($sformatf("%0d tlast errors flagged, %0d expected", tlast_errors, tlast_expected));
    end
    expect_writes = 1'b0;
  endtask

  task automatic report_case(string name, int earlier_failures);
    if (failures == earlier_failures) begin
      passed_cases++;
      $display("case %s: passed, %0d words checked", name, write_count);
    end else begin
      failed_cases++;
      $display("case %s: FAILED", name);
    end
  endtask

  // CASES

  task automatic case_full_rate();
    int earlier_failures;
    longint span;
    int intervals;
    int planes;
    int shortest;
    int longest;
    earlier_failures = failures;
    start_case("full_rate", 0, 2000);
    send_limit = case_batches * 4096;
    finish_case(0);

    // The first plane and the last one have no steady neighbours, so they are left out.
    planes = case_batches * 32;
    shortest = 1 << 30;
    longest = 0;
    for (int p = 1; p < planes - 2; p++) begin
      int interval;
      interval = int'(plane_time[p + 1] - plane_time[p]);
      shortest = interval < shortest ? interval : shortest;
      longest = interval > longest ? interval : longest;
    end
    span = plane_time[planes - 2] - plane_time[1];
    intervals = planes - 3;
    $display("FIGURE fwd_plane_cycles %0d", int'(span / longint'(intervals)));
    $display("plane intervals from plane 1 to %0d: %0d to %0d cycles", planes - 2, shortest, longest);
    if (shortest != 768 || longest != 768) begin
      fail("steady plane interval is not 768 cycles");
    end
    report_case("full_rate", earlier_failures);
  endtask

  task automatic case_gaps();
    int earlier_failures;
    earlier_failures = failures;
    start_case("gaps", 0, 500);
    flip_beat = '{200, 5 * 128 + 127};
    send_limit = case_batches * 4096;
    while (send_next < send_limit) begin
      gap_percent = $urandom_range(4) * 22;
      repeat (300) @(posedge clk);
    end
    finish_case(2);
    report_case("gaps", earlier_failures);
  endtask

  task automatic case_late();
    int earlier_failures;
    int words;
    earlier_failures = failures;
    start_case("late", 0, 500);
    send_limit = 4096;
    wait_for("the first batch's mode set", 40000, set_count, 1);
    repeat (3000) @(posedge clk);
    words = write_count;
    if (words != 512) begin
      fail($sformatf("%0d words written before the second batch was sent", words));
    end
    send_limit = case_batches * 4096;
    finish_case(0);
    report_case("late", earlier_failures);
  endtask

  task automatic case_blocked();
    int earlier_failures;
    int words;
    earlier_failures = failures;
    start_case("blocked", 10, 30000);
    force_full = 2'b10;
    send_limit = case_batches * 4096;
    wait_for("the first batch's mode set", 60000, set_count, 1);
    repeat (4000) @(posedge clk);
    words = write_count;
    if (words != 512) begin
      fail($sformatf("%0d words written while bank 1 was held full", words));
    end
    step();
    force_full = 2'b00;
    finish_case(0);
    if (plane_time[64] < set_time[0] + 30000) begin
      fail("third batch written before its bank was cleared");
    end
    report_case("blocked", earlier_failures);
  endtask

  task automatic case_rows();
    int earlier_failures;
    earlier_failures = failures;
    start_case("rows", 0, 100);
    send_limit = case_batches * 4096;
    finish_case(0);
    report_case("rows", earlier_failures);
  endtask

  // The reset falls between clock edges in mid-run, first with the clock stopped. A beat is then offered in
  // the first cycle after the reset, and the run is repeated from its start.
  task automatic case_reset();
    int earlier_failures;
    int offered;
    earlier_failures = failures;
    start_case("reset", 30, 100);
    send_limit = case_batches * 4096;
    repeat (9000) @(posedge clk);
    @(negedge clk);
    while (!act_tready) begin
      @(negedge clk);
    end
    clock_enable = 1'b0;
    #0.2;
    rst_n = 1'b0;
    #0.01;
    if (act_tready) begin
      fail("act_tready still high after the reset fell with the clock stopped");
    end
    #5;
    clock_enable = 1'b1;
    repeat (2) step();
    expect_writes = 1'b0;
    repeat (18) step();
    offered = send_next;
    send_limit = send_next + 1;
    rst_n = 1'b1;
    repeat (20) step();
    if (send_next != offered) begin
      fail("a beat was taken after the reset without a run");
    end
    if (taken_in_reset != 0) begin
      fail("a beat was taken in reset");
    end
    start_case("reset", 30, 100);
    send_limit = case_batches * 4096;
    finish_case(0);
    report_case("reset", earlier_failures);
  endtask

  // SEQUENCE

  initial begin
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
      $fatal(1, "give +vectors=DIR, the folder written by tests/unit/fwd_path_vectors.py");
    end
    repeat (20) step();
    rst_n = 1'b1;
    repeat (5) step();

    case_full_rate();
    case_gaps();
    case_late();
    case_blocked();
    case_rows();
    case_reset();

    $display("%0d passed, %0d failed", passed_cases, failed_cases);
    if (failures != 0) begin
      $fatal(1, "forward path test failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "forward path test did not finish");
  end

endmodule
