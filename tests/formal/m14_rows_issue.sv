// Issue proof: row ends reach the check-node unit at least two cycles apart.
module m14_rows_issue (
  input  wire         rst,
  input  wire         scan_en,
  input  wire [12:0]  code_columns,
  input  wire [9:0]   code_rows,
  input  wire [12:0]  code_words,
  input  wire [5:0]   code_iteration_limit,
  input  wire         tables_valid,
  input  wire         map_write_enable,
  input  wire [10:0]  map_write_address,
  input  wire [116:0] map_write_data,
  input  wire         load_write_enable,
  input  wire [7:0]   load_write_beat,
  input  wire [95:0]  load_write_data,
  input  wire         decode_start,
  input  wire         readout_read_enable,
  input  wire [5:0]   readout_read_address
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

  wire        decode_busy;
  wire        decode_done;
  wire        decode_converged;
  wire [5:0]  decode_iterations;
  wire [19:0] decode_cycles;
  wire        decode_repeated_column;
  wire [63:0] readout_read_bits;

  `CORE #(
    .IN_FLIGHT_WORDS (18)
  ) u_core (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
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
    .readout_read_enable    (readout_read_enable),
    .readout_read_address   (readout_read_address),
    .readout_read_bits      (readout_read_bits)
  );

  // code registers, as the map and decode proofs show them
  reg [12:0] words_before = 13'd0;

  always @(posedge clk) begin
    words_before <= code_words;
  end

  always @* begin
    if (tables_valid) begin
      assume (!map_write_enable);
      assume ((code_words != 13'd0) && (code_words <= 13'd2048));
    end
    if (decode_busy) begin
      assume (tables_valid);
      assume (code_words == words_before);
    end
  end

  // Map reads. A read returns the word last written to its address. Two reads of adjacent addresses with no
  // write between them see the map as it stands, and inside the code two such words never both end a row.
  wire        read_enable = u_core.map_read_enable;
  wire [10:0] read_address = u_core.map_read_address;
  wire        read_row_end = u_core.map_read_data[104];

  reg        chain_valid = 1'b0;
  reg [10:0] chain_address = 11'd0;
  reg        chain_row_end = 1'b0;
  reg        read_pending = 1'b0;
  reg        read_adjacent = 1'b0;

  always @(posedge clk) begin
    read_pending <= read_enable && !map_write_enable;
    if (map_write_enable) begin
      chain_valid <= 1'b0;
    end else if (read_enable) begin
      chain_valid <= 1'b1;
      chain_address <= read_address;
      read_adjacent <= chain_valid && ({1'b0, read_address} == {1'b0, chain_address} + 12'd1);
    end
    if (read_pending) begin
      chain_row_end <= read_row_end;
    end
  end

  always @* begin
    if (read_pending && read_adjacent) begin
      assume (!(chain_row_end && read_row_end));
    end
  end

  // row ends at the check-node unit
  wire row_closes = u_core.read_valid && u_core.read_row_end;
  reg  row_closed_before = 1'b0;
  reg  word_closed_before = 1'b0;
  reg  word_closed_earlier = 1'b0;
  wire word_closes = row_closes && !u_core.read_flush;

  always @(posedge clk) begin
    row_closed_before <= row_closes;
    word_closed_before <= word_closes;
    word_closed_earlier <= word_closed_before;
  end

  always @* begin
    assert (!(row_closed_before && row_closes));
  end

  // two row-end words from the map two cycles apart
  always @* begin
    cover (word_closed_earlier && word_closes);
  end

`ifdef INVARIANTS
  // Invariants for the induction. The sequencer holds the words it has read in order: the head register, then
  // the raw queue from raw_read on, then the read in flight. Of two neighbours there, both end a row only when
  // the later one opens a pass over the map, and the earlier one then closes the pass. With the head empty, the
  // head register still holds the word that passed last.
  wire         sequencer_start = u_core.u_row_seq.start;
  wire [2:0]   sequencer_state = u_core.u_row_seq.state;
  wire [12:0]  read_index = u_core.u_row_seq.read_index;
  wire         read_outstanding = u_core.u_row_seq.read_outstanding;
  wire         read_first = u_core.u_row_seq.read_first;
  wire         read_last = u_core.u_row_seq.read_last;
  wire [1:0]   raw_count = u_core.u_row_seq.raw_count;
  wire [1:0]   raw_read = u_core.u_row_seq.raw_read;
  wire [1:0]   raw_write = u_core.u_row_seq.raw_write;
  wire [350:0] raw_word = u_core.u_row_seq.raw_word;
  wire [2:0]   raw_last = u_core.u_row_seq.raw_last;
  wire [2:0]   raw_first = u_core.u_row_seq.raw_first;
  wire [2:0]   raw_row_end = {raw_word[338], raw_word[221], raw_word[104]};
  wire         head_valid = u_core.u_row_seq.head_valid;
  wire         front_row_end = u_core.u_row_seq.front_row_end;
  wire         front_last = u_core.u_row_seq.front_last;
  wire         upper_half = u_core.u_row_seq.upper_half;
  wire         issue_valid = u_core.issue_valid;
  wire         issue_row_end = u_core.issue_row_end;
  wire         flush_word = u_core.flush_word;

  localparam [2:0] RUN = 3'd1;

  function [1:0] after;
    input [1:0] entry;
    begin
      after = (entry == 2'd2) ? 2'd0 : entry + 2'd1;
    end
  endfunction

  wire [1:0] second = after(raw_read);
  wire [1:0] third = after(second);
  wire [1:0] newest = (raw_write == 2'd0) ? 2'd2 : raw_write - 2'd1;
  wire       newest_row_end = (raw_count != 2'd0) ? raw_row_end[newest] : front_row_end;
  wire       newest_last = (raw_count != 2'd0) ? raw_last[newest] : front_last;
  wire       next_closes = (issue_valid && issue_row_end) || flush_word;

  // a word has landed since the decode started, and the last one to land
  reg arrived = 1'b0;
  reg chain_last = 1'b0;

  always @(posedge clk) begin
    if (rst || sequencer_start) begin
      arrived <= 1'b0;
    end else if (decode_busy && read_outstanding) begin
      arrived <= 1'b1;
    end
    if (read_pending) begin
      chain_last <= read_last;
    end
  end

  always @* begin
    assert (decode_busy == (sequencer_state != 3'd0));
    assert (sequencer_state <= 3'd5);
    assert ((raw_read <= 2'd2) && (raw_write <= 2'd2));
    if (!decode_busy) begin
      assert (!u_core.read_valid);
      assert (!issue_valid);
    end
    assert (!(row_closes && next_closes));
    if (flush_word) begin
      assert (!u_core.read_valid && !issue_valid);
    end
    if (u_core.read_flush) begin
      assert (!issue_valid && !flush_word);
    end
    if (issue_valid && issue_row_end && head_valid && (sequencer_state == RUN) && !upper_half) begin
      assert (!front_row_end);
    end
    if (decode_busy) begin
      assert (read_index < code_words);
      assert (read_pending == read_outstanding);
      assert ({1'b0, raw_count} + {2'd0, head_valid} + {2'd0, read_outstanding} <= 3'd4);
      assert (raw_count <= 2'd3);
      assert (raw_write == ((raw_count == 2'd0) ? raw_read : (raw_count == 2'd1) ? second :
                            (raw_count == 2'd2) ? third : raw_read));
      if (read_index != 13'd0) begin
        assert (chain_valid && ({2'd0, chain_address} + 13'd1 == read_index));
      end
      if (read_outstanding && !read_first) begin
        assert (read_adjacent && arrived);
      end
      if (head_valid || (raw_count != 2'd0)) begin
        assert (arrived);
      end
      if (arrived) begin
        assert (chain_row_end == newest_row_end);
        assert (chain_last == newest_last);
        if ((read_index == 13'd0) && !read_outstanding) begin
          assert (chain_last);
        end
        if (read_outstanding && read_first) begin
          assert (chain_last);
        end
      end
      if (raw_count != 2'd0) begin
        assert (!(front_row_end && raw_row_end[raw_read] && !raw_first[raw_read]));
        if (head_valid && raw_first[raw_read]) begin
          assert (front_last);
        end
      end
      if (raw_count >= 2'd2) begin
        assert (!(raw_row_end[raw_read] && raw_row_end[second] && !raw_first[second]));
        if (raw_first[second]) begin
          assert (raw_last[raw_read]);
        end
      end
      if (raw_count == 2'd3) begin
        assert (!(raw_row_end[second] && raw_row_end[third] && !raw_first[third]));
        if (raw_first[third]) begin
          assert (raw_last[second]);
        end
      end
    end
  end
`endif

endmodule

// Macros with free read data: the assumptions above say what the map returns.
module fakeram7_2048x39 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [10:0] addr_in,
  input  wire [38:0] wd_in,
  output reg  [38:0] rd_out
);

  (* anyseq *) wire [38:0] next_data;

  always @(posedge clk) begin
    rd_out <= next_data;
  end

endmodule

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  (* anyseq *) wire [127:0] next_data;

  always @(posedge clk) begin
    rd_out <= next_data;
  end

endmodule

module fakeregfile_64x64 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [5:0]  waddr_in,
  input  wire [5:0]  raddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  (* anyseq *) wire [63:0] next_data;

  always @(posedge rclk) begin
    rdata_out <= next_data;
  end

endmodule

module INVx4_ASAP7_75t_R (
  input  wire A,
  output wire Y
);

  assign Y = !A;

endmodule
