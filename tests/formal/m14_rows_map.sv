// Map proof: with the tables valid, no two map words at adjacent addresses of the code end a row.
module m14_rows_map (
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

  wire clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // functional mode, reset in the first cycle
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    assume (!scan_en);
    if (!started) begin
      assume (rst);
    end
  end

  // loader as the top level connects it
  wire         loader_clk;
  wire         loader_enable;
  wire         fifo_pop;
  wire [12:0]  code_columns;
  wire [9:0]   code_rows;
  wire [12:0]  code_words;
  wire [5:0]   code_iteration_limit;
  wire         tables_valid;
  wire         map_write_enable;
  wire [10:0]  map_write_address;
  wire [116:0] map_write_data;
  wire         load_write_enable;
  wire [7:0]   load_write_beat;
  wire [95:0]  load_write_data;
  wire         decode_start;
  wire         readout_start;
  wire         readout_converged;
  wire [5:0]   readout_iterations;
  wire [3:0]   readout_error;
  wire [19:0]  readout_cycles;
  wire         readout_blank;

  ldpc_clock_gate u_loader_clock_gate (
    .clk         (clk),
    .enable      (loader_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  `LOADER #(
    .ROW_WORDS_LIMIT (16)
  ) u_loader (
    .clk                    (clk),
    .datapath_clk           (loader_clk),
    .rst                    (rst),
    .datapath_enable        (loader_enable),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
    .fifo_last              (fifo_last),
    .fifo_pop               (fifo_pop),
    .fifo_flush             (fifo_flush),
    .code_columns           (code_columns),
    .code_rows              (code_rows),
    .code_words             (code_words),
    .code_iteration_limit   (code_iteration_limit),
    .tables_valid           (tables_valid),
    .map_write_enable       (map_write_enable),
    .map_write_address      (map_write_address),
    .map_write_data         (map_write_data),
    .load_write_enable      (load_write_enable),
    .load_write_beat        (load_write_beat),
    .load_write_data        (load_write_data),
    .decode_start           (decode_start),
    .decode_busy            (decode_busy),
    .decode_done            (decode_done),
    .decode_converged       (decode_converged),
    .decode_iterations      (decode_iterations),
    .decode_cycles          (decode_cycles),
    .decode_repeated_column (decode_repeated_column),
    .readout_start          (readout_start),
    .readout_converged      (readout_converged),
    .readout_iterations     (readout_iterations),
    .readout_error          (readout_error),
    .readout_cycles         (readout_cycles),
    .readout_blank          (readout_blank),
    .readout_busy           (readout_busy),
    .readout_progress       (readout_progress)
  );

  // Last word written to each of two adjacent addresses, as the macros keep it. The map macros take writes
  // on the ungated core clock.
  (* anyconst *) wire [10:0] first_address;
  wire [11:0] second_address = {1'b0, first_address} + 12'd1;

  // the last address has no neighbour inside a code of at most 2048 words
  always @* begin
    assume (first_address != 11'h7ff);
  end

  reg first_written = 1'b0;
  reg second_written = 1'b0;
  reg first_row_end = 1'b0;
  reg second_row_end = 1'b0;

  always @(posedge clk) begin
    if (map_write_enable && (map_write_address == first_address)) begin
      first_written <= 1'b1;
      first_row_end <= map_write_data[104];
    end
    if (map_write_enable && ({1'b0, map_write_address} == second_address)) begin
      second_written <= 1'b1;
      second_row_end <= map_write_data[104];
    end
  end

  wire pair_in_code = {1'b0, second_address} < code_words;

  always @* begin
    if (tables_valid) begin
      assert (!map_write_enable);
      assert ((code_words != 13'd0) && (code_words <= 13'd2048));
      if (pair_in_code) begin
        assert (first_written && second_written);
        assert (!(first_row_end && second_row_end));
      end
    end
  end

`ifdef INVARIANTS
  // Invariants for the induction. Ghost flags follow the two words of the pair through the check stages: taken,
  // checked within the word, counted into the row (stage 2), then flagged.
  localparam [3:0] LOADER_IDLE = 4'd0;
  localparam [3:0] LOADER_HEADER = 4'd1;
  localparam [3:0] LOADER_MAP = 4'd2;
  localparam [3:0] LOADER_MAP_DRAIN = 4'd3;
  localparam [3:0] LOADER_FLUSH = 4'd6;

  wire [3:0]  loader_state = u_loader.state;
  wire        map_open = u_loader.map_open;
  wire        map_take = u_loader.map_take;
  wire [11:0] map_count = u_loader.map_count;
  wire [12:0] words_remaining = u_loader.words_remaining;
  wire        map_beat_valid = u_loader.map_beat_valid;
  wire        beat_last = u_loader.beat_last;
  wire        map_beat_overflow = u_loader.map_beat_overflow;
  wire        map_beat_excess = u_loader.map_beat_excess;
  wire        map_beat_length_bad = u_loader.map_beat_length_bad;
  wire        check_valid = u_loader.check_valid;
  wire        check_last = u_loader.check_last;
  wire        check_row_end = u_loader.check_row_end;
  wire [3:0]  check_current_edges = u_loader.check_current_edges;
  wire [3:0]  check_next_edges = u_loader.check_next_edges;
  wire        check_overflow = u_loader.check_overflow;
  wire        check_length_bad = u_loader.check_length_bad;
  wire [6:0]  row_edges = u_loader.row_edges;
  wire        flags_valid = u_loader.flags_valid;
  wire        flags_last = u_loader.flags_last;
  wire [7:0]  flags = u_loader.flags;
  wire        map_failed = u_loader.map_failed;

  reg in_map_packet = 1'b0;

  always @(posedge clk) begin
    if (rst || (loader_state == LOADER_IDLE)) begin
      in_map_packet <= 1'b0;
    end else if (loader_state == LOADER_HEADER) begin
      in_map_packet <= map_open;
    end
  end

  wire in_map = in_map_packet
                && ((loader_state == LOADER_MAP) || (loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH));

  reg first_taken = 1'b0;
  reg second_taken = 1'b0;
  reg first_checked = 1'b0;
  reg second_checked = 1'b0;
  reg first_counted = 1'b0;
  reg second_counted = 1'b0;
  reg second_flagged = 1'b0;

  always @(posedge loader_clk) begin
    if (rst) begin
      first_taken <= 1'b0;
      second_taken <= 1'b0;
      first_checked <= 1'b0;
      second_checked <= 1'b0;
      second_flagged <= 1'b0;
    end else begin
      first_taken <= map_take && (map_count == {1'b0, first_address});
      second_taken <= map_take && (map_count == second_address);
      if (map_beat_valid) begin
        first_checked <= first_taken;
        second_checked <= second_taken;
      end else begin
        first_checked <= 1'b0;
        second_checked <= 1'b0;
      end
      second_flagged <= check_valid && second_checked;
    end
  end

  always @(posedge loader_clk) begin
    if (rst || map_open) begin
      first_counted <= 1'b0;
      second_counted <= 1'b0;
    end else if (check_valid) begin
      first_counted <= first_counted || first_checked;
      second_counted <= second_counted || second_checked;
    end
  end

  always @* begin
    assert (code_words <= 13'd2048);
    if ((loader_state == LOADER_MAP) || (loader_state == LOADER_MAP_DRAIN)) begin
      assert (in_map_packet);
    end
    if (in_map_packet) begin
      assert ((loader_state == LOADER_IDLE) || (loader_state == LOADER_HEADER) || (loader_state == LOADER_MAP)
              || (loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH));
    end
    assert (map_count <= 12'd2048);
    assert (check_current_edges <= 4'd8);
    assert (check_next_edges <= 4'd7);
    if (!map_beat_valid) begin
      assert (!map_write_enable);
    end
    if (map_beat_valid || check_valid || flags_valid) begin
      assert (in_map);
    end
    if (first_taken || second_taken) begin
      assert (map_beat_valid && !map_beat_overflow && map_write_enable);
    end
    if (first_taken) begin
      assert (map_write_address == first_address);
    end
    if (second_taken) begin
      assert ({1'b0, map_write_address} == second_address);
    end
    if (first_checked || second_checked) begin
      assert (check_valid);
    end
    if (second_flagged) begin
      assert (flags_valid);
    end
    if (tables_valid) begin
      assert (!map_beat_valid && !check_valid && !flags_valid);
      assert ((loader_state != LOADER_MAP) && (loader_state != LOADER_MAP_DRAIN));
    end
    if (map_beat_valid && beat_last) begin
      assert ((loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH));
    end
    if (check_valid && check_last) begin
      assert (((loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH)) && !map_beat_valid);
    end
    if (flags_valid && flags_last) begin
      assert (((loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH)) && !map_beat_valid
              && !check_valid);
    end
    if (in_map) begin
      assert (words_remaining == (({1'b0, map_count} <= code_words) ? code_words - {1'b0, map_count} : 13'd0));
      if (map_beat_valid || check_valid || flags_valid) begin
        assert (map_count != 12'd0);
      end
      if (map_beat_valid && beat_last && !map_beat_overflow && !map_beat_excess && !map_beat_length_bad) begin
        assert ({1'b0, map_count} == code_words);
      end
      if (check_valid && check_last && !check_overflow && !check_length_bad) begin
        assert ({1'b0, map_count} == code_words);
      end
      if (flags_valid && flags_last && !flags[0] && !flags[1]) begin
        assert ({1'b0, map_count} == code_words);
      end
      if (map_count > {1'b0, first_address}) begin
        assert (first_counted || first_taken || first_checked);
      end
      if (map_count > second_address) begin
        assert (second_counted || second_taken || second_checked);
      end
      if (first_checked) begin
        assert (first_written && (check_row_end == first_row_end));
      end
      if (second_checked) begin
        assert (second_written && (check_row_end == second_row_end));
      end
      if (first_counted) begin
        assert (first_written);
      end
      if (second_counted) begin
        assert (second_written && first_counted);
      end
      if (first_counted || first_taken || first_checked) begin
        assert (map_count > {1'b0, first_address});
      end
      if (second_counted || second_taken || second_checked) begin
        assert (map_count > second_address);
      end
      if (first_counted && !second_counted) begin
        assert (!first_taken && !first_checked);
        assert ((map_count == second_address) || second_taken || second_checked);
        if (check_valid) begin
          assert (second_checked);
        end
        if (first_row_end) begin
          assert (row_edges <= 7'd7);
        end
      end
      if (second_counted && first_row_end && second_row_end) begin
        assert (map_failed || (second_flagged && flags[4]));
      end
    end
  end
`endif

endmodule
