// Ring half of the start, abort and result handshakes, with the status bits.
// Busy covers our own request, the core's synchronized acknowledge and a
// search whose end is not yet settled, and while it is set field writes and
// starts are refused. When the acknowledge falls, a search that delivered no
// results is reported as aborted or as ended by a core reset.
module cde_ring_link import cde_pkg::*; (
  input  logic       clk,
  input  logic       reset,
  input  logic       access_valid,
  input  logic       access_write,
  input  logic [9:0] access_address,
  input  logic [1:0] access_command,
  input  logic       field_write,
  input  logic       start_ack_sync,
  input  logic       result_req_sync,
  input  logic       frame_error_sync,
  output logic       start_req,
  output logic       abort_req,
  output logic       result_ack,
  output logic       fields_open,
  output logic       capture,
  output logic       start_accepted,
  output logic       abort_accepted,
  output logic [5:0] status
);

  logic [1:0] settle;
  logic       settled;
  logic       busy;
  logic       control_write;
  logic       start_refused;
  logic       field_refused;
  logic [1:0] request_history;
  logic       request_quiet;
  logic       acked;
  logic       search_ended;
  logic       done;
  logic       aborted;
  logic       core_reset;
  logic       refused;

  // Acknowledge synchronizer refill after our own reset
  always_ff @(posedge clk) begin
    if (reset)
      settle <= 2'b00;
    else
      settle <= {settle[0], 1'b1};
  end

  assign settled = settle[1];

  // Command decode. The abort level counts as busy until it has dropped, so a
  // new request never reaches the core beside a stale abort. A search stays
  // busy through the cycle in which its end is settled, so busy falls on the
  // same edge as the outcome bits are set, and an abort in that cycle is late.
  assign busy = start_req | start_ack_sync | acked | abort_req;
  assign fields_open = ~busy;
  assign control_write = access_valid & access_write & (access_address == REG_CONTROL);

  assign start_accepted = control_write & access_command[0] & ~busy & settled;
  assign start_refused = control_write & access_command[0] & ~start_accepted;
  assign abort_accepted = control_write & access_command[1] & busy & ~search_ended;
  assign field_refused = field_write & busy;

  // Start request, dropped once the core has seen it
  always_ff @(posedge clk) begin
    if (reset)
      start_req <= 1'b0;
    else if (start_accepted)
      start_req <= 1'b1;
    else if (start_ack_sync)
      start_req <= 1'b0;
  end

  // Request history
  // A core that leaves reset while the request is high captures it again, up
  // to three core cycles after the request drops. Its acknowledge shows here
  // two ring edges later, so an acknowledge that falls before then does not
  // end the search yet.
  always_ff @(posedge clk) begin
    if (reset)
      request_history <= 2'b00;
    else
      request_history <= {request_history[0], start_req};
  end

  assign request_quiet = ~start_req & ~request_history[0] & ~request_history[1];

  // End of search
  always_ff @(posedge clk) begin
    if (reset)
      acked <= 1'b0;
    else if (start_ack_sync)
      acked <= 1'b1;
    else if (search_ended)
      acked <= 1'b0;
  end

  assign search_ended = acked & ~start_ack_sync & request_quiet;

  // Abort level, held until the acknowledge falls
  always_ff @(posedge clk) begin
    if (reset)
      abort_req <= 1'b0;
    else if (abort_accepted)
      abort_req <= 1'b1;
    else if (search_ended)
      abort_req <= 1'b0;
  end

  // Result handshake
  assign capture = result_req_sync & ~result_ack;

  always_ff @(posedge clk) begin
    if (reset)
      result_ack <= 1'b0;
    else if (capture)
      result_ack <= 1'b1;
    else if (~result_req_sync)
      result_ack <= 1'b0;
  end

  // Outcome of the last search
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      aborted <= 1'b0;
      core_reset <= 1'b0;
    end else if (start_accepted) begin
      done <= 1'b0;
      aborted <= 1'b0;
      core_reset <= 1'b0;
    end else if (capture) begin
      done <= 1'b1;
    end else if (search_ended & ~done) begin
      aborted <= abort_req;
      core_reset <= ~abort_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      refused <= 1'b0;
    else if (start_accepted)
      refused <= 1'b0;
    else if (start_refused | field_refused)
      refused <= 1'b1;
  end

  assign status = {refused, core_reset, aborted, frame_error_sync, done, busy};

endmodule
