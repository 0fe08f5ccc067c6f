// Row loop of the decoder. The sequencer issues one map word per cycle into the 16 LLR banks, and the read crossbar
// brings its eight lambdas to the check-node unit. The q values wait in the q buffer until their row's new message
// comes out, and the variable-node adders send the new LLRs back through the write crossbar as masked writes.
// Between codewords the banks take the loader's channel LLRs and serve the read-out.
module ldpc_core #(
  parameter IN_FLIGHT_WORDS = 18
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // code registers, with every column already checked by the loader
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [12:0]  code_columns,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [9:0]   code_rows,
  input  wire [12:0]  code_words,
  input  wire [5:0]   code_iteration_limit,
  input  wire         tables_valid,

  // map and LLR loads
  input  wire         map_write_enable,
  input  wire [10:0]  map_write_address,
  input  wire [116:0] map_write_data,
  input  wire         load_write_enable,
  input  wire [7:0]   load_write_beat,
  input  wire [95:0]  load_write_data,

  // decoding
  input  wire         decode_start,
  output wire         decode_busy,
  output wire         decode_done,
  output wire         decode_converged,
  output wire [5:0]   decode_iterations,
  output wire [19:0]  decode_cycles,
  output wire         decode_repeated_column,

  // read-out
  input  wire         readout_read_enable,
  input  wire [5:0]   readout_read_address,
  output wire [63:0]  readout_read_bits
);

  wire         gated_clk;
  wire         issue_valid;
  reg          issue_row_end;
  reg          issue_split;
  wire [79:0]  read_lambda;

  // map memory
  wire         map_read_enable;
  wire [10:0]  map_read_address;
  wire [116:0] map_read_data;

  ldpc_map_mem u_map_mem (
    .clk           (clk),
    .write_enable  (map_write_enable),
    .write_address (map_write_address),
    .write_data    (map_write_data),
    .read_enable   (map_read_enable),
    .read_address  (map_read_address),
    .read_data     (map_read_data)
  );

  // sequencer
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
  wire         hazard_stall;
  wire         stall_upper;
  wire         repeat_detect;
  wire         slot_room;
  wire         slots_empty;
  wire         message_read_request;
  wire [8:0]   message_read_row;
  wire         message_read_grant;
  wire         message_writes_done;
  wire         row_written;
  wire         flush_word;
  wire         clear;
  wire         message_discard;

  wire         message_valid;
  wire [63:0]  message_signs;
  wire [5:0]   message_pos;
  wire [7:0]   message_mag_min;
  wire [7:0]   message_mag_other;
  wire         message_parity;

  wire         w1_valid;
  wire [79:0]  w1_data;
  wire [7:0]   w1_write_lanes;
  wire [31:0]  w1_lane_bank;
  wire [4:0]   w1_slot;
  wire         w1_row_first;
  wire         w1_release_final;
  wire [7:0]   w1_sign_change;

  ldpc_row_seq u_row_seq (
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
    .write_busy             (w1_valid),
    .write_any              (w1_valid & |w1_write_lanes),
    .sign_change            (w1_sign_change),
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

  // in-flight table
  wire [4:0]   issue_slot;
  wire [15:0]  bank_read_enable;
  wire [127:0] bank_read_address;
  wire [127:0] release_address;
  wire [15:0]  bank_write_enable;
  wire [127:0] bank_write_address;
  wire [159:0] bank_write_data;

  ldpc_hazard #(
    .IN_FLIGHT_WORDS (IN_FLIGHT_WORDS)
  ) u_hazard (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (decode_busy),
    .clear             (clear),
    .head_valid        (head_valid),
    .head_touch        (head_touch),
    .head_address      (head_address),
    .head_address_copy (head_address_copy),
    .head_upper        (head_upper),
    .head_row_end      (head_row_end),
    .head_split        (head_split),
    .pass              (pass),
    .hazard_stall      (hazard_stall),
    .stall_upper       (stall_upper),
    .repeat_detect     (repeat_detect),
    .slot_room         (slot_room),
    .slots_empty       (slots_empty),
    .issue_valid       (issue_valid),
    .issue_slot        (issue_slot),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .release_valid     (w1_valid),
    .release_slot      (w1_slot),
    .release_final     (w1_release_final),
    .release_address   (release_address)
  );

  // pipeline registers of the core
  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (decode_busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // per-lane half of the issue register, loaded every cycle like the hazard unit's half
  reg  [31:0]  issue_lane_bank;
  reg  [47:0]  issue_edge;
  reg  [5:0]   issue_edge_base;
  reg  [7:0]   issue_mask;
  reg  [2:0]   issue_row_end_lane;
  reg  [7:0]   issue_lane_parity;
  reg          issue_zero_message;
  wire [7:0]   lambda_sign = {read_lambda[79], read_lambda[69], read_lambda[59], read_lambda[49], read_lambda[39],
                              read_lambda[29], read_lambda[19], read_lambda[9]};

  always @(posedge gated_clk) begin
    issue_lane_bank <= head_lane_bank;
    issue_edge <= head_edge;
    issue_edge_base <= head_edge_base;
    issue_mask <= head_mask;
    issue_row_end <= head_row_end;
    issue_row_end_lane <= head_row_end_lane;
    issue_split <= head_split;
    issue_zero_message <= head_zero_message;
    issue_lane_parity <= head_lane_parity;
  end

  // R stage register
  reg          read_valid;
  reg          read_flush;
  reg  [4:0]   read_slot;
  reg  [7:0]   read_mask;
  reg          read_row_end;
  reg  [2:0]   read_row_end_lane;
  reg  [47:0]  read_edge;
  reg  [7:0]   read_lane_parity;
  reg          read_zero_message;

  always @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_flush <= 1'b0;
    end else begin
      read_valid <= issue_valid | flush_word;
      read_flush <= flush_word;
    end
  end

  // After an abandoned row, a row-end word with one lane (lane 7) closes the row that the check-node unit holds.
  always @(posedge gated_clk) begin
    read_slot <= issue_slot;
    read_mask <= flush_word ? 8'h80 : issue_mask;
    read_row_end <= flush_word | issue_row_end;
    read_row_end_lane <= flush_word ? 3'd7 : issue_row_end_lane;
    read_edge <= issue_edge;
    read_lane_parity <= issue_lane_parity;
    read_zero_message <= issue_zero_message;
  end

  // banks
  wire [159:0] bank_lambda;

  // Read-out bit i is column 64 * address + i, which lies in bank i[3:0] at lane i[5:4].
  wire [63:0] readout_signs;

  ldpc_llr_bank u_bank_0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[0]),
    .read_address    (bank_read_address[7:0]),
    .read_lambda     (bank_lambda[9:0]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[3:0]),
    .write_enable    (bank_write_enable[0]),
    .write_address   (bank_write_address[7:0]),
    .write_data      (bank_write_data[9:0]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[5:0])
  );

  ldpc_llr_bank u_bank_1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[1]),
    .read_address    (bank_read_address[15:8]),
    .read_lambda     (bank_lambda[19:10]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[7:4]),
    .write_enable    (bank_write_enable[1]),
    .write_address   (bank_write_address[15:8]),
    .write_data      (bank_write_data[19:10]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[11:6])
  );

  ldpc_llr_bank u_bank_2 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[2]),
    .read_address    (bank_read_address[23:16]),
    .read_lambda     (bank_lambda[29:20]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[11:8]),
    .write_enable    (bank_write_enable[2]),
    .write_address   (bank_write_address[23:16]),
    .write_data      (bank_write_data[29:20]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[17:12])
  );

  ldpc_llr_bank u_bank_3 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[3]),
    .read_address    (bank_read_address[31:24]),
    .read_lambda     (bank_lambda[39:30]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[15:12]),
    .write_enable    (bank_write_enable[3]),
    .write_address   (bank_write_address[31:24]),
    .write_data      (bank_write_data[39:30]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[23:18])
  );

  ldpc_llr_bank u_bank_4 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[4]),
    .read_address    (bank_read_address[39:32]),
    .read_lambda     (bank_lambda[49:40]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[19:16]),
    .write_enable    (bank_write_enable[4]),
    .write_address   (bank_write_address[39:32]),
    .write_data      (bank_write_data[49:40]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[29:24])
  );

  ldpc_llr_bank u_bank_5 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[5]),
    .read_address    (bank_read_address[47:40]),
    .read_lambda     (bank_lambda[59:50]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[23:20]),
    .write_enable    (bank_write_enable[5]),
    .write_address   (bank_write_address[47:40]),
    .write_data      (bank_write_data[59:50]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[35:30])
  );

  ldpc_llr_bank u_bank_6 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[6]),
    .read_address    (bank_read_address[55:48]),
    .read_lambda     (bank_lambda[69:60]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[27:24]),
    .write_enable    (bank_write_enable[6]),
    .write_address   (bank_write_address[55:48]),
    .write_data      (bank_write_data[69:60]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[41:36])
  );

  ldpc_llr_bank u_bank_7 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[7]),
    .read_address    (bank_read_address[63:56]),
    .read_lambda     (bank_lambda[79:70]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[31:28]),
    .write_enable    (bank_write_enable[7]),
    .write_address   (bank_write_address[63:56]),
    .write_data      (bank_write_data[79:70]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[47:42])
  );

  ldpc_llr_bank u_bank_8 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[8]),
    .read_address    (bank_read_address[71:64]),
    .read_lambda     (bank_lambda[89:80]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[35:32]),
    .write_enable    (bank_write_enable[8]),
    .write_address   (bank_write_address[71:64]),
    .write_data      (bank_write_data[89:80]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[53:48])
  );

  ldpc_llr_bank u_bank_9 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[9]),
    .read_address    (bank_read_address[79:72]),
    .read_lambda     (bank_lambda[99:90]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[39:36]),
    .write_enable    (bank_write_enable[9]),
    .write_address   (bank_write_address[79:72]),
    .write_data      (bank_write_data[99:90]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[59:54])
  );

  ldpc_llr_bank u_bank_10 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[10]),
    .read_address    (bank_read_address[87:80]),
    .read_lambda     (bank_lambda[109:100]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[43:40]),
    .write_enable    (bank_write_enable[10]),
    .write_address   (bank_write_address[87:80]),
    .write_data      (bank_write_data[109:100]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[65:60])
  );

  ldpc_llr_bank u_bank_11 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[11]),
    .read_address    (bank_read_address[95:88]),
    .read_lambda     (bank_lambda[119:110]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[47:44]),
    .write_enable    (bank_write_enable[11]),
    .write_address   (bank_write_address[95:88]),
    .write_data      (bank_write_data[119:110]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[71:66])
  );

  ldpc_llr_bank u_bank_12 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[12]),
    .read_address    (bank_read_address[103:96]),
    .read_lambda     (bank_lambda[129:120]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[51:48]),
    .write_enable    (bank_write_enable[12]),
    .write_address   (bank_write_address[103:96]),
    .write_data      (bank_write_data[129:120]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[77:72])
  );

  ldpc_llr_bank u_bank_13 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[13]),
    .read_address    (bank_read_address[111:104]),
    .read_lambda     (bank_lambda[139:130]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[55:52]),
    .write_enable    (bank_write_enable[13]),
    .write_address   (bank_write_address[111:104]),
    .write_data      (bank_write_data[139:130]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[83:78])
  );

  ldpc_llr_bank u_bank_14 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[14]),
    .read_address    (bank_read_address[119:112]),
    .read_lambda     (bank_lambda[149:140]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[59:56]),
    .write_enable    (bank_write_enable[14]),
    .write_address   (bank_write_address[119:112]),
    .write_data      (bank_write_data[149:140]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[89:84])
  );

  ldpc_llr_bank u_bank_15 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .read_enable     (bank_read_enable[15]),
    .read_address    (bank_read_address[127:120]),
    .read_lambda     (bank_lambda[159:150]),
    .readout_enable  (readout_read_enable),
    .readout_address (readout_read_address),
    .readout_signs   (readout_signs[63:60]),
    .write_enable    (bank_write_enable[15]),
    .write_address   (bank_write_address[127:120]),
    .write_data      (bank_write_data[159:150]),
    .load_enable     (load_write_enable),
    .load_beat       (load_write_beat),
    .load_data       (load_write_data[95:90])
  );

  genvar lane;
  genvar bank;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : readout_lanes
      for (bank = 0; bank < 16; bank = bank + 1) begin : readout_banks
        assign readout_read_bits[16 * lane + bank] = readout_signs[4 * bank + lane];
      end
    end
  endgenerate

  // read crossbar

  ldpc_read_xbar u_read_xbar (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_lane_bank (issue_lane_bank),
    .bank_lambda     (bank_lambda),
    .read_lambda     (read_lambda)
  );

  // old messages
  wire [71:0] read_old_message;

  ldpc_msg_mem u_msg_mem (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (decode_busy | decode_start),
    .code_rows         (code_rows),
    .row_clear         (decode_start),
    .read_request      (message_read_request),
    .read_row          (message_read_row),
    .read_grant        (message_read_grant),
    .message_valid     (message_valid),
    .message_discard   (message_discard),
    .message_signs     (message_signs),
    .message_pos       (message_pos),
    .message_mag_min   (message_mag_min),
    .message_mag_other (message_mag_other),
    .writes_done       (message_writes_done),
    .lane_edge         (read_edge),
    .lane_parity       (read_lane_parity),
    .zero              (read_zero_message),
    .old_message       (read_old_message)
  );

  // check-node unit
  wire        q_valid;
  wire [87:0] q_value;

  ldpc_cnu u_cnu (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .read_valid        (read_valid),
    .read_lambda       (read_lambda),
    .read_old_message  (read_old_message),
    .read_mask         (read_mask),
    .read_row_end      (read_row_end),
    .read_row_end_lane (read_row_end_lane),
    .read_edge         (read_edge),
    .q_valid           (q_valid),
    .q_value           (q_value),
    .message_valid     (message_valid),
    .message_signs     (message_signs),
    .message_pos       (message_pos),
    .message_mag_min   (message_mag_min),
    .message_mag_other (message_mag_other),
    .message_parity    (message_parity)
  );

  // slot and lambda signs beside the check-node unit, to C1
  reg        check1_valid;
  reg        check2_valid;
  reg        check1_any;
  reg        check2_any;
  reg  [4:0] check1_slot;
  reg  [4:0] check2_slot;
  reg  [7:0] check1_sign;
  reg  [7:0] check2_sign;

  always @(posedge gated_clk) begin
    if (rst) begin
      check1_valid <= 1'b0;
      check2_valid <= 1'b0;
      check1_any <= 1'b0;
      check2_any <= 1'b0;
    end else begin
      check1_valid <= read_valid & ~read_flush;
      check2_valid <= check1_valid;
      check1_any <= read_valid;
      check2_any <= check1_any;
    end
  end

  always @(posedge gated_clk) begin
    check1_slot <= read_slot;
    check2_slot <= check1_slot;
    check1_sign <= lambda_sign;
    check2_sign <= check1_sign;
  end

  // q buffer
  wire        w0_valid;
  wire [87:0] w0_q;
  wire [7:0]  w0_lambda_sign;
  wire [47:0] w0_edge;
  wire [31:0] w0_lane_bank;
  wire [7:0]  w0_write_lanes;
  wire [7:0]  w0_kept_lanes;
  wire [4:0]  w0_slot;
  wire        w0_row_first;
  wire        w0_row_last;
  wire        w0_row_kept;
  wire        w0_consume;
  wire        w0_consume_kept;

  ldpc_q_buffer #(
    .IN_FLIGHT_WORDS (IN_FLIGHT_WORDS)
  ) u_q_buffer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .active             (decode_busy),
    .clear              (clear),
    .issue_valid        (issue_valid),
    .issue_slot         (issue_slot),
    .issue_lane_bank    (issue_lane_bank),
    .issue_edge_base    (issue_edge_base),
    .issue_mask         (issue_mask),
    .issue_row_end      (issue_row_end),
    .issue_row_end_lane (issue_row_end_lane),
    .issue_split        (issue_split),
    .q_write            (check2_valid),
    .q_slot             (check2_slot),
    .q_value            (q_value),
    .q_lambda_sign      (check2_sign),
    .w0_valid           (w0_valid),
    .w0_q               (w0_q),
    .w0_lambda_sign     (w0_lambda_sign),
    .w0_edge            (w0_edge),
    .w0_lane_bank       (w0_lane_bank),
    .w0_write_lanes     (w0_write_lanes),
    .w0_kept_lanes      (w0_kept_lanes),
    .w0_slot            (w0_slot),
    .w0_row_first       (w0_row_first),
    .w0_row_last        (w0_row_last),
    .w0_row_kept        (w0_row_kept),
    .w0_consume         (w0_consume),
    .w0_consume_kept    (w0_consume_kept)
  );

  // variable-node adders
  ldpc_vnu u_vnu (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .active            (decode_busy),
    .clear             (clear),
    .message_valid     (message_valid),
    .message_discard   (message_discard),
    .message_signs     (message_signs),
    .message_pos       (message_pos),
    .message_mag_min   (message_mag_min),
    .message_mag_other (message_mag_other),
    .row_end_issue     (issue_valid & issue_row_end),
    .w0_valid          (w0_valid),
    .w0_q              (w0_q),
    .w0_lambda_sign    (w0_lambda_sign),
    .w0_edge           (w0_edge),
    .w0_lane_bank      (w0_lane_bank),
    .w0_write_lanes    (w0_write_lanes),
    .w0_kept_lanes     (w0_kept_lanes),
    .w0_slot           (w0_slot),
    .w0_row_first      (w0_row_first),
    .w0_row_last       (w0_row_last),
    .w0_row_kept       (w0_row_kept),
    .w0_consume        (w0_consume),
    .w0_consume_kept   (w0_consume_kept),
    .row_written       (row_written),
    .w1_valid          (w1_valid),
    .w1_data           (w1_data),
    .w1_write_lanes    (w1_write_lanes),
    .w1_lane_bank      (w1_lane_bank),
    .w1_slot           (w1_slot),
    .w1_row_first      (w1_row_first),
    .w1_release_final  (w1_release_final),
    .w1_sign_change    (w1_sign_change)
  );

  // write crossbar
  ldpc_write_xbar u_write_xbar (
    .lane_write         (w1_write_lanes & {8{w1_valid}}),
    .lane_bank          (w1_lane_bank),
    .lane_data          (w1_data),
    .slot_address       (release_address),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // Row latency: each row's first LLR write at most 13 cycles after its last word issued. The issue edge is taken
  // in the R stage and the write edge is the one after the W2 registers load.
  reg  [7:0] latency_time;
  reg  [7:0] latency_issue [0:7];
  reg  [2:0] latency_head;
  reg  [2:0] latency_tail;
  reg  [3:0] latency_count;
  wire [7:0] latency_age = latency_time + 8'd2 - latency_issue[latency_head];

  always @(posedge clk) begin
    if (rst || clear) begin
      latency_time <= 8'd0;
      latency_head <= 3'd0;
      latency_tail <= 3'd0;
      latency_count <= 4'd0;
    end else begin
      latency_time <= latency_time + 8'd1;
      if (read_valid && !read_flush && read_row_end) begin
        latency_issue[latency_tail] <= latency_time;
        latency_tail <= latency_tail + 3'd1;
      end
      if (w1_valid && w1_row_first) begin
        latency_head <= latency_head + 3'd1;
      end
      latency_count <= latency_count + {3'd0, read_valid & ~read_flush & read_row_end} - {3'd0, w1_valid & w1_row_first};
    end
  end

  always @(posedge clk) begin
    if (!rst && !clear) begin
      if (w1_valid && w1_row_first) begin
        assert (latency_count != 4'd0) else $error("row write-back without an issued row end");
        assert (latency_age <= 8'd13) else $error("row latency above 13 cycles");
      end
      if (latency_count != 4'd0) begin
        assert (latency_age <= 8'd13) else $error("row waits more than 13 cycles for its first write");
      end
      assert (q_valid == check2_any) else $error("check-node q out of step");
    end
  end

endmodule
