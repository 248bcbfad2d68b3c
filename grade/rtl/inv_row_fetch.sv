// Reads the eight bins of a row pair from the corner turn ahead of its transform.
module inv_row_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         run_start,

  input  logic         plane_written,   // all eight columns of a plane are in the corner turn
  output logic         plane_read,      // the last row pair of a plane has left the corner turn

  output logic         turn_read,
  output logic         turn_read_bank,
  output logic [7:0]   turn_read_addr,
  input  logic [31:0]  turn_rdata_b0,
  input  logic [31:0]  turn_rdata_b1,

  output logic         row_ready,
  output logic [511:0] row_bins,        // bin k of row 2r at entry k, of row 2r+1 at entry 8+k
  input  logic         row_take
);

  // PLANES IN THE CORNER TURN
  logic [1:0] planes_written;
  logic       filling;
  logic       fetch_begin;
  logic       fetch_end;
  logic [3:0] pair;
  logic       bank;

  assign fetch_begin = !row_ready && !filling && planes_written != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      planes_written <= 2'd0;
    end else begin
      planes_written <= planes_written + {1'b0, plane_written} - {1'b0, fetch_end && pair == 4'd15};
    end
  end

  // READ REQUESTS
  // Bins 0 to 7 of row 2r, then of row 2r+1, at address kx*32 + y.
  logic       reading;
  logic [3:0] read_index;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      filling    <= 1'b0;
      reading    <= 1'b0;
      read_index <= 4'd0;
    end else if (fetch_begin) begin
      filling    <= 1'b1;
      reading    <= 1'b1;
      read_index <= 4'd0;
    end else begin
      if (reading) begin
        read_index <= read_index + 4'd1;
      end
      if (reading && read_index == 4'd15) begin
        reading <= 1'b0;
      end
      if (fetch_end) begin
        filling <= 1'b0;
      end
    end
  end

  assign turn_read      = reading;
  assign turn_read_bank = bank;
  assign turn_read_addr = {read_index[2:0], pair, read_index[3]};

  // READ DATA TRACKING
  // The engine registers the request, and the macro answers one cycle later.
  logic request_valid;
  logic request_last;
  logic data_valid;
  logic data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      request_valid <= 1'b0;
      request_last  <= 1'b0;
      data_valid    <= 1'b0;
      data_last     <= 1'b0;
    end else begin
      request_valid <= reading;
      request_last  <= reading && read_index == 4'd15;
      data_valid    <= request_valid;
      data_last     <= request_valid && request_last;
    end
  end

  assign fetch_end = data_valid && data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      pair <= 4'd0;
      bank <= 1'b0;
    end else if (fetch_end) begin
      pair <= pair + 4'd1;
      if (pair == 4'd15) begin
        bank <= ~bank;
      end
    end
  end

  // BIN SHIFT REGISTER
  logic [31:0] entry [16];
  logic [31:0] read_data;
  logic        bins_clock;

  assign read_data = bank ? turn_rdata_b1 : turn_rdata_b0;

  clock_gate u_bins_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (cg_test),
    .gclk        (bins_clock)
  );

  always_ff @(posedge bins_clock) begin
    for (int i = 0; i < 15; i++) begin
      entry[i] <= entry[i + 1];
    end
    entry[15] <= read_data;
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      row_bins[32 * k +: 32] = entry[k];
    end
  end

  // HANDOVER
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      row_ready  <= 1'b0;
      plane_read <= 1'b0;
    end else begin
      if (fetch_end) begin
        row_ready <= 1'b1;
      end else if (row_take) begin
        row_ready <= 1'b0;
      end
      plane_read <= fetch_end && pair == 4'd15;
    end
  end

endmodule
