// Residual stream port and the small buffer that holds residual beats until their results leave.
module out_residual (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cg_test,
  input  logic        run_start,
  input  logic [7:0]  run_batches,

  input  logic [63:0] res_tdata,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  output logic        res_tready,
  output logic        err_res_tlast,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take
);

  localparam int DEPTH = 8;   // the residual of one row pair

  // PORT REGISTERS
  logic        ready_q;
  logic        accept;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;

  // The synchronized reset falls asynchronously, so the port refuses beats even with the clock stopped.
  assign res_tready = ready_q & rst_n;
  assign accept     = res_tvalid & res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= res_tdata;
    beat_last <= res_tlast;
  end

  // BEAT COUNT AND TLAST CHECK
  logic [6:0] plane_beat;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      plane_beat    <= 7'd0;
      err_res_tlast <= 1'b0;
    end else begin
      if (beat_valid) begin
        plane_beat <= plane_beat + 7'd1;
      end
      err_res_tlast <= beat_valid && (beat_last != (plane_beat == 7'd127));
    end
  end

  // BEAT BUFFER
  logic [63:0] entry [DEPTH];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [3:0]  occupied;
  logic [3:0]  occupied_next;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic        entry_clock;
    logic [63:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_index == 3'(i)),
      .test_enable (cg_test),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= beat_data;
    end

    assign entry[i] = stored;
  end

  assign occupied_next = occupied + {3'd0, beat_valid} - {3'd0, head_take};
  assign head_valid    = occupied != 4'd0;
  assign head_data     = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      occupied    <= 4'd0;
    end else begin
      if (beat_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (head_take) begin
        read_index <= read_index + 3'd1;
      end
      occupied <= occupied_next;
    end
  end

  // READY
  // A beat taken at this edge reaches the buffer one cycle later, and ready can let one more in after it.
  // The beat count lags the port by the port register, so the run's last beat is judged the same way.
  logic [19:0] beats_left;
  logic [19:0] left_after;
  logic        room_one;
  logic        room_two;
  logic        ready_next;

  assign left_after = beats_left - {19'd0, beat_valid};
  assign room_one   = occupied_next <= 4'(DEPTH - 1) && left_after != 20'd0;
  assign room_two   = occupied_next <= 4'(DEPTH - 2) && left_after[19:1] != 19'd0;
  assign ready_next = accept ? room_two : room_one;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 20'd0;
      ready_q    <= 1'b0;
    end else if (run_start) begin
      beats_left <= {run_batches, 12'd0};
      ready_q    <= 1'b0;
    end else begin
      beats_left <= left_after;
      ready_q    <= ready_next;
    end
  end

endmodule
