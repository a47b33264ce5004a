// Fair-share configuration registers

module afd_fairshare_regs
  import afd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  cfg_valid,
  input  logic                                  cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CFG_ADDR_W-1:0]                 cfg_addr,
  input  logic [DATA_W-1:0]                     cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [DATA_W-1:0]                     cfg_rdata,
  output logic                                  access_pending,
  input  logic [NUM_CLASSES-1:0][SHARE_W-1:0]   share,
  output logic [NUM_CLASSES-1:0][REFILL_W-1:0]  refill,
  output logic [NUM_CLASSES-1:0][BURST_W-1:0]   burst,
  output logic [NUM_CLASSES-1:0]                refill_active,
  output logic [NUM_CLASSES-1:0][BUCKET_W-1:0]  burst_low,
  output logic [NUM_CLASSES-1:0][SHARE_W-1:0]   share_min,
  output logic [NUM_CLASSES-1:0][SHARE_W-1:0]   share_max,
  output logic [GAIN_W-1:0]                     kp,
  output logic [GAIN_W-1:0]                     ki,
  output logic [BUCKET_W-1:0]                   reference
);

  localparam int WORD_W = CFG_ADDR_W - 2;

  // Word addresses
  localparam logic [WORD_W-1:0] PI_GAIN_WORD = WORD_W'('h000 >> 2);
  localparam logic [WORD_W-1:0] L_REF_WORD = WORD_W'('h004 >> 2);
  localparam logic [1:0] SHARE_PAGE = 2'b01;
  localparam logic       CLASS_PAGE = 1'b1;
  localparam logic [1:0] REFILL_FIELD = 2'd0;
  localparam logic [1:0] BURST_FIELD = 2'd1;
  localparam logic [1:0] SHARE_MIN_FIELD = 2'd2;
  localparam logic [1:0] SHARE_MAX_FIELD = 2'd3;

  logic [WORD_W-1:0] word;
  logic              write_strobe;
  logic              access_write;
  logic [WORD_W-1:0] access_word;
  logic [DATA_W-1:0] read_data;
  logic [3:0]        write_class;

  assign word = cfg_addr[CFG_ADDR_W-1:2];
  assign write_strobe = cfg_valid && cfg_write;

  // Write global registers
  always_ff @(posedge clk) begin
    if (rst) begin
      kp <= KP_RESET;
      ki <= KI_RESET;
      reference <= '0;
    end else if (write_strobe) begin
      if (word == PI_GAIN_WORD) begin
        kp <= cfg_wdata[GAIN_W-1:0];
        ki <= cfg_wdata[8+GAIN_W-1:8];
      end
      if (word == L_REF_WORD) begin
        reference <= cfg_wdata[BUCKET_W-1:0];
      end
    end
  end

  // Write class registers
  assign write_class = word[5:2];

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic class_write;

    assign class_write = write_strobe && (word[WORD_W-1] == CLASS_PAGE) && (write_class == 4'(c));

    assign burst_low[c] = -BUCKET_W'(burst[c]);

    // Register a nonzero-refill flag with R to keep the compare off the busy path
    always_ff @(posedge clk) begin
      if (rst) begin
        refill_active[c] <= REFILL_RESET != '0;
      end else if (class_write && word[1:0] == REFILL_FIELD) begin
        refill_active[c] <= cfg_wdata[REFILL_W-1:0] != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        refill[c] <= REFILL_RESET;
        burst[c] <= BURST_RESET;
        share_min[c] <= SHARE_MIN_RESET;
        share_max[c] <= SHARE_MAX_RESET;
      end else if (class_write) begin
        case (word[1:0])
          REFILL_FIELD: refill[c] <= cfg_wdata[REFILL_W-1:0];
          BURST_FIELD: burst[c] <= cfg_wdata[BURST_W-1:0];
          SHARE_MIN_FIELD: share_min[c] <= cfg_wdata[SHARE_W-1:0];
          SHARE_MAX_FIELD: share_max[c] <= cfg_wdata[SHARE_W-1:0];
          default: ;
        endcase
      end
    end
  end

  // Hold the access for the read
  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_word <= '0;
    end else begin
      access_pending <= cfg_valid;
      if (cfg_valid) begin
        access_write <= cfg_write;
        access_word <= word;
      end
    end
  end

  // Select read data
  always_comb begin
    read_data = '0;
    if (access_word == PI_GAIN_WORD) begin
      read_data[GAIN_W-1:0] = kp;
      read_data[8+GAIN_W-1:8] = ki;
    end
    if (access_word == L_REF_WORD) begin
      read_data = DATA_W'($signed(reference));
    end
    for (int c = 0; c < NUM_CLASSES; c++) begin
      if (access_word[WORD_W-1:WORD_W-2] == SHARE_PAGE && access_word[4:0] == 5'(c)) begin
        read_data[SHARE_W-1:0] = share[c];
      end
      if (access_word[WORD_W-1] == CLASS_PAGE && access_word[5:2] == 4'(c)) begin
        case (access_word[1:0])
          REFILL_FIELD: read_data[REFILL_W-1:0] = refill[c];
          BURST_FIELD: read_data[BURST_W-1:0] = burst[c];
          SHARE_MIN_FIELD: read_data[SHARE_W-1:0] = share_min[c];
          SHARE_MAX_FIELD: read_data[SHARE_W-1:0] = share_max[c];
          default: ;
        endcase
      end
    end
  end

  // Load read data one edge after the request
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rdata <= '0;
    end else if (access_pending && !access_write) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
