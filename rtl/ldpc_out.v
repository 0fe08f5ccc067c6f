// Read-out of the hard decisions to m_axis, with the status sideband.
// On readout_start we read the sign bits of one 64-column group from all sixteen banks per cycle and queue
// them in front of m_axis. Reads are issued only while the queue, the words arriving and the read in flight
// fit its three entries, so m_axis back-pressure stops the reads without a combinational path to the banks.
// The status word is loaded with the first beat, and readout_progress tells the loader how far it may load.
// A blank read-out is one beat with every bit masked, as for a code of no columns.
module ldpc_out (
  input  wire        clk,
  input  wire        rst,

  input  wire        readout_start,
  input  wire        readout_converged,
  input  wire [5:0]  readout_iterations,
  input  wire [3:0]  readout_error,
  input  wire [19:0] readout_cycles,
  input  wire        readout_blank,
  input  wire [12:0] code_columns,
  output reg         readout_busy,
  output reg  [6:0]  readout_progress,

  output reg         readout_read_enable,
  output reg  [5:0]  readout_read_address,
  input  wire [63:0] readout_read_bits,

  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,

  output wire        status_valid,
  output wire        status_converged,
  output wire [5:0]  status_iterations,
  output wire [3:0]  status_error,
  output wire [19:0] status_cycles
);

  // Read-out length
  reg  [5:0]  last_address;
  reg  [6:0]  last_bits;
  wire [11:0] last_column = code_columns[11:0] - 12'd1;

  always @(posedge clk) begin
    if (readout_start) begin
      if ((code_columns == 13'd0) || readout_blank) begin
        last_address <= 6'd0;
        last_bits <= 7'd0;
      end else begin
        last_address <= last_column[11:6];
        last_bits <= {1'b0, last_column[5:0]} + 7'd1;
      end
    end
  end

  // Queue in front of m_axis, entry 0 drives the port
  reg  [63:0] queue_data [0:2];
  reg  [2:0]  queue_last;
  reg  [1:0]  queue_count;
  reg         out_valid;

  reg         arrival_valid;
  reg         arrival_last;
  reg         arrival_first;

  wire        consume = out_valid && m_axis_tready;

  // Columns at or beyond the code length read as 0.
  reg [63:0] arrival_mask;
  integer    bit_index;

  always @(*) begin
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      arrival_mask[bit_index] = !arrival_last || (bit_index < last_bits);
    end
  end

  wire [63:0] arrival_data = readout_read_bits & arrival_mask;

  // The next queue is formed from registers for both outcomes of the handshake, and m_axis_tready,
  // which comes late in the cycle, only chooses between them.
  wire [1:0] count_if_held = queue_count + {1'b0, arrival_valid};
  wire [1:0] count_if_taken = queue_count - 2'd1 + {1'b0, arrival_valid};

  reg [63:0] data_if_held [0:2];
  reg [63:0] data_if_taken [0:2];
  reg [2:0]  last_if_held;
  reg [2:0]  last_if_taken;
  integer    slot;

  always @(*) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
      if (arrival_valid && (queue_count == slot[1:0])) begin
        data_if_held[slot] = arrival_data;
        last_if_held[slot] = arrival_last;
      end else begin
        data_if_held[slot] = queue_data[slot];
        last_if_held[slot] = queue_last[slot];
      end
      if (arrival_valid && (queue_count == slot[1:0] + 2'd1)) begin
        data_if_taken[slot] = arrival_data;
        last_if_taken[slot] = arrival_last;
      end else if (slot < 2) begin
        data_if_taken[slot] = queue_data[slot + 1];
        last_if_taken[slot] = queue_last[slot + 1];
      end else begin
        data_if_taken[slot] = queue_data[slot];
        last_if_taken[slot] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (slot = 0; slot < 3; slot = slot + 1) begin
      queue_data[slot] <= consume ? data_if_taken[slot] : data_if_held[slot];
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      queue_last <= 3'd0;
      queue_count <= 2'd0;
      out_valid <= 1'b0;
    end else if (consume) begin
      queue_last <= last_if_taken;
      queue_count <= count_if_taken;
      out_valid <= count_if_taken != 2'd0;
    end else begin
      queue_last <= last_if_held;
      queue_count <= count_if_held;
      out_valid <= count_if_held != 2'd0;
    end
  end

  // Room for one more read, with the read in flight and the word arriving
  wire [2:0] outstanding = {1'b0, queue_count} + {2'd0, arrival_valid} + {2'd0, readout_read_enable};
  wire       room = consume ? (outstanding <= 3'd3) : (outstanding <= 3'd2);

  // Bank reads
  reg  [6:0] issued;
  reg        reads_done;
  reg        read_last;
  reg        read_first;
  wire       issue = readout_busy && !reads_done && room;
  wire       finish = consume && queue_last[0];

  always @(posedge clk) begin
    if (rst) begin
      readout_busy <= 1'b0;
      readout_progress <= 7'd64;
      readout_read_enable <= 1'b0;
      issued <= 7'd0;
      reads_done <= 1'b0;
      arrival_valid <= 1'b0;
    end else begin
      if (readout_start) begin
        readout_busy <= 1'b1;
        readout_progress <= 7'd0;
        issued <= 7'd0;
        reads_done <= 1'b0;
      end else if (finish) begin
        readout_busy <= 1'b0;
        readout_progress <= 7'd64;
      end else begin
        if (readout_read_enable) begin
          readout_progress <= readout_progress + 7'd1;
        end
        if (issue) begin
          issued <= issued + 7'd1;
          reads_done <= issued[5:0] == last_address;
        end
      end
      readout_read_enable <= issue;
      arrival_valid <= readout_read_enable;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      readout_read_address <= issued[5:0];
      read_last <= issued[5:0] == last_address;
      read_first <= issued == 7'd0;
    end
    if (readout_read_enable) begin
      arrival_last <= read_last;
      arrival_first <= read_first;
    end
  end

  // Status, loaded with the first beat
  reg        status_pulse;
  reg        status_converged_held;
  reg [5:0]  status_iterations_held;
  reg [3:0]  status_error_held;
  reg [19:0] status_cycles_held;
  wire       first_beat = arrival_valid && arrival_first;

  always @(posedge clk) begin
    if (rst) begin
      status_pulse <= 1'b0;
      status_converged_held <= 1'b0;
      status_iterations_held <= 6'd0;
      status_error_held <= 4'd0;
      status_cycles_held <= 20'd0;
    end else begin
      status_pulse <= first_beat;
      if (first_beat) begin
        status_converged_held <= readout_converged;
        status_iterations_held <= readout_iterations;
        status_error_held <= readout_error;
        status_cycles_held <= readout_cycles;
      end
    end
  end

  // Ports, forced low from the moment the core reset is asserted
  assign m_axis_tdata = queue_data[0];
  assign m_axis_tlast = queue_last[0];
  assign m_axis_tvalid = out_valid && !rst;
  assign status_valid = status_pulse && !rst;
  assign status_converged = status_converged_held && !rst;
  assign status_iterations = status_iterations_held & {6{!rst}};
  assign status_error = status_error_held & {4{!rst}};
  assign status_cycles = status_cycles_held & {20{!rst}};

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(readout_start && readout_busy));
      assert (!(readout_read_enable && !readout_busy));
      assert (!(arrival_valid && !consume && (queue_count == 2'd3)));
    end
  end

endmodule
