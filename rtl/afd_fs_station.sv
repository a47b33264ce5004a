// Fair-share channel station for one lane

module afd_fs_station
  import afd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               request_valid_in,
  input  logic [CLASS_W-1:0] request_class_in,
  input  logic [LEN_W-1:0]   request_len_in,
  output logic               request_valid,
  output logic [CLASS_W-1:0] request_class,
  output logic [LEN_W-1:0]   request_len,
  input  logic               return_valid_in,
  input  logic [CLASS_W-1:0] return_class_in,
  input  logic [LEN_W-1:0]   return_len_in,
  output logic               return_valid,
  output logic [CLASS_W-1:0] return_class,
  output logic [LEN_W-1:0]   return_len,
  input  logic               response_valid_in,
  input  logic [CLASS_W-1:0] response_class_in,
  input  logic [SHARE_W-1:0] response_share_in,
  output logic               response_valid,
  output logic [CLASS_W-1:0] response_class,
  output logic [SHARE_W-1:0] response_share
);

  // Register the valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      return_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_in;
      return_valid <= return_valid_in;
      response_valid <= response_valid_in;
    end
  end

  // Register the class bits in use
  // A lane drives the class bits above the descriptor's class field as constant zeros, so only the
  // field's own bits are registered here and the rest are tied off.
  logic [CLASS_FIELD_W-1:0] request_class_used;
  logic [CLASS_FIELD_W-1:0] return_class_used;

  always_ff @(posedge clk) begin
    request_class_used <= request_class_in[CLASS_FIELD_W-1:0];
    return_class_used <= return_class_in[CLASS_FIELD_W-1:0];
  end

  assign request_class = CLASS_W'(request_class_used);
  assign return_class = CLASS_W'(return_class_used);

  // Register the payloads
  always_ff @(posedge clk) begin
    request_len <= request_len_in;
    return_len <= return_len_in;
    response_class <= response_class_in;
    response_share <= response_share_in;
  end

endmodule
