// Keystream buffer of eight blocks, written by index as blocks leave the ring and read in index order.
module txsec_ks_buffer #(
  parameter int WRITE_SIDE_BITS = 0,    // data flops on clk_w, spread over the entries
  parameter int READ_SIDE_BITS  = 0     // data flops on clk_r, spread over the entries
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clk_w,           // ring side
  input  logic         clk_r,           // merge side

  // blocks leaving the ring
  input  logic         write_valid,
  input  logic [2:0]   write_index,
  input  logic         write_first,
  input  logic [127:0] write_data,

  // merge side
  output logic         ks_valid,
  output logic [127:0] ks_data,
  output logic         ks_first,
  input  logic         ks_pop,

  // one pulse per freed entry, to the injector
  output logic         credit_return
);

  // POP
  // The pop comes from another shift group, so it lands in a flop before any logic.
  // That flop has no reset either. The merge's pop flop is reset, so this one is
  // clear from the second reset cycle on.
  logic       pop_sampled;
  logic [7:0] head;                     // one-hot
  logic [7:0] head_next;                // one-hot, head + 1

  always_ff @(posedge clk) pop_sampled <= ks_pop;

  // Both selects are kept as one-hot flops, so the read muxes start from flops and the pop
  // flop only picks between their outputs.
  always_ff @(posedge clk) begin
    if (rst) begin
      head      <= 8'b0000_0001;
      head_next <= 8'b0000_0010;
    end else if (pop_sampled) begin
      head      <= head_next;
      head_next <= {head_next[6:0], head_next[7]};
    end
  end

  // The outputs move to the next entry as soon as the pop is sampled.
  assign credit_return = pop_sampled;

  // ENTRIES
  logic [7:0]   entry_valid;
  logic [7:0]   entry_first;
  logic [127:0] entry_data [8];

  // Every entry keeps its low data bits on the ring side's clock and the next ones on the
  // merge side's clock, to balance the shift groups. Both parts are written from the ring
  // and read by the merge, so neither adds a backward path. Entry i takes the extra bit of
  // a count that is no multiple of eight when i is below the remainder.
  for (genvar i = 0; i < 8; i++) begin : g_entry
    localparam int WriteBits = (WRITE_SIDE_BITS + 7 - i) / 8;
    localparam int ReadBits  = (READ_SIDE_BITS + 7 - i) / 8;
    localparam int Low       = WriteBits + ReadBits;

    logic         write_here;
    logic         entry_gclk;
    logic         first_bit;
    wire  [127:0] data;

    assign write_here = write_valid & (write_index == i);

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (write_here) begin
        entry_valid[i] <= 1'b1;
      end else if (pop_sampled && head[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (write_here),
      .scan_en_i (scan_en),
      .gclk_o    (entry_gclk)
    );

    logic [127:Low] data_high;

    always_ff @(posedge entry_gclk) begin
      first_bit <= write_first;
      data_high <= write_data[127:Low];
    end

    assign data[127:Low] = data_high;

    if (WriteBits > 0) begin : g_write_side
      logic                 write_gclk;
      logic [WriteBits-1:0] data_write;

      txsec_clock_gate u_gate (
        .clk_i     (clk_w),
        .en_i      (write_here),
        .scan_en_i (scan_en),
        .gclk_o    (write_gclk)
      );

      always_ff @(posedge write_gclk) data_write <= write_data[WriteBits-1:0];

      assign data[WriteBits-1:0] = data_write;
    end

    if (ReadBits > 0) begin : g_read_side
      logic                read_gclk;
      logic [Low-1:WriteBits] data_read;

      txsec_clock_gate u_gate (
        .clk_i     (clk_r),
        .en_i      (write_here),
        .scan_en_i (scan_en),
        .gclk_o    (read_gclk)
      );

      always_ff @(posedge read_gclk) data_read <= write_data[Low-1:WriteBits];

      assign data[Low-1:WriteBits] = data_read;
    end

    assign entry_first[i] = first_bit;
    assign entry_data[i]  = data;
  end

  // HEAD OUTPUT
  logic [129:0] head_word;
  logic [129:0] next_word;

  always_comb begin
    head_word = '0;
    next_word = '0;
    for (int i = 0; i < 8; i++) begin
      head_word = head_word | ({130{head[i]}} & {entry_valid[i], entry_first[i], entry_data[i]});
      next_word = next_word | ({130{head_next[i]}} & {entry_valid[i], entry_first[i], entry_data[i]});
    end
  end

  assign {ks_valid, ks_first, ks_data} = pop_sampled ? next_word : head_word;

endmodule
