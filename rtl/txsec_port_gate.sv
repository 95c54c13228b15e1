// Stream gating while a test session is left with its clear unfinished.
module txsec_port_gate (
  input  logic        lock_i,
  input  logic        in_ready_i,
  input  logic        out_valid_i,
  input  logic [63:0] out_data_i,
  input  logic [7:0]  out_keep_i,
  input  logic        out_last_i,
  input  logic [3:0]  out_user_i,
  output logic        s_axis_tready,
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [3:0]  m_axis_tuser
);

  logic open;

  assign open          = ~lock_i;
  assign s_axis_tready = in_ready_i & open;
  assign m_axis_tvalid = out_valid_i & open;
  assign m_axis_tdata  = out_data_i & {64{open}};
  assign m_axis_tkeep  = out_keep_i & {8{open}};
  assign m_axis_tlast  = out_last_i & open;
  assign m_axis_tuser  = out_user_i & {4{open}};

endmodule
