// One register stage that carries a signal back across a shift group.
module txsec_relay #(
  parameter int WIDTH = 1,
  parameter bit RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (rst) begin
        q <= '0;
      end else begin
        q <= d;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
