// Fair-share increment of one port

module afd_fairshare_pi
  import afd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [NUM_CLASSES-1:0]                select,
  input  logic [BUCKET_W:0]                     change,
  input  logic [BUCKET_W:0]                     offset,
  input  logic [NUM_CLASSES-1:0]                under,
  input  logic [GAIN_W-1:0]                     kp,
  input  logic [GAIN_W-1:0]                     ki,
  output logic [NUM_CLASSES-1:0]                increment_select,
  output logic [INC_W-1:0]                      increment
);

  localparam int DIFF_W = BUCKET_W + 1;
  localparam int SUM_W = BUCKET_W + 2;
  localparam logic signed [SUM_W-1:0] INC_MAX = SUM_W'((1 << (INC_W - 1)) - 1);
  localparam logic signed [SUM_W-1:0] INC_MIN = -SUM_W'(1 << (INC_W - 1));

  logic                     windup_hold;
  logic signed [DIFF_W-1:0] proportional;
  logic signed [DIFF_W-1:0] integral_raw;
  logic signed [DIFF_W-1:0] integral;
  logic signed [SUM_W-1:0]  total;
  logic [INC_W-1:0]         increment_next;
  logic [DIFF_W-1:0]        integral_mask;
  logic                     integral_positive;
  logic [SUM_W-INC_W:0]     total_high;

  assign windup_hold = |(select & under);

  // Shift the differences into the proportional and integral terms
  assign proportional = $signed(change) >>> kp;
  assign integral_raw = $signed(offset) >>> ki;

  // Test the integral term for a positive value beside the shift
  assign integral_mask = {DIFF_W{1'b1}} << ki;
  assign integral_positive = !offset[DIFF_W-1] && (|(offset & integral_mask));

  // Drop a positive integral term while any port of the class is under the reference
  assign integral = (windup_hold && integral_positive) ? '0 : integral_raw;

  // Add and clamp to the increment width
  assign total = SUM_W'(proportional) + SUM_W'(integral);

  assign total_high = total[SUM_W-1:INC_W-1];

  always_comb begin
    if ((total_high == '0) || (total_high == '1)) begin
      increment_next = total[INC_W-1:0];
    end else if (total[SUM_W-1]) begin
      increment_next = INC_MIN[INC_W-1:0];
    end else begin
      increment_next = INC_MAX[INC_W-1:0];
    end
  end

  // Register the increment and its class
  always_ff @(posedge clk) begin
    if (rst) begin
      increment_select <= '0;
    end else begin
      increment_select <= select;
    end
  end

  always_ff @(posedge clk) begin
    increment <= increment_next;
  end

endmodule
