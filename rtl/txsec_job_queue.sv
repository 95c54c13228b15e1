// Two-entry job queue read by the AES core and by the merge.
module txsec_job_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // PUSH
  input  logic        push,
  input  logic [7:0]  push_code,
  input  logic [5:0]  push_slot,
  input  logic [3:0]  push_tid,
  input  logic        push_cipher,
  input  logic [1:0]  push_keyid,
  input  logic [47:0] push_pn,
  input  logic [47:0] push_a2,
  input  logic        push_ppdu_first,
  input  logic        push_ppdu_last,
  input  logic [13:0] push_length,
  input  logic [5:0]  push_header_length,
  input  logic [4:0]  push_aad_length,
  input  logic [9:0]  push_blocks,
  input  logic        push_slot_valid,
  output logic        job_free,

  // AES SIDE
  output logic        job_aes_valid,
  output logic        job_aes_entry,
  output logic        job_aes_drop,
  output logic [7:0]  job_aes_code,
  output logic [5:0]  job_aes_slot,
  output logic [3:0]  job_aes_tid,
  output logic        job_aes_cipher,
  output logic [1:0]  job_aes_keyid,
  output logic [47:0] job_aes_pn,
  output logic [47:0] job_aes_a2,
  output logic        job_aes_ppdu_first,
  output logic        job_aes_ppdu_last,
  output logic [13:0] job_aes_length,
  output logic [5:0]  job_aes_header_length,
  output logic [4:0]  job_aes_aad_length,
  output logic [9:0]  job_aes_blocks,
  output logic        job_aes_slot_valid,
  input  logic        job_aes_take,         // from a group 2 flop

  // MERGE SIDE
  output logic        job_merge_valid,
  output logic        job_merge_entry,
  output logic        job_merge_drop,
  output logic [7:0]  job_merge_code,
  output logic [5:0]  job_merge_slot,
  output logic [3:0]  job_merge_tid,
  output logic        job_merge_cipher,
  output logic [1:0]  job_merge_keyid,
  output logic [47:0] job_merge_pn,
  output logic [47:0] job_merge_a2,
  output logic        job_merge_ppdu_first,
  output logic        job_merge_ppdu_last,
  output logic [13:0] job_merge_length,
  output logic [5:0]  job_merge_header_length,
  output logic [4:0]  job_merge_aad_length,
  output logic [9:0]  job_merge_blocks,
  output logic        job_merge_slot_valid,
  input  logic        job_merge_done        // from the group 2 relay
);

  localparam int WIDTH = 156;

  // POINTERS
  logic [1:0] write_pointer;
  logic [1:0] aes_pointer;
  logic [1:0] merge_pointer;
  logic       take_seen;
  logic       done_seen;

  // Both returns cross back into this group, so they land in a flop first. It has
  // no reset, to keep the crossing free of logic, and takes the reset value of its
  // source within three reset cycles.
  always_ff @(posedge clk) begin
    take_seen <= job_aes_take;
    done_seen <= job_merge_done;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      aes_pointer   <= '0;
      merge_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take_seen) begin
        aes_pointer <= aes_pointer + 2'd1;
      end
      if (done_seen) begin
        merge_pointer <= merge_pointer + 2'd1;
      end
    end
  end

  // A dropped job can be finished by the merge before the AES core takes it,
  // so an entry is free only once both sides have moved past it.
  assign job_free        = ((write_pointer - merge_pointer) != 2'd2) & ((write_pointer - aes_pointer) != 2'd2);
  assign job_aes_valid   = aes_pointer != write_pointer;
  assign job_merge_valid = merge_pointer != write_pointer;

  // RECORDS
  logic [WIDTH-1:0] push_record;
  logic [WIDTH-1:0] record [2];

  assign push_record = {push_code != 8'h00, push_code, push_slot, push_tid, push_cipher, push_keyid,
                        push_pn, push_a2, push_ppdu_first, push_ppdu_last, push_length,
                        push_header_length, push_aad_length, push_blocks, push_slot_valid};

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] entry_record;

    txsec_clock_gate u_gate (
      .clk_i     (clk),
      .en_i      (push & (write_pointer[0] == 1'(e))),
      .scan_en_i (scan_en),
      .gclk_o    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_record <= push_record;
    end

    assign record[e] = entry_record;
  end

  // READ PORTS
  assign job_aes_entry   = aes_pointer[0];
  assign job_merge_entry = merge_pointer[0];

  assign {job_aes_drop, job_aes_code, job_aes_slot, job_aes_tid, job_aes_cipher, job_aes_keyid,
          job_aes_pn, job_aes_a2, job_aes_ppdu_first, job_aes_ppdu_last, job_aes_length,
          job_aes_header_length, job_aes_aad_length, job_aes_blocks, job_aes_slot_valid} = record[aes_pointer[0]];

  assign {job_merge_drop, job_merge_code, job_merge_slot, job_merge_tid, job_merge_cipher, job_merge_keyid,
          job_merge_pn, job_merge_a2, job_merge_ppdu_first, job_merge_ppdu_last, job_merge_length,
          job_merge_header_length, job_merge_aad_length, job_merge_blocks, job_merge_slot_valid} = record[merge_pointer[0]];

endmodule
