// Decode proof: the map is read only inside the code, with the tables valid and no map word written.
module m14_rows_decode (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         fifo_valid,
  input  wire [116:0] fifo_data,
  input  wire         fifo_last,
  input  wire         fifo_flush,
  input  wire         readout_busy,
  input  wire [6:0]   readout_progress,
  input  wire [116:0] map_read_data,
  input  wire         hazard_stall,
  input  wire         stall_upper,
  input  wire         repeat_detect,
  input  wire         slot_room,
  input  wire         slots_empty,
  input  wire         issue_valid,
  input  wire         issue_row_end,
  input  wire         issue_split,
  input  wire         message_read_grant,
  input  wire         message_writes_done,
  input  wire         row_written,
  input  wire         write_busy,
  input  wire         write_any,
  input  wire [7:0]   sign_change,
  input  wire         message_valid,
  input  wire         message_parity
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
  wire         decode_busy;
  wire         decode_done;
  wire         decode_converged;
  wire [5:0]   decode_iterations;
  wire [19:0]  decode_cycles;
  wire         decode_repeated_column;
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

  ldpc_loader #(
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

  // sequencer as the core connects it, with the rest of the row loop left free
  wire         map_read_enable;
  wire [10:0]  map_read_address;
  wire         head_valid;
  wire [15:0]  head_touch;
  wire [127:0] head_address;
  wire [127:0] head_address_copy;
  wire [15:0]  head_upper;
  wire [31:0]  head_lane_bank;
  wire [47:0]  head_edge;
  wire [5:0]   head_edge_base;
  wire [7:0]   head_mask;
  wire         head_row_end;
  wire [2:0]   head_row_end_lane;
  wire         head_split;
  wire [7:0]   head_lane_parity;
  wire         head_zero_message;
  wire         pass;
  wire         message_read_request;
  wire [8:0]   message_read_row;
  wire         flush_word;
  wire         clear;
  wire         message_discard;

  `SEQUENCER u_row_seq (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .code_words             (code_words),
    .code_iteration_limit   (code_iteration_limit),
    .tables_valid           (tables_valid),
    .decode_start           (decode_start),
    .map_read_enable        (map_read_enable),
    .map_read_address       (map_read_address),
    .map_read_data          (map_read_data),
    .head_valid             (head_valid),
    .head_touch             (head_touch),
    .head_address           (head_address),
    .head_address_copy      (head_address_copy),
    .head_upper             (head_upper),
    .head_lane_bank         (head_lane_bank),
    .head_edge              (head_edge),
    .head_edge_base         (head_edge_base),
    .head_mask              (head_mask),
    .head_row_end           (head_row_end),
    .head_row_end_lane      (head_row_end_lane),
    .head_split             (head_split),
    .head_lane_parity       (head_lane_parity),
    .head_zero_message      (head_zero_message),
    .pass                   (pass),
    .hazard_stall           (hazard_stall),
    .stall_upper            (stall_upper),
    .repeat_detect          (repeat_detect),
    .slot_room              (slot_room),
    .slots_empty            (slots_empty),
    .issue_valid            (issue_valid),
    .issue_row_end          (issue_row_end),
    .issue_split            (issue_split),
    .message_read_request   (message_read_request),
    .message_read_row       (message_read_row),
    .message_read_grant     (message_read_grant),
    .message_writes_done    (message_writes_done),
    .row_written            (row_written),
    .write_busy             (write_busy),
    .write_any              (write_any),
    .sign_change            (sign_change),
    .message_valid          (message_valid),
    .message_parity         (message_parity),
    .flush_word             (flush_word),
    .clear                  (clear),
    .message_discard        (message_discard),
    .decode_busy            (decode_busy),
    .decode_done            (decode_done),
    .decode_converged       (decode_converged),
    .decode_iterations      (decode_iterations),
    .decode_cycles          (decode_cycles),
    .decode_repeated_column (decode_repeated_column)
  );

  // code size at the last edge
  reg [12:0] words_before = 13'd0;

  always @(posedge clk) begin
    words_before <= code_words;
  end

  // tables as the map proof leaves them
  always @* begin
    if (tables_valid) begin
      assume ((code_words != 13'd0) && (code_words <= 13'd2048));
    end
  end

`ifdef INVARIANTS
  // Decode interlock. The sequencer is busy exactly outside IDLE, the loader waits in S_DECODE for all of that
  // time, and the read index stays inside the code.
  localparam [3:0] LOADER_MAP = 4'd2;
  localparam [3:0] LOADER_MAP_DRAIN = 4'd3;
  localparam [3:0] LOADER_FLUSH = 4'd6;
  localparam [3:0] LOADER_DECODE = 4'd8;

  wire [3:0]  loader_state = u_loader.state;
  wire [2:0]  sequencer_state = u_row_seq.state;
  wire [12:0] read_index = u_row_seq.read_index;
  wire        map_beat_valid = u_loader.map_beat_valid;

  always @* begin
    assert (decode_busy == (sequencer_state != 3'd0));
    assert (sequencer_state <= 3'd5);
    if (decode_busy) begin
      assert (loader_state == LOADER_DECODE);
      assert (read_index < code_words);
    end
    if (decode_start) begin
      assert ((loader_state == LOADER_DECODE) && !decode_busy);
    end
    if (decode_done) begin
      assert ((loader_state == LOADER_DECODE) && !decode_busy && !decode_start);
    end
    if (map_write_enable) begin
      assert (map_beat_valid);
    end
    if (map_beat_valid) begin
      assert ((loader_state == LOADER_MAP) || (loader_state == LOADER_MAP_DRAIN) || (loader_state == LOADER_FLUSH));
    end
  end
`endif

  // what the issue proof assumes
  always @* begin
    if (map_read_enable) begin
      assert (tables_valid);
      assert (!map_write_enable);
      assert ({2'd0, map_read_address} < code_words);
    end
    if (decode_busy) begin
      assert (tables_valid);
      assert (code_words == words_before);
    end
  end

endmodule
