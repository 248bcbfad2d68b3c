// Inverse engine: zero-padded column pass, corner turn and row pass on one inverse FFT core.
module inv_engine #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               cg_test,
  input  logic               run_start,
  input  logic [7:0]         run_batches,
  input  logic [4:0]         cfg_inv_col_shift,
  input  logic [4:0]         cfg_inv_row_shift,

  output logic               inv_rd_en,
  output logic               inv_rd_bank,
  output logic [8:0]         inv_rd_addr,
  input  logic [255:0]       mixed_rdata,
  output logic [1:0]         inv_clear,
  input  logic [1:0]         mixed_full,

  input  logic               pair_room,      // the output stage has room for one more row pair
  output logic               pair_reserve,   // a row transform has started
  output logic               row_valid,
  output logic               row_last,
  output logic [4:0]         row_pixel,
  output logic signed [17:0] row_even,       // pixel of row 2r
  output logic signed [17:0] row_odd         // pixel of row 2r+1
);

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value[16] != value[15]) begin
      return {value[16], {15{~value[16]}}};
    end
    return value[15:0];
  endfunction

  // Quarter of a core result, rounded half to even, then saturated to 16 bits.
  function automatic logic signed [15:0] quarter16(input logic signed [17:0] value);
    logic round_up;
    round_up = value[1] && (value[0] || value[2]);
    return saturate16(17'(signed'(value[17:2])) + 17'(round_up));
  endfunction

  // COLUMN FETCH
  logic         column_ready;
  logic [2:0]   column_kx;
  logic         column_parity;
  logic [511:0] column_modes;
  logic         start_column;

  inv_column_fetch #(
    .LANES (LANES)
  ) u_column_fetch (
    .clk           (clk),
    .rst_n         (rst_n),
    .cg_test       (cg_test),
    .run_start     (run_start),
    .run_batches   (run_batches),
    .inv_rd_en     (inv_rd_en),
    .inv_rd_bank   (inv_rd_bank),
    .inv_rd_addr   (inv_rd_addr),
    .mixed_rdata   (mixed_rdata),
    .inv_clear     (inv_clear),
    .mixed_full    (mixed_full),
    .column_ready  (column_ready),
    .column_kx     (column_kx),
    .column_parity (column_parity),
    .column_modes  (column_modes),
    .column_take   (start_column)
  );

  // ROW FETCH
  logic         plane_written;
  logic         plane_read;
  logic         turn_read;
  logic         turn_read_bank;
  logic [7:0]   turn_read_addr;
  logic [31:0]  turn_rdata [2];
  logic         row_ready;
  logic [511:0] row_bins;
  logic         start_row;

  inv_row_fetch u_row_fetch (
    .clk            (clk),
    .rst_n          (rst_n),
    .cg_test        (cg_test),
    .run_start      (run_start),
    .plane_written  (plane_written),
    .plane_read     (plane_read),
    .turn_read      (turn_read),
    .turn_read_bank (turn_read_bank),
    .turn_read_addr (turn_read_addr),
    .turn_rdata_b0  (turn_rdata[0]),
    .turn_rdata_b1  (turn_rdata[1]),
    .row_ready      (row_ready),
    .row_bins       (row_bins),
    .row_take       (start_row)
  );

  // SLOT CHOICE
  // Columns of plane o and rows of plane o-1 go in the order C R R. When the kind that is due cannot start, the
  // other kind takes the slot, so the last plane of a run or of a waiting batch still finishes.
  logic       feed_active;
  logic [4:0] feed_count;
  logic       slot_open;
  logic       column_allowed;
  logic       row_allowed;
  logic [1:0] phase;            // 0 column due, 1 first row due, 2 second row due
  logic [1:0] planes_in_turn;   // planes whose columns have started and whose rows are not all read

  assign slot_open = !feed_active || feed_count == 5'd31;

  // The first column of a plane waits until the rows two planes back have left its corner-turn bank.
  assign column_allowed = column_ready && (column_kx != 3'd0 || planes_in_turn != 2'd2);
  assign row_allowed    = row_ready && pair_room;
  assign start_column   = slot_open && column_allowed && (phase == 2'd0 || !row_allowed);
  assign start_row      = slot_open && row_allowed && !start_column;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      phase          <= 2'd0;
      planes_in_turn <= 2'd0;
      pair_reserve   <= 1'b0;
    end else begin
      if (start_column && phase == 2'd0) begin
        phase <= 2'd1;
      end else if (start_row && phase == 2'd1) begin
        phase <= 2'd2;
      end else if (start_row && phase == 2'd2) begin
        phase <= 2'd0;
      end
      planes_in_turn <= planes_in_turn + {1'b0, start_column && column_kx == 3'd0} - {1'b0, plane_read};
      pair_reserve   <= start_row;
    end
  end

  // FEED REGISTER
  // The fetched values are copied here when a transform starts, so the next fetch can begin at once.
  logic [31:0] feed [16];
  logic        feed_row;
  logic [4:0]  feed_shift;
  logic        feed_clock;

  clock_gate u_feed_gate (
    .clk         (clk),
    .enable      (start_column || start_row),
    .test_enable (cg_test),
    .gclk        (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    for (int i = 0; i < 16; i++) begin
      feed[i] <= start_column ? column_modes[32 * i +: 32] : row_bins[32 * i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      feed_active <= 1'b0;
      feed_count  <= 5'd0;
    end else if (start_column || start_row) begin
      feed_active <= 1'b1;
      feed_count  <= 5'd0;
    end else if (feed_active) begin
      feed_count <= feed_count + 5'd1;
      if (feed_count == 5'd31) begin
        feed_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      feed_row <= 1'b0;
    end else if (start_column || start_row) begin
      feed_row <= start_row;
    end
  end

  always_ff @(posedge clk) begin
    if (start_column || start_row) begin
      feed_shift <= start_row ? cfg_inv_row_shift : cfg_inv_col_shift;
    end
  end

  // SAMPLE SELECT
  // A column takes modes 0 to 7 at samples 0 to 7 and modes 8 to 15 at samples 24 to 31. A row takes bin n at
  // sample n and bin 32-n at sample n for n from 25 to 31. Everything else is zero padding.
  logic [2:0]  bin;
  logic [3:0]  first_index;
  logic        padding;
  logic        select_valid;
  logic        select_first;
  logic        select_row;
  logic        select_zero;
  logic        select_upper;
  logic        select_bin0;
  logic [4:0]  select_shift;
  logic [31:0] select_a;
  logic [31:0] select_b;

  assign bin         = feed_count[4] ? 3'(5'd0 - feed_count) : feed_count[2:0];
  assign first_index = feed_row ? {1'b0, bin} : {feed_count[4], feed_count[2:0]};
  assign padding     = (feed_count[4] ^ feed_count[3]) || (feed_row && feed_count == 5'd24);

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      select_valid <= 1'b0;
      select_first <= 1'b0;
      select_row   <= 1'b0;
      select_zero  <= 1'b0;
      select_upper <= 1'b0;
      select_bin0  <= 1'b0;
    end else begin
      select_valid <= feed_active;
      select_first <= feed_active && feed_count == 5'd0;
      select_row   <= feed_row;
      select_zero  <= padding;
      select_upper <= feed_count[4];
      select_bin0  <= feed_count == 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    select_shift <= feed_shift;
    select_a     <= feed[first_index];
    select_b     <= feed[{1'b1, bin}];
  end

  // CORE INPUT
  // Two rows are packed as one complex row, with the imaginary part of bin 0 of each row taken as zero.
  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;
  logic signed [16:0] pack_re;
  logic signed [16:0] pack_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;

  assign a_re = select_a[15:0];
  assign a_im = select_bin0 ? 16'sd0 : select_a[31:16];
  assign b_re = select_b[15:0];
  assign b_im = select_bin0 ? 16'sd0 : select_b[31:16];

  always_comb begin
    if (select_upper) begin
      pack_re = 17'(a_re) + 17'(b_im);
      pack_im = 17'(b_re) - 17'(a_im);
    end else begin
      pack_re = 17'(a_re) - 17'(b_im);
      pack_im = 17'(a_im) + 17'(b_re);
    end
    if (select_zero) begin
      sample_re = 16'sd0;
      sample_im = 16'sd0;
    end else if (select_row) begin
      sample_re = saturate16(pack_re);
      sample_im = saturate16(pack_im);
    end else begin
      sample_re = select_a[15:0];
      sample_im = select_a[31:16];
    end
  end

  logic               core_in_valid;
  logic               core_in_first;
  logic [4:0]         core_in_shift;
  logic signed [17:0] core_in_re;
  logic signed [17:0] core_in_im;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      core_in_valid <= 1'b0;
      core_in_first <= 1'b0;
    end else begin
      core_in_valid <= select_valid;
      core_in_first <= select_first;
    end
  end

  always_ff @(posedge clk) begin
    core_in_shift <= select_shift;
    core_in_re    <= {sample_re, 2'b00};
    core_in_im    <= {sample_im, 2'b00};
  end

  // FFT CORE
  logic               core_out_valid;
  logic               core_out_first;
  logic signed [17:0] core_out_re;
  logic signed [17:0] core_out_im;

  fft_core #(
    .INVERSE (1'b1)
  ) u_fft (
    .clk       (clk),
    .rst_n     (rst_n),
    .cg_test   (cg_test),
    .in_valid  (core_in_valid),
    .in_first  (core_in_first),
    .in_shift  (core_in_shift),
    .in_re     (core_in_re),
    .in_im     (core_in_im),
    .out_valid (core_out_valid),
    .out_first (core_out_first),
    .out_re    (core_out_re),
    .out_im    (core_out_im)
  );

  // TRANSFORM TAGS
  // One entry per transform in the core, pushed when it starts and taken with its first output. Transforms start
  // at least 32 cycles apart, so four entries hold all of them for any core latency up to 124 cycles.
  logic       tag_row [4];
  logic       tag_parity [4];
  logic [2:0] tag_kx [4];
  logic [1:0] tag_write;
  logic [1:0] tag_read;
  logic       tag_pop;

  assign tag_pop = core_out_valid && core_out_first;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      tag_write <= 2'd0;
      tag_read  <= 2'd0;
    end else begin
      if (start_column || start_row) begin
        tag_write <= tag_write + 2'd1;
      end
      if (tag_pop) begin
        tag_read <= tag_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_column || start_row) begin
      tag_row[tag_write]    <= start_row;
      tag_parity[tag_write] <= column_parity;
      tag_kx[tag_write]     <= column_kx;
    end
  end

  // CORE OUTPUT REGISTER
  logic               result_valid;
  logic               result_row;
  logic               result_parity;
  logic [2:0]         result_kx;
  logic [4:0]         result_position;
  logic signed [17:0] result_re;
  logic signed [17:0] result_im;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= core_out_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_pop) begin
      result_row      <= tag_row[tag_read];
      result_parity   <= tag_parity[tag_read];
      result_kx       <= tag_kx[tag_read];
      result_position <= 5'd0;
    end else if (core_out_valid) begin
      result_position <= result_position + 5'd1;
    end
    result_re <= core_out_re;
    result_im <= core_out_im;
  end

  // CORNER TURN PORTS
  // Column results of plane o go to bank o%2 at kx*32 + y while the row fetch reads the other bank.
  logic        column_write;
  logic [7:0]  write_address;
  logic        turn_ce [2];
  logic        turn_we [2];
  logic [7:0]  turn_addr [2];
  logic [31:0] turn_wdata;

  assign column_write  = result_valid && !result_row;
  assign write_address = {result_kx, bitrev5(result_position)};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      turn_ce[0]    <= 1'b0;
      turn_ce[1]    <= 1'b0;
      turn_we[0]    <= 1'b0;
      turn_we[1]    <= 1'b0;
      plane_written <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        turn_ce[b] <= (column_write && result_parity == b[0]) || (turn_read && turn_read_bank == b[0]);
        turn_we[b] <= column_write && result_parity == b[0];
      end
      plane_written <= column_write && result_kx == 3'd7 && result_position == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      turn_addr[b] <= (column_write && result_parity == b[0]) ? write_address : turn_read_addr;
    end
    turn_wdata <= {quarter16(result_im), quarter16(result_re)};
  end

  // CORNER TURN
  sram_256x32 u_turn_b0 (
    .clk   (clk),
    .ce    (turn_ce[0]),
    .we    (turn_we[0]),
    .addr  (turn_addr[0]),
    .wdata (turn_wdata),
    .rdata (turn_rdata[0])
  );

  sram_256x32 u_turn_b1 (
    .clk   (clk),
    .ce    (turn_ce[1]),
    .we    (turn_we[1]),
    .addr  (turn_addr[1]),
    .wdata (turn_wdata),
    .rdata (turn_rdata[1])
  );

  // ROW RESULTS
  // Output position p of a row transform is pixel bitrev5(p) of both rows.
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      row_valid <= 1'b0;
      row_last  <= 1'b0;
    end else begin
      row_valid <= result_valid && result_row;
      row_last  <= result_valid && result_row && result_position == 5'd31;
    end
  end

  always_ff @(posedge clk) begin
    row_pixel <= bitrev5(result_position);
    row_even  <= result_re;
    row_odd   <= result_im;
  end

endmodule
