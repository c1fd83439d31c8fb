// Ring register map: search fields with clamping, result copies and the read mux.
// A write response returns the field's value after the write, so the mux reads
// the next field values, which equal the current ones on reads and refusals.
module cde_ring_registers import cde_pkg::*; (
  input  logic           clk,
  input  logic           reset,
  input  logic           scan_en,
  input  logic           access_valid,
  input  logic           access_write,
  input  logic [9:0]     access_address,
  input  logic [31:0]    access_data,
  output logic           field_write,
  input  logic           fields_open,
  input  logic           start_accepted,
  input  logic           abort_accepted,
  input  logic [5:0]     status,
  input  logic           capture,
  input  search_result_t result_in,
  output search_config_t config_out,
  output logic [31:0]    response_data
);

  search_config_t fields;
  search_config_t next_fields;
  search_result_t results;
  logic           field_update;
  logic           fields_restore;
  logic           fields_clk;
  logic           results_clk;
  logic [10:0]    trial_count_clamped;
  logic [3:0]     block_count_clamped;
  logic [3:0]     max_blocks_clamped;

  // Field writes
  assign field_write = access_valid & access_write & (access_address >= REG_ETA_START) & (access_address <= REG_GUARD);
  assign field_update = field_write & fields_open & ~reset;

  // Clamping
  always_comb begin
    if (access_data[10:0] == 11'd0)
      trial_count_clamped = 11'd1;
    else if (access_data[10:0] > 11'd1024)
      trial_count_clamped = 11'd1024;
    else
      trial_count_clamped = access_data[10:0];

    if (access_data[3:0] == 4'd0)
      block_count_clamped = 4'd1;
    else if (access_data[3:0] > 4'd8)
      block_count_clamped = 4'd8;
    else
      block_count_clamped = access_data[3:0];

    if (access_data[3:0] == 4'd0)
      max_blocks_clamped = 4'd1;
    else
      max_blocks_clamped = access_data[3:0];
  end

  // The reset returns the fields one cycle after the request drops, because the
  // core can still capture them for a few core cycles after that. A field
  // write in the first cycle after the reset lands on the reset values.
  always_ff @(posedge clk) begin
    fields_restore <= reset;
  end

  always_comb begin
    if (fields_restore) begin
      next_fields.eta_start = 12'sd0;
      next_fields.trial_count = 11'd256;
      next_fields.block_count = 4'd1;
      next_fields.max_blocks = 4'd4;
      next_fields.ratio = 11'h180;
      next_fields.guard = 10'd8;
    end else begin
      next_fields = fields;
    end

    if (field_update) begin
      case (access_address)
        REG_ETA_START: next_fields.eta_start = access_data[11:0];
        REG_TRIAL_COUNT: next_fields.trial_count = trial_count_clamped;
        REG_BLOCK_COUNT: next_fields.block_count = block_count_clamped;
        REG_MAX_BLOCKS: next_fields.max_blocks = max_blocks_clamped;
        REG_RATIO: next_fields.ratio = access_data[10:0];
        REG_GUARD: next_fields.guard = access_data[9:0];
        default: ;
      endcase
    end
  end

  // Search fields
  cde_clock_gate fields_gate (
    .clk(clk),
    .enable(fields_restore | field_update),
    .test_enable(scan_en),
    .gated_clk(fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields <= next_fields;
  end

  assign config_out = fields;

  // Results of the last search
  cde_clock_gate results_gate (
    .clk(clk),
    .enable(reset | capture),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  always_ff @(posedge results_clk) begin
    if (reset)
      results <= '0;
    else
      results <= result_in;
  end

  // Read mux
  always_comb begin
    case (access_address)
      REG_IDENT: response_data = {IDENT_CODE, IDENT_VERSION, 8'(NUM_MULT)};
      REG_CONTROL: response_data = {30'd0, abort_accepted, start_accepted};
      REG_STATUS: response_data = {26'd0, status};
      REG_ETA_START: response_data = {{20{next_fields.eta_start[11]}}, next_fields.eta_start};
      REG_TRIAL_COUNT: response_data = {21'd0, next_fields.trial_count};
      REG_BLOCK_COUNT: response_data = {28'd0, next_fields.block_count};
      REG_MAX_BLOCKS: response_data = {28'd0, next_fields.max_blocks};
      REG_RATIO: response_data = {21'd0, next_fields.ratio};
      REG_GUARD: response_data = {22'd0, next_fields.guard};
      REG_ESTIMATE: response_data = results.estimate;
      REG_PEAK: response_data = results.peak;
      REG_RUNNER: response_data = results.runner;
      REG_SEARCH: response_data = results.search;
      REG_INGEST_CYCLES: response_data = results.ingest_cycles;
      REG_FFT_CYCLES: response_data = results.fft_cycles;
      REG_PAIR_CYCLES: response_data = results.pair_cycles;
      REG_TRIAL_CYCLES: response_data = results.trial_cycles;
      REG_SEARCH_CYCLES: response_data = results.search_cycles;
      default: response_data = 32'd0;
    endcase
  end

endmodule
