// Shift through every scan chain of the placed netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam CHAINS = 12;
  localparam FILL = 32;
  localparam GAP = 16;
  localparam RANDOM_BITS = 256;
  localparam PATTERN = FILL + 1 + GAP + RANDOM_BITS;

  reg         core_clk = 1'b0;
  reg         det_clk = 1'b0;
  reg  [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;

  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         status_valid;
  wire         status_converged;
  wire [5:0]   status_iterations;
  wire [3:0]   status_error;
  wire [19:0]  status_cycles;

  corsica_ldpc dut (
    .det_clk           (det_clk),
    .det_rst_n         (1'b1),
    .s_axis_tdata      (128'd0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .core_clk          (core_clk),
    .core_rst_n        (1'b1),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (1'b1),
    .status_valid      (status_valid),
    .status_converged  (status_converged),
    .status_iterations (status_iterations),
    .status_error      (status_error),
    .status_cycles     (status_cycles),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Shift mode, both clocks at 10 ns and in phase
  always #5 core_clk = ~core_clk;
  always #5 det_clk = ~det_clk;

  // Length and polarity of each chain
  reg [31:0] expected [0:2 * CHAINS - 1];
  reg [1023:0] expected_file;

  // Each chain gets zeros, a single one, zeros again and then its own random
  // bits, so a chain that is too short or too long, or that joins another
  // chain, shows a wrong bit.
  reg [PATTERN - 1:0] pattern [0:CHAINS - 1];

  function stimulus(input integer chain, input integer step);
    stimulus = (step >= 0 && step < PATTERN) ? pattern[chain][step] : 1'b0;
  endfunction

  integer chain;
  integer step;
  integer steps;
  integer seed;
  integer length;
  reg     inversion;
  reg     want;
  integer wrong [0:CHAINS - 1];
  integer first_wrong [0:CHAINS - 1];
  integer arrival [0:CHAINS - 1];
  reg     last_out [0:CHAINS - 1];
  integer broken;
  reg [8 * 64 - 1:0] broken_list;

  initial begin
    if (!$value$plusargs("chains=%s", expected_file)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains= file with the chain lengths");
    end
    for (chain = 0; chain < 2 * CHAINS; chain = chain + 1) begin
      expected[chain] = 32'bx;
    end
    $readmemh(expected_file, expected);

    steps = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (^expected[2 * chain] === 1'bx || expected[2 * chain] == 0) begin
        $fatal(1, "SCAN SHIFT FAIL: no length for chain %0d in %0s", chain, expected_file);
      end
      if (expected[2 * chain] + PATTERN > steps) begin
        steps = expected[2 * chain] + PATTERN;
      end
      seed = 1000 + chain;
      for (step = 0; step < PATTERN; step = step + 1) begin
        if (step < FILL) begin
          pattern[chain][step] = 1'b0;
        end else if (step == FILL) begin
          pattern[chain][step] = 1'b1;
        end else if (step <= FILL + GAP) begin
          pattern[chain][step] = 1'b0;
        end else begin
          pattern[chain][step] = $random(seed);
        end
      end
      wrong[chain] = 0;
      first_wrong[chain] = -1;
      arrival[chain] = -1;
      last_out[chain] = 1'bx;
    end

    // Step k drives bit k at a falling edge, and a chain of length L shows it
    // at the falling edge L steps later. The single one shows as the first
    // change of a chain's output once the fill has made it known.
    for (step = 0; step < steps; step = step + 1) begin
      @(negedge core_clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = expected[2 * chain];
        inversion = expected[2 * chain + 1][0];
        if (arrival[chain] < 0 && ^last_out[chain] !== 1'bx && ^scan_out[chain] !== 1'bx
            && scan_out[chain] !== last_out[chain]) begin
          arrival[chain] = step - FILL;
        end
        last_out[chain] = scan_out[chain];
        if (step >= length) begin
          want = stimulus(chain, step - length) ^ inversion;
          if (scan_out[chain] !== want) begin
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = step;
            end
            wrong[chain] = wrong[chain] + 1;
          end
        end
        scan_in[chain] = stimulus(chain, step);
      end
    end

    // Report
    broken = 0;
    broken_list = "";
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = expected[2 * chain];
      if (wrong[chain] == 0) begin
        $display("chain %2d  length %4d  inverted %0d  single one after %4d shifts  ok", chain, length,
                 expected[2 * chain + 1][0], arrival[chain]);
      end else begin
        $display("chain %2d  length %4d  inverted %0d  single one after %4d shifts  %0d of %0d bits wrong, first at shift %0d",
                 chain, length, expected[2 * chain + 1][0], arrival[chain], wrong[chain], steps - length,
                 first_wrong[chain]);
        broken = broken + 1;
        if (broken == 1) begin
          $sformat(broken_list, "%0d", chain);
        end else begin
          $sformat(broken_list, "%0s %0d", broken_list, chain);
        end
      end
    end
    if (broken) begin
      $error("SCAN SHIFT FAIL: chains %0s", broken_list);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shifts", CHAINS, steps);
    end
    $finish;
  end

endmodule
