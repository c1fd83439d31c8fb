// Event times from reset to the first search start of a bench run
module idle_window_probe;

  int ring_frames_in = 0;
  int ring_frames_out = 0;
  logic start_seen = 1'b0;

  // Reset pins
  always @(posedge zealand_cde_tb.rst_n)
    $display("PROBE %8.3f ns rst_n rises", $realtime);

  always @(posedge zealand_cde_tb.ring_rst_n)
    $display("PROBE %8.3f ns ring_rst_n rises", $realtime);

  // Resets behind the synchronizers
  always @(negedge zealand_cde_tb.dut.core_reset)
    $display("PROBE %8.3f ns core leaves reset (core cycle %0d)", $realtime, zealand_cde_tb.cycle);

  always @(negedge zealand_cde_tb.dut.ring_reset)
    $display("PROBE %8.3f ns ring leaves reset", $realtime);

  // Ring frames at the node's edge
  always @(posedge zealand_cde_tb.ring_in_valid)
    $display("PROBE %8.3f ns ring_in_valid rises", $realtime);

  always @(posedge zealand_cde_tb.ring_clk) begin
    if (zealand_cde_tb.ring_in_valid && !zealand_cde_tb.dut.ring_reset) begin
      ring_frames_in++;
      $display("PROBE %8.3f ns ring frame %0d taken: %h (write %0d, address 0x%03h)", $realtime, ring_frames_in,
               zealand_cde_tb.ring_in_data, zealand_cde_tb.ring_in_data[46], zealand_cde_tb.ring_in_data[41:32]);
    end
    if (zealand_cde_tb.ring_out_valid) begin
      ring_frames_out++;
      $display("PROBE %8.3f ns ring_out_valid, frame %0d: %h", $realtime, ring_frames_out,
               zealand_cde_tb.ring_out_data);
    end
  end

  // Start handshake
  always @(posedge zealand_cde_tb.dut.start_req)
    $display("PROBE %8.3f ns start request raised by the ring", $realtime);

  always @(posedge zealand_cde_tb.dut.start_req_sync)
    $display("PROBE %8.3f ns start request reaches the core (core cycle %0d)", $realtime, zealand_cde_tb.cycle);

  always @(posedge zealand_cde_tb.dut.start_ack) begin
    $display("PROBE %8.3f ns start acknowledge (core cycle %0d)", $realtime, zealand_cde_tb.cycle);
    start_seen = 1'b1;
  end

  // Sample stream
  always @(posedge zealand_cde_tb.smp_valid)
    $display("PROBE %8.3f ns smp_valid rises", $realtime);

  always @(posedge zealand_cde_tb.smp_ready)
    $display("PROBE %8.3f ns smp_ready rises (core cycle %0d)", $realtime, zealand_cde_tb.cycle);

  // The rest of the run is not needed once the first beat has transferred.
  always @(posedge zealand_cde_tb.clk) begin
    if (zealand_cde_tb.smp_valid && zealand_cde_tb.smp_ready) begin
      $display("PROBE %8.3f ns first sample transfer (core cycle %0d)", $realtime, zealand_cde_tb.cycle);
      $finish;
    end
  end

  initial begin
    wait (start_seen);
    #200.0;
    $display("PROBE %8.3f ns no sample transfer within 200 ns of the start", $realtime);
    $finish;
  end

endmodule

bind zealand_cde_tb idle_window_probe probe ();
