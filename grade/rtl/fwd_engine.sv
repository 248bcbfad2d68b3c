// Forward engine: row and column transforms that turn each activation plane into its modes.
module fwd_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cg_test,
  input  logic         run_start,
  input  logic [7:0]   run_batches,
  input  logic [4:0]   cfg_fwd_row_shift,
  input  logic [4:0]   cfg_fwd_col_shift,

  input  logic         pair_ready,
  output logic         pair_take,
  input  logic         pixel_valid,
  input  logic         pixel_first,
  input  logic [7:0]   pixel_a,
  input  logic [7:0]   pixel_b,

  output logic         mode_we,
  output logic         mode_wbank,
  output logic [8:0]   mode_waddr,
  output logic [255:0] mode_wdata,
  output logic [1:0]   mode_set,
  input  logic [1:0]   mode_full
);

  // SCHEDULE

  logic       plane_written;
  logic       row_go;
  logic [3:0] row_pair;
  logic       row_bank;
  logic       row_plane_end;
  logic       column_go;
  logic [2:0] column_bin;
  logic       column_bank;
  logic [4:0] column_channel;
  logic       column_mode_bank;
  logic       column_batch_end;

  fwd_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .run_start        (run_start),
    .run_batches      (run_batches),
    .pair_ready       (pair_ready),
    .mode_full        (mode_full),
    .plane_written    (plane_written),
    .row_go           (row_go),
    .row_pair         (row_pair),
    .row_bank         (row_bank),
    .row_plane_end    (row_plane_end),
    .column_go        (column_go),
    .column_bin       (column_bin),
    .column_bank      (column_bank),
    .column_channel   (column_channel),
    .column_mode_bank (column_mode_bank),
    .column_batch_end (column_batch_end)
  );

  // The pair reaches the core four cycles after the take, as the first column read does after its go.
  assign pair_take = row_go;

  // COLUMN READ

  logic       read_active;
  logic [4:0] read_row;
  logic [2:0] read_bin;
  logic       read_bank;
  logic       read_request;
  logic [4:0] read_row_now;
  logic [2:0] read_bin_now;
  logic       read_bank_now;

  assign read_request = column_go || read_active;
  assign read_row_now = column_go ? 5'd0 : read_row;
  assign read_bin_now = column_go ? column_bin : read_bin;
  assign read_bank_now = column_go ? column_bank : read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      read_active <= 1'b0;
      read_row <= '0;
    end else begin
      read_active <= read_request && read_row_now != 5'd31;
      read_row <= read_row_now + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (column_go) begin
      read_bin <= column_bin;
      read_bank <= column_bank;
    end
  end

  // ROW-BIN BANKS
  //
  // A plane's rows write one bank while the previous plane's columns read the other, and the scheduler
  // keeps the two apart, so a bank never sees a read and a write in one cycle.

  logic        write_valid;
  logic        write_bank;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        write_plane_end;

  logic [1:0]  bin_ce;
  logic [1:0]  bin_we;
  logic [7:0]  bin_addr [2];
  logic [31:0] bin_wdata;
  logic [31:0] bin_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    logic bank_write;
    logic bank_read;

    assign bank_write = write_valid && write_bank == b;
    assign bank_read = read_request && read_bank_now == b;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bin_ce[b] <= 1'b0;
        bin_we[b] <= 1'b0;
      end else begin
        bin_ce[b] <= bank_write || bank_read;
        bin_we[b] <= bank_write;
      end
    end

    always_ff @(posedge clk) begin
      bin_addr[b] <= bank_write ? write_addr : {read_row_now, read_bin_now};
    end
  end

  always_ff @(posedge clk) begin
    bin_wdata <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      plane_written <= 1'b0;
    end else begin
      plane_written <= write_valid && write_plane_end;
    end
  end

  sram_256x32 u_rowbin_b0 (
    .clk   (clk),
    .ce    (bin_ce[0]),
    .we    (bin_we[0]),
    .addr  (bin_addr[0]),
    .wdata (bin_wdata),
    .rdata (bin_rdata[0])
  );

  sram_256x32 u_rowbin_b1 (
    .clk   (clk),
    .ce    (bin_ce[1]),
    .we    (bin_we[1]),
    .addr  (bin_addr[1]),
    .wdata (bin_wdata),
    .rdata (bin_rdata[1])
  );

  // COLUMN DATA

  logic        read_valid_delay;
  logic        read_first_delay;
  logic        read_bank_delay;
  logic        read_valid_macro;
  logic        read_first_macro;
  logic        read_bank_macro;
  logic        column_valid;
  logic        column_first;
  logic [31:0] column_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      read_valid_delay <= 1'b0;
      read_first_delay <= 1'b0;
      read_valid_macro <= 1'b0;
      read_first_macro <= 1'b0;
      column_valid <= 1'b0;
      column_first <= 1'b0;
    end else begin
      read_valid_delay <= read_request;
      read_first_delay <= column_go;
      read_valid_macro <= read_valid_delay;
      read_first_macro <= read_first_delay;
      column_valid <= read_valid_macro;
      column_first <= read_first_macro;
    end
  end

  always_ff @(posedge clk) begin
    read_bank_delay <= read_bank_now;
    read_bank_macro <= read_bank_delay;
    column_word <= read_bank_macro ? bin_rdata[1] : bin_rdata[0];
  end

  // ROW DATA

  logic       row_valid;
  logic       row_first;
  logic [7:0] row_a;
  logic [7:0] row_b;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      row_valid <= 1'b0;
      row_first <= 1'b0;
    end else begin
      row_valid <= pixel_valid;
      row_first <= pixel_first;
    end
  end

  always_ff @(posedge clk) begin
    row_a <= pixel_a;
    row_b <= pixel_b;
  end

  // CORE INPUT
  //
  // Two rows go in as one complex row, each pixel scaled by 2**10. A row bin goes in scaled by 4.

  logic               core_in_valid;
  logic               core_in_first;
  logic [4:0]         core_in_shift;
  logic signed [17:0] core_in_re;
  logic signed [17:0] core_in_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_in_valid <= 1'b0;
      core_in_first <= 1'b0;
    end else begin
      core_in_valid <= row_valid || column_valid;
      core_in_first <= row_first || column_first;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      core_in_shift <= cfg_fwd_row_shift;
      core_in_re <= {row_a, 10'd0};
      core_in_im <= {row_b, 10'd0};
    end else begin
      core_in_shift <= cfg_fwd_col_shift;
      core_in_re <= {column_word[15:0], 2'd0};
      core_in_im <= {column_word[31:16], 2'd0};
    end
  end

  // FFT CORE

  logic               core_out_valid;
  logic               core_out_first;
  logic signed [17:0] core_out_re;
  logic signed [17:0] core_out_im;

  fft_core #(.INVERSE(1'b0)) u_fft (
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
  //
  // A tag is pushed at each go and popped when the transform leaves the core. The core latency is at
  // most 57 cycles, so a transform has left before the one two slots later is issued and two entries do.

  typedef struct packed {
    logic       column;
    logic       row_bank;
    logic [3:0] row_pair;
    logic       row_plane_end;
    logic [2:0] column_bin;
    logic [4:0] column_channel;
    logic       column_mode_bank;
    logic       column_batch_end;
  } tag_t;

  tag_t tag_push;
  tag_t tag_entry [2];
  tag_t out_tag;
  logic tag_write;
  logic tag_read;

  always_comb begin
    tag_push.column = column_go;
    tag_push.row_bank = row_bank;
    tag_push.row_pair = row_pair;
    tag_push.row_plane_end = row_plane_end;
    tag_push.column_bin = column_bin;
    tag_push.column_channel = column_channel;
    tag_push.column_mode_bank = column_mode_bank;
    tag_push.column_batch_end = column_batch_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      tag_write <= 1'b0;
      tag_read <= 1'b0;
    end else begin
      if (row_go || column_go) begin
        tag_write <= ~tag_write;
      end
      if (core_out_first) begin
        tag_read <= ~tag_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (row_go || column_go) begin
      tag_entry[tag_write] <= tag_push;
    end
  end

  // CORE OUTPUT

  logic               out_valid;
  logic [4:0]         out_position;
  logic signed [17:0] out_re;
  logic signed [17:0] out_im;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      out_valid <= 1'b0;
      out_position <= '0;
    end else begin
      out_valid <= core_out_valid;
      if (core_out_first) begin
        out_position <= '0;
      end else if (core_out_valid) begin
        out_position <= out_position + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_re <= core_out_re;
    out_im <= core_out_im;
    if (core_out_first) begin
      out_tag <= tag_entry[tag_read];
    end
  end

  // ROW SPLIT

  fwd_row_split u_row_split (
    .clk             (clk),
    .rst_n           (rst_n),
    .cg_test         (cg_test),
    .run_start       (run_start),
    .in_valid        (out_valid && !out_tag.column),
    .in_position     (out_position),
    .in_re           (out_re),
    .in_im           (out_im),
    .in_bank         (out_tag.row_bank),
    .in_pair         (out_tag.row_pair),
    .in_plane_end    (out_tag.row_plane_end),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_plane_end (write_plane_end)
  );

  // COLUMN GATHER

  fwd_column_gather u_column_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .cg_test      (cg_test),
    .run_start    (run_start),
    .in_valid     (out_valid && out_tag.column),
    .in_position  (out_position),
    .in_re        (out_re),
    .in_im        (out_im),
    .in_bin       (out_tag.column_bin),
    .in_channel   (out_tag.column_channel),
    .in_bank      (out_tag.column_mode_bank),
    .in_batch_end (out_tag.column_batch_end),
    .mode_we      (mode_we),
    .mode_wbank   (mode_wbank),
    .mode_waddr   (mode_waddr),
    .mode_wdata   (mode_wdata),
    .mode_set     (mode_set)
  );

endmodule
