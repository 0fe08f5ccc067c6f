// Loader behind its clock gate against a copy whose gate enable is held at 1, as mutant 24 leaves it.
`ifndef LOADER
`define LOADER ldpc_loader
`endif

// One copy of the gate and the loader, with the loader's registers brought out by the proof script
module m24_loader_copy #(
  parameter FORCED = 0
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         fifo_valid,
  input  wire [116:0] fifo_data,
  input  wire         fifo_last,
  input  wire         fifo_flush,
  input  wire         decode_busy,
  input  wire         decode_done,
  input  wire         decode_converged,
  input  wire [5:0]   decode_iterations,
  input  wire [19:0]  decode_cycles,
  input  wire         decode_repeated_column,
  input  wire         readout_busy,
  input  wire [6:0]   readout_progress,

  output wire [99:0]  outputs,
  output wire [116:0] map_write_data,
  output wire [95:0]  load_write_data,
  output wire [3:0]   state,
  output wire [49:0]  kept,
  output wire [56:0]  counts,
  output wire         interlock_ok,
  output wire         map_beat_valid,
  output wire [117:0] beat
);

  wire loader_clk;
  wire loader_enable;

  ldpc_clock_gate u_loader_clock_gate (
    .clk         (clk),
    .enable      (FORCED ? 1'b1 : loader_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  // loader registers
  wire [3:0]   error_code;
  wire         map_failed;
  wire         llr_decode;
  wire         llr_blank;
  wire         header_cut;
  wire [8:0]   code_llr_beats;
  wire         map_beat_overflow;
  wire         map_beat_excess;
  wire         map_beat_length_bad;
  wire         check_valid;
  wire         check_last;
  wire         check_row_end;
  wire         check_next_open;
  wire [3:0]   check_current_edges;
  wire [3:0]   check_next_edges;
  wire         check_overflow;
  wire         check_length_bad;
  wire         check_conflict;
  wire         check_range;
  wire         check_last_word_bad;
  wire         check_end_lane_bad;
  wire         flags_valid;
  wire         flags_last;
  wire [7:0]   flags;
  wire         flag_end_lane;
  wire [11:0]  map_count;
  wire [12:0]  words_remaining;
  wire [8:0]   llr_beat;
  wire [6:0]   row_edges;
  wire [5:0]   row_words;
  wire [9:0]   rows_remaining;
  wire [116:0] beat_data;
  wire         beat_last;

  `LOADER u_loader (
    .clk(clk), .datapath_clk(loader_clk), .rst(rst), .datapath_enable(loader_enable),
    .fifo_valid(fifo_valid), .fifo_data(fifo_data), .fifo_last(fifo_last), .fifo_pop(outputs[0]),
    .fifo_flush(fifo_flush), .code_columns(outputs[13:1]), .code_rows(outputs[23:14]),
    .code_words(outputs[36:24]), .code_iteration_limit(outputs[42:37]), .tables_valid(outputs[43]),
    .map_write_enable(outputs[44]), .map_write_address(outputs[55:45]), .map_write_data(map_write_data),
    .load_write_enable(outputs[56]), .load_write_beat(outputs[64:57]), .load_write_data(load_write_data),
    .decode_start(outputs[65]), .decode_busy(decode_busy), .decode_done(decode_done),
    .decode_converged(decode_converged), .decode_iterations(decode_iterations), .decode_cycles(decode_cycles),
    .decode_repeated_column(decode_repeated_column), .readout_start(outputs[66]),
    .readout_converged(outputs[67]), .readout_iterations(outputs[73:68]), .readout_error(outputs[77:74]),
    .readout_cycles(outputs[97:78]), .readout_blank(outputs[98]), .readout_busy(readout_busy),
    .readout_progress(readout_progress),
    .state(state), .error_code(error_code), .map_failed(map_failed), .llr_decode(llr_decode),
    .llr_blank(llr_blank), .interlock_ok(interlock_ok), .header_cut(header_cut), .beat_data(beat_data),
    .beat_last(beat_last), .map_beat_valid(map_beat_valid), .map_beat_overflow(map_beat_overflow),
    .map_beat_excess(map_beat_excess), .map_beat_length_bad(map_beat_length_bad), .map_count(map_count),
    .words_remaining(words_remaining), .llr_beat(llr_beat), .code_llr_beats(code_llr_beats),
    .check_valid(check_valid), .check_last(check_last), .check_row_end(check_row_end),
    .check_next_open(check_next_open), .check_current_edges(check_current_edges),
    .check_next_edges(check_next_edges), .check_overflow(check_overflow), .check_length_bad(check_length_bad),
    .check_conflict(check_conflict), .check_range(check_range), .check_last_word_bad(check_last_word_bad),
    .check_end_lane_bad(check_end_lane_bad), .row_edges(row_edges), .row_words(row_words),
    .rows_remaining(rows_remaining), .flags_valid(flags_valid), .flags_last(flags_last), .flags(flags),
    .flag_end_lane(flag_end_lane)
  );

  assign outputs[99] = loader_enable;

  assign kept = {error_code, map_failed, llr_decode, llr_blank, header_cut, code_llr_beats, map_beat_valid,
                 map_beat_overflow, map_beat_excess, map_beat_length_bad, check_valid, check_last, check_row_end,
                 check_next_open, check_current_edges, check_next_edges, check_overflow, check_length_bad,
                 check_conflict, check_range, check_last_word_bad, check_end_lane_bad, flags_valid, flags_last,
                 flags, flag_end_lane};
  assign counts = {map_count, words_remaining, llr_beat, row_edges, row_words, rows_remaining};
  assign beat = {beat_last, beat_data};

  // Invariants of one copy, so that induction starts from states that the loader can reach
