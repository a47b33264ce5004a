// Fair-share registers per class

module afd_fairshare_share
  import afd_pkg::*;
(
  input  logic                                                 clk,
  input  logic                                                 rst,
  input  logic [NUM_PORTS-1:0][NUM_CLASSES-1:0]                increment_select,
  input  logic [NUM_PORTS-1:0][INC_W-1:0]                      increment,
  input  logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share_min,
  input  logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share_max,
  output logic [NUM_CLASSES-1:0][SHARE_W-1:0]                  share
);

  localparam int SUM_W = INC_W + $clog2(NUM_PORTS + 1);

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [NUM_PORTS-1:0]              hit;
    logic [NUM_PORTS-1:0][SUM_W-1:0]   term;
    logic [SUM_W-1:0]                  row_sum;
    logic [SUM_W-1:0]                  row_carry;
    logic [SUM_W-1:0]                  row_next;
    logic [SUM_W-1:0]                  limit_high;
    logic [SUM_W-1:0]                  limit_low;
    logic [SUM_W-1:0]                  high_sum;
    logic [SUM_W-1:0]                  high_carry;
    logic [SUM_W-1:0]                  low_sum;
    logic [SUM_W-1:0]                  low_carry;
    logic [SHARE_W-1:0]                total;
    logic [SUM_W-1:0]                  above;
    logic [SUM_W-1:0]                  below;
    logic [SHARE_W-1:0]                share_next;

    // Gate the increments of this class
    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign hit[p] = increment_select[p][c];
      assign term[p] = hit[p] ? SUM_W'($signed(increment[p])) : '0;
    end

    // Compress the share and every increment into two rows
    always_comb begin
      row_sum = SUM_W'(share[c]);
      row_carry = term[0];
      for (int p = 1; p < NUM_PORTS; p++) begin
        row_next = row_sum ^ row_carry ^ term[p];
        row_carry = ((row_sum & row_carry) | (row_sum & term[p]) | (row_carry & term[p])) << 1;
        row_sum = row_next;
      end
    end

    // Test both limits beside the final add, with the total subtracted from the upper limit
    assign limit_high = SUM_W'(share_max[c]);
    assign limit_low = ~SUM_W'(share_min[c]);
    assign high_sum = ~row_sum ^ ~row_carry ^ limit_high;
    assign high_carry = ((~row_sum & ~row_carry) | (~row_sum & limit_high) | (~row_carry & limit_high)) << 1;
    assign low_sum = row_sum ^ row_carry ^ limit_low;
    assign low_carry = ((row_sum & row_carry) | (row_sum & limit_low) | (row_carry & limit_low)) << 1;

    assign total = SHARE_W'(row_sum + row_carry);
    assign above = high_sum + high_carry + SUM_W'(2);
    assign below = low_sum + low_carry + SUM_W'(1);

    // Clamp to the configured range
    always_comb begin
      if (above[SUM_W-1]) begin
        share_next = share_max[c];
      end else if (below[SUM_W-1]) begin
        share_next = share_min[c];
      end else begin
        share_next = total;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        share[c] <= '1;
      end else if (|hit) begin
        share[c] <= share_next;
      end
    end
  end

endmodule
