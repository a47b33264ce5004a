// Jabiru-AFD top-level testbench
`timescale 1ns/1ps

module jabiru_afd_tb;

  import afd_pkg::NUM_PORTS;
  import afd_pkg::NUM_CLASSES;
  import afd_pkg::CLASS_FIELD_W;
  import afd_pkg::ACCEPT_EDGE;

  // Descriptor layout and timing
  localparam int LEN_LSB = 104;
  localparam int CLASS_LSB = 118;
  localparam int LATENCY = 10;
  localparam int ACCEPT_DELAY = ACCEPT_EDGE - 1;
  localparam int UNDEFINED_CYCLES = 8;
  localparam int TAIL_CYCLES = 24;
  localparam int APB_LIMIT = 200;
  localparam int APB_RESET_PCLKS = 4;
  localparam real PCLK_PERIOD = 10.0;
  localparam real APB_DRIVE = 1.0;
  localparam int NOTE_LIMIT = 30;
  localparam int SWEEP_STEPS = 60;
  localparam int SWEEP_CORE_CYCLES = 48;

  // Operation codes
  localparam int OP_NOTE = 0;
  localparam int OP_X = 1;
  localparam int OP_P = 2;
  localparam int OP_A = 3;
  localparam int OP_D = 4;
  localparam int OP_W = 5;
  localparam int OP_C = 6;
  localparam int OP_E = 7;
  localparam int OP_WQ = 8;
  localparam int OP_CQ = 9;
  localparam int OP_M = 10;
  localparam int OP_S = 11;

  // APB outcomes
  localparam int APB_OKAY = 0;
  localparam int APB_ERROR = 1;
  localparam int APB_CUT = 2;
  localparam int APB_TIMEOUT = 3;

  // Design ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [3:0]   desc_valid;
  logic [511:0] desc_data;
  wire  [31:0]  verdict_data;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [6:0]   scan_in;
  wire  [6:0]   scan_out;

  jabiru_afd dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .desc_valid   (desc_valid),
    .desc_data    (desc_data),
    .verdict_data (verdict_data),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run settings
  string case_name;
  string in_path;
  string exp_path;
  real period;
  real half_high;
  real half_low;
  real drive_delay;
  real pclk_phase;

  // Case contents
  int op_kind [$];
  int op_first [$];
  int op_second [$];
  int op_count [$];
  logic [31:0] op_data [$];
  string op_text [$];
  int op_line [$];
  logic [127:0] desc_table [longint];
  bit desc_accepted [longint];
  logic [31:0] exp_word [int];
  bit exp_dont_care [int];
  bit undefined_cycle [int];
  int reset_start [$];
  int reset_length [$];
  int stream_port [$];
  int stream_first [$];
  int stream_last [$];
  int last_case_cycle;
  int last_exp_cycle;
  int last_desc_cycle;
  int desc_count;
  int apb_count;
  real apb_reset_ns;

  // Clock-side state
  int cycle;
  int tick_cycle;
  real tick_time;
  event tick;
  int stage_cycle;
  logic [3:0] stage_valid;
  logic [127:0] stage_data [NUM_PORTS];
  int pending_cycle;
  bit reset_fall [int];
  bit streamed [longint];
  bit reset_rise [int];
  int apb_reset_fall [int];
  bit core_released;
  int monitor_until;
  event monitor_done;
  event never;

  // APB-side state
  int pclk_cycle;
  int preset_release;
  bit apb_released;
  event ptick;
  real ptick_time;
  event psample;
  int pready_idle_run;

  // Results
  int mismatch_cycles;
  int mismatch_bytes;
  int check_errors;
  int apb_errors;
  int unknown_errors;
  int notes_shown;
  longint valid_bytes;
  int first_valid_cycle;
  int last_valid_cycle;
  int full_cycles;
  bit finished;

  // Counters and LFSR states expected from the verdicts
  localparam int COUNTER_KINDS = 4;
  localparam int ERRORS_LOCAL = 'h1F8;
  localparam int SEED_LOCAL = 'h1F4;
  localparam logic [31:0] SEED_RESET = 32'hACE1_0001;
  logic [47:0] tally [NUM_PORTS][NUM_CLASSES][COUNTER_KINDS];
  bit tally_known [NUM_PORTS][NUM_CLASSES][COUNTER_KINDS];
  logic [31:0] error_tally [NUM_PORTS];
  logic [31:0] lfsr_state [NUM_PORTS];
  bit lfsr_known [NUM_PORTS];
  bit reset_begins [int];
  int readback_errors;
  int show_limit;

  function automatic longint desc_key(int c, int p);
    return longint'(c) * NUM_PORTS + p;
  endfunction

  function automatic string op_name(int kind);
    case (kind)
      OP_X: return "X";
      OP_P: return "P";
      OP_A: return "A";
      OP_D: return "D";
      OP_W: return "W";
      OP_C: return "C";
      OP_E: return "E";
      OP_WQ: return "WQ";
      OP_CQ: return "CQ";
      OP_M: return "M";
      OP_S: return "S";
      default: return "#";
    endcase
  endfunction

  // Print the summary and the verdict, then stop
  task automatic finish_run(string reason);
    real span;
    real rate;
    if (finished) return;
    finished = 1;
    span = (last_valid_cycle >= first_valid_cycle && first_valid_cycle >= 0)
           ? real'(last_valid_cycle - first_valid_cycle + 1) : 0.0;
    rate = span > 0.0 ? real'(valid_bytes) / span : 0.0;
    $display("TB summary: %0d cycles, %0d descriptors, %0d APB accesses, %0d verdicts", cycle, desc_count, apb_count,
             valid_bytes);
    $display("TB summary: %0d mismatching cycles (%0d bytes), %0d check errors, %0d APB errors, %0d unknown values",
             mismatch_cycles, mismatch_bytes, check_errors, apb_errors, unknown_errors);
    $display("TB summary: %0d register read-back errors", readback_errors);
    if (reason == "") begin
      if (mismatch_cycles > 0) reason = {reason, $sformatf(", %0d verdict mismatches", mismatch_cycles)};
      if (check_errors > 0) reason = {reason, $sformatf(", %0d check errors", check_errors)};
      if (apb_errors > 0) reason = {reason, $sformatf(", %0d APB errors", apb_errors)};
      if (unknown_errors > 0) reason = {reason, $sformatf(", %0d unknown values", unknown_errors)};
      if (readback_errors > 0) reason = {reason, $sformatf(", %0d register read-back errors", readback_errors)};
      if (reason != "") reason = reason.substr(2, reason.len() - 1);
    end
    $display("FIGURE decisions_per_cycle %.4f", rate);
    $display("FIGURE cycles %0d", cycle);
    if (reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // Stop at a fatal error; the calling process never resumes
  task automatic stop_now(string reason);
    $display("ERROR %s", reason);
    finish_run(reason);
    @(never);
  endtask

  // Read the stimulus
  task automatic load_stimulus();
    int file;
    int number;
    int count;
    int first;
    int second;
    int length;
    string line;
    string word;
    string text;
    logic [31:0] value;
    logic [127:0] descriptor;
    file = $fopen(in_path, "r");
    if (file == 0) stop_now($sformatf("cannot open %s", in_path));
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      number++;
      word = "";
      count = $sscanf(line, "%s", word);
      if (count < 1) continue;
      if (word.substr(0, 0) == "#") begin
        text = line.substr(1, line.len() - 1);
        while (text.len() > 0 && (text.substr(0, 0) == " " || text.substr(0, 0) == "#"))
          text = text.substr(1, text.len() - 1);
        while (text.len() > 0 && (text.substr(text.len() - 1, text.len() - 1) == "\n"
                                  || text.substr(text.len() - 1, text.len() - 1) == "\r"))
          text = text.substr(0, text.len() - 2);
        if (text.len() == 0) continue;
        op_kind.push_back(OP_NOTE);
        op_first.push_back(0);
        op_second.push_back(0);
        op_count.push_back(0);
        op_data.push_back('0);
        op_text.push_back(text);
        op_line.push_back(number);
        continue;
      end
      first = 0;
      second = 0;
      length = 0;
      value = '0;
      text = "";
      case (word)
        "X", "P": begin
          count = $sscanf(line, "%s %d %d", word, first, second);
          if (count != 3 || first < 0 || second < 1) stop_now($sformatf("%s line %0d is not '%s cycle count'", in_path, number, word));
          if (word == "X") begin
            reset_start.push_back(first);
            reset_length.push_back(second);
            if (first + second + ACCEPT_DELAY > last_case_cycle) last_case_cycle = first + second + ACCEPT_DELAY;
          end else begin
            apb_reset_ns += PCLK_PERIOD * second;
            if (first > last_case_cycle) last_case_cycle = first;
          end
        end
        "A": begin
          count = $sscanf(line, "%s %d", word, first);
          if (count != 2 || first < 0) stop_now($sformatf("%s line %0d is not 'A cycle'", in_path, number));
          if (first > last_case_cycle) last_case_cycle = first;
        end
        "D": begin
          count = $sscanf(line, "%s %d %d %h", word, first, second, descriptor);
          if (count != 4 || first < 1 || second < 0 || second >= NUM_PORTS)
            stop_now($sformatf("%s line %0d is not 'D cycle port hex32'", in_path, number));
          if (desc_table.exists(desc_key(first, second)))
            stop_now($sformatf("%s line %0d drives port %0d twice in cycle %0d", in_path, number, second, first));
          desc_table[desc_key(first, second)] = descriptor;
          desc_count++;
          if (first > last_desc_cycle) last_desc_cycle = first;
          if (first + LATENCY > last_case_cycle) last_case_cycle = first + LATENCY;
        end
        "S": begin
          count = $sscanf(line, "%s %d %d %d %h", word, first, second, length, descriptor);
          if (count != 5 || first < 1 || second < 0 || second >= NUM_PORTS || length < 1)
            stop_now($sformatf("%s line %0d is not 'S cycle port count hex32'", in_path, number));
          for (int k = first; k < first + length; k++) begin
            if (desc_table.exists(desc_key(k, second)))
              stop_now($sformatf("%s line %0d drives port %0d twice in cycle %0d", in_path, number, second, k));
            desc_table[desc_key(k, second)] = descriptor;
            desc_count++;
          end
          stream_port.push_back(second);
          stream_first.push_back(first);
          stream_last.push_back(first + length - 1);
          if (first + length - 1 > last_desc_cycle) last_desc_cycle = first + length - 1;
          if (first + length - 1 + LATENCY > last_case_cycle) last_case_cycle = first + length - 1 + LATENCY;
        end
        "W", "C", "WQ", "CQ": begin
          count = $sscanf(line, "%s %h %h", word, first, value);
          if (count != 3) stop_now($sformatf("%s line %0d is not '%s address data'", in_path, number, word));
          apb_count++;
        end
        "E": begin
          count = $sscanf(line, "%s %h", word, first);
          if (count != 2) stop_now($sformatf("%s line %0d is not 'E address'", in_path, number));
          apb_count++;
        end
        "M": begin
          count = $sscanf(line, "%s %s", word, text);
          if (count != 2) stop_now($sformatf("%s line %0d is not 'M name'", in_path, number));
        end
        default: stop_now($sformatf("%s line %0d has the unknown operation '%s'", in_path, number, word));
      endcase
      case (word)
        "X": op_kind.push_back(OP_X);
        "P": op_kind.push_back(OP_P);
        "A": op_kind.push_back(OP_A);
        "D": op_kind.push_back(OP_D);
        "S": op_kind.push_back(OP_S);
        "W": op_kind.push_back(OP_W);
        "C": op_kind.push_back(OP_C);
        "E": op_kind.push_back(OP_E);
        "WQ": op_kind.push_back(OP_WQ);
        "CQ": op_kind.push_back(OP_CQ);
        default: op_kind.push_back(OP_M);
      endcase
      op_first.push_back(first);
      op_second.push_back(second);
      op_count.push_back(length);
      op_data.push_back(value);
      op_text.push_back(text);
      op_line.push_back(number);
    end
    $fclose(file);
    if (reset_start.size() == 0 || reset_start[0] != 0)
      stop_now($sformatf("%s does not begin with a core reset at cycle 0", in_path));
  endtask

  // Read the expected verdicts
  task automatic load_expected();
    int file;
    int number;
    int count;
    int at;
    string line;
    string word;
    logic [31:0] value;
    file = $fopen(exp_path, "r");
    if (file == 0) stop_now($sformatf("cannot open %s", exp_path));
    number = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0) break;
      number++;
      word = "";
      count = $sscanf(line, "%s", word);
      if (count < 1 || word.substr(0, 0) == "#") continue;
      count = $sscanf(line, "%d %s", at, word);
      if (count != 2 || at < 0) stop_now($sformatf("%s line %0d is not 'cycle hex8' or 'cycle X'", exp_path, number));
      if (exp_word.exists(at)) stop_now($sformatf("%s line %0d lists cycle %0d twice", exp_path, number, at));
      if (word == "X" || word == "x") begin
        exp_word[at] = '0;
        exp_dont_care[at] = 1;
      end else begin
        count = $sscanf(word, "%h", value);
        if (count != 1 || word.len() != 8) stop_now($sformatf("%s line %0d has a bad value '%s'", exp_path, number, word));
        exp_word[at] = value;
      end
      if (at > last_exp_cycle) last_exp_cycle = at;
    end
    $fclose(file);
  endtask

  // Judge each descriptor by the reset timeline alone
  // A descriptor is accepted from ACCEPT_EDGE after the latest core reset, unless another reset falls before its
  // verdict. Verdicts in the first cycles of every reset are undefined and are not judged.
  task automatic classify_descriptors();
    longint key;
    int at;
    int newest;
    bit accepted;
    foreach (reset_start[i]) begin
      reset_begins[reset_start[i]] = 1;
      for (int k = reset_start[i]; k < reset_start[i] + UNDEFINED_CYCLES; k++)
        undefined_cycle[k] = 1;
    end
    if (desc_table.first(key))
      do begin
        at = int'(key / NUM_PORTS);
        newest = -1;
        accepted = 0;
        foreach (reset_start[i])
          if (reset_start[i] <= at && (newest < 0 || reset_start[i] >= reset_start[newest]))
            newest = i;
        if (newest >= 0 && at >= reset_start[newest] + reset_length[newest] + ACCEPT_DELAY)
          accepted = 1;
        foreach (reset_start[i])
          if (reset_start[i] > at && reset_start[i] <= at + LATENCY)
            accepted = 0;
        desc_accepted[key] = accepted;
      end while (desc_table.next(key));
  endtask

  // Count cycles with a descriptor on every port
  task automatic count_full_cycles();
    bit full;
    full_cycles = 0;
    for (int c = 1; c <= last_desc_cycle; c++) begin
      full = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (!desc_table.exists(desc_key(c, p)) || !desc_accepted[desc_key(c, p)])
          full = 0;
      if (full) full_cycles++;
    end
  endtask

  // Clear the expected register state at a core reset
  function automatic void clear_tallies();
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int c = 0; c < NUM_CLASSES; c++)
        for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
          tally[p][c][kind] = '0;
          tally_known[p][c][kind] = 1'b1;
        end
      error_tally[p] = '0;
      lfsr_state[p] = SEED_RESET + (32'(p) << 28);
      lfsr_known[p] = 1'b1;
    end
  endfunction

  // Advance a lane LFSR by one packet
  function automatic logic [31:0] lfsr_advance(logic [31:0] state);
    for (int i = 0; i < 16; i++)
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    return state;
  endfunction

  // Count one packet into the expected counters; a don't-care verdict leaves its class counters unknown
  function automatic void count_packet(int p, logic [127:0] descriptor, bit known, bit drop);
    int packet_class;
    logic [13:0] length;
    packet_class = int'(descriptor[CLASS_LSB+:CLASS_FIELD_W]);
    length = descriptor[LEN_LSB+:14];
    if (packet_class >= NUM_CLASSES) begin
      error_tally[p] = error_tally[p] + 1;
      return;
    end
    lfsr_state[p] = lfsr_advance(lfsr_state[p]);
    if (!known) begin
      for (int kind = 0; kind < COUNTER_KINDS; kind++) tally_known[p][packet_class][kind] = 1'b0;
    end else if (drop) begin
      tally[p][packet_class][2] = tally[p][packet_class][2] + 1;
      tally[p][packet_class][3] = tally[p][packet_class][3] + 48'(length);
    end else begin
      tally[p][packet_class][0] = tally[p][packet_class][0] + 1;
      tally[p][packet_class][1] = tally[p][packet_class][1] + 48'(length);
    end
  endfunction

  // Tell whether a stream on port p has a descriptor in flight during cycles first to last
  function automatic bit stream_meets(int p, int first, int last);
    foreach (stream_port[i])
      if (stream_port[i] == p && stream_first[i] <= last && stream_last[i] + LATENCY >= first)
        return 1'b1;
    return 1'b0;
  endfunction

  // Follow register writes into the expected counters and LFSR states
  // A counter written while a stream runs on its lane leaves the tally, because the packet update that the write
  // replaces depends on the edge of the write. The case's own reads check it instead.
  function automatic void note_write(logic [11:0] address, logic [31:0] data, int status, int started);
    int p;
    int local_address;
    int c;
    int kind;
    if (address < 12'h400 || status == APB_ERROR) return;
    p = int'(address[11:9]) - 2;
    if (p >= NUM_PORTS) return;
    local_address = int'(address[8:2]) * 4;
    if (local_address == SEED_LOCAL) begin
      lfsr_state[p] = data | 32'h1;
      lfsr_known[p] = status == APB_OKAY;
      return;
    end
    c = local_address / 32;
    kind = (local_address / 8) % COUNTER_KINDS;
    if (c >= NUM_CLASSES) return;
    if (status != APB_OKAY || stream_meets(p, started, tick_cycle)) tally_known[p][c][kind] = 1'b0;
    else if (address[2]) tally[p][c][kind][47:32] = data[15:0];
    else tally[p][c][kind][31:0] = data;
  endfunction

  // Report one independent check failure
  function automatic void check_failed(string message);
    check_errors++;
    if (check_errors <= show_limit) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void unknown_seen(string message);
    unknown_errors++;
    if (unknown_errors <= show_limit) $display("ERROR cycle %0d: unknown value on %s", cycle, message);
  endfunction

  // Check verdict_data in the middle of a cycle
  function automatic void check_verdicts(int k);
    logic [31:0] actual;
    logic [31:0] expected;
    logic [7:0] verdict;
    logic [127:0] descriptor;
    logic [3:0] sent_class;
    longint key;
    bit listed;
    bit dont_care;
    bit judged;
    int wrong;
    int valid_ports;

    actual = verdict_data;
    listed = exp_word.exists(k);
    dont_care = listed && exp_dont_care.exists(k);
    expected = listed ? exp_word[k] : 32'h0;
    judged = !dont_care && !undefined_cycle.exists(k);
    if (reset_begins.exists(k)) clear_tallies();

    // Look for unknown bits
    if (core_released && $isunknown(actual)) unknown_seen($sformatf("verdict_data (%h)", actual));

    // Compare with the expected verdicts
    if (!dont_care && actual !== expected) begin
      wrong = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        if (actual[8*p+:8] !== expected[8*p+:8]) wrong++;
      mismatch_cycles++;
      mismatch_bytes += wrong;
      if (mismatch_cycles <= show_limit)
        $display("MISMATCH cycle %0d: expected p0 %h p1 %h p2 %h p3 %h, got p0 %h p1 %h p2 %h p3 %h", k,
                 expected[7:0], expected[15:8], expected[23:16], expected[31:24],
                 actual[7:0], actual[15:8], actual[23:16], actual[31:24]);
    end

    // Count don't-care verdicts of accepted descriptors as unknown
    if (!judged) begin
      if (!undefined_cycle.exists(k))
        for (int p = 0; p < NUM_PORTS; p++) begin
          key = desc_key(k - LATENCY, p);
          if (desc_table.exists(key) && desc_accepted[key]) count_packet(p, desc_table[key], 1'b0, 1'b0);
        end
      return;
    end

    // Check every byte against its descriptor and the verdict layout
    valid_ports = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      verdict = actual[8*p+:8];
      key = desc_key(k - LATENCY, p);
      if (verdict[7] === 1'b1) begin
        valid_ports++;
        valid_bytes++;
        if (first_valid_cycle < 0) first_valid_cycle = k;
        last_valid_cycle = k;
        if (int'(verdict[3:0]) >= (1 << CLASS_FIELD_W))
          check_failed($sformatf("port %0d verdict %h has a class outside the descriptor field", p, verdict));
        if (int'(verdict[3:0]) >= NUM_CLASSES && verdict[6:4] !== 3'b000)
          check_failed($sformatf("port %0d verdict %h polices an out-of-range class", p, verdict));
        if (verdict[6] === 1'b1 && verdict[5] !== 1'b1)
          check_failed($sformatf("port %0d verdict %h drops without over", p, verdict));
        if (k < LATENCY || !desc_table.exists(key)) begin
          check_failed($sformatf("port %0d verdict %h has no descriptor %0d cycles earlier", p, verdict, LATENCY));
        end else begin
          descriptor = desc_table[key];
          sent_class = 4'(descriptor[CLASS_LSB+:CLASS_FIELD_W]);
          count_packet(p, descriptor, 1'b1, verdict[6] === 1'b1);
          if (!desc_accepted[key])
            check_failed($sformatf("port %0d verdict %h for the descriptor of cycle %0d, which is not accepted", p, verdict,
                                   k - LATENCY));
          else if (verdict[3:0] !== sent_class)
            check_failed($sformatf("port %0d verdict %h carries class %0d, the descriptor class %0d", p, verdict,
                                   verdict[3:0], sent_class));
        end
      end else begin
        if (verdict !== 8'h00)
          check_failed($sformatf("port %0d verdict %h is not 0 while invalid", p, verdict));
        if (k >= LATENCY && desc_table.exists(key) && desc_accepted[key])
          check_failed($sformatf("port %0d has no verdict for the accepted descriptor of cycle %0d", p, k - LATENCY));
      end
    end

    // Hold the sustained workload to one verdict per port per cycle
    if (case_name == "workload" && first_valid_cycle >= 0 && valid_ports != 0 && valid_ports != NUM_PORTS)
      check_failed($sformatf("%0d of %0d ports have a verdict during sustained traffic", valid_ports, NUM_PORTS));
  endfunction

  // Apply the staged inputs right after a rising edge
  function automatic void drive_inputs(int k);
    if (reset_rise.exists(k)) begin
      rst_n = 1'b1;
      core_released = 1'b1;
    end
    if (reset_fall.exists(k)) rst_n = 1'b0;
    if (apb_reset_fall.exists(k)) begin
      presetn = 1'b0;
      preset_release = pclk_cycle + apb_reset_fall[k];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (streamed.exists(desc_key(k, p))) begin
        desc_valid[p] = 1'b1;
        desc_data[128*p+:128] = desc_table[desc_key(k, p)];
      end else if (stage_cycle == k && stage_valid[p]) begin
        desc_valid[p] = 1'b1;
        desc_data[128*p+:128] = stage_data[p];
      end else begin
        desc_valid[p] = 1'b0;
        desc_data[128*p+:128] = '0;
      end
    end
  endfunction

  // Generate clk, drive after each edge and sample mid-cycle
  task automatic run_clk();
    forever begin
      #(half_low);
      clk = 1'b1;
      cycle++;
      #(drive_delay);
      drive_inputs(cycle);
      tick_cycle = cycle;
      tick_time = $realtime;
      ->tick;
      #(half_high - drive_delay);
      if (!finished) check_verdicts(cycle);
      if (cycle >= monitor_until) ->monitor_done;
      clk = 1'b0;
    end
  endtask

  // Generate pclk and watch the APB outputs
  task automatic run_pclk();
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(APB_DRIVE);
      pclk_cycle++;
      if (!presetn && pclk_cycle == preset_release) begin
        presetn = 1'b1;
        apb_released = 1'b1;
      end
      ptick_time = $realtime;
      ->ptick;
      #(PCLK_PERIOD / 2.0 - APB_DRIVE);
      pclk = 1'b0;
      #(APB_DRIVE);
      ->psample;
      check_apb_outputs();
      #(PCLK_PERIOD / 2.0 - APB_DRIVE);
    end
  endtask

  function automatic void check_apb_outputs();
    if (!apb_released) return;
    if ($isunknown(apb_pready)) unknown_seen("apb_pready");
    if ($isunknown(apb_pslverr)) unknown_seen("apb_pslverr");
    if (apb_pready === 1'b1 && apb_psel && apb_penable && $isunknown(apb_prdata))
      unknown_seen($sformatf("apb_prdata (%h)", apb_prdata));
    if (apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      pready_idle_run++;
      if (pready_idle_run == 2) check_failed("apb_pready stays high outside an access");
    end else begin
      pready_idle_run = 0;
    end
  endfunction

  // End a run that hangs
  task automatic run_watchdog(real limit);
    #(limit);
    stop_now($sformatf("watchdog after %0.0f ns", limit));
  endtask

  // Wait for the tick of cycle c
  task automatic wait_cycle(int c, int line);
    if (tick_cycle > c) stop_now($sformatf("overrun: line %0d waits for cycle %0d, now %0d", line, c, tick_cycle));
    while (tick_cycle < c) @(tick);
  endtask

  task automatic flush_descriptors();
    if (pending_cycle >= 0) begin
      while (tick_cycle < pending_cycle) @(tick);
      pending_cycle = -1;
    end
  endtask

  function automatic bit too_late(int c);
    return tick_cycle > c || (tick_cycle == c && $realtime != tick_time);
  endfunction

  // Stage or drive one descriptor
  task automatic drive_descriptor(int c, int p, int line);
    logic [127:0] descriptor;
    descriptor = desc_table[desc_key(c, p)];
    if (too_late(c)) stop_now($sformatf("overrun: line %0d drives cycle %0d, now %0d", line, c, tick_cycle));
    if (tick_cycle == c) begin
      desc_valid[p] = 1'b1;
      desc_data[128*p+:128] = descriptor;
      return;
    end
    if (stage_cycle != c) begin
      stage_cycle = c;
      stage_valid = '0;
    end
    stage_valid[p] = 1'b1;
    stage_data[p] = descriptor;
    pending_cycle = c;
  endtask

  // Schedule a core reset
  task automatic schedule_core_reset(int c, int n, int line);
    if (c == 0 && tick_cycle == 0) begin
      rst_n = 1'b0;
    end else if (too_late(c)) begin
      stop_now($sformatf("overrun: line %0d resets at cycle %0d, now %0d", line, c, tick_cycle));
    end else if (tick_cycle == c) begin
      rst_n = 1'b0;
    end else begin
      reset_fall[c] = 1'b1;
    end
    reset_rise[c + n] = 1'b1;
  endtask

  // Schedule a descriptor stream, which drive_inputs applies in each of its cycles
  task automatic schedule_stream(int c, int p, int n, int line);
    if (too_late(c)) stop_now($sformatf("overrun: line %0d streams from cycle %0d, now %0d", line, c, tick_cycle));
    for (int k = c; k < c + n; k++) streamed[desc_key(k, p)] = 1'b1;
    if (tick_cycle == c) begin
      desc_valid[p] = 1'b1;
      desc_data[128*p+:128] = desc_table[desc_key(c, p)];
    end
  endtask

  // Schedule an APB reset
  task automatic schedule_apb_reset(int c, int n, int line);
    if ((c == 0 && tick_cycle == 0) || (!too_late(c) && tick_cycle == c)) begin
      presetn = 1'b0;
      preset_release = pclk_cycle + n;
    end else if (too_late(c)) begin
      stop_now($sformatf("overrun: line %0d resets APB at cycle %0d, now %0d", line, c, tick_cycle));
    end else begin
      apb_reset_fall[c] = n;
    end
  endtask

  // Return the APB bus to idle
  function automatic void apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endfunction

  // Run one APB transfer: setup phase, then access phase until pready
  // With hold set, the master keeps the transfer through an APB reset, as the interface specification (Resets, APB
  // reset) has it; otherwise it abandons the transfer when presetn falls, since the slave it addressed is cleared.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output int status,
                            output logic [31:0] rdata, input bit hold = 1'b0);
    int waited;
    status = APB_CUT;
    rdata = '0;

    // Start at a pclk tick after any APB reset, back to back with a transfer that has just completed
    if ($realtime != ptick_time) @(ptick);
    while (!presetn) @(ptick);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = write ? wdata : 32'h0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;

    @(ptick);
    if (!presetn && !hold) begin
      apb_idle();
      return;
    end
    apb_penable = 1'b1;

    // Wait for pready, sampled mid-cycle
    waited = 0;
    forever begin
      @(psample);
      if (apb_pready === 1'b1) begin
        status = apb_pslverr === 1'b1 ? APB_ERROR : APB_OKAY;
        rdata = apb_prdata;
        @(ptick);
        apb_idle();
        return;
      end
      waited++;
      if (waited >= APB_LIMIT) begin
        status = APB_TIMEOUT;
        apb_idle();
        return;
      end
      @(ptick);
      if (!presetn && !hold) begin
        apb_idle();
        return;
      end
    end
  endtask

  function automatic void apb_failed(int line, string message);
    apb_errors++;
    if (apb_errors <= show_limit) $display("ERROR line %0d, cycle %0d: %s", line, cycle, message);
  endfunction

  // Execute one register operation
  task automatic register_operation(int kind, logic [11:0] address, logic [31:0] data, int line);
    int status;
    logic [31:0] rdata;
    string outcome;
    string access;
    bit write;
    int started;
    write = kind == OP_W || kind == OP_WQ;
    started = tick_cycle;
    apb_access(write, address, data, status, rdata);
    access = $sformatf("%s %h", op_name(kind), address);
    case (status)
      APB_OKAY: outcome = "OKAY";
      APB_ERROR: outcome = "pslverr";
      APB_CUT: outcome = "cut by the APB reset";
      default: outcome = "time-out";
    endcase
    if (status == APB_TIMEOUT)
      stop_now($sformatf("APB time-out: line %0d, %s got no pready in %0d pclk cycles", line, access, APB_LIMIT));
    if (write) note_write(address, data, status, started);
    if (!write && status == APB_ERROR && rdata !== 32'h0)
      apb_failed(line, $sformatf("%s read %h with pslverr, expected 0", access, rdata));
    case (kind)
      OP_W:
        if (status != APB_OKAY) apb_failed(line, $sformatf("%s %h completed %s, expected OKAY", access, data, outcome));
      OP_C:
        if (status != APB_OKAY)
          apb_failed(line, $sformatf("%s completed %s, expected OKAY", access, outcome));
        else if (rdata !== data)
          apb_failed(line, $sformatf("%s read %h, expected %h", access, rdata, data));
      OP_E:
        if (status != APB_ERROR) apb_failed(line, $sformatf("%s completed %s, expected pslverr", access, outcome));
      OP_CQ:
        if (status == APB_OKAY && rdata !== data)
          apb_failed(line, $sformatf("%s read %h, expected %h or pslverr", access, rdata, data));
      default: ;
    endcase
  endtask

  // Read one register at the end and compare it with the value expected from the verdicts
  task automatic read_back(logic [11:0] address, logic [31:0] expected, bit judge, string what);
    int status;
    logic [31:0] rdata;
    string outcome;
    apb_access(1'b0, address, 32'h0, status, rdata);
    if (status == APB_TIMEOUT) stop_now($sformatf("APB time-out reading %s at %h", what, address));
    if (!judge) return;
    if (status != APB_OKAY || rdata !== expected) begin
      readback_errors++;
      outcome = status == APB_OKAY ? "" : " with pslverr";
      if (readback_errors <= show_limit)
        $display("ERROR cycle %0d: %s at %h read %h%s, expected %h from the verdicts", cycle, what, address, rdata,
                 outcome, expected);
    end
  endtask

  function automatic string counter_name(int kind);
    case (kind)
      0: return "admitted packets";
      1: return "admitted bytes";
      2: return "dropped packets";
      default: return "dropped bytes";
    endcase
  endfunction

  // Read every lane counter, ERRORS and SEED once the core is ready
  task automatic read_lane_state();
    int ready_cycle;
    int base;
    string name;
    ready_cycle = reset_start[$] + reset_length[$] + ACCEPT_EDGE;
    foreach (reset_start[i])
      if (reset_start[i] + reset_length[i] + ACCEPT_EDGE > ready_cycle)
        ready_cycle = reset_start[i] + reset_length[i] + ACCEPT_EDGE;
    if (tick_cycle < ready_cycle) wait_cycle(ready_cycle, 0);
    $display("TB cycle %0d: reading counters, ERRORS and SEED of every lane", tick_cycle);
    for (int p = 0; p < NUM_PORTS; p++) begin
      base = 'h400 + 'h200 * p;
      for (int c = 0; c < NUM_CLASSES; c++)
        for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
          name = $sformatf("lane %0d class %0d %s", p, c, counter_name(kind));
          read_back(12'(base + 32 * c + 8 * kind), tally[p][c][kind][31:0], tally_known[p][c][kind], {name, " low"});
          read_back(12'(base + 32 * c + 8 * kind + 4), {16'h0, tally[p][c][kind][47:32]}, tally_known[p][c][kind],
                    {name, " high"});
        end
      read_back(12'(base + ERRORS_LOCAL), error_tally[p], 1'b1, $sformatf("lane %0d ERRORS", p));
      read_back(12'(base + SEED_LOCAL), lfsr_state[p], lfsr_known[p], $sformatf("lane %0d SEED", p));
    end
  endtask

  // Queue one register of the sweep with the value to write and the value it must read back
  function automatic void sweep_entry(ref logic [11:0] addresses[$], ref logic [31:0] written[$],
                                      ref logic [31:0] expected[$], input int address, input logic [31:0] mask,
                                      input logic [31:0] fixed);
    logic [31:0] pattern;
    pattern = 32'(address) * 32'h9E37_79B1 ^ 32'h5A5A_1234;
    addresses.push_back(12'(address));
    written.push_back(pattern);
    expected.push_back(mask == 0 ? fixed : (pattern & mask) | fixed);
  endfunction

  // Write a distinct value to every register, then read them all back
  // Registers are written before any is read, so that a write decoded to the wrong register shows.
  task automatic sweep_registers();
    logic [11:0] addresses[$];
    logic [31:0] written[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    logic [31:0] rdata;
    int status;
    int base;
    $display("TB cycle %0d: writing and reading back every register", tick_cycle);

    // Top registers
    sweep_entry(addresses, written, expected, 'h000, 0, {16'h4AFD, 8'(NUM_CLASSES), 8'h01});
    sweep_entry(addresses, written, expected, 'h008, 32'h0000_000F, 0);
    sweep_entry(addresses, written, expected, 'h010, 0, 0);
    sweep_entry(addresses, written, expected, 'h1FC, 0, 0);

    // Fair-share configuration
    sweep_entry(addresses, written, expected, 'h200, 32'h0000_1F1F, 0);
    // Write L_REF negative so that its sign extension shows
    sweep_entry(addresses, written, expected, 'h204, 32'h001F_FFFF, 0);
    value = written.pop_back() | 32'h0010_0000;
    written.push_back(value);
    void'(expected.pop_back());
    expected.push_back({{11{1'b1}}, value[20:0]});
    sweep_entry(addresses, written, expected, 'h208, 0, 0);
    for (int c = 0; c < NUM_CLASSES; c++) begin
      sweep_entry(addresses, written, expected, 'h300 + 16 * c, 32'h0000_FFFF, 0);
      sweep_entry(addresses, written, expected, 'h304 + 16 * c, 32'h000F_FFFF, 0);
      sweep_entry(addresses, written, expected, 'h308 + 16 * c, 32'h0000_FFFF, 0);
      sweep_entry(addresses, written, expected, 'h30C + 16 * c, 32'h0000_FFFF, 0);
    end
    if (NUM_CLASSES < 16) sweep_entry(addresses, written, expected, 'h300 + 16 * NUM_CLASSES, 0, 0);

    // Lane counters and control
    for (int p = 0; p < NUM_PORTS; p++) begin
      base = 'h400 + 'h200 * p;
      for (int c = 0; c < NUM_CLASSES; c++)
        for (int kind = 0; kind < COUNTER_KINDS; kind++) begin
          sweep_entry(addresses, written, expected, base + 32 * c + 8 * kind, 32'hFFFF_FFFF, 0);
          sweep_entry(addresses, written, expected, base + 32 * c + 8 * kind + 4, 32'h0000_FFFF, 0);
        end
      if (NUM_CLASSES < 15) sweep_entry(addresses, written, expected, base + 32 * NUM_CLASSES, 0, 0);
      sweep_entry(addresses, written, expected, base + 'h1F0, 32'h0000_00F1, 0);
      sweep_entry(addresses, written, expected, base + SEED_LOCAL, 32'hFFFF_FFFF, 32'h1);
      sweep_entry(addresses, written, expected, base + ERRORS_LOCAL, 0, error_tally[p]);
      sweep_entry(addresses, written, expected, base + 'h1FC, 0, 0);
    end

    // Write, then read in the same order
    foreach (addresses[i]) begin
      apb_access(1'b1, addresses[i], written[i], status, rdata);
      if (status != APB_OKAY) stop_now($sformatf("register sweep: write to %h did not complete OKAY", addresses[i]));
    end
    foreach (addresses[i]) begin
      apb_access(1'b0, addresses[i], 32'h0, status, rdata);
      if (status != APB_OKAY || rdata !== expected[i]) begin
        readback_errors++;
        if (readback_errors <= show_limit)
          $display("ERROR cycle %0d: register %h wrote %h, read %h (status %0d), expected %h", cycle, addresses[i],
                   written[i], rdata, status, expected[i]);
      end
    end
  endtask

  // Run one read that the master holds across an APB reset falling fall_ns after its setup phase is driven
  // The master keeps apb_psel and apb_penable high while presetn is low and completes the read whenever apb_pready is
  // high, as the interface specification (Resets, APB reset) has it. With core set, rst_n falls at the same instant.
  task automatic held_read(input logic [11:0] address, input real fall_ns, input bit core, output int status,
                           output logic [31:0] rdata);
    bit fired;
    int release_cycle;
    fired = 1'b0;
    release_cycle = 0;
    @(ptick);
    fork
      begin
        #(fall_ns);
        presetn = 1'b0;
        preset_release = pclk_cycle + APB_RESET_PCLKS;
        if (core) begin
          rst_n = 1'b0;
          for (int k = cycle; k <= cycle + UNDEFINED_CYCLES; k++) undefined_cycle[k] = 1;
          release_cycle = cycle + SWEEP_CORE_CYCLES;
          reset_rise[release_cycle] = 1'b1;
        end
        fired = 1'b1;
      end
    join_none
    apb_access(1'b0, address, 32'h0, status, rdata, 1'b1);
    if (status == APB_TIMEOUT)
      stop_now($sformatf("APB time-out: the read of %h held across an APB reset %.1f ns in got no pready", address,
                         fall_ns));

    // Let both resets end and the core become ready before the next read
    while (!fired) @(ptick);
    while (!presetn) @(ptick);
    if (core) wait_cycle(release_cycle + ACCEPT_EDGE + 2, 0);
    repeat (2) @(ptick);
  endtask

  // Sweep the fall of presetn in 1 ns steps across a read of ID held by the master, alone and with rst_n low at the
  // same instant. Each read must end with ID, or with apb_pslverr and read data 0.
  task automatic apb_reset_sweep();
    logic [31:0] id_value;
    logic [31:0] rdata;
    int status;
    int okay;
    int failed;
    string with_core;
    id_value = {16'h4AFD, 8'(NUM_CLASSES), 8'h01};
    for (int core = 0; core < 2; core++) begin
      okay = 0;
      failed = 0;
      if (core == 1) with_core = " with a core reset";
      else with_core = "";
      $display("TB cycle %0d: presetn falls in 1 ns steps across a held read of ID%s", tick_cycle, with_core);
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        held_read(12'h000, real'(step), core[0], status, rdata);
        if (status == APB_OKAY) begin
          okay++;
          if (rdata !== id_value)
            apb_failed(0, $sformatf("ID held across an APB reset %0d ns in%s read %h, expected %h or pslverr", step,
                                    with_core, rdata, id_value));
        end else begin
          failed++;
          if (rdata !== 32'h0)
            apb_failed(0, $sformatf("ID held across an APB reset %0d ns in%s read %h with pslverr, expected 0", step,
                                    with_core, rdata));
        end
      end
      $display("TB APB reset sweep%s: %0d reads OKAY, %0d with pslverr", with_core, okay, failed);
    end
  endtask

  // Execute the case in order
  task automatic run_operations();
    int kind;
    int first;
    int second;
    int line;
    real now;
    for (int i = 0; i < op_kind.size(); i++) begin
      kind = op_kind[i];
      first = op_first[i];
      second = op_second[i];
      line = op_line[i];
      if (kind != OP_D || (pending_cycle >= 0 && first != pending_cycle)) flush_descriptors();
      case (kind)
        OP_NOTE: begin
          notes_shown++;
          if (notes_shown <= NOTE_LIMIT) $display("TB cycle %0d: %s", tick_cycle, op_text[i]);
          else if (notes_shown == NOTE_LIMIT + 1) $display("TB further phase notes are not shown");
        end
        OP_X: schedule_core_reset(first, second, line);
        OP_P: schedule_apb_reset(first, second, line);
        OP_A: wait_cycle(first, line);
        OP_D: drive_descriptor(first, second, line);
        OP_S: schedule_stream(first, second, op_count[i], line);
        OP_M: begin
          now = $realtime;
          $display("FIGURE %s %0d", op_text[i], $rtoi(now + 0.5));
        end
        default: register_operation(kind, 12'(first), op_data[i], line);
      endcase
    end
    flush_descriptors();
  endtask

  // Main sequence
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    pclk = 1'b0;
    presetn = 1'b0;
    desc_valid = '0;
    desc_data = '0;
    apb_paddr = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    tick_cycle = 0;
    tick_time = 0.0;
    stage_cycle = -1;
    stage_valid = '0;
    foreach (stage_data[p]) stage_data[p] = '0;
    pending_cycle = -1;
    core_released = 1'b0;
    monitor_until = 0;
    pclk_cycle = 0;
    ptick_time = -1.0;
    preset_release = APB_RESET_PCLKS;
    apb_released = 1'b0;
    pready_idle_run = 0;
    mismatch_cycles = 0;
    mismatch_bytes = 0;
    check_errors = 0;
    apb_errors = 0;
    unknown_errors = 0;
    readback_errors = 0;
    clear_tallies();
    notes_shown = 0;
    valid_bytes = 0;
    first_valid_cycle = -1;
    last_valid_cycle = -1;
    finished = 1'b0;
    show_limit = 8;
    last_case_cycle = 0;
    last_exp_cycle = 0;
    last_desc_cycle = 0;
    desc_count = 0;
    apb_count = 0;
    apb_reset_ns = 0.0;

    // Read the run settings
    if (!$value$plusargs("case=%s", case_name)) stop_now("no +case=NAME given");
    if (!$value$plusargs("show=%d", show_limit)) show_limit = 8;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.833;
    if (!$value$plusargs("pclk_phase_ns=%f", pclk_phase)) pclk_phase = 3.3;
    if (period < 0.1) stop_now($sformatf("period_ns %f is too short", period));
    half_high = $floor(period * 500.0 + 0.5) / 1000.0;
    half_low = period - half_high;
    drive_delay = period / 8.0;
    in_path = {"tests/cases/", case_name, ".in"};
    exp_path = {"tests/cases/", case_name, ".exp"};

    // Load the case
    load_stimulus();
    load_expected();
    classify_descriptors();
    count_full_cycles();
    if (last_exp_cycle > last_case_cycle) last_case_cycle = last_exp_cycle;
    monitor_until = last_case_cycle + TAIL_CYCLES;
    $display("TB case %s: %0d operations, %0d descriptors, %0d APB accesses, %0d expected cycles, clk %.3f ns",
             case_name, op_kind.size(), desc_count, apb_count, exp_word.size(), period);

    // Start clocks and the watchdog
    fork
      run_clk();
      run_pclk();
      run_watchdog((monitor_until + ACCEPT_EDGE + 1000) * period
                   + (apb_count + 3 * NUM_PORTS * (NUM_CLASSES * COUNTER_KINDS * 2 + 8) + 8 * NUM_CLASSES + 16)
                     * (APB_LIMIT + 4) * PCLK_PERIOD
                   + apb_reset_ns + 1000.0
                   + (case_name == "apb_reset" ? 2 * SWEEP_STEPS * 40 * PCLK_PERIOD : 0.0));
    join_none

    run_operations();
    $display("TB cycle %0d: stimulus done, checking until cycle %0d", tick_cycle, monitor_until);
    if (cycle < monitor_until) @(monitor_done);
    read_lane_state();
    if (case_name == "registers") sweep_registers();
    if (case_name == "apb_reset") apb_reset_sweep();

    // Require continuous throughput in the workload
    if (case_name == "workload") begin
      if (full_cycles == 0) check_failed("the workload has no cycle with a descriptor on every port");
      else if (valid_bytes != longint'(full_cycles) * NUM_PORTS)
        check_failed($sformatf("the workload gave %0d verdicts for %0d full cycles", valid_bytes, full_cycles));
      $display("TB workload: %0d cycles with a descriptor on every port, verdicts in cycles %0d to %0d", full_cycles,
               first_valid_cycle, last_valid_cycle);
    end
    finish_run("");
  end

endmodule
