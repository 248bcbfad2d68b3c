// Bit-exact test of the grade's FFT core in both directions against transforms from the reference model.
module fft_core_tb;

  localparam int WORDS       = 1 << 17;
  localparam int RECORD      = 65;
  localparam int RESET_AFTER = 20;
  localparam int SHOWN       = 10;
  localparam int LATENCY     = 49;   // four multiply stages in each of stages 0 to 2

  logic clk = 1'b0;
  int   errors [2];
  int   checked [2];
  bit   done [2];

  always #1 clk = ~clk;

  for (genvar direction = 0; direction < 2; direction++) begin : gen_direction

    localparam bit    INVERSE = direction == 1;
    localparam string NAME    = INVERSE ? "inverse" : "forward";

    logic               rst_n;
    logic               in_valid;
    logic               in_first;
    logic [4:0]         in_shift;
    logic signed [17:0] in_re;
    logic signed [17:0] in_im;
    logic               out_valid;
    logic               out_first;
    logic signed [17:0] out_re;
    logic signed [17:0] out_im;

    logic [35:0] vectors [WORDS];
    int          transforms;
    int          restart;
    bit          sent_all;
    int          cycle;
    int          input_cycle [$];
    int          expect_transform;
    int          expect_position;
    int          reset_cycles;

    fft_core #(
      .INVERSE (INVERSE)
    ) u_core (
      .clk       (clk),
      .rst_n     (rst_n),
      .cg_test   (1'b0),
      .in_valid  (in_valid),
      .in_first  (in_first),
      .in_shift  (in_shift),
      .in_re     (in_re),
      .in_im     (in_im),
      .out_valid (out_valid),
      .out_first (out_first),
      .out_re    (out_re),
      .out_im    (out_im)
    );

    // Inputs change on the falling edge. Idle cycles carry random data, masks and first bits, which the core
    // must ignore.
    task automatic idle();
      in_valid = 1'b0;
      in_first = 1'($urandom);
      in_shift = 5'($urandom);
      in_re    = 18'($urandom);
      in_im    = 18'($urandom);
    endtask

    task automatic send(input int base, input int position);
      in_valid = 1'b1;
      in_first = position == 0;
      in_shift = position == 0 ? vectors[base][4:0] : 5'($urandom);
      in_re    = vectors[base + 1 + position][35:18];
      in_im    = vectors[base + 1 + position][17:0];
    endtask

    // DRIVER
    initial begin
      string folder;
      int    base;
      int    reset_at;

      rst_n    = 1'b0;
      sent_all = 1'b0;
      restart  = 0;
      idle();
      if (!$value$plusargs("vectors=%s", folder)) begin
        $fatal(1, "missing +vectors=FOLDER");
      end
      $readmemh({folder, "/fft_", NAME, ".hex"}, vectors);
      transforms = int'(vectors[0]);
      reset_at   = transforms / 2;
      if ($isunknown(vectors[0]) || transforms < 2 || 1 + transforms * RECORD > WORDS) begin
        $fatal(1, "%s: no usable vectors in %s", NAME, folder);
      end

      repeat (8) @(negedge clk);
      rst_n    = 1'b1;

      base = 1;
      for (int t = 0; t < transforms; t++) begin
        repeat (int'(vectors[base][23:8])) begin
          @(negedge clk);
          idle();
        end

        // A reset in mid-transform drops everything in flight, and the test goes on with the next transform.
        if (t == reset_at) begin
          for (int p = 0; p < RESET_AFTER; p++) begin
            @(negedge clk);
            send(base, p);
          end
          @(negedge clk);
          idle();
          restart = t + 1;
          rst_n    = 1'b0;
          repeat (4) begin
            @(negedge clk);
            idle();
          end
          rst_n    = 1'b1;
        end else begin
          for (int p = 0; p < 32; p++) begin
            @(negedge clk);
            send(base, p);
          end
        end
        base += RECORD;
      end

      @(negedge clk);
      idle();
      sent_all = 1'b1;
    end

    // CHECKER
    initial begin
      cycle            = 0;
      expect_transform = 0;
      expect_position  = 0;
      reset_cycles     = 0;
    end

    always @(posedge clk) begin
      cycle++;
      if (!rst_n) begin
        reset_cycles++;
        input_cycle.delete();
        expect_transform = restart;
        expect_position  = 0;
        if (reset_cycles > 1 && out_valid) begin
          errors[direction]++;
          $display("%s: out_valid high in reset at cycle %0d", NAME, cycle);
        end
      end else begin
        reset_cycles = 0;
        if (in_valid) begin
          input_cycle.push_back(cycle);
        end
        if ($isunknown({out_valid, out_first})) begin
          errors[direction]++;
          $display("%s: out_valid or out_first unknown at cycle %0d", NAME, cycle);
        end else if (out_valid) begin
          check();
        end else if (out_first) begin
          errors[direction]++;
          $display("%s: out_first without out_valid at cycle %0d", NAME, cycle);
        end
      end
    end

    task automatic check();
      int          base;
      int          latency;
      logic [35:0] expected;

      if (input_cycle.size() == 0 || expect_transform >= transforms) begin
        errors[direction]++;
        $display("%s: output at cycle %0d with no sample in flight", NAME, cycle);
        return;
      end
      latency = cycle - input_cycle.pop_front();
      base    = 1 + expect_transform * RECORD;
      expected = vectors[base + 33 + expect_position];

      if (latency != LATENCY || out_first !== (expect_position == 0) || {out_re, out_im} !== expected) begin
        errors[direction]++;
        if (errors[direction] <= SHOWN) begin
          $display("%s: transform %0d mask %02h position %0d: got %0d %0d first %0b latency %0d, expected %0d %0d first %0b latency %0d",
                   NAME, expect_transform, vectors[base][4:0], expect_position, out_re, out_im, out_first, latency,
                   $signed(expected[35:18]), $signed(expected[17:0]), expect_position == 0, LATENCY);
        end
      end
      checked[direction]++;

      expect_position++;
      if (expect_position == 32) begin
        expect_position = 0;
        expect_transform++;
      end
    endtask

    // END OF STREAM
    initial begin
      wait (sent_all);
      repeat (LATENCY + 10) @(posedge clk);
      if (expect_transform != transforms || expect_position != 0 || input_cycle.size() != 0) begin
        errors[direction]++;
        $display("%s: stream ended at transform %0d position %0d with %0d samples in flight",
                 NAME, expect_transform, expect_position, input_cycle.size());
      end
      $display("%s: %0d transforms, %0d outputs checked, %0d errors, latency %0d",
               NAME, transforms, checked[direction], errors[direction], LATENCY);
      done[direction] = 1'b1;
    end

  end

  // RESULT
  initial begin
    fork
      wait (done[0] && done[1]);
      begin
        #200000;
        $display("timeout");
        errors[0]++;
      end
    join_any
    if (errors[0] + errors[1] != 0) begin
      $fatal(1, "FAIL: %0d errors", errors[0] + errors[1]);
    end
    $display("PASS");
    $finish;
  end

endmodule
