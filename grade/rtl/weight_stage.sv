// Weight stream port and the ping-pong staging banks that feed the lanes.
module weight_stage #(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     cg_test,
  input  logic                     run_start,
  input  logic [7:0]               run_batches,
  input  logic [255:0]             wgt_tdata,
  input  logic                     wgt_tvalid,
  input  logic                     wgt_tlast,
  output logic                     wgt_tready,
  output logic                     err_wgt_tlast,
  input  logic                     weight_read,
  input  logic                     weight_read_bank,
  input  logic [6+$clog2(8/LANES):0] weight_read_index,  // word in the bank above the slot in the word
  input  logic [1:0]               weight_clear,
  output logic [1:0]               weight_full,
  output logic [LANES*16-1:0]      lane_weights
);

  localparam int PACK       = 8 / LANES;
  localparam int PACK_BITS  = $clog2(PACK);
  localparam int INDEX_BITS = 7 + PACK_BITS;
  localparam int BATCH_BEATS = 8192;

  // PORT ACCEPT
  logic ready;
  logic accept;

  // The reset term keeps the port closed from the moment rst_n falls, before any clock edge.
  assign wgt_tready = ready && rst_n;
  assign accept     = wgt_tvalid && wgt_tready;

  // BEAT REGISTER
  logic         beat_clk;
  logic [255:0] beat_data;
  logic         beat_last;

  clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (accept),
    .test_enable (cg_test),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wgt_tdata;
    beat_last <= wgt_tlast;
  end

  // BANK WRITER
  logic       beat_valid;
  logic       beat_half;   // high half is next
  logic       write_bank;
  logic [6:0] write_word;
  logic       write_now;
  logic       bank_done;

  assign write_now = beat_valid && !weight_full[write_bank];
  assign bank_done = write_now && (write_word == 7'd127);

  // RUN AND BEAT COUNT
  logic        running;
  logic [12:0] beat_count;
  logic [7:0]  batch_count;
  logic        batch_end;
  logic        run_end;

  assign batch_end = (beat_count == 13'(BATCH_BEATS - 1));
  assign run_end   = batch_end && (batch_count == run_batches - 8'd1);

  logic beat_valid_next;
  logic beat_half_next;
  logic running_next;

  always_comb begin
    beat_valid_next = beat_valid && !(write_now && beat_half);
    beat_half_next  = beat_half ^ write_now;
    if (accept) begin
      beat_valid_next = 1'b1;
      beat_half_next  = 1'b0;
    end
    running_next = running && !(accept && run_end);
  end

  // A beat is taken when the register is empty or when its high half is written in that cycle.
  // The high half always follows the low half at once, because a bank fills only on its last word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      ready       <= 1'b0;
      beat_valid  <= 1'b0;
      beat_half   <= 1'b0;
      beat_count  <= 13'd0;
      batch_count <= 8'd0;
    end else if (run_start) begin
      running     <= 1'b1;
      ready       <= 1'b0;
      beat_valid  <= 1'b0;
      beat_half   <= 1'b0;
      beat_count  <= 13'd0;
      batch_count <= 8'd0;
    end else begin
      running    <= running_next;
      ready      <= running_next && (!beat_valid_next || beat_half_next);
      beat_valid <= beat_valid_next;
      beat_half  <= beat_half_next;
      if (accept) begin
        beat_count <= beat_count + 13'd1;
        if (batch_end) begin
          batch_count <= batch_count + 8'd1;
        end
      end
    end
  end

  // TLAST CHECK
  logic beat_fresh;
  logic expect_last;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      beat_fresh    <= 1'b0;
      expect_last   <= 1'b0;
      err_wgt_tlast <= 1'b0;
    end else begin
      beat_fresh    <= accept;
      expect_last   <= batch_end;
      err_wgt_tlast <= beat_fresh && (beat_last != expect_last);
    end
  end

  // BANK FLAGS
  logic [1:0] bank_set;

  assign bank_set = {bank_done && write_bank, bank_done && !write_bank};

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      write_bank  <= 1'b0;
      write_word  <= 7'd0;
      weight_full <= 2'b00;
    end else begin
      weight_full <= bank_set | (weight_full & ~weight_clear);
      if (write_now) begin
        write_word <= write_word + 7'd1;
      end
      if (bank_done) begin
        write_bank <= !write_bank;
      end
    end
  end

  // MACRO PORTS
  // Macro k is bank k[1], macro k[0] of that bank. Macro 0 holds bits 63:0 of a word.
  logic [127:0] write_data;
  logic [6:0]   read_word;
  logic [3:0]   write_hit;
  logic [3:0]   read_hit;
  logic [3:0]   macro_ce;
  logic [6:0]   macro_addr [4];
  logic [63:0]  macro_wdata [4];
  logic [63:0]  macro_rdata [4];
  logic [1:0]   macro_needed;

  assign write_data = beat_half ? beat_data[255:128] : beat_data[127:0];
  assign read_word  = weight_read_index[INDEX_BITS-1:PACK_BITS];

  // At fewer lanes one issue reads only the macro that holds its slot.
  generate
    if (PACK == 1) begin : gen_need_both
      assign macro_needed = 2'b11;
    end else begin : gen_need_one
      assign macro_needed = weight_read_index[PACK_BITS-1] ? 2'b10 : 2'b01;
    end
  endgenerate

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      write_hit[k]   = write_now && (write_bank == k[1]);
      read_hit[k]    = weight_read && (weight_read_bank == k[1]) && macro_needed[k % 2];
      macro_ce[k]    = write_hit[k] || read_hit[k];
      macro_addr[k]  = write_hit[k] ? write_word : read_word;
      macro_wdata[k] = write_data[64 * (k % 2) +: 64];
    end
  end

  sram_128x64 u_sram_b0_m0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (write_hit[0]),
    .addr  (macro_addr[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_128x64 u_sram_b0_m1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (write_hit[1]),
    .addr  (macro_addr[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_128x64 u_sram_b1_m0 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (write_hit[2]),
    .addr  (macro_addr[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  sram_128x64 u_sram_b1_m1 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (write_hit[3]),
    .addr  (macro_addr[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // READ SELECT
  logic         read_bank;
  logic [127:0] read_data;

  always_ff @(posedge clk) begin
    read_bank <= weight_read_bank;
  end

  assign read_data = read_bank ? {macro_rdata[3], macro_rdata[2]} : {macro_rdata[1], macro_rdata[0]};

  generate
    if (PACK == 1) begin : gen_word
      assign lane_weights = read_data;
    end else begin : gen_slot
      logic [PACK_BITS-1:0] read_slot;

      always_ff @(posedge clk) begin
        read_slot <= weight_read_index[PACK_BITS-1:0];
      end

      assign lane_weights = read_data[LANES * 16 * read_slot +: LANES * 16];
    end
  endgenerate

endmodule
