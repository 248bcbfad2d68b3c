// Helper invariants of the k-induction, included into the harness body.

`define MIX  u_tile.u_mix_ctrl
`define INV  u_tile.u_inv_engine
`define COL  u_tile.u_inv_engine.u_column_fetch
`define ROW  u_tile.u_inv_engine.u_row_fetch
`define FFT  u_tile.u_inv_engine.u_fft
`define OUT  u_tile.u_out_egress

  // RUN COUNTERS
  // Ghost counters of the current run. They clear on the core reset and on run_start, like the
  // registers they are compared with.
  logic        run_seen;
  logic [7:0]  run_batches;
  logic [23:0] columns_started;
  logic [23:0] rows_started;
  logic [23:0] columns_done;
  logic [23:0] rows_done;
  logic [23:0] turn_planes_in;
  logic [23:0] turn_planes_out;
  logic [23:0] rows_fetched;
  logic [23:0] pairs_written;
  logic [23:0] pairs_released;
  logic [23:0] mixed_writes;
  logic [23:0] sets_applied;
  logic [23:0] clears_applied;

  logic column_done_now;
  logic row_done_now;

  assign column_done_now = `INV.result_valid && !`INV.result_row && `INV.result_position == 5'd31;
  assign row_done_now    = `INV.result_valid && `INV.result_row && `INV.result_position == 5'd31;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      run_seen        <= 1'b0;
      run_batches     <= 8'd0;
      columns_started <= '0;
      rows_started    <= '0;
      columns_done    <= '0;
      rows_done       <= '0;
      turn_planes_in  <= '0;
      turn_planes_out <= '0;
      rows_fetched    <= '0;
      pairs_written   <= '0;
      pairs_released  <= '0;
      mixed_writes    <= '0;
      sets_applied    <= '0;
      clears_applied  <= '0;
    end else if (run_start) begin
      run_seen        <= 1'b1;
      run_batches     <= u_tile.run_batches;
      columns_started <= '0;
      rows_started    <= '0;
      columns_done    <= '0;
      rows_done       <= '0;
      turn_planes_in  <= '0;
      turn_planes_out <= '0;
      rows_fetched    <= '0;
      pairs_written   <= '0;
      pairs_released  <= '0;
      mixed_writes    <= '0;
      sets_applied    <= '0;
      clears_applied  <= '0;
    end else begin
      columns_started <= columns_started + 24'(`INV.start_column);
      rows_started    <= rows_started + 24'(`INV.start_row);
      columns_done    <= columns_done + 24'(column_done_now);
      rows_done       <= rows_done + 24'(row_done_now);
      turn_planes_in  <= turn_planes_in + 24'(`INV.plane_written);
      turn_planes_out <= turn_planes_out + 24'(`ROW.fetch_end && `ROW.pair == 4'd15);
      rows_fetched    <= rows_fetched + 24'(`ROW.fetch_end);
      pairs_written   <= pairs_written + 24'(`OUT.write_valid && `OUT.write_last);
      pairs_released  <= pairs_released + 24'(`OUT.pair_release);
      mixed_writes    <= mixed_writes + 24'(`MIX.mixw_we);
      sets_applied    <= sets_applied + 24'(mixw_set != 2'b00);
      clears_applied  <= clears_applied + 24'(u_tile.inv_clear != 2'b00);
    end
  end

  // INVERSE FFT VALID CHAIN
  // The valid and first bits from the select register to the core output, youngest first, and the
  // index within its transform of the sample at each place. The core takes 49 cycles, with four
  // multiply stages in each of stages 0 to 2.
  localparam int CHAIN = 51;

  logic [CHAIN-1:0] chain_valid;
  logic [CHAIN-1:0] chain_first;
  logic [4:0]       sample_index [CHAIN];

  assign chain_valid[0] = `INV.select_valid;
  assign chain_first[0] = `INV.select_first;
  assign chain_valid[1] = `INV.core_in_valid;
  assign chain_first[1] = `INV.core_in_first;
  assign chain_valid[2] = `FFT.stage_valid[0];
  assign chain_first[2] = `FFT.stage_first[0];

  for (genvar i = 0; i < 16; i++) begin : gen_chain_stage0
    assign chain_valid[3 + i] = `FFT.gen_stage[0].u_stage.delay_valid[i];
    assign chain_first[3 + i] = `FFT.gen_stage[0].u_stage.delay_first[i];
  end
  assign chain_valid[19] = `FFT.gen_stage[0].u_stage.butterfly_valid;
  assign chain_first[19] = `FFT.gen_stage[0].u_stage.butterfly_first;
  assign chain_valid[20] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.product_valid;
  assign chain_first[20] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.product_first;
  assign chain_valid[21] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.partial_valid;
  assign chain_first[21] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.partial_first;
  assign chain_valid[22] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.rounded_valid;
  assign chain_first[22] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.rounded_first;
  assign chain_valid[23] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.out_valid;
  assign chain_first[23] = `FFT.gen_stage[0].u_stage.gen_multiply.u_twiddle_mult.out_first;

  for (genvar i = 0; i < 8; i++) begin : gen_chain_stage1
    assign chain_valid[24 + i] = `FFT.gen_stage[1].u_stage.delay_valid[i];
    assign chain_first[24 + i] = `FFT.gen_stage[1].u_stage.delay_first[i];
  end
  assign chain_valid[32] = `FFT.gen_stage[1].u_stage.butterfly_valid;
  assign chain_first[32] = `FFT.gen_stage[1].u_stage.butterfly_first;
  assign chain_valid[33] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.product_valid;
  assign chain_first[33] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.product_first;
  assign chain_valid[34] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.partial_valid;
  assign chain_first[34] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.partial_first;
  assign chain_valid[35] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.rounded_valid;
  assign chain_first[35] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.rounded_first;
  assign chain_valid[36] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.out_valid;
  assign chain_first[36] = `FFT.gen_stage[1].u_stage.gen_multiply.u_twiddle_mult.out_first;

  for (genvar i = 0; i < 4; i++) begin : gen_chain_stage2
    assign chain_valid[37 + i] = `FFT.gen_stage[2].u_stage.delay_valid[i];
    assign chain_first[37 + i] = `FFT.gen_stage[2].u_stage.delay_first[i];
  end
  assign chain_valid[41] = `FFT.gen_stage[2].u_stage.butterfly_valid;
  assign chain_first[41] = `FFT.gen_stage[2].u_stage.butterfly_first;
  assign chain_valid[42] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.product_valid;
  assign chain_first[42] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.product_first;
  assign chain_valid[43] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.partial_valid;
  assign chain_first[43] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.partial_first;
  assign chain_valid[44] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.rounded_valid;
  assign chain_first[44] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.rounded_first;
  assign chain_valid[45] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.out_valid;
  assign chain_first[45] = `FFT.gen_stage[2].u_stage.gen_multiply.u_twiddle_mult.out_first;

  assign chain_valid[46] = `FFT.gen_stage[3].u_stage.delay_valid[0];
  assign chain_first[46] = `FFT.gen_stage[3].u_stage.delay_first[0];
  assign chain_valid[47] = `FFT.gen_stage[3].u_stage.delay_valid[1];
  assign chain_first[47] = `FFT.gen_stage[3].u_stage.delay_first[1];
  assign chain_valid[48] = `FFT.gen_stage[3].u_stage.butterfly_valid;
  assign chain_first[48] = `FFT.gen_stage[3].u_stage.butterfly_first;
  assign chain_valid[49] = `FFT.gen_stage[4].u_stage.delay_valid[0];
  assign chain_first[49] = `FFT.gen_stage[4].u_stage.delay_first[0];
  assign chain_valid[50] = `FFT.gen_stage[4].u_stage.butterfly_valid;
  assign chain_first[50] = `FFT.gen_stage[4].u_stage.butterfly_first;

  // The select register takes sample feed_count of the transform being fed.
  always_ff @(posedge clk) begin
    sample_index[0] <= `INV.feed_count;
    for (int p = 1; p < CHAIN; p++) begin
      sample_index[p] <= sample_index[p - 1];
    end
  end

  // DERIVED QUANTITIES
  logic [23:0] results_issued;
  logic [23:0] mix_in_flight;
  logic [23:0] sets_issued;
  logic [23:0] batches_admitted;
  logic [23:0] planes_fetched;
  logic [23:0] batches_fetched;
  logic [23:0] columns_fetched;
  logic [23:0] beats_issued;
  logic [1:0]  tag_count;
  logic [3:0]  tag_live;
  logic [23:0] columns_queued;
  logic [23:0] rows_queued;
  logic [23:0] column_open;
  logic [23:0] row_open;
  logic [3:0]  first_count;
  logic        feed_pending;
  logic [23:0] filled_count;
  logic [2:0]  filled_expected;
  logic [2:0]  fill_expected;

  assign results_issued   = {6'd0, `MIX.batch_count, 9'd0} + 24'(`MIX.cursor[13:5]);
  assign mix_in_flight    = 24'(`MIX.issue_valid && (&`MIX.issue_index[4:0]))
                          + 24'(`MIX.read_valid && `MIX.read_last)
                          + 24'(`MIX.gather_valid && `MIX.gather_last)
                          + 24'(`MIX.product_valid && `MIX.product_last)
                          + 24'(`MIX.acc_valid && `MIX.acc_last)
                          + 24'(`MIX.round_valid)
                          + 24'(`MIX.result_valid)
                          + 24'(`MIX.mixw_we);
  assign sets_issued      = sets_applied + 24'(mixw_set != 2'b00);
  assign batches_admitted = 24'(`MIX.batch_count) + 24'(`MIX.active);

  assign planes_fetched   = {11'd0, run_batches, 5'd0} - 24'(`COL.planes_left);
  assign batches_fetched  = planes_fetched >> 5;
  assign columns_fetched  = {planes_fetched[20:0], 3'd0} + 24'(`COL.kx);

  assign beats_issued     = {4'd0, run_batches, 12'd0} - 24'(`OUT.beats_left);

  assign tag_count    = `INV.tag_write - `INV.tag_read;
  assign feed_pending = `INV.feed_active && `INV.feed_count == 5'd0;
  assign column_open  = 24'(`INV.result_valid && !`INV.result_row);
  assign row_open     = 24'(`INV.result_valid && `INV.result_row);
  assign first_count  = 4'($countones(chain_first));
  assign filled_count = 24'($countones(`OUT.filled));

  always_comb begin
    columns_queued = '0;
    rows_queued    = '0;
    for (int i = 0; i < 4; i++) begin
      tag_live[i] = 2'(i - int'(`INV.tag_read)) < tag_count;
      if (tag_live[i] && !`INV.tag_row[i]) begin
        columns_queued = columns_queued + 24'd1;
      end
      if (tag_live[i] && `INV.tag_row[i]) begin
        rows_queued = rows_queued + 24'd1;
      end
    end
  end

  always_comb begin
    case (filled_count)
      24'd0:   filled_expected = 3'b000;
      24'd1:   filled_expected = `OUT.drain_select;
      24'd2:   filled_expected = `OUT.drain_select | {`OUT.drain_select[1:0], `OUT.drain_select[2]};
      default: filled_expected = 3'b111;
    endcase
    case (filled_count)
      24'd1:   fill_expected = {`OUT.drain_select[1:0], `OUT.drain_select[2]};
      24'd2:   fill_expected = {`OUT.drain_select[0], `OUT.drain_select[2:1]};
      default: fill_expected = `OUT.drain_select;
    endcase
  end

  // Columns of the FIFO must carry the kx that follows the columns ahead of them.
  logic [3:0] kx_ok;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [23:0] ahead;
      ahead = columns_done + column_open;
      for (int j = 0; j < 4; j++) begin
        if (tag_live[j] && !`INV.tag_row[j] && 2'(j - int'(`INV.tag_read)) < 2'(i - int'(`INV.tag_read))) begin
          ahead = ahead + 24'd1;
        end
      end
      kx_ok[i] = !tag_live[i] || `INV.tag_row[i] || `INV.tag_kx[i] == ahead[2:0];
    end
  end

  // Chain rules, one bit a place.
  logic [CHAIN-1:0] first_rule;
  logic [CHAIN-1:0] older_rule;
  logic [CHAIN-1:0] younger_rule;

  always_comb begin
    for (int p = 0; p < CHAIN; p++) begin
      first_rule[p] = !chain_valid[p] || (chain_first[p] == (sample_index[p] == 5'd0));
      if (p < CHAIN - 1) begin
        older_rule[p] = !chain_valid[p] || sample_index[p] == 5'd0
          || (chain_valid[p + 1] && sample_index[p + 1] == sample_index[p] - 5'd1);
      end else begin
        older_rule[p] = !chain_valid[p] || sample_index[p] == 5'd0
          || (`INV.result_valid && `INV.result_position == sample_index[p] - 5'd1);
      end
      if (p > 0) begin
        younger_rule[p] = !chain_valid[p] || sample_index[p] == 5'd31
          || (chain_valid[p - 1] && sample_index[p - 1] == sample_index[p] + 5'd1);
      end else begin
        younger_rule[p] = !chain_valid[p] || sample_index[p] == 5'd31
          || (`INV.feed_active && `INV.feed_count == sample_index[p] + 5'd1);
      end
    end
  end

  // IDLE
  // What must hold whenever the core is not busy, and so at every run start.
  logic idle;

  // Mixer items other than the last channel of a result never reach the buffer, so they may
  // still drain while idle.
  assign idle = !`MIX.running && !`MIX.active && `MIX.cursor == '0 && mix_in_flight == '0
    && `MIX.write_word == 9'd0
    && mixed_full == 2'b00 && mixw_set == 2'b00
    && !`COL.filling && !`COL.column_ready && u_tile.inv_clear == 2'b00
    && !`ROW.filling && !`ROW.row_ready && `ROW.planes_written == 2'd0
    && !`INV.feed_active && chain_valid == '0 && !`INV.result_valid && tag_count == 2'd0
    && !`INV.pair_reserve && !u_tile.u_tile_ctrl.finish_held
    && `OUT.beats_left == 20'd0 && !`OUT.beat_valid && !`OUT.skid_valid && !`OUT.port_valid && !`OUT.out_done;

  always_comb begin
    clean_reset: assert (core_clean || !core_rst_n);
    if (core_clean) begin
      // top level
      idle_when_not_busy: assert (busy_core || idle);
      idle_at_run_start:  assert (!run_start || idle);
      idle_before_run:    assert (run_seen || idle);
      counts_before_run:  assert (run_seen || (run_batches == 8'd0 && columns_started == '0 && rows_started == '0
        && columns_done == '0 && rows_done == '0 && turn_planes_in == '0 && turn_planes_out == '0
        && rows_fetched == '0 && pairs_written == '0 && pairs_released == '0 && mixed_writes == '0
        && sets_applied == '0 && clears_applied == '0));
      batches_copy:       assert (!run_seen || run_start || u_tile.run_batches == run_batches);
      batches_at_start:   assert (!run_start || u_tile.run_batches != 8'd0);
      run_nonzero:        assert (!run_seen || run_batches != 8'd0);
      busy_in_run:        assert (!busy_core || run_seen || run_start);

      // mixer
      mix_results:      assert (results_issued == mixed_writes + mix_in_flight);
      mix_writes:       assert (mixed_writes == {sets_issued[14:0], 9'd0} + 24'(`MIX.write_word));
      mix_write_bank:   assert (`MIX.write_bank == sets_issued[0]);
      mix_set_pulse:    assert (mixw_set == 2'b00
        || (mixw_set == (`MIX.write_bank ? 2'b01 : 2'b10) && `MIX.write_word == 9'd0));
      mix_cursor:       assert (`MIX.active || `MIX.cursor == '0);
      mix_active:       assert (!`MIX.active || `MIX.running);
      mix_batch_bank:   assert (`MIX.batch_bank == `MIX.batch_count[0]);
      mix_running:      assert (!run_seen || run_batches == 8'd0
        || (`MIX.running == (`MIX.batch_count < run_batches) && `MIX.batch_count <= run_batches));
      mix_admitted:     assert (clears_applied + 24'd2 >= batches_admitted);

      // mixed buffer
      mixed_count:      assert (clears_applied <= sets_applied && sets_applied <= clears_applied + 24'd2);
      mixed_flags:      assert (mixed_full == (sets_applied == clears_applied ? 2'b00
        : sets_applied == clears_applied + 24'd2 ? 2'b11
        : clears_applied[0] ? 2'b10 : 2'b01));

      // column fetch
      fetch_planes:     assert (`COL.planes_left <= {run_batches, 5'd0});
      fetch_clears:     assert (clears_applied + 24'(u_tile.inv_clear != 2'b00) == batches_fetched);
      fetch_clear_pulse: assert (u_tile.inv_clear == 2'b00
        || (u_tile.inv_clear == (`COL.bank ? 2'b01 : 2'b10) && `COL.column_ready && !`COL.filling
            && `COL.channel == 5'd0 && `COL.kx == 3'd0));
      fetch_from_set:   assert (!(`COL.filling || `COL.channel != 5'd0 || `COL.kx != 3'd0)
        || sets_applied >= batches_fetched + 24'd1);
      fetch_pointers:   assert (`COL.bank == batches_fetched[0] && `COL.channel == planes_fetched[4:0]);
      fetch_columns:    assert (columns_fetched == columns_started + 24'(`COL.column_ready));
      fetch_ready:      assert (!`COL.filling || (!`COL.column_ready && `COL.planes_left != 13'd0));
      fetch_end_kx:     assert (`COL.planes_left != 13'd0 || `COL.kx == 3'd0);
      fetch_token:      assert (`COL.filling
        ? 2'(`COL.reading) + 2'(`COL.request_last) + 2'(`COL.data_last) + 2'(`COL.word_last) == 2'd1
        : !`COL.reading && !`COL.request_last && !`COL.data_last && !`COL.word_last);
      fetch_stages:     assert ((!`COL.request_last || `COL.inv_rd_en) && (!`COL.data_last || `COL.data_valid)
        && (!`COL.word_last || `COL.word_valid));

      // inverse FFT chain and tags
      chain_first_valid: assert ((chain_first & ~chain_valid) == '0);
      chain_first_index: assert (&first_rule);
      chain_older:      assert (&older_rule);
      chain_younger:    assert (&younger_rule);
      chain_feed:       assert (!`INV.feed_active || `INV.feed_count == 5'd0
        || (chain_valid[0] && sample_index[0] == `INV.feed_count - 5'd1));
      chain_result:     assert (!`INV.result_valid || `INV.result_position == 5'd31
        || (chain_valid[CHAIN - 1] && sample_index[CHAIN - 1] == `INV.result_position + 5'd1));
      chain_tags:       assert (first_count + 4'(feed_pending) == {2'd0, tag_count});
      tag_columns:      assert (columns_started == columns_done + columns_queued + column_open);
      tag_rows:         assert (rows_started == rows_done + rows_queued + row_open);
      tag_result_kx:    assert (column_open == '0 || `INV.result_kx == columns_done[2:0]);
      tag_fifo_kx:      assert (&kx_ok);
      column_ready_kx:  assert (!`COL.column_ready || `COL.column_kx == columns_started[2:0]);
      plane_written_count: assert (turn_planes_in + 24'(`INV.plane_written) == columns_done >> 3);
      reserve_pulse:    assert (!`INV.pair_reserve
        || (`INV.feed_active && `INV.feed_count == 5'd0 && `INV.feed_row));

      // row fetch
      row_pairs:        assert (rows_fetched == {turn_planes_out[19:0], 4'd0} + 24'(`ROW.pair));
      row_started:      assert (rows_fetched == rows_started + 24'(`ROW.row_ready));
      row_planes:       assert (turn_planes_out <= turn_planes_in && turn_planes_in <= turn_planes_out + 24'd2
        && `ROW.planes_written == 2'(turn_planes_in - turn_planes_out));
      row_plane_held:   assert (!(`ROW.filling || `ROW.pair != 4'd0) || `ROW.planes_written != 2'd0);
      row_ready_fill:   assert (!`ROW.filling || !`ROW.row_ready);
      row_token:        assert (`ROW.filling
        ? 2'(`ROW.reading) + 2'(`ROW.request_last) + 2'(`ROW.data_last) == 2'd1
        : !`ROW.reading && !`ROW.request_last && !`ROW.data_last);
      row_stages:       assert ((!`ROW.request_last || `ROW.request_valid) && (!`ROW.data_last || `ROW.data_valid));
      planes_in_turn:   assert (`INV.planes_in_turn <= 2'd2
        && 24'(`INV.planes_in_turn) == ((columns_started + 24'd7) >> 3) - turn_planes_out + 24'(`ROW.plane_read));

      // output stage
      out_reserved:     assert (2'(`OUT.reserved) + 3'(`INV.pair_reserve) <= 3'd3
        && 24'(`OUT.reserved) + 24'(`INV.pair_reserve) == rows_started - pairs_released
        && `OUT.pair_room == (`OUT.reserved != 2'd3));
      out_rows:         assert (rows_done == pairs_written + 24'(`INV.row_valid && `INV.row_last)
        + 24'(`OUT.round_valid && `OUT.round_last) + 24'(`OUT.write_valid && `OUT.write_last));
      out_row_stages:   assert ((!`INV.row_last || `INV.row_valid) && (!`OUT.round_last || `OUT.round_valid)
        && (!`OUT.write_last || `OUT.write_valid));
      out_selects:      assert ($countones(`OUT.fill_select) == 1 && $countones(`OUT.drain_select) == 1);
      out_ring:         assert (pairs_written == pairs_released + filled_count
        && `OUT.filled == filled_expected && `OUT.fill_select == fill_expected);
      out_drain:        assert (`OUT.drain_beat == 3'd0 || (`OUT.filled & `OUT.drain_select) != 3'b000);
      out_beats:        assert (`OUT.beats_left <= {run_batches, 12'd0}
        && beats_issued == {pairs_released[20:0], 3'd0} + 24'(`OUT.drain_beat));
      out_final:        assert (!((`OUT.beat_valid && `OUT.beat_final) || (`OUT.skid_valid && `OUT.skid_final)
        || (`OUT.port_valid && `OUT.port_final) || `OUT.out_done || u_tile.u_tile_ctrl.finish_held)
        || (`OUT.beats_left == 20'd0 && run_batches != 8'd0));
      out_final_order:  assert (!(`OUT.beat_valid && `OUT.beat_final)
          || (!(`OUT.skid_valid && `OUT.skid_final) && !(`OUT.port_valid && `OUT.port_final)));
      out_final_skid:   assert (!(`OUT.skid_valid && `OUT.skid_final)
          || (!`OUT.beat_valid && !(`OUT.port_valid && `OUT.port_final)));
      out_final_port:   assert (!(`OUT.port_valid && `OUT.port_final) || (!`OUT.skid_valid && !`OUT.beat_valid));
      out_done_empty:   assert (!(`OUT.out_done || u_tile.u_tile_ctrl.finish_held)
          || (!`OUT.port_valid && !`OUT.skid_valid && !`OUT.beat_valid));
      out_done_once:    assert (!u_tile.u_tile_ctrl.finish_held || !`OUT.out_done);

      // run end
      // Once the last beat has issued, the end of the run is on its way to busy.
      run_end_ahead:    assert (!busy_core || run_start || `OUT.beats_left != 20'd0
        || (`OUT.beat_valid && `OUT.beat_final) || (`OUT.skid_valid && `OUT.skid_final)
        || (`OUT.port_valid && `OUT.port_final) || `OUT.out_done || u_tile.u_tile_ctrl.finish_held);
    end
  end

`undef MIX
`undef INV
`undef COL
`undef ROW
`undef FFT
`undef OUT
