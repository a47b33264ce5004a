// Top reset synchronizers and registers

module afd_top_reset
  import afd_pkg::*;
(
  input  logic               clk,
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               presetn,
  output logic               core_reset,
  output logic               top_reset,
  output logic [NUM_PORTS:0] partition_reset,
  output logic [NUM_PORTS:0] gate_force,
  output logic               accept,
  output logic               core_ready,
  output logic               apb_reset,
  output logic               apb_reset_clk
);

  // Edge 3 of the reset timeline clears the counter, so it holds n - 3 after edge n
  localparam int ACCEPT_LAST = ACCEPT_EDGE - 5;
  localparam int ACCEPT_COUNT_W = $clog2(ACCEPT_EDGE);

  logic                      core_release;
  logic                      apb_release;
  logic                      apb_release_clk;
  logic [NUM_PORTS:0]        reset_hold;
  logic [ACCEPT_COUNT_W-1:0] accept_count;

  // Synchronize the resets
  afd_sync u_core_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n),
    .q   (core_release)
  );

  afd_sync u_apb_sync (
    .clk (pclk),
    .rst (1'b0),
    .d   (presetn),
    .q   (apb_release)
  );

  // The clk half of the register handshake takes the APB reset from the slave's own synchronized reset, so that it
  // enters and leaves the reset after the pclk half: nothing that the slave samples under a pending acknowledge
  // changes before the slave is in reset.
  afd_sync u_apb_clk_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_release),
    .q   (apb_release_clk)
  );

  assign core_reset = ~core_release;
  assign apb_reset = ~apb_release;
  assign apb_reset_clk = ~apb_release_clk;

  // Register the core reset for the top and for each partition
  always_ff @(posedge clk) begin
    top_reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    partition_reset <= {(NUM_PORTS + 1){core_reset}};
    reset_hold <= partition_reset;
  end

  // Hold the root gates open one edge past the release so that busy can take over
  assign gate_force = partition_reset | reset_hold;

  // Count edges up to the first accepted descriptor
  always_ff @(posedge clk) begin
    if (top_reset) begin
      accept_count <= '0;
      accept <= 1'b0;
    end else if (!accept) begin
      accept_count <= accept_count + 1'b1;
      accept <= accept_count == ACCEPT_COUNT_W'(ACCEPT_LAST);
    end
  end

  assign core_ready = accept & ~core_reset;

endmodule
