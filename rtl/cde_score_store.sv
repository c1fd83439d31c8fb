// Score store: four banks of 256 words, trial t at bank t[1:0], row t[9:2],
// word {S, I}. The first block of a search writes each trial's scores. Later
// blocks scale their scores to the first block's exponent and add them with
// saturation. One shifter scales the I score and then the S score in place,
// while the old word is read. The read-modify-write works on one word register
// and writes it back five cycles after score_valid.
module cde_score_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  // coarse trial scores
  input  logic         score_valid,
  input  logic [31:0]  score_i,
  input  logic [31:0]  score_s,
  input  logic [9:0]   score_trial,
  input  logic         first_block,
  input  logic         scale_up,
  input  logic [4:0]   scale_steps,
  // peak search reads, one row of all four banks
  input  logic         scan_read,
  input  logic [7:0]   scan_row,
  output logic [255:0] scan_data
);

  logic        read_valid;
  logic        old_valid;
  logic        low_valid;
  logic        high_valid;
  logic        write_valid;

  logic        addend_clk;
  logic [31:0] addend_i;
  logic [31:0] addend_s;
  logic [9:0]  trial;
  logic        first;

  logic [31:0] unscaled;
  logic [5:0]  amount;
  logic [63:0] moved;
  logic [31:0] scaled;

  logic        word_clk;
  logic [63:0] word;
  logic        carry_i;
  logic        carry_s;
  logic [16:0] low_i;
  logic [16:0] low_s;
  logic [16:0] high_i;
  logic [16:0] high_s;

  logic [3:0]  bank_enable;
  logic [3:0]  bank_write;

  // Stage valids
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      old_valid <= 1'b0;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      read_valid <= score_valid;
      old_valid <= read_valid;
      low_valid <= old_valid;
      high_valid <= low_valid;
      write_valid <= high_valid;
    end
  end

  // Scores, scaled by 2 (E - E0) bits in the two cycles after they arrive,
  // saturating upward. One right shift of {score, 32'd0} by 32 -/+ 2 steps
  // serves both directions.
  assign unscaled = read_valid ? addend_i : addend_s;
  assign amount = scale_up ? 6'd16 - {1'b0, scale_steps} : 6'd16 + {1'b0, scale_steps};
  assign moved = {unscaled, 32'd0} >> {amount, 1'b0};
  assign scaled = (scale_up & (|moved[63:32])) ? 32'hFFFF_FFFF : moved[31:0];

  cde_clock_gate addend_gate (
    .clk(clk),
    .enable(score_valid | read_valid | old_valid),
    .test_enable(scan_en),
    .gated_clk(addend_clk)
  );

  always_ff @(posedge addend_clk) begin
    if (score_valid) begin
      addend_i <= score_i;
      addend_s <= score_s;
      trial <= score_trial;
      first <= first_block;
    end else if (read_valid) begin
      addend_i <= scaled;
    end else begin
      addend_s <= scaled;
    end
  end

  // Word register: old word, then low halves, then high halves with saturation.
  // The old word is read in the read_valid cycle. The first block reads
  // nothing and adds to zero.
  assign low_i = {1'b0, word[15:0]} + {1'b0, addend_i[15:0]};
  assign low_s = {1'b0, word[47:32]} + {1'b0, addend_s[15:0]};
  assign high_i = {1'b0, word[31:16]} + {1'b0, addend_i[31:16]} + {16'd0, carry_i};
  assign high_s = {1'b0, word[63:48]} + {1'b0, addend_s[31:16]} + {16'd0, carry_s};

  cde_clock_gate word_gate (
    .clk(clk),
    .enable(old_valid | low_valid | high_valid),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (old_valid) begin
      word <= first ? 64'd0 : scan_data[64*trial[1:0] +: 64];
    end else if (low_valid) begin
      word[15:0] <= low_i[15:0];
      word[47:32] <= low_s[15:0];
      carry_i <= low_i[16];
      carry_s <= low_s[16];
    end else begin
      word[31:0] <= high_i[16] ? 32'hFFFF_FFFF : {high_i[15:0], word[15:0]};
      word[63:32] <= high_s[16] ? 32'hFFFF_FFFF : {high_s[15:0], word[47:32]};
    end
  end

  // Bank ports
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = write_valid & (trial[1:0] == 2'(b));
      bank_enable[b] = scan_read | bank_write[b] | (read_valid & ~first & (trial[1:0] == 2'(b)));
    end
  end

  for (genvar b = 0; b < 4; b++) begin : banks
    cde_sram_bank bank (
      .clk(clk),
      .scan_en(scan_en),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .row(scan_read ? scan_row : trial[9:2]),
      .write_data(word),
      .read_data(scan_data[64*b +: 64])
    );
  end

endmodule
