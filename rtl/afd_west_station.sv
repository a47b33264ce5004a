// West descriptor station

module afd_west_station
  import afd_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        accept,
  input  logic [NUM_PORTS-1:0]        desc_valid,
  input  logic [NUM_PORTS*DESC_W-1:0] desc_data,
  output logic [NUM_PORTS-1:0]        valid_next,
  output logic [NUM_PORTS-1:0]        station_valid,
  output logic [NUM_PORTS*DESC_W-1:0] station_data
);

  // Drop descriptors until the reset timeline reaches the accept edge
  assign valid_next = accept ? desc_valid : '0;

  // Register the descriptors
  always_ff @(posedge clk) begin
    if (rst) begin
      station_valid <= '0;
    end else begin
      station_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    station_data <= desc_data;
  end

endmodule
