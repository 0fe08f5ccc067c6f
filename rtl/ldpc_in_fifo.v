// Input FIFO from det_clk to core_clk, eight entries of 128 data bits and tlast, with Gray-coded pointers.
// Either raw reset resets both halves at once. Each half has its own reset synchronizer and stays in reset
// until it has seen, through a synchronizer, that the other half's synchronizer has released, so neither
// side ever works against a stale pointer. A framing flag on the detector side, cleared only by the
// detector reset, drops the rest of a packet that a core reset cut into, up to its tlast.
module ldpc_in_fifo (
  input  wire         det_clk,
  input  wire         det_rst_n,
  input  wire         det_rst,
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  output wire         read_valid,
  output wire [127:0] read_data,
  output wire         read_last,
  input  wire         read_pop,
  output wire         read_flush
);

  localparam DEPTH = 8;

  // Reset of both halves
  wire either_reset_n = det_rst_n & core_rst_n;
  wire write_first_rst;
  wire read_first_rst;
  wire write_peer_released;
  wire read_peer_released;
  wire write_rst;
  wire read_rst;

  ldpc_reset_sync u_write_reset (
    .clk     (det_clk),
    .reset_n (either_reset_n),
    .rst     (write_first_rst)
  );

  ldpc_reset_sync u_read_reset (
    .clk     (core_clk),
    .reset_n (either_reset_n),
    .rst     (read_first_rst)
  );

  // The release flags are cleared by their own half's reset, which lasts at least two edges, so a flag
  // left high from before the reset is never seen.
  // The write side waits for the read side's full release, so s_axis_tready never rises while the read side
  // is still in reset.
  ldpc_sync #(.WIDTH(1)) u_write_peer_sync (
    .clk      (det_clk),
    .rst      (write_first_rst),
    .data_in  (~read_rst),
    .data_out (write_peer_released)
  );

  ldpc_sync #(.WIDTH(1)) u_read_peer_sync (
    .clk      (core_clk),
    .rst      (read_first_rst),
    .data_in  (~write_first_rst),
    .data_out (read_peer_released)
  );

  assign write_rst = write_first_rst | ~write_peer_released;
  assign read_rst = read_first_rst | ~read_peer_released;

  // Pointers
  reg  [3:0] write_binary;
  reg  [3:0] write_gray;
  reg  [3:0] read_binary;
  reg  [3:0] read_gray;
  wire [3:0] read_gray_synced;
  wire [3:0] write_gray_synced;

  // Write side
  reg        full;
  reg        packet_open;
  reg        dropping;

  ldpc_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clk      (det_clk),
    .rst      (write_rst),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign s_axis_tready = ~write_rst & (dropping | ~full);

  wire       accept = s_axis_tvalid & s_axis_tready;
  wire       push = accept & ~dropping;
  wire [3:0] write_binary_next = write_binary + {3'd0, push};
  wire [3:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[3:1]};
  wire [3:0] full_pattern = {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always @(posedge det_clk) begin
    if (write_rst) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      full <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= (write_gray_next == full_pattern);
    end
  end

  // Packet framing
  always @(posedge det_clk) begin
    if (det_rst) begin
      packet_open <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (accept) begin
        packet_open <= ~s_axis_tlast;
      end
      if (write_rst && packet_open) begin
        dropping <= 1'b1;
      end else if (accept && s_axis_tlast) begin
        dropping <= 1'b0;
      end
    end
  end

  // Storage, one gated clock per entry
  wire [128:0] entry [0:DEPTH-1];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg  [128:0] stored;
      wire         entry_clk;
      wire         entry_write = push & (write_binary[2:0] == index);

      ldpc_clock_gate u_entry_clock_gate (
        .clk         (det_clk),
        .enable      (entry_write | det_rst),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored <= {s_axis_tlast, s_axis_tdata};
      end

      assign entry[index] = stored;
    end
  endgenerate

  // Read side
  reg        empty;

  ldpc_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clk      (core_clk),
    .rst      (read_rst),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_valid = ~empty & ~read_rst;
  assign read_flush = read_rst;

  wire       pop = read_pop & read_valid;
  wire [3:0] read_binary_next = read_binary + {3'd0, pop};
  wire [3:0] read_gray_next = read_binary_next ^ {1'b0, read_binary_next[3:1]};

  always @(posedge core_clk) begin
    if (read_rst) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= (read_gray_next == write_gray_synced);
    end
  end

  // Entries are read a full synchronizer delay after they were written, so the mux output is stable.
  wire [128:0] head = entry[read_binary[2:0]];

  assign read_data = head[127:0];
  assign read_last = head[128];

  // Checks
  always @(posedge det_clk) begin
    if (!write_rst) begin
      assert (!(push && full));
    end
  end

  always @(posedge core_clk) begin
    if (!read_rst) begin
      assert (!(read_pop && !read_valid));
    end
  end

endmodule
