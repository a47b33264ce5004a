// Epoch prescaler and counter

module afd_epoch
  import afd_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               shift_write,
  input  logic               epoch_write,
  input  logic [EPOCH_W-1:0] wdata,
  output logic [3:0]         epoch_shift,
  output logic [EPOCH_W-1:0] epoch
);

  localparam int PRESCALER_W = 15;
  localparam logic [3:0] SHIFT_MIN = 4'd2;

  logic [PRESCALER_W-1:0] prescaler;
  logic [3:0]             shift_used;
  logic [PRESCALER_W-1:0] period_mask;
  logic                   tick;

  // Hold the shift setting
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_shift <= EPOCH_SHIFT_RESET;
    end else if (shift_write) begin
      epoch_shift <= wdata[3:0];
    end
  end

  // Treat shifts 0 and 1 as 2 to keep the period at four cycles or more
  assign shift_used = (epoch_shift < SHIFT_MIN) ? SHIFT_MIN : epoch_shift;

  always_comb begin
    for (int i = 0; i < PRESCALER_W; i++) begin
      period_mask[i] = 4'(i) < shift_used;
    end
  end

  // Count edges since the reset released
  always_ff @(posedge clk) begin
    if (rst) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 1'b1;
    end
  end

  // Tick when the low prescaler bits are all ones
  assign tick = &(prescaler | ~period_mask);

  // Advance the epoch; a register write wins over a tick
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= '0;
    end else if (epoch_write) begin
      epoch <= wdata;
    end else if (tick) begin
      epoch <= epoch + 1'b1;
    end
  end

endmodule
