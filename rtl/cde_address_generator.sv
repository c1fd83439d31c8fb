// Issue address generator for the FFT, the pair pass and the trials.
// Each issue cycle builds one group of up to four read addresses in the order that
// keeps reads and the writes seven cycles later in different banks, together with
// the twiddle indexes and the group's control flags. The bank numbers are decoded
// to one-hot selects here, so the bank input and read crossbars are plain AND-OR.
module cde_address_generator import cde_pkg::*; (
  input  logic        clk,
  input  logic        reset,
  input  logic        halt,

  input  logic        fft_start,
  input  logic        trial_start,
  input  logic [15:0] trial_eta8,
  output logic        fft_issuing,
  output logic        pair_issuing,
  output logic        trial_issuing,

  // issue register
  output logic [NUM_READ_LANES-1:0][ADDR_BITS-1:0] read_address,
  output logic [NUM_READ_LANES-1:0][NUM_BANKS-1:0] read_select,
  output logic [NUM_TWIDDLE_PORTS-1:0][11:0]       twiddle_index,
  output logic        issued_fft,
  output logic        issued_pair,
  output logic        issued_trial,
  output logic        issued_stage_first,
  output logic        issued_stage_zero,
  output logic        issued_trial_first,
  output logic        issued_trial_last
);

  localparam int STAGES = 12;

  // The group order below is written for four multipliers: a group is four
  // read addresses and two butterflies. Any other count stops elaboration.
  if (NUM_MULT != 4) begin : num_mult_check
    $error("NUM_MULT must be 4: the address generators are built for four multipliers only");
  end

  // FFT group base address x for stage s and local count c
  function automatic logic [11:0] group_base(input int s, input logic [9:0] c);
    int k;
    int i;
    int q;
    int a;
    int b;
    int n;
    logic [11:0] x;
    k = 11 - s;
    i = k % 4;
    q = (i + 3) % 4;
    a = (i + 2) % 4;
    b = (i + 1) % 4;
    x = '0;
    n = 0;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (bit_index != k && bit_index != q && bit_index != a && bit_index != b) begin
        x[bit_index] = c[2 + n];
        n++;
      end
    end
    x[a] = c[1] ^ x[a + 4] ^ x[a + 8];
    x[b] = c[1] ^ c[0] ^ x[b + 4] ^ x[b + 8];
    return x;
  endfunction

  function automatic logic [3:0] bank_of(input logic [11:0] address);
    return address[3:0] ^ address[7:4] ^ address[11:8];
  endfunction

  // Phase state
  logic        fft_active;
  logic        pair_active;
  logic        trial_active;
  logic [3:0]  stage;
  logic [10:0] count;
  logic [9:0]  trial_count;
  logic [13:0] trial_step;
  logic [13:0] phase_even;
  logic [13:0] phase_odd;

  assign fft_issuing = fft_active & ~halt;
  assign pair_issuing = pair_active & ~halt;
  assign trial_issuing = trial_active & ~halt;

  always_ff @(posedge clk) begin
    if (reset || halt) begin
      fft_active <= 1'b0;
      pair_active <= 1'b0;
      stage <= '0;
      count <= '0;
    end else if (fft_start) begin
      fft_active <= 1'b1;
      pair_active <= 1'b0;
      stage <= '0;
      count <= '0;
    end else if (fft_active) begin
      if (count[9:0] == 10'd1023) begin
        count <= '0;
        stage <= stage + 4'd1;
        if (stage == 4'(STAGES - 1)) begin
          fft_active <= 1'b0;
          pair_active <= 1'b1;
        end
      end else begin
        count <= count + 11'd1;
      end
    end else if (pair_active) begin
      count <= count + 11'd1;
      if (count == 11'd2047)
        pair_active <= 1'b0;
    end
  end

  // The phase registers run 2 ahead, which folds the table rounding into the start value.
  always_ff @(posedge clk) begin
    if (reset || halt) begin
      trial_active <= 1'b0;
      trial_count <= '0;
    end else if (trial_start) begin
      trial_active <= 1'b1;
      trial_count <= '0;
    end else if (trial_active) begin
      trial_count <= trial_count + 10'd1;
      if (trial_count == 10'd1023)
        trial_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (trial_start) begin
      trial_step <= {trial_eta8[12:0], 1'b0};
      phase_even <= 14'd2;
      phase_odd <= trial_eta8[13:0] + 14'd2;
    end else if (trial_active) begin
      phase_even <= phase_even + trial_step;
      phase_odd <= phase_odd + trial_step;
    end
  end

  // FFT groups of every stage
  logic [STAGES-1:0][3:0][11:0] stage_lanes;
  logic [STAGES-1:0][1:0][11:0] stage_twiddles;

  for (genvar s = 0; s < STAGES; s++) begin : per_stage
    localparam int K = 11 - s;
    localparam int Q = ((K % 4) + 3) % 4;
    localparam logic [11:0] BUTTERFLY = 12'(1 << K);
    localparam logic [11:0] PARTNER = 12'(1 << Q);
    localparam logic [11:0] LOW_MASK = 12'((1 << K) - 1);

    logic [11:0] base;

    assign base = group_base(s, count[9:0]);
    assign stage_lanes[s][0] = base;
    assign stage_lanes[s][1] = base | BUTTERFLY;
    assign stage_lanes[s][2] = base | PARTNER;
    assign stage_lanes[s][3] = base | BUTTERFLY | PARTNER;
    assign stage_twiddles[s][0] = (base & LOW_MASK) << s;
    assign stage_twiddles[s][1] = ((base | PARTNER) & LOW_MASK) << s;
  end

  // Pair pass: colour bits 1 and 2 of the even address
  logic [11:0] pair_address;

  always_comb begin
    pair_address = {count[10:2], 3'b000};
    pair_address[2] = count[1] ^ pair_address[6] ^ pair_address[10];
    pair_address[1] = count[1] ^ count[0] ^ pair_address[5] ^ pair_address[9];
  end

  // Trial: bins 2c and 2c + 1 sit at bitrev12(2c) and bitrev12(2c) + 2048
  logic [11:0] trial_address;

  always_comb begin
    trial_address = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++)
      trial_address[10 - bit_index] = trial_count[bit_index];
  end

  // Group of this cycle
  logic [3:0][11:0] lane_address;
  logic [3:0]       lane_used;
  logic [1:0][11:0] lane_twiddle;

  always_comb begin
    lane_address = '0;
    lane_used = '0;
    lane_twiddle = '0;
    if (fft_issuing) begin
      lane_address = stage_lanes[stage];
      lane_used = 4'b1111;
      lane_twiddle = stage_twiddles[stage];
    end else if (pair_issuing) begin
      lane_address[0] = pair_address;
      lane_address[1] = pair_address | 12'd1;
      lane_used = 4'b0011;
    end else if (trial_issuing) begin
      lane_address[0] = trial_address;
      lane_address[1] = trial_address | 12'h800;
      lane_used = 4'b0011;
      lane_twiddle[0] = phase_even[13:2];
      lane_twiddle[1] = phase_odd[13:2];
    end
  end

  // Issue register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_select <= '0;
      issued_fft <= 1'b0;
      issued_pair <= 1'b0;
      issued_trial <= 1'b0;
      issued_stage_first <= 1'b0;
      issued_stage_zero <= 1'b0;
      issued_trial_first <= 1'b0;
      issued_trial_last <= 1'b0;
    end else begin
      for (int lane = 0; lane < NUM_READ_LANES; lane++)
        read_select[lane] <= lane_used[lane] ? NUM_BANKS'(1) << bank_of(lane_address[lane]) : '0;
      issued_fft <= fft_issuing;
      issued_pair <= pair_issuing;
      issued_trial <= trial_issuing;
      issued_stage_first <= fft_issuing && count[9:0] == 10'd0;
      issued_stage_zero <= fft_issuing && stage == 4'd0;
      issued_trial_first <= trial_issuing && trial_count == 10'd0;
      issued_trial_last <= trial_issuing && trial_count == 10'd1023;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= lane_address;
    twiddle_index <= lane_twiddle;
  end

endmodule
