// Lane flow-record pipeline

module afd_lane_record
  import afd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 hash_valid,
  input  logic                 hash_policed,
  input  logic [BANKS-1:0]     hash_read,
  input  logic [BANK_W-1:0]    hash_bank,
  input  logic [ROW_W-1:0]     hash_row,
  input  logic [CLASS_W-1:0]   hash_class,
  input  logic [LEN_W-1:0]     hash_len,
  input  logic [EPOCH_W-1:0]   hash_epoch,
  output logic                 clearing,
  output logic                 advance,
  output logic                 update_valid,
  output logic                 update_policed,
  output logic [CLASS_W-1:0]   update_class,
  output logic [LEN_W-1:0]     update_len,
  output logic [RATE_W-1:0]    update_rate,
  output logic [RATE_W-1:0]    update_shadow,
  output logic                 busy
);

  localparam int ADDRESS_W = BANK_W + ROW_W;
  localparam int SHIFT_W = 5;
  localparam int SHADOW_EPOCH_W = EPOCH_W - 2;

  // Read stage (M), macro read in flight
  logic                      read_valid;
  logic                      read_policed;
  logic [BANK_W-1:0]         read_bank;
  logic [ROW_W-1:0]          read_row;
  logic [CLASS_W-1:0]        read_class;
  logic [LEN_W-1:0]          read_len;
  logic [EPOCH_W-1:0]        read_epoch;
  logic                      read_match_two;
  logic                      read_match_three;

  // Record stage (R)
  logic                      record_valid;
  logic                      record_policed;
  logic [BANK_W-1:0]         record_bank;
  logic [ROW_W-1:0]          record_row;
  logic [CLASS_W-1:0]        record_class;
  logic [LEN_W-1:0]          record_len;
  logic [EPOCH_W-1:0]        record_epoch;
  logic [RATE_W-1:0]         record_rate;
  logic [RATE_W-1:0]         record_shadow;
  logic [SHIFT_W-1:0]        record_rate_shift;
  logic [SHIFT_W-1:0]        record_shadow_shift;
  logic                      record_match_one;
  logic                      record_tick;
  logic                      record_shadow_tick;

  // Update stage (U), also the macro write port
  logic                      write_valid;
  logic                      write_policed;
  logic [BANKS-1:0]          write_enable;
  logic [BANK_W-1:0]         write_bank;
  logic [ROW_W-1:0]          write_row;
  logic [STAMP_W-1:0]        write_stamp;
  logic [RATE_W-1:0]         write_rate;
  logic [RATE_W-1:0]         write_shadow;
  logic [CLASS_W-1:0]        write_class;
  logic [LEN_W-1:0]          write_len;
  logic [RECORD_W-1:0]       write_data;

  // Same-flow bypass
  logic [RECORD_W-1:0]       hold_data;
  logic [RECORD_W-1:0]       bank_data [BANKS];
  logic [RECORD_W-1:0]       selected_data;
  logic [STAMP_W-1:0]        selected_stamp;
  logic [EPOCH_W-1:0]        rate_elapsed;
  logic [SHADOW_EPOCH_W-1:0] shadow_elapsed;
  logic [SHIFT_W-1:0]        rate_shift;
  logic [SHIFT_W-1:0]        shadow_shift;

  // Update loop
  logic [RATE_W-1:0]         rate_from_record;
  logic [RATE_W-1:0]         shadow_from_record;
  logic [RATE_W-1:0]         rate_from_loop;
  logic [RATE_W-1:0]         shadow_from_loop;
  logic [RATE_W-1:0]         rate_decayed;
  logic [RATE_W-1:0]         shadow_decayed;
  logic [RATE_W:0]           rate_sum;
  logic [RATE_W:0]           shadow_sum;
  logic [RATE_W-1:0]         rate_next;
  logic [RATE_W-1:0]         shadow_next;

  logic [ADDRESS_W-1:0]      hash_address;
  logic [ADDRESS_W-1:0]      read_address;
  logic [ADDRESS_W-1:0]      record_address;
  logic [ADDRESS_W-1:0]      write_address;

  assign hash_address = {hash_bank, hash_row};
  assign read_address = {read_bank, read_row};
  assign record_address = {record_bank, record_row};
  assign write_address = {write_bank, write_row};
  assign write_data = {write_stamp, write_shadow, write_rate};

  // Instantiate the record banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    afd_sram_128x64 u_sram (
      .clk          (clk),
      .test_enable  (scan_en),
      .read_enable  (hash_read[b]),
      .read_row     (hash_row),
      .read_data    (bank_data[b]),
      .write_enable (write_enable[b]),
      .write_row    (write_row),
      .write_data   (write_data)
    );
  end

  // Register the read stage and its bypass matches
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_policed <= 1'b0;
    end else begin
      read_valid <= hash_valid;
      read_policed <= hash_policed;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      read_bank <= hash_bank;
      read_row <= hash_row;
      read_class <= hash_class;
      read_len <= hash_len;
      read_epoch <= hash_epoch;
      read_match_two <= record_policed & (hash_address == record_address);
      read_match_three <= write_policed & (hash_address == write_address);
    end
  end

  // Take the newest copy of the record: two back from U, three back from the hold register
  always_comb begin
    if (read_match_two) begin
      selected_data = write_data;
    end else if (read_match_three) begin
      selected_data = hold_data;
    end else begin
      selected_data = bank_data[read_bank];
    end
  end

  // Compute the decay shifts; 24 and above clear the value
  assign selected_stamp = selected_data[RECORD_W-1 -: STAMP_W];
  assign rate_elapsed = read_epoch - selected_stamp;
  assign shadow_elapsed = read_epoch[EPOCH_W-1:2] - selected_stamp[STAMP_W-1:2];
  assign rate_shift = rate_elapsed[SHIFT_W-1:0] | {SHIFT_W{|rate_elapsed[EPOCH_W-1:SHIFT_W]}};
  assign shadow_shift = shadow_elapsed[SHIFT_W-1:0] | {SHIFT_W{|shadow_elapsed[SHADOW_EPOCH_W-1:SHIFT_W]}};

  // Register the record stage
  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_policed <= 1'b0;
    end else begin
      record_valid <= read_valid;
      record_policed <= read_policed;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      record_bank <= read_bank;
      record_row <= read_row;
      record_class <= read_class;
      record_len <= read_len;
      record_epoch <= read_epoch;
      record_rate <= selected_data[RATE_W-1:0];
      record_shadow <= selected_data[2*RATE_W-1:RATE_W];
      record_rate_shift <= rate_shift;
      record_shadow_shift <= shadow_shift;
      record_match_one <= record_policed & (read_address == record_address);
      record_tick <= read_epoch != record_epoch;
      record_shadow_tick <= read_epoch[EPOCH_W-1:2] != record_epoch[EPOCH_W-1:2];
    end
  end

  // Decay the record read from the banks by its registered shift
  assign rate_from_record = record_rate >> record_rate_shift;
  assign shadow_from_record = record_shadow >> record_shadow_shift;

  // Decay the record looped back from U by at most one epoch step
  assign rate_from_loop = record_tick ? write_rate >> 1 : write_rate;
  assign shadow_from_loop = record_shadow_tick ? write_shadow >> 1 : write_shadow;

  // Select the loop for back-to-back packets of one record
  assign rate_decayed = record_match_one ? rate_from_loop : rate_from_record;
  assign shadow_decayed = record_match_one ? shadow_from_loop : shadow_from_record;

  // Add the length and saturate
  assign rate_sum = {1'b0, rate_decayed} + (RATE_W + 1)'(record_len);
  assign shadow_sum = {1'b0, shadow_decayed} + (RATE_W + 1)'(record_len);
  assign rate_next = rate_sum[RATE_W] ? '1 : rate_sum[RATE_W-1:0];
  assign shadow_next = shadow_sum[RATE_W] ? '1 : shadow_sum[RATE_W-1:0];

  // Register the update; during the row clear it writes zeros to every row of every bank
  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b1;
      write_valid <= 1'b0;
      write_policed <= 1'b0;
      write_enable <= '1;
      write_row <= '0;
      write_stamp <= '0;
      write_rate <= '0;
      write_shadow <= '0;
    end else if (clearing) begin
      write_row <= write_row + 1'b1;
      if (write_row == ROW_W'(INIT_ROWS - 1)) begin
        clearing <= 1'b0;
        write_enable <= '0;
      end
    end else begin
      write_valid <= record_valid;
      write_policed <= record_policed;
      for (int b = 0; b < BANKS; b++) begin
        write_enable[b] <= record_policed & (record_bank == BANK_W'(b));
      end
      if (record_policed) begin
        write_row <= record_row;
        write_stamp <= record_epoch;
        write_rate <= rate_next;
        write_shadow <= shadow_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_policed) begin
      write_bank <= record_bank;
    end
    if (record_valid) begin
      write_class <= record_class;
      write_len <= record_len;
    end
  end

  // Keep the update three packets back
  always_ff @(posedge clk) begin
    if (write_policed) begin
      hold_data <= write_data;
    end
  end

  assign advance = record_policed;
  assign update_valid = write_valid;
  assign update_policed = write_policed;
  assign update_class = write_class;
  assign update_len = write_len;
  assign update_rate = write_rate;
  assign update_shadow = write_shadow;
  assign busy = clearing | read_valid | record_valid | write_valid;

endmodule
