// East verdict station

module afd_east_station
  import afd_pkg::*;
(
  input  logic                           clk,
  input  logic [NUM_PORTS-1:0]           lane_reset,
  input  logic [NUM_PORTS*VERDICT_W-1:0] lane_verdict,
  output logic [NUM_PORTS*VERDICT_W-1:0] verdict_data
);

  // Merge the lane verdicts, blanking a lane in reset
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (lane_reset[p]) begin
        verdict_data[VERDICT_W*p +: VERDICT_W] <= '0;
      end else begin
        verdict_data[VERDICT_W*p +: VERDICT_W] <= lane_verdict[VERDICT_W*p +: VERDICT_W];
      end
    end
  end

endmodule
