// Mixer control: issues (group, mode, channel) a cycle and carries valid and first beside the data.
module mix_ctrl #(
  parameter int LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cg_test,
  input  logic                        run_start,
  input  logic [7:0]                  run_batches,
  input  logic [4:0]                  cfg_mix_shift,
  input  logic [1:0]                  mode_full,
  output logic [1:0]                  mode_clear,
  output logic                        gather_enable,
  output logic                        gather_bank,
  output logic [8:0]                  gather_addr,
  output logic [2:0]                  gather_select,
  input  logic [1:0]                  weight_full,
  output logic [1:0]                  weight_clear,
  output logic                        weight_read,
  output logic                        weight_read_bank,
  output logic [6+$clog2(8/LANES):0]  weight_read_index,
  output logic                        load_weight,
  output logic                        load_product,
  output logic                        load_sum,
  output logic                        acc_valid,
  output logic                        acc_first,
  output logic                        load_round,
  output logic                        load_result,
  output logic [4:0]                  shift_amount,
  output logic [31:0]                 half_mask,
  output logic [31:0]                 below_mask,
  output logic [31:0]                 odd_mask,
  input  logic [LANES*32-1:0]         lane_results,
  input  logic [1:0]                  mixed_full,
  output logic                        mixw_we,
  output logic                        mixw_bank,
  output logic [8:0]                  mixw_addr,
  output logic [255:0]                mixw_data,
  output logic [1:0]                  mixw_set
);

  localparam int PACK        = 8 / LANES;
  localparam int PACK_BITS   = $clog2(PACK);
  localparam int INDEX_BITS  = 7 + PACK_BITS;
  localparam int GROUP_BITS  = $clog2(32 / LANES);
  localparam int ISSUE_BITS  = 12 + GROUP_BITS;

  // STAGE I0: ISSUE
  // The cursor is {group, mode, channel}, the next issue. The weight bank flag is looked up for
  // the cursor itself, so the next bank is checked before the boundary and a handover costs no cycle.
  logic                  running;
  logic                  active;
  logic                  batch_bank;
  logic [7:0]            batch_count;
  logic [ISSUE_BITS-1:0] cursor;
  logic                  go;
  logic                  batch_end;
  logic                  last_batch;
  logic                  admit;
  logic                  admit_next;

  assign go         = active && weight_full[cursor[INDEX_BITS]];
  assign batch_end  = go && (&cursor);
  assign last_batch = (batch_count == run_batches - 8'd1);
  assign admit      = running && !active && mode_full[batch_bank] && !mixed_full[batch_bank];

  // The next batch's bank is checked at the last issue, so batches follow with no gap. Its flags
  // cannot be stale there, because the batch before it ended thousands of cycles earlier.
  assign admit_next = !last_batch && mode_full[!batch_bank] && !mixed_full[!batch_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running     <= 1'b0;
      active      <= 1'b0;
      batch_bank  <= 1'b0;
      batch_count <= 8'd0;
      cursor      <= '0;
    end else if (run_start) begin
      running     <= 1'b1;
      active      <= 1'b0;
      batch_bank  <= 1'b0;
      batch_count <= 8'd0;
      cursor      <= '0;
    end else begin
      if (go) begin
        cursor <= cursor + 1'b1;
      end
      if (admit) begin
        active <= 1'b1;
      end
      if (batch_end) begin
        active      <= admit_next;
        batch_bank  <= !batch_bank;
        batch_count <= batch_count + 8'd1;
        if (last_batch) begin
          running <= 1'b0;
        end
      end
    end
  end

  logic                  issue_valid;
  logic                  issue_bank;
  logic [ISSUE_BITS-1:0] issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= go;
    end
  end

  logic issue_clk;

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (go),
    .test_enable (cg_test),
    .gclk        (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_bank  <= batch_bank;
    issue_index <= cursor;
  end

  // STAGE I1: SRAM READS
  assign gather_enable     = issue_valid;
  assign gather_bank       = issue_bank;
  assign gather_addr       = {issue_index[4:0], issue_index[11:8]};
  assign gather_select     = issue_index[7:5];
  assign weight_read       = issue_valid;
  assign weight_read_bank  = issue_index[INDEX_BITS];
  assign weight_read_index = issue_index[INDEX_BITS-1:0];

  // BANK RELEASE
  // Each clear follows the cycle of its bank's last read.
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      mode_clear   <= 2'b00;
      weight_clear <= 2'b00;
    end else begin
      mode_clear[0]   <= issue_valid && (&issue_index) && !issue_bank;
      mode_clear[1]   <= issue_valid && (&issue_index) && issue_bank;
      weight_clear[0] <= issue_valid && (&issue_index[INDEX_BITS-1:0]) && !issue_index[INDEX_BITS];
      weight_clear[1] <= issue_valid && (&issue_index[INDEX_BITS-1:0]) && issue_index[INDEX_BITS];
    end
  end

  // VALID AND FIRST PIPELINE
  // Stages G, B and P each load on the valid of the stage before. The register behind stage P
  // is the single one whose valid and first drive every accumulator.
  logic read_valid;
  logic read_first;
  logic read_last;
  logic gather_valid;
  logic gather_first;
  logic gather_last;
  logic product_valid;
  logic product_first;
  logic product_last;
  logic acc_last;
  logic round_valid;
  logic result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      read_valid    <= 1'b0;
      gather_valid  <= 1'b0;
      product_valid <= 1'b0;
      acc_valid     <= 1'b0;
      round_valid   <= 1'b0;
      result_valid  <= 1'b0;
    end else begin
      read_valid    <= issue_valid;
      gather_valid  <= read_valid;
      product_valid <= gather_valid;
      acc_valid     <= product_valid;
      round_valid   <= acc_valid && acc_last;
      result_valid  <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_first    <= (issue_index[4:0] == 5'd0);
    read_last     <= (issue_index[4:0] == 5'd31);
    gather_first  <= read_first;
    gather_last   <= read_last;
    product_first <= gather_first;
    product_last  <= gather_last;
    acc_first     <= product_first;
    acc_last      <= product_last;
  end

  assign load_weight  = read_valid;
  assign load_product = gather_valid;
  assign load_sum     = product_valid;
  assign load_round   = round_valid;
  assign load_result  = result_valid;

  // ROUNDING MASKS
  // The shift is constant during a run, so its masks are decoded once here for every lane.
  always_ff @(posedge clk) begin
    shift_amount <= cfg_mix_shift;
    odd_mask     <= 32'd1 << cfg_mix_shift;
    if (cfg_mix_shift == 5'd0) begin
      half_mask  <= 32'd0;
      below_mask <= 32'd0;
    end else begin
      half_mask  <= 32'd1 << (cfg_mix_shift - 5'd1);
      below_mask <= (32'd1 << (cfg_mix_shift - 5'd1)) - 32'd1;
    end
  end

  // STAGE R: WORD ASSEMBLY
  generate
    if (PACK == 1) begin : gen_direct
      // At eight lanes the lanes' result registers are the word.
      assign mixw_data = lane_results;

      always_ff @(posedge clk) begin
        if (!rst_n || run_start) begin
          mixw_we <= 1'b0;
        end else begin
          mixw_we <= result_valid;
        end
      end
    end else begin : gen_pack
      // Consecutive modes enter at the top, so mode m % PACK = 0 ends in the lowest slots.
      logic                 pack_clk;
      logic [255:0]         pack_word;
      logic [PACK_BITS-1:0] pack_count;
      logic                 pack_load;

      clock_gate u_gate_pack (
        .clk         (clk),
        .enable      (pack_load),
        .test_enable (cg_test),
        .gclk        (pack_clk)
      );

      always_ff @(posedge pack_clk) begin
        pack_word <= {lane_results, pack_word[255:LANES*32]};
      end

      always_ff @(posedge clk) begin
        if (!rst_n || run_start) begin
          pack_load  <= 1'b0;
          pack_count <= '0;
          mixw_we    <= 1'b0;
        end else begin
          pack_load <= result_valid;
          mixw_we   <= pack_load && (&pack_count);
          if (pack_load) begin
            pack_count <= pack_count + 1'b1;
          end
        end
      end

      assign mixw_data = pack_word;
    end
  endgenerate

  // MIXED BUFFER WRITE
  logic write_bank;
  logic [8:0] write_word;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      write_bank <= 1'b0;
      write_word <= 9'd0;
      mixw_set   <= 2'b00;
    end else begin
      mixw_set[0] <= mixw_we && (&write_word) && !write_bank;
      mixw_set[1] <= mixw_we && (&write_word) && write_bank;
      if (mixw_we) begin
        write_word <= write_word + 9'd1;
        if (&write_word) begin
          write_bank <= !write_bank;
        end
      end
    end
  end

  assign mixw_bank = write_bank;
  assign mixw_addr = write_word;

endmodule
