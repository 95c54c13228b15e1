// Macro port override that writes zeros and reads a cleared word during the clear.
module txsec_macro_wipe #(
  parameter int DATA_BITS = 64,
  parameter int ADDRESS_BITS = 7
) (
  input  logic                    clearing,
  input  logic                    wipe_write,
  input  logic [ADDRESS_BITS-1:0] wipe_address,
  input  logic                    write_i,
  input  logic [ADDRESS_BITS-1:0] write_address_i,
  input  logic [DATA_BITS-1:0]    write_data_i,
  input  logic                    read_i,
  input  logic [ADDRESS_BITS-1:0] read_address_i,
  output logic                    write_o,
  output logic [ADDRESS_BITS-1:0] write_address_o,
  output logic [DATA_BITS-1:0]    write_data_o,
  output logic                    read_o,
  output logic [ADDRESS_BITS-1:0] read_address_o
);

  assign write_o         = clearing ? wipe_write : write_i;
  assign write_address_o = clearing ? wipe_address : write_address_i;
  assign write_data_o    = write_data_i & {DATA_BITS{~clearing}};
  assign read_o          = clearing | read_i;
  assign read_address_o  = clearing ? wipe_address : read_address_i;

endmodule
