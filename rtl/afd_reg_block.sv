// Register block, clk side

module afd_reg_block
  import afd_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            access_valid,
  input  logic                            access_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0]               access_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DATA_W-1:0]               access_wdata,
  output logic [DATA_W-1:0]               access_rdata,
  input  logic [3:0]                      epoch_shift,
  input  logic [EPOCH_W-1:0]              epoch,
  output logic                            epoch_shift_write,
  output logic                            epoch_write,
  output logic [NUM_PORTS:0]              cfg_valid_next,
  output logic [NUM_PORTS:0]              cfg_valid,
  output logic                            cfg_write,
  output logic [CFG_ADDR_W-1:0]           cfg_addr,
  output logic [DATA_W-1:0]               cfg_wdata,
  input  logic [(NUM_PORTS+1)*DATA_W-1:0] cfg_rdata
);

  // Address regions in units of 512 bytes
  localparam logic [2:0] REGION_TOP = 3'd0;
  localparam logic [2:0] REGION_FAIRSHARE = 3'd1;
  localparam logic [2:0] REGION_LANE0 = 3'd2;
  localparam int FAIRSHARE = NUM_PORTS;
  localparam int TOP = NUM_PORTS + 1;

  // Top register words
  localparam logic [6:0] WORD_ID = 7'h00;
  localparam logic [6:0] WORD_STATUS = 7'h01;
  localparam logic [6:0] WORD_EPOCH_CTRL = 7'h02;
  localparam logic [6:0] WORD_EPOCH = 7'h03;
  localparam logic [DATA_W-1:0] ID_VALUE = {16'h4AFD, 8'(NUM_CLASSES), 8'h01};

  logic [2:0]           region;
  logic [6:0]           word;
  logic [NUM_PORTS+1:0] target;
  logic [NUM_PORTS+1:0] read_select;
  logic                 top_write;
  logic [DATA_W-1:0]    top_value;
  logic [DATA_W-1:0]    top_rdata;

  assign region = access_address[ADDR_W-1:CFG_ADDR_W];
  assign word = access_address[CFG_ADDR_W-1:2];

  // Decode the target; the regions above the last lane stay unmapped
  always_comb begin
    target = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      target[p] = region == REGION_LANE0 + 3'(p);
    end
    target[FAIRSHARE] = region == REGION_FAIRSHARE;
    target[TOP] = region == REGION_TOP;
  end

  // Write the top registers
  assign top_write = access_valid & access_write & target[TOP];
  assign epoch_shift_write = top_write & (word == WORD_EPOCH_CTRL);
  assign epoch_write = top_write & (word == WORD_EPOCH);

  // Read the top registers
  always_comb begin
    case (word)
      WORD_ID: top_value = ID_VALUE;
      WORD_STATUS: top_value = 32'd1;
      WORD_EPOCH_CTRL: top_value = {28'd0, epoch_shift};
      WORD_EPOCH: top_value = {16'd0, epoch};
      default: top_value = '0;
    endcase
  end

  // Issue the access to a partition register port
  assign cfg_valid_next = access_valid ? target[NUM_PORTS:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= cfg_valid_next;
    end
  end

  // Load the held request only with access_valid, because it comes from pclk registers
  always_ff @(posedge clk) begin
    if (access_valid) begin
      cfg_write <= access_write;
      cfg_addr <= {access_address[CFG_ADDR_W-1:2], 2'b00};
      cfg_wdata <= access_wdata;
      read_select <= access_write ? '0 : target;
      top_rdata <= top_value;
    end
  end

  // Select the read data; a partition loads its own one edge after it takes the access
  always_comb begin
    access_rdata = read_select[TOP] ? top_rdata : '0;
    for (int k = 0; k <= NUM_PORTS; k++) begin
      access_rdata |= read_select[k] ? cfg_rdata[DATA_W*k +: DATA_W] : '0;
    end
  end

endmodule
