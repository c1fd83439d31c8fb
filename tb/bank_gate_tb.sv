// Bank clock gate unit testbench: macro clock edges of both stores against ce_in, scan and reset
module bank_gate_tb import cde_pkg::*;;

  localparam int WORDS = 1 << ADDR_BITS;
  localparam int TRIALS = 1024;
  localparam int SCORE_BANKS = 4;
  localparam int TAIL = 64;
  localparam int RING = 16;
  localparam int RESETS = 13;
  localparam int SCANS = 2;
  localparam int SCAN_LENGTH = 40;

  // Clock
  // The high phase is 471 ps and the low phase 472 ps, because 1 ps is the
  // resolution and 943 ps does not halve. Every check runs 10 ps before a rising
  // edge, when all pins have settled.
  logic clk = 1'b0;
  longint edge_number = 0;

  initial begin
    forever begin
      #0.462;
      check_edge();
      #0.010;
      edge_number++;
      clk = 1'b1;
      #0.471;
      clk = 1'b0;
    end
  end

  // Reset and scan schedule
  // Cycle n runs from rising edge n to edge n + 1. The core reset and scan_en
  // change just after an edge, as when driven by flip-flops.
  longint reset_start [RESETS];
  int reset_length [RESETS];
  longint scan_start [SCANS];

  initial begin
    reset_start[0] = 0;
    reset_length[0] = 8;
    for (int i = 1; i < RESETS; i++) begin
      reset_start[i] = 6000 + 20000 * (i - 1) + $urandom_range(4000);
      reset_length[i] = 2 + $urandom_range(4);
    end
    scan_start[0] = 31000;
    scan_start[1] = 93000;
  end

  function automatic bit in_reset(input longint cycle);
    if (cycle < 0)
      return 1'b1;
    for (int i = 0; i < RESETS; i++)
      if (cycle >= reset_start[i] && cycle < reset_start[i] + reset_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit in_scan(input longint cycle);
    for (int i = 0; i < SCANS; i++)
      if (cycle >= scan_start[i] && cycle < scan_start[i] + SCAN_LENGTH)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit reset_between(input longint first, input longint last);
    for (longint cycle = first; cycle <= last; cycle++)
      if (in_reset(cycle))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit scan_between(input longint first, input longint last);
    for (longint cycle = first; cycle <= last; cycle++)
      if (in_scan(cycle))
        return 1'b1;
    return 1'b0;
  endfunction

  // The first scan window runs with the spectrum store idle, the second in traffic
  function automatic bit spectrum_quiet(input longint cycle);
    return cycle >= scan_start[0] - 3 && cycle < scan_start[0] + SCAN_LENGTH + 3;
  endfunction

  logic reset = 1'b1;
  logic scan_en = 1'b0;

  always @(posedge clk) begin
    reset <= in_reset(edge_number);
    scan_en <= in_scan(edge_number);
  end

  // Stores
  logic [NUM_READ_LANES-1:0][NUM_BANKS-1:0]  read_select = '0;
  logic [NUM_READ_LANES-1:0][ADDR_BITS-1:0]  read_address = '0;
  logic [NUM_READ_LANES-1:0][WORD_BITS-1:0]  lane_data;
  logic [NUM_WRITE_LANES-1:0]                write_enable = '0;
  logic [NUM_WRITE_LANES-1:0][ADDR_BITS-1:0] write_address = '0;
  logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] write_data = '0;

  cde_spectrum_store spectrum (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .read_select(read_select),
    .read_address(read_address),
    .lane_data(lane_data),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data)
  );

  logic         score_valid = 1'b0;
  logic [31:0]  score_i = '0;
  logic [31:0]  score_s = '0;
  logic [9:0]   score_trial = '0;
  logic         first_block = 1'b0;
  logic         scale_up = 1'b1;
  logic [4:0]   scale_steps = '0;
  logic         scan_read = 1'b0;
  logic [7:0]   scan_row = '0;
  logic [255:0] scan_data;

  cde_score_store score (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .score_valid(score_valid),
    .score_i(score_i),
    .score_s(score_s),
    .score_trial(score_trial),
    .first_block(first_block),
    .scale_up(scale_up),
    .scale_steps(scale_steps),
    .scan_read(scan_read),
    .scan_row(scan_row),
    .scan_data(scan_data)
  );

  // Macro pins
  logic [NUM_BANKS-1:0]   spectrum_ce;
  logic [SCORE_BANKS-1:0] score_ce;
  longint spectrum_rises [NUM_BANKS];
  longint score_rises [SCORE_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : spectrum_pins
    initial spectrum_rises[b] = 0;
    assign spectrum_ce[b] = spectrum.bank[b].macro.macro.ce_in;
    always @(posedge spectrum.bank[b].macro.macro.clk)
      spectrum_rises[b]++;
  end

  for (genvar b = 0; b < SCORE_BANKS; b++) begin : score_pins
    initial score_rises[b] = 0;
    assign score_ce[b] = score.banks[b].bank.macro.ce_in;
    always @(posedge score.banks[b].bank.macro.clk)
      score_rises[b]++;
  end

  // Results
  // Errors are counted by check, and the first twenty are printed.
  typedef enum int {EDGE_RULE, SCHEDULE, RESET_HELD, SCORE_ACCESS, LANE_WORD, SCORE_WORD, COVERAGE, CHECKS} check_t;
  int errors = 0;
  int check_errors [CHECKS];

  initial
    for (int i = 0; i < CHECKS; i++)
      check_errors[i] = 0;

  function automatic bit report(input check_t check);
    errors++;
    check_errors[check]++;
    return errors <= 20;
  endfunction

  function automatic logic [3:0] bank_of(input logic [ADDR_BITS-1:0] address);
    return address[3:0] ^ address[7:4] ^ address[11:8];
  endfunction

  function automatic logic [ADDR_BITS-1:0] address_in(input logic [3:0] bank, input logic [7:0] row);
    return {row, bank ^ row[3:0] ^ row[7:4]};
  endfunction

  // Spectrum reference
  // A read selected in cycle n is captured by its macro at edge n + 1 and must be
  // in the lane register in cycle n + 2, three cycles after the address generator
  // issued it in cycle n - 1. A write presented in cycle n is loaded into a write
  // lane at edge n + 1 and captured by its macro at edge n + 2. The issue register
  // is modelled here, so the bench clears the selects in the cycle after a reset
  // cycle, while the write lanes must drop writes presented during reset themselves.
  logic [WORD_BITS-1:0] memory [WORDS];
  bit known [WORDS];

  logic [NUM_WRITE_LANES-1:0]                presented_valid = '0;
  logic [NUM_WRITE_LANES-1:0][ADDR_BITS-1:0] presented_address;
  logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] presented_word;
  logic [NUM_WRITE_LANES-1:0]                held_valid = '0;
  logic [NUM_WRITE_LANES-1:0][ADDR_BITS-1:0] held_address;
  logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] held_word;

  logic [NUM_BANKS-1:0] spectrum_expected [RING];
  logic [NUM_READ_LANES-1:0] lane_expected [RING];
  logic [NUM_READ_LANES-1:0] lane_after_reset [RING];
  logic [NUM_READ_LANES-1:0][WORD_BITS-1:0] lane_word [RING];

  typedef enum int {FILL, TRAFFIC, DRAIN, SWEEP, DONE} spectrum_mode_t;
  spectrum_mode_t spectrum_mode = FILL;
  int fill_beat = 0;
  int sweep_beat = 0;
  int after_reset = 99;
  logic [ADDR_BITS-1:0] after_reset_address;

  longint lane_reads_checked = 0;
  longint lane_reads_skipped = 0;
  int after_reset_reads = 0;
  int sweep_reads = 0;
  int spectrum_writes = 0;
  int dropped_writes = 0;

  initial begin
    for (int i = 0; i < WORDS; i++)
      known[i] = 1'b0;
    for (int i = 0; i < RING; i++) begin
      spectrum_expected[i] = '0;
      lane_expected[i] = '0;
      lane_after_reset[i] = '0;
    end
  end

  always @(posedge clk) begin
    longint k;
    logic [NUM_BANKS-1:0] taken;
    logic [NUM_READ_LANES-1:0] read_valid;
    logic [NUM_READ_LANES-1:0][ADDR_BITS-1:0] read_at;
    logic [NUM_WRITE_LANES-1:0] write_valid;
    logic [NUM_WRITE_LANES-1:0][ADDR_BITS-1:0] write_at;
    logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] write_word;
    bit busy;
    bit dense;
    int bank;

    k = edge_number;

    // Writes captured at this edge
    for (int lane = 0; lane < NUM_WRITE_LANES; lane++)
      if (held_valid[lane]) begin
        memory[held_address[lane]] = held_word[lane];
        known[held_address[lane]] = 1'b1;
        spectrum_writes++;
      end

    // Write lanes for this cycle
    for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
      held_valid[lane] = presented_valid[lane] && !in_reset(k - 1);
      held_address[lane] = presented_address[lane];
      held_word[lane] = presented_word[lane];
      if (presented_valid[lane] && in_reset(k - 1))
        dropped_writes++;
    end

    if (in_reset(k - 1) && !in_reset(k))
      after_reset = 0;
    else if (after_reset < 99)
      after_reset++;

    busy = spectrum_mode == TRAFFIC && !spectrum_quiet(k);
    dense = (k / 4096) % 2 == 0;

    // Reads at the pins in this cycle
    taken = '0;
    for (int lane = 0; lane < NUM_WRITE_LANES; lane++)
      if (held_valid[lane])
        taken[bank_of(held_address[lane])] = 1'b1;
    read_valid = '0;
    for (int lane = 0; lane < NUM_READ_LANES; lane++)
      read_at[lane] = ADDR_BITS'($urandom);
    if (!in_reset(k - 1)) begin
      if (spectrum_mode == SWEEP) begin
        for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
          read_valid[lane] = 1'b1;
          read_at[lane] = address_in(4'(4 * (sweep_beat % 4) + lane), 8'(sweep_beat / 4));
          taken[bank_of(read_at[lane])] = 1'b1;
        end
        sweep_beat++;
        if (sweep_beat == WORDS / NUM_READ_LANES)
          spectrum_mode = DONE;
      end else if (busy) begin
        for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
          if (after_reset == 2 && lane == 0) begin
            read_valid[lane] = 1'b1;
            read_at[lane] = after_reset_address;
          end else if (dense || $urandom_range(3) != 0) begin
            do
              bank = $urandom_range(NUM_BANKS - 1);
            while (taken[bank] || (after_reset == 2 && bank == bank_of(after_reset_address)));
            read_valid[lane] = 1'b1;
            read_at[lane] = address_in(4'(bank), 8'($urandom));
          end
          if (read_valid[lane])
            taken[bank_of(read_at[lane])] = 1'b1;
        end
      end
    end

    for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
      read_select[lane] <= read_valid[lane] ? NUM_BANKS'(1) << bank_of(read_at[lane]) : '0;
      read_address[lane] <= read_at[lane];
    end
    spectrum_expected[(k + 1) % RING] = taken;

    // Lane registers in cycle k + 2
    lane_expected[(k + 3) % RING] = '0;
    lane_after_reset[(k + 3) % RING] = '0;
    for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
      lane_word[(k + 3) % RING][lane] = memory[read_at[lane]];
      if (read_valid[lane] && known[read_at[lane]] && !reset_between(k, k + 2)) begin
        lane_expected[(k + 3) % RING][lane] = 1'b1;
        lane_after_reset[(k + 3) % RING][lane] = after_reset == 2 && lane == 0;
      end else if (read_valid[lane]) begin
        lane_reads_skipped++;
      end
    end

    // Writes presented in this cycle
    // During reset every lane carries a write, which the store must drop. The
    // first cycle after a reset carries one write, read back two cycles later.
    write_valid = '0;
    for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
      write_at[lane] = ADDR_BITS'($urandom);
      write_word[lane] = {$urandom, $urandom};
    end
    if (in_reset(k)) begin
      write_valid = '1;
    end else if (spectrum_mode == FILL) begin
      for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
        write_valid[lane] = 1'b1;
        write_at[lane] = ADDR_BITS'(NUM_WRITE_LANES * fill_beat + lane);
      end
      fill_beat++;
      if (fill_beat == WORDS / NUM_WRITE_LANES)
        spectrum_mode = TRAFFIC;
    end else if (busy && after_reset == 0) begin
      write_valid[0] = 1'b1;
      after_reset_address = write_at[0];
    end else if (busy && after_reset != 1) begin
      taken = '0;
      for (int lane = 0; lane < NUM_WRITE_LANES; lane++)
        if (dense || $urandom_range(3) != 0) begin
          do
            bank = $urandom_range(NUM_BANKS - 1);
          while (taken[bank] || (after_reset == 2 && bank == bank_of(after_reset_address)));
          taken[bank] = 1'b1;
          write_valid[lane] = 1'b1;
          write_at[lane] = address_in(4'(bank), 8'($urandom));
        end
    end

    write_enable <= write_valid;
    write_address <= write_at;
    write_data <= write_word;
    presented_valid = write_valid;
    presented_address = write_at;
    presented_word = write_word;
  end

  // Score reference
  // A score presented in cycle n is taken at edge n + 1 unless the core was in
  // reset in cycle n. Its write, or its read and write, must reach bank t[1:0]
  // within the 64 edges that follow, and no score bank is clocked outside such a
  // window, a peak search read or scan shift. A row read in cycle n must be on
  // scan_data in cycle n + 1. The score port is sampled by the edge checks below
  // and driven 50 ps after the edge, so that neither depends on the order of
  // processes at a clock edge.
  logic [63:0] score_word [TRIALS];
  bit score_known [TRIALS];

  longint window_start [4];
  int window_bank [4];
  int window_accesses [4];
  bit window_interrupted [4];
  int window_rises [4][SCORE_BANKS];
  int window_count = 0;

  bit score_scan_edge [RING];
  bit score_scan_check [RING];
  logic [7:0] score_scan_row [RING];

  int first_writes = 0;
  int accumulations = 0;
  int saturations = 0;
  int windows_checked = 0;
  int windows_interrupted = 0;
  int score_words_checked = 0;
  int scan_rows = 0;

  initial begin
    for (int t = 0; t < TRIALS; t++)
      score_known[t] = 1'b0;
    for (int i = 0; i < RING; i++) begin
      score_scan_edge[i] = 1'b0;
      score_scan_check[i] = 1'b0;
    end
  end

  function automatic logic [31:0] scaled_score(input logic [31:0] value, input bit up, input int steps);
    longint unsigned wide;
    if (up) begin
      wide = longint'(value) << (2 * steps);
      return (wide > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : wide[31:0];
    end
    return (2 * steps >= 32) ? 32'd0 : value >> (2 * steps);
  endfunction

  function automatic logic [31:0] saturated_sum(input logic [31:0] word, input logic [31:0] addend);
    longint unsigned sum;
    sum = longint'(word) + longint'(addend);
    if (sum > 64'hFFFF_FFFF) begin
      saturations++;
      return 32'hFFFF_FFFF;
    end
    return sum[31:0];
  endfunction

  // Edge checks
  // The check before edge e + 1 covers the rising edges counted since the one
  // before edge e, so they belong to edge e, and the pins sampled at that earlier
  // check are those of just before edge e.
  logic [NUM_BANKS-1:0]   last_spectrum_ce = '0;
  logic [SCORE_BANKS-1:0] last_score_ce = '0;
  logic last_scan_en = 1'b0;
  longint last_spectrum_rises [NUM_BANKS];
  longint last_score_rises [SCORE_BANKS];
  longint spectrum_accesses [NUM_BANKS];
  longint score_accesses [SCORE_BANKS];
  longint spectrum_scan_rises [NUM_BANKS];
  longint score_scan_rises [SCORE_BANKS];

  longint edges_checked = 0;
  longint reset_edges_checked = 0;
  int first_edges_checked = 0;
  longint scan_edges_checked = 0;
  int entry_edges_checked = 0;
  int entry_accesses = 0;

  initial begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      last_spectrum_rises[b] = 0;
      spectrum_accesses[b] = 0;
      spectrum_scan_rises[b] = 0;
    end
    for (int b = 0; b < SCORE_BANKS; b++) begin
      last_score_rises[b] = 0;
      score_accesses[b] = 0;
      score_scan_rises[b] = 0;
    end
  end

  function automatic void close_window(input int index);
    if (window_interrupted[index]) begin
      windows_interrupted++;
      return;
    end
    windows_checked++;
    for (int b = 0; b < SCORE_BANKS; b++) begin
      int expected;
      expected = (b == window_bank[index]) ? window_accesses[index] : 0;
      if (window_rises[index][b] != expected && report(SCORE_ACCESS))
        $display("ERROR: edge %0d: score bank %0d clocked %0d times for the score taken at edge %0d, expected %0d",
                 edge_number, b, window_rises[index][b], window_start[index], expected);
    end
  endfunction

  task automatic check_edge();
    longint e;
    longint upcoming;
    longint rises;
    int target;
    bit expected;
    bit quiet;

    e = edge_number;
    upcoming = e + 1;
    quiet = in_reset(e - 2);

    if (e >= 3) begin
      edges_checked++;
      if (quiet)
        reset_edges_checked++;
      if (quiet && !in_reset(e - 1))
        first_edges_checked++;
      if (last_scan_en)
        scan_edges_checked++;
      if (in_reset(e - 1) && !in_reset(e - 2)) begin
        entry_edges_checked++;
        entry_accesses += $countones(last_spectrum_ce) + $countones(last_score_ce);
      end

      // Spectrum macros
      for (int b = 0; b < NUM_BANKS; b++) begin
        rises = spectrum_rises[b] - last_spectrum_rises[b];
        expected = last_spectrum_ce[b] || last_scan_en;
        if (last_spectrum_ce[b])
          spectrum_accesses[b]++;
        if (last_scan_en)
          spectrum_scan_rises[b] += rises;
        if (rises != longint'(expected)) begin
          if (report(EDGE_RULE))
            $display("ERROR: edge %0d: spectrum bank %0d: %0d clock edges at the macro with ce_in %0b, scan_en %0b",
                     e, b, rises, last_spectrum_ce[b], last_scan_en);
        end else if (!last_scan_en && last_spectrum_ce[b] != spectrum_expected[e % RING][b]) begin
          if (report(SCHEDULE))
            $display("ERROR: edge %0d: spectrum bank %0d: ce_in %0b where the schedule gives %0b",
                     e, b, last_spectrum_ce[b], spectrum_expected[e % RING][b]);
        end
        if (quiet && rises != 0 && report(RESET_HELD))
          $display("ERROR: edge %0d: spectrum bank %0d clocked while its selects are held clear by reset", e, b);
      end

      // Score macros
      for (int index = 0; index < window_count; index++)
        if (e > window_start[index] + TAIL) begin
          close_window(index);
          for (int later = index + 1; later < window_count; later++) begin
            window_start[later - 1] = window_start[later];
            window_bank[later - 1] = window_bank[later];
            window_accesses[later - 1] = window_accesses[later];
            window_interrupted[later - 1] = window_interrupted[later];
            for (int b = 0; b < SCORE_BANKS; b++)
              window_rises[later - 1][b] = window_rises[later][b];
          end
          window_count--;
          index--;
        end
      target = -1;
      for (int index = 0; index < window_count; index++)
        if (e > window_start[index])
          target = index;

      for (int b = 0; b < SCORE_BANKS; b++) begin
        rises = score_rises[b] - last_score_rises[b];
        expected = last_score_ce[b] || last_scan_en;
        if (last_score_ce[b])
          score_accesses[b]++;
        if (last_scan_en)
          score_scan_rises[b] += rises;
        if (rises != longint'(expected) && report(EDGE_RULE))
          $display("ERROR: edge %0d: score bank %0d: %0d clock edges at the macro with ce_in %0b, scan_en %0b",
                   e, b, rises, last_score_ce[b], last_scan_en);
        if (quiet && rises != 0 && report(RESET_HELD))
          $display("ERROR: edge %0d: score bank %0d clocked while its stage valids are held clear by reset", e, b);
        if (last_scan_en) begin
        end else if (score_scan_edge[e % RING]) begin
          if (rises != 1 && report(SCORE_ACCESS))
            $display("ERROR: edge %0d: score bank %0d: %0d clock edges for a peak search read", e, b, rises);
        end else if (target >= 0) begin
          window_rises[target][b] += int'(rises);
        end else if (rises != 0 && report(SCORE_ACCESS)) begin
          $display("ERROR: edge %0d: score bank %0d clocked with no score or peak search read pending", e, b);
        end
      end
    end

    // Lane registers
    for (int lane = 0; lane < NUM_READ_LANES; lane++)
      if (lane_expected[upcoming % RING][lane]) begin
        lane_reads_checked++;
        if (lane_after_reset[upcoming % RING][lane])
          after_reset_reads++;
        if (spectrum_mode == SWEEP || spectrum_mode == DONE)
          sweep_reads++;
        if (lane_data[lane] !== lane_word[upcoming % RING][lane] && report(LANE_WORD))
          $display("ERROR: edge %0d: lane %0d holds %h, expected %h, written right after reset %0b", e, lane,
                   lane_data[lane], lane_word[upcoming % RING][lane], lane_after_reset[upcoming % RING][lane]);
      end

    // Peak search data
    if (score_scan_check[upcoming % RING]) begin
      scan_rows++;
      for (int j = 0; j < SCORE_BANKS; j++) begin
        int t;
        t = SCORE_BANKS * score_scan_row[upcoming % RING] + j;
        if (score_known[t]) begin
          score_words_checked++;
          if (scan_data[64 * j +: 64] !== score_word[t] && report(SCORE_WORD))
            $display("ERROR: edge %0d: trial %0d reads %h, expected %h", e, t, scan_data[64 * j +: 64], score_word[t]);
        end
      end
    end

    // Score taken at the coming edge
    if (score_valid && !in_reset(e)) begin
      int t;
      t = score_trial;
      if (first_block) begin
        score_word[t] = {score_s, score_i};
        score_known[t] = 1'b1;
        first_writes++;
      end else begin
        score_word[t][31:0] = saturated_sum(score_word[t][31:0], scaled_score(score_i, scale_up, scale_steps));
        score_word[t][63:32] = saturated_sum(score_word[t][63:32], scaled_score(score_s, scale_up, scale_steps));
        accumulations++;
      end
      if (window_count == 4) begin
        if (report(COVERAGE))
          $display("ERROR: edge %0d: score windows overlap", e);
      end else begin
        window_start[window_count] = upcoming;
        window_bank[window_count] = t % SCORE_BANKS;
        window_accesses[window_count] = first_block ? 1 : 2;
        window_interrupted[window_count] = reset_between(upcoming, upcoming + TAIL);
        for (int b = 0; b < SCORE_BANKS; b++)
          window_rises[window_count][b] = 0;
        if (window_interrupted[window_count])
          score_known[t] = 1'b0;
        window_count++;
      end
    end

    // Peak search row read at the coming edge
    score_scan_edge[upcoming % RING] = scan_read;
    score_scan_check[(upcoming + 1) % RING] = scan_read;
    score_scan_row[(upcoming + 1) % RING] = scan_row;

    // Pins just before the coming edge
    last_spectrum_ce = spectrum_ce;
    last_score_ce = score_ce;
    last_scan_en = scan_en;
    for (int b = 0; b < NUM_BANKS; b++)
      last_spectrum_rises[b] = spectrum_rises[b];
    for (int b = 0; b < SCORE_BANKS; b++)
      last_score_rises[b] = score_rises[b];
  endtask

  // Score traffic
  // Coarse trials come at least 64 cycles apart, and the one after a reset in the
  // first cycle out of it. During reset the score port carries a valid score on
  // every cycle, which the store must drop.
  function automatic logic [31:0] random_score();
    case ($urandom_range(7))
      0: return 32'd0;
      1: return 32'hFFFF_FFFF;
      2: return 32'($urandom_range(65535));
      3, 4, 5: return $urandom >> $urandom_range(4, 31);
      default: return $urandom >> 2;
    endcase
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #0.05;
  endtask

  task automatic drive_score_idle();
    score_valid = in_reset(edge_number);
    score_i = $urandom;
    score_s = $urandom;
    score_trial = 10'($urandom);
    scan_read = 1'b0;
    scan_row = 8'($urandom);
  endtask

  task automatic issue_trial(input int trial, input bit first, input bit up, input int steps);
    int spacing;
    int waited;
    longint k;

    spacing = TAIL + $urandom_range(16);
    waited = 0;
    forever begin
      next_cycle();
      k = edge_number;
      if (!in_reset(k) && !scan_between(k - 2, k + TAIL + 4)) begin
        if (in_reset(k - 1) || waited >= spacing)
          break;
      end
      drive_score_idle();
      waited++;
    end

    score_valid = 1'b1;
    score_i = random_score();
    score_s = random_score();
    score_trial = 10'(trial);
    first_block = first;
    scale_up = up;
    scale_steps = 5'(steps);
    scan_read = 1'b0;
  endtask

  // Both peak search passes, clear of resets and scan windows
  task automatic read_scores();
    int waited;
    longint k;

    waited = 0;
    forever begin
      next_cycle();
      k = edge_number;
      if (waited >= TAIL + 16 && !reset_between(k - 1, k + 600) && !scan_between(k - 1, k + 600))
        break;
      drive_score_idle();
      waited++;
    end
    for (int pass = 0; pass < 2; pass++)
      for (int row = 0; row < 256; row++) begin
        if (pass != 0 || row != 0)
          next_cycle();
        drive_score_idle();
        scan_read = 1'b1;
        scan_row = 8'(row);
      end
    next_cycle();
    drive_score_idle();
  endtask

  // The block flags and the exponent step stay as set for a whole block, and the
  // first block is at its own exponent
  task automatic run_search(input int trials, input int blocks);
    int steps;
    bit up;
    for (int block = 0; block < blocks; block++) begin
      steps = (block == 0) ? 0 : $urandom_range(1) ? $urandom_range(3) : $urandom_range(16);
      up = steps == 0 || $urandom_range(1);
      for (int t = 0; t < trials; t++)
        issue_trial(t, block == 0, up, steps);
    end
    read_scores();
  endtask

  bit scores_done = 1'b0;

  initial begin
    next_cycle();
    drive_score_idle();
    run_search(TRIALS, 3);
    run_search(200, 10);
    scores_done = 1'b1;
    forever begin
      next_cycle();
      drive_score_idle();
    end
  end

  // Run
  initial begin
    wait (scores_done);
    wait (!reset_between(edge_number, edge_number + 1200));
    spectrum_mode = DRAIN;
    repeat (4) @(posedge clk);
    spectrum_mode = SWEEP;
    wait (spectrum_mode == DONE);
    repeat (TAIL + 8) @(posedge clk);

    $display("%0d clock edges checked at 943 ps, %0d of them in scan shift, %0d with the selects held by reset, %0d first edges after reset",
             edges_checked, scan_edges_checked, reset_edges_checked, first_edges_checked);
    $display("%0d accesses issued before reset were captured at the %0d edges that first saw reset",
             entry_accesses, entry_edges_checked);
    for (int b = 0; b < NUM_BANKS; b++)
      $display("spectrum bank %2d: %7d macro clock edges, %7d accesses, %3d edges in scan shift",
               b, last_spectrum_rises[b], spectrum_accesses[b], spectrum_scan_rises[b]);
    for (int b = 0; b < SCORE_BANKS; b++)
      $display("score bank %2d:    %7d macro clock edges, %7d accesses, %3d edges in scan shift",
               b, last_score_rises[b], score_accesses[b], score_scan_rises[b]);
    $display("spectrum store: %0d writes, %0d writes dropped in reset, %0d lane reads checked (%0d in the final sweep, %0d right after reset), %0d not checked across a reset",
             spectrum_writes, dropped_writes, lane_reads_checked, sweep_reads, after_reset_reads, lane_reads_skipped);
    $display("score store: %0d first-block writes, %0d accumulations (%0d saturated fields), %0d access windows checked, %0d cut by reset, %0d peak search rows, %0d words checked",
             first_writes, accumulations, saturations, windows_checked, windows_interrupted, scan_rows, score_words_checked);

    // Coverage the checks above rely on
    if ((reset_edges_checked < 40 || first_edges_checked < RESETS || after_reset_reads < RESETS - 2) && report(COVERAGE))
      $display("ERROR: too few reset cases were seen");
    if (scan_edges_checked != SCANS * SCAN_LENGTH && report(COVERAGE))
      $display("ERROR: scan windows were not seen in full");
    if ((sweep_reads != WORDS || lane_reads_checked < 1000000) && report(COVERAGE))
      $display("ERROR: too few spectrum reads were checked");
    if ((score_words_checked < 4 * TRIALS - 100 || windows_checked < 4900 || accumulations < 3700) && report(COVERAGE))
      $display("ERROR: too few score accesses were checked");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors by check: edge rule %0d, spectrum schedule %0d, held in reset %0d, score accesses %0d, lane words %0d, score words %0d, coverage %0d",
               check_errors[EDGE_RULE], check_errors[SCHEDULE], check_errors[RESET_HELD], check_errors[SCORE_ACCESS],
               check_errors[LANE_WORD], check_errors[SCORE_WORD], check_errors[COVERAGE]);
      $display("BENCH FAIL %0d", errors);
    end
    $finish;
  end

endmodule
