// Flow record bank, 128 x 64 two-port

module afd_sram_128x64
  import afd_pkg::*;
(
  input  logic                clk,
  input  logic                test_enable,
  input  logic                read_enable,
  input  logic [ROW_W-1:0]    read_row,
  output logic [RECORD_W-1:0] read_data,
  input  logic                write_enable,
  input  logic [ROW_W-1:0]    write_row,
  input  logic [RECORD_W-1:0] write_data
);

  logic read_clock;
  logic write_clock;

  // Gate each port clock with its enable
  afd_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gclk        (read_clock)
  );

  afd_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gclk        (write_clock)
  );

  // Write whole records only
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_row),
    .waddr_in  (write_row),
    .wmask_in  ({RECORD_W{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

endmodule
