// Slot scheduler of the forward engine, preferring rows and columns in the order R R C.
module fwd_scheduler (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_start,
  input  logic [7:0] run_batches,

  input  logic       pair_ready,
  input  logic [1:0] mode_full,
  input  logic       plane_written,    // last row bins of a plane are in their bank

  output logic       row_go,
  output logic [3:0] row_pair,
  output logic       row_bank,
  output logic       row_plane_end,

  output logic       column_go,
  output logic [2:0] column_bin,
  output logic       column_bank,      // row-bin bank that the column reads
  output logic [4:0] column_channel,
  output logic       column_mode_bank,
  output logic       column_batch_end
);

  // SLOT TIMER

  logic       slot_busy;
  logic [4:0] slot_count;
  logic       slot_open;

  assign slot_open = !slot_busy || slot_count == 5'd31;

  // ROW AND COLUMN POSITION

  logic [3:0]  next_pair;
  logic        row_parity;
  logic [12:0] row_planes_left;
  logic [2:0]  next_bin;
  logic        column_parity;
  logic [4:0]  next_channel;
  logic        batch_parity;
  logic [1:0]  planes_ahead;       // planes whose rows are issued and whose columns are not
  logic [1:0]  written_ahead;      // of those, planes whose row bins are all written
  logic [1:0]  order_step;

  // CHOICE

  logic row_can;
  logic column_can;
  logic prefer_column;
  logic issue_row;
  logic issue_column;
  logic rows_done;
  logic columns_done;

  // A row may start while its bank holds no unread plane, and a column once its plane is
  // written and its mode bank is free. When the kind that the order asks for cannot start, the other
  // kind goes, so that the end of a batch never waits for the next batch's activations.
  assign row_can = pair_ready && row_planes_left != 13'd0 && planes_ahead != 2'd2;
  assign column_can = written_ahead != 2'd0 && !mode_full[batch_parity];
  assign prefer_column = order_step == 2'd2;
  assign issue_row = slot_open && row_can && (!prefer_column || !column_can);
  assign issue_column = slot_open && column_can && (prefer_column || !row_can);
  assign rows_done = issue_row && next_pair == 4'd15;
  assign columns_done = issue_column && next_bin == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      slot_busy <= 1'b0;
      slot_count <= '0;
    end else if (issue_row || issue_column) begin
      slot_busy <= 1'b1;
      slot_count <= '0;
    end else if (slot_busy) begin
      slot_count <= slot_count + 5'd1;
      if (slot_count == 5'd31) begin
        slot_busy <= 1'b0;
      end
    end
  end

  // The order only advances when the kind it asks for goes.
  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      order_step <= '0;
    end else if ((issue_row && !prefer_column) || (issue_column && prefer_column)) begin
      order_step <= prefer_column ? 2'd0 : order_step + 2'd1;
    end
  end

  // ROW COUNT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_pair <= '0;
      row_parity <= 1'b0;
      row_planes_left <= '0;
    end else if (run_start) begin
      next_pair <= '0;
      row_parity <= 1'b0;
      row_planes_left <= {run_batches, 5'd0};
    end else if (issue_row) begin
      next_pair <= next_pair + 4'd1;
      if (next_pair == 4'd15) begin
        row_parity <= ~row_parity;
        row_planes_left <= row_planes_left - 13'd1;
      end
    end
  end

  // COLUMN COUNT

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      next_bin <= '0;
      column_parity <= 1'b0;
      next_channel <= '0;
      batch_parity <= 1'b0;
    end else if (issue_column) begin
      next_bin <= next_bin + 3'd1;
      if (next_bin == 3'd7) begin
        column_parity <= ~column_parity;
        next_channel <= next_channel + 5'd1;
        if (next_channel == 5'd31) begin
          batch_parity <= ~batch_parity;
        end
      end
    end
  end

  // PLANES IN FLIGHT

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      planes_ahead <= '0;
      written_ahead <= '0;
    end else begin
      planes_ahead <= planes_ahead + {1'b0, rows_done} - {1'b0, columns_done};
      written_ahead <= written_ahead + {1'b0, plane_written} - {1'b0, columns_done};
    end
  end

  // ISSUE

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      row_go <= 1'b0;
      column_go <= 1'b0;
    end else begin
      row_go <= issue_row;
      column_go <= issue_column;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_row) begin
      row_pair <= next_pair;
      row_bank <= row_parity;
      row_plane_end <= next_pair == 4'd15;
    end
    if (issue_column) begin
      column_bin <= next_bin;
      column_bank <= column_parity;
      column_channel <= next_channel;
      column_mode_bank <= batch_parity;
      column_batch_end <= next_bin == 3'd7 && next_channel == 5'd31;
    end
  end

endmodule
