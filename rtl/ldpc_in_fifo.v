// Input FIFO from det_clk to core_clk, eight entries of 128 data bits and tlast, with Gray-coded pointers.
// Each half is reset by its own domain's reset and sees the other domain only through two-flop synchronizers.
// The core half leads a four-phase handshake: whenever it enters reset it requests a clear, the detector half
// clears its pointers and acknowledges, the core half leaves reset, and the detector half accepts beats again
// once the request has fallen and the core half is open. A packet still open on the detector side at the clear
// is dropped up to its tlast.
module ldpc_in_fifo (
  input  wire         det_clk,
  input  wire         det_rst,
  input  wire         core_clk,
  input  wire         core_rst,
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

  // Reset crossings, two-flop synchronizers fed from flops of the other domain
  reg  clear_request;
  reg  core_open;
  wire core_running;
  wire core_open_seen;
  wire request_seen;
  wire det_running;
  wire done_seen;

  ldpc_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (det_clk),
    .rst      (1'b0),
    .data_in  (~core_rst),
    .data_out (core_running)
  );

  ldpc_sync #(.WIDTH(1)) u_core_open_sync (
    .clk      (det_clk),
    .rst      (1'b0),
    .data_in  (core_open),
    .data_out (core_open_seen)
  );

  // Held in the detector reset so that, once released, the detector half sees the request as it stands then
  // and never acknowledges one that the core half dropped during the reset.
  ldpc_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk      (det_clk),
    .rst      (det_rst),
    .data_in  (clear_request),
    .data_out (request_seen)
  );

  ldpc_sync #(.WIDTH(1)) u_det_reset_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .data_in  (~det_rst),
    .data_out (det_running)
  );

  // The acknowledge is the detector half's own copy of the request. The pointers clear one det_clk edge after
  // it rises, and the core half samples them no sooner than three core_clk edges after it.
  ldpc_sync #(.WIDTH(1)) u_clear_done_sync (
    .clk      (core_clk),
    .rst      (1'b0),
    .data_in  (request_seen),
    .data_out (done_seen)
  );

  // Core half: clear request
  // A request is raised only while the acknowledge is low, so the detector half always sees the request of the
  // previous reset fall first. A reset that comes before that waits as pending, in reset. Neither register is
  // forced by the core reset, which would break that rule. In reset they follow it, and they are known once the
  // acknowledge is, because the detector reset holds it low.
  wire read_stop = core_rst | ~det_running;
  reg  request_pending;
  wire request_next = ((read_stop | request_pending) & ~done_seen) | (clear_request & (read_stop | ~done_seen));

  always @(posedge core_clk) begin
    clear_request <= request_next;
    request_pending <= (read_stop | request_pending) & ~request_next;
  end

  wire read_rst = read_stop | clear_request | request_pending;

  // A short core reset that comes while the last acknowledge is still high leaves a clear pending after the
  // reset has ended. The detector half must stay closed until that clear is done, or the clear would drop beats
  // it took, so it also follows the read half's reset through this register.
  always @(posedge core_clk) begin
    core_open <= ~read_rst;
  end

  // Detector half: clear
  // The pointers are cleared only while the core half requests it, because the core half is then in reset.
  // After a detector reset the half stays closed until it has seen such a request.
  reg  write_waiting;
  reg  reopen_waiting;
  wire write_clear = request_seen;
  wire write_open = ~det_rst & core_running & core_open_seen & ~reopen_waiting & ~write_clear & ~write_waiting;

  // The bare core reset closes the half within three det_clk edges, even with core_clk stopped. Once that
  // reset has been seen, the half waits to see the core half's open state low before it opens again, since the
  // two synchronizers may resolve a cycle apart and a late high copy would open it under a pending clear.
  always @(posedge det_clk) begin
    if (!core_running) begin
      reopen_waiting <= 1'b1;
    end else if (!core_open_seen) begin
      reopen_waiting <= 1'b0;
    end
  end

  always @(posedge det_clk) begin
    if (det_rst) begin
      write_waiting <= 1'b1;
    end else if (request_seen) begin
      write_waiting <= 1'b0;
    end
  end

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
    .rst      (write_clear),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign s_axis_tready = write_open & (dropping | ~full);

  wire       accept = s_axis_tvalid & s_axis_tready;
  wire       push = accept & ~dropping;
  wire [3:0] write_binary_next = write_binary + {3'd0, push};
  wire [3:0] write_gray_next = write_binary_next ^ {1'b0, write_binary_next[3:1]};
  wire [3:0] full_pattern = {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always @(posedge det_clk) begin
    if (write_clear) begin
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
  // A core reset pauses the side before the clear arrives, so a packet open at the clear was open when the
  // side stopped.
  always @(posedge det_clk) begin
    if (det_rst) begin
      packet_open <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (accept) begin
        packet_open <= ~s_axis_tlast;
      end
      if (write_clear && packet_open) begin
        dropping <= 1'b1;
      end else if (accept && s_axis_tlast) begin
        dropping <= 1'b0;
      end
    end
  end

  // Storage, one gated clock per entry
  // The entries have no reset, and the gates leave the detector reset out of their enables: the core half
  // still reads the entries for up to three cycles after a detector reset, until it sees the reset.
  wire [128:0] entry [0:DEPTH-1];

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      reg  [128:0] stored;
      wire         entry_clk;
      wire         entry_write = push & (write_binary[2:0] == index);

      ldpc_clock_gate u_entry_clock_gate (
        .clk         (det_clk),
        .enable      (entry_write),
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
    if (write_open) begin
      assert (!(push && full));
    end
  end

  always @(posedge core_clk) begin
    if (!read_rst) begin
      assert (!(read_pop && !read_valid));
    end
  end

endmodule
