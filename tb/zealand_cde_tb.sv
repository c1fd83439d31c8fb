// Zealand-CDE top-level testbench
module zealand_cde_tb;

  // Register map
  localparam logic [9:0] REG_IDENT = 10'h000;
  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_ETA_START = 10'h004;
  localparam logic [9:0] REG_TRIAL_COUNT = 10'h005;
  localparam logic [9:0] REG_BLOCK_COUNT = 10'h006;
  localparam logic [9:0] REG_MAX_BLOCKS = 10'h007;
  localparam logic [9:0] REG_RATIO = 10'h008;
  localparam logic [9:0] REG_GUARD = 10'h009;
  localparam logic [9:0] REG_ESTIMATE = 10'h010;
  localparam logic [9:0] REG_PEAK = 10'h011;
  localparam logic [9:0] REG_RUNNER = 10'h012;
  localparam logic [9:0] REG_SEARCH = 10'h013;
  localparam logic [9:0] REG_INGEST_CYCLES = 10'h014;
  localparam logic [9:0] REG_FFT_CYCLES = 10'h015;
  localparam logic [9:0] REG_PAIR_CYCLES = 10'h016;
  localparam logic [9:0] REG_TRIAL_CYCLES = 10'h017;
  localparam logic [9:0] REG_SEARCH_CYCLES = 10'h018;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int FRAME_ERROR = 2;
  localparam int ABORTED = 3;
  localparam int CORE_RESET = 4;
  localparam int REFUSED = 5;

  // Words of a case's expect file
  localparam int EXPECT_WORDS = 17;
  localparam int X_ETA_START = 0;
  localparam int X_TRIAL_COUNT = 1;
  localparam int X_BLOCK_COUNT = 2;
  localparam int X_MAX_BLOCKS = 3;
  localparam int X_RATIO = 4;
  localparam int X_GUARD = 5;
  localparam int X_FILE_BLOCKS = 6;
  localparam int X_ESTIMATE = 7;
  localparam int X_BLOCKS_USED = 8;
  localparam int X_PEAK_TRIAL = 9;
  localparam int X_PEAK = 10;
  localparam int X_RUNNER = 11;
  localparam int X_EXPONENT = 12;
  localparam int X_SEARCH = 13;
  localparam int X_LATENCY = 14;
  localparam int X_GAP = 15;
  localparam int X_GAP_TESTED = 16;

  // Fixed waits of the sequencer, in core cycles around the phases
  localparam int LATENCY_TAIL = 726;
  localparam int GAP_TAIL = 83;
  localparam int GAP_TESTED_TAIL = 627;
  localparam int RESCAN_TRIALS = 17;

  // Clocks
  real period_ns = 0.943;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint unsigned cycle = 0;

  initial begin
    int high_ps;
    int low_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // align_ring_clock() stretches one low phase of ring_clk, so that its rising
  // edges from then on fall at a given time plus whole ring periods.
  realtime clk_rise_time = 0.0;
  realtime ring_rise_time = -1.0;

  initial begin
    realtime rise;
    #3.217;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      if (ring_rise_time >= 0.0) begin
        rise = ring_rise_time;
        while (rise < $realtime + 5.0)
          rise += 10.0;
        ring_rise_time = -1.0;
        #(rise - $realtime);
      end else begin
        #5.0;
      end
    end
  end

  task automatic align_ring_clock(input realtime rise);
    ring_rise_time = rise;
    @(posedge ring_clk);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_time = $realtime;
  end

  // Core cycle count at the last ring edge
  longint unsigned ring_edge_cycle = 0;

  always @(posedge ring_clk)
    ring_edge_cycle <= cycle;

  // Ring edges by number, and the responses logged against the edge that took
  // their request
  longint unsigned ring_edges = 0;
  longint unsigned previous_edge_cycle = 0;
  logic response_logging = 1'b0;
  logic [47:0] logged_frames [$];
  longint unsigned logged_edges [$];
  longint unsigned logged_cycles [$];

  always @(posedge ring_clk) begin
    if (response_logging && ring_out_valid && ring_out_data[47]) begin
      logged_frames.push_back(ring_out_data);
      logged_edges.push_back(ring_edges - 1);
      logged_cycles.push_back(previous_edge_cycle);
    end
    previous_edge_cycle = cycle;
    ring_edges++;
  end

  // Design
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         smp_valid;
  logic         smp_ready;
  logic         smp_last;
  logic [127:0] smp_data;
  logic         est_valid;
  logic [31:0]  est_value;
  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  zealand_cde dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .est_valid(est_valid),
    .est_value(est_value),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  sample_source source (
    .clk(clk),
    .cycle(cycle),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .smp_ready(smp_ready)
  );

  ring_controller ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // Result registers of the last finished search
  logic [31:0] last_results [0:8];
  logic last_results_known = 1'b0;

  // Reporting
  int errors = 0;
  string test_name = "workload";
  string test_list[$];

  task automatic fail(input string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t ps)", text, cycle, $time);
  endtask

  task automatic check_value(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
  endtask

  function automatic int all_errors();
    return errors + ring.errors + source.errors;
  endfunction

  // Core reset as counted from the pin
  // The core enters reset at the second edge after rst_n falls and leaves it at the
  // fourth after the pin rises. In test mode the pin is the reset. Nothing is judged
  // before the first reset has acted, since the design may start in any state.
  logic core_in_reset = 1'b1;
  logic core_judged = 1'b0;
  int core_fall_edges = -1;
  int core_rise_edges = -1;
  int core_reset_edges = 0;
  longint unsigned core_left_cycle = 0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = -1;
  end

  always @(posedge rst_n)
    core_rise_edges = 0;

  function automatic logic core_reset_now();
    return test_mode ? !rst_n : core_in_reset;
  endfunction

  // Core port monitor
  // Outside reset est_value may change only in the cycle in which est_valid rises.
  // In reset no port may offer a transfer, and est_value reads 0 from the edge after
  // the one at which the core entered reset.
  int est_rises = 0;
  longint unsigned est_rise_cycle = 0;
  longint unsigned est_fall_cycle = 0;
  logic previous_est_valid = 1'b0;
  logic [31:0] previous_est_value = 32'd0;
  longint unsigned ready_fall_cycle = 0;
  logic previous_ready = 1'b0;
  longint unsigned ready_rise_cycles [$];
  longint unsigned est_rise_edges = 0;
  longint unsigned core_entered_edges = 0;

  always @(posedge clk) begin
    if (core_reset_now()) begin
      if (core_judged || test_mode) begin
        if (smp_ready)
          fail("smp_ready high while the core is in reset");
        if (est_valid)
          fail("est_valid high while the core is in reset");
        if (core_reset_edges >= 1 && est_value != 32'd0)
          fail($sformatf("est_value %h not cleared by the core reset", est_value));
      end
      core_reset_edges++;
    end else begin
      if (est_value != previous_est_value && !(est_valid && !previous_est_valid))
        fail($sformatf("est_value changed from %h to %h without est_valid rising", previous_est_value, est_value));
      core_reset_edges = 0;
    end

    if (est_valid && !previous_est_valid) begin
      est_rises++;
      est_rise_cycle = cycle;
      est_rise_edges = ring_edges;
    end
    if (!est_valid && previous_est_valid)
      est_fall_cycle = cycle;
    if (!smp_ready && previous_ready)
      ready_fall_cycle = cycle;
    if (smp_ready && !previous_ready)
      ready_rise_cycles.push_back(cycle);
    previous_est_valid = est_valid;
    previous_est_value = est_value;
    previous_ready = smp_ready;

    if (core_fall_edges >= 0) begin
      core_fall_edges++;
      if (core_fall_edges == 2) begin
        core_in_reset = 1'b1;
        core_judged = 1'b1;
        core_entered_edges = ring_edges;
        core_fall_edges = -1;
        // At power-up the bench counts reset edges from the first edge, so the
        // count restarts here, where the core has entered reset.
        core_reset_edges = 0;
      end
    end
    if (rst_n && core_rise_edges >= 0) begin
      core_rise_edges++;
      if (core_rise_edges == 4) begin
        core_in_reset = 1'b0;
        core_left_cycle = cycle;
        core_rise_edges = -1;
      end
    end
  end

  // Watchdog
  // Every wait has its own limit. This one catches a wait that never returns.
  realtime watchdog_deadline = 2.0e6;

  initial begin
    forever begin
      #10000.0;
      if ($realtime > watchdog_deadline) begin
        $display("BENCH FAIL watchdog: test %s made no progress by %0t ps", test_name, $time);
        $finish;
      end
    end
  end

  function automatic void extend_watchdog(input longint unsigned core_cycles);
    realtime deadline;
    deadline = $realtime + 2.0 * core_cycles * period_ns + 1.0e5;
    if (deadline > watchdog_deadline)
      watchdog_deadline = deadline;
  endfunction

  function automatic void split_tests(input string names, output string list[$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Resets
  // A ring reset returns the result registers to 0.
  function automatic void forget_results();
    for (int i = 0; i < 9; i++)
      last_results[i] = 32'd0;
    last_results_known = 1'b1;
  endfunction

  // Both pins rise in the middle of a cycle of their clocks
  task automatic reset_all();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    forget_results();
    #40.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.wait_cycles(8);
  endtask

  // Core reset pin
  task automatic check_ports_held(input int edge_index, input logic ready_before, input logic valid_before,
                                  inout int transfers_due);
    if (smp_ready !== ready_before)
      fail($sformatf("smp_ready changed from %0d before edge %0d after rst_n fell", ready_before, edge_index));
    if (est_valid !== valid_before)
      fail($sformatf("est_valid changed from %0d before edge %0d after rst_n fell", valid_before, edge_index));
    if (smp_ready && smp_valid)
      transfers_due++;
  endtask

  // rst_n falls in the middle of a cycle. smp_ready and est_valid must hold their
  // levels up to and including the second edge after it, so a beat offered at those
  // edges transfers, and both must be low just after that edge.
  task automatic assert_core_reset();
    logic ready_before;
    logic valid_before;
    int transfers_due;

    @(negedge clk);
    ready_before = smp_ready;
    valid_before = est_valid;
    transfers_due = source.transfers;
    rst_n = 1'b0;
    #(period_ns * 0.3);
    check_ports_held(1, ready_before, valid_before, transfers_due);
    @(negedge clk);
    check_ports_held(2, ready_before, valid_before, transfers_due);
    @(posedge clk);
    #(period_ns * 0.2);
    if (smp_ready)
      fail("smp_ready high just after the edge at which the core entered reset");
    if (est_valid)
      fail("est_valid high just after the edge at which the core entered reset");
    if (!core_in_reset)
      fail("bench: core reset not counted at the second edge after rst_n fell");
    check_value("beats taken up to the edge at which the core entered reset", source.transfers, transfers_due);
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_out_of_reset();
    while (core_in_reset)
      @(posedge clk);
  endtask

  task automatic wait_core_in_reset();
    while (!core_in_reset)
      @(posedge clk);
  endtask

  // Ring reset pin
  // ring_rst_n falls in the middle of a cycle while reads of IDENT stream in. The
  // responses to the frames taken before the fall and at the first edge after it
  // leave at the first and second edges, and ring_out_valid is low just after the
  // second, which cuts off the response to the frame taken there.
  task automatic assert_ring_reset();
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    ring.out_frames.delete();
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    if (!ring_out_valid)
      fail("ring_out_valid low before the first edge after ring_rst_n fell");
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    if (ring_out_valid)
      fail("ring_out_valid high just after the edge at which the ring entered reset");
    ring.idle();
    ring.wait_cycles(2);
    if (ring.out_frames.size() != 2)
      fail($sformatf("%0d responses at the two edges after ring_rst_n fell, expected 2", ring.out_frames.size()));
    foreach (ring.out_frames[i])
      check_value("IDENT read around a ring reset", ring.out_frames[i][31:0], ident);
  endtask

  // ring_rst_n rises in the middle of a cycle. A frame put next is taken at the
  // second edge after it.
  task automatic release_ring_reset();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Ring access
  logic [31:0] ident = 32'd0;
  int multipliers = 4;

  task automatic ring_read(input logic [9:0] address, output logic [31:0] value);
    ring.read(address, value);
  endtask

  task automatic ring_write(input logic [9:0] address, input logic [31:0] data, output logic [31:0] response);
    ring.write(address, data, response);
  endtask

  task automatic expect_register(input logic [9:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== want)
      fail($sformatf("%s (0x%03h) reads %h, expected %h", what, address, value, want));
  endtask

  // Value of a search field after a write of data
  function automatic logic [31:0] field_after_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    case (address)
      REG_ETA_START: value = {{20{data[11]}}, data[11:0]};
      REG_TRIAL_COUNT: begin
        value = {21'd0, data[10:0]};
        if (value == 0)
          value = 1;
        if (value > 1024)
          value = 1024;
      end
      REG_BLOCK_COUNT: begin
        value = {28'd0, data[3:0]};
        if (value == 0)
          value = 1;
        if (value > 8)
          value = 8;
      end
      REG_MAX_BLOCKS: value = data[3:0] == 4'd0 ? 32'd1 : {28'd0, data[3:0]};
      REG_RATIO: value = {21'd0, data[10:0]};
      REG_GUARD: value = {22'd0, data[9:0]};
      default: value = 32'd0;
    endcase
    return value;
  endfunction

  // A write to a search field while idle, checked in its response and read back
  task automatic write_field(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] response;
    logic [31:0] want;
    want = field_after_write(address, data);
    ring_write(address, data, response);
    if (response !== want)
      fail($sformatf("write of %h to 0x%03h responds %h, expected %h", data, address, response, want));
    expect_register(address, want, "search field after write");
  endtask

  task automatic read_status(output logic [31:0] status);
    ring_read(REG_STATUS, status);
  endtask

  // Poll STATUS until (status & mask) == want, at most ring_cycles ring cycles
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] want, input int ring_cycles,
                             input string what, output logic [31:0] status);
    int waited;
    waited = 0;
    read_status(status);
    while ((status & mask) != want && waited < ring_cycles) begin
      read_status(status);
      waited += 2;
    end
    if ((status & mask) != want)
      fail($sformatf("STATUS %h after %0d ring cycles, waiting for %s", status, waited, what));
  endtask

  function automatic logic [31:0] status_word(input logic busy, input logic done, input logic frame_error,
                                              input logic aborted, input logic core_reset, input logic refused);
    logic [31:0] word;
    word = 32'd0;
    word[BUSY] = busy;
    word[DONE] = done;
    word[FRAME_ERROR] = frame_error;
    word[ABORTED] = aborted;
    word[CORE_RESET] = core_reset;
    word[REFUSED] = refused;
    return word;
  endfunction

  // Case files
  string case_name = "";
  string case_folder = "tests/cases";
  logic [31:0] expected [0:31];
  logic [31:0] expected_ones [0:31];

  task automatic load_case(input string name, output logic ok);
    string path;
    int handle;
    int words;
    ok = 1'b0;
    case_name = name;
    path = {case_folder, "/", name, "_expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case %s: cannot open %s", name, path));
      return;
    end
    $fclose(handle);

    // Read twice over different fills, so that a missing word shows as a difference.
    for (int i = 0; i < 32; i++) begin
      expected[i] = 32'd0;
      expected_ones[i] = 32'hFFFF_FFFF;
    end
    $readmemh(path, expected);
    $readmemh(path, expected_ones);
    words = 0;
    while (words < 32 && expected[words] == expected_ones[words])
      words++;
    if (words < EXPECT_WORDS) begin
      fail($sformatf("case %s: %s holds %0d words, %0d needed", name, path, words, EXPECT_WORDS));
      return;
    end

    if (source.load({case_folder, "/", name, "_beats.hex"}, expected[X_FILE_BLOCKS]) == 0)
      return;
    $display("case %s: eta_start %0d, trials %0d, blocks %0d, max_blocks %0d, ratio 0x%0h, guard %0d, estimate %h",
             name, $signed(expected[X_ETA_START][11:0]), expected[X_TRIAL_COUNT], expected[X_BLOCK_COUNT],
             expected[X_MAX_BLOCKS], expected[X_RATIO], expected[X_GUARD], expected[X_ESTIMATE]);
    ok = 1'b1;
  endtask

  task automatic configure_case();
    logic [9:0] fields [0:5];
    fields = '{REG_ETA_START, REG_TRIAL_COUNT, REG_BLOCK_COUNT, REG_MAX_BLOCKS, REG_RATIO, REG_GUARD};
    for (int i = 0; i < 6; i++) begin
      if (field_after_write(fields[i], expected[i]) != expected[i])
        fail($sformatf("case %s: configuration word %0d (%h) does not fit its register", case_name, i, expected[i]));
    end
    write_field(REG_ETA_START, expected[X_ETA_START]);
    write_field(REG_TRIAL_COUNT, expected[X_TRIAL_COUNT]);
    write_field(REG_BLOCK_COUNT, expected[X_BLOCK_COUNT]);
    write_field(REG_MAX_BLOCKS, expected[X_MAX_BLOCKS]);
    write_field(REG_RATIO, expected[X_RATIO]);
    write_field(REG_GUARD, expected[X_GUARD]);
  endtask

  // Limit on a search's length, in core cycles
  function automatic longint unsigned search_limit(input int gaps);
    longint unsigned blocks;
    longint unsigned ingest;
    blocks = expected[X_BLOCKS_USED] + 1;
    ingest = 1024 * 100 / (100 - (gaps > 90 ? 90 : gaps)) + 3000;
    return expected[X_LATENCY] + blocks * (expected[X_GAP_TESTED] + ingest) + 20000;
  endfunction

  // Search control
  longint unsigned start_taken_cycle = 0;
  int est_rises_at_start = 0;
  logic est_high_at_start = 1'b0;
  int search_gaps = 0;

  // A start over the ring. The core cycle is taken at the ring edge at which the node
  // takes the frame, for the SEARCH_CYCLES check.
  task automatic send_control(input logic [31:0] control, output logic [31:0] response, output longint unsigned taken_cycle);
    ring.put(ring.request(1'b1, REG_CONTROL, control));
    ring.idle();
    taken_cycle = ring_edge_cycle;
    @(negedge ring_clk);
    response = ring_out_data[31:0];
    if (!ring_out_valid)
      fail("no response to a CONTROL write");
  endtask

  task automatic start_search(output logic accepted);
    logic [31:0] response;
    est_rises_at_start = est_rises;
    est_high_at_start = est_valid;
    if (source.transfers != 0)
      fail($sformatf("%0d beats were taken before the start", source.transfers));
    send_control(32'd1, response, start_taken_cycle);
    accepted = response[1:0] == 2'b01;
    if (!accepted)
      fail($sformatf("start refused, response %h", response));
  endtask

  // Load, configure and start a case; the source offers its blocks from now on.
  task automatic begin_search(input string name, input int gaps, output logic ok);
    load_case(name, ok);
    if (!ok)
      return;
    configure_case();
    search_gaps = gaps;
    source.restart(gaps, 1'b1);
    ring.wait_cycles(1);
    extend_watchdog(search_limit(gaps));
    start_search(ok);
  endtask

  task automatic wait_estimate(input longint unsigned limit_cycles, output logic ok);
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    while (est_rises == est_rises_at_start && $realtime < deadline)
      #(period_ns * 100);
    ok = est_rises != est_rises_at_start;
    if (!ok)
      fail($sformatf("case %s: no est_valid within %0d cycles of the start", case_name, limit_cycles));
  endtask

  // Wait until the source has passed a point of the search
  task automatic wait_transfers(input int count, input longint unsigned limit_cycles);
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    while (source.transfers < count && $realtime < deadline)
      #(period_ns * 10);
    if (source.transfers < count)
      fail($sformatf("case %s: only %0d beats taken, waiting for %0d", case_name, source.transfers, count));
  endtask

  task automatic wait_blocks(input int count, input longint unsigned limit_cycles);
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    while (source.blocks_done < count && $realtime < deadline)
      #(period_ns * 10);
    if (source.blocks_done < count)
      fail($sformatf("case %s: only %0d blocks taken, waiting for %0d", case_name, source.blocks_done, count));
  endtask

  // Checks of a finished search
  // The port figures come first, then STATUS and the result registers. Every phase
  // count read over the ring is held to the spec's count for the multiplier count in
  // IDENT, and the block latency measured at the ports to the sum of those counts and
  // the fixed waits.
  logic expect_frame_error = 1'b0;
  logic expect_refused = 1'b0;
  logic check_search_cycles = 1'b1;
  logic [31:0] results [0:8];

  task automatic finish_search(input logic print_figures);
    logic ok;
    logic [31:0] status;
    longint unsigned trials;
    longint unsigned latency;
    longint unsigned ingest_window;
    longint unsigned fft_cycles;
    longint unsigned pair_cycles;
    longint unsigned trial_cycles;
    longint unsigned gap_plain;
    longint unsigned gap_tested;
    longint unsigned lag;
    int used;
    int last;
    logic [15:0] ratio_field;
    longint signed coarse_eta8;

    wait_estimate(search_limit(search_gaps), ok);
    if (!ok)
      return;
    trials = expected[X_TRIAL_COUNT];
    used = source.blocks_done;
    last = used - 1;

    // Estimate port
    check_value($sformatf("%s: est_value", case_name), est_value, expected[X_ESTIMATE]);
    check_value($sformatf("%s: blocks taken", case_name), used, expected[X_BLOCKS_USED]);
    if (used < 1)
      return;
    if (source.ready_seen_after_last)
      fail($sformatf("%s: smp_ready rose %0d cycles after the last block, before est_valid",
                     case_name, source.ready_after_last_cycle - source.last_beat_cycle[last]));
    if (est_high_at_start && est_fall_cycle < start_taken_cycle)
      fail($sformatf("%s: est_valid did not fall at the start", case_name));
    else if (est_high_at_start && est_fall_cycle > start_taken_cycle + 16)
      fail($sformatf("%s: est_valid fell %0d cycles after the start was taken", case_name, est_fall_cycle - start_taken_cycle));
    if (est_rises != est_rises_at_start + 1)
      fail($sformatf("%s: est_valid rose %0d times", case_name, est_rises - est_rises_at_start));

    // Latency and gaps at the ports
    latency = est_rise_cycle - source.last_beat_cycle[last];
    check_value($sformatf("%s: cycles from the last beat to est_valid", case_name), latency, expected[X_LATENCY]);
    for (int b = 1; b < used; b++) begin
      if (b < expected[X_BLOCK_COUNT])
        check_value($sformatf("%s: smp_ready gap before block %0d", case_name, b), source.ready_gap[b], expected[X_GAP]);
      else
        check_value($sformatf("%s: smp_ready gap before block %0d, after a failed test", case_name, b),
                    source.ready_gap[b], expected[X_GAP_TESTED]);
    end
    ingest_window = source.last_beat_cycle[last] - source.first_beat_cycle[last] + 1;

    // Results on the ring
    // At the functional periods the results reach the ring before est_valid rises.
    read_status(status);
    if (functional_clocks() && !status[DONE])
      fail($sformatf("%s: STATUS %h at the first read after est_valid, without done", case_name, status));
    wait_status(32'h3, 32'h2, 200, "done and not busy", status);
    check_value($sformatf("%s: STATUS", case_name), status,
                status_word(1'b0, 1'b1, expect_frame_error, 1'b0, 1'b0, expect_refused));
    for (int i = 0; i < 9; i++)
      ring_read(REG_ESTIMATE + i, results[i]);
    check_value($sformatf("%s: ESTIMATE", case_name), results[0], expected[X_ESTIMATE]);
    check_value($sformatf("%s: PEAK", case_name), results[1], expected[X_PEAK]);
    check_value($sformatf("%s: RUNNER", case_name), results[2], expected[X_RUNNER]);
    check_value($sformatf("%s: SEARCH", case_name), results[3], expected[X_SEARCH]);
    check_value($sformatf("%s: INGEST_CYCLES against the window at the port", case_name), results[4], ingest_window);
    fft_cycles = results[5];
    pair_cycles = results[6];
    trial_cycles = results[7];
    check_value($sformatf("%s: FFT_CYCLES", case_name), fft_cycles, (49152 + multipliers - 1) / multipliers);
    check_value($sformatf("%s: PAIR_CYCLES", case_name), pair_cycles, (8192 + multipliers - 1) / multipliers);
    check_value($sformatf("%s: TRIAL_CYCLES", case_name), trial_cycles, (4096 + multipliers - 1) / multipliers);
    check_value($sformatf("%s: latency against the phase counters", case_name), latency,
                fft_cycles + pair_cycles + (trials + RESCAN_TRIALS) * trial_cycles + LATENCY_TAIL);
    gap_plain = fft_cycles + pair_cycles + trials * trial_cycles + GAP_TAIL;
    gap_tested = fft_cycles + pair_cycles + trials * trial_cycles + GAP_TESTED_TAIL;
    for (int b = 1; b < used; b++)
      check_value($sformatf("%s: gap before block %0d against the phase counters", case_name, b), source.ready_gap[b],
                  b < expected[X_BLOCK_COUNT] ? gap_plain : gap_tested);
    if (check_search_cycles) begin
      lag = est_rise_cycle - start_taken_cycle - results[8];
      if (est_rise_cycle < start_taken_cycle + results[8] || lag > 8)
        fail($sformatf("%s: SEARCH_CYCLES %0d against %0d cycles from the start taken on the ring to est_valid",
                       case_name, results[8], est_rise_cycle - start_taken_cycle));
    end

    // Model words that the bench can cross-check
    check_value($sformatf("%s: SEARCH peak trial", case_name), results[3][9:0], expected[X_PEAK_TRIAL]);
    check_value($sformatf("%s: SEARCH blocks used", case_name), results[3][19:16], expected[X_BLOCKS_USED]);
    check_value($sformatf("%s: SEARCH exponent", case_name), results[3][28:24], expected[X_EXPONENT]);
    ratio_field = results[1] == 0 ? 16'd0 : results[2] == 0 ? 16'hFFFF
                : (longint'(results[1]) * 256) / results[2] > 65535 ? 16'hFFFF
                : 16'((longint'(results[1]) * 256) / results[2]);
    check_value($sformatf("%s: est_value ratio field against PEAK and RUNNER", case_name), est_value[31:16], ratio_field);
    coarse_eta8 = 8 * ($signed(expected[X_ETA_START][11:0]) + longint'(results[3][9:0]));
    if ($signed(est_value[15:0]) < coarse_eta8 - 8 || $signed(est_value[15:0]) > coarse_eta8 + 8)
      fail($sformatf("%s: estimate %0d is outside the rescan around %0d", case_name, $signed(est_value[15:0]), coarse_eta8));
    if (!est_valid)
      fail($sformatf("%s: est_valid fell before the next start", case_name));

    last_results = results;
    last_results_known = 1'b1;

    $display("case %s: estimate %h, %0d blocks, latency %0d, ingest %0d, search %0d cycles, %0d errors so far",
             case_name, est_value, used, latency, ingest_window, results[8], all_errors());
    if (print_figures) begin
      $display("FIGURE multipliers %0d", multipliers);
      $display("FIGURE ingest_cycles %0d", results[4]);
      $display("FIGURE fft_cycles %0d", fft_cycles);
      $display("FIGURE pair_cycles %0d", pair_cycles);
      $display("FIGURE trial_cycles %0d", trial_cycles);
    end
  endtask

  // The result registers hold the last finished search's values while the next one
  // runs.
  task automatic run_case(input string name, input int gaps, input logic print_figures);
    logic ok;
    logic [31:0] value;
    begin_search(name, gaps, ok);
    if (!ok) begin
      recover();
      return;
    end
    if (last_results_known) begin
      wait_transfers(1024, 10000);
      for (int i = 0; i < 9; i++) begin
        ring_read(REG_ESTIMATE + i, value);
        check_value($sformatf("%s: result register 0x%03h during the search", name, REG_ESTIMATE + i), value, last_results[i]);
      end
    end
    finish_search(print_figures);
  endtask

  // After a failed wait, both resets put the design back to a known state.
  task automatic recover();
    $display("recovering with both resets");
    source.restart(0, 1'b0);
    reset_all();
  endtask

  function automatic logic functional_clocks();
    return period_ns < 1.0;
  endfunction

  task automatic read_ident();
    ring_read(REG_IDENT, ident);
    if (ident[31:8] !== 24'hCDE701)
      fail($sformatf("IDENT reads %h", ident));
    multipliers = ident[7:0];
    if (multipliers < 2 || multipliers > 6 || multipliers % 2 != 0) begin
      fail($sformatf("IDENT gives %0d multipliers", multipliers));
      multipliers = 4;
    end
  endtask

  // Runs

  task automatic test_workload();
    run_case("workload", 0, 1'b1);
  endtask

  // Estimates against the model, back to back with different eta, so that a
  // score carried over from the search before would show.
  task automatic test_accuracy();
    run_case("single", 0, 1'b0);
    run_case("negative", 0, 1'b0);
    run_case("far", 0, 1'b0);
    run_case("single", 0, 1'b0);
  endtask

  task automatic test_fullscale();
    run_case("fullscale", 0, 1'b0);
  endtask

  // runner_above has its runner-up above the guard window at a trial that is a
  // multiple of four, the first word of its score row.
  task automatic test_ratio();
    run_case("ratio_pass", 0, 1'b0);
    run_case("ratio_fail", 0, 1'b0);
    run_case("runner_above", 0, 1'b0);
  endtask

  task automatic test_trials();
    run_case("trials1", 0, 1'b0);
    run_case("trials3", 0, 1'b0);
    run_case("zeros", 0, 1'b0);
  endtask

  task automatic test_edges();
    run_case("edge_low", 0, 1'b0);
    run_case("edge_high", 0, 1'b0);
    run_case("blocks8", 0, 1'b0);
    run_case("saturate", 0, 1'b0);
  endtask

  // Scores left in the store. Words at t >= T hold what the macros held at power-up
  // (the run sets +sram_random), or the scores of the 1,024 trials before, whose
  // peak lies beyond trial 200, and must change nothing. T = 201 leaves three stale
  // words in the last row.
  task automatic test_stale();
    int seed;
    if (!$value$plusargs("sram_random=%d", seed))
      fail("the stale run needs +sram_random=SEED");
    run_case("stale201", 0, 1'b0);
    run_case("trials1024", 0, 1'b0);
    run_case("stale200", 0, 1'b0);
  endtask

  // A normal end is never reported as a core reset, wherever the ring's edges fall
  // against the core's. The handshake runs a fixed number of core cycles after the
  // last beat, so during the trials of each search the ring clock is moved to put its
  // edges another twelfth of a ring period later against the core edge 2,000 cycles
  // after that beat. STATUS is then read from est_valid until busy falls.
  task automatic test_handshake();
    logic ok;
    logic [31:0] status;
    int reads;
    realtime offset;

    for (int step = 0; step < 12; step++) begin
      begin_search("trials1", 0, ok);
      if (!ok) begin
        recover();
        return;
      end
      wait_blocks(1, search_limit(0));
      while (cycle < source.last_beat_cycle[0] + 2000)
        @(negedge clk);
      offset = (step + 0.5) * 10.0 / 12.0;
      $display("ring edges %0.3f ns after the core edge 2,000 cycles after the last beat", offset);
      align_ring_clock(clk_rise_time + offset);
      wait_estimate(search_limit(0), ok);
      if (!ok)
        return;
      reads = 0;
      do begin
        read_status(status);
        reads++;
        if (status[CORE_RESET])
          fail($sformatf("STATUS %h reports core_reset after a normal end, read %0d after est_valid", status, reads));
        if (!status[BUSY] && !status[DONE])
          fail($sformatf("STATUS %h not busy without done, read %0d after est_valid", status, reads));
      end while (status[BUSY] && reads < 100);
      if (status[BUSY])
        fail($sformatf("still busy %0d reads after est_valid", reads));
      finish_search(1'b0);
    end
  endtask

  // Back-pressure: the ingest window and INGEST_CYCLES grow by the idle cycles, and
  // nothing else moves.
  task automatic test_stalls();
    run_case("single", 60, 1'b0);
    run_case("ratio_fail", 30, 1'b0);
  endtask

  // Framing: an early marker, a marker on beat 0, and a missing marker. Each dropped
  // block sets STATUS.frame_error, and the good copy that follows gives the model's
  // estimate.
  task automatic test_framing();
    logic ok;
    logic [31:0] status;

    source.plan_clear();
    source.plan_early_marker(0, 500);
    expect_frame_error = 1'b1;
    run_case("single", 0, 1'b0);

    // Cleared by the next start, and set again by a marker on beat 0
    source.plan_clear();
    source.plan_early_marker(0, 0);
    begin_search("trials3", 0, ok);
    if (ok) begin
      wait_transfers(100, 5000);
      read_status(status);
      if (!status[FRAME_ERROR])
        fail("a marker on beat 0 did not set STATUS.frame_error");
      finish_search(1'b0);
    end

    source.plan_clear();
    source.plan_missing_marker(1, 3);
    load_case("ratio_fail", ok);
    if (ok) begin
      configure_case();
      search_gaps = 0;
      source.restart(0, 1'b1);
      ring.wait_cycles(1);
      extend_watchdog(search_limit(0));
      start_search(ok);
      ring.wait_cycles(8);
      read_status(status);
      if (status[FRAME_ERROR])
        fail("STATUS.frame_error not cleared by the start");
      if (ok)
        finish_search(1'b0);
    end
    source.plan_clear();
    expect_frame_error = 1'b0;

    // Early marker after a core reset. The core is reset after 500 beats of a block
    // and the source keeps its place, so the next search counts beat 500 as its beat
    // 0 and sees the marker early on its beat 523. It drops those 524 beats and takes
    // the source's next block whole. The file ends there, so a core that wanted more
    // beats would give no estimate.
    begin_search("second_block", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    while (source.transfers < 497 && $realtime < watchdog_deadline)
      @(negedge clk);
    assert_core_reset();
    check_value("beats of the interrupted block", source.transfers, 500);
    wait_status(32'h3F, status_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0), 40, "core_reset in the first block", status);
    release_core_reset();
    wait_core_out_of_reset();
    source.resume();
    ring.wait_cycles(1);
    start_search(ok);
    if (!ok)
      return;
    wait_blocks(1, search_limit(0));
    read_status(status);
    if (!status[FRAME_ERROR] || !status[BUSY])
      fail($sformatf("STATUS %h while the search runs after a short block, expected busy and frame_error", status));
    expect_frame_error = 1'b1;
    finish_search(1'b0);
    expect_frame_error = 1'b0;
    check_value("blocks left in the file", source.blocks_in_file - source.block, 0);
  endtask

  // Register map, frame forwarding, refusals while busy, and aborts
  task automatic test_control();
    logic ok;
    logic [31:0] value;
    logic [31:0] response;
    logic [31:0] status;
    logic [9:0] unlisted [0:5];
    longint unsigned abort_cycle;
    longint unsigned control_cycle;
    int taken;
    int rises;

    // Reset values
    expect_register(REG_CONTROL, 32'd0, "CONTROL");
    expect_register(REG_STATUS, 32'd0, "STATUS after reset");
    expect_register(REG_ETA_START, 32'd0, "ETA_START after reset");
    expect_register(REG_TRIAL_COUNT, 32'd256, "TRIAL_COUNT after reset");
    expect_register(REG_BLOCK_COUNT, 32'd1, "BLOCK_COUNT after reset");
    expect_register(REG_MAX_BLOCKS, 32'd4, "MAX_BLOCKS after reset");
    expect_register(REG_RATIO, 32'h180, "RATIO after reset");
    expect_register(REG_GUARD, 32'd8, "GUARD after reset");
    for (int i = 0; i < 9; i++)
      expect_register(REG_ESTIMATE + i, 32'd0, "result register after reset");

    // Unlisted addresses read 0 and ignore writes
    unlisted = '{10'h003, 10'h00A, 10'h00F, 10'h019, 10'h100, 10'h3FF};
    foreach (unlisted[i]) begin
      ring_write(unlisted[i], 32'hFFFF_FFFF, response);
      expect_register(unlisted[i], 32'd0, "unlisted address after a write");
    end

    // Read-only registers ignore writes
    ring_write(REG_IDENT, 32'h1234_5678, response);
    expect_register(REG_IDENT, ident, "IDENT after a write");
    ring_write(REG_STATUS, 32'hFFFF_FFFF, response);
    expect_register(REG_STATUS, 32'd0, "STATUS after a write");
    for (int i = 0; i < 9; i++) begin
      ring_write(REG_ESTIMATE + i, 32'hFFFF_FFFF, response);
      expect_register(REG_ESTIMATE + i, 32'd0, "result register after a write");
    end

    // Search fields, with clamping
    write_field(REG_ETA_START, 32'h0000_07FF);
    write_field(REG_ETA_START, 32'h0000_0800);
    write_field(REG_ETA_START, 32'h0000_0FFF);
    write_field(REG_ETA_START, 32'h0000_0005);
    write_field(REG_TRIAL_COUNT, 32'd0);
    write_field(REG_TRIAL_COUNT, 32'd1024);
    write_field(REG_TRIAL_COUNT, 32'd1025);
    write_field(REG_TRIAL_COUNT, 32'd2047);
    write_field(REG_TRIAL_COUNT, 32'd7);
    write_field(REG_BLOCK_COUNT, 32'd0);
    write_field(REG_BLOCK_COUNT, 32'd9);
    write_field(REG_BLOCK_COUNT, 32'd15);
    write_field(REG_BLOCK_COUNT, 32'd3);
    write_field(REG_MAX_BLOCKS, 32'd0);
    write_field(REG_MAX_BLOCKS, 32'd15);
    write_field(REG_RATIO, 32'h7FF);
    write_field(REG_RATIO, 32'h0);
    write_field(REG_GUARD, 32'h3FF);
    write_field(REG_GUARD, 32'h0);

    // Only the field's bits of the data count
    write_field(REG_ETA_START, 32'hFFFF_F7FF);
    write_field(REG_ETA_START, 32'h0001_2003);
    write_field(REG_TRIAL_COUNT, 32'h0001_2345);
    write_field(REG_TRIAL_COUNT, 32'hFFFF_F801);
    write_field(REG_BLOCK_COUNT, 32'h0000_0010);
    write_field(REG_BLOCK_COUNT, 32'hFFFF_FFF5);
    write_field(REG_MAX_BLOCKS, 32'h0000_00F0);
    write_field(REG_MAX_BLOCKS, 32'h8000_0012);
    write_field(REG_RATIO, 32'h0000_FFFF);
    write_field(REG_GUARD, 32'h0000_1234);
    write_field(REG_ETA_START, 32'h0000_0005);
    write_field(REG_TRIAL_COUNT, 32'd7);

    // Forwarding: a request with hop 3 and a response with hop 0 pass on with the hop
    // one lower, and neither is taken.
    ring.put({1'b0, 1'b1, 4'd3, REG_ETA_START, 32'd77});
    ring.idle();
    ring.put({1'b1, 1'b1, 4'd0, REG_ETA_START, 32'd78});
    ring.put({1'b1, 1'b0, 4'd9, REG_STATUS, 32'h5555_AAAA});
    ring.idle();
    ring.wait_cycles(2);
    expect_register(REG_ETA_START, 32'd5, "ETA_START after frames for other nodes");

    // Back-to-back requests give back-to-back responses
    ring.wait_cycles(2);
    ring.out_frames.delete();
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    ring.put(ring.request(1'b0, REG_ETA_START, 32'd0));
    ring.put(ring.request(1'b1, REG_GUARD, 32'd21));
    ring.put(ring.request(1'b0, REG_GUARD, 32'd0));
    ring.put(ring.request(1'b0, REG_TRIAL_COUNT, 32'd0));
    ring.idle();
    ring.wait_cycles(2);
    if (ring.out_frames.size() != 5) begin
      fail($sformatf("%0d responses to a burst of 5 requests", ring.out_frames.size()));
      foreach (ring.out_frames[i])
        $display("  response %0d: %h", i, ring.out_frames[i]);
    end else begin
      check_value("burst IDENT", ring.out_frames[0][31:0], ident);
      check_value("burst ETA_START", ring.out_frames[1][31:0], 5);
      check_value("burst GUARD write", ring.out_frames[2][31:0], 21);
      check_value("burst GUARD read", ring.out_frames[3][31:0], 21);
      check_value("burst TRIAL_COUNT", ring.out_frames[4][31:0], 7);
    end

    // Abort while idle is ignored
    send_control(32'd2, response, control_cycle);
    check_value("CONTROL abort while idle, response", response[1:0], 0);
    expect_register(REG_STATUS, 32'd0, "STATUS after an abort while idle");

    // Refusals while busy, then an abort during ingest
    begin_search("trials1", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    wait_transfers(300, 5000);
    ring_write(REG_ETA_START, 32'd99, response);
    check_value("refused ETA_START write, response", response, field_after_write(REG_ETA_START, expected[X_ETA_START]));
    ring_write(REG_GUARD, 32'd99, response);
    check_value("refused GUARD write, response", response, field_after_write(REG_GUARD, expected[X_GUARD]));
    expect_register(REG_ETA_START, field_after_write(REG_ETA_START, expected[X_ETA_START]), "ETA_START after a refused write");
    send_control(32'd1, response, control_cycle);
    check_value("start while busy, response", response[1:0], 0);
    expect_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1), "STATUS while busy after refusals");

    send_control(32'd2, response, abort_cycle);
    check_value("abort while busy, response", response[1:0], 2);
    if (smp_ready)
      fail("smp_ready still high a ring cycle after the abort");
    else if (ready_fall_cycle < abort_cycle || ready_fall_cycle > abort_cycle + 8)
      fail($sformatf("smp_ready fell %0d cycles after the abort was taken", ready_fall_cycle - abort_cycle));
    wait_status(32'h3F, status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b1), 60, "aborted", status);
    rises = est_rises;
    taken = source.transfers;
    #(search_limit(0) * period_ns / 2);
    if (est_rises != rises)
      fail("est_valid rose after an abort");
    if (source.transfers != taken)
      fail($sformatf("%0d beats taken after an abort", source.transfers - taken));
    for (int i = 0; i < 9; i++)
      expect_register(REG_ESTIMATE + i, 32'd0, "result register after an abort");

    // Start with both bits while idle, then abort with both bits during the trials
    load_case("trials3", ok);
    if (!ok)
      return;
    configure_case();
    source.restart(0, 1'b1);
    ring.wait_cycles(1);
    extend_watchdog(search_limit(0));
    rises = est_rises;
    est_rises_at_start = est_rises;
    send_control(32'd3, response, control_cycle);
    check_value("CONTROL both bits while idle, response", response[1:0], 1);
    wait_blocks(expected[X_BLOCK_COUNT], search_limit(0));
    #(period_ns * 15000);
    send_control(32'd3, response, control_cycle);
    check_value("CONTROL both bits while busy, response", response[1:0], 2);
    // Whether the start bit of this write also sets refused is not specified, so
    // that bit is not checked here.
    wait_status(32'h1F, status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0), 60, "aborted in the trials", status);
    if (source.blocks_done != expected[X_BLOCK_COUNT])
      fail("blocks taken after an abort in the trials");

    // A start as soon as busy falls must run a whole search, with no abort left
    // over, and clear refused.
    run_case("trials1", 0, 1'b0);
    if (est_rises != rises + 1)
      fail($sformatf("est_valid rose %0d times over an aborted and a whole search", est_rises - rises));

    // Abort during the FFT, then a start as soon as busy falls. An FFT that ran on
    // would write into the next block.
    begin_search("single", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    wait_blocks(1, search_limit(0));
    #(period_ns * 3000);
    send_control(32'd2, response, control_cycle);
    check_value("abort during the FFT, response", response[1:0], 2);
    wait_status(32'h1F, status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0), 60, "aborted in the FFT", status);
    run_case("trials3", 0, 1'b0);

    // Abort in the ring cycle after the start, while the request is still up. No
    // second search may follow. Beat 0 carries a marker, so a beat taken before the
    // abort sets the framing error, and with no later start it must stay set.
    load_case("trials1", ok);
    if (!ok)
      return;
    configure_case();
    source.plan_clear();
    source.plan_early_marker(0, 0);
    source.restart(0, 1'b1);
    ring.wait_cycles(2);
    ring.out_frames.delete();
    ring.put(ring.request(1'b1, REG_CONTROL, 32'd1));
    ring.put(ring.request(1'b1, REG_CONTROL, 32'd2));
    ring.idle();
    ring.wait_cycles(2);
    if (ring.out_frames.size() != 2) begin
      fail($sformatf("%0d responses to a start and an abort back to back", ring.out_frames.size()));
    end else begin
      check_value("start before an abort, response", ring.out_frames[0][1:0], 1);
      check_value("abort right after the start, response", ring.out_frames[1][1:0], 2);
    end
    wait_status(32'h1B, status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0), 60, "aborted right after the start", status);
    rises = est_rises;
    taken = source.transfers;
    $display("%0d beats taken before the abort right after the start", taken);
    check_value("STATUS.frame_error after an abort right after the start", status[FRAME_ERROR], taken > 0);
    #(search_limit(0) * period_ns / 2);
    if (est_rises != rises)
      fail("est_valid rose after an abort right after the start");
    if (source.transfers != taken)
      fail($sformatf("%0d beats taken after an abort right after the start", source.transfers - taken));
    expect_register(REG_STATUS, status_word(1'b0, 1'b0, taken > 0, 1'b1, 1'b0, 1'b0),
                    "STATUS long after an abort right after the start");
    source.plan_clear();

    // Test mode: ring_rst_n acts without the synchronizer, so ring_out_valid falls
    // with the pin and the node takes a frame at the first edge after it rises.
    write_field(REG_ETA_START, 32'd9);
    ring.wait_cycles(1);
    #1.0;
    test_mode = 1'b1;
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    ring.idle();
    @(negedge ring_clk);
    if (!ring_out_valid)
      fail("no response to a read in test mode");
    ring_rst_n = 1'b0;
    #0.5;
    if (ring_out_valid)
      fail("ring_out_valid did not fall with ring_rst_n in test mode");
    ring.wait_cycles(2);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.drive_now(ring.request(1'b0, REG_ETA_START, 32'd0));
    ring.idle();
    @(negedge ring_clk);
    if (!ring_out_valid)
      fail("no response to a frame at the first edge after ring_rst_n rose in test mode");
    else
      check_value("ETA_START after a ring reset in test mode", ring_out_data[31:0], 0);

    // The synchronizer has released by the time test mode ends, so the ring stays
    // out of reset.
    ring.wait_cycles(4);
    #1.0;
    test_mode = 1'b0;
    forget_results();
    expect_register(REG_ETA_START, 32'd0, "ETA_START after leaving test mode");
  endtask

  // Resets, each alone in mid-traffic, with an access in the first cycle after each
  task automatic test_resets();
    logic ok;
    logic [31:0] value;
    logic [31:0] response;
    logic [31:0] status;
    logic [31:0] previous_estimate;
    longint unsigned released;
    longint unsigned ready_delay;
    longint unsigned control_cycle;
    int rises;
    int delays [0:17];
    int handshake_delays [0:9];
    int delay;
    longint unsigned target;

    // Core reset during ingest. The ring accepts a start while the core is in reset,
    // and the core serves it once it has left reset.
    begin_search("single", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    wait_transfers(400, 5000);
    assert_core_reset();
    wait_status(32'h3F, status_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0), 40, "core_reset after rst_n", status);
    source.restart(0, 1'b1);
    ring.wait_cycles(1);
    est_rises_at_start = est_rises;
    est_high_at_start = 1'b0;
    send_control(32'd1, response, control_cycle);
    check_value("start during core reset, response", response[1:0], 1);
    ring.wait_cycles(5);
    if (source.transfers != 0)
      fail("beats taken while the core was in reset");
    release_core_reset();
    released = cycle;
    while (!smp_ready && cycle < released + 40)
      @(posedge clk);
    ready_delay = cycle - released;
    $display("smp_ready rose %0d cycles after rst_n rose, with the start already pending", ready_delay);
    if (!smp_ready)
      fail("smp_ready did not rise after the core reset with a start pending");
    start_taken_cycle = released;
    check_search_cycles = 1'b0;
    finish_search(1'b0);
    check_search_cycles = 1'b1;
    if (results[8] > est_rise_cycle - released)
      fail($sformatf("SEARCH_CYCLES %0d exceeds the %0d cycles since the reset released", results[8], est_rise_cycle - released));

    // Idle core reset: est_valid falls, est_value clears, and the ring keeps done
    assert_core_reset();
    repeat (4) @(posedge clk);
    release_core_reset();
    wait_core_out_of_reset();
    @(posedge clk);
    if (est_valid || est_value != 0)
      fail($sformatf("after a core reset est_valid is %0d and est_value %h", est_valid, est_value));
    wait_status(32'h3F, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 20, "done kept over an idle core reset", status);

    // Core reset during the trials, and a start as soon as the core has left reset
    begin_search("trials3", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    wait_blocks(expected[X_BLOCK_COUNT], search_limit(0));
    #(period_ns * 15000);
    assert_core_reset();
    wait_status(32'h3F, status_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0), 40, "core_reset after rst_n in the trials", status);
    source.restart(0, 1'b1);
    #(period_ns * 3);
    release_core_reset();
    wait_core_out_of_reset();
    start_search(ok);
    if (ok)
      finish_search(1'b0);

    // Test mode: rst_n is the core's reset, so est_valid falls with the pin and
    // est_value clears at the next edge. The synchronizer has released by the time
    // test mode ends, so the core stays out of reset.
    @(negedge clk);
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    #(period_ns * 0.2);
    if (est_valid)
      fail("est_valid did not fall with rst_n in test mode");
    @(posedge clk);
    #(period_ns * 0.2);
    if (est_value != 32'd0)
      fail($sformatf("est_value %h one edge after rst_n fell in test mode", est_value));
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    wait_status(32'h3F, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 20, "done kept over a core reset in test mode", status);

    // rst_n pulsed 1 to 5 cycles after est_valid rises, and then later. At the
    // functional periods the ring holds the results before est_valid rises, so the
    // search must read as done with its own results. With slower clocks the other
    // outcome, core_reset with the registers left as they were, is allowed too.
    delays = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 16, 20, 28, 44, 60, 90};
    foreach (delays[step]) begin
      delay = delays[step];
      ring_read(REG_ESTIMATE, previous_estimate);
      begin_search(step % 2 ? "trials3" : "trials1", 0, ok);
      if (!ok) begin
        recover();
        return;
      end
      rises = est_rises;
      wait (est_rises != rises);
      repeat (delay - 1) @(posedge clk);
      assert_core_reset();
      repeat (2) @(posedge clk);
      release_core_reset();
      wait_status(32'h1, 32'h0, 60, "not busy after a core reset at the result handshake", status);
      for (int i = 0; i < 9; i++)
        ring_read(REG_ESTIMATE + i, results[i]);
      last_results = results;
      if (status[DONE] && !status[CORE_RESET]) begin
        check_value($sformatf("ESTIMATE after rst_n %0d cycles after est_valid", delay), results[0], expected[X_ESTIMATE]);
        check_value($sformatf("PEAK after rst_n %0d cycles after est_valid", delay), results[1], expected[X_PEAK]);
        check_value($sformatf("RUNNER after rst_n %0d cycles after est_valid", delay), results[2], expected[X_RUNNER]);
        check_value($sformatf("SEARCH after rst_n %0d cycles after est_valid", delay), results[3], expected[X_SEARCH]);
        $display("rst_n %0d cycles after est_valid: results delivered", delay);
      end else if (status[CORE_RESET] && !status[DONE] && !functional_clocks()) begin
        check_value($sformatf("ESTIMATE kept after rst_n %0d cycles after est_valid", delay), results[0], previous_estimate);
        $display("rst_n %0d cycles after est_valid: search ended by the reset, results not delivered", delay);
      end else begin
        fail($sformatf("STATUS %h after rst_n %0d cycles after est_valid, expected done with the search's results",
                       status, delay));
        for (int i = 0; i < 20 && status == 32'd0; i++)
          read_status(status);
        $display("  STATUS %h at ring edge %0d, ESTIMATE %h, previous %h", status, ring.edges, results[0], previous_estimate);
      end
    end

    // rst_n during the result handshake, before est_valid. The ring must end up with
    // either the search's own results and done, or core_reset and the registers as
    // they were.
    handshake_delays = '{52, 48, 44, 40, 36, 32, 28, 24, 16, 8};
    foreach (handshake_delays[step]) begin
      delay = handshake_delays[step];
      ring_read(REG_ESTIMATE, previous_estimate);
      begin_search(step % 2 ? "trials3" : "trials1", 0, ok);
      if (!ok) begin
        recover();
        return;
      end
      rises = est_rises;
      wait_blocks(1, search_limit(0));
      target = source.last_beat_cycle[0] + expected[X_LATENCY] - delay;
      #((target - cycle - 20) * period_ns);
      while (cycle < target)
        @(posedge clk);
      assert_core_reset();
      repeat (2) @(posedge clk);
      release_core_reset();
      wait_status(32'h1, 32'h0, 60, "not busy after a core reset in the result handshake", status);
      for (int i = 0; i < 9; i++)
        ring_read(REG_ESTIMATE + i, results[i]);
      last_results = results;
      if (status[DONE] && !status[CORE_RESET]) begin
        check_value($sformatf("ESTIMATE after rst_n %0d cycles before est_valid", delay), results[0], expected[X_ESTIMATE]);
        check_value($sformatf("PEAK after rst_n %0d cycles before est_valid", delay), results[1], expected[X_PEAK]);
        check_value($sformatf("RUNNER after rst_n %0d cycles before est_valid", delay), results[2], expected[X_RUNNER]);
        check_value($sformatf("SEARCH after rst_n %0d cycles before est_valid", delay), results[3], expected[X_SEARCH]);
        $display("rst_n %0d cycles before est_valid: results delivered", delay);
      end else if (status[CORE_RESET] && !status[DONE]) begin
        check_value($sformatf("ESTIMATE kept after rst_n %0d cycles before est_valid", delay), results[0], previous_estimate);
        $display("rst_n %0d cycles before est_valid: search ended by the reset, results not delivered", delay);
      end else begin
        fail($sformatf("STATUS %h after rst_n %0d cycles before est_valid, expected done or core_reset", status, delay));
        for (int i = 0; i < 20 && status == 32'd0; i++)
          read_status(status);
        $display("  STATUS %h at ring edge %0d", status, ring.edges);
      end
      if (est_rises != rises)
        fail($sformatf("est_valid rose after rst_n %0d cycles before it was due", delay));
    end

    // Ring reset during the trials. Writes up to the fourth edge after ring_rst_n
    // rises are dropped, a read at the fifth is served, and a start at the sixth is
    // refused while the core's search runs on.
    begin_search("single", 0, ok);
    if (!ok) begin
      recover();
      return;
    end
    wait_blocks(expected[X_BLOCK_COUNT], search_limit(0));
    #(period_ns * 15000);
    assert_ring_reset();
    repeat (3)
      ring.put(ring.request(1'b1, REG_ETA_START, 32'h55));
    ring.idle();
    release_ring_reset();
    ring.out_frames.delete();
    ring.idle();
    ring.put(ring.request(1'b1, REG_GUARD, 32'h77));
    ring.put(ring.request(1'b1, REG_GUARD, 32'h77));
    ring.put(ring.request(1'b0, REG_IDENT, 32'd0));
    ring.put(ring.request(1'b1, REG_CONTROL, 32'd1));
    ring.idle();
    ring.wait_cycles(2);
    if (ring.out_frames.size() != 2) begin
      fail($sformatf("%0d responses to the frames at the third to sixth edges after ring_rst_n rose, expected 2",
                     ring.out_frames.size()));
    end else begin
      check_value("IDENT read at the fifth edge after a ring reset", ring.out_frames[0][31:0], ident);
      check_value("start at the sixth edge after a ring reset mid-search, response", ring.out_frames[1][1:0], 0);
    end
    ring.wait_cycles(6);
    expect_register(REG_STATUS, status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b1), "STATUS after a ring reset mid-search");
    expect_register(REG_ETA_START, 32'd0, "ETA_START after a ring reset");
    expect_register(REG_TRIAL_COUNT, 32'd256, "TRIAL_COUNT after a ring reset");
    expect_register(REG_GUARD, 32'd8, "GUARD after a ring reset");
    ring_write(REG_ETA_START, 32'd3, response);
    check_value("ETA_START write while the core runs after a ring reset, response", response, 0);
    send_control(32'd1, response, control_cycle);
    check_value("start while the core runs after a ring reset, response", response[1:0], 0);
    expect_refused = 1'b1;
    check_search_cycles = 1'b0;
    finish_search(1'b0);
    check_search_cycles = 1'b1;
    expect_refused = 1'b0;

    // Ring reset while idle. A start at the fourth edge after ring_rst_n rises is
    // dropped, starts at the fifth and sixth are refused while the acknowledge
    // synchronizer refills, and one at the seventh is accepted. An abort at the
    // eighth ends that search.
    source.restart(0, 1'b0);
    assert_ring_reset();
    forget_results();
    ring.wait_cycles(3);
    release_ring_reset();
    if (!est_valid)
      fail("est_valid fell on a ring reset");
    ring.out_frames.delete();
    ring.idle();
    ring.idle();
    repeat (4)
      ring.put(ring.request(1'b1, REG_CONTROL, 32'd1));
    ring.put(ring.request(1'b1, REG_CONTROL, 32'd2));
    ring.idle();
    ring.wait_cycles(2);
    if (ring.out_frames.size() != 4) begin
      fail($sformatf("%0d responses to the frames at the fourth to eighth edges after an idle ring reset, expected 4",
                     ring.out_frames.size()));
    end else begin
      check_value("start at the fifth edge after an idle ring reset, response", ring.out_frames[0][1:0], 0);
      check_value("start at the sixth edge after an idle ring reset, response", ring.out_frames[1][1:0], 0);
      check_value("start at the seventh edge after an idle ring reset, response", ring.out_frames[2][1:0], 1);
      check_value("abort at the eighth edge after an idle ring reset, response", ring.out_frames[3][1:0], 2);
    end
    wait_status(32'h1F, status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0), 60, "aborted after the start at the seventh edge", status);
    run_case("trials1", 0, 1'b0);
  endtask

  // Bounds on the ring's busy level, in ring cycles, and on the start capture, in
  // core cycles
  localparam int BUSY_RING_CYCLES = 8;
  localparam int CORE_RESET_BUSY_RING_CYCLES = 8;
  localparam int START_CORE_CYCLES = 8;

  // Worst figures over a run
  int worst_core_reset_busy = -1;
  int worst_estimate_busy = -1;
  int worst_abort_busy = -1;
  int worst_start_ready = -1;

  // Places the ring edges at a phase after a core edge, at least 30 ns ahead, and
  // returns just after the first of them. align_ring_clock() may return at an edge
  // before the aligned ones, so the wait runs on to the aligned time.
  task automatic align_ring_phase(input realtime phase);
    realtime rise;
    rise = clk_rise_time + 30.0 + phase;
    align_ring_clock(rise);
    while ($realtime < rise)
      @(posedge ring_clk);
    #0.5;
  endtask

  // Streamed accesses
  // One request in every ring cycle, with the responses taken from the log. put_access()
  // returns the number of the edge that takes the request.
  task automatic clear_log();
    logged_frames.delete();
    logged_edges.delete();
    logged_cycles.delete();
    response_logging = 1'b1;
  endtask

  task automatic put_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output longint unsigned taken_edge);
    ring.put(ring.request(write, address, data));
    taken_edge = ring_edges;
  endtask

  function automatic int logged_at(input longint unsigned taken_edge);
    foreach (logged_edges[i])
      if (logged_edges[i] == taken_edge)
        return i;
    return -1;
  endfunction

  function automatic logic is_status_read(input int i);
    return !logged_frames[i][46] && logged_frames[i][41:32] == REG_STATUS;
  endfunction

  function automatic logic is_start_write(input int i);
    return logged_frames[i][46] && logged_frames[i][41:32] == REG_CONTROL;
  endfunction

  // STATUS in every ring cycle until a read shows busy low, and three reads more.
  // found is that read's place in the log, or -1.
  task automatic read_status_until_idle(input int limit, output int found);
    longint unsigned taken;
    int checked;
    found = -1;
    checked = logged_frames.size();
    for (int i = 0; i < limit && found < 0; i++) begin
      put_access(1'b0, REG_STATUS, 32'd0, taken);
      for (; checked < logged_frames.size() && found < 0; checked++)
        if (is_status_read(checked) && !logged_frames[checked][BUSY])
          found = checked;
    end
    repeat (3)
      put_access(1'b0, REG_STATUS, 32'd0, taken);
    ring.idle();
    ring.wait_cycles(2);
    if (found < 0)
      fail($sformatf("STATUS still busy after %0d reads in a row", limit));
  endtask

  // A start in every ring cycle until one is accepted. found is that write's place
  // in the log, or -1. Starts taken up to the edge first_edge are not counted.
  task automatic start_until_accepted(input int limit, input longint unsigned first_edge, output int found);
    longint unsigned taken;
    int checked;
    found = -1;
    checked = 0;
    for (int i = 0; i < limit && found < 0; i++) begin
      put_access(1'b1, REG_CONTROL, 32'd1, taken);
      for (; checked < logged_frames.size() && found < 0; checked++)
        if (is_start_write(checked) && logged_frames[checked][0] && logged_edges[checked] > first_edge)
          found = checked;
    end
    ring.idle();
    ring.wait_cycles(2);
    if (found < 0)
      fail($sformatf("no start accepted in %0d ring cycles", limit));
  endtask

  // Reads from place first up to place last - 1 must all be exactly want
  task automatic check_status_reads(input int first, input int last, input logic [31:0] want, input string what);
    for (int i = first; i < last; i++)
      if (is_status_read(i) && logged_frames[i][31:0] != want) begin
        fail($sformatf("%s: STATUS %h at ring edge %0d, expected %h", what, logged_frames[i][31:0], logged_edges[i], want));
        return;
      end
  endtask

  // Reads while busy: busy alone, and then busy and done once the results of a
  // search that runs on have arrived
  task automatic check_busy_reads(input int first, input int last, input logic may_finish, input string what);
    logic finished;
    finished = 1'b0;
    for (int i = first; i < last; i++) begin
      if (!is_status_read(i))
        continue;
      if (logged_frames[i][31:0] == status_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0) && may_finish)
        finished = 1'b1;
      else if (logged_frames[i][31:0] != status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0) || finished) begin
        fail($sformatf("%s: STATUS %h at ring edge %0d", what, logged_frames[i][31:0], logged_edges[i]));
        return;
      end
    end
  endtask

  // smp_ready rise after a core cycle, waited for up to limit cycles; -1 if none
  task automatic ready_rise_after(input longint unsigned after, input int limit, output longint signed rise);
    rise = -1;
    forever begin
      foreach (ready_rise_cycles[i])
        if (ready_rise_cycles[i] > after && ready_rise_cycles[i] <= after + limit && rise < 0)
          rise = ready_rise_cycles[i];
      if (rise >= 0 || cycle > after + limit)
        break;
      @(posedge clk);
    end
  endtask

  function automatic logic ready_rose_between(input longint unsigned after, input longint unsigned last_cycle);
    foreach (ready_rise_cycles[i])
      if (ready_rise_cycles[i] > after && ready_rise_cycles[i] <= last_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  // A start just accepted at log place found must raise smp_ready within the bound.
  // The search is then aborted, and busy must fall within the bound of the edge that
  // takes the abort, in a read that shows aborted.
  task automatic capture_then_abort(input int found, input string what);
    longint signed rise;
    longint unsigned taken;
    int cycles;
    int read;
    logic refused;

    ready_rise_after(logged_cycles[found], 40, rise);
    if (rise < 0) begin
      fail($sformatf("%s: smp_ready did not rise after the start taken at ring edge %0d", what, logged_edges[found]));
      return;
    end
    cycles = rise - logged_cycles[found];
    if (cycles > START_CORE_CYCLES)
      fail($sformatf("%s: smp_ready rose %0d core cycles after the ring edge that took the start", what, cycles));
    if (cycles > worst_start_ready)
      worst_start_ready = cycles;

    refused = 1'b0;
    for (int i = found + 1; i < logged_frames.size(); i++)
      if (is_start_write(i))
        refused = 1'b1;
    clear_log();
    put_access(1'b1, REG_CONTROL, 32'd2, taken);
    read_status_until_idle(60, read);
    if (read < 0)
      return;
    if (logged_at(taken) < 0 || !logged_frames[logged_at(taken)][1])
      fail($sformatf("%s: abort while busy not accepted", what));
    cycles = logged_edges[read] - taken;
    if (cycles > BUSY_RING_CYCLES)
      fail($sformatf("%s: busy fell %0d ring cycles after the edge that took the abort", what, cycles));
    if (cycles > worst_abort_busy)
      worst_abort_busy = cycles;
    check_status_reads(read, logged_frames.size(), status_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0, refused),
                       $sformatf("%s: after the abort", what));
  endtask

  task automatic print_bound_figures();
    if (worst_start_ready >= 0)
      $display("FIGURE start_ready_cycles %0d", worst_start_ready);
    if (worst_abort_busy >= 0)
      $display("FIGURE abort_busy_ring_cycles %0d", worst_abort_busy);
    if (worst_estimate_busy >= 0)
      $display("FIGURE estimate_busy_ring_cycles %0d", worst_estimate_busy);
  endtask

  // A core reset in mid-search must end it with core_reset set in the same read in
  // which busy falls. Each step runs twice on the same edges: once with STATUS read
  // in every ring cycle, and once with a start written in every ring cycle, which
  // must not be accepted before the edge at which the reads showed core_reset.
  task automatic test_core_reset_status();
    logic ok;
    longint unsigned base_edge;
    longint signed ended_edge;
    longint signed accepted_edge;
    int found;
    int cycles;
    int worst;
    realtime phase;

    worst = -1;
    for (int step = 0; step < 6; step++) begin
      phase = step * 1.7;
      ended_edge = -1;
      for (int pass = 0; pass < 2; pass++) begin
        begin_search("trials3", 0, ok);
        if (!ok) begin
          recover();
          return;
        end
        wait_transfers(300, 5000);
        align_ring_phase(phase);
        base_edge = ring_edges;
        clear_log();
        fork
          begin
            ring.wait_cycles(2);
            #(1.0 + step * 1.6);
            assert_core_reset();
            repeat (5) @(posedge clk);
            release_core_reset();
          end
          if (pass == 0)
            read_status_until_idle(60, found);
          else
            start_until_accepted(60, 0, found);
        join
        if (found < 0) begin
          recover();
          return;
        end

        if (pass == 0) begin
          check_status_reads(0, found, status_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0),
                             $sformatf("core reset in mid-search, step %0d, before busy fell", step));
          check_status_reads(found, logged_frames.size(), status_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0),
                             $sformatf("core reset in mid-search, step %0d, from the read in which busy fell", step));
          for (int i = logged_frames.size() - 1; i >= 0; i--)
            if (is_status_read(i) && logged_frames[i][CORE_RESET])
              ended_edge = logged_edges[i] - base_edge;
          cycles = logged_edges[found] - core_entered_edges + 1;
          $display("step %0d: busy fell %0d ring cycles after the core entered reset, STATUS %h", step, cycles,
                   logged_frames[found][31:0]);
          if (cycles > CORE_RESET_BUSY_RING_CYCLES)
            fail($sformatf("busy fell %0d ring cycles after the core entered reset", cycles));
          if (cycles > worst)
            worst = cycles;
        end else begin
          accepted_edge = logged_edges[found] - base_edge;
          $display("step %0d: start accepted %0d ring edges after the aligned edge, core_reset read from edge %0d",
                   step, accepted_edge, ended_edge);
          if (ended_edge < 0 || accepted_edge < ended_edge)
            fail($sformatf("start accepted at ring edge %0d after a core reset, before STATUS showed core_reset at edge %0d",
                           accepted_edge, ended_edge));
          capture_then_abort(found, $sformatf("start after a core reset, step %0d", step));
        end
      end
    end
    if (worst >= 0)
      $display("FIGURE core_reset_busy_ring_cycles %0d", worst);
    print_bound_figures();
  endtask

  // A core reset 0 to 26 core cycles after the core captures a start. Either the
  // reset ends the start (core_reset, and smp_ready does not rise again for it), or
  // the core captures the start again and it ends as done with its estimate. The
  // even placements read STATUS in every ring cycle. The odd ones write a start in
  // every ring cycle, which must not be accepted while the core runs a start that
  // it captured again. The ring's phase moves by 0.37 ns at each placement.
  task automatic test_capture_reset();
    logic ok;
    logic [31:0] response;
    longint unsigned start_edge;
    longint unsigned capture;
    longint unsigned left;
    longint signed rise;
    logic recaptured;
    logic read_mode;
    int offset;
    int found;
    int cycles;
    int worst;
    int ended;
    int survived;
    int rises_before;
    realtime phase;

    load_case("trials1", ok);
    if (!ok)
      return;
    configure_case();
    worst = -1;
    ended = 0;
    survived = 0;
    for (int placement = 0; placement < 54; placement++) begin
      offset = placement % 27;
      read_mode = placement % 2 == 0;
      phase = placement * 0.37;
      extend_watchdog(search_limit(0));
      source.restart(0, 1'b1);
      search_gaps = 0;
      est_rises_at_start = est_rises;
      est_high_at_start = est_valid;
      rises_before = ready_rise_cycles.size();
      left = 0;
      align_ring_phase(phase);
      clear_log();
      fork
        begin
          ready_rise_after(cycle, 60, rise);
          if (rise < 0) begin
            fail($sformatf("placement %0d: the core did not capture the start", placement));
          end else begin
            capture = rise;
            while (cycle < capture + offset)
              @(posedge clk);
            assert_core_reset();
            source.restart(0, 1'b1);
            repeat (4) @(posedge clk);
            release_core_reset();
            wait_core_out_of_reset();
            left = core_left_cycle;
          end
        end
        begin
          put_access(1'b1, REG_CONTROL, 32'd1, start_edge);
          if (read_mode)
            read_status_until_idle(6000, found);
          else
            start_until_accepted(6000, start_edge, found);
        end
      join
      if (found < 0 || left == 0) begin
        recover();
        return;
      end
      if (logged_at(start_edge) < 0 || logged_frames[logged_at(start_edge)][1:0] != 2'b01) begin
        fail($sformatf("placement %0d: start not accepted", placement));
        recover();
        return;
      end

      recaptured = ready_rose_between(left, logged_cycles[found]);
      $display("placement %0d: reset %0d cycles after the capture, %s, %s", placement, offset,
               recaptured ? "start captured again" : "start ended", read_mode ? "reads" : "starts");
      if (recaptured)
        survived++;
      else
        ended++;

      start_taken_cycle = logged_cycles[logged_at(start_edge)];
      if (read_mode) begin
        check_busy_reads(logged_at(start_edge) + 1, found, recaptured, $sformatf("placement %0d, before busy fell", placement));
        if (recaptured) begin
          check_status_reads(found, logged_frames.size(), status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0),
                             $sformatf("placement %0d, start captured again, from the read in which busy fell", placement));
          if (est_rises != est_rises_at_start + 1) begin
            fail($sformatf("placement %0d: busy fell with est_valid risen %0d times", placement, est_rises - est_rises_at_start));
          end else begin
            cycles = logged_edges[found] - est_rise_edges + 1;
            if (cycles > BUSY_RING_CYCLES)
              fail($sformatf("placement %0d: busy fell %0d ring cycles after est_valid rose", placement, cycles));
            if (cycles > worst_estimate_busy)
              worst_estimate_busy = cycles;
          end
          check_search_cycles = 1'b0;
          finish_search(1'b0);
          check_search_cycles = 1'b1;
        end else begin
          check_status_reads(found, logged_frames.size(), status_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0),
                             $sformatf("placement %0d, start ended, from the read in which busy fell", placement));
          cycles = logged_edges[found] - core_entered_edges + 1;
          if (cycles > CORE_RESET_BUSY_RING_CYCLES)
            fail($sformatf("placement %0d: busy fell %0d ring cycles after the core entered reset", placement, cycles));
          if (cycles > worst)
            worst = cycles;
          repeat (100) @(posedge clk);
          if (ready_rose_between(left, cycle))
            fail($sformatf("placement %0d: smp_ready rose after the start was reported as ended by the core reset", placement));
          if (est_rises != est_rises_at_start)
            fail($sformatf("placement %0d: est_valid rose for a start ended by the core reset", placement));
        end
      end else begin
        if (recaptured && !(est_rises > est_rises_at_start && est_rise_cycle <= logged_cycles[found]))
          fail($sformatf("placement %0d: start accepted at ring edge %0d while the core ran the start it captured again",
                         placement, logged_edges[found]));
        if (est_rises > est_rises_at_start) begin
          check_value($sformatf("placement %0d: est_value", placement), est_value, expected[X_ESTIMATE]);
          check_value($sformatf("placement %0d: est_valid rises", placement), est_rises, est_rises_at_start + 1);
        end
        capture_then_abort(found, $sformatf("placement %0d", placement));
      end
    end
    $display("%0d starts ended by the reset, %0d captured again", ended, survived);
    if (ended == 0 || survived == 0)
      fail("the placements did not give both outcomes");
    if (worst >= 0)
      $display("FIGURE capture_reset_busy_ring_cycles %0d", worst);
    print_bound_figures();
  endtask

  // Search fields for the ring reset run, all away from their reset values. Two
  // blocks put the request for the second block, whose timing gives the trial
  // count, well ahead of est_valid.
  localparam int FIELD_ETA_START = 204;
  localparam int FIELD_TRIAL_COUNT = 3;
  localparam int FIELD_BLOCK_COUNT = 2;
  localparam int FIELD_MAX_BLOCKS = 2;
  localparam int FIELD_RATIO = 487;
  localparam int FIELD_GUARD = 1;

  task automatic write_search_fields();
    write_field(REG_ETA_START, FIELD_ETA_START);
    write_field(REG_TRIAL_COUNT, FIELD_TRIAL_COUNT);
    write_field(REG_BLOCK_COUNT, FIELD_BLOCK_COUNT);
    write_field(REG_MAX_BLOCKS, FIELD_MAX_BLOCKS);
    write_field(REG_RATIO, FIELD_RATIO);
    write_field(REG_GUARD, FIELD_GUARD);
  endtask

  function automatic longint unsigned field_block_gap();
    return (49152 + multipliers - 1) / multipliers + (8192 + multipliers - 1) / multipliers
           + FIELD_TRIAL_COUNT * ((4096 + multipliers - 1) / multipliers) + GAP_TAIL;
  endfunction

  // smp_ready must rise for the second block exactly field_block_gap() cycles after
  // the last beat of the first
  task automatic check_second_block(input string what, output logic ok);
    realtime deadline;
    deadline = $realtime + (2000 + field_block_gap()) * period_ns;
    while (!(source.blocks_done >= 1 && source.ready_seen_after_last) && $realtime < deadline)
      #(period_ns * 100);
    ok = source.blocks_done >= 1 && source.ready_seen_after_last;
    if (!ok) begin
      fail($sformatf("%s: no request for a second block within %0d cycles", what, 2000 + field_block_gap()));
      return;
    end
    check_value($sformatf("%s: smp_ready gap before the second block", what), source.ready_gap[1], field_block_gap());
  endtask

  // A ring reset while a start waits for the core in reset. ring_rst_n falls 1 ns
  // after a ring edge, so the ring clears its request at the third edge after that,
  // and rst_n rises 2 to 12 ns ahead of that edge in 0.1 ns steps. The start may be
  // lost, or the core may capture it, and then it must run on the fields written
  // for it. A first search with no resets runs to its end as the reference. The
  // others stop with a core reset once the second block's request has shown the
  // trial and block counts.
  task automatic test_ring_reset_fields();
    logic ok;
    logic [31:0] response;
    logic [31:0] status;
    logic [31:0] reference [0:3];
    longint unsigned control_cycle;
    longint unsigned latency;
    longint signed rise;
    longint signed coarse_eta8;
    longint unsigned released;
    realtime lead;
    realtime base;
    int ran;
    int lost;

    if (source.load({case_folder, "/ratio_pass_beats.hex"}, 2) == 0)
      return;
    case_name = "ring reset fields";

    // Reference search
    write_search_fields();
    source.restart(0, 1'b1);
    ring.wait_cycles(1);
    extend_watchdog(3 * field_block_gap() + 40000);
    est_rises_at_start = est_rises;
    send_control(32'd1, response, control_cycle);
    check_value("reference start, response", response[1:0], 1);
    check_second_block("reference search", ok);
    wait_estimate(field_block_gap() + 40000, ok);
    if (!ok) begin
      recover();
      return;
    end
    check_value("reference search: blocks taken", source.blocks_done, FIELD_BLOCK_COUNT);
    latency = est_rise_cycle - source.last_beat_cycle[1];
    check_value("reference search: cycles from the last beat to est_valid", latency,
                field_block_gap() - GAP_TAIL + (RESCAN_TRIALS * ((4096 + multipliers - 1) / multipliers)) + LATENCY_TAIL);
    wait_status(32'h3F, status_word(1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0), 200, "done after the reference search", status);
    for (int i = 0; i < 4; i++)
      ring_read(REG_ESTIMATE + i, reference[i]);
    check_value("reference ESTIMATE against est_value", reference[0], est_value);
    check_value("reference SEARCH blocks used", reference[3][19:16], FIELD_BLOCK_COUNT);
    if (reference[3][9:0] >= FIELD_TRIAL_COUNT)
      fail($sformatf("reference peak trial %0d outside %0d trials", reference[3][9:0], FIELD_TRIAL_COUNT));
    coarse_eta8 = 8 * (FIELD_ETA_START + longint'(reference[3][9:0]));
    if ($signed(est_value[15:0]) < coarse_eta8 - 8 || $signed(est_value[15:0]) > coarse_eta8 + 8)
      fail($sformatf("reference estimate %0d is outside the rescan around %0d", $signed(est_value[15:0]), coarse_eta8));
    $display("reference: estimate %h, PEAK %h, RUNNER %h, SEARCH %h", reference[0], reference[1], reference[2], reference[3]);

    ran = 0;
    lost = 0;
    for (int step = 0; step <= 100; step++) begin
      lead = 2.0 + step * 0.1;
      wait_status(32'h1, 32'h0, 200, "idle before the next release", status);
      write_search_fields();
      source.restart(0, 1'b1);
      @(negedge clk);
      rst_n = 1'b0;
      wait_core_in_reset();
      send_control(32'd1, response, control_cycle);
      check_value($sformatf("start %0d with the core in reset, response", step), response[1:0], 1);

      // Both resets, timed from an aligned ring edge
      align_ring_phase(0.3);
      base = $realtime - 0.5;
      #(base + 1.0 - $realtime);
      ring_rst_n = 1'b0;
      forget_results();
      #(base + 30.0 - lead - $realtime);
      rst_n = 1'b1;
      released = cycle;
      #(base + 48.8 - $realtime);
      ring_rst_n = 1'b1;
      extend_watchdog(field_block_gap() + 5000);
      ready_rise_after(released, 60, rise);
      ring.wait_cycles(8);

      if (rise < 0) begin
        lost++;
        expect_register(REG_STATUS, 32'd0, $sformatf("STATUS after release %0d lost the start", step));
        if (ready_rose_between(released, cycle))
          fail($sformatf("release %0d: smp_ready rose late", step));
        continue;
      end

      ran++;
      check_second_block($sformatf("rst_n %0.1f ns ahead of the clearing edge", lead), ok);
      if (!ok) begin
        recover();
        continue;
      end
      assert_core_reset();
      repeat (2) @(posedge clk);
      release_core_reset();
      wait_core_out_of_reset();
    end
    $display("%0d releases ran the search, %0d lost the start", ran, lost);
    if (ran == 0 || lost == 0)
      fail("the releases did not give both outcomes");
  endtask

  // Main
  initial begin
    for (int i = 0; i < 32; i++) begin
      expected[i] = 32'd0;
      expected_ones[i] = 32'd0;
    end
    for (int i = 0; i < 9; i++)
      results[i] = 32'd0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // Both resets fall between edges, so that their assertion is an event.
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_all();
    read_ident();

    // A comma-separated list runs its tests in turn, each from both resets
    split_tests(test_name, test_list);
    foreach (test_list[t]) begin
      if (t > 0) begin
        source.restart(0, 1'b0);
        reset_all();
        read_ident();
      end

      case (test_list[t])
        "workload": test_workload();
        "accuracy": test_accuracy();
        "fullscale": test_fullscale();
        "ratio": test_ratio();
        "trials": test_trials();
        "edges": test_edges();
        "stale": test_stale();
        "handshake": test_handshake();
        "stalls": test_stalls();
        "framing": test_framing();
        "control": test_control();
        "resets": test_resets();
        "core_reset_status": test_core_reset_status();
        "capture_reset": test_capture_reset();
        "ring_reset_fields": test_ring_reset_fields();
        default: fail($sformatf("unknown test %s", test_list[t]));
      endcase
    end

    ring.wait_cycles(4);
    if (all_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, all_errors());
    end
    $finish;
  end

endmodule
