// Reads the sixteen kept modes of one column from the mixed buffer ahead of its transform.
module inv_column_fetch #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         run_start,
  input  logic [7:0]   run_batches,

  output logic         inv_rd_en,
  output logic         inv_rd_bank,
  output logic [8:0]   inv_rd_addr,
  input  logic [255:0] mixed_rdata,
  output logic [1:0]   inv_clear,
  input  logic [1:0]   mixed_full,

  output logic         column_ready,
  output logic [2:0]   column_kx,
  output logic         column_parity,   // plane parity, which picks the corner-turn bank
  output logic [511:0] column_modes,    // mode q of the column at [32q+31:32q]
  input  logic         column_take
);

  localparam int PER_WORD  = 8 / LANES;
  localparam int READS     = 16 / PER_WORD;
  localparam int LANE_BITS = (LANES == 8) ? 3 : (LANES == 4) ? 2 : 1;
  localparam int READ_BITS = LANE_BITS + 1;

  // FETCH POINTERS
  logic [12:0]          planes_left;
  logic [4:0]           channel;
  logic [2:0]           kx;
  logic                 bank;
  logic                 filling;
  logic                 reading;
  logic [READ_BITS-1:0] read_index;
  logic                 read_last;
  logic                 fetch_begin;
  logic                 fetch_end;
  logic                 batch_end;

  assign read_last   = read_index == READ_BITS'(READS - 1);
  assign fetch_begin = !column_ready && !filling && planes_left != 13'd0 && mixed_full[bank];
  assign batch_end   = channel == 5'd31 && kx == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      filling    <= 1'b0;
      reading    <= 1'b0;
      read_index <= '0;
    end else if (fetch_begin) begin
      filling    <= 1'b1;
      reading    <= 1'b1;
      read_index <= '0;
    end else begin
      if (reading) begin
        read_index <= read_index + 1'b1;
      end
      if (reading && read_last) begin
        reading <= 1'b0;
      end
      if (fetch_end) begin
        filling <= 1'b0;
      end
    end
  end

  // Pointers move only once the column is held, because the lane select still needs this channel.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planes_left <= 13'd0;
      channel     <= 5'd0;
      kx          <= 3'd0;
      bank        <= 1'b0;
    end else if (run_start) begin
      planes_left <= {run_batches, 5'd0};
      channel     <= 5'd0;
      kx          <= 3'd0;
      bank        <= 1'b0;
    end else if (fetch_end) begin
      kx <= kx + 3'd1;
      if (kx == 3'd7) begin
        channel     <= channel + 5'd1;
        planes_left <= planes_left - 13'd1;
      end
      if (batch_end) begin
        bank <= ~bank;
      end
    end
  end

  // READ REQUESTS
  // Word address is the output group, then the column, then the word within the column.
  logic [8:0] read_address;

  assign read_address = {channel[4:LANE_BITS], kx, read_index};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      inv_rd_en <= 1'b0;
    end else begin
      inv_rd_en <= reading;
    end
  end

  always_ff @(posedge clk) begin
    inv_rd_bank <= bank;
    inv_rd_addr <= read_address;
  end

  // READ DATA TRACKING
  logic request_last;
  logic data_valid;
  logic data_last;
  logic word_valid;
  logic word_last;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      request_last <= 1'b0;
      data_valid   <= 1'b0;
      data_last    <= 1'b0;
      word_valid   <= 1'b0;
      word_last    <= 1'b0;
    end else begin
      request_last <= reading && read_last;
      data_valid   <= inv_rd_en;
      data_last    <= inv_rd_en && request_last;
      word_valid   <= data_valid;
      word_last    <= data_valid && data_last;
    end
  end

  assign fetch_end = word_valid && word_last;

  // WORD REGISTER
  logic         word_clock;
  logic [255:0] word;

  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (cg_test),
    .gclk        (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word <= mixed_rdata;
  end

  // COLUMN SHIFT REGISTER
  // Each word adds PER_WORD modes at the top, so after READS words mode q sits in entry q.
  logic [LANE_BITS-1:0] lane;
  logic [31:0]          lane_modes [PER_WORD];
  logic [31:0]          entry [16];
  logic                 column_clock;

  assign lane = channel[LANE_BITS-1:0];

  always_comb begin
    for (int t = 0; t < PER_WORD; t++) begin
      lane_modes[t] = word[32 * (t * LANES + int'(lane)) +: 32];
    end
  end

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (cg_test),
    .gclk        (column_clock)
  );

  always_ff @(posedge column_clock) begin
    for (int i = 0; i < 16 - PER_WORD; i++) begin
      entry[i] <= entry[i + PER_WORD];
    end
    for (int t = 0; t < PER_WORD; t++) begin
      entry[16 - PER_WORD + t] <= lane_modes[t];
    end
  end

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      column_modes[32 * q +: 32] = entry[q];
    end
  end

  // HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      column_ready <= 1'b0;
      inv_clear    <= 2'b00;
    end else begin
      if (fetch_end) begin
        column_ready <= 1'b1;
      end else if (column_take) begin
        column_ready <= 1'b0;
      end
      inv_clear <= (fetch_end && batch_end) ? (bank ? 2'b10 : 2'b01) : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_end) begin
      column_kx     <= kx;
      column_parity <= channel[0];
    end
  end

endmodule
