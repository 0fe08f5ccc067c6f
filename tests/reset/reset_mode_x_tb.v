// Control outputs known after reset, in four states, through the first decode of a small code
`timescale 1ns/1ps

module reset_mode_x_tb;

  localparam real CORE_PERIOD = 1.176;
  localparam real DET_PERIOD = 1.6;
  localparam SETTLE_EDGES = 2;
  localparam RESET_CYCLES = 20;
  localparam IDLE_CYCLES = 50;
  localparam DECODE_TIMEOUT = 2000;

  // One row over 17 columns, in three map words, with a limit of 10. The codeword has ones in columns 2, 7, 9
  // and 16, an even number, so the row's parity holds and decoding converges in the first iteration.
  localparam [12:0] COLUMNS = 13'd17;
  localparam [5:0]  ITERATION_LIMIT = 6'd10;
  localparam [16:0] CODEWORD = 17'h10284;
  localparam [5:0]  LLR_ONE = -6'sd20;
  localparam [5:0]  LLR_ZERO = 6'sd20;

  reg core_clk = 1'b0;
  reg det_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg det_rst_n = 1'b1;

  reg  [127:0] s_axis_tdata = 128'd0;
  reg          s_axis_tvalid = 1'b0;
  reg          s_axis_tlast = 1'b0;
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
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tlast      (s_axis_tlast),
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

  // The sequencer takes its stop decision in an if statement, which reads an unknown as false. An unknown
  // run-to-limit register would therefore show at the outputs only as a decode that runs to the limit, so the
  // decision net itself is checked while a codeword decodes. The net has the same name before and after the
  // run-to-limit change.
  wire sequencer_busy = dut.u_core.u_row_seq.decode_busy;
  wire decode_stop = dut.u_core.u_row_seq.decode_stop;

  // Functional clocks, det_clk 0.3 ns behind so the two drift through every phase
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(DET_PERIOD / 2.0) det_clk = ~det_clk;
  end

  // Packet beats
  function [127:0] code_header(input [12:0] columns, input [9:0] rows, input [12:0] words, input [5:0] limit);
    code_header = {58'd0, limit, 3'd0, words, 6'd0, rows, 3'd0, columns, 12'd0, 4'd1};
  endfunction

  // Lane k of a map word holds column first + k.
  function [127:0] map_word(input [11:0] first, input [7:0] lanes, input row_end, input [2:0] row_end_lane);
    integer lane;
    begin
      map_word = {11'd0, 9'd0, row_end_lane, row_end, lanes, 96'd0};
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (lanes[lane]) begin
          map_word[12 * lane +: 12] = first + lane;
        end
      end
    end
  endfunction

  function [127:0] llr_beat(input integer first);
    integer lane;
    begin
      llr_beat = 128'd0;
      for (lane = 0; lane < 16; lane = lane + 1) begin
        if (first + lane < COLUMNS) begin
          llr_beat[6 * lane +: 6] = CODEWORD[first + lane] ? LLR_ONE : LLR_ZERO;
        end
      end
    end
  endfunction

  // s_axis driver
  task send(input [127:0] data, input last);
    begin
      s_axis_tdata <= data;
      s_axis_tlast <= last;
      s_axis_tvalid <= 1'b1;
      @(posedge det_clk);
      while (s_axis_tready !== 1'b1) begin
        @(posedge det_clk);
      end
      s_axis_tdata <= 128'd0;
      s_axis_tlast <= 1'b0;
      s_axis_tvalid <= 1'b0;
    end
  endtask

  task send_codeword;
    begin
      send(code_header(COLUMNS, 10'd1, 13'd3, ITERATION_LIMIT), 1'b1);

      send(128'd2, 1'b0);
      send(map_word(12'd0, 8'hff, 1'b0, 3'd0), 1'b0);
      send(map_word(12'd8, 8'hff, 1'b0, 3'd0), 1'b0);
      send(map_word(12'd16, 8'h01, 1'b1, 3'd0), 1'b1);

      send(128'd3, 1'b0);
      send(llr_beat(0), 1'b0);
      send(llr_beat(16), 1'b1);
    end
  endtask

  // Checks from SETTLE_EDGES edges of each clock after the first assertion to
  // the end, sampled at falling edges
  reg     core_checking = 1'b0;
  reg     det_checking = 1'b0;
  integer core_checks = 0;
  integer det_checks = 0;
  integer unknowns = 0;
  integer wrong = 0;
  integer codewords = 0;
  integer beats = 0;
  reg [8 * 32 - 1:0] phase = "in both resets";

  task check(input [8 * 20 - 1:0] name, input integer width, input [63:0] value);
    integer bit_index;
    begin
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20) begin
          $write("unknown: %0s = ", name);
          for (bit_index = width - 1; bit_index >= 0; bit_index = bit_index - 1) begin
            $write("%b", value[bit_index]);
          end
          $display(" at %0.3f ns, %0s", $realtime, phase);
        end
      end
    end
  endtask

  task compare(input [8 * 20 - 1:0] name, input [63:0] value, input [63:0] expected);
    begin
      if (value !== expected) begin
        wrong = wrong + 1;
        $display("wrong result: codeword %0d: %0s %0d, expected %0d at %0.3f ns, %0s", codewords, name, value,
                 expected, $realtime, phase);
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
      if (m_axis_tvalid === 1'b1) begin
        check("m_axis_tdata", 64, m_axis_tdata);
      end
      if (sequencer_busy !== 1'b0) begin
        check("sequencer_busy", 1, sequencer_busy);
        check("decode_stop", 1, decode_stop);
      end
    end
  end

  always @(negedge det_clk) begin
    if (det_checking) begin
      det_checks = det_checks + 1;
      check("s_axis_tready", 1, s_axis_tready);
    end
  end

  // Results
  always @(negedge core_clk) begin
    if (status_valid === 1'b1) begin
      codewords = codewords + 1;
      compare("status_converged", status_converged, 1);
      compare("status_iterations", status_iterations, 1);
      compare("status_error", status_error, 0);
    end
    if (m_axis_tvalid === 1'b1) begin
      beats = beats + 1;
      compare("m_axis_tlast", m_axis_tlast, 1);
      if (m_axis_tdata !== CODEWORD) begin
        wrong = wrong + 1;
        $display("wrong result: codeword %0d: m_axis_tdata %h, expected %h at %0.3f ns, %0s", codewords,
                 m_axis_tdata, {47'd0, CODEWORD}, $realtime, phase);
      end
    end
  end

  task wait_for_codeword(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (codewords < count && cycles < DECODE_TIMEOUT) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (codewords < count) begin
        wrong = wrong + 1;
        $display("wrong result: no status within %0d core_clk cycles, %0s", DECODE_TIMEOUT, phase);
      end
      repeat (IDLE_CYCLES) @(posedge core_clk);
    end
  endtask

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
    phase = "decoding after both resets";
    send_codeword;
    wait_for_codeword(1);

    #0.451;
    core_rst_n = 1'b0;
    phase = "in the core reset";
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.263;
    core_rst_n = 1'b1;
    phase = "decoding after the core reset";
    send_codeword;
    wait_for_codeword(2);

    if (codewords != 2 || beats != 2) begin
      wrong = wrong + 1;
      $display("wrong result: %0d status words and %0d output beats, expected 2 of each", codewords, beats);
    end
    if (unknowns || wrong) begin
      $error("RESET MODE X FAIL: %0d unknown values, %0d wrong results", unknowns, wrong);
    end else begin
      $write("RESET MODE X PASS: %0d codewords decoded, ", codewords);
      $display("control outputs and the stop decision known at %0d core_clk and %0d det_clk edges",
               core_checks, det_checks);
    end
    $finish;
  end

endmodule
