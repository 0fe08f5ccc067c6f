// Loader claim for the proof of mutant 109: decode_start rises only with the tables valid.
`ifndef LOADER
`define LOADER ldpc_loader
`endif

module m109_start (
  input  wire         rst,
  input  wire         scan_en,
  input  wire         fifo_valid,
  input  wire [116:0] fifo_data,
  input  wire         fifo_last,
  input  wire         fifo_flush,
  input  wire         decode_busy,
  input  wire         decode_done,
  input  wire         decode_converged,
  input  wire [5:0]   decode_iterations,
  input  wire [19:0]  decode_cycles,
  input  wire         decode_repeated_column,
  input  wire         readout_busy,
  input  wire [6:0]   readout_progress
);

  wire clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // functional mode
  always @* begin
    assume (!scan_en);
  end

  // loader as the top level connects it, with the sequencer and the read-out free
  wire         loader_clk;
  wire         loader_enable;
  wire         fifo_pop;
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
  wire         readout_start;
  wire         readout_converged;
  wire [5:0]   readout_iterations;
  wire [3:0]   readout_error;
  wire [19:0]  readout_cycles;
  wire         readout_blank;

  ldpc_clock_gate u_loader_clock_gate (
    .clk         (clk),
    .enable      (loader_enable | rst),
    .test_enable (scan_en),
    .gated_clk   (loader_clk)
  );

  `LOADER u_loader (
    .clk                    (clk),
    .datapath_clk           (loader_clk),
    .rst                    (rst),
    .datapath_enable        (loader_enable),
    .fifo_valid             (fifo_valid),
    .fifo_data              (fifo_data),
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

  always @* begin
    if (decode_start) begin
      assert (tables_valid);
    end
  end

endmodule
