// Jabiru-AFD top-level testbench
`timescale 1ns/1ps

module jabiru_afd_tb;

  import afd_pkg::NUM_PORTS;
  import afd_pkg::NUM_CLASSES;
  import afd_pkg::CLASS_FIELD_W;
  import afd_pkg::ACCEPT_EDGE;

  // Descriptor layout and timing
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
    if (reason == "") begin
      if (mismatch_cycles > 0) reason = {reason, $sformatf(", %0d verdict mismatches", mismatch_cycles)};
      if (check_errors > 0) reason = {reason, $sformatf(", %0d check errors", check_errors)};
      if (apb_errors > 0) reason = {reason, $sformatf(", %0d APB errors", apb_errors)};
      if (unknown_errors > 0) reason = {reason, $sformatf(", %0d unknown values", unknown_errors)};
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
        op_data.push_back('0);
        op_text.push_back(text);
        op_line.push_back(number);
        continue;
      end
      first = 0;
      second = 0;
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
        "W": op_kind.push_back(OP_W);
        "C": op_kind.push_back(OP_C);
        "E": op_kind.push_back(OP_E);
        "WQ": op_kind.push_back(OP_WQ);
        "CQ": op_kind.push_back(OP_CQ);
        default: op_kind.push_back(OP_M);
      endcase
      op_first.push_back(first);
      op_second.push_back(second);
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
    foreach (reset_start[i])
      for (int k = reset_start[i]; k < reset_start[i] + UNDEFINED_CYCLES; k++)
        undefined_cycle[k] = 1;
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

    if (!judged) return;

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
      if (stage_cycle == k && stage_valid[p]) begin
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
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output int status,
                            output logic [31:0] rdata);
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

    // Abandon the transfer when presetn falls, since the slave it addressed is being cleared
    @(ptick);
    if (!presetn) begin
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
      if (!presetn) begin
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
    write = kind == OP_W || kind == OP_WQ;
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
      run_watchdog((monitor_until + 1000) * period + apb_count * (APB_LIMIT + 4) * PCLK_PERIOD + apb_reset_ns + 1000.0);
    join_none

    run_operations();
    $display("TB cycle %0d: stimulus done, checking until cycle %0d", tick_cycle, monitor_until);
    if (cycle < monitor_until) @(monitor_done);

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
