// Lane partition

module afd_lane
  import afd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic [1:0]            lane_id,
  input  logic                  desc_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DESC_W-1:0]     desc_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic [VERDICT_W-1:0]  verdict,
  output logic                  fs_req_valid,
  output logic [CLASS_W-1:0]    fs_req_class,
  output logic [LEN_W-1:0]      fs_req_len,
  output logic                  fs_ret_valid,
  output logic [CLASS_W-1:0]    fs_ret_class,
  output logic [LEN_W-1:0]      fs_ret_len,
  input  logic                  fs_rsp_valid,
  input  logic [CLASS_W-1:0]    fs_rsp_class,
  input  logic [SHARE_W-1:0]    fs_rsp_share,
  input  logic [EPOCH_W-1:0]    epoch,
  output logic                  busy,
  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [CFG_ADDR_W-1:0] cfg_addr,
  input  logic [DATA_W-1:0]     cfg_wdata,
  output logic [DATA_W-1:0]     cfg_rdata,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  scan_out
);

  logic                  reset_hold;
  logic                  clearing;
  logic                  accept;
  logic [CLASS_W-1:0]    desc_class;
  logic                  desc_error;

  // Input stage (L0)
  logic                  input_valid;
  logic                  input_policed;
  logic [KEY_W-1:0]      input_key;
  logic [CLASS_W-1:0]    input_class;
  logic [LEN_W-1:0]      input_len;
  logic [EPOCH_W-1:0]    input_epoch;

  // Hash stage; the index uses the low nine CRC bits
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0]           crc;
  // verilator lint_on UNUSEDSIGNAL
  logic                  hash_valid;
  logic                  hash_policed;
  logic [BANKS-1:0]      hash_read;
  logic [BANK_W-1:0]     hash_bank;
  logic [ROW_W-1:0]      hash_row;
  logic [CLASS_W-1:0]    hash_class;
  logic [LEN_W-1:0]      hash_len;
  logic [EPOCH_W-1:0]    hash_epoch;

  logic                  advance;
  logic                  update_valid;
  logic                  update_policed;
  logic [CLASS_W-1:0]    update_class;
  logic [LEN_W-1:0]      update_len;
  logic [RATE_W-1:0]     update_rate;
  logic [RATE_W-1:0]     update_shadow;
  logic                  record_busy;

  logic                  police_enable;
  logic [3:0]            share_shift;
  logic                  seed_write;
  logic [31:0]           seed_value;
  logic [31:0]           random_state;
  logic                  count_valid;
  logic                  count_policed;
  logic                  count_drop;
  logic [CLASS_W-1:0]    count_class;
  logic [LEN_W-1:0]      count_len;
  logic                  decide_busy;
  logic                  counters_busy;

  assign scan_out = 1'b0;

  // Register the partition reset
  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  // Take descriptors only after the reset and the row clear
  assign accept = desc_valid & ~reset_hold & ~clearing;
  assign desc_class = CLASS_W'(desc_data[CLASS_LSB +: CLASS_FIELD_W]);

  // Flag class values the parser should never send
  if (NUM_CLASSES < (1 << CLASS_FIELD_W)) begin : g_class_check
    assign desc_error = desc_class >= CLASS_W'(NUM_CLASSES);
  end else begin : g_class_full
    assign desc_error = 1'b0;
  end

  // Register the descriptor and the epoch (L0); the fair-share request leaves from here
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      input_valid <= 1'b0;
      input_policed <= 1'b0;
      input_class <= '0;
      input_len <= '0;
    end else begin
      input_valid <= accept;
      input_policed <= accept & ~desc_error;
      if (accept) begin
        input_class <= desc_class;
        input_len <= desc_data[LEN_LSB +: LEN_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_key <= desc_data[KEY_W-1:0];
      input_epoch <= epoch;
    end
  end

  assign fs_req_valid = input_policed;
  assign fs_req_class = input_class;
  assign fs_req_len = input_len;

  // Hash the flow key
  afd_lane_hash u_hash (
    .key (input_key),
    .crc (crc)
  );

  // Register the record address and the bank read enables
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      hash_valid <= 1'b0;
      hash_policed <= 1'b0;
      hash_read <= '0;
    end else begin
      hash_valid <= input_valid;
      hash_policed <= input_policed;
      for (int b = 0; b < BANKS; b++) begin
        hash_read[b] <= input_policed & (crc[ROW_W +: BANK_W] == BANK_W'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_valid) begin
      hash_bank <= crc[ROW_W +: BANK_W];
      hash_row <= crc[ROW_W-1:0];
      hash_class <= input_class;
      hash_len <= input_len;
      hash_epoch <= input_epoch;
    end
  end

  // Read, bypass and update the flow record
  afd_lane_record u_record (
    .clk            (clk),
    .rst            (reset_hold),
    .scan_en        (scan_en),
    .hash_valid     (hash_valid),
    .hash_policed   (hash_policed),
    .hash_read      (hash_read),
    .hash_bank      (hash_bank),
    .hash_row       (hash_row),
    .hash_class     (hash_class),
    .hash_len       (hash_len),
    .hash_epoch     (hash_epoch),
    .clearing       (clearing),
    .advance        (advance),
    .update_valid   (update_valid),
    .update_policed (update_policed),
    .update_class   (update_class),
    .update_len     (update_len),
    .update_rate    (update_rate),
    .update_shadow  (update_shadow),
    .busy           (record_busy)
  );

  // Decide against the fair share
  afd_lane_decide u_decide (
    .clk            (clk),
    .rst            (reset_hold),
    .lane_id        (lane_id),
    .advance        (advance),
    .update_valid   (update_valid),
    .update_policed (update_policed),
    .update_class   (update_class),
    .update_len     (update_len),
    .update_rate    (update_rate),
    .update_shadow  (update_shadow),
    .fs_rsp_valid   (fs_rsp_valid),
    .fs_rsp_class   (fs_rsp_class),
    .fs_rsp_share   (fs_rsp_share),
    .police_enable  (police_enable),
    .share_shift    (share_shift),
    .seed_write     (seed_write),
    .seed_value     (seed_value),
    .random_state   (random_state),
    .verdict        (verdict),
    .fs_ret_valid   (fs_ret_valid),
    .fs_ret_class   (fs_ret_class),
    .fs_ret_len     (fs_ret_len),
    .count_valid    (count_valid),
    .count_policed  (count_policed),
    .count_drop     (count_drop),
    .count_class    (count_class),
    .count_len      (count_len),
    .busy           (decide_busy)
  );

  // Count packets and serve the register port
  afd_lane_counters u_counters (
    .clk           (clk),
    .rst           (reset_hold),
    .count_valid   (count_valid),
    .count_policed (count_policed),
    .count_drop    (count_drop),
    .count_class   (count_class),
    .count_len     (count_len),
    .random_state  (random_state),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rdata     (cfg_rdata),
    .seed_write    (seed_write),
    .seed_value    (seed_value),
    .police_enable (police_enable),
    .share_shift   (share_shift),
    .busy          (counters_busy)
  );

  // Keep the clock while anything is in flight
  assign busy = reset_hold | input_valid | hash_valid | record_busy | decide_busy | counters_busy;

endmodule
