// q buffer, one entry per in-flight slot and in the same order. A word's lane banks, first edge number, mask and
// row end are written at issue, and its q values and the signs of lambda as read at C1. Write-back reads the
// entries in order into the W0 register, one word per cycle. A word that ends one row and starts the next is read
// once, as the next row's first word, and its lanes of the ending row are marked to take the ending row's message.
module ldpc_q_buffer #(
  parameter IN_FLIGHT_WORDS = 18
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         active,
  input  wire         clear,

  // issue
  input  wire         issue_valid,
  input  wire [4:0]   issue_slot,
  input  wire [31:0]  issue_lane_bank,
  input  wire [5:0]   issue_edge_base,
  input  wire [7:0]   issue_mask,
  input  wire         issue_row_end,
  input  wire [2:0]   issue_row_end_lane,
  input  wire         issue_split,

  // C1
  input  wire         q_write,
  input  wire [4:0]   q_slot,
  input  wire [87:0]  q_value,
  input  wire [7:0]   q_lambda_sign,

  // W0 register
  output reg          w0_valid,
  output reg  [87:0]  w0_q,
  output reg  [7:0]   w0_lambda_sign,
  output reg  [47:0]  w0_edge,
  output reg  [31:0]  w0_lane_bank,
  output reg  [7:0]   w0_write_lanes,
  output reg  [4:0]   w0_slot,
  output reg  [7:0]   w0_kept_lanes,
  output reg          w0_row_first,
  output reg          w0_row_last,
  output reg          w0_row_kept,
  input  wire         w0_consume,
  input  wire         w0_consume_kept
);

  localparam SLOTS = IN_FLIGHT_WORDS;
  localparam [31:0] LAST_SLOT = SLOTS - 1;

  wire        gated_clk;
  reg  [SLOTS-1:0] written;
  reg  [4:0]  read_slot;
  reg  [4:0]  after_slot;
  reg         row_first;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // entries
  wire [32*SLOTS-1:0] all_lane_bank;
  wire [6*SLOTS-1:0]  all_edge_base;
  wire [8*SLOTS-1:0]  all_mask;
  wire [SLOTS-1:0]    all_row_end;
  wire [3*SLOTS-1:0]  all_row_end_lane;
  wire [SLOTS-1:0]    all_split;
  wire [88*SLOTS-1:0] all_q;
  wire [8*SLOTS-1:0]  all_lambda_sign;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : entries
      wire        issue_clk;
      wire        check_clk;
      wire        issue_here = issue_valid & (issue_slot == slot);
      wire        q_here = q_write & (q_slot == slot);
      reg  [31:0] lane_bank;
      reg  [5:0]  edge_base;
      reg  [7:0]  mask;
      reg         row_end;
      reg  [2:0]  row_end_lane;
      reg         split;
      reg  [87:0] q;
      reg  [7:0]  lambda_sign;

      ldpc_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (issue_here | rst),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
      );

      ldpc_clock_gate u_check_gate (
        .clk         (clk),
        .enable      (q_here | rst),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
      );

      always @(posedge issue_clk) begin
        lane_bank <= issue_lane_bank;
        edge_base <= issue_edge_base;
        mask <= issue_mask;
        row_end <= issue_row_end;
        row_end_lane <= issue_row_end_lane;
        split <= issue_split;
      end

      always @(posedge check_clk) begin
        q <= q_value;
        lambda_sign <= q_lambda_sign;
      end

      assign all_lane_bank[32 * slot +: 32] = lane_bank;
      assign all_edge_base[6 * slot +: 6] = edge_base;
      assign all_mask[8 * slot +: 8] = mask;
      assign all_row_end[slot] = row_end;
      assign all_row_end_lane[3 * slot +: 3] = row_end_lane;
      assign all_split[slot] = split;
      assign all_q[88 * slot +: 88] = q;
      assign all_lambda_sign[8 * slot +: 8] = lambda_sign;
    end
  endgenerate

  // entry at the read pointer
  reg  [31:0] next_lane_bank;
  reg  [5:0]  next_edge_base;
  reg  [7:0]  next_mask;
  reg         next_row_end;
  reg  [2:0]  next_row_end_lane;
  reg         next_split;
  reg  [87:0] next_q;
  reg  [7:0]  next_lambda_sign;
  reg         next_written;
  reg         after_split;
  reg         after_written;
  integer     index;

  always @* begin
    next_lane_bank = 32'd0;
    next_edge_base = 6'd0;
    next_mask = 8'd0;
    next_row_end = 1'b0;
    next_row_end_lane = 3'd0;
    next_split = 1'b0;
    next_q = 88'd0;
    next_lambda_sign = 8'd0;
    next_written = 1'b0;
    after_split = 1'b0;
    after_written = 1'b0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (read_slot == index[4:0]) begin
        next_lane_bank = all_lane_bank[32 * index +: 32];
        next_edge_base = all_edge_base[6 * index +: 6];
        next_mask = all_mask[8 * index +: 8];
        next_row_end = all_row_end[index];
        next_row_end_lane = all_row_end_lane[3 * index +: 3];
        next_split = all_split[index];
        next_q = all_q[88 * index +: 88];
        next_lambda_sign = all_lambda_sign[8 * index +: 8];
        next_written = written[index];
      end
      if (after_slot == index[4:0]) begin
        after_split = all_split[index];
        after_written = written[index];
      end
    end
  end

  // The entry is fetched into a register first, and W0 takes its parts from there, so that the select over the
  // slots and the part and edge logic fall in different cycles.
  reg         fetch_valid;
  reg  [31:0] fetch_lane_bank;
  reg  [5:0]  fetch_edge_base;
  reg  [7:0]  fetch_mask;
  reg         fetch_row_end;
  reg  [2:0]  fetch_row_end_lane;
  reg         fetch_split;
  reg  [87:0] fetch_q;
  reg  [7:0]  fetch_lambda_sign;
  reg  [4:0]  fetch_slot;
  reg         fetch_after_split;

  // edge numbers counted as the sequencer did
  reg  [7:0]  low_lanes;
  reg  [47:0] part_edge;
  reg  [3:0]  low_count;
  reg  [3:0]  high_count;
  reg  [5:0]  edge_sum;
  reg         low;
  integer     lane;

  always @* begin
    low_count = 4'd0;
    high_count = 4'd0;
    part_edge = 48'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      low_lanes[lane] = lane[2:0] <= fetch_row_end_lane;
      low = ~fetch_row_end | low_lanes[lane];
      edge_sum = fetch_edge_base + {2'd0, low_count};
      part_edge[6 * lane +: 6] = low ? edge_sum : {2'd0, high_count};
      low_count = low_count + {3'd0, fetch_mask[lane] & low};
      high_count = high_count + {3'd0, fetch_mask[lane] & ~low};
    end
  end

  // A row that ends in a word shared with the next row ends its write-back one word early, with the word before
  // the shared one, and its message is kept for the shared word's lower lanes. The shared word has issued by
  // then, but it may not have when that earlier word is fetched, so a word that does not end a row is fetched only
  // once the word after it has its q written.
  wire [7:0] kept_lanes = {8{fetch_split}} & fetch_mask & low_lanes;
  wire       part_last = fetch_row_end ? ~fetch_split : fetch_after_split;
  wire       part_kept = ~fetch_row_end & fetch_after_split;

  wire w0_load = (~w0_valid | w0_consume) & fetch_valid;
  wire fetch_load = (~fetch_valid | w0_load) & next_written & (next_row_end | after_written);

  // read side
  always @(posedge gated_clk) begin
    if (rst || clear) begin
      fetch_valid <= 1'b0;
      w0_valid <= 1'b0;
      read_slot <= 5'd0;
      after_slot <= 5'd1;
      row_first <= 1'b1;
    end else begin
      if (fetch_load) begin
        fetch_valid <= 1'b1;
        read_slot <= after_slot;
        if (after_slot == LAST_SLOT[4:0]) begin
          after_slot <= 5'd0;
        end else begin
          after_slot <= after_slot + 5'd1;
        end
      end else if (w0_load) begin
        fetch_valid <= 1'b0;
      end
      if (w0_load) begin
        w0_valid <= 1'b1;
        row_first <= part_last;
      end else if (w0_consume) begin
        w0_valid <= 1'b0;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (fetch_load) begin
      fetch_lane_bank <= next_lane_bank;
      fetch_edge_base <= next_edge_base;
      fetch_mask <= next_mask;
      fetch_row_end <= next_row_end;
      fetch_row_end_lane <= next_row_end_lane;
      fetch_split <= next_split;
      fetch_q <= next_q;
      fetch_lambda_sign <= next_lambda_sign;
      fetch_slot <= read_slot;
      fetch_after_split <= after_split;
    end
  end

  // A shared word whose lower lanes went out on their own keeps only its upper lanes.
  always @(posedge gated_clk) begin
    if (w0_load) begin
      w0_q <= fetch_q;
      w0_lambda_sign <= fetch_lambda_sign;
      w0_edge <= part_edge;
      w0_lane_bank <= fetch_lane_bank;
      w0_write_lanes <= fetch_mask;
      w0_kept_lanes <= kept_lanes;
      w0_slot <= fetch_slot;
      w0_row_first <= row_first;
      w0_row_last <= part_last;
      w0_row_kept <= part_kept;
    end else if (w0_consume_kept) begin
      w0_write_lanes <= w0_write_lanes & ~w0_kept_lanes;
      w0_kept_lanes <= 8'd0;
    end
  end

  // q written and not yet fetched
  integer     written_index;

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      written <= {SLOTS{1'b0}};
    end else begin
      for (written_index = 0; written_index < SLOTS; written_index = written_index + 1) begin
        if (q_write && q_slot == written_index[4:0]) begin
          written[written_index] <= 1'b1;
        end else if (fetch_load && read_slot == written_index[4:0]) begin
          written[written_index] <= 1'b0;
        end
      end
    end
  end

endmodule
