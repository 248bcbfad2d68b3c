// Activation stream port with the row-pair buffer that feeds the forward engine.
module act_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        run_start,
  input  logic [7:0]  run_batches,

  input  logic [63:0] act_tdata,
  input  logic        act_tvalid,
  input  logic        act_tlast,
  output logic        act_tready,
  output logic        err_act_tlast,

  output logic        pair_ready,    // a whole row pair is waiting
  input  logic        pair_take,     // start streaming that pair
  output logic        pixel_valid,
  output logic        pixel_first,
  output logic [7:0]  pixel_a,       // pixel n of row 2r
  output logic [7:0]  pixel_b        // pixel n of row 2r+1
);

  // PORT REGISTERS

  logic        ready_q;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  // The synchronized reset falls asynchronously, so the port refuses beats even with the clock stopped.
  assign act_tready = ready_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= act_tvalid & ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= act_tdata;
    beat_last <= act_tlast;
  end

  // RUN COUNT AND BUFFER ROOM

  logic [19:0] beats_left;       // beats of the run not yet registered
  logic [4:0]  occupied;         // beats held in the pair buffers
  logic        release_pair;
  logic [19:0] beats_left_next;
  logic [4:0]  occupied_next;

  assign beats_left_next = beats_left - {19'd0, beat_valid};
  assign occupied_next = occupied + {4'd0, beat_valid} - (release_pair ? 5'd8 : 5'd0);

  // The ready flop cannot see whether a beat is taken at this edge, so it keeps a beat and a buffer place
  // for one while ready is high. A run's last beat or the last free place can make ready toggle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= '0;
      occupied <= '0;
      ready_q <= 1'b0;
    end else if (run_start) begin
      beats_left <= {run_batches, 12'd0};
      occupied <= '0;
      ready_q <= 1'b0;
    end else begin
      beats_left <= beats_left_next;
      occupied <= occupied_next;
      ready_q <= (occupied_next + {4'd0, ready_q} < 5'd16) && (beats_left_next > {19'd0, ready_q});
    end
  end

  // TLAST CHECK

  logic [6:0] plane_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      plane_beat <= '0;
      err_act_tlast <= 1'b0;
    end else begin
      err_act_tlast <= beat_valid && (beat_last != (plane_beat == 7'd127));
      if (beat_valid) begin
        plane_beat <= plane_beat + 7'd1;
      end
    end
  end

  // PAIR BUFFER WRITE

  logic       write_buffer;
  logic [2:0] write_beat;
  logic [1:0] pair_full;
  logic       stream_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      write_buffer <= 1'b0;
      write_beat <= '0;
    end else if (beat_valid) begin
      write_beat <= write_beat + 3'd1;
      if (write_beat == 3'd7) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pair_full <= '0;
    end else begin
      if (release_pair) begin
        pair_full[stream_buffer] <= 1'b0;
      end
      if (beat_valid && write_beat == 3'd7) begin
        pair_full[write_buffer] <= 1'b1;
      end
    end
  end

  // Bits [511:0] hold buffer 0, beats 0 to 3 are row 2r and beats 4 to 7 row 2r+1.
  logic [1023:0] pair_store;

  for (genvar k = 0; k < 2; k++) begin : g_buffer
    for (genvar j = 0; j < 8; j++) begin : g_beat
      logic        enable;
      logic        gclk;
      logic [63:0] held;

      assign enable = beat_valid && write_buffer == k && write_beat == j;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (cg_test),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        held <= beat_data;
      end

      assign pair_store[(k * 8 + j) * 64 +: 64] = held;
    end
  end

  // PAIR STREAM

  logic       read_next;         // buffer that the next take streams
  logic       stream_active;
  logic [4:0] stream_pixel;

  assign pair_ready = pair_full[read_next];
  assign release_pair = stream_active && stream_pixel == 5'd31;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      read_next <= 1'b0;
      stream_active <= 1'b0;
      stream_buffer <= 1'b0;
      stream_pixel <= '0;
    end else if (pair_take) begin
      read_next <= ~read_next;
      stream_active <= 1'b1;
      stream_buffer <= read_next;
      stream_pixel <= '0;
    end else if (stream_active) begin
      stream_pixel <= stream_pixel + 5'd1;
      if (stream_pixel == 5'd31) begin
        stream_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pixel_valid <= 1'b0;
      pixel_first <= 1'b0;
    end else begin
      pixel_valid <= stream_active;
      pixel_first <= stream_active && stream_pixel == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    pixel_a <= pair_store[{stream_buffer, 1'b0, stream_pixel, 3'd0} +: 8];
    pixel_b <= pair_store[{stream_buffer, 1'b1, stream_pixel, 3'd0} +: 8];
  end

endmodule
