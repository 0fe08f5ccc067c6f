// Packet loader: parses code, map and LLR packets from the input FIFO and starts each codeword.
// Map words are written as they arrive and checked in a three-stage pipeline (checks within the word, running
// row checks, lowest error code), which sets the tables valid at the packet's last word. LLR beats are written
// behind the read-out of the previous codeword, and the codeword is then decoded, or read out as its channel
// hard decisions when the tables are not valid. An LLR packet of the wrong length still takes its turn and is read
// out as one beat of zeros. The loader keeps the first error since the last status word.
module ldpc_loader #(
  parameter [5:0] ROW_WORDS_LIMIT = 6'd16
) (
  input  wire         clk,
  input  wire         datapath_clk,
  input  wire         rst,
  output wire         datapath_enable,

  input  wire         fifo_valid,
  input  wire [116:0] fifo_data,
  input  wire         fifo_last,
  output wire         fifo_pop,
  input  wire         fifo_flush,

  output reg  [12:0]  code_columns,
  output reg  [9:0]   code_rows,
  output reg  [12:0]  code_words,
  output reg  [5:0]   code_iteration_limit,
  output reg          tables_valid,

  output reg          map_write_enable,
  output reg  [10:0]  map_write_address,
  output wire [116:0] map_write_data,

  output reg          load_write_enable,
  output reg  [7:0]   load_write_beat,
  output wire [95:0]  load_write_data,

  output reg          decode_start,
  input  wire         decode_busy,
  input  wire         decode_done,
  input  wire         decode_converged,
  input  wire [5:0]   decode_iterations,
  input  wire [19:0]  decode_cycles,
  input  wire         decode_repeated_column,

  output reg          readout_start,
  output reg          readout_converged,
  output reg  [5:0]   readout_iterations,
  output reg  [3:0]   readout_error,
  output reg  [19:0]  readout_cycles,
  output reg          readout_blank,
  input  wire         readout_busy,
  input  wire [6:0]   readout_progress
);

  localparam [3:0] TYPE_CODE = 4'd1;
  localparam [3:0] TYPE_MAP = 4'd2;
  localparam [3:0] TYPE_LLR = 4'd3;

  localparam [3:0] ERROR_CODE_RANGE = 4'd1;
  localparam [3:0] ERROR_MAP_LENGTH = 4'd3;
  localparam [3:0] ERROR_LAST_WORD = 4'd8;
  localparam [3:0] ERROR_REPEATED_COLUMN = 4'd10;
  localparam [3:0] ERROR_TRUNCATED = 4'd11;
  localparam [3:0] ERROR_NO_TABLES = 4'd12;
  localparam [3:0] ERROR_PACKET = 4'd13;
  localparam [3:0] ERROR_ROW_END_LANE = 4'd14;

  localparam [3:0] S_IDLE = 4'd0;
  localparam [3:0] S_HEADER = 4'd1;
  localparam [3:0] S_MAP = 4'd2;
  localparam [3:0] S_MAP_DRAIN = 4'd3;
  localparam [3:0] S_LLR = 4'd4;
  localparam [3:0] S_DROP = 4'd5;
  localparam [3:0] S_FLUSH = 4'd6;
  localparam [3:0] S_LOADED = 4'd7;
  localparam [3:0] S_DECODE = 4'd8;
  localparam [3:0] S_CODE_EXTRA = 4'd9;

  reg  [3:0]   state;
  reg  [3:0]   error_code;
  reg          map_failed;
  reg          llr_decode;
  reg          llr_blank;
  reg          interlock_ok;
  reg          header_cut;

  reg  [116:0] beat_data;
  reg          beat_last;
  reg          map_beat_valid;
  reg          map_beat_overflow;
  reg          map_beat_excess;
  reg          map_beat_length_bad;
  reg  [11:0]  map_count;
  reg  [12:0]  words_remaining;
  reg  [8:0]   llr_beat;
  reg  [8:0]   code_llr_beats;

  // Header fields
  wire [3:0]  header_type = beat_data[3:0];
  wire [12:0] header_columns = beat_data[28:16];
  wire [9:0]  header_rows = beat_data[41:32];
  wire [12:0] header_words = beat_data[60:48];
  wire [5:0]  header_limit = beat_data[69:64];

  wire columns_legal = (header_columns != 13'd0) && (!header_columns[12] || (header_columns[11:0] == 12'd0));
  wire rows_legal = (header_rows != 10'd0) && (!header_rows[9] || (header_rows[8:0] == 9'd0));
  wire words_legal = (header_words != 13'd0) && (header_words <= 13'd2048);
  wire limit_legal = header_limit != 6'd0;
  wire code_legal = columns_legal && rows_legal && words_legal && limit_legal;

  (* dont_touch *) wire is_code = header_type == TYPE_CODE;
  wire is_map = header_type == TYPE_MAP;
  wire is_llr = header_type == TYPE_LLR;

  // Code and map packets wait for the read-out, because it uses the column count.
  wire header_waits = (is_code || is_map) && readout_busy;
  // The start of a header and the types that take effect at their header stay as named nets through
  // synthesis, so that a metal stepping can add a packet type of that kind from spare cells. The type
  // term is held apart from is_code, with gates of its own, so that it can be cut alone.
  (* keep *) wire header_go = (state == S_HEADER) && !header_waits;
  (* dont_touch *) wire header_applies = header_type == TYPE_CODE;
  wire code_update = header_go && is_code && code_legal;
  wire map_open = header_go && is_map;
  wire llr_header_short = beat_last && (code_llr_beats != 9'd0);

  // Packet counters are cleared between packets, from the state alone to keep the wide load shallow.
  wire packet_idle = (state == S_IDLE) || (state == S_HEADER);

  reg [3:0] header_error;

  always @(*) begin
    if (is_code && !code_legal) begin
      header_error = ERROR_CODE_RANGE;
    end else if (header_applies) begin
      header_error = 4'd0;
    end else if (is_map) begin
      if (!beat_last) begin
        header_error = 4'd0;
      end else if (code_words != 13'd0) begin
        header_error = ERROR_MAP_LENGTH;
      end else begin
        header_error = ERROR_LAST_WORD;
      end
    end else if (is_llr) begin
      if (!tables_valid) begin
        header_error = ERROR_NO_TABLES;
      end else if (beat_last && (code_llr_beats != 9'd0)) begin
        header_error = ERROR_PACKET;
      end else begin
        header_error = 4'd0;
      end
    end else begin
      header_error = ERROR_PACKET;
    end
  end

  // Beat acceptance
  wire pop_header = (state == S_IDLE) && !decode_busy;
  wire pop_map = state == S_MAP;
  wire pop_llr = (state == S_LLR) && interlock_ok;
  wire pop_drop = (state == S_DROP) || (state == S_CODE_EXTRA);

  assign fifo_pop = fifo_valid && (pop_header || pop_map || pop_llr || pop_drop);

  wire map_take = fifo_pop && (state == S_MAP);
  wire llr_take = fifo_pop && (state == S_LLR);

  // A code packet takes effect at its header, and a second beat is an error of its own.
  wire code_extra_beat = fifo_pop && (state == S_CODE_EXTRA);

  // LLR packet length
  wire [8:0] llr_beat_next = llr_beat + 9'd1;
  wire       llr_excess = llr_beat >= code_llr_beats;
  wire       llr_complete = llr_beat_next == code_llr_beats;
  wire       llr_length_error = llr_take && (llr_excess || (fifo_last && !llr_complete));

  // Load-behind-read-out interlock: beat k waits until the read-out has read bank address k/4. The flag
  // is registered for the beat that will be next, so a read-out that starts later can only make it late.
  wire interlock_hold = llr_beat[8] || ({1'b0, llr_beat[7:2]} < readout_progress);
  wire interlock_after_pop = llr_beat_next[8] || ({1'b0, llr_beat_next[7:2]} < readout_progress);

  always @(posedge clk) begin
    if (rst) begin
      interlock_ok <= 1'b0;
    end else if (state == S_HEADER) begin
      interlock_ok <= readout_progress != 7'd0;
    end else if (llr_take) begin
      interlock_ok <= interlock_after_pop;
    end else begin
      interlock_ok <= interlock_hold;
    end
  end

  // Beat register. It follows the FIFO head except while a header waits in it, so its wide load enable
  // comes from the state alone. The valid flags of the stages below say which beats were taken.
  always @(posedge datapath_clk) begin
    if (state != S_HEADER) begin
      beat_data <= fifo_data;
      beat_last <= fifo_last;
    end
  end

  assign map_write_data = beat_data;
  assign load_write_data = beat_data[95:0];

  // Code registers
  always @(posedge datapath_clk) begin
    if (rst) begin
      code_columns <= 13'd0;
      code_rows <= 10'd0;
      code_words <= 13'd0;
      code_iteration_limit <= 6'd10;
      code_llr_beats <= 9'd0;
    end else if (code_update) begin
      code_columns <= header_columns;
      code_rows <= header_rows;
      code_words <= header_words;
      code_iteration_limit <= header_limit;
      code_llr_beats <= header_columns[12:4] + {8'd0, header_columns[3:0] != 4'd0};
    end
  end

  // Map writes and word counts
  always @(posedge datapath_clk) begin
    if (rst) begin
      map_beat_valid <= 1'b0;
      map_write_enable <= 1'b0;
      map_count <= 12'd0;
      words_remaining <= 13'd0;
    end else begin
      map_beat_valid <= map_take;
      map_write_enable <= map_take && !map_count[11];
      if (packet_idle) begin
        map_count <= 12'd0;
        words_remaining <= code_words;
      end else if (map_take) begin
        if (!map_count[11]) begin
          map_count <= map_count + 12'd1;
        end
        if (words_remaining != 13'd0) begin
          words_remaining <= words_remaining - 13'd1;
        end
      end
    end
  end

  always @(posedge datapath_clk) begin
    if (map_take) begin
      map_write_address <= map_count[10:0];
      map_beat_overflow <= map_count[11];
      map_beat_excess <= words_remaining == 13'd0;
      map_beat_length_bad <= words_remaining != 13'd1;
    end
  end

  // LLR writes
  always @(posedge datapath_clk) begin
    if (rst) begin
      load_write_enable <= 1'b0;
      llr_beat <= 9'd0;
    end else begin
      load_write_enable <= llr_take && !llr_excess;
      if (packet_idle) begin
        llr_beat <= 9'd0;
      end else if (llr_take) begin
        llr_beat <= llr_beat_next;
      end
    end
  end

  always @(posedge datapath_clk) begin
    if (llr_take) begin
      load_write_beat <= llr_beat[7:0];
    end
  end

  // Map check stage 1: checks within one word
  wire [11:0] word_column [0:7];
  wire [7:0]  word_valid = beat_data[103:96];
  wire        word_row_end = beat_data[104];
  wire [2:0]  word_end_lane = beat_data[107:105];

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
      assign word_column[lane] = beat_data[12*lane+11:12*lane];
    end
  endgenerate

  reg       word_conflict;
  reg       word_range;
  reg [7:0] word_current_lanes;
  integer   first;
  integer   second;

  always @(*) begin
    word_conflict = 1'b0;
    for (first = 0; first < 8; first = first + 1) begin
      for (second = first + 1; second < 8; second = second + 1) begin
        if (word_valid[first] && word_valid[second] && (word_column[first][3:0] == word_column[second][3:0])) begin
          word_conflict = 1'b1;
        end
      end
    end
  end

  always @(*) begin
    word_range = 1'b0;
    for (first = 0; first < 8; first = first + 1) begin
      if (word_valid[first] && ({1'b0, word_column[first]} >= code_columns)) begin
        word_range = 1'b1;
      end
    end
  end

  // Lanes up to the row-end lane belong to the ending row, the others to the next one.
  always @(*) begin
    for (first = 0; first < 8; first = first + 1) begin
      word_current_lanes[first] = !word_row_end || (first[2:0] <= word_end_lane);
    end
  end

  wire word_next_row = (word_valid & ~word_current_lanes) != 8'd0;

  function [3:0] popcount8;
    input [7:0] bits;
    integer bit_index;
    begin
      popcount8 = 4'd0;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
        popcount8 = popcount8 + {3'd0, bits[bit_index]};
      end
    end
  endfunction

  reg       check_valid;
  reg       check_last;
  reg       check_row_end;
  reg       check_next_open;
  reg [3:0] check_current_edges;
  reg [3:0] check_next_edges;
  reg       check_overflow;
  reg       check_length_bad;
  reg       check_conflict;
  reg       check_range;
  reg       check_last_word_bad;
  reg       check_end_lane_bad;

  always @(posedge datapath_clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= map_beat_valid;
    end
  end

  always @(posedge datapath_clk) begin
    if (map_beat_valid) begin
      check_last <= beat_last;
      check_row_end <= word_row_end;
      check_next_open <= word_next_row;
      check_current_edges <= popcount8(word_valid & word_current_lanes);
      check_next_edges <= popcount8(word_valid & ~word_current_lanes);
      check_overflow <= map_beat_overflow;
      check_length_bad <= map_beat_excess || (beat_last && map_beat_length_bad);
      check_conflict <= word_conflict;
      check_range <= word_range;
      check_last_word_bad <= beat_last && (!word_row_end || word_next_row);
      check_end_lane_bad <= word_row_end && !word_valid[word_end_lane];
    end
  end

  // Map check stage 2: running row length, row span and row count
  reg  [6:0] row_edges;
  reg  [5:0] row_words;
  reg  [9:0] rows_remaining;

  wire [6:0] row_total = row_edges + {3'd0, check_current_edges};
  wire [5:0] row_span = row_words + 6'd1;
  wire       row_too_long = row_total > 7'd64;
  wire       row_length_bad = row_too_long || (check_row_end && (row_total < 7'd17));
  wire       row_span_bad = row_span > ROW_WORDS_LIMIT;
  wire       rows_overrun = check_row_end && (rows_remaining == 10'd0);
  wire       rows_left = check_row_end ? (rows_remaining > 10'd1) : (rows_remaining != 10'd0);
  wire       row_count_bad = rows_overrun || (check_last && rows_left);

  // Counts stop just past their limit, since the first error is the only one kept.
  always @(posedge datapath_clk) begin
    if (packet_idle) begin
      row_edges <= 7'd0;
      row_words <= 6'd0;
      rows_remaining <= code_rows;
    end else if (check_valid) begin
      if (check_row_end) begin
        row_edges <= {3'd0, check_next_edges};
        row_words <= {5'd0, check_next_open};
        if (!rows_overrun) begin
          rows_remaining <= rows_remaining - 10'd1;
        end
      end else begin
        row_edges <= row_too_long ? 7'd65 : row_total;
        row_words <= row_span_bad ? ROW_WORDS_LIMIT + 6'd1 : row_span;
      end
    end
  end

  reg       flags_valid;
  reg       flags_last;
  reg [7:0] flags;
  reg       flag_end_lane;

  always @(posedge datapath_clk) begin
    if (rst) begin
      flags_valid <= 1'b0;
    end else begin
      flags_valid <= check_valid;
    end
  end

  // Flag k stands for error code k + 2.
  always @(posedge datapath_clk) begin
    if (check_valid) begin
      flags_last <= check_last;
      flags <= {row_span_bad, check_last_word_bad, row_count_bad, row_length_bad,
                check_range, check_conflict, check_length_bad, check_overflow};
      flag_end_lane <= check_end_lane_bad;
    end
  end

  // Map check stage 3: lowest code of the word
  reg [3:0] map_error;
  integer   flag_index;

  always @(*) begin
    map_error = flag_end_lane ? ERROR_ROW_END_LANE : 4'd0;
    for (flag_index = 7; flag_index >= 0; flag_index = flag_index - 1) begin
      if (flags[flag_index]) begin
        map_error = flag_index[3:0] + 4'd2;
      end
    end
  end

  wire map_pipeline_empty = !map_beat_valid && !check_valid && !flags_valid;
  wire map_word_error = flags_valid && ((flags != 8'd0) || flag_end_lane);
  wire map_passed = flags_valid && flags_last && !map_failed && (flags == 8'd0) && !flag_end_lane;
  wire flush_done = (state == S_FLUSH) && map_pipeline_empty;

  // Codeword start
  wire loaded_go = (state == S_LOADED) && !readout_busy && !decode_busy;
  wire capture_decoded = (state == S_DECODE) && decode_done;
  wire capture_channel = loaded_go && !llr_decode;

  // Error recording, sources are exclusive by state
  reg [3:0] new_error;

  always @(*) begin
    new_error = 4'd0;
    if (header_go) begin
      new_error = header_error;
    end
    if (llr_length_error || code_extra_beat) begin
      new_error = ERROR_PACKET;
    end
    if (map_word_error) begin
      new_error = map_error;
    end
    if (flush_done) begin
      new_error = ERROR_TRUNCATED;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      error_code <= 4'd0;
    end else if (capture_decoded || capture_channel) begin
      error_code <= 4'd0;
    end else if (error_code == 4'd0) begin
      error_code <= new_error;
    end
  end

  // A header cut off by a detector reset while it waits still takes effect, as it would have without the
  // wait, and the packet then ends as truncated.
  always @(posedge clk) begin
    if (rst) begin
      header_cut <= 1'b0;
    end else if (state == S_HEADER) begin
      header_cut <= header_cut || fifo_flush;
    end else begin
      header_cut <= 1'b0;
    end
  end

  // Packet state
  always @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (fifo_pop) begin
            state <= S_HEADER;
          end
        end
        S_HEADER: begin
          if (!header_waits) begin
            if (beat_last) begin
              state <= is_llr ? S_LOADED : S_IDLE;
            end else if (header_cut || fifo_flush) begin
              state <= S_FLUSH;
            end else if (header_applies) begin
              state <= S_CODE_EXTRA;
            end else if (is_map) begin
              state <= S_MAP;
            end else if (is_llr) begin
              state <= S_LLR;
            end else begin
              state <= S_DROP;
            end
          end
        end
        S_MAP: begin
          if (fifo_flush) begin
            state <= S_FLUSH;
          end else if (map_take && fifo_last) begin
            state <= S_MAP_DRAIN;
          end
        end
        S_MAP_DRAIN: begin
          if (flags_valid && flags_last) begin
            state <= S_IDLE;
          end
        end
        S_LLR: begin
          if (fifo_flush) begin
            state <= S_FLUSH;
          end else if (llr_take) begin
            if (llr_excess) begin
              state <= fifo_last ? S_LOADED : S_DROP;
            end else if (fifo_last) begin
              state <= S_LOADED;
            end
          end
        end
        S_CODE_EXTRA: begin
          if (fifo_flush) begin
            state <= S_FLUSH;
          end else if (fifo_pop) begin
            state <= fifo_last ? S_IDLE : S_DROP;
          end
        end
        S_DROP: begin
          if (fifo_flush) begin
            state <= S_FLUSH;
          end else if (fifo_pop && fifo_last) begin
            state <= llr_blank ? S_LOADED : S_IDLE;
          end
        end
        S_FLUSH: begin
          if (map_pipeline_empty) begin
            state <= S_IDLE;
          end
        end
        S_LOADED: begin
          if (loaded_go) begin
            state <= llr_decode ? S_DECODE : S_IDLE;
          end
        end
        S_DECODE: begin
          if (decode_done) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Table state
  always @(posedge clk) begin
    if (rst) begin
      tables_valid <= 1'b0;
      map_failed <= 1'b0;
      llr_decode <= 1'b0;
      llr_blank <= 1'b0;
    end else begin
      if (header_go && (is_code || is_map)) begin
        tables_valid <= 1'b0;
      end else if (capture_decoded && decode_repeated_column) begin
        tables_valid <= 1'b0;
      end else if (map_passed) begin
        tables_valid <= 1'b1;
      end
      if (map_open) begin
        map_failed <= 1'b0;
      end else if (map_word_error) begin
        map_failed <= 1'b1;
      end
      // A packet of the wrong length is not decoded, and its result is one beat of zeros.
      if (header_go) begin
        llr_decode <= tables_valid && !llr_header_short;
        llr_blank <= is_llr && llr_header_short;
      end else if (llr_length_error) begin
        llr_decode <= 1'b0;
        llr_blank <= 1'b1;
      end
    end
  end

  // Decode start and status hand-over
  always @(posedge clk) begin
    if (rst) begin
      decode_start <= 1'b0;
      readout_start <= 1'b0;
      readout_converged <= 1'b0;
      readout_iterations <= 6'd0;
      readout_error <= 4'd0;
      readout_cycles <= 20'd0;
      readout_blank <= 1'b0;
    end else begin
      decode_start <= loaded_go && llr_decode;
      readout_start <= capture_decoded || capture_channel;
      if (capture_decoded) begin
        readout_converged <= decode_converged && !decode_repeated_column;
        readout_iterations <= decode_iterations;
        readout_cycles <= decode_cycles;
        readout_blank <= 1'b0;
        if (error_code != 4'd0) begin
          readout_error <= error_code;
        end else if (decode_repeated_column) begin
          readout_error <= ERROR_REPEATED_COLUMN;
        end else begin
          readout_error <= 4'd0;
        end
      end else if (capture_channel) begin
        readout_converged <= 1'b0;
        readout_iterations <= 6'd0;
        readout_cycles <= 20'd0;
        readout_error <= error_code;
        readout_blank <= llr_blank;
      end
    end
  end

  assign datapath_enable = fifo_valid || (state == S_HEADER) || map_beat_valid || load_write_enable || check_valid || flags_valid;

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!((map_write_enable || load_write_enable) && decode_busy));
      assert (!(load_write_enable && readout_busy && ({1'b0, load_write_beat[7:2]} >= readout_progress)));
      assert (!(fifo_pop && decode_busy));
    end
  end

endmodule
