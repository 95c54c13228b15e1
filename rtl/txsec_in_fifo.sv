// Ingress FIFO of MPDU words and the end-record queue between the ingress and the merge.
module txsec_in_fifo (
  input  logic        scan_en,
  input  logic        clearing,       // secure test entry
  input  logic        wipe_write,
  input  logic [6:0]  wipe_address,

  // WRITE SIDE
  input  logic        clk_w,
  input  logic        rst_w,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic        wr_space,
  input  logic        er_wr_en,
  input  logic [13:0] er_wr_bytes,
  input  logic [1:0]  er_wr_code,
  output logic        er_wr_space,
  input  logic [8:0]  rd_pointer_back,      // from the group 2 relay
  input  logic [2:0]  er_pointer_back,      // from the group 2 relay

  // READ SIDE
  input  logic        clk_r,
  input  logic        rst_r,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_pop,
  output logic        er_valid,
  output logic [13:0] er_bytes,
  output logic [1:0]  er_code,
  input  logic        er_pop,
  output logic [8:0]  rd_pointer,           // to the group 1 relay
  output logic [2:0]  er_pointer            // to the group 1 relay
);

  // WRITE POINTERS
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer_seen;
  logic [8:0]  used_words;
  logic [2:0]  er_write_pointer;
  logic [2:0]  er_pointer_seen;
  logic [2:0]  used_records;

  // Pointers from the read side are captured here with no logic in front, not
  // even a reset, because they cross back from group 0. The read pointers and
  // both relays reach their reset values within three reset cycles.
  always_ff @(posedge clk_w) begin
    read_pointer_seen <= rd_pointer_back;
    er_pointer_seen   <= er_pointer_back;
  end

  assign used_words = write_pointer - read_pointer_seen;

  // Space is registered one word short, so a write in this cycle cannot overrun it.
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      write_pointer <= '0;
      wr_space      <= 1'b0;
    end else begin
      if (wr_en) begin
        write_pointer <= write_pointer + 9'd1;
      end
      wr_space <= (used_words < 9'd255);
    end
  end

  // WORD STORE
  logic        read_even;
  logic        read_odd;
  logic [63:0] data_even;
  logic [63:0] data_odd;
  logic [8:0]  issue_pointer;
  logic [8:0]  head_pointer;

  txsec_rf_128x64 u_ram_even (
    .scan_en      (scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .wclk         (clk_w),
    .we           (wr_en & ~write_pointer[0]),
    .waddr        (write_pointer[7:1]),
    .wdata        (wr_data),
    .rclk         (clk_r),
    .re           (read_even),
    .raddr        (issue_pointer[7:1]),
    .rdata        (data_even)
  );

  txsec_rf_128x64 u_ram_odd (
    .scan_en      (scan_en),
    .clearing     (clearing),
    .wipe_write   (wipe_write),
    .wipe_address (wipe_address),
    .wclk         (clk_w),
    .we           (wr_en & write_pointer[0]),
    .waddr        (write_pointer[7:1]),
    .wdata        (wr_data),
    .rclk         (clk_r),
    .re           (read_odd),
    .raddr        (issue_pointer[7:1]),
    .rdata        (data_odd)
  );

  // READ SIDE
  // The two macro outputs hold the next two words, so the head word is read
  // straight from a macro and a pop needs no combinational path to a read enable.
  logic       read_issue;
  logic [8:0] outstanding;

  assign outstanding = issue_pointer - head_pointer;
  assign read_issue  = (issue_pointer != write_pointer) & (outstanding < 9'd2);
  assign read_even   = read_issue & ~issue_pointer[0];
  assign read_odd    = read_issue & issue_pointer[0];

  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      issue_pointer <= '0;
      head_pointer  <= '0;
      rd_valid      <= 1'b0;
    end else begin
      if (read_issue) begin
        issue_pointer <= issue_pointer + 9'd1;
      end
      if (rd_pop & rd_valid) begin
        head_pointer <= head_pointer + 9'd1;
      end
      rd_valid <= (outstanding - {8'd0, rd_pop & rd_valid} != 9'd0) | read_issue;
    end
  end

  assign rd_data    = head_pointer[0] ? data_odd : data_even;
  assign rd_pointer = issue_pointer;

  // END RECORDS
  logic [15:0] record [4];
  logic [2:0]  er_read_pointer;

  assign used_records = er_write_pointer - er_pointer_seen;
  assign er_wr_space  = used_records[2] == 1'b0;

  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      er_write_pointer <= '0;
    end else if (er_wr_en) begin
      er_write_pointer <= er_write_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk_w) begin
    if (er_wr_en) begin
      record[er_write_pointer[1:0]] <= {er_wr_code, er_wr_bytes};
    end
  end

  always_ff @(posedge clk_r) begin
    if (rst_r) begin
      er_read_pointer <= '0;
    end else if (er_pop & er_valid) begin
      er_read_pointer <= er_read_pointer + 3'd1;
    end
  end

  assign er_valid   = er_read_pointer != er_write_pointer;
  assign er_bytes   = record[er_read_pointer[1:0]][13:0];
  assign er_code    = record[er_read_pointer[1:0]][15:14];
  assign er_pointer = er_read_pointer;

endmodule
