`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;
  localparam int WINDOW = 32;          // cycles of alternating shift in the activity file
  localparam int CLEAR_EDGES = 2048;   // clk edges that the secure entry counts before done
  localparam int CLEAR_WAIT = 8;       // clk cycles after the clear before the first shift
  localparam int RESET_CYCLES = 16;
  localparam int RELEASE_CYCLES = 8;
  localparam int LEAVE_CYCLES = 4;     // clk cycles with scan_mode low between two sessions
  localparam real PERIOD = 5.0;
  localparam real DRIVE = 0.1;         // scan_in changes this long after the edge of group 0
  localparam real SAMPLE = 4.9;
  localparam real CLOCK_HIGH = 0.444;  // clk at 1.125 GHz
  localparam real CLOCK_LOW = 0.445;
  localparam real OPEN_SAMPLE = 0.3;   // scan_out read this long after the clear's last edge
  localparam real SETTLE = 5.0;        // both clocks stopped around each change of scan_mode and scan_en

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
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
  string clear_vcd;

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

  // CLOCKS
  task automatic clock_cycles(input int count);
    repeat (count) begin
      clk = 1'b1;
      #(CLOCK_HIGH);
      clk = 1'b0;
      #(CLOCK_LOW);
    end
  endtask

  // One scan_clk period
  task automatic shift_cycle(input logic [23:0] value);
    scan_clk = 1'b1;
    #(DRIVE);
    scan_in = value;
    #(PERIOD / 2 - DRIVE);
    scan_clk = 1'b0;
    #(PERIOD / 2);
  endtask

  // Reset in functional mode
  task automatic power_up();
    rst_n = 1'b0;
    #(SETTLE);
    clock_cycles(RESET_CYCLES);
    #(SETTLE);
    rst_n = 1'b1;
    #(SETTLE);
    clock_cycles(RELEASE_CYCLES);
  endtask

  // SCAN_OUT DURING THE CLEAR
  // Every port must hold 0 from scan_mode's rise up to the clear's last edge
  int          clears = 0;
  int          clear_failures = 0;
  int          edges = 0;
  logic        guarding = 1'b0;
  logic [23:0] leaked = '0;
  int          leak_edge [CHAINS];
  logic        leak_value [CHAINS];

  always @(scan_out or guarding) begin
    if (guarding) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== 1'b0 && !leaked[c]) begin
          leaked[c] = 1'b1;
          leak_edge[c] = edges;
          leak_value[c] = scan_out[c];
        end
      end
    end
  end

  // CLEAR
  // Without an alternating run, scan_in holds the value that each tail shows
  // as 1, so a port that bypasses its gate shows up. With one, the run goes on
  // from value start and every flop toggles at every edge. Right after the
  // last edge each port must show the bit driven before edge
  // CLEAR_EDGES + 1 - length, which proves that the clear shifted the chain.
  task automatic clear(input bit alternating, input int start, input string activity);
    logic [23:0] expected;
    logic [23:0] opened;
    int          first;
    int          leaks;
    int          wrong;
    int          tail;
    clears++;
    for (int c = 0; c < CHAINS; c++) begin
      tail = start + CLEAR_EDGES - length[c];
      scan_in[c] = alternating ? start[0] : !inversions[c][0];
      expected[c] = (alternating ? tail[0] : !inversions[c][0]) ^ inversions[c][0];
    end
    leaked = '0;
    edges = 0;
    guarding = 1'b1;
    scan_mode = 1'b1;
    #(SETTLE - DRIVE);
    if (activity != "") begin
      $dumpfile(activity);
      $dumpvars(1, dut);
    end
    #(DRIVE);
    for (int k = 1; k <= CLEAR_EDGES; k++) begin
      // done rises after the last edge, so the guard ends just ahead of it
      if (k == CLEAR_EDGES) begin
        guarding = 1'b0;
      end
      clk = 1'b1;
      edges = k;
      #(DRIVE);
      if (alternating) begin
        scan_in = {CHAINS{1'((start + k) % 2)}};
      end
      #(OPEN_SAMPLE - DRIVE);
      if (k == CLEAR_EDGES) begin
        opened = scan_out;
      end
      #(CLOCK_HIGH - OPEN_SAMPLE);
      clk = 1'b0;
      #(CLOCK_LOW - DRIVE);
      if (k == CLEAR_EDGES && activity != "") begin
        $dumpoff;
      end
      #(DRIVE);
    end

    leaks = 0;
    first = -1;
    for (int c = 0; c < CHAINS; c++) begin
      if (leaked[c]) begin
        leaks++;
        first = (first < 0 || leak_edge[c] < leak_edge[first]) ? c : first;
      end
    end
    if (leaks > 0) begin
      $display("scan_sim: FAIL scan_out not 0 in clear %0d: %0d of %0d ports, first scan_out[%0d] %b after clk edge %0d of %0d",
               clears, leaks, CHAINS, first, leak_value[first], leak_edge[first], CLEAR_EDGES);
      for (int c = 0; c < CHAINS; c++) begin
        if (leaked[c]) begin
          $display("scan_sim: clear %0d scan_out[%0d] %b after clk edge %0d", clears, c, leak_value[c], leak_edge[c]);
        end
      end
      clear_failures++;
    end
    wrong = 0;
    first = -1;
    for (int c = 0; c < CHAINS; c++) begin
      if (opened[c] !== expected[c]) begin
        wrong++;
        first = (first < 0) ? c : first;
      end
    end
    if (wrong > 0) begin
      $display("scan_sim: FAIL scan_out does not show the chains after clear %0d: %0d of %0d ports wrong, first scan_out[%0d] %b, expected %b",
               clears, wrong, CHAINS, first, opened[first], expected[first]);
      clear_failures++;
    end
    if (leaks == 0 && wrong == 0) begin
      $display("scan_sim: clear %0d: scan_out 0 at all %0d ports through %0d clk edges, then each shows its flushed chain",
               clears, CHAINS, CLEAR_EDGES);
    end
  endtask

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
    if (!$value$plusargs("clear_vcd=%s", clear_vcd) && !$value$plusargs("vcd=%s", vcd)) begin
      $display("scan_sim: FAIL no +vcd=<activity file> or +clear_vcd=<activity file>");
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

    // TEST ENTRY
    power_up();
    #(SETTLE);
    clear(1'b0, 0, "");
    clock_cycles(CLEAR_WAIT);
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);

    // CLEAR WORKLOAD
    // Alternating load, a short functional gap, then the written clear
    if (clear_vcd != "") begin
      scan_in = '0;
      #(PERIOD / 2);
      for (int t = 1; t <= longest; t++) begin
        shift_cycle({CHAINS{1'(t % 2)}});
      end
      #(SETTLE);
      scan_en = 1'b0;
      #(SETTLE);
      scan_mode = 1'b0;
      #(SETTLE);
      clock_cycles(LEAVE_CYCLES);
      #(SETTLE);
      clear(1'b1, longest, clear_vcd);
      clock_cycles(CLEAR_WAIT);
      if (clear_failures > 0) begin
        $fatal(1);
      end
      $display("scan_sim: clear activity of %0d clk edges after a shift of the alternating run, in %s", CLEAR_EDGES, clear_vcd);
      $finish;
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

    // SHIFT AND COMPARE
    // Only the window in which every chain is full of the alternating run is
    // written to the activity file, with the nets of the flat netlist
    checked = 0;
    errors = 0;
    unknown = 0;
    for (int t = 0; t < cycles; t++) begin
      if (t > 0) begin
        scan_clk = 1'b1;
      end
      #(DRIVE);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][t];
      end
      if (t == longest) begin
        $dumpfile(vcd);
        $dumpvars(1, dut);
      end
      if (t == longest + WINDOW) begin
        $dumpoff;
      end
      #(PERIOD / 2 - DRIVE);
      scan_clk = 1'b0;
      #(SAMPLE - PERIOD / 2);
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
    end
    if (errors > 0 || clear_failures > 0) begin
      $fatal(1);
    end
    $display("scan_sim: PASS %0d bits through %0d chains (alternating and random), activity in %s", checked, CHAINS, vcd);
    $finish;
  end

endmodule
