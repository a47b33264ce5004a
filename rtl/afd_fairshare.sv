// Fair-share partition

module afd_fairshare
  import afd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic [NUM_PORTS-1:0]           fs_req_valid,
  input  logic [NUM_PORTS*CLASS_W-1:0]   fs_req_class,
  input  logic [NUM_PORTS*LEN_W-1:0]     fs_req_len,
  input  logic [NUM_PORTS-1:0]           fs_ret_valid,
  input  logic [NUM_PORTS*CLASS_W-1:0]   fs_ret_class,
  input  logic [NUM_PORTS*LEN_W-1:0]     fs_ret_len,
  output logic [NUM_PORTS-1:0]           fs_rsp_valid,
  output logic [NUM_PORTS*CLASS_W-1:0]   fs_rsp_class,
  output logic [NUM_PORTS*SHARE_W-1:0]   fs_rsp_share,
  output logic                           busy,
  input  logic                           cfg_valid,
  input  logic                           cfg_write,
  input  logic [CFG_ADDR_W-1:0]          cfg_addr,
  input  logic [DATA_W-1:0]              cfg_wdata,
  output logic [DATA_W-1:0]              cfg_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                           scan_en,
  input  logic                           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                           scan_out
);

  logic                                                 reset_hold;
  logic [NUM_PORTS-1:0]                                 request_valid;
  logic [NUM_PORTS-1:0][CLASS_W-1:0]                    request_class;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                request_select;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                return_select;
  logic [NUM_PORTS-1:0]                                 return_same;
  logic [NUM_PORTS-1:0]                                 return_valid;
  logic [NUM_PORTS-1:0][LEN_W-1:0]                      request_length;
  logic [NUM_PORTS-1:0][LEN_W-1:0]                      return_length;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                update_select;
  logic [NUM_PORTS-1:0][BUCKET_W:0]                     update_change;
  logic [NUM_PORTS-1:0][BUCKET_W:0]                     update_offset;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                increment_select;
  logic [NUM_PORTS-1:0][INC_W-1:0]                      increment;
  logic [NUM_PORTS-1:0]                                 increment_valid;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0][BUCKET_W-1:0]  level;
  logic [NUM_PORTS-1:0]                                 port_refill_due;
  logic [NUM_CLASSES-1:0]                               under;
  logic [NUM_CLASSES-1:0]                               under_next;
  logic [NUM_PORTS-1:0][SHARE_W-1:0]                    response_share;
  logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share;
  logic [NUM_CLASSES-1:0][REFILL_W-1:0]                 refill;
  logic [NUM_CLASSES-1:0]                               refill_active;
  logic [NUM_CLASSES-1:0][BURST_W-1:0]                  burst;
  logic [NUM_CLASSES-1:0][BUCKET_W-1:0]                 burst_low;
  logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share_min;
  logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share_max;
  logic [GAIN_W-1:0]                                    kp;
  logic [GAIN_W-1:0]                                    ki;
  logic [BUCKET_W-1:0]                                  reference;
  logic                                                 access_pending;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                request_hit;
  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                return_hit;

  assign scan_out = 1'b0;

  // Register the partition reset
  always_ff @(posedge clk) begin
    reset_hold <= rst;
  end

  // Register requests and returns with their class decoded (F0)
  // The lengths are registered as they arrive, because the ports leave too little of the cycle for an add.
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      request_valid <= '0;
      request_select <= '0;
      return_select <= '0;
      return_same <= '0;
      return_valid <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        request_valid[p] <= fs_req_valid[p];
        return_same[p] <= |(request_hit[p] & return_hit[p]);
        return_valid[p] <= |return_hit[p];
      end
      request_select <= request_hit;
      return_select <= return_hit;
    end
  end

  // Decode the request and return classes
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++) begin
        request_hit[p][c] = fs_req_valid[p] && (fs_req_class[CLASS_W*p +: CLASS_W] == CLASS_W'(c));
        return_hit[p][c] = fs_ret_valid[p] && (fs_ret_class[CLASS_W*p +: CLASS_W] == CLASS_W'(c));
      end
    end
  end

  always_ff @(posedge clk) begin
    request_class <= fs_req_class;
    request_length <= fs_req_len;
    return_length <= fs_ret_len;
  end

  // Update the buckets (F1) and form the increments
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    afd_fairshare_bucket u_bucket (
      .clk             (clk),
      .rst             (reset_hold),
      .request_select  (request_select[p]),
      .request_length  (request_length[p]),
      .return_select   (return_select[p]),
      .return_length   (return_length[p]),
      .return_same     (return_same[p]),
      .refill          (refill),
      .refill_active   (refill_active),
      .burst           (burst),
      .burst_low       (burst_low),
      .level_reference (reference),
      .level           (level[p]),
      .change          (update_change[p]),
      .offset          (update_offset[p]),
      .refill_due      (port_refill_due[p])
    );

    afd_fairshare_pi u_pi (
      .clk              (clk),
      .rst              (reset_hold),
      .select           (update_select[p]),
      .change           (update_change[p]),
      .offset           (update_offset[p]),
      .under            (under),
      .kp               (kp),
      .ki               (ki),
      .increment_select (increment_select[p]),
      .increment        (increment[p])
    );
  end

  // Read the share of each request class
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      response_share[p] = '0;
      for (int c = 0; c < NUM_CLASSES; c++) begin
        if (request_select[p][c]) begin
          response_share[p] = share[c];
        end
      end
    end
  end

  // Register the responses and the update selects
  always_ff @(posedge clk) begin
    if (reset_hold) begin
      fs_rsp_valid <= '0;
      fs_rsp_class <= '0;
      fs_rsp_share <= '0;
      update_select <= '0;
      increment_valid <= '0;
    end else begin
      update_select <= request_select;
      for (int p = 0; p < NUM_PORTS; p++) begin
        increment_valid[p] <= |update_select[p];
        fs_rsp_valid[p] <= request_valid[p];
        fs_rsp_class[CLASS_W*p +: CLASS_W] <= request_valid[p] ? request_class[p] : '0;
        fs_rsp_share[SHARE_W*p +: SHARE_W] <= response_share[p];
      end
    end
  end

  // Track classes with any bucket below the reference
  always_comb begin
    for (int c = 0; c < NUM_CLASSES; c++) begin
      under_next[c] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        under_next[c] |= $signed(level[p][c]) < $signed(reference);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_hold) begin
      under <= '0;
    end else begin
      under <= under_next;
    end
  end

  // Update the shares two edges after the buckets
  afd_fairshare_share u_share (
    .clk              (clk),
    .rst              (reset_hold),
    .increment_select (increment_select),
    .increment        (increment),
    .share_min        (share_min),
    .share_max        (share_max),
    .share            (share)
  );

  // Configuration registers
  afd_fairshare_regs u_regs (
    .clk            (clk),
    .rst            (reset_hold),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .access_pending (access_pending),
    .share          (share),
    .refill         (refill),
    .burst          (burst),
    .refill_active  (refill_active),
    .burst_low      (burst_low),
    .share_min      (share_min),
    .share_max      (share_max),
    .kp             (kp),
    .ki             (ki),
    .reference      (reference)
  );

  // Flag any stage in flight, with one bit per port and stage to keep the OR narrow
  assign busy = reset_hold
              | (|request_valid)
              | (|return_valid)
              | (|fs_rsp_valid)
              | (|increment_valid)
              | access_pending
              | (|port_refill_due);

endmodule
