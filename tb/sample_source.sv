// Sample stream source: offers the blocks of a case and records each transfer
module sample_source (
  input  logic            clk,
  input  longint unsigned cycle,
  output logic            smp_valid,
  output logic            smp_last,
  output logic [127:0]    smp_data,
  input  logic            smp_ready
);

  localparam int MAX_BLOCKS = 16;
  localparam int BEATS = 1024;

  int errors = 0;

  // Case data
  logic [127:0] beats [0:MAX_BLOCKS*BEATS-1];
  int blocks_in_file = 0;

  // Stream settings, taken at the next edge after restart()
  int gap_percent = 0;
  int next_gap_percent = 0;
  int early_marker_beat [0:MAX_BLOCKS-1];
  int missing_marker_tail [0:MAX_BLOCKS-1];
  int next_early_marker_beat [0:MAX_BLOCKS-1];
  int next_missing_marker_tail [0:MAX_BLOCKS-1];
  logic restart_pending = 1'b0;
  logic resume_pending = 1'b0;
  logic enabled = 1'b0;
  logic next_enabled = 1'b0;

  // Stream position
  // Phase 0 sends the good copy of the block, phase 1 a copy with an early marker,
  // phase 2 a copy without its marker, phase 3 the junk beats up to the next marker,
  // and phase 4 the rest of a block that a core reset cut off.
  int block = 0;
  int beat = 0;
  int phase = 0;

  // Records of the good blocks, in the order they were sent
  longint unsigned first_beat_cycle [0:MAX_BLOCKS-1];
  longint unsigned last_beat_cycle [0:MAX_BLOCKS-1];
  longint unsigned ready_gap [0:MAX_BLOCKS-1];
  int blocks_done = 0;
  int transfers = 0;
  logic ready_seen_after_last = 1'b0;
  longint unsigned ready_after_last_cycle = 0;

  initial begin
    smp_valid = 1'b0;
    smp_last = 1'b0;
    smp_data = '0;
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      early_marker_beat[b] = -1;
      missing_marker_tail[b] = 0;
      next_early_marker_beat[b] = -1;
      next_missing_marker_tail[b] = 0;
      first_beat_cycle[b] = 0;
      last_beat_cycle[b] = 0;
      ready_gap[b] = 0;
    end
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR stream: %s (cycle %0d)", text, cycle);
  endfunction

  // Case loading
  function automatic int load(input string path, input int blocks);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(handle);
    if (blocks < 1 || blocks > MAX_BLOCKS) begin
      fail($sformatf("%s claims %0d blocks", path, blocks));
      return 0;
    end
    for (int i = 0; i < MAX_BLOCKS * BEATS; i++)
      beats[i] = '0;
    $readmemh(path, beats, 0, blocks * BEATS - 1);
    blocks_in_file = blocks;
    return 1;
  endfunction

  // Stream control
  // restart() takes effect at the next edge, so the stream process is the only one that
  // moves the position. Framing faults are planned per block before its good copy.
  function automatic void plan_clear();
    for (int b = 0; b < MAX_BLOCKS; b++) begin
      next_early_marker_beat[b] = -1;
      next_missing_marker_tail[b] = 0;
    end
  endfunction

  function automatic void plan_early_marker(input int at_block, input int at_beat);
    next_early_marker_beat[at_block] = at_beat;
  endfunction

  function automatic void plan_missing_marker(input int at_block, input int tail_beats);
    next_missing_marker_tail[at_block] = tail_beats;
  endfunction

  function automatic void restart(input int gaps, input logic enable);
    next_gap_percent = gaps;
    next_enabled = enable;
    restart_pending = 1'b1;
  endfunction

  // Clears the records but keeps the place, as a source that did not see a core
  // reset would. The block under way is finished and counts as lost.
  function automatic void resume();
    resume_pending = 1'b1;
  endfunction

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic int start_phase(input int b);
    if (early_marker_beat[b] >= 0)
      return 1;
    if (missing_marker_tail[b] > 0)
      return 2;
    return 0;
  endfunction

  // Stream process
  always @(posedge clk) begin
    logic offer;

    // First ready after a block, for the gap between blocks
    // This comes ahead of the transfer, so the edge that ends a block does not count.
    if (smp_ready && blocks_done > 0 && !ready_seen_after_last) begin
      ready_seen_after_last = 1'b1;
      ready_after_last_cycle = cycle;
      if (blocks_done < MAX_BLOCKS)
        ready_gap[blocks_done] = cycle - last_beat_cycle[blocks_done-1];
    end

    // Transfer at this edge
    if (smp_valid && smp_ready) begin
      transfers++;
      case (phase)
        0: begin
          if (beat == 0)
            first_beat_cycle[blocks_done] = cycle;
          if (beat == BEATS - 1) begin
            last_beat_cycle[blocks_done] = cycle;
            blocks_done++;
            block++;
            beat = 0;
            phase = block < MAX_BLOCKS ? start_phase(block) : 0;
            ready_seen_after_last = 1'b0;
          end else begin
            beat++;
          end
        end
        1: begin
          if (beat == early_marker_beat[block]) begin
            beat = 0;
            phase = 0;
            early_marker_beat[block] = -1;
          end else begin
            beat++;
          end
        end
        2: begin
          if (beat == BEATS - 1) begin
            beat = 0;
            phase = 3;
          end else begin
            beat++;
          end
        end
        3: begin
          if (beat == missing_marker_tail[block] - 1) begin
            beat = 0;
            phase = 0;
            missing_marker_tail[block] = 0;
          end else begin
            beat++;
          end
        end
        default: begin
          if (beat == BEATS - 1) begin
            block++;
            beat = 0;
            phase = block < MAX_BLOCKS ? start_phase(block) : 0;
          end else begin
            beat++;
          end
        end
      endcase
    end

    if (restart_pending) begin
      restart_pending = 1'b0;
      gap_percent = next_gap_percent;
      enabled = next_enabled;
      early_marker_beat = next_early_marker_beat;
      missing_marker_tail = next_missing_marker_tail;
      block = 0;
      beat = 0;
      phase = start_phase(0);
      blocks_done = 0;
      transfers = 0;
      ready_seen_after_last = 1'b0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        first_beat_cycle[b] = 0;
        last_beat_cycle[b] = 0;
        ready_gap[b] = 0;
      end
    end

    if (resume_pending) begin
      resume_pending = 1'b0;
      if (phase == 0 && beat != 0)
        phase = 4;
      blocks_done = 0;
      transfers = 0;
      ready_seen_after_last = 1'b0;
      for (int b = 0; b < MAX_BLOCKS; b++) begin
        first_beat_cycle[b] = 0;
        last_beat_cycle[b] = 0;
        ready_gap[b] = 0;
      end
    end

    // Next beat
    // Idle cycles carry junk data and a random marker, since neither may be read then.
    offer = enabled && block < blocks_in_file && ($urandom_range(99) >= gap_percent);
    smp_valid <= offer;
    if (!offer) begin
      smp_data <= junk();
      smp_last <= $urandom_range(1);
    end else begin
      case (phase)
        0: begin
          smp_data <= beats[block*BEATS + beat];
          smp_last <= beat == BEATS - 1;
        end
        1: begin
          smp_data <= beats[block*BEATS + beat];
          smp_last <= beat == early_marker_beat[block];
        end
        2: begin
          smp_data <= beats[block*BEATS + beat];
          smp_last <= 1'b0;
        end
        3: begin
          smp_data <= junk();
          smp_last <= beat == missing_marker_tail[block] - 1;
        end
        default: begin
          smp_data <= beats[block*BEATS + beat];
          smp_last <= beat == BEATS - 1;
        end
      endcase
    end
  end

endmodule
