// Directed bench for the rehearsal ECO: a refused start, an accepted start, then STATUS bit 6
module eco_rehearsal_tb;

  localparam logic [9:0] REG_CONTROL = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_GUARD = 10'h009;

  localparam int BUSY = 0;
  localparam int REFUSED = 5;
  localparam int REFUSED_SINCE_RESET = 6;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.4715 clk = ~clk;
  always #5.0 ring_clk = ~ring_clk;

  logic         ring_in_valid;
  logic [47:0]  ring_in_data;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         smp_ready;
  logic         est_valid;
  logic [31:0]  est_value;
  logic [7:0]   scan_out;

  zealand_cde dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_last(1'b0),
    .smp_data(128'd0),
    .est_valid(est_valid),
    .est_value(est_value),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  ring_controller ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(1'b0),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  int errors = 0;
  int expected_bit = -1;

  task automatic fail(input string text);
    errors++;
    $display("ERROR: %s (%0t ps)", text, $time);
  endtask

  task automatic control(input logic [31:0] command, input logic [1:0] want, input string what);
    logic [31:0] response;
    ring.write(REG_CONTROL, command, response);
    $display("%-28s CONTROL response %h", what, response);
    if (response[1:0] !== want)
      fail($sformatf("%s: CONTROL response bits %b, expected %b", what, response[1:0], want));
  endtask

  // No sample ever arrives, so a started search waits in ingest until the abort.
  initial begin
    logic [31:0] status;
    logic [31:0] response;
    int waited;

    if (!$value$plusargs("expect_bit6=%d", expected_bit) || !(expected_bit inside {0, 1})) begin
      $display("BENCH FAIL: give +expect_bit6=0 or +expect_bit6=1");
      $finish;
    end

    #40.0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring.wait_cycles(8);

    ring.read(REG_STATUS, status);
    $display("%-28s STATUS %h", "after reset", status);
    if (status !== 32'd0)
      fail($sformatf("STATUS %h after reset, expected 0", status));

    // Refusals while busy
    control(32'd1, 2'b01, "start");
    control(32'd1, 2'b00, "start while busy");
    ring.write(REG_GUARD, 32'd99, response);
    ring.read(REG_STATUS, status);
    $display("%-28s STATUS %h", "after refusals", status);
    if (status[REFUSED] !== 1'b1)
      fail("STATUS bit 5 (refused) not set after a refused start");

    // Abort, then an accepted start, which clears bit 5
    control(32'd2, 2'b10, "abort");
    waited = 0;
    ring.read(REG_STATUS, status);
    while (status[BUSY] !== 1'b0 && waited < 200) begin
      ring.read(REG_STATUS, status);
      waited++;
    end
    if (status[BUSY] !== 1'b0)
      fail($sformatf("still busy after the abort, STATUS %h", status));
    control(32'd1, 2'b01, "start after the abort");

    ring.read(REG_STATUS, status);
    $display("%-28s STATUS %h (bit 6 = %b, bit 5 = %b)", "after the accepted start", status,
             status[REFUSED_SINCE_RESET], status[REFUSED]);
    if (status[REFUSED] !== 1'b0)
      fail("STATUS bit 5 (refused) still set after an accepted start");
    if (status[REFUSED_SINCE_RESET] !== 1'(expected_bit))
      fail($sformatf("STATUS bit 6 is %b, expected %0d", status[REFUSED_SINCE_RESET], expected_bit));

    errors += ring.errors;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL watchdog at %0t ps", $time);
    $finish;
  end

endmodule
