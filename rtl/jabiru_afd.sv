// Jabiru-AFD top level

module jabiru_afd
  import afd_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic [NUM_PORTS-1:0]           desc_valid,
  input  logic [NUM_PORTS*DESC_W-1:0]    desc_data,
  output logic [NUM_PORTS*VERDICT_W-1:0] verdict_data,
  input  logic [ADDR_W-1:0]              apb_paddr,
  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [DATA_W-1:0]              apb_pwdata,
  output logic [DATA_W-1:0]              apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr,
  input  logic                           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // Resets
  logic                               core_reset;
  logic                               top_reset;
  logic [NUM_PORTS:0]                 partition_reset;
  logic [NUM_PORTS:0]                 gate_force;
  logic                               accept;
  logic                               core_ready;
  logic                               apb_reset;
  logic                               apb_reset_clk;

  // Clocks
  logic [NUM_PORTS-1:0]               lane_clk;
  logic                               fairshare_clk;
  logic [NUM_PORTS:0]                 busy;

  // Descriptors and verdicts
  logic [NUM_PORTS-1:0]               desc_next;
  logic [NUM_PORTS-1:0]               lane_desc_valid;
  logic [NUM_PORTS*DESC_W-1:0]        lane_desc_data;
  logic [NUM_PORTS*VERDICT_W-1:0]     lane_verdict;

  // Fair-share channels, lane side
  logic [NUM_PORTS-1:0]               lane_req_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       lane_req_class;
  logic [NUM_PORTS*LEN_W-1:0]         lane_req_len;
  logic [NUM_PORTS-1:0]               lane_ret_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       lane_ret_class;
  logic [NUM_PORTS*LEN_W-1:0]         lane_ret_len;
  logic [NUM_PORTS-1:0]               lane_rsp_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       lane_rsp_class;
  logic [NUM_PORTS*SHARE_W-1:0]       lane_rsp_share;

  // Fair-share channels, fair-share side
  logic [NUM_PORTS-1:0]               fs_req_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       fs_req_class;
  logic [NUM_PORTS*LEN_W-1:0]         fs_req_len;
  logic [NUM_PORTS-1:0]               fs_ret_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       fs_ret_class;
  logic [NUM_PORTS*LEN_W-1:0]         fs_ret_len;
  logic [NUM_PORTS-1:0]               fs_rsp_valid;
  logic [NUM_PORTS*CLASS_W-1:0]       fs_rsp_class;
  logic [NUM_PORTS*SHARE_W-1:0]       fs_rsp_share;

  // Epoch
  logic [3:0]                         epoch_shift;
  logic [EPOCH_W-1:0]                 epoch;
  logic                               epoch_shift_write;
  logic                               epoch_write;

  // Register access
  logic                               req;
  logic [ADDR_W-1:0]                  request_address;
  logic                               request_write;
  logic [DATA_W-1:0]                  request_wdata;
  logic                               ack_synced;
  logic                               ack_error;
  logic [DATA_W-1:0]                  ack_rdata;
  logic                               access_valid;
  logic [DATA_W-1:0]                  access_rdata;
  logic [NUM_PORTS:0]                 cfg_valid_next;
  logic [NUM_PORTS:0]                 cfg_valid;
  logic                               cfg_write;
  logic [CFG_ADDR_W-1:0]              cfg_addr;
  logic [DATA_W-1:0]                  cfg_wdata;
  logic [(NUM_PORTS+1)*DATA_W-1:0]    cfg_rdata;

  // Chains 5 and 6 hold the top flops of clk and pclk and are stitched by the flow
  assign scan_out[SCAN_CHAINS-1:NUM_PORTS+1] = '0;

  // Synchronize and distribute the resets
  afd_top_reset u_reset (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .core_reset      (core_reset),
    .top_reset       (top_reset),
    .partition_reset (partition_reset),
    .gate_force      (gate_force),
    .accept          (accept),
    .core_ready      (core_ready),
    .apb_reset       (apb_reset),
    .apb_reset_clk   (apb_reset_clk)
  );

  // Gate the partition clocks at the root
  afd_top_clocks u_clocks (
    .clk           (clk),
    .scan_en       (scan_en),
    .desc_next     (desc_next),
    .desc_now      (lane_desc_valid),
    .response_next (fs_rsp_valid),
    .response_now  (lane_rsp_valid),
    .request_next  (lane_req_valid),
    .request_now   (fs_req_valid),
    .return_next   (lane_ret_valid),
    .return_now    (fs_ret_valid),
    .cfg_next      (cfg_valid_next),
    .cfg_now       (cfg_valid),
    .busy          (busy),
    .gate_force    (gate_force),
    .lane_clk      (lane_clk),
    .fairshare_clk (fairshare_clk)
  );

  // Take descriptors on the west edge
  afd_west_station u_west_station (
    .clk           (clk),
    .rst           (top_reset),
    .accept        (accept),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .valid_next    (desc_next),
    .station_valid (lane_desc_valid),
    .station_data  (lane_desc_data)
  );

  // Drive verdicts on the east edge
  afd_east_station u_east_station (
    .clk          (clk),
    .lane_reset   (partition_reset[NUM_PORTS-1:0]),
    .lane_verdict (lane_verdict),
    .verdict_data (verdict_data)
  );

  // Run the epoch
  afd_epoch u_epoch (
    .clk         (clk),
    .rst         (top_reset),
    .shift_write (epoch_shift_write),
    .epoch_write (epoch_write),
    .wdata       (request_wdata[EPOCH_W-1:0]),
    .epoch_shift (epoch_shift),
    .epoch       (epoch)
  );

  // Serve APB in pclk
  afd_apb_slave u_apb_slave (
    .pclk            (pclk),
    .rst             (apb_reset),
    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .req             (req),
    .request_address (request_address),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .ack             (ack_synced),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata)
  );

  // Cross register requests into clk
  afd_reg_handshake u_handshake (
    .pclk          (pclk),
    .apb_reset     (apb_reset),
    .req           (req),
    .ack_synced    (ack_synced),
    .clk           (clk),
    .apb_reset_clk (apb_reset_clk),
    .core_reset    (core_reset),
    .core_ready    (core_ready),
    .access_valid  (access_valid),
    .access_rdata  (access_rdata),
    .ack_error     (ack_error),
    .ack_rdata     (ack_rdata)
  );

  // Decode registers and partition ports
  afd_reg_block u_reg_block (
    .clk               (clk),
    .rst               (top_reset),
    .access_valid      (access_valid),
    .access_write      (request_write),
    .access_address    (request_address),
    .access_wdata      (request_wdata),
    .access_rdata      (access_rdata),
    .epoch_shift       (epoch_shift),
    .epoch             (epoch),
    .epoch_shift_write (epoch_shift_write),
    .epoch_write       (epoch_write),
    .cfg_valid_next    (cfg_valid_next),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rdata         (cfg_rdata)
  );

  // Stations in the fair-share channels

  afd_fs_station u_fs_station0 (
    .clk               (clk),
    .rst               (top_reset),
    .request_valid_in  (lane_req_valid[0]),
    .request_class_in  (lane_req_class[CLASS_W*0 +: CLASS_W]),
    .request_len_in    (lane_req_len[LEN_W*0 +: LEN_W]),
    .request_valid     (fs_req_valid[0]),
    .request_class     (fs_req_class[CLASS_W*0 +: CLASS_W]),
    .request_len       (fs_req_len[LEN_W*0 +: LEN_W]),
    .return_valid_in   (lane_ret_valid[0]),
    .return_class_in   (lane_ret_class[CLASS_W*0 +: CLASS_W]),
    .return_len_in     (lane_ret_len[LEN_W*0 +: LEN_W]),
    .return_valid      (fs_ret_valid[0]),
    .return_class      (fs_ret_class[CLASS_W*0 +: CLASS_W]),
    .return_len        (fs_ret_len[LEN_W*0 +: LEN_W]),
    .response_valid_in (fs_rsp_valid[0]),
    .response_class_in (fs_rsp_class[CLASS_W*0 +: CLASS_W]),
    .response_share_in (fs_rsp_share[SHARE_W*0 +: SHARE_W]),
    .response_valid    (lane_rsp_valid[0]),
    .response_class    (lane_rsp_class[CLASS_W*0 +: CLASS_W]),
    .response_share    (lane_rsp_share[SHARE_W*0 +: SHARE_W])
  );

  afd_fs_station u_fs_station1 (
    .clk               (clk),
    .rst               (top_reset),
    .request_valid_in  (lane_req_valid[1]),
    .request_class_in  (lane_req_class[CLASS_W*1 +: CLASS_W]),
    .request_len_in    (lane_req_len[LEN_W*1 +: LEN_W]),
    .request_valid     (fs_req_valid[1]),
    .request_class     (fs_req_class[CLASS_W*1 +: CLASS_W]),
    .request_len       (fs_req_len[LEN_W*1 +: LEN_W]),
    .return_valid_in   (lane_ret_valid[1]),
    .return_class_in   (lane_ret_class[CLASS_W*1 +: CLASS_W]),
    .return_len_in     (lane_ret_len[LEN_W*1 +: LEN_W]),
    .return_valid      (fs_ret_valid[1]),
    .return_class      (fs_ret_class[CLASS_W*1 +: CLASS_W]),
    .return_len        (fs_ret_len[LEN_W*1 +: LEN_W]),
    .response_valid_in (fs_rsp_valid[1]),
    .response_class_in (fs_rsp_class[CLASS_W*1 +: CLASS_W]),
    .response_share_in (fs_rsp_share[SHARE_W*1 +: SHARE_W]),
    .response_valid    (lane_rsp_valid[1]),
    .response_class    (lane_rsp_class[CLASS_W*1 +: CLASS_W]),
    .response_share    (lane_rsp_share[SHARE_W*1 +: SHARE_W])
  );

  afd_fs_station u_fs_station2 (
    .clk               (clk),
    .rst               (top_reset),
    .request_valid_in  (lane_req_valid[2]),
    .request_class_in  (lane_req_class[CLASS_W*2 +: CLASS_W]),
    .request_len_in    (lane_req_len[LEN_W*2 +: LEN_W]),
    .request_valid     (fs_req_valid[2]),
    .request_class     (fs_req_class[CLASS_W*2 +: CLASS_W]),
    .request_len       (fs_req_len[LEN_W*2 +: LEN_W]),
    .return_valid_in   (lane_ret_valid[2]),
    .return_class_in   (lane_ret_class[CLASS_W*2 +: CLASS_W]),
    .return_len_in     (lane_ret_len[LEN_W*2 +: LEN_W]),
    .return_valid      (fs_ret_valid[2]),
    .return_class      (fs_ret_class[CLASS_W*2 +: CLASS_W]),
    .return_len        (fs_ret_len[LEN_W*2 +: LEN_W]),
    .response_valid_in (fs_rsp_valid[2]),
    .response_class_in (fs_rsp_class[CLASS_W*2 +: CLASS_W]),
    .response_share_in (fs_rsp_share[SHARE_W*2 +: SHARE_W]),
    .response_valid    (lane_rsp_valid[2]),
    .response_class    (lane_rsp_class[CLASS_W*2 +: CLASS_W]),
    .response_share    (lane_rsp_share[SHARE_W*2 +: SHARE_W])
  );

  afd_fs_station u_fs_station3 (
    .clk               (clk),
    .rst               (top_reset),
    .request_valid_in  (lane_req_valid[3]),
    .request_class_in  (lane_req_class[CLASS_W*3 +: CLASS_W]),
    .request_len_in    (lane_req_len[LEN_W*3 +: LEN_W]),
    .request_valid     (fs_req_valid[3]),
    .request_class     (fs_req_class[CLASS_W*3 +: CLASS_W]),
    .request_len       (fs_req_len[LEN_W*3 +: LEN_W]),
    .return_valid_in   (lane_ret_valid[3]),
    .return_class_in   (lane_ret_class[CLASS_W*3 +: CLASS_W]),
    .return_len_in     (lane_ret_len[LEN_W*3 +: LEN_W]),
    .return_valid      (fs_ret_valid[3]),
    .return_class      (fs_ret_class[CLASS_W*3 +: CLASS_W]),
    .return_len        (fs_ret_len[LEN_W*3 +: LEN_W]),
    .response_valid_in (fs_rsp_valid[3]),
    .response_class_in (fs_rsp_class[CLASS_W*3 +: CLASS_W]),
    .response_share_in (fs_rsp_share[SHARE_W*3 +: SHARE_W]),
    .response_valid    (lane_rsp_valid[3]),
    .response_class    (lane_rsp_class[CLASS_W*3 +: CLASS_W]),
    .response_share    (lane_rsp_share[SHARE_W*3 +: SHARE_W])
  );
  // Lanes

  afd_lane u_lane0 (
    .clk          (lane_clk[0]),
    .rst          (partition_reset[0]),
    .lane_id      (2'd0),
    .desc_valid   (lane_desc_valid[0]),
    .desc_data    (lane_desc_data[DESC_W*0 +: DESC_W]),
    .verdict      (lane_verdict[VERDICT_W*0 +: VERDICT_W]),
    .fs_req_valid (lane_req_valid[0]),
    .fs_req_class (lane_req_class[CLASS_W*0 +: CLASS_W]),
    .fs_req_len   (lane_req_len[LEN_W*0 +: LEN_W]),
    .fs_ret_valid (lane_ret_valid[0]),
    .fs_ret_class (lane_ret_class[CLASS_W*0 +: CLASS_W]),
    .fs_ret_len   (lane_ret_len[LEN_W*0 +: LEN_W]),
    .fs_rsp_valid (lane_rsp_valid[0]),
    .fs_rsp_class (lane_rsp_class[CLASS_W*0 +: CLASS_W]),
    .fs_rsp_share (lane_rsp_share[SHARE_W*0 +: SHARE_W]),
    .epoch        (epoch),
    .busy         (busy[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[DATA_W*0 +: DATA_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0]),
    .scan_out     (scan_out[0])
  );

  afd_lane u_lane1 (
    .clk          (lane_clk[1]),
    .rst          (partition_reset[1]),
    .lane_id      (2'd1),
    .desc_valid   (lane_desc_valid[1]),
    .desc_data    (lane_desc_data[DESC_W*1 +: DESC_W]),
    .verdict      (lane_verdict[VERDICT_W*1 +: VERDICT_W]),
    .fs_req_valid (lane_req_valid[1]),
    .fs_req_class (lane_req_class[CLASS_W*1 +: CLASS_W]),
    .fs_req_len   (lane_req_len[LEN_W*1 +: LEN_W]),
    .fs_ret_valid (lane_ret_valid[1]),
    .fs_ret_class (lane_ret_class[CLASS_W*1 +: CLASS_W]),
    .fs_ret_len   (lane_ret_len[LEN_W*1 +: LEN_W]),
    .fs_rsp_valid (lane_rsp_valid[1]),
    .fs_rsp_class (lane_rsp_class[CLASS_W*1 +: CLASS_W]),
    .fs_rsp_share (lane_rsp_share[SHARE_W*1 +: SHARE_W]),
    .epoch        (epoch),
    .busy         (busy[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[DATA_W*1 +: DATA_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1]),
    .scan_out     (scan_out[1])
  );

  afd_lane u_lane2 (
    .clk          (lane_clk[2]),
    .rst          (partition_reset[2]),
    .lane_id      (2'd2),
    .desc_valid   (lane_desc_valid[2]),
    .desc_data    (lane_desc_data[DESC_W*2 +: DESC_W]),
    .verdict      (lane_verdict[VERDICT_W*2 +: VERDICT_W]),
    .fs_req_valid (lane_req_valid[2]),
    .fs_req_class (lane_req_class[CLASS_W*2 +: CLASS_W]),
    .fs_req_len   (lane_req_len[LEN_W*2 +: LEN_W]),
    .fs_ret_valid (lane_ret_valid[2]),
    .fs_ret_class (lane_ret_class[CLASS_W*2 +: CLASS_W]),
    .fs_ret_len   (lane_ret_len[LEN_W*2 +: LEN_W]),
    .fs_rsp_valid (lane_rsp_valid[2]),
    .fs_rsp_class (lane_rsp_class[CLASS_W*2 +: CLASS_W]),
    .fs_rsp_share (lane_rsp_share[SHARE_W*2 +: SHARE_W]),
    .epoch        (epoch),
    .busy         (busy[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[DATA_W*2 +: DATA_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2]),
    .scan_out     (scan_out[2])
  );

  afd_lane u_lane3 (
    .clk          (lane_clk[3]),
    .rst          (partition_reset[3]),
    .lane_id      (2'd3),
    .desc_valid   (lane_desc_valid[3]),
    .desc_data    (lane_desc_data[DESC_W*3 +: DESC_W]),
    .verdict      (lane_verdict[VERDICT_W*3 +: VERDICT_W]),
    .fs_req_valid (lane_req_valid[3]),
    .fs_req_class (lane_req_class[CLASS_W*3 +: CLASS_W]),
    .fs_req_len   (lane_req_len[LEN_W*3 +: LEN_W]),
    .fs_ret_valid (lane_ret_valid[3]),
    .fs_ret_class (lane_ret_class[CLASS_W*3 +: CLASS_W]),
    .fs_ret_len   (lane_ret_len[LEN_W*3 +: LEN_W]),
    .fs_rsp_valid (lane_rsp_valid[3]),
    .fs_rsp_class (lane_rsp_class[CLASS_W*3 +: CLASS_W]),
    .fs_rsp_share (lane_rsp_share[SHARE_W*3 +: SHARE_W]),
    .epoch        (epoch),
    .busy         (busy[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[DATA_W*3 +: DATA_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3]),
    .scan_out     (scan_out[3])
  );
  // Fair-share partition
  afd_fairshare u_fairshare (
    .clk          (fairshare_clk),
    .rst          (partition_reset[NUM_PORTS]),
    .fs_req_valid (fs_req_valid),
    .fs_req_class (fs_req_class),
    .fs_req_len   (fs_req_len),
    .fs_ret_valid (fs_ret_valid),
    .fs_ret_class (fs_ret_class),
    .fs_ret_len   (fs_ret_len),
    .fs_rsp_valid (fs_rsp_valid),
    .fs_rsp_class (fs_rsp_class),
    .fs_rsp_share (fs_rsp_share),
    .busy         (busy[NUM_PORTS]),
    .cfg_valid    (cfg_valid[NUM_PORTS]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[DATA_W*NUM_PORTS +: DATA_W]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[NUM_PORTS]),
    .scan_out     (scan_out[NUM_PORTS])
  );

endmodule
