// Keystream buffer of eight blocks, written by index as blocks leave the ring and read in index order.
module txsec_ks_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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
  logic       pop_sampled;
  logic [7:0] head;                     // one-hot
  logic [7:0] head_next;                // one-hot, head + 1

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_sampled <= 1'b0;
    end else begin
      pop_sampled <= ks_pop;
    end
  end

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

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         write_here;
    logic         entry_gclk;
    logic         first_bit;
    logic [127:0] data;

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

    always_ff @(posedge entry_gclk) begin
      first_bit <= write_first;
      data      <= write_data;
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
