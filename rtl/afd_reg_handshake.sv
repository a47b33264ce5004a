// Register request handshake between pclk and clk

module afd_reg_handshake
  import afd_pkg::*;
(
  input  logic              pclk,
  input  logic              apb_reset,
  input  logic              req,
  output logic              ack_synced,
  input  logic              clk,
  input  logic              apb_reset_clk,
  input  logic              core_reset,
  input  logic              core_ready,
  output logic              access_valid,
  input  logic [DATA_W-1:0] access_rdata,
  output logic              ack_error,
  output logic [DATA_W-1:0] ack_rdata
);

  // The register block returns read data on the fourth edge after access_valid rises
  localparam int ACCESS_STAGES = 3;

  logic                     req_synced;
  logic                     ack;
  logic                     take;
  logic [ACCESS_STAGES-1:0] pending;
  logic                     cut;
  logic                     failed;

  // Synchronize the request into clk and the acknowledge into pclk
  afd_sync u_req_sync (
    .clk (clk),
    .rst (apb_reset_clk),
    .d   (req),
    .q   (req_synced)
  );

  afd_sync u_ack_sync (
    .clk (pclk),
    .rst (apb_reset),
    .d   (ack),
    .q   (ack_synced)
  );

  // Take a new request when the previous one has been released
  assign take = req_synced & ~ack & ~access_valid & ~(|pending);

  // Fail an access that a core reset meets before its read data is captured
  // A partition clears its read data register a few edges after the core reset starts, so the access cannot
  // report OKAY once the synchronized reset has been seen.
  assign failed = cut | core_reset;

  // Run the access for a fixed number of edges
  always_ff @(posedge clk) begin
    if (apb_reset_clk) begin
      access_valid <= 1'b0;
      pending <= '0;
      cut <= 1'b0;
    end else begin
      access_valid <= take & core_ready;
      pending <= {pending[ACCESS_STAGES-2:0], access_valid};
      if (take) begin
        cut <= 1'b0;
      end else if (core_reset) begin
        cut <= 1'b1;
      end
    end
  end

  // Acknowledge, with an error during a core reset and its extension
  // Read data is zero after an error and after a write, so the slave passes it on unchanged.
  always_ff @(posedge clk) begin
    if (apb_reset_clk) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
      ack_rdata <= '0;
    end else if (take & ~core_ready) begin
      ack <= 1'b1;
      ack_error <= 1'b1;
      ack_rdata <= '0;
    end else if (pending[ACCESS_STAGES-1]) begin
      ack <= 1'b1;
      ack_error <= failed;
      ack_rdata <= failed ? '0 : access_rdata;
    end else if (!req_synced) begin
      ack <= 1'b0;
      ack_error <= 1'b0;
    end
  end

endmodule
