// Peak search unit testbench: both scans and the ratio test over whole score stores
module peak_search_tb import cde_pkg::*;;

  localparam int WORDS = 1024;
  localparam int EXPECT_WORDS = 7;

  logic clk = 1'b0;
  logic reset = 1'b1;
  longint unsigned cycle = 0;

  always #0.4715 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Search
  logic         start = 1'b0;
  logic [10:0]  trial_count = 11'd256;
  logic [9:0]   guard = 10'd8;
  logic [10:0]  ratio = 11'h180;
  logic         scan_read;
  logic [7:0]   scan_row;
  logic [255:0] scan_data = '0;
  logic         aux_valid;
  logic [15:0]  aux_a_re;
  logic [15:0]  aux_a_im;
  logic [11:0]  aux_b_re;
  logic         aux_result_valid = 1'b0;
  logic [28:0]  aux_re = '0;
  logic [28:0]  aux_im = '0;
  logic [9:0]   peak_trial;
  logic [31:0]  peak_value;
  logic [31:0]  runner_value;
  logic         runner_ready;
  logic         below_ratio;

  cde_peak_search search (
    .clk(clk),
    .reset(reset),
    .scan_en(1'b0),
    .start(start),
    .trial_count(trial_count),
    .guard(guard),
    .ratio(ratio),
    .scan_read(scan_read),
    .scan_row(scan_row),
    .scan_data(scan_data),
    .aux_valid(aux_valid),
    .aux_a_re(aux_a_re),
    .aux_a_im(aux_a_im),
    .aux_b_re(aux_b_re),
    .aux_result_valid(aux_result_valid),
    .aux_re(aux_re),
    .aux_im(aux_im),
    .peak_trial(peak_trial),
    .peak_value(peak_value),
    .runner_value(runner_value),
    .runner_ready(runner_ready),
    .below_ratio(below_ratio)
  );

  // Score store
  // A row read in cycle n is on scan_data in cycle n + 1, as the macros give it, and
  // a cycle without a read gives junk, as an idle macro does.
  logic [63:0] store [0:WORDS-1];
  int reads = 0;
  int next_row = 0;

  always @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      scan_data[64*j +: 64] <= scan_read ? store[{scan_row, 2'(j)}] : {$urandom, $urandom};
    if (scan_read) begin
      if (scan_row != 8'(next_row))
        fail($sformatf("row %0d read where row %0d was due", scan_row, next_row));
      next_row = (scan_row + 1) % 256;
      reads++;
    end
  end

  // Threshold product
  // The engine's spare multiplier answers a request in cycle n with aux_result_valid
  // in cycle n + 4. Its outputs carry other products in every other cycle, so junk
  // is driven there.
  logic [2:0]  request_delay = '0;
  logic [28:0] product_re [0:2];
  logic [28:0] product_im [0:2];

  always @(posedge clk) begin
    longint a_re;
    longint a_im;
    longint b_re;
    a_re = longint'($signed(aux_a_re));
    a_im = longint'($signed(aux_a_im));
    b_re = longint'($signed(aux_b_re));
    request_delay <= {request_delay[1:0], aux_valid & ~reset};
    product_re[0] <= 29'(a_re * b_re);
    product_im[0] <= 29'(a_im * b_re);
    for (int i = 1; i < 3; i++) begin
      product_re[i] <= product_re[i-1];
      product_im[i] <= product_im[i-1];
    end
    aux_result_valid <= request_delay[2];
    aux_re <= request_delay[2] ? product_re[2] : 29'($urandom);
    aux_im <= request_delay[2] ? product_im[2] : 29'($urandom);
  end

  // The ratio divider starts on runner_ready and reads both values then
  int runner_readies = 0;
  logic [31:0] peak_at_ready = '0;
  logic [31:0] runner_at_ready = '0;

  always @(posedge clk) begin
    if (runner_ready && !reset) begin
      runner_readies++;
      peak_at_ready = peak_value;
      runner_at_ready = runner_value;
    end
  end

  // Reporting
  int errors = 0;
  int cases = 0;
  string case_name = "";

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s: %s (cycle %0d)", case_name, text, cycle);
  endfunction

  function automatic void check_value(input string what, input longint got, input longint want);
    if (got != want)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, want, want));
  endfunction

  // Case files
  // Each file is read over two fills, so that a missing word shows as a difference.
  logic [63:0] fill_zeros [0:WORDS-1];
  logic [63:0] fill_ones [0:WORDS-1];
  logic [31:0] expected [0:EXPECT_WORDS-1];

  function automatic logic load(input string path, input int words);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    $fclose(handle);
    for (int i = 0; i < WORDS; i++) begin
      fill_zeros[i] = '0;
      fill_ones[i] = '1;
    end
    $readmemh(path, fill_zeros, 0, words - 1);
    $readmemh(path, fill_ones, 0, words - 1);
    for (int i = 0; i < words; i++) begin
      if (fill_zeros[i] != fill_ones[i]) begin
        fail($sformatf("%s holds %0d words, %0d needed", path, i, words));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_case(input string name);
    logic [9:0]  want_trial;
    logic [31:0] want_peak;
    logic [31:0] want_runner;
    logic        want_below;
    int readies;

    case_name = name;
    if (!load({"tests/cases/peak_", name, "_expect.hex"}, EXPECT_WORDS))
      return;
    for (int i = 0; i < EXPECT_WORDS; i++)
      expected[i] = fill_zeros[i][31:0];
    if (!load({"tests/cases/peak_", name, "_store.hex"}, WORDS))
      return;
    for (int i = 0; i < WORDS; i++)
      store[i] = fill_zeros[i];
    want_trial = expected[3][9:0];
    want_peak = expected[4];
    want_runner = expected[5];
    want_below = expected[6][0];

    // Fields and start, driven between edges as the sequencer's registers would be
    @(negedge clk);
    trial_count = expected[0][10:0];
    guard = expected[1][9:0];
    ratio = expected[2][10:0];
    reads = 0;
    next_row = 0;
    readies = runner_readies;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // The sequencer decides on below_ratio and takes peak_trial in the last cycle of
    // its PEAK_CYCLES wait, which began with the start.
    repeat (PEAK_CYCLES - 2)
      @(negedge clk);
    check_value("peak_trial", peak_trial, want_trial);
    check_value("peak_value", peak_value, want_peak);
    check_value("runner_value", runner_value, want_runner);
    check_value("below_ratio", below_ratio, want_below);
    check_value("rows read in the two scans", reads, 512);
    check_value("runner_ready pulses", runner_readies - readies, 1);
    check_value("peak_value at runner_ready", peak_at_ready, want_peak);
    check_value("runner_value at runner_ready", runner_at_ready, want_runner);

    // The results are loaded after the rescan, 17,500 cycles later
    repeat (17500)
      @(negedge clk);
    check_value("peak_trial after the rescan", peak_trial, want_trial);
    check_value("peak_value after the rescan", peak_value, want_peak);
    check_value("runner_value after the rescan", runner_value, want_runner);
    check_value("scans after the decision", reads, 512);
    cases++;
    $display("case %s: T %0d, guard %0d, ratio 0x%0h, peak %0d at trial %0d, runner-up %0d, below %0d, %0d errors so far",
             name, expected[0], expected[1], expected[2], want_peak, want_trial, want_runner, want_below, errors);
  endtask

  initial begin
    string names [10];
    names = '{"example", "stale", "ties", "trials1", "trials3", "wide_guard", "low_end", "high_end", "random", "zeros"};
    repeat (4)
      @(posedge clk);
    reset = 1'b0;
    foreach (names[i])
      run_case(names[i]);
    if (errors == 0 && cases == $size(names))
      $display("BENCH PASS");
    else
      $display("BENCH FAIL peak search: %0d errors, %0d of %0d cases run", errors, cases, $size(names));
    $finish;
  end

endmodule
