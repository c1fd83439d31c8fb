// Ring controller model: one node on the ring, reached with hop 0
module ring_controller (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  output logic        ring_in_valid,
  output logic [47:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [47:0] ring_out_data
);

  int errors = 0;
  longint unsigned edges = 0;
  logic verbose = 1'b0;

  // What the node sampled at the last edge
  logic        sampled_valid = 1'b0;
  logic        sampled_taken = 1'b0;
  logic [47:0] sampled_frame = '0;

  // Ring reset as counted from the pin
  // The ring enters reset at the second edge after ring_rst_n falls and leaves it at
  // the fourth after the pin rises. Nothing is judged before the first reset has
  // acted, since the design may start in any state.
  logic in_reset = 1'b1;
  logic judged = 1'b0;
  int   fall_edges = -1;
  int   rise_edges = -1;

  always @(negedge ring_rst_n) begin
    fall_edges = 0;
    rise_edges = -1;
  end

  always @(posedge ring_rst_n)
    rise_edges = 0;

  // In test mode the pin is the reset
  function automatic logic reset_now();
    return test_mode ? !ring_rst_n : in_reset;
  endfunction

  // Frames seen leaving the node
  logic [47:0] out_frames [$];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic logic [47:0] request(input logic write, input logic [9:0] address, input logic [31:0] data);
    return {1'b0, write, 4'd0, address, data};
  endfunction

  task automatic fail(input string text);
    errors++;
    $display("ERROR ring: %s (ring edge %0d, %0t ps)", text, edges, $time);
  endtask

  // Node check
  // Each frame that the node took must leave one cycle later, as a response when it
  // was a request with hop 0 and otherwise forwarded with the hop one lower, unless
  // the ring has entered reset in between. Frames that the node dropped, and idle
  // cycles, must give no frame.
  always @(posedge ring_clk) begin
    edges <= edges + 1;

    if (sampled_taken && !reset_now()) begin
      if (!ring_out_valid)
        fail($sformatf("no frame out after frame %h", sampled_frame));
      else if (!sampled_frame[47] && sampled_frame[45:42] == 4'd0) begin
        if (!ring_out_data[47] || ring_out_data[46] != sampled_frame[46] || ring_out_data[45:42] != 4'd0
            || ring_out_data[41:32] != sampled_frame[41:32])
          fail($sformatf("response %h does not match request %h", ring_out_data, sampled_frame));
      end else begin
        if (ring_out_data != {sampled_frame[47:46], sampled_frame[45:42] - 4'd1, sampled_frame[41:0]})
          fail($sformatf("forwarded frame %h, expected %h", ring_out_data,
                         {sampled_frame[47:46], sampled_frame[45:42] - 4'd1, sampled_frame[41:0]}));
      end
    end else if (ring_out_valid && judged) begin
      fail($sformatf("frame %h out with no frame taken the cycle before", ring_out_data));
    end

    if (ring_out_valid) begin
      out_frames.push_back(ring_out_data);
      if (verbose)
        $display("ring out %h at edge %0d", ring_out_data, edges);
    end

    sampled_valid <= ring_in_valid;
    sampled_frame <= ring_in_data;
    sampled_taken <= ring_in_valid && !reset_now();

    if (fall_edges >= 0) begin
      fall_edges++;
      if (fall_edges == 2) begin
        in_reset = 1'b1;
        judged = 1'b1;
        fall_edges = -1;
      end
    end
    if (ring_rst_n && rise_edges >= 0) begin
      rise_edges++;
      if (rise_edges == 4) begin
        in_reset = 1'b0;
        rise_edges = -1;
      end
    end
  end

  // Raw drive
  // put() drives a frame for the cycle after the next edge, idle() clears the bus.
  // Both change the inputs shortly after the edge, since a task's nonblocking
  // assignment would race with the node's capture.
  task automatic put(input logic [47:0] frame);
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b1;
    ring_in_data = frame;
  endtask

  // Drives a frame at once, for the edge ahead
  task automatic drive_now(input logic [47:0] frame);
    ring_in_valid = 1'b1;
    ring_in_data = frame;
  endtask

  task automatic idle();
    @(posedge ring_clk);
    #0.5;
    ring_in_valid = 1'b0;
    ring_in_data = {$urandom, 16'(~$urandom)};
  endtask

  // One request and its response, read in the middle of the cycle after the frame
  task automatic access(input logic write, input logic [9:0] address, input logic [31:0] data,
                        output logic [31:0] response);
    put(request(write, address, data));
    idle();
    @(negedge ring_clk);
    response = ring_out_data[31:0];
    if (!ring_out_valid)
      fail($sformatf("no response to %s of 0x%03h", write ? "write" : "read", address));
    if (verbose)
      $display("ring %s 0x%03h data %h -> %h", write ? "write" : "read ", address, data, response);
  endtask

  task automatic read(input logic [9:0] address, output logic [31:0] value);
    access(1'b0, address, 32'd0, value);
  endtask

  task automatic write(input logic [9:0] address, input logic [31:0] data, output logic [31:0] response);
    access(1'b1, address, data, response);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

endmodule
