`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 32;          // cycles of alternating shift in the activity file
  localparam real PERIOD = 5.0;
  localparam real DRIVE = 0.1;         // scan_in changes this long after the edge of group 0
  localparam real SAMPLE = 4.9;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [23:0] scan_in = '0;
  wire  [23:0] scan_out;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire  [7:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire  [3:0]  m_axis_tuser;
  wire         m_axis_tvalid;

  txsec dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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
    .m_axis_tready (1'b0)
  );

  // CHAIN DESCRIPTION
  int    length [CHAINS];
  int    inversions [CHAINS];
  string description;
  string vcd;

  task automatic read_description();
    int    file;
    int    found;
    int    index;
    int    group;
    int    chain_length;
    int    chain_inversions;
    string line;
    string scan_in_name;
    string scan_out_name;
    found = 0;
    file = $fopen(description, "r");
    if (file == 0) begin
      $display("scan_sim: FAIL cannot open the chain description %s", description);
      $fatal(1);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.substr(0, 5) == "chain ") begin
        if ($sscanf(line, "chain %d %s %s group %d length %d inversions %d", index, scan_in_name, scan_out_name,
                    group, chain_length, chain_inversions) == 6 && index >= 0 && index < CHAINS) begin
          length[index] = chain_length;
          inversions[index] = chain_inversions;
          found++;
        end
      end
    end
    $fclose(file);
    if (found != CHAINS) begin
      $display("scan_sim: FAIL %0d of %0d chains found in %s", found, CHAINS, description);
      $fatal(1);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("scan_sim: FAIL chain %0d has length %0d in %s", c, length[c], description);
        $fatal(1);
      end
    end
  endtask

  // SHIFT CLOCK
  // Rising edges at whole periods from the first one on, so scan_clk is low
  // and the lockup latches are open before the first edge
  initial begin
    #(PERIOD);
    forever begin
      scan_clk = 1'b1;
      #(PERIOD / 2);
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // STREAMS
  // Each chain gets an alternating run long enough to fill every chain and
  // then shift WINDOW more cycles with every flop toggling, a random run of
  // the longest chain's length, and zeros that flush the random run out
  bit stream [CHAINS][4 * MAX_LENGTH];
  int longest;
  int alternating;
  int random_end;
  int cycles;
  int checked;
  int errors;
  int unknown;

  initial begin
    int seed;
    if (!$value$plusargs("chains=%s", description)) begin
      $display("scan_sim: FAIL no +chains=<description>");
      $fatal(1);
    end
    if (!$value$plusargs("vcd=%s", vcd)) begin
      $display("scan_sim: FAIL no +vcd=<activity file>");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_description();
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      longest = (length[c] > longest) ? length[c] : longest;
    end
    alternating = longest + WINDOW;
    random_end = alternating + longest;
    cycles = random_end + longest;
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < cycles; t++) begin
        if (t < alternating) begin
          stream[c][t] = t[0];
        end else if (t < random_end) begin
          stream[c][t] = $urandom_range(1, 0);
        end else begin
          stream[c][t] = 1'b0;
        end
      end
    end

    // ACTIVITY
    // Only the window in which every chain is full of the alternating run is
    // written, with the nets of the flat netlist
    $dumpfile(vcd);
    $dumpvars(1, dut);
    $dumpoff;

    // SHIFT AND COMPARE
    checked = 0;
    errors = 0;
    unknown = 0;
    for (int t = 0; t < cycles; t++) begin
      #(DRIVE);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
      end
      if (t == longest) begin
        $dumpon;
      end
      if (t == longest + WINDOW) begin
        $dumpoff;
      end
      #(SAMPLE - DRIVE);
      for (int c = 0; c < CHAINS; c++) begin
        if (t >= length[c]) begin
          logic expected;
          expected = stream[c][t - length[c]] ^ inversions[c][0];
          checked++;
          if (scan_out[c] !== expected) begin
            if (scan_out[c] === 1'bx || scan_out[c] === 1'bz) begin
              unknown++;
            end
            if (errors < 20) begin
              $display("scan_sim: chain %0d bit %0d (%s) out %b, expected %b", c, t - length[c],
                       (t - length[c] < alternating) ? "alternating" : "random", scan_out[c], expected);
            end
            errors++;
          end
        end
      end
      #(PERIOD - SAMPLE);
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("scan_sim: chain %2d length %4d inversions %4d, %0d bits out", c, length[c], inversions[c], cycles - length[c]);
    end
    if (errors > 0) begin
      $display("scan_sim: FAIL %0d of %0d bits wrong at scan_out, %0d of them unknown", errors, checked, unknown);
      $fatal(1);
    end
    $display("scan_sim: PASS %0d bits through %0d chains (alternating and random), activity in %s", checked, CHAINS, vcd);
    $finish;
  end

endmodule
