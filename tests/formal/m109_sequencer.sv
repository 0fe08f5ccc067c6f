// Row sequencer against a copy with mutant 109, which keeps map reads going outside the run and drain states.
`ifndef MUTANT_MODULE
`define MUTANT_MODULE ldpc_row_seq_m109
`endif

module m109_sequencer (
  input  wire         rst,
  input  wire         scan_en,
  input  wire [12:0]  code_words,
  input  wire [5:0]   code_iteration_limit,
  input  wire         tables_valid,
  input  wire         decode_start,
  input  wire [116:0] original_read_data,
  input  wire [116:0] mutant_read_data,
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

  // functional mode
  always @* begin
    assume (!scan_en);
  end

  // The loader raises decode_start only with the tables valid (proof_start). Without that, a start refused in
  // the idle state clocks the sequencer, and the mutant loads a map word into its idle head register.
`ifndef NO_START_GUARD
  always @* begin
    if (decode_start) begin
      assume (tables_valid);
    end
  end
`endif

  // original
  wire         original_read_enable;
  wire [10:0]  original_read_address;
  wire [440:0] original_outputs;

  ldpc_row_seq u_original (
    .clk(clk), .rst(rst), .scan_en(scan_en), .code_words(code_words), .code_iteration_limit(code_iteration_limit),
    .tables_valid(tables_valid), .decode_start(decode_start),
    .map_read_enable(original_read_enable), .map_read_address(original_read_address),
    .map_read_data(original_read_data),
    .head_valid(original_outputs[0]), .head_touch(original_outputs[16:1]), .head_address(original_outputs[144:17]),
    .head_address_copy(original_outputs[272:145]), .head_upper(original_outputs[288:273]),
    .head_lane_bank(original_outputs[320:289]), .head_edge(original_outputs[368:321]),
    .head_edge_base(original_outputs[374:369]), .head_mask(original_outputs[382:375]),
    .head_row_end(original_outputs[383]), .head_row_end_lane(original_outputs[386:384]),
    .head_split(original_outputs[387]), .head_lane_parity(original_outputs[395:388]),
    .head_zero_message(original_outputs[396]), .pass(original_outputs[397]),
    .hazard_stall(hazard_stall), .stall_upper(stall_upper), .repeat_detect(repeat_detect), .slot_room(slot_room),
    .slots_empty(slots_empty), .issue_valid(issue_valid), .issue_row_end(issue_row_end),
    .issue_split(issue_split),
    .message_read_request(original_outputs[398]), .message_read_row(original_outputs[407:399]),
    .message_read_grant(message_read_grant), .message_writes_done(message_writes_done),
    .row_written(row_written), .write_busy(write_busy), .write_any(write_any), .sign_change(sign_change),
    .message_valid(message_valid), .message_parity(message_parity),
    .flush_word(original_outputs[408]), .clear(original_outputs[409]), .message_discard(original_outputs[410]),
    .decode_busy(original_outputs[411]), .decode_done(original_outputs[412]),
    .decode_converged(original_outputs[413]), .decode_iterations(original_outputs[419:414]),
    .decode_cycles(original_outputs[439:420]), .decode_repeated_column(original_outputs[440])
  );


  // mutant
  wire         mutant_read_enable;
  wire [10:0]  mutant_read_address;
  wire [440:0] mutant_outputs;

  `MUTANT_MODULE u_mutant (
    .clk(clk), .rst(rst), .scan_en(scan_en), .code_words(code_words), .code_iteration_limit(code_iteration_limit),
    .tables_valid(tables_valid), .decode_start(decode_start),
    .map_read_enable(mutant_read_enable), .map_read_address(mutant_read_address),
    .map_read_data(mutant_read_data),
    .head_valid(mutant_outputs[0]), .head_touch(mutant_outputs[16:1]), .head_address(mutant_outputs[144:17]),
    .head_address_copy(mutant_outputs[272:145]), .head_upper(mutant_outputs[288:273]),
    .head_lane_bank(mutant_outputs[320:289]), .head_edge(mutant_outputs[368:321]),
    .head_edge_base(mutant_outputs[374:369]), .head_mask(mutant_outputs[382:375]),
    .head_row_end(mutant_outputs[383]), .head_row_end_lane(mutant_outputs[386:384]),
    .head_split(mutant_outputs[387]), .head_lane_parity(mutant_outputs[395:388]),
    .head_zero_message(mutant_outputs[396]), .pass(mutant_outputs[397]),
    .hazard_stall(hazard_stall), .stall_upper(stall_upper), .repeat_detect(repeat_detect), .slot_room(slot_room),
    .slots_empty(slots_empty), .issue_valid(issue_valid), .issue_row_end(issue_row_end),
    .issue_split(issue_split),
    .message_read_request(mutant_outputs[398]), .message_read_row(mutant_outputs[407:399]),
    .message_read_grant(message_read_grant), .message_writes_done(message_writes_done),
    .row_written(row_written), .write_busy(write_busy), .write_any(write_any), .sign_change(sign_change),
    .message_valid(message_valid), .message_parity(message_parity),
    .flush_word(mutant_outputs[408]), .clear(mutant_outputs[409]), .message_discard(mutant_outputs[410]),
    .decode_busy(mutant_outputs[411]), .decode_done(mutant_outputs[412]),
    .decode_converged(mutant_outputs[413]), .decode_iterations(mutant_outputs[419:414]),
    .decode_cycles(mutant_outputs[439:420]), .decode_repeated_column(mutant_outputs[440])
  );

  // Both copies read one map memory, which the extra reads do not write (proof_map). A word read by both at one
  // address comes back the same to both, and any other read data is free in each copy.
  reg same_read = 1'b0;

  always @(posedge clk) begin
    same_read <= original_read_enable && mutant_read_enable && (original_read_address == mutant_read_address);
  end

  always @* begin
    if (same_read) begin
      assume (original_read_data == mutant_read_data);
    end
  end

  // sequencer states
  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] RUN = 3'd1;
  localparam [2:0] DRAIN = 3'd2;
  localparam [2:0] FLUSH = 3'd4;
  localparam [2:0] FINISH = 3'd5;

  wire [2:0] original_state = u_original.state;
  wire       fetching = (original_state == RUN) || (original_state == DRAIN);

  // Every output other than the map read pins in every step, and those pins in the run and drain states
  always @* begin
    assert (original_outputs == mutant_outputs);
    if (fetching) begin
      assert (original_read_enable == mutant_read_enable);
      assert (original_read_address == mutant_read_address);
    end
  end

  // read queue of each copy
  wire        head_valid = original_outputs[0];
  wire        decode_done = original_outputs[412];
  wire [12:0] original_index = u_original.read_index;
  wire [12:0] mutant_index = u_mutant.read_index;
  wire        original_outstanding = u_original.read_outstanding;
  wire        mutant_outstanding = u_mutant.read_outstanding;
  wire [1:0]  original_read_marks = {u_original.read_last, u_original.read_first};
  wire [1:0]  mutant_read_marks = {u_mutant.read_last, u_mutant.read_first};
  wire [1:0]  original_count = u_original.raw_count;
  wire [1:0]  mutant_count = u_mutant.raw_count;
  wire [1:0]  original_write = u_original.raw_write;
  wire [1:0]  mutant_write = u_mutant.raw_write;
  wire [1:0]  original_next = u_original.raw_read;
  wire [1:0]  mutant_next = u_mutant.raw_read;

  wire [118:0] original_entry [0:2];
  wire [118:0] mutant_entry [0:2];

  assign original_entry[0] = {u_original.raw[0].last, u_original.raw[0].first, u_original.raw[0].data};
  assign original_entry[1] = {u_original.raw[1].last, u_original.raw[1].first, u_original.raw[1].data};
  assign original_entry[2] = {u_original.raw[2].last, u_original.raw[2].first, u_original.raw[2].data};
  assign mutant_entry[0] = {u_mutant.raw[0].last, u_mutant.raw[0].first, u_mutant.raw[0].data};
  assign mutant_entry[1] = {u_mutant.raw[1].last, u_mutant.raw[1].first, u_mutant.raw[1].data};
  assign mutant_entry[2] = {u_mutant.raw[2].last, u_mutant.raw[2].first, u_mutant.raw[2].data};

