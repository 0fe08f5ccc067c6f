// In-flight table and issue stall. Every word between issue and its last LLR write holds a slot with a touch bit
// and the address column[11:4] for each of the 16 banks, and the head word is compared bank by bank with every
// slot and with the word in the issue register. Slots are taken and given back in order, and write-back releases
// a slot's banks as it writes them. A match between the head's own row and a slot of that same row means a column
// repeated within the row, which is reported instead of waiting for ever.
module ldpc_hazard #(
  parameter IN_FLIGHT_WORDS = 18
) (
  input  wire         clk,
  input  wire         rst,
  input  wire         scan_en,
  input  wire         active,
  input  wire         clear,

  // head word
  input  wire         head_valid,
  input  wire [15:0]  head_touch,
  input  wire [127:0] head_address,
  input  wire [127:0] head_address_copy,
  input  wire [15:0]  head_upper,
  input  wire         head_row_end,
  input  wire         head_split,
  input  wire         pass,
  output wire         hazard_stall,
  output wire         stall_upper,
  output reg          repeat_detect,
  output wire         slot_room,
  output wire         slots_empty,

  // issue register
  output reg          issue_valid,
  output reg  [4:0]   issue_slot,
  output wire [15:0]  bank_read_enable,
  output wire [127:0] bank_read_address,

  // release from the W1 register, at the edge that loads the bank write registers
  input  wire         release_valid,
  input  wire [4:0]   release_slot,
  input  wire         release_final,
  output reg  [127:0] release_address
);

  localparam SLOTS = IN_FLIGHT_WORDS;
  localparam [31:0] LAST_SLOT = SLOTS - 1;
  localparam [31:0] SLOT_COUNT = SLOTS;

  wire         gated_clk;
  reg  [15:0]  issue_touch;
  reg  [127:0] issue_address;
  reg  [15:0]  issue_upper;
  reg          issue_row_end;
  reg          issue_split;
  reg  [5:0]   slots_used;
  reg  [SLOTS-1:0] open_slot;
  integer      open_index;

  ldpc_clock_gate u_gate (
    .clk         (clk),
    .enable      (active | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // issue register
  always @(posedge gated_clk) begin
    if (rst || clear) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= pass;
    end
  end

  // The issue data follows the head every cycle and counts only with issue_valid, which keeps the pass decision
  // off its enables.
  always @(posedge gated_clk) begin
    issue_touch <= head_touch;
    issue_address <= head_address;
    issue_upper <= head_upper;
    issue_row_end <= head_row_end;
    issue_split <= head_split;
  end

  assign bank_read_enable = {16{issue_valid}} & issue_touch;
  assign bank_read_address = issue_address;

  // slot allocation
  wire release_last = release_valid & release_final;

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      issue_slot <= 5'd0;
      slots_used <= 6'd0;
    end else begin
      if (issue_valid) begin
        if (issue_slot == LAST_SLOT[4:0]) begin
          issue_slot <= 5'd0;
        end else begin
          issue_slot <= issue_slot + 5'd1;
        end
      end
      slots_used <= slots_used + {5'd0, issue_valid} - {5'd0, release_last};
    end
  end

  // The word in the issue register takes a slot at the next edge, and the slot that write-back gives up at that
  // edge is free again by the one after, when the head takes its own.
  wire [5:0] slots_kept = slots_used - {5'd0, release_last};

  assign slot_room = issue_valid ? (slots_kept < SLOT_COUNT[5:0] - 6'd1) : (slots_kept < SLOT_COUNT[5:0]);
  assign slots_empty = (slots_used == 6'd0) & ~issue_valid;

  // slots
  wire [16*SLOTS-1:0]  all_touch;
  wire [128*SLOTS-1:0] all_address;
  wire [16*SLOTS-1:0]  all_upper;
  wire [SLOTS-1:0]     all_split;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : slots
      wire         slot_clk;
      wire         write_here = issue_valid & (issue_slot == slot);
      wire         release_here = release_valid & (release_slot == slot);
      reg  [15:0]  touch;
      reg  [127:0] address;
      reg  [15:0]  upper;
      reg          split;

      ldpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_here | release_here | clear | rst),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        if (rst || clear) begin
          touch <= 16'd0;
        end else if (write_here) begin
          touch <= issue_touch;
        end else if (release_final) begin
          touch <= 16'd0;
        end else begin
          touch <= touch & upper;
        end
      end

      always @(posedge slot_clk) begin
        if (write_here) begin
          address <= issue_address;
          upper <= issue_upper;
          split <= issue_split;
        end
      end

      assign all_touch[16 * slot +: 16] = touch;
      assign all_address[128 * slot +: 128] = address;
      assign all_upper[16 * slot +: 16] = upper;
      assign all_split[slot] = split;
    end
  endgenerate

  // Slots holding the open row. A split slot only opens it in its upper lanes.
  always @(posedge gated_clk) begin
    if (rst || clear) begin
      open_slot <= {SLOTS{1'b0}};
    end else if (issue_valid) begin
      for (open_index = 0; open_index < SLOTS; open_index = open_index + 1) begin
        if (issue_slot == open_index[4:0]) begin
          open_slot[open_index] <= issue_split | ~issue_row_end;
        end else if (issue_row_end) begin
          open_slot[open_index] <= 1'b0;
        end
      end
    end
  end

  // compare, OR over the slots per bank first
  reg  [15:0] own;
  reg  [15:0] issue_open;
  reg  [15:0] bank_hit;
  reg         issue_closes;
  reg         repeat_match;
  reg         bank_match;
  integer     index;
  integer     bank;

  always @* begin
    own = head_touch & ~head_upper;
    issue_closes = issue_valid & issue_row_end;
    issue_open = issue_row_end ? issue_upper : issue_touch;
    bank_hit = 16'd0;
    repeat_match = 1'b0;
    for (bank = 0; bank < 16; bank = bank + 1) begin
      bank_match = issue_valid & issue_touch[bank] & head_touch[bank]
                   & (issue_address[8 * bank +: 8] == head_address_copy[8 * bank +: 8]);
      bank_hit[bank] = bank_hit[bank] | bank_match;
      repeat_match = repeat_match | (bank_match & issue_open[bank] & own[bank]);
    end
    for (index = 0; index < SLOTS; index = index + 1) begin
      for (bank = 0; bank < 16; bank = bank + 1) begin
        bank_match = all_touch[16 * index + bank] & head_touch[bank]
                     & (all_address[128 * index + 8 * bank +: 8]
                        == (index < SLOTS / 2 ? head_address[8 * bank +: 8] : head_address_copy[8 * bank +: 8]));
        bank_hit[bank] = bank_hit[bank] | bank_match;
        repeat_match = repeat_match | (bank_match & open_slot[index] & ~issue_closes & own[bank]
                                       & (~all_split[index] | all_upper[16 * index + bank]));
      end
    end
  end

  assign hazard_stall = |bank_hit;
  assign stall_upper = |(bank_hit & head_upper) & ~|(bank_hit & ~head_upper);

  always @(posedge gated_clk) begin
    if (rst || clear) begin
      repeat_detect <= 1'b0;
    end else begin
      repeat_detect <= head_valid & repeat_match;
    end
  end

  // addresses of the slot being written back
  integer      release_index;

  always @* begin
    release_address = 128'd0;
    for (release_index = 0; release_index < SLOTS; release_index = release_index + 1) begin
      if (release_slot == release_index[4:0]) begin
        release_address = all_address[128 * release_index +: 128];
      end
    end
  end

endmodule
