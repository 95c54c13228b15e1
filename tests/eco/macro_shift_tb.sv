`timescale 1ns/1ps

module macro_shift_tb;

  localparam int CHAINS = 24;
  localparam int MAX_LENGTH = 4096;
  localparam int PORTS = 18;
  localparam real PERIOD = 5.0;        // scan_clk
  localparam real DRIVE = 0.1;         // scan_in changes this long after the edge
  localparam real CLOCK_HIGH = 0.444;  // clk at 1.125 GHz, also the capture pulse
  localparam real CLOCK_LOW = 0.445;
  localparam real SETTLE = 5.0;        // both clocks stopped around each change of scan_mode and scan_en
  localparam int  CLEAR_EDGES = 2048;  // clk edges of the secure entry's clear
  localparam int  CLEAR_WAIT = 8;      // clk cycles after the clear before the first shift
  localparam int  RESET_CYCLES = 16;
  localparam int  RELEASE_CYCLES = 8;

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

  // MACRO PORTS
  // Each clock pin with the enable of its port and the input clock of its gate
  string port_name [PORTS] = '{
    "u_aes.u_bank0.u_ram clk", "u_aes.u_bank1.u_ram clk", "u_aes.u_bank2.u_ram clk", "u_aes.u_bank3.u_ram clk",
    "u_egress.g_bank[0].u_ram.u_rf wclk", "u_egress.g_bank[0].u_ram.u_rf rclk",
    "u_egress.g_bank[1].u_ram.u_rf wclk", "u_egress.g_bank[1].u_ram.u_rf rclk",
    "u_egress.g_bank[2].u_ram.u_rf wclk", "u_egress.g_bank[2].u_ram.u_rf rclk",
    "u_egress.g_bank[3].u_ram.u_rf wclk", "u_egress.g_bank[3].u_ram.u_rf rclk",
    "u_in_fifo.u_ram_even.u_rf wclk", "u_in_fifo.u_ram_even.u_rf rclk",
    "u_in_fifo.u_ram_odd.u_rf wclk", "u_in_fifo.u_ram_odd.u_rf rclk",
    "u_pn.u_store.u_rf wclk", "u_pn.u_store.u_rf rclk"
  };

  wire [PORTS-1:0] macro_clock;
  wire [PORTS-1:0] port_enable;
  wire [PORTS-1:0] gate_clock;

  assign macro_clock[0]  = dut.\u_aes.u_bank0.u_ram .clk;
  assign macro_clock[1]  = dut.\u_aes.u_bank1.u_ram .clk;
  assign macro_clock[2]  = dut.\u_aes.u_bank2.u_ram .clk;
  assign macro_clock[3]  = dut.\u_aes.u_bank3.u_ram .clk;
  assign macro_clock[4]  = dut.\u_egress.g_bank[0].u_ram.u_rf .wclk;
  assign macro_clock[5]  = dut.\u_egress.g_bank[0].u_ram.u_rf .rclk;
  assign macro_clock[6]  = dut.\u_egress.g_bank[1].u_ram.u_rf .wclk;
  assign macro_clock[7]  = dut.\u_egress.g_bank[1].u_ram.u_rf .rclk;
  assign macro_clock[8]  = dut.\u_egress.g_bank[2].u_ram.u_rf .wclk;
  assign macro_clock[9]  = dut.\u_egress.g_bank[2].u_ram.u_rf .rclk;
  assign macro_clock[10] = dut.\u_egress.g_bank[3].u_ram.u_rf .wclk;
  assign macro_clock[11] = dut.\u_egress.g_bank[3].u_ram.u_rf .rclk;
  assign macro_clock[12] = dut.\u_in_fifo.u_ram_even.u_rf .wclk;
  assign macro_clock[13] = dut.\u_in_fifo.u_ram_even.u_rf .rclk;
  assign macro_clock[14] = dut.\u_in_fifo.u_ram_odd.u_rf .wclk;
  assign macro_clock[15] = dut.\u_in_fifo.u_ram_odd.u_rf .rclk;
  assign macro_clock[16] = dut.\u_pn.u_store.u_rf .wclk;
  assign macro_clock[17] = dut.\u_pn.u_store.u_rf .rclk;

  assign port_enable[0]  = dut.\u_aes.u_bank0.u_ram .ce_in;
  assign port_enable[1]  = dut.\u_aes.u_bank1.u_ram .ce_in;
  assign port_enable[2]  = dut.\u_aes.u_bank2.u_ram .ce_in;
  assign port_enable[3]  = dut.\u_aes.u_bank3.u_ram .ce_in;
  assign port_enable[4]  = dut.\u_egress.g_bank[0].u_ram.u_rf .wen_in;
  assign port_enable[5]  = dut.\u_egress.g_bank[0].u_ram.u_rf .ren_in;
  assign port_enable[6]  = dut.\u_egress.g_bank[1].u_ram.u_rf .wen_in;
  assign port_enable[7]  = dut.\u_egress.g_bank[1].u_ram.u_rf .ren_in;
  assign port_enable[8]  = dut.\u_egress.g_bank[2].u_ram.u_rf .wen_in;
  assign port_enable[9]  = dut.\u_egress.g_bank[2].u_ram.u_rf .ren_in;
  assign port_enable[10] = dut.\u_egress.g_bank[3].u_ram.u_rf .wen_in;
  assign port_enable[11] = dut.\u_egress.g_bank[3].u_ram.u_rf .ren_in;
  assign port_enable[12] = dut.\u_in_fifo.u_ram_even.u_rf .wen_in;
  assign port_enable[13] = dut.\u_in_fifo.u_ram_even.u_rf .ren_in;
  assign port_enable[14] = dut.\u_in_fifo.u_ram_odd.u_rf .wen_in;
  assign port_enable[15] = dut.\u_in_fifo.u_ram_odd.u_rf .ren_in;
  assign port_enable[16] = dut.\u_pn.u_store.u_rf .wen_in;
  assign port_enable[17] = dut.\u_pn.u_store.u_rf .ren_in;

  assign gate_clock[0]  = dut.\u_aes.u_bank0.u_gate.u_icg .CLK;
  assign gate_clock[1]  = dut.\u_aes.u_bank1.u_gate.u_icg .CLK;
  assign gate_clock[2]  = dut.\u_aes.u_bank2.u_gate.u_icg .CLK;
  assign gate_clock[3]  = dut.\u_aes.u_bank3.u_gate.u_icg .CLK;
  assign gate_clock[4]  = dut.\u_egress.g_bank[0].u_ram.u_gate_write.u_icg .CLK;
  assign gate_clock[5]  = dut.\u_egress.g_bank[0].u_ram.u_gate_read.u_icg .CLK;
  assign gate_clock[6]  = dut.\u_egress.g_bank[1].u_ram.u_gate_write.u_icg .CLK;
  assign gate_clock[7]  = dut.\u_egress.g_bank[1].u_ram.u_gate_read.u_icg .CLK;
  assign gate_clock[8]  = dut.\u_egress.g_bank[2].u_ram.u_gate_write.u_icg .CLK;
  assign gate_clock[9]  = dut.\u_egress.g_bank[2].u_ram.u_gate_read.u_icg .CLK;
  assign gate_clock[10] = dut.\u_egress.g_bank[3].u_ram.u_gate_write.u_icg .CLK;
  assign gate_clock[11] = dut.\u_egress.g_bank[3].u_ram.u_gate_read.u_icg .CLK;
  assign gate_clock[12] = dut.\u_in_fifo.u_ram_even.u_gate_write.u_icg .CLK;
  assign gate_clock[13] = dut.\u_in_fifo.u_ram_even.u_gate_read.u_icg .CLK;
  assign gate_clock[14] = dut.\u_in_fifo.u_ram_odd.u_gate_write.u_icg .CLK;
  assign gate_clock[15] = dut.\u_in_fifo.u_ram_odd.u_gate_read.u_icg .CLK;
  assign gate_clock[16] = dut.\u_pn.u_store.u_gate_write.u_icg .CLK;
  assign gate_clock[17] = dut.\u_pn.u_store.u_gate_read.u_icg .CLK;

  // TEST MACROS
  // A round-key bank and an egress register file, picked by the plan
  wire [127:0] bank_read [4];
  wire [3:0]   bank_enable;
  wire [3:0]   bank_write;
  wire [7:0]   bank_address [4];
  wire [63:0]  egress_read [4];
  wire [3:0]   egress_write_clock;
  wire [3:0]   egress_read_clock;
  wire [3:0]   egress_write;
  wire [3:0]   egress_read_enable;
  wire [6:0]   egress_write_address [4];
  wire [6:0]   egress_read_address [4];

  assign bank_read[0] = dut.\u_aes.u_bank0.u_ram .rd_out;
  assign bank_read[1] = dut.\u_aes.u_bank1.u_ram .rd_out;
  assign bank_read[2] = dut.\u_aes.u_bank2.u_ram .rd_out;
  assign bank_read[3] = dut.\u_aes.u_bank3.u_ram .rd_out;
  assign bank_enable = port_enable[3:0];
  assign bank_write[0] = dut.\u_aes.u_bank0.u_ram .we_in;
  assign bank_write[1] = dut.\u_aes.u_bank1.u_ram .we_in;
  assign bank_write[2] = dut.\u_aes.u_bank2.u_ram .we_in;
  assign bank_write[3] = dut.\u_aes.u_bank3.u_ram .we_in;
  assign bank_address[0] = dut.\u_aes.u_bank0.u_ram .addr_in;
  assign bank_address[1] = dut.\u_aes.u_bank1.u_ram .addr_in;
  assign bank_address[2] = dut.\u_aes.u_bank2.u_ram .addr_in;
  assign bank_address[3] = dut.\u_aes.u_bank3.u_ram .addr_in;

  assign egress_read[0] = dut.\u_egress.g_bank[0].u_ram.u_rf .rdata_out;
  assign egress_read[1] = dut.\u_egress.g_bank[1].u_ram.u_rf .rdata_out;
  assign egress_read[2] = dut.\u_egress.g_bank[2].u_ram.u_rf .rdata_out;
  assign egress_read[3] = dut.\u_egress.g_bank[3].u_ram.u_rf .rdata_out;
  assign egress_write_clock = {macro_clock[10], macro_clock[8], macro_clock[6], macro_clock[4]};
  assign egress_read_clock = {macro_clock[11], macro_clock[9], macro_clock[7], macro_clock[5]};
  assign egress_write = {port_enable[10], port_enable[8], port_enable[6], port_enable[4]};
  assign egress_read_enable = {port_enable[11], port_enable[9], port_enable[7], port_enable[5]};
  assign egress_write_address[0] = dut.\u_egress.g_bank[0].u_ram.u_rf .waddr_in;
  assign egress_write_address[1] = dut.\u_egress.g_bank[1].u_ram.u_rf .waddr_in;
  assign egress_write_address[2] = dut.\u_egress.g_bank[2].u_ram.u_rf .waddr_in;
  assign egress_write_address[3] = dut.\u_egress.g_bank[3].u_ram.u_rf .waddr_in;
  assign egress_read_address[0] = dut.\u_egress.g_bank[0].u_ram.u_rf .raddr_in;
  assign egress_read_address[1] = dut.\u_egress.g_bank[1].u_ram.u_rf .raddr_in;
  assign egress_read_address[2] = dut.\u_egress.g_bank[2].u_ram.u_rf .raddr_in;
  assign egress_read_address[3] = dut.\u_egress.g_bank[3].u_ram.u_rf .raddr_in;

  function automatic logic [127:0] bank_word(input int bank, input int address);
    case (bank)
      0: return dut.\u_aes.u_bank0.u_ram .mem[address];
      1: return dut.\u_aes.u_bank1.u_ram .mem[address];
      2: return dut.\u_aes.u_bank2.u_ram .mem[address];
      default: return dut.\u_aes.u_bank3.u_ram .mem[address];
    endcase
  endfunction

  function automatic logic [63:0] egress_word(input int egress, input int address);
    case (egress)
      0: return dut.\u_egress.g_bank[0].u_ram.u_rf .mem[address];
      1: return dut.\u_egress.g_bank[1].u_ram.u_rf .mem[address];
      2: return dut.\u_egress.g_bank[2].u_ram.u_rf .mem[address];
      default: return dut.\u_egress.g_bank[3].u_ram.u_rf .mem[address];
    endcase
  endfunction

  // PLAN
  string          folder;
  int             cycles;
  int             bank;
  int             bank_at;
  logic [127:0]   bank_expected;
  int             egress;
  int             egress_at;
  logic [63:0]    egress_expected;
  int             planned [PORTS];
  logic [CHAINS-1:0] first_stream [MAX_LENGTH];
  logic [CHAINS-1:0] middle_stream [MAX_LENGTH];

  task automatic fail_setup(input string reason);
    $display("macro_shift: toggle FAIL %s", reason);
    $display("macro_shift: retention FAIL %s", reason);
    $fatal(1);
  endtask

  task automatic read_plan();
    int    file;
    int    count;
    int    found;
    string line;
    string macro;
    string clock;
    file = $fopen({folder, "/plan.txt"}, "r");
    if (file == 0) begin
      fail_setup({"cannot open ", folder, "/plan.txt"});
    end
    cycles = 0;
    bank = -1;
    egress = -1;
    for (int i = 0; i < PORTS; i++) begin
      planned[i] = -1;
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      found = 0;
      if (line.substr(0, 6) == "cycles ") begin
        found = ($sscanf(line, "cycles %d", cycles) == 1);
      end else if (line.substr(0, 4) == "bank ") begin
        found = ($sscanf(line, "bank %d %h %h", bank, bank_at, bank_expected) == 3);
      end else if (line.substr(0, 6) == "egress ") begin
        found = ($sscanf(line, "egress %d %h %h", egress, egress_at, egress_expected) == 3);
      end else if (line.substr(0, 6) == "enable " && $sscanf(line, "enable %s %s %d", macro, clock, count) == 3) begin
        for (int i = 0; i < PORTS; i++) begin
          if (port_name[i] == {macro, " ", clock}) begin
            planned[i] = count;
            found = 1;
          end
        end
      end else if (line == "") begin
        found = 1;
      end
      if (!found) begin
        fail_setup({"cannot read the plan line ", line});
      end
    end
    $fclose(file);
    if (cycles < 1 || cycles > MAX_LENGTH || bank < 0 || bank > 3 || egress < 0 || egress > 3) begin
      fail_setup({"no cycles, bank or egress line in ", folder, "/plan.txt"});
    end
    for (int i = 0; i < PORTS; i++) begin
      if (planned[i] < 0) begin
        fail_setup({"the plan does not name the clock gate of ", port_name[i]});
      end
    end
    for (int t = 0; t < cycles; t++) begin
      first_stream[t] = 'x;
      middle_stream[t] = 'x;
    end
    $readmemh({folder, "/first.hex"}, first_stream, 0, cycles - 1);
    $readmemh({folder, "/middle.hex"}, middle_stream, 0, cycles - 1);
    for (int t = 0; t < cycles; t++) begin
      if ($isunknown(first_stream[t]) || $isunknown(middle_stream[t])) begin
        fail_setup($sformatf("shift cycle %0d missing from the streams in %s", t, folder));
      end
    end
  endtask

  // MONITORS
  // Toggles are counted on every macro clock pin during each shift. A
  // port's enable is sampled at each edge of its gate's input clock in the
  // middle shift, and the test macros' writes at the test address are counted.
  logic shifting = 1'b0;
  logic middle = 1'b0;
  logic reading = 1'b0;
  int   toggles [PORTS];
  int   middle_toggles [PORTS];
  int   enabled [PORTS];
  int   bank_writes = 0;
  int   egress_writes = 0;
  int   bank_reads = 0;
  int   egress_reads = 0;

  for (genvar i = 0; i < PORTS; i++) begin : g_port
    initial begin
      toggles[i] = 0;
      middle_toggles[i] = 0;
      enabled[i] = 0;
    end
    always @(macro_clock[i]) begin
      if (shifting) begin
        toggles[i]++;
        middle_toggles[i] += middle;
      end
    end
    always @(posedge gate_clock[i]) begin
      if (middle && port_enable[i] === 1'b1) begin
        enabled[i]++;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_test
    always @(posedge macro_clock[b]) begin
      if (b == bank && bank_enable[b] === 1'b1 && bank_address[b] === bank_at[7:0]) begin
        bank_writes += (middle && bank_write[b] === 1'b1);
        bank_reads += (reading && bank_write[b] === 1'b0);
      end
    end
    always @(posedge egress_write_clock[b]) begin
      if (b == egress && middle && egress_write[b] === 1'b1 && egress_write_address[b] === egress_at[6:0]) begin
        egress_writes++;
      end
    end
    always @(posedge egress_read_clock[b]) begin
      if (b == egress && reading && egress_read_enable[b] === 1'b1 && egress_read_address[b] === egress_at[6:0]) begin
        egress_reads++;
      end
    end
  end

  // TEST ENTRY
  // The clear holds the macro ports until it ends, so it runs before the
  // first capture
  task automatic clock_cycles(input int count);
    repeat (count) begin
      clk = 1'b1;
      #(CLOCK_HIGH);
      clk = 1'b0;
      #(CLOCK_LOW);
    end
  endtask

  task automatic enter_test();
    #(SETTLE);
    clock_cycles(RESET_CYCLES);
    #(SETTLE);
    rst_n = 1'b1;
    #(SETTLE);
    clock_cycles(RELEASE_CYCLES);
    #(SETTLE);
    scan_mode = 1'b1;
    #(SETTLE);
    clock_cycles(CLEAR_EDGES + CLEAR_WAIT);
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);
  endtask

  // SHIFT AND CAPTURE
  // scan_in[0] is set while scan_clk is low, so the lockup latches pass it
  // before the first edge
  task automatic shift(input logic is_middle);
    shifting = 1'b1;
    middle = is_middle;
    scan_in = is_middle ? middle_stream[0] : first_stream[0];
    #(PERIOD / 2);
    for (int t = 0; t < cycles; t++) begin
      scan_clk = 1'b1;
      #(DRIVE);
      if (t + 1 < cycles) begin
        scan_in = is_middle ? middle_stream[t + 1] : first_stream[t + 1];
      end
      #(PERIOD / 2 - DRIVE);
      scan_clk = 1'b0;
      #(PERIOD / 2);
    end
    #(SETTLE);
    shifting = 1'b0;
    middle = 1'b0;
  endtask

  task automatic capture();
    scan_en = 1'b0;
    #(SETTLE);
    clk = 1'b1;
    #(CLOCK_HIGH);
    clk = 1'b0;
    #(SETTLE);
    scan_en = 1'b1;
    #(SETTLE);
  endtask

  // TEST
  logic [127:0] bank_written;
  logic [127:0] bank_held;
  logic [127:0] bank_got;
  logic [63:0]  egress_written;
  logic [63:0]  egress_held;
  logic [63:0]  egress_got;
  string        bank_name;
  string        egress_name;
  string        lost;

  initial begin
    int total;
    int toggled;
    int idle;
    int lowest;
    int highest;
    logic retained;
    if (!$value$plusargs("plan=%s", folder)) begin
      fail_setup("no +plan=<folder with plan.txt, first.hex and middle.hex>");
    end
    read_plan();
    enter_test();
    $display("macro_shift: after a clear of %0d clk edges u_aes.u_bank%0d.u_ram holds %h at %h, u_egress.g_bank[%0d].u_ram.u_rf %h at %h",
             CLEAR_EDGES, bank, bank_word(bank, bank_at), bank_at[7:0], egress, egress_word(egress, egress_at), egress_at[6:0]);

    shift(1'b0);
    capture();
    bank_written = bank_word(bank, bank_at);
    egress_written = egress_word(egress, egress_at);
    shift(1'b1);
    bank_held = bank_word(bank, bank_at);
    egress_held = egress_word(egress, egress_at);
    reading = 1'b1;
    capture();
    reading = 1'b0;
    bank_got = bank_read[bank];
    egress_got = egress_read[egress];

    // TOGGLE PART
    total = 0;
    toggled = 0;
    idle = 0;
    lowest = cycles;
    highest = 0;
    for (int i = 0; i < PORTS; i++) begin
      $display("macro_shift: %s %0d toggles, %0d of them in the middle shift, enable high at %0d of its %0d edges (plan %0d)",
               port_name[i], toggles[i], middle_toggles[i], enabled[i], cycles, planned[i]);
      total += toggles[i];
      toggled += (toggles[i] > 0);
      idle += (enabled[i] == 0);
      lowest = (enabled[i] < lowest) ? enabled[i] : lowest;
      highest = (enabled[i] > highest) ? enabled[i] : highest;
    end
    if (toggled > 0) begin
      $display("macro_shift: toggle FAIL %0d toggles on %0d of %0d macro clock pins in two shifts of %0d cycles",
               total, toggled, PORTS, cycles);
    end else if (idle > 0) begin
      $display("macro_shift: toggle FAIL the middle shift never raises %0d of the %0d port enables, so their gates go untested",
               idle, PORTS);
    end else begin
      $display("macro_shift: toggle PASS no macro clock pin toggles in two shifts of %0d cycles, each port enable high at %0d to %0d middle shift edges",
               cycles, lowest, highest);
    end

    // RETENTION PART
    bank_name = $sformatf("u_aes.u_bank%0d.u_ram", bank);
    egress_name = $sformatf("u_egress.g_bank[%0d].u_ram.u_rf", egress);
    $display("macro_shift: %s at %h: %h written in the first capture, %0d writes there in the middle shift, %h held after it, %h read",
             bank_name, bank_at[7:0], bank_written, bank_writes, bank_held, bank_got);
    $display("macro_shift: %s at %h: %h written in the first capture, %0d writes there in the middle shift, %h held after it, %h read",
             egress_name, egress_at[6:0], egress_written, egress_writes, egress_held, egress_got);
    lost = "";
    if (bank_got !== bank_expected) begin
      lost = $sformatf("%s reads %h, written %h", bank_name, bank_got, bank_expected);
    end
    if (egress_got !== egress_expected) begin
      lost = {lost, (lost == "") ? "" : "; ", $sformatf("%s reads %h, written %h", egress_name, egress_got, egress_expected)};
    end
    retained = 1'b0;
    if (bank_written !== bank_expected || egress_written !== egress_expected) begin
      $display("macro_shift: retention FAIL the first capture did not write %h and %h", bank_expected, egress_expected);
    end else if (bank_reads != 1 || egress_reads != 1) begin
      $display("macro_shift: retention FAIL the second capture read the bank %0d times and the register file %0d times at the test address",
               bank_reads, egress_reads);
    end else if (lost != "") begin
      $display("macro_shift: retention FAIL after the middle shift %s", lost);
    end else begin
      $display("macro_shift: retention PASS %s and %s read back their words across a shift of %0d cycles",
               bank_name, egress_name, cycles);
      retained = 1'b1;
    end
    if (toggled > 0 || idle > 0 || !retained) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