`ifndef OUTPUTS_ONLY
  // Registers. Every register outside the read queue is the same in both copies. Outside the run and drain states
  // the mutant's queue runs on behind the original's entries, and the original's queue is never empty there
  // without a head word, except after a reset, so both copies load the same head words at the same edges.
  wire [489:0] original_kept = {
    u_original.state, u_original.iteration, u_original.sign_changed, u_original.parity_odd, u_original.abandoned,
    u_original.message_ready, u_original.hold_count, u_original.hold_late, u_original.row_words,
    u_original.rows_open, u_original.counting, u_original.cycle_count, u_original.last_write, u_original.halves,
    u_original.upper_half, u_original.running_edges, u_original.running_row, u_original.running_fresh,
    u_original.front_touch, u_original.front_address, u_original.front_address_copy, u_original.front_upper,
    u_original.front_lane_bank, u_original.front_edge, u_original.front_edge_base, u_original.front_mask,
    u_original.front_row_end, u_original.front_row_end_lane, u_original.front_split, u_original.front_row_parity,
    u_original.front_last, u_original.front_starts_row, u_original.front_start_row
  };
  wire [489:0] mutant_kept = {
    u_mutant.state, u_mutant.iteration, u_mutant.sign_changed, u_mutant.parity_odd, u_mutant.abandoned,
    u_mutant.message_ready, u_mutant.hold_count, u_mutant.hold_late, u_mutant.row_words,
    u_mutant.rows_open, u_mutant.counting, u_mutant.cycle_count, u_mutant.last_write, u_mutant.halves,
    u_mutant.upper_half, u_mutant.running_edges, u_mutant.running_row, u_mutant.running_fresh,
    u_mutant.front_touch, u_mutant.front_address, u_mutant.front_address_copy, u_mutant.front_upper,
    u_mutant.front_lane_bank, u_mutant.front_edge, u_mutant.front_edge_base, u_mutant.front_mask,
    u_mutant.front_row_end, u_mutant.front_row_end_lane, u_mutant.front_split, u_mutant.front_row_parity,
    u_mutant.front_last, u_mutant.front_starts_row, u_mutant.front_start_row
  };

  function automatic [1:0] entry_after(input [1:0] next, input [1:0] offset);
    entry_after = ({1'b0, next} + {1'b0, offset} >= 3'd3) ? next + offset - 2'd3 : next + offset;
  endfunction

  integer offset;

  always @* begin
    assert (original_kept == mutant_kept);
    assert (original_state <= FINISH);
    assert (original_outputs[411] == (original_state != IDLE));
    if (decode_done) begin
      assert (original_state == IDLE);
    end

    // Queue shape. Without a head word at most one entry waits, because any edge that finds one loads it.
    assert (original_count != 2'd3 || !original_outstanding || !head_valid);
    assert (mutant_count != 2'd3 || !mutant_outstanding || !head_valid);
    if (!head_valid) begin
      assert (original_count <= 2'd1);
      assert (mutant_count <= 2'd1);
    end
    assert ((original_next != 2'd3) && (mutant_next != 2'd3));
    assert (original_write == entry_after(original_next, original_count));
    assert (mutant_write == entry_after(mutant_next, mutant_count));

    // the original's entries, and its read in flight, are the mutant's too
    assert (original_next == mutant_next);
    assert (mutant_count >= original_count);
    for (offset = 0; offset < 3; offset = offset + 1) begin
      if (offset < original_count) begin
        assert (original_entry[entry_after(original_next, offset[1:0])]
                == mutant_entry[entry_after(original_next, offset[1:0])]);
      end
    end
    if (original_outstanding) begin
      assert ((original_state != IDLE) && (original_state != FLUSH));
      assert (mutant_outstanding);
      assert (mutant_count == original_count);
      assert (original_read_marks == mutant_read_marks);
      assert (same_read);
    end

    // equal queues while fetching
    if (fetching) begin
      assert (original_index == mutant_index);
      assert (original_outstanding == mutant_outstanding);
      assert (original_count == mutant_count);
    end

    // the original's queue outside the run and drain states
    if (!fetching && !head_valid) begin
      if (original_state != IDLE) begin
        assert ((original_count != 2'd0) || original_outstanding);
      end else if (decode_done) begin
        assert (original_count != 2'd0);
      end else begin
        assert ((original_count == 2'd0) && !original_outstanding);
        assert ((mutant_count == 2'd0) && !mutant_outstanding);
      end
    end
  end
`endif

  // The mutant reads ahead of the original outside the run and drain states, and without a reset in between a
  // later codeword still issues words.
`ifdef REACH
  reg ran_ahead = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      ran_ahead <= 1'b0;
    end else if ((mutant_count > original_count) || (mutant_outstanding && !original_outstanding)) begin
      ran_ahead <= 1'b1;
    end
  end

  always @* begin
    cover (ran_ahead && original_outputs[397]);
  end
`endif

endmodule