`ifndef OUTPUTS_ONLY
  wire map_write_enable = outputs[44];
  wire map_busy = (state == 4'd2) || (state == 4'd3) || (state == 4'd6);

  always @* begin
    assert (!map_write_enable || map_beat_valid);
    assert (map_busy || !(map_beat_valid || check_valid || flags_valid));
  end
`endif

endmodule

module m24_loader (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         fifo_valid,
  input  wire [116:0] fifo_data,
  input  wire         fifo_last,
  input  wire         fifo_flush,
  input  wire         decode_busy,
  input  wire         decode_done,
  input  wire         decode_converged,
  input  wire [5:0]   decode_iterations,
  input  wire [19:0]  decode_cycles,
  input  wire         decode_repeated_column,
  input  wire         readout_busy,
  input  wire [6:0]   readout_progress
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  wire [99:0]  gated_outputs;
  wire [116:0] gated_map_data;
  wire [95:0]  gated_load_data;
  wire [3:0]   gated_state;
  wire [49:0]  gated_kept;
  wire [56:0]  gated_counts;
  wire         gated_interlock;
  wire         gated_beat_valid;
  wire [117:0] gated_beat;

  m24_loader_copy #(
    .FORCED (0)
  ) u_gated (
    .clk(clk), .rst(rst), .scan_en(scan_en), .fifo_valid(fifo_valid), .fifo_data(fifo_data),
    .fifo_last(fifo_last), .fifo_flush(fifo_flush), .decode_busy(decode_busy), .decode_done(decode_done),
    .decode_converged(decode_converged), .decode_iterations(decode_iterations), .decode_cycles(decode_cycles),
    .decode_repeated_column(decode_repeated_column), .readout_busy(readout_busy),
    .readout_progress(readout_progress), .outputs(gated_outputs), .map_write_data(gated_map_data),
    .load_write_data(gated_load_data), .state(gated_state), .kept(gated_kept), .counts(gated_counts),
    .interlock_ok(gated_interlock), .map_beat_valid(gated_beat_valid),
    .beat(gated_beat)
  );

  wire [99:0]  forced_outputs;
  wire [116:0] forced_map_data;
  wire [95:0]  forced_load_data;
  wire [3:0]   forced_state;
  wire [49:0]  forced_kept;
  wire [56:0]  forced_counts;
  wire         forced_interlock;
  wire         forced_beat_valid;
  wire [117:0] forced_beat;

  m24_loader_copy #(
    .FORCED (1)
  ) u_forced (
    .clk(clk), .rst(rst), .scan_en(scan_en), .fifo_valid(fifo_valid), .fifo_data(fifo_data),
    .fifo_last(fifo_last), .fifo_flush(fifo_flush), .decode_busy(decode_busy), .decode_done(decode_done),
    .decode_converged(decode_converged), .decode_iterations(decode_iterations), .decode_cycles(decode_cycles),
    .decode_repeated_column(decode_repeated_column), .readout_busy(readout_busy),
    .readout_progress(readout_progress), .outputs(forced_outputs), .map_write_data(forced_map_data),
    .load_write_data(forced_load_data), .state(forced_state), .kept(forced_kept), .counts(forced_counts),
    .interlock_ok(forced_interlock), .map_beat_valid(forced_beat_valid),
    .beat(forced_beat)
  );

  // Every output in every step. The write buses are compared only while their enable is high, because the map
  // memory and the LLR banks take them at no other time (m24_readers.sby).
  wire map_write_enable = gated_outputs[44];
  wire load_write_enable = gated_outputs[56];

  always @* begin
    assert (gated_outputs == forced_outputs);
    if (map_write_enable) begin
      assert (gated_map_data == forced_map_data);
    end
    if (load_write_enable) begin
      assert (gated_load_data == forced_load_data);
    end
  end

  // Registers. The packet counters and the interlock flag go stale behind the closed gate in the idle state,
  // and both copies clear them at the next header; the beat register holds whatever the FIFO last showed.
`ifndef OUTPUTS_ONLY
  wire header = gated_state == 4'd1;
  wire beat_read = header || gated_beat_valid || load_write_enable;

  always @* begin
    assert (gated_state == forced_state);
    assert (gated_kept == forced_kept);
    if (gated_state != 4'd0) begin
      assert (gated_counts == forced_counts);
    end
    if (gated_state != 4'd0 && !header) begin
      assert (gated_interlock == forced_interlock);
    end
    if (beat_read) begin
      assert (gated_beat == forced_beat);
    end
  end
`endif

endmodule
