// Corsica-LDPC layered min-sum decoder, top level.
// The in-flight table holds the 18 words that back-to-back rows of 64 ones keep in flight. The loader still
// refuses a row of more than 16 map words (error 9), so the longest row accepted leaves two words free.
module corsica_ldpc #(
  parameter IN_FLIGHT_WORDS = 18,
  parameter ROW_WORDS_LIMIT = 16
) (
  input  wire         det_clk,
  input  wire         det_rst_n,
  input  wire [127:0] s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,

  input  wire         core_clk,
  input  wire         core_rst_n,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,

  output wire         status_valid,
  output wire         status_converged,
  output wire [5:0]   status_iterations,
  output wire [3:0]   status_error,
  output wire [19:0]  status_cycles,

  input  wire         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [11:0]  scan_out
);

  // The layout flow stitches the scan chains between these ports.
  assign scan_out = 12'd0;

  // Domain resets
  wire core_rst;
  wire det_rst;

  ldpc_reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  ldpc_reset_sync u_det_reset (
    .clk     (det_clk),
    .reset_n (det_rst_n),
    .rst     (det_rst)
  );

  // Input FIFO
  wire         fifo_valid;
  // Every packet field lies below bit 117, so the loader takes only those bits of the beat.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [127:0] fifo_data;
  /* verilator lint_on UNUSEDSIGNAL */
  wire         fifo_last;
  wire         fifo_pop;
  wire         fifo_flush;

  ldpc_in_fifo u_in_fifo (
    .det_clk       (det_clk),
    .det_rst       (det_rst),
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .read_valid    (fifo_valid),
    .read_data     (fifo_data),
    .read_last     (fifo_last),
    .read_pop      (fifo_pop),
    .read_flush    (fifo_flush)
  );

  // Loader and its clock gate
  wire         loader_clk;
  wire         loader_enable;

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
  wire         readout_busy;
  wire [6:0]   readout_progress;

  wire         readout_read_enable;
  wire [5:0]   readout_read_address;
  wire [63:0]  readout_read_bits;

  ldpc_clock_gate u_loader_clock_gate (
    .clk         (core_clk),
    .enable      (loader_enable | core_rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  ldpc_loader #(
    .ROW_WORDS_LIMIT (ROW_WORDS_LIMIT)
  ) u_loader (
    .clk                    (core_clk),
    .datapath_clk           (loader_clk),
    .rst                    (core_rst),
    .datapath_enable        (loader_enable),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data[116:0]),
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

  // Row loop
  ldpc_core #(
    .IN_FLIGHT_WORDS (IN_FLIGHT_WORDS)
  ) u_core (
    .clk                    (core_clk),
    .rst                    (core_rst),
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

  // Read-out and its clock gate
  wire out_clk;

  ldpc_clock_gate u_out_clock_gate (
    .clk         (core_clk),
    .enable      (readout_start | readout_busy | core_rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  ldpc_out u_out (
    .clk                  (out_clk),
    .rst                  (core_rst),
    .readout_start        (readout_start),
    .readout_converged    (readout_converged),
    .readout_iterations   (readout_iterations),
    .readout_error        (readout_error),
    .readout_cycles       (readout_cycles),
    .readout_blank        (readout_blank),
    .code_columns         (code_columns),
    .readout_busy         (readout_busy),
    .readout_progress     (readout_progress),
    .readout_read_enable  (readout_read_enable),
    .readout_read_address (readout_read_address),
    .readout_read_bits    (readout_read_bits),
    .m_axis_tdata         (m_axis_tdata),
    .m_axis_tvalid        (m_axis_tvalid),
    .m_axis_tlast         (m_axis_tlast),
    .m_axis_tready        (m_axis_tready),
    .status_valid         (status_valid),
    .status_converged     (status_converged),
    .status_iterations    (status_iterations),
    .status_error         (status_error),
    .status_cycles        (status_cycles)
  );

endmodule
