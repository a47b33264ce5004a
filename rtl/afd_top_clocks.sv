// Partition root clock gates

module afd_top_clocks
  import afd_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic [NUM_PORTS-1:0] desc_next,
  input  logic [NUM_PORTS-1:0] desc_now,
  input  logic [NUM_PORTS-1:0] response_next,
  input  logic [NUM_PORTS-1:0] response_now,
  input  logic [NUM_PORTS-1:0] request_next,
  input  logic [NUM_PORTS-1:0] request_now,
  input  logic [NUM_PORTS-1:0] return_next,
  input  logic [NUM_PORTS-1:0] return_now,
  input  logic [NUM_PORTS:0]   cfg_next,
  input  logic [NUM_PORTS:0]   cfg_now,
  input  logic [NUM_PORTS:0]   busy,
  input  logic [NUM_PORTS:0]   gate_force,
  output logic [NUM_PORTS-1:0] lane_clk,
  output logic                 fairshare_clk
);

  logic [NUM_PORTS:0] activity;
  logic [NUM_PORTS:0] gate_enable;

  // Collect the inputs each partition takes at this edge or the next
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      activity[p] = desc_next[p] | desc_now[p] | response_next[p] | response_now[p];
    end
    activity[NUM_PORTS] = (|request_next) | (|request_now) | (|return_next) | (|return_now);
  end

  // Register the enables next to the gates
  // The register delays the enable by one edge, so the inputs already at the partition pins and busy from the
  // previous cycle both count; together they cover every stage until the last valid bit has left.
  always_ff @(posedge clk) begin
    gate_enable <= activity | cfg_next | cfg_now | busy | gate_force;
  end

  // Gate each lane and the fair-share partition
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_lane
    afd_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[p]),
      .test_enable (scan_en),
      .gclk        (lane_clk[p])
    );
  end

  afd_clock_gate u_fairshare_gate (
    .clk         (clk),
    .enable      (gate_enable[NUM_PORTS]),
    .test_enable (scan_en),
    .gclk        (fairshare_clk)
  );

endmodule
