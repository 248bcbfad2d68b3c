// Output stage: rounds the rebuilt rows, adds the residual and drives the result stream.
module out_egress (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               run_start,
  input  logic [7:0]         run_batches,
  input  logic [4:0]         cfg_out_shift,

  output logic               pair_room,
  input  logic               pair_reserve,
  input  logic               row_valid,
  input  logic               row_last,
  input  logic [4:0]         row_pixel,
  input  logic signed [17:0] row_even,
  input  logic signed [17:0] row_odd,

  input  logic [63:0]        res_tdata,
  input  logic               res_tvalid,
  input  logic               res_tlast,
  output logic               res_tready,
  output logic               err_res_tlast,

  output logic [63:0]        out_tdata,
  output logic               out_tvalid,
  output logic               out_tlast,
  input  logic               out_tready,
  output logic               out_done
);

  localparam int PAIRS = 3;

  // Nine bits hold every rounded pixel exactly as far as the INT8 sum with a residual is concerned.
  function automatic logic signed [8:0] saturate9(input logic signed [18:0] value);
    if (value > 19'sd255) begin
      return 9'sd255;
    end
    if (value < -19'sd256) begin
      return -9'sd256;
    end
    return value[8:0];
  endfunction

  function automatic logic [7:0] saturate8(input logic signed [9:0] value);
    if (value > 10'sd127) begin
      return 8'h7f;
    end
    if (value < -10'sd128) begin
      return 8'h80;
    end
    return value[7:0];
  endfunction

  // ROUND
  // The pixel is shifted right with 32 fraction bits below it, so every shift keeps its guard and sticky bits.
  logic signed [49:0] even_shifted;
  logic signed [49:0] odd_shifted;
  logic               round_valid;
  logic               round_last;
  logic [4:0]         round_pixel;
  logic signed [17:0] even_quotient;
  logic signed [17:0] odd_quotient;
  logic               even_up;
  logic               odd_up;

  assign even_shifted = signed'({row_even, 32'd0}) >>> cfg_out_shift;
  assign odd_shifted  = signed'({row_odd, 32'd0}) >>> cfg_out_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      round_valid <= 1'b0;
      round_last  <= 1'b0;
    end else begin
      round_valid <= row_valid;
      round_last  <= row_valid && row_last;
    end
  end

  always_ff @(posedge clk) begin
    round_pixel   <= row_pixel;
    even_quotient <= even_shifted[49:32];
    odd_quotient  <= odd_shifted[49:32];
    even_up       <= even_shifted[31] && (even_shifted[30:0] != 31'd0 || even_shifted[32]);
    odd_up        <= odd_shifted[31] && (odd_shifted[30:0] != 31'd0 || odd_shifted[32]);
  end

  // PIXEL WRITE REGISTER
  // The rounded pixels fan out to all 96 pixel registers of the buffers, so they start from flops.
  logic       write_valid;
  logic       write_last;
  logic [4:0] write_pixel;
  logic [8:0] write_even;
  logic [8:0] write_odd;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= round_valid;
      write_last  <= round_valid && round_last;
    end
  end

  always_ff @(posedge clk) begin
    write_pixel <= round_pixel;
    write_even  <= saturate9(19'(even_quotient) + 19'(even_up));
    write_odd   <= saturate9(19'(odd_quotient) + 19'(odd_up));
  end

  // ROW PAIR BUFFERS
  logic [PAIRS-1:0] fill_select;    // one-hot, the pair being written
  logic [PAIRS-1:0] drain_select;   // one-hot, the pair being read
  logic [PAIRS-1:0] filled;
  logic [2:0]       drain_beat;
  logic [71:0]      pair_pixels [PAIRS];
  logic [71:0]      drain_pixels;

  for (genvar i = 0; i < PAIRS; i++) begin : gen_pair
    out_pair_buffer u_pair (
      .clk          (clk),
      .cg_test      (cg_test),
      .write_enable (write_valid && fill_select[i]),
      .write_pixel  (write_pixel),
      .write_even   (write_even),
      .write_odd    (write_odd),
      .read_beat    (drain_beat),
      .read_pixels  (pair_pixels[i])
    );
  end

  always_comb begin
    drain_pixels = 72'd0;
    for (int i = 0; i < PAIRS; i++) begin
      drain_pixels = drain_pixels | (pair_pixels[i] & {72{drain_select[i]}});
    end
  end

  // RESIDUAL PORT
  logic        residual_valid;
  logic [63:0] residual_data;
  logic        issue;

  out_residual u_residual (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .res_tdata     (res_tdata),
    .res_tvalid    (res_tvalid),
    .res_tlast     (res_tlast),
    .res_tready    (res_tready),
    .err_res_tlast (err_res_tlast),
    .head_valid    (residual_valid),
    .head_data     (residual_data),
    .head_take     (issue)
  );

  // BEAT ISSUE
  // A pair drains only when all 32 pixel pairs are in, because they arrive in bit-reversed order.
  logic        beat_valid;
  logic        beat_last;
  logic        beat_final;
  logic [71:0] beat_pixels;
  logic [63:0] beat_residual;
  logic        skid_valid;
  logic        beat_move;
  logic [6:0]  plane_beat;
  logic [19:0] beats_left;
  logic        pair_release;
  logic [1:0]  reserved;
  logic [1:0]  reserved_next;

  assign beat_move     = !beat_valid || !skid_valid;
  assign issue         = (filled & drain_select) != '0 && residual_valid && beat_move;
  assign pair_release  = issue && drain_beat == 3'd7;
  assign reserved_next = reserved + {1'b0, pair_reserve} - {1'b0, pair_release};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      fill_select  <= PAIRS'(1);
      drain_select <= PAIRS'(1);
      filled       <= '0;
      drain_beat   <= 3'd0;
      reserved     <= 2'd0;
      pair_room    <= 1'b1;
      plane_beat   <= 7'd0;
    end else begin
      if (write_valid && write_last) begin
        fill_select <= {fill_select[PAIRS-2:0], fill_select[PAIRS-1]};
      end
      for (int i = 0; i < PAIRS; i++) begin
        if (write_valid && write_last && fill_select[i]) begin
          filled[i] <= 1'b1;
        end else if (pair_release && drain_select[i]) begin
          filled[i] <= 1'b0;
        end
      end
      if (issue) begin
        drain_beat <= drain_beat + 3'd1;
        plane_beat <= plane_beat + 7'd1;
      end
      if (pair_release) begin
        drain_select <= {drain_select[PAIRS-2:0], drain_select[PAIRS-1]};
      end
      reserved  <= reserved_next;
      pair_room <= reserved_next != 2'(PAIRS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left <= 20'd0;
    end else if (run_start) begin
      beats_left <= {run_batches, 12'd0};
    end else if (issue) begin
      beats_left <= beats_left - 20'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      beat_valid <= 1'b0;
    end else if (beat_move) begin
      beat_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move) begin
      beat_pixels   <= drain_pixels;
      beat_residual <= residual_data;
      beat_last     <= plane_beat == 7'd127;
      beat_final    <= beats_left == 20'd1;
    end
  end

  // RESIDUAL ADD
  logic signed [9:0] pixel_value [8];
  logic signed [9:0] residual_value [8];
  logic [63:0]       beat_sum;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      pixel_value[i]       = 10'(signed'(beat_pixels[9 * i +: 9]));
      residual_value[i]    = 10'(signed'(beat_residual[8 * i +: 8]));
      beat_sum[8 * i +: 8] = saturate8(pixel_value[i] + residual_value[i]);
    end
  end

  // OUTPUT REGISTERS
  // The port register holds its beat until accepted, and a second register catches the beat already on its way
  // when the port stalls, so out_tready reaches only the output registers.
  logic        port_valid;
  logic        port_final;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_final;
  logic        port_load;

  // The synchronized reset falls asynchronously, so no beat is offered while the logic is in reset.
  assign port_load  = !port_valid || out_tready;
  assign out_tvalid = port_valid & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      port_valid <= 1'b0;
      out_tlast  <= 1'b0;
      skid_valid <= 1'b0;
      out_done   <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= skid_valid || beat_valid;
        out_tlast  <= skid_valid ? skid_last : beat_last;
        skid_valid <= 1'b0;
      end else if (beat_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
      out_done <= port_valid && out_tready && port_final;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      out_tdata  <= skid_valid ? skid_data : beat_sum;
      port_final <= skid_valid ? skid_final : beat_final;
    end
    if (!port_load && !skid_valid) begin
      skid_data  <= beat_sum;
      skid_last  <= beat_last;
      skid_final <= beat_final;
    end
  end

endmodule
