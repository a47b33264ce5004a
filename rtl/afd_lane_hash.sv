// Flow key CRC-32

module afd_lane_hash
  import afd_pkg::*;
(
  input  logic [KEY_W-1:0] key,
  output logic [31:0]      crc
);

  // Reflected IEEE 802.3 polynomial
  localparam logic [31:0] POLY = 32'hEDB8_8320;

  // Run the zlib CRC-32 bit by bit, byte 0 first, least significant bit first
  function automatic logic [31:0] crc_serial(input logic [KEY_W-1:0] data);
    logic [31:0] state;
    state = '1;
    for (int i = 0; i < KEY_W; i++) begin
      if (state[0] ^ data[i]) begin
        state = (state >> 1) ^ POLY;
      end else begin
        state = state >> 1;
      end
    end
    return ~state;
  endfunction

  localparam logic [31:0] CRC_OF_ZERO = crc_serial('0);

  // Find the key bits that feed one CRC bit
  function automatic logic [KEY_W-1:0] crc_taps(input logic [4:0] bit_index);
    logic [KEY_W-1:0] taps;
    logic [31:0]      column;
    for (int i = 0; i < KEY_W; i++) begin
      column = crc_serial(KEY_W'(1) << i) ^ CRC_OF_ZERO;
      taps[i] = column[bit_index];
    end
    return taps;
  endfunction

  // Reduce each CRC bit as one balanced XOR tree
  for (genvar k = 0; k < 32; k++) begin : g_bit
    localparam logic [KEY_W-1:0] TAPS = crc_taps(5'(k));
    assign crc[k] = ^(key & TAPS) ^ CRC_OF_ZERO[k];
  end

endmodule
