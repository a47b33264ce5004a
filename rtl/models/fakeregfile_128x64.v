// Two-port register file model, 128 x 64

module fakeregfile_128x64 (
  output wire [63:0] rdata_out,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wmask_in,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire        wclk,
  input  wire        rclk
);

  reg [63:0] mem [0:127];
  reg [63:0] read_data;
  reg        read_unknown;
  reg [6:0]  read_row;
  reg [6:0]  write_row;
  real       read_time;
  real       write_time;
  real       late_collision_time;
  integer    i;

  initial begin
    read_unknown = 1'b0;
    read_row = 7'd0;
    write_row = 7'd0;
    read_time = -1.0;
    write_time = -1.0;
    late_collision_time = -2.0;
  end

  // The macro leaves a read of a row written on the same edge undefined. Both port
  // processes note the time and row of their last access with blocking assignments, so
  // whichever runs second in the time step sees the other. Real time keeps this
  // independent of the time unit that the model inherits.
  /* verilator lint_off BLKSEQ */

  // Write the masked bits; an unknown enable or address corrupts the array
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] <= 64'bx;
      end
    end else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_row = waddr_in;
      write_time = $realtime;
      if (read_time == $realtime && read_row == waddr_in) begin
        late_collision_time = $realtime;
      end
    end
  end

  // Register the read data; it holds while the read enable is low
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      read_unknown <= 1'b1;
    end else if (ren_in) begin
      read_row = raddr_in;
      read_time = $realtime;
      read_unknown <= write_time == $realtime && write_row == raddr_in;
      read_data <= mem[raddr_in];
    end
  end

  /* verilator lint_on BLKSEQ */

  assign rdata_out = (read_unknown || late_collision_time == read_time) ? 64'bx : read_data;

endmodule
