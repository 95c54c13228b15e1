`timescale 1ns/1ps

module reset_tb;

  localparam int RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 256;   // cycles after release in which the outputs are checked

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0]  m_axis_tkeep;
  wire        m_axis_tlast;
  wire [3:0]  m_axis_tuser;
  wire        m_axis_tvalid;
  wire [23:0] scan_out;

  // Functional inputs idle and the framer ready, test inputs in functional mode
  txsec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tkeep  (8'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1)
  );

  always #0.4445 clk = ~clk;

  // Every bit that must be known once the block leaves reset
  wire [14:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep};

  int unknown;

  initial begin
    // The registers start unknown, so the outputs must be unknown before the first edge
    #0.1;
    if (!$isunknown(control)) begin
      $display("reset_check: FAIL control outputs known before the first clock edge, so the run does not start from an unknown state");
      $fatal(1);
    end
    unknown = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2 rst_n = 1'b1;
    for (int cycle = 0; cycle < WATCH_CYCLES; cycle++) begin
      @(posedge clk);
      #0.3;
      if ($isunknown(control)) begin
        if (unknown < 10) begin
          $display("reset_check: cycle %0d after release: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b m_axis_tkeep %b",
                   cycle, s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep);
        end
        unknown++;
      end
    end
    if (unknown > 0) begin
      $display("reset_check: FAIL control outputs unknown in %0d of %0d cycles after %0d cycles of reset", unknown, WATCH_CYCLES, RESET_CYCLES);
      $fatal(1);
    end
    $display("reset_check: PASS control outputs known in all %0d cycles after %0d cycles of reset", WATCH_CYCLES, RESET_CYCLES);
    $finish;
  end

endmodule
