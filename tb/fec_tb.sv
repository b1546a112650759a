// Self-checking top-level testbench of the FEC block
`timescale 1ns / 1ps

module fec_tb;

  // The bench may neither read nor override the top's parameters, so this copies its LANES default.
  localparam int LANES = 12;

  // bench limits
  localparam int MAX_STIM_LINES = 65536;
  localparam int MAX_EXPECTED_LINES = 32768;
  localparam int MAX_SEGMENTS = 64;
  localparam int MAX_GROUPS = 1024;
  localparam int INITIAL_RESET_CYCLES = 8;
  localparam int PROGRESS_LIMIT_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 400000;
  localparam int DRAIN_CYCLES = 1000;
  localparam int ERROR_LIMIT = 10;
  localparam int MIN_MAP_INTERVALS = 4;
  localparam logic [63:0] SEPARATOR = 64'hFFFF_FFFF_FFFF_FFFF;

  // bench commands in stim lines
  localparam logic [2:0] COMMAND_IDLE = 3'd0;
  localparam logic [2:0] COMMAND_RESET = 3'd1;
  localparam logic [2:0] COMMAND_STALL = 3'd2;
  localparam logic [2:0] COMMAND_HALT = 3'd3;

  // record kinds
  localparam logic [1:0] KIND_SHOT = 2'd1;
  localparam logic [1:0] KIND_GROUP_END = 2'd3;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n;
  logic in_valid;
  logic in_ready;
  logic [1:0] in_kind;
  logic in_last;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic out_kind;
  logic [63:0] out_data;
  logic scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  fec dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_kind(in_kind),
    .in_last(in_last),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_kind(out_kind),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  string case_dir;
  logic [31:0] counts [0:2];
  logic [131:0] stim [0:MAX_STIM_LINES-1];
  logic [63:0] expected_shots [0:MAX_EXPECTED_LINES-1];
  logic [63:0] expected_status [0:MAX_EXPECTED_LINES-1];
  int stim_lines;
  int shot_lines;
  int status_lines;

  // expected outputs by reset segment
  int segments;
  int last_segment;
  int shot_begin [0:MAX_SEGMENTS-1];
  int shot_end [0:MAX_SEGMENTS-1];
  int status_begin [0:MAX_SEGMENTS-1];
  int status_end [0:MAX_SEGMENTS-1];
  int shot_reached [0:MAX_SEGMENTS-1];
  int status_reached [0:MAX_SEGMENTS-1];

  // groups of the last segment
  int nonempty_groups;
  int group_first_shot [0:MAX_GROUPS-1];
  int group_shot_count [0:MAX_GROUPS-1];
  int group_first_cycle [0:MAX_GROUPS-1];
  int next_group;
  int long_group_first;
  int long_group_last;
  int long_group_first_cycle;
  int long_group_last_cycle;

  // driver state
  real period_ns;
  int line;
  int reset_commands;
  int next_segment;
  int stall_cycles_left;
  bit command_busy;
  bit halted;
  int halt_check_cycle;

  // monitor state
  int cycle;
  int errors;
  int last_progress;
  bit reset_acted;
  bit in_reset_window;
  logic [2:0] reset_history;
  int segment;
  int shot_next;
  int status_next;
  int shots_seen;
  int status_seen;
  bit in_taken;
  bit out_taken;
  bit stalled_valid;
  logic stalled_kind;
  logic [63:0] stalled_data;

  // unit clock gate checks
  // The checks are bound into the design from tb/fec_gate_checks.sv, which the
  // sign-off bench leaves out, and +gate_checks demands them. Their counts
  // start at 0 before any initial block runs, because the checks register
  // from their own initial blocks at time 0.
  localparam int GROUPS = (LANES + 3) / 4;
  localparam int UNIT_GATES = 7 + GROUPS;
  bit gate_checks_required;
  int released_edges;
  bit record_taken;
  bit record_settled;
  int reset_gate_checks = 0;
  int idle_gate_checks = 0;
  string idle_gate_name [0:UNIT_GATES-1];
  int idle_gate_limit [0:UNIT_GATES-1];
  int idle_gate_longest [0:UNIT_GATES-1];

  // clock
  initial begin : clock
    real high_ns;
    real low_ns;

    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));

    // The high phase is rounded to the picosecond, so the period itself stays exact.
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // run end
  event run_ended;

  // The simulator may let the calling process run on after $finish, so it waits here.
  task automatic finish_run();
    if (segments > 1) begin
      for (int i = 0; i < segments; i++) begin
        $display("fec_tb: segment %0d: %0d of %0d shots, %0d of %0d status packets", i,
                 shot_reached[i] - shot_begin[i], shot_end[i] - shot_begin[i],
                 status_reached[i] - status_begin[i], status_end[i] - status_begin[i]);
      end
    end
    $display("fec_tb: test %s: %0d cycles, %0d shots, %0d status packets, %0d errors",
             test_name, cycle, shots_seen, status_seen, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
    @(run_ended);
  endtask

  task automatic fail(input string message);
    $display("fec_tb: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("fec_tb: cycle %0d: %s", cycle, message);
    finish_run();
  endtask

  // gate check registry
  function automatic void register_reset_check();
    reset_gate_checks++;
  endfunction

  function automatic int register_idle_check(input string gate, input int limit);
    int index;

    index = idle_gate_checks;
    idle_gate_checks++;
    if (index < UNIT_GATES) begin
      idle_gate_name[index] = gate;
      idle_gate_limit[index] = limit;
      idle_gate_longest[index] = 0;
    end
    return index;
  endfunction

  function automatic void note_idle_latency(input int index, input int cycles);
    if (index < UNIT_GATES && cycles > idle_gate_longest[index]) begin
      idle_gate_longest[index] = cycles;
    end
  endfunction

  // Netlists have no unit modules, so there only the reset checks are bound.
  task automatic report_gate_checks();
    if (reset_gate_checks == 0 && idle_gate_checks == 0 && !gate_checks_required) begin
      return;
    end
    if (reset_gate_checks != UNIT_GATES) begin
      fail($sformatf("reset checks found %0d unit clock gates, expected %0d", reset_gate_checks, UNIT_GATES));
    end
    if (idle_gate_checks == 0) begin
      $display("fec_tb: unit gates: %0d checked after reset, no idle checks (no unit modules)",
               reset_gate_checks);
    end else if (idle_gate_checks != UNIT_GATES) begin
      fail($sformatf("idle checks found %0d unit clock gates, expected %0d", idle_gate_checks, UNIT_GATES));
    end else begin
      $write("fec_tb: unit gates: %0d checked after reset, longest idle latency seen of limit:", reset_gate_checks);
      for (int i = 0; i < UNIT_GATES; i++) begin
        $write(" %s %0d/%0d", idle_gate_name[i], idle_gate_longest[i], idle_gate_limit[i]);
      end
      $write("\n");
    end
  endtask

  // case loading
  function automatic bit is_data_line(input string text);
    for (int i = 0; i < text.len(); i++) begin
      byte character;
      character = text[i];
      if (character == " " || character == "\t") begin
        continue;
      end
      return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
             (character >= "A" && character <= "F");
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(input string path);
    int file;
    int lines;
    string text;

    file = $fopen(path, "r");
    if (file == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(text, file) != 0) begin
      if (is_data_line(text)) begin
        lines++;
      end
    end
    $fclose(file);
    return lines;
  endfunction

  task automatic check_file(input string name, input int lines, input int limit);
    if (lines < 0) begin
      fatal($sformatf("missing case file %s/%s", case_dir, name));
    end
    if (lines > limit) begin
      fatal($sformatf("%s/%s has %0d lines, the bench holds %0d", case_dir, name, lines, limit));
    end
  endtask

  task automatic load_case();
    int lines;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fatal("no +test=NAME given");
    end
    case_dir = {"tests/cases/", test_name};

    lines = count_lines({case_dir, "/counts.hex"});
    check_file("counts.hex", lines, 3);
    if (lines != 3) begin
      fatal($sformatf("%s/counts.hex has %0d lines, not 3", case_dir, lines));
    end
    $readmemh({case_dir, "/counts.hex"}, counts);

    stim_lines = count_lines({case_dir, "/stim.hex"});
    check_file("stim.hex", stim_lines, MAX_STIM_LINES);
    shot_lines = count_lines({case_dir, "/shots.hex"});
    check_file("shots.hex", shot_lines, MAX_EXPECTED_LINES);
    status_lines = count_lines({case_dir, "/status.hex"});
    check_file("status.hex", status_lines, MAX_EXPECTED_LINES);

    if (stim_lines > 0) begin
      $readmemh({case_dir, "/stim.hex"}, stim, 0, stim_lines - 1);
    end
    if (shot_lines > 0) begin
      $readmemh({case_dir, "/shots.hex"}, expected_shots, 0, shot_lines - 1);
    end
    if (status_lines > 0) begin
      $readmemh({case_dir, "/status.hex"}, expected_status, 0, status_lines - 1);
    end
  endtask

  // segments and groups
  function automatic bit is_command(input logic [131:0] entry, input logic [2:0] code);
    return entry[131] && entry[130:128] == code;
  endfunction

  task automatic split_segments();
    int shot_segments;
    int status_segments;
    int last_reset_line;
    bit group_open;
    int shot_ordinal;
    int longest;

    shot_segments = 0;
    shot_begin[0] = 0;
    for (int i = 0; i < shot_lines; i++) begin
      if (expected_shots[i] === SEPARATOR) begin
        if (shot_segments + 1 >= MAX_SEGMENTS) begin
          fatal("too many reset segments in shots.hex");
        end
        shot_end[shot_segments] = i;
        shot_segments++;
        shot_begin[shot_segments] = i + 1;
      end
    end
    shot_end[shot_segments] = shot_lines;
    for (int i = 0; i <= shot_segments; i++) begin
      shot_reached[i] = shot_begin[i];
    end

    status_segments = 0;
    status_begin[0] = 0;
    for (int i = 0; i < status_lines; i++) begin
      if (expected_status[i] === SEPARATOR) begin
        if (status_segments + 1 >= MAX_SEGMENTS) begin
          fatal("too many reset segments in status.hex");
        end
        status_end[status_segments] = i;
        status_segments++;
        status_begin[status_segments] = i + 1;
      end
    end
    status_end[status_segments] = status_lines;
    for (int i = 0; i <= status_segments; i++) begin
      status_reached[i] = status_begin[i];
    end

    last_segment = 0;
    last_reset_line = -1;
    for (int i = 0; i < stim_lines; i++) begin
      if (is_command(stim[i], COMMAND_RESET)) begin
        last_segment++;
        last_reset_line = i;
      end
    end

    // Each reset command of the stim closes one segment of the expected files.
    if (shot_segments != last_segment || status_segments != last_segment) begin
      fatal($sformatf("stim has %0d reset commands, shots.hex %0d and status.hex %0d separators",
                      last_segment, shot_segments, status_segments));
    end
    if (counts[0] != stim_lines || counts[1] != shot_lines || counts[2] != status_lines) begin
      fatal($sformatf("counts.hex (%0d %0d %0d) disagrees with the line counts (%0d %0d %0d)",
                      counts[0], counts[1], counts[2], stim_lines, shot_lines, status_lines));
    end
    segments = last_segment + 1;

    // first shot and size of each nonempty group
    nonempty_groups = 0;
    group_open = 1'b0;
    shot_ordinal = 0;
    for (int i = last_reset_line + 1; i < stim_lines; i++) begin
      if (stim[i][131]) begin
        continue;
      end
      if (stim[i][129:128] == KIND_SHOT) begin
        if (!group_open) begin
          if (nonempty_groups >= MAX_GROUPS) begin
            fatal("too many shot groups in the last segment");
          end
          group_first_shot[nonempty_groups] = shot_ordinal;
          group_shot_count[nonempty_groups] = 0;
          nonempty_groups++;
          group_open = 1'b1;
        end
        group_shot_count[nonempty_groups - 1]++;
        shot_ordinal++;
      end
      if (stim[i][129:128] == KIND_GROUP_END) begin
        group_open = 1'b0;
      end
    end

    // longest group, for the shot rate
    longest = 0;
    long_group_first = -1;
    long_group_last = -1;
    for (int group = 0; group < nonempty_groups; group++) begin
      if (group_shot_count[group] > longest) begin
        longest = group_shot_count[group];
        long_group_first = group_first_shot[group];
        long_group_last = group_first_shot[group] + longest - 1;
      end
    end
  endtask

  // driver
  task automatic next_cycle();
    out_ready = stall_cycles_left == 0;
    if (stall_cycles_left > 0) begin
      stall_cycles_left--;
    end
    @(negedge core_clk);
  endtask

  task automatic apply_reset(input int length, input int segment_number);
    next_segment = segment_number;
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    command_busy = 1'b1;
    repeat (length) begin
      next_cycle();
    end
    command_busy = 1'b0;
    core_rst_n = 1'b1;
    halted = 1'b0;
  endtask

  task automatic send_record(input logic [131:0] entry);
    in_valid = 1'b1;
    in_kind = entry[129:128];
    in_last = entry[130];
    in_data = entry[127:0];
    do begin
      next_cycle();
    end while (!in_taken);
    in_valid = 1'b0;
  endtask

  task automatic run_command(input logic [131:0] entry);
    int length;

    length = entry[31:0];
    case (entry[130:128])
      COMMAND_IDLE: begin
        in_valid = 1'b0;
        command_busy = 1'b1;
        repeat (length) begin
          next_cycle();
        end
        command_busy = 1'b0;
      end
      COMMAND_RESET: begin
        reset_commands++;
        apply_reset(length, reset_commands);
      end
      COMMAND_STALL: begin
        if (length > stall_cycles_left) begin
          stall_cycles_left = length;
        end
      end
      COMMAND_HALT: begin
        // in_ready is a register, so it may still be high in the cycle after the record
        halted = 1'b1;
        halt_check_cycle = cycle + 2;
      end
      default: begin
        fatal($sformatf("unknown command %h at stim line %0d", entry, line));
      end
    endcase
  endtask

  task automatic wait_for_outputs();
    while (segment != last_segment || shot_next < shot_end[last_segment] ||
           status_next < status_end[last_segment]) begin
      next_cycle();
    end
    repeat (DRAIN_CYCLES) begin
      next_cycle();
    end
  endtask

  // figures
  task automatic report_figures();
    int intervals;
    real mean;
    int span;

    if (test_name == "workload") begin
      // group 0 waits for the first tile, so steady state starts at group 1
      intervals = nonempty_groups - 2;
      if (intervals < MIN_MAP_INTERVALS) begin
        fail($sformatf("workload has %0d nonempty groups, too few for map_cycles", nonempty_groups));
      end else begin
        $write("fec_tb: first shots of groups at cycles");
        for (int group = 0; group < nonempty_groups; group++) begin
          $write(" %0d", group_first_cycle[group]);
        end
        $write("\n");
        mean = real'(group_first_cycle[nonempty_groups - 1] - group_first_cycle[1]) / intervals;
        $display("FIGURE map_cycles %0d", $rtoi(mean + 0.5));
      end
      $display("FIGURE lanes %0d", LANES);
    end

    if (test_name == "burst") begin
      if (long_group_first < 0 || long_group_last_cycle <= long_group_first_cycle) begin
        fail("burst has no shot group to measure");
      end else begin
        span = long_group_last_cycle - long_group_first_cycle + 1;
        $display("FIGURE shot_rate_pct %0d", (100 * (long_group_last - long_group_first + 1)) / span);
      end
    end
  endtask

  initial begin : driver
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_last = 1'b0;
    in_data = 128'd0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = 12'd0;
    stall_cycles_left = 0;
    command_busy = 1'b0;
    halted = 1'b0;
    halt_check_cycle = 0;
    next_segment = 0;
    reset_commands = 0;
    line = 0;
    segments = 0;
    cycle = 0;
    errors = 0;
    last_progress = 0;
    reset_acted = 1'b0;
    in_reset_window = 1'b0;
    reset_history = 3'b111;
    segment = 0;
    shot_next = 0;
    status_next = 0;
    shots_seen = 0;
    status_seen = 0;
    in_taken = 1'b0;
    out_taken = 1'b0;
    stalled_valid = 1'b0;
    stalled_kind = 1'b0;
    stalled_data = 64'd0;
    next_group = 0;
    long_group_first_cycle = 0;
    long_group_last_cycle = 0;
    gate_checks_required = $test$plusargs("gate_checks");
    released_edges = 0;
    record_taken = 1'b0;
    record_settled = 1'b0;

    load_case();
    split_segments();

    // A leading reset command is the first reset, from whatever state the block starts in.
    if (stim_lines == 0 || !is_command(stim[0], COMMAND_RESET)) begin
      apply_reset(INITIAL_RESET_CYCLES, 0);
    end
    for (line = 0; line < stim_lines; line++) begin
      if (stim[line][131]) begin
        run_command(stim[line]);
      end else begin
        send_record(stim[line]);
      end
    end

    wait_for_outputs();
    report_figures();
    report_gate_checks();
    finish_run();
  end

  // monitor checks
  task automatic check_known();
    if ($isunknown(in_ready) || $isunknown(out_valid)) begin
      fail($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
    end
  endtask

  task automatic check_ports_closed();
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("in_ready %b, out_valid %b while the reset pipeline is active", in_ready, out_valid));
    end
  endtask

  task automatic check_halt();
    if (halted && cycle >= halt_check_cycle && in_ready !== 1'b0) begin
      fail("in_ready high after a fatal framing error");
    end
  endtask

  task automatic check_output_hold();
    if (stalled_valid) begin
      if (out_valid !== 1'b1) begin
        fail("out_valid fell without a transfer");
      end else if (out_kind !== stalled_kind || out_data !== stalled_data) begin
        fail($sformatf("output changed while stalled: kind %b data %h, now kind %b data %h",
                       stalled_kind, stalled_data, out_kind, out_data));
      end
    end
  endtask

  task automatic take_shot();
    int ordinal;

    shots_seen++;
    if (shot_next >= shot_end[segment]) begin
      fail($sformatf("segment %0d: extra shot %h after %0d expected", segment, out_data,
                     shot_end[segment] - shot_begin[segment]));
      return;
    end
    ordinal = shot_next - shot_begin[segment];
    if (out_data !== expected_shots[shot_next]) begin
      fail($sformatf("segment %0d shot %0d: expected %h, seen %h", segment, ordinal,
                     expected_shots[shot_next], out_data));
    end
    shot_next++;
    shot_reached[segment] = shot_next;

    if (segment == last_segment) begin
      if (next_group < nonempty_groups && ordinal == group_first_shot[next_group]) begin
        group_first_cycle[next_group] = cycle;
        next_group++;
      end
      if (ordinal == long_group_first) begin
        long_group_first_cycle = cycle;
      end
      if (ordinal == long_group_last) begin
        long_group_last_cycle = cycle;
      end
    end
  endtask

  task automatic take_status();
    status_seen++;
    if (status_next >= status_end[segment]) begin
      fail($sformatf("segment %0d: extra status %h after %0d expected", segment, out_data,
                     status_end[segment] - status_begin[segment]));
      return;
    end
    if (out_data !== expected_status[status_next]) begin
      fail($sformatf("segment %0d status %0d: expected %h, seen %h", segment,
                     status_next - status_begin[segment], expected_status[status_next], out_data));
    end
    status_next++;
    status_reached[segment] = status_next;
  endtask

  task automatic take_output();
    if (out_kind === 1'b0) begin
      take_shot();
    end else if (out_kind === 1'b1) begin
      take_status();
    end else begin
      fail($sformatf("out_kind %b on a transfer", out_kind));
    end
  endtask

  // The stim waits for the drain after a fatal framing error, so a segment
  // that ends in a halt must be complete when the next reset comes.
  task automatic start_segment();
    if (halted && (shot_next < shot_end[segment] || status_next < status_end[segment])) begin
      fail($sformatf("segment %0d ended in a halt with outputs missing: %s", segment, output_progress()));
    end
    if (next_segment >= segments) begin
      fatal($sformatf("reset %0d has no segment in the expected files", next_segment));
    end
    segment = next_segment;
    shot_next = shot_begin[segment];
    status_next = status_begin[segment];
    shot_reached[segment] = shot_next;
    status_reached[segment] = status_next;
  endtask

  function automatic string output_progress();
    return $sformatf("segment %0d, shots %0d of %0d, status %0d of %0d", segment,
                     shot_next - shot_begin[segment], shot_end[segment] - shot_begin[segment],
                     status_next - status_begin[segment], status_end[segment] - status_begin[segment]);
  endfunction

  task automatic check_progress();
    if (in_taken || out_taken || command_busy) begin
      last_progress = cycle;
    end
    if (cycle - last_progress > PROGRESS_LIMIT_CYCLES) begin
      fatal($sformatf("watchdog time-out, no progress for %0d cycles at stim line %0d of %0d, %s",
                      PROGRESS_LIMIT_CYCLES, line, stim_lines, output_progress()));
    end
    if (cycle > RUN_LIMIT_CYCLES) begin
      fatal($sformatf("watchdog time-out, run limit of %0d cycles reached at stim line %0d, %s",
                      RUN_LIMIT_CYCLES, line, output_progress()));
    end
  endtask

  // in_ready and out_valid must be low from the second edge that samples core_rst_n low until
  // the reset pipeline's third stage has cleared. The first edge is exempt, because both are
  // registers and cannot see the reset before the pipeline's first stage has taken it.
  always @(posedge core_clk) begin : monitor
    bit reset_window;
    bit reset_near;

    cycle++;
    reset_window = !reset_history[1] || !reset_history[2];
    reset_near = reset_window || !reset_history[0];
    if (reset_window && !in_reset_window) begin
      start_segment();
      reset_acted = 1'b1;
    end
    in_reset_window = reset_window;

    in_taken = 1'b0;
    out_taken = 1'b0;
    if (reset_acted) begin
      check_known();
      if (reset_window) begin
        check_ports_closed();
      end
      check_halt();
      if (!reset_near) begin
        check_output_hold();
      end
      in_taken = in_valid && in_ready === 1'b1;
      out_taken = out_valid === 1'b1 && out_ready;
      if (out_taken) begin
        take_output();
      end
    end

    stalled_valid = reset_acted && out_valid === 1'b1 && !out_ready;
    stalled_kind = out_kind;
    stalled_data = out_data;

    // Reset state for the gate checks. A record taken in cycle c can raise an
    // enable from cycle c + 2 on, so record_settled lags record_taken by an edge.
    if (core_rst_n !== 1'b1) begin
      released_edges = 0;
      record_taken = 1'b0;
      record_settled = 1'b0;
    end else begin
      released_edges++;
      record_settled = record_taken;
      record_taken = record_taken || in_taken;
    end
    reset_history = {reset_history[1:0], core_rst_n};
    check_progress();
  end

endmodule
