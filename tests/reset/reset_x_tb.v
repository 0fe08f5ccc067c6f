// Control outputs known after reset, in four states, with no codeword
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real DET_PERIOD = 1.6;
  localparam SETTLE_EDGES = 2;
  localparam RESET_CYCLES = 20;
  localparam RUN_CYCLES = 400;

  reg core_clk = 1'b0;
  reg det_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg det_rst_n = 1'b1;

  wire         s_axis_tready;
  wire [63:0]  m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire         status_valid;
  wire         status_converged;
  wire [5:0]   status_iterations;
  wire [3:0]   status_error;
  wire [19:0]  status_cycles;
  wire [11:0]  scan_out;

  corsica_ldpc dut (
    .det_clk           (det_clk),
    .det_rst_n         (det_rst_n),
    .s_axis_tdata      (128'd0),
    .s_axis_tvalid     (1'b0),
    .s_axis_tlast      (1'b0),
    .s_axis_tready     (s_axis_tready),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tready     (1'b1),
    .status_valid      (status_valid),
    .status_converged  (status_converged),
    .status_iterations (status_iterations),
    .status_error      (status_error),
    .status_cycles     (status_cycles),
    .scan_en           (1'b0),
    .scan_in           (12'd0),
    .scan_out          (scan_out)
  );

  // Functional clocks, det_clk 0.3 ns behind so the two drift through every phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(DET_PERIOD / 2.0) det_clk = ~det_clk;
  end

  // Checks from SETTLE_EDGES edges of each clock after the first assertion to
  // the end, sampled at falling edges
  reg     core_checking = 1'b0;
  reg     det_checking = 1'b0;
  integer core_checks = 0;
  integer det_checks = 0;
  integer failures = 0;
  reg [8 * 24 - 1:0] phase = "in both resets";

  task check(input [8 * 20 - 1:0] name, input integer width, input [19:0] value);
    integer bit_index;
    begin
      if (^value === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20) begin
          $write("unknown: %0s = ", name);
          for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            $write("%b", value[bit_index]);
          end
          $display(" at %0.3f ns, %0s", $realtime, phase);
        end
      end
    end
  endtask

  initial begin
    @(negedge core_rst_n);
    repeat (SETTLE_EDGES) @(posedge core_clk);
    core_checking = 1'b1;
  end

  initial begin
    @(negedge det_rst_n);
    repeat (SETTLE_EDGES) @(posedge det_clk);
    det_checking = 1'b1;
  end

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks = core_checks + 1;
      check("m_axis_tvalid", 1, m_axis_tvalid);
      check("m_axis_tlast", 1, m_axis_tlast);
      check("status_valid", 1, status_valid);
      check("status_converged", 1, status_converged);
      check("status_iterations", 6, status_iterations);
      check("status_error", 4, status_error);
      check("status_cycles", 20, status_cycles);
    end
  end

  always @(negedge det_clk) begin
    if (det_checking) begin
      det_checks = det_checks + 1;
      check("s_axis_tready", 1, s_axis_tready);
    end
  end

  // Resets are asserted and released at odd times, away from both clocks' edges.
  initial begin
    #2.013;
    core_rst_n = 1'b0;
    det_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.377;
    core_rst_n = 1'b1;
    #0.911;
    det_rst_n = 1'b1;
    phase = "after both resets";
    repeat (RUN_CYCLES) @(posedge core_clk);

    #0.451;
    core_rst_n = 1'b0;
    phase = "in the core reset";
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.263;
    core_rst_n = 1'b1;
    phase = "after the core reset";
    repeat (RUN_CYCLES) @(posedge core_clk);

    #0.529;
    det_rst_n = 1'b0;
    phase = "in the detector reset";
    repeat (RESET_CYCLES) @(posedge det_clk);
    #0.617;
    det_rst_n = 1'b1;
    phase = "after the detector reset";
    repeat (RUN_CYCLES) @(posedge core_clk);

    if (failures) begin
      $error("RESET X FAIL: %0d unknown control outputs", failures);
    end else begin
      $display("RESET X PASS: control outputs known at %0d core_clk and %0d det_clk edges", core_checks,
               det_checks);
    end
    $finish;
  end

endmodule
