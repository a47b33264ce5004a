// Fair-share token buckets of one port

module afd_fairshare_bucket
  import afd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [NUM_CLASSES-1:0]                request_select,
  input  logic [LEN_W-1:0]                      request_length,
  input  logic [NUM_CLASSES-1:0]                return_select,
  input  logic [LEN_W-1:0]                      return_length,
  input  logic [NUM_CLASSES-1:0][REFILL_W-1:0]  refill,
  input  logic [NUM_CLASSES-1:0]                refill_active,
  input  logic [NUM_CLASSES-1:0][BUCKET_W-1:0]  burst_low,
  input  logic [NUM_CLASSES-1:0][BUCKET_W+1:0]  refill_less_burst,
  input  logic [NUM_CLASSES-1:0][BUCKET_W+1:0]  refill_plus_burst,
  input  logic [NUM_CLASSES-1:0][BURST_W-1:0]   burst,
  output logic [NUM_CLASSES-1:0][BUCKET_W-1:0]  level,
  output logic [BUCKET_W-1:0]                   request_level,
  output logic [BUCKET_W-1:0]                   request_previous,
  output logic                                  refill_due
);

  // Carry-save width: one guard bit above the 21-bit level, one for the limit tests
  localparam int SUM_W = BUCKET_W + 2;

  logic [NUM_CLASSES-1:0][BUCKET_W-1:0] level_next;
  logic [NUM_CLASSES-1:0][BUCKET_W-1:0] error_previous;
  logic [NUM_CLASSES-1:0]               topped;
  logic [BUCKET_W-1:0]                  level_pick;
  logic [BUCKET_W-1:0]                  previous_pick;

  for (genvar c = 0; c < NUM_CLASSES; c++) begin : g_class
    logic [SUM_W-1:0] stored;
    logic [SUM_W-1:0] credit;
    logic [SUM_W-1:0] debit;
    logic [SUM_W-1:0] base_sum;
    logic [SUM_W-1:0] base_carry;
    logic [SUM_W-1:0] refill_word;
    logic [SUM_W-1:0] total_sum;
    logic [SUM_W-1:0] total_carry;
    logic [SUM_W-1:0] high_sum;
    logic [SUM_W-1:0] high_carry;
    logic [SUM_W-1:0] low_sum;
    logic [SUM_W-1:0] low_carry;
    logic [BUCKET_W-1:0] total;
    logic [SUM_W-1:0] above;
    logic [SUM_W-1:0] below;
    logic             full;
    logic             empty;

    // Gate this class's request and return; the request enters inverted with a carry-in of one
    assign stored = SUM_W'($signed(level[c]));
    assign credit = return_select[c] ? SUM_W'(return_length) : '0;
    assign debit = request_select[c] ? ~SUM_W'(request_length) : '1;

    // Compress level, return and request into two rows
    assign base_sum = stored ^ credit ^ debit;
    assign base_carry = ((stored & credit) | (stored & debit) | (credit & debit)) << 1;

    // Add the refill, and the refill less and plus the burst for the limit tests
    assign refill_word = SUM_W'(refill[c]);
    assign total_sum = base_sum ^ base_carry ^ refill_word;
    assign total_carry = ((base_sum & base_carry) | (base_sum & refill_word) | (base_carry & refill_word)) << 1;
    assign high_sum = base_sum ^ base_carry ^ refill_less_burst[c];
    assign high_carry = ((base_sum & base_carry) | (base_sum & refill_less_burst[c]) | (base_carry & refill_less_burst[c])) << 1;
    assign low_sum = base_sum ^ base_carry ^ refill_plus_burst[c];
    assign low_carry = ((base_sum & base_carry) | (base_sum & refill_plus_burst[c]) | (base_carry & refill_plus_burst[c])) << 1;

    assign total = BUCKET_W'(total_sum + total_carry + SUM_W'(1));
    assign above = high_sum + high_carry + SUM_W'(1);
    assign below = low_sum + low_carry + SUM_W'(1);

    // Clamp to the burst on either side
    assign full = !above[SUM_W-1];
    assign empty = below[SUM_W-1];

    always_comb begin
      if (full) begin
        level_next[c] = BUCKET_W'(burst[c]);
      end else if (empty) begin
        level_next[c] = burst_low[c];
      end else begin
        level_next[c] = total;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        level[c] <= BUCKET_W'(BURST_RESET);
      end else begin
        level[c] <= level_next[c];
      end
    end

    // Keep the level after each request as the next request's previous error
    always_ff @(posedge clk) begin
      if (rst) begin
        error_previous[c] <= BUCKET_W'(BURST_RESET);
      end else if (request_select[c]) begin
        error_previous[c] <= level_next[c];
      end
    end

    // Note a bucket left at its burst, for the refill test below
    always_ff @(posedge clk) begin
      if (rst) begin
        topped[c] <= 1'b1;
      end else begin
        topped[c] <= full;
      end
    end
  end

  // Pick the new level and the previous error of the request class
  always_comb begin
    level_pick = '0;
    previous_pick = '0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      level_pick |= level_next[c] & {BUCKET_W{request_select[c]}};
      previous_pick |= error_previous[c] & {BUCKET_W{request_select[c]}};
    end
  end

  always_ff @(posedge clk) begin
    request_level <= level_pick;
    request_previous <= previous_pick;
  end

  // Flag a bucket that refill will still raise
  assign refill_due = |(~topped & refill_active);

endmodule
