// Zealand-CDE top: clock domains, reset synchronizers, crossings and port gating.
// The search configuration and the results cross as plain buses because the
// start and result handshakes hold them stable while the other side reads them.
module zealand_cde import cde_pkg::*; (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic         smp_last,
  input  logic [127:0] smp_data,
  output logic         est_valid,
  output logic [31:0]  est_value,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic           core_reset;
  logic           ring_reset;

  logic           start_req;
  logic           abort_req;
  logic           result_ack;
  logic           start_req_sync;
  logic           abort_req_sync;
  logic           result_ack_sync;
  logic           start_ack;
  logic           result_req;
  logic           frame_error;
  logic           start_ack_sync;
  logic           result_req_sync;
  logic           frame_error_sync;
  search_config_t search_config;
  search_result_t search_result;

  logic           ingest_ready;
  logic           block_request;
  logic           block_received;
  logic [31:0]    ingest_cycles;
  logic           clear_frame_error;
  logic           ingest_valid;
  logic [9:0]     ingest_beat;
  logic [255:0]   ingest_bins;

  logic           engine_halt;
  logic           fft_start;
  logic           fft_issuing;
  logic           pair_issuing;
  logic [4:0]     block_exponent;
  logic           trial_start;
  logic [15:0]    trial_eta8;
  logic           trial_issuing;
  logic           score_valid;
  logic [31:0]    score_i;
  logic [31:0]    score_s;
  logic           aux_valid;
  logic [15:0]    aux_a_re;
  logic [15:0]    aux_a_im;
  logic [11:0]    aux_b_re;
  logic           aux_result_valid;
  logic [28:0]    aux_re;
  logic [28:0]    aux_im;
  logic           estimate_valid;
  logic           ring_frame_valid;

  // Resets
  cde_reset_sync core_reset_sync (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset(core_reset)
  );

  cde_reset_sync ring_reset_sync (
    .clk(ring_clk),
    .reset_n(ring_rst_n),
    .test_mode(test_mode),
    .reset(ring_reset)
  );

  // Ring to core
  cde_sync_bit start_req_sync_bit (
    .clk(clk),
    .reset(core_reset),
    .data_in(start_req),
    .data_out(start_req_sync)
  );

  cde_sync_bit abort_req_sync_bit (
    .clk(clk),
    .reset(core_reset),
    .data_in(abort_req),
    .data_out(abort_req_sync)
  );

  cde_sync_bit result_ack_sync_bit (
    .clk(clk),
    .reset(core_reset),
    .data_in(result_ack),
    .data_out(result_ack_sync)
  );

  // Core to ring
  cde_sync_bit start_ack_sync_bit (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(start_ack),
    .data_out(start_ack_sync)
  );

  cde_sync_bit result_req_sync_bit (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(result_req),
    .data_out(result_req_sync)
  );

  cde_sync_bit frame_error_sync_bit (
    .clk(ring_clk),
    .reset(ring_reset),
    .data_in(frame_error),
    .data_out(frame_error_sync)
  );

  // Ring domain
  cde_ring ring (
    .clk(ring_clk),
    .reset(ring_reset),
    .scan_en(scan_en),
    .in_valid(ring_in_valid),
    .in_data(ring_in_data),
    .out_valid(ring_frame_valid),
    .out_data(ring_out_data),
    .start_req(start_req),
    .abort_req(abort_req),
    .config_out(search_config),
    .start_ack_sync(start_ack_sync),
    .result_req_sync(result_req_sync),
    .result_ack(result_ack),
    .result_in(search_result),
    .frame_error_sync(frame_error_sync)
  );

  // Core domain
  cde_ingest ingest (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .abort(abort_req_sync),
    .block_request(block_request),
    .ready(ingest_ready),
    .smp_valid(smp_valid),
    .smp_last(smp_last),
    .smp_data(smp_data),
    .ingest_valid(ingest_valid),
    .ingest_beat(ingest_beat),
    .ingest_bins(ingest_bins),
    .block_received(block_received),
    .ingest_cycles(ingest_cycles),
    .clear_frame_error(clear_frame_error),
    .frame_error(frame_error)
  );

  cde_sequencer sequencer (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .start_req_sync(start_req_sync),
    .abort_req_sync(abort_req_sync),
    .result_ack_sync(result_ack_sync),
    .config_in(search_config),
    .start_ack(start_ack),
    .result_req(result_req),
    .result_hold(search_result),
    .block_request(block_request),
    .block_received(block_received),
    .ingest_cycles(ingest_cycles),
    .clear_frame_error(clear_frame_error),
    .engine_halt(engine_halt),
    .fft_start(fft_start),
    .fft_issuing(fft_issuing),
    .pair_issuing(pair_issuing),
    .block_exponent(block_exponent),
    .trial_start(trial_start),
    .trial_eta8(trial_eta8),
    .trial_issuing(trial_issuing),
    .score_valid(score_valid),
    .score_i(score_i),
    .score_s(score_s),
    .aux_valid(aux_valid),
    .aux_a_re(aux_a_re),
    .aux_a_im(aux_a_im),
    .aux_b_re(aux_b_re),
    .aux_result_valid(aux_result_valid),
    .aux_re(aux_re),
    .aux_im(aux_im),
    .est_valid(estimate_valid),
    .est_value(est_value)
  );

  cde_engine engine (
    .clk(clk),
    .reset(core_reset),
    .scan_en(scan_en),
    .halt(engine_halt),
    .ingest_valid(ingest_valid),
    .ingest_beat(ingest_beat),
    .ingest_bins(ingest_bins),
    .fft_start(fft_start),
    .fft_issuing(fft_issuing),
    .pair_issuing(pair_issuing),
    .block_exponent(block_exponent),
    .trial_start(trial_start),
    .trial_eta8(trial_eta8),
    .trial_issuing(trial_issuing),
    .score_valid(score_valid),
    .score_i(score_i),
    .score_s(score_s),
    .aux_valid(aux_valid),
    .aux_a_re(aux_a_re),
    .aux_a_im(aux_a_im),
    .aux_b_re(aux_b_re),
    .aux_result_valid(aux_result_valid),
    .aux_re(aux_re),
    .aux_im(aux_im)
  );

  // Port gating
  // The ports close on the same edge as the logic behind them enters reset,
  // one cycle before the gated units drop their own valid and ready.
  assign smp_ready = ingest_ready & ~core_reset;
  assign est_valid = estimate_valid & ~core_reset;
  assign ring_out_valid = ring_frame_valid & ~ring_reset;

  assign scan_out = 8'd0;

endmodule
