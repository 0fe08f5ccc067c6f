// Row sequencer. Map words are read ahead into a queue of four, and the head word, turned into per-bank addresses
// and per-lane edge numbers, passes to issue when the in-flight compare, the free slots, the write-back hold and
// its row's old-message read allow. A row's last word is held until the row before will have finished its
// write-back one cycle after this row reaches W1, which puts every row's first write 10 or 11 cycles after its
// last word issues.
// Issue stops at the end of each iteration until every row is written back, and the decision to stop is taken then.
module ldpc_row_seq (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,

  // code and start
  input  wire [12:0]  code_words,
  input  wire [5:0]   code_iteration_limit,
  input  wire         tables_valid,
  input  wire         decode_start,

  // map memory
  output wire         map_read_enable,
  output wire [10:0]  map_read_address,
  input  wire [116:0] map_read_data,

  // head word
  output reg          head_valid,
  output reg  [15:0]  head_touch,
  output wire [127:0] head_address,
  output wire [127:0] head_address_copy,
  output wire [15:0]  head_upper,
  output wire [31:0]  head_lane_bank,
  output wire [47:0]  head_edge,
  output wire [5:0]   head_edge_base,
  output reg  [7:0]   head_mask,
  output wire         head_row_end,
  output wire [2:0]   head_row_end_lane,
  output wire         head_split,
  output reg  [7:0]   head_lane_parity,
  output wire         head_zero_message,
  output wire         pass,

  // in-flight table
  input  wire         hazard_stall,
  input  wire         stall_upper,
  input  wire         repeat_detect,
  input  wire         slot_room,
  input  wire         slots_empty,

  // issue register
  input  wire         issue_valid,
  input  wire         issue_row_end,
  input  wire         issue_split,

  // old message of the row starting in the head word
  output wire         message_read_request,
  output wire [8:0]   message_read_row,
  input  wire         message_read_grant,
  input  wire         message_writes_done,

  // write-back
  input  wire         row_written,
  input  wire         write_busy,
  input  wire         write_any,
  input  wire [7:0]   sign_change,
  input  wire         message_valid,
  input  wire         message_parity,

  // abandon
  output reg          flush_word,
  output reg          clear,
  output wire         message_discard,

  // result
  output reg          decode_busy,
  output reg          decode_done,
  output reg          decode_converged,
  output reg  [5:0]   decode_iterations,
  output reg  [19:0]  decode_cycles,
  output reg          decode_repeated_column
);

  localparam IDLE = 3'd0;
  localparam RUN = 3'd1;
  localparam DRAIN = 3'd2;
  localparam ABORT = 3'd3;
  localparam FLUSH = 3'd4;
  localparam FINISH = 3'd5;

  wire        gated_clk;
  reg  [2:0]  state;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (decode_busy | decode_done | decode_start | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  wire start = decode_start & tables_valid & ~decode_busy;
  wire fetching = (state == RUN) | (state == DRAIN);

  // map reads
  reg  [12:0] read_index;
  reg         read_outstanding;
  reg         read_last;
  reg         read_first;
  reg  [1:0]  raw_count;
  reg  [1:0]  raw_write;
  reg  [1:0]  raw_read;
  wire        head_load;

  wire [2:0]  occupancy = {2'd0, head_valid} + {1'b0, raw_count} + {2'd0, read_outstanding};
  wire        index_last = read_index == code_words - 13'd1;

  assign map_read_enable = fetching & (occupancy < 3'd4);
  assign map_read_address = read_index[10:0];

  always @(posedge gated_clk) begin
    if (rst || start) begin
      read_index <= 13'd0;
      read_outstanding <= 1'b0;
    end else begin
      read_outstanding <= map_read_enable;
      if (map_read_enable) begin
        read_last <= index_last;
        read_first <= read_index == 13'd0;
        if (index_last) begin
          read_index <= 13'd0;
        end else begin
          read_index <= read_index + 13'd1;
        end
      end
    end
  end

  // raw queue
  wire [350:0] raw_word;
  wire [2:0]   raw_last;
  wire [2:0]   raw_first;

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : raw
      wire         raw_clk;
      wire         land_here = read_outstanding & (raw_write == entry);
      reg  [116:0] data;
      reg          last;
      reg          first;

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (land_here | rst),
        .test_enable (scan_en),
        .gated_clk   (raw_clk)
      );

      always @(posedge raw_clk) begin
        data <= map_read_data;
        last <= read_last;
        first <= read_first;
      end

      assign raw_word[117 * entry +: 117] = data;
      assign raw_last[entry] = last;
      assign raw_first[entry] = first;
    end
  endgenerate

  always @(posedge gated_clk) begin
    if (rst || start) begin
      raw_count <= 2'd0;
      raw_write <= 2'd0;
      raw_read <= 2'd0;
    end else begin
      raw_count <= raw_count + {1'b0, read_outstanding} - {1'b0, head_load};
      if (read_outstanding) begin
        raw_write <= (raw_write == 2'd2) ? 2'd0 : raw_write + 2'd1;
      end
      if (head_load) begin
        raw_read <= (raw_read == 2'd2) ? 2'd0 : raw_read + 2'd1;
      end
    end
  end

  // conversion of the oldest raw word
  reg  [116:0] word;
  reg          word_last;
  reg          word_first;

  always @* begin
    case (raw_read)
      2'd0: begin
        word = raw_word[116:0];
        word_last = raw_last[0];
        word_first = raw_first[0];
      end
      2'd1: begin
        word = raw_word[233:117];
        word_last = raw_last[1];
        word_first = raw_first[1];
      end
      default: begin
        word = raw_word[350:234];
        word_last = raw_last[2];
        word_first = raw_first[2];
      end
    endcase
  end

  wire         word_row_end = word[104];
  wire [2:0]   word_row_end_lane = word[107:105];
  wire         word_split;

  reg  [5:0]   running_edges;
  reg  [8:0]   running_row;
  reg          running_fresh;

  wire [5:0]   base = word_first ? 6'd0 : running_edges;
  wire [8:0]   row = word_first ? 9'd0 : running_row;
  wire         fresh = word_first | running_fresh;

  reg  [7:0]   low;
  reg  [7:0]   high;
  reg  [7:0]   mask;
  reg  [3:0]   low_count;
  reg  [3:0]   high_count;
  reg  [47:0]  edge_index;
  reg  [31:0]  lane_bank;
  reg  [15:0]  touch;
  reg  [127:0] address;
  reg  [15:0]  upper;
  reg  [5:0]   edge_sum;
  reg  [3:0]   lane_bank_here;
  integer      lane;
  integer      bank;
  integer      bank_lane;

  always @* begin
    low_count = 4'd0;
    high_count = 4'd0;
    edge_index = 48'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      low[lane] = ~word_row_end | (lane[2:0] <= word_row_end_lane);
      high[lane] = word_row_end & (lane[2:0] > word_row_end_lane) & ~word_last;
      mask[lane] = word[96 + lane] & (low[lane] | high[lane]);
      lane_bank[4 * lane +: 4] = word[12 * lane +: 4];
      edge_sum = base + {2'd0, low_count};
      edge_index[6 * lane +: 6] = low[lane] ? edge_sum : {2'd0, high_count};
      low_count = low_count + {3'd0, mask[lane] & low[lane]};
      high_count = high_count + {3'd0, mask[lane] & high[lane]};
    end
  end

  always @* begin
    touch = 16'd0;
    address = 128'd0;
    upper = 16'd0;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      for (bank_lane = 0; bank_lane < 8; bank_lane = bank_lane + 1) begin
        lane_bank_here = word[12 * bank_lane +: 4];
        if (mask[bank_lane] && lane_bank_here == bank[3:0]) begin
          touch[bank] = 1'b1;
          address[8 * bank +: 8] = address[8 * bank +: 8] | word[12 * bank_lane + 4 +: 8];
          upper[bank] = upper[bank] | high[bank_lane];
        end
      end
    end
  end

  // A row-end word starts the next row only when it holds lanes of it.
  assign word_split = |(mask & high);

  // queue head register
  reg  [15:0]  front_touch;
  reg  [127:0] front_address;
  reg  [127:0] front_address_copy;
  reg  [15:0]  front_upper;
  reg  [31:0]  front_lane_bank;
  reg  [47:0]  front_edge;
  reg  [5:0]   front_edge_base;
  reg  [7:0]   front_mask;
  reg          front_row_end;
  reg  [2:0]   front_row_end_lane;
  reg          front_split;
  reg          front_row_parity;
  reg          front_last;
  reg          front_starts_row;
  reg  [8:0]   front_start_row;
  reg          halves;
  reg          upper_half;
  wire         lower_half = halves & ~upper_half;

  assign head_load = (~head_valid | (pass & ~lower_half)) & (raw_count != 2'd0);

  // A plain enable here, not a clock gate, because the pass decision arrives too late for a gate's enable.
  always @(posedge gated_clk) begin
    if (head_load) begin
      front_touch <= touch;
      front_address <= address;
      front_address_copy <= address;
      front_upper <= upper;
      front_lane_bank <= lane_bank;
      front_edge <= edge_index;
      front_edge_base <= base;
      front_mask <= mask;
      front_row_end <= word_row_end;
      front_row_end_lane <= word_row_end_lane;
      front_split <= word_split;
      front_row_parity <= row[0];
      front_last <= word_last;
      front_starts_row <= fresh | word_split;
      front_start_row <= word_split ? row + 9'd1 : row;
    end
  end

  // A word that ends one row and starts the next can hold, in its upper lanes, a column of the row it ends. It
  // could then wait for ever on its own row, so when only its upper lanes are held we issue it in two halves: the
  // ending row's lanes as a row-end word, then the others as the next row's first word.
  always @(posedge gated_clk) begin
    if (rst || start || head_load) begin
      halves <= 1'b0;
      upper_half <= 1'b0;
    end else begin
      if ((state == RUN) && head_valid && front_split && stall_upper) begin
        halves <= 1'b1;
      end
      if (pass && lower_half) begin
        upper_half <= 1'b1;
      end
    end
  end

  // the head as it issues
  integer head_bank;
  integer head_lane;

  always @* begin
    for (head_bank = 0; head_bank < 16; head_bank = head_bank + 1) begin
      head_touch[head_bank] = front_touch[head_bank] & (front_upper[head_bank] ? ~lower_half : ~upper_half);
    end
    for (head_lane = 0; head_lane < 8; head_lane = head_lane + 1) begin
      head_mask[head_lane] = front_mask[head_lane]
                             & ((head_lane[2:0] > front_row_end_lane) ? ~lower_half : ~upper_half);
      head_lane_parity[head_lane] = front_row_parity ^ upper_half
                                    ^ (front_row_end & ~upper_half & (head_lane[2:0] > front_row_end_lane));
    end
  end

  // The address is compared with every slot, so two copies share the load.
  assign head_address = front_address;
  assign head_address_copy = front_address_copy;
  assign head_upper = halves ? 16'd0 : front_upper;
  assign head_lane_bank = front_lane_bank;
  assign head_edge = front_edge;
  assign head_edge_base = upper_half ? 6'd0 : front_edge_base;
  assign head_row_end = front_row_end & ~upper_half;
  assign head_row_end_lane = front_row_end_lane;
  assign head_split = front_split & ~halves;

  wire head_last = front_last;
  wire head_starts_row = upper_half | (front_starts_row & ~lower_half);
  wire [8:0] head_start_row = front_start_row;

  always @(posedge gated_clk) begin
    if (rst || start) begin
      head_valid <= 1'b0;
      running_edges <= 6'd0;
      running_row <= 9'd0;
      running_fresh <= 1'b1;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        running_edges <= word_row_end ? {2'd0, high_count} : base + {2'd0, low_count};
        running_row <= row + {8'd0, word_row_end};
        running_fresh <= word_row_end & ~word_split;
      end else if (pass && !lower_half) begin
        head_valid <= 1'b0;
      end
    end
  end

  // pass to issue
  reg  [5:0] iteration;
  reg        message_ready;
  reg  [5:0] hold_count;
  reg        hold_late;
  reg  [5:0] row_words;

  assign head_zero_message = iteration == 6'd0;

  wire message_ok = ~head_starts_row | head_zero_message | message_ready | message_read_grant;
  wire hold_ok = ~head_row_end | (hold_count[5:1] == 5'd0);

  assign pass = (state == RUN) & head_valid & ~hazard_stall & slot_room & message_ok & hold_ok & ~repeat_detect;
  assign message_read_request = (state == RUN) & head_valid & head_starts_row & ~head_zero_message & ~message_ready;
  assign message_read_row = head_start_row;

  // The hold is the number of cycles by which a row ending now would start its write-back late, and a row may end
  // while it is 0 or 1. It is reloaded one edge after a row's last word passes, at issue, which no later row-end
  // word can reach first because rows span three words or more. The count has run out by then, so hold_late
  // keeps a count of 1 seen at the pass. A row that starts in a shared word writes that word back, and one that
  // ends in a shared word leaves it to the next.
  always @(posedge gated_clk) begin
    if (rst || start) begin
      message_ready <= 1'b0;
      hold_count <= 6'd0;
      hold_late <= 1'b0;
      row_words <= 6'd0;
    end else begin
      message_ready <= ~pass & (message_ready | message_read_grant);
      hold_late <= hold_count == 6'd1;
      if (issue_valid && issue_row_end) begin
        hold_count <= row_words - 6'd1 - {5'd0, issue_split} + {5'd0, hold_late};
        row_words <= {5'd0, issue_split};
      end else begin
        if (hold_count != 6'd0) begin
          hold_count <= hold_count - 6'd1;
        end
        if (issue_valid) begin
          row_words <= row_words + 6'd1;
        end
      end
    end
  end

  // rows whose last word has issued and whose write-back has not ended
  reg  [5:0] rows_open;

  always @(posedge gated_clk) begin
    if (rst || start) begin
      rows_open <= 6'd0;
    end else begin
      rows_open <= rows_open + {5'd0, issue_valid & issue_row_end} - {5'd0, row_written};
    end
  end

  // iteration flags
  reg        sign_changed;
  reg        parity_odd;
  reg        abandoned;

  assign message_discard = state == FLUSH;

  wire converged = ~sign_changed & ~parity_odd;
  wire [6:0] iterations_run = {1'b0, iteration} + 7'd1;
  // The end-of-decoding decision and its iteration term stay as named nets through synthesis, so that a
  // metal stepping can change the decision from spare cells.
  (* keep *) wire last_iteration = iterations_run >= {1'b0, code_iteration_limit};
  (* keep *) wire decode_stop = converged || last_iteration;
  wire drained = slots_empty & message_writes_done;

  // cycle count from the first issue, and its value at the latest write
  reg         counting;
  reg  [19:0] cycle_count;
  reg  [19:0] last_write;

  always @(posedge gated_clk) begin
    if (rst || start) begin
      counting <= 1'b0;
      cycle_count <= 20'd0;
      last_write <= 20'd0;
    end else begin
      if (issue_valid && !counting) begin
        counting <= 1'b1;
        cycle_count <= 20'd2;
      end else if (counting && cycle_count != 20'hfffff) begin
        cycle_count <= cycle_count + 20'd1;
      end
      if (write_any) begin
        last_write <= cycle_count;
      end
    end
  end

  // control
  always @(posedge gated_clk) begin
    if (rst) begin
      state <= IDLE;
      iteration <= 6'd0;
      sign_changed <= 1'b0;
      parity_odd <= 1'b0;
      abandoned <= 1'b0;
      flush_word <= 1'b0;
      clear <= 1'b0;
      decode_busy <= 1'b0;
      decode_done <= 1'b0;
      decode_converged <= 1'b0;
      decode_iterations <= 6'd0;
      decode_cycles <= 20'd0;
      decode_repeated_column <= 1'b0;
    end else begin
      flush_word <= 1'b0;
      clear <= 1'b0;
      decode_done <= 1'b0;
      decode_repeated_column <= 1'b0;
      if (write_busy && |sign_change) begin
        sign_changed <= 1'b1;
      end
      if (message_valid && !message_discard && message_parity) begin
        parity_odd <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= RUN;
            iteration <= 6'd0;
            sign_changed <= 1'b0;
            parity_odd <= 1'b0;
            abandoned <= 1'b0;
            decode_busy <= 1'b1;
          end
        end
        RUN: begin
          if (repeat_detect) begin
            state <= ABORT;
            abandoned <= 1'b1;
          end else if (pass && head_last) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            if (decode_stop) begin
              state <= FINISH;
              decode_converged <= converged;
              decode_iterations <= iterations_run[5:0];
            end else begin
              state <= RUN;
              iteration <= iteration + 6'd1;
              sign_changed <= 1'b0;
              parity_odd <= 1'b0;
            end
          end
        end
        ABORT: begin
          if (rows_open == 6'd0 && !write_busy) begin
            state <= FLUSH;
            flush_word <= 1'b1;
            clear <= 1'b1;
          end
        end
        FLUSH: begin
          if (message_valid) begin
            state <= FINISH;
            decode_converged <= 1'b0;
            decode_iterations <= iterations_run[5:0];
          end
        end
        default: begin
          state <= IDLE;
          decode_busy <= 1'b0;
          decode_done <= 1'b1;
          decode_cycles <= last_write;
          decode_repeated_column <= abandoned;
        end
      endcase
    end
  end

endmodule
