// Spectrum store: sixteen banks with their input crossbar, read crossbar, lanes and write lanes.
// Every bank takes its pins from whichever of the four read-address lanes or four
// write lanes selects it, by a one-hot AND-OR; the schedule guarantees one at most.
// Read data from the banks goes through a sixteen-way AND-OR into the lane registers
// one cycle after the macro pins, using the same selects delayed by a cycle.
module cde_spectrum_store import cde_pkg::*; (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // issue register, at the pins in this cycle
  input  logic [NUM_READ_LANES-1:0][NUM_BANKS-1:0] read_select,
  input  logic [NUM_READ_LANES-1:0][ADDR_BITS-1:0] read_address,
  output logic [NUM_READ_LANES-1:0][WORD_BITS-1:0] lane_data,

  // write lanes, loaded at the end of this cycle and at the pins in the next
  input  logic [NUM_WRITE_LANES-1:0]                write_enable,
  input  logic [NUM_WRITE_LANES-1:0][ADDR_BITS-1:0] write_address,
  input  logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] write_data
);

  // Write lane registers
  logic [NUM_WRITE_LANES-1:0][NUM_BANKS-1:0] write_select;
  logic [NUM_WRITE_LANES-1:0][7:0]           write_row;
  logic [NUM_WRITE_LANES-1:0][WORD_BITS-1:0] write_word;
  logic write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= '0;
    end else begin
      for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
        logic [ADDR_BITS-1:0] address;
        address = write_address[lane];
        write_select[lane] <= write_enable[lane] ? NUM_BANKS'(1) << (address[3:0] ^ address[7:4] ^ address[11:8]) : '0;
      end
    end
  end

  cde_clock_gate write_gate (
    .clk(clk),
    .enable(|write_enable),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
      logic [ADDR_BITS-1:0] address;
      address = write_address[lane];
      write_row[lane] <= address[11:4];
      write_word[lane] <= write_data[lane];
    end
  end

  // Banks with their input crossbar
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] bank_data;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : bank
    logic [NUM_READ_LANES-1:0]  read_hit;
    logic [NUM_WRITE_LANES-1:0] write_hit;
    logic                       enable;
    logic                       write;
    logic [7:0]                 row;
    logic [WORD_BITS-1:0]       data;

    for (genvar lane = 0; lane < NUM_READ_LANES; lane++) begin : read_lane
      assign read_hit[lane] = read_select[lane][b];
    end

    for (genvar lane = 0; lane < NUM_WRITE_LANES; lane++) begin : write_lane
      assign write_hit[lane] = write_select[lane][b];
    end

    assign enable = |read_hit | |write_hit;
    assign write = |write_hit;

    always_comb begin
      row = '0;
      data = '0;
      for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
        logic [ADDR_BITS-1:0] address;
        address = read_address[lane];
        row = row | (address[11:4] & {8{read_hit[lane]}});
      end
      for (int lane = 0; lane < NUM_WRITE_LANES; lane++) begin
        row = row | (write_row[lane] & {8{write_hit[lane]}});
        data = data | (write_word[lane] & {WORD_BITS{write_hit[lane]}});
      end
    end

    cde_sram_bank macro (
      .clk(clk),
      .scan_en(scan_en),
      .enable(enable),
      .write(write),
      .row(row),
      .write_data(data),
      .read_data(bank_data[b])
    );
  end

  // Read crossbar into the lane registers
  logic [NUM_READ_LANES-1:0][NUM_BANKS-1:0] read_source;
  logic read_pending;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (reset)
      read_pending <= 1'b0;
    else
      read_pending <= |read_select;
  end

  cde_clock_gate read_gate (
    .clk(clk),
    .enable(read_pending | (|read_select)),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_source <= read_select;
    for (int lane = 0; lane < NUM_READ_LANES; lane++) begin
      logic [NUM_BANKS-1:0] source;
      logic [WORD_BITS-1:0] word;
      source = read_source[lane];
      word = '0;
      for (int b = 0; b < NUM_BANKS; b++)
        word = word | (bank_data[b] & {WORD_BITS{source[b]}});
      lane_data[lane] <= word;
    end
  end

endmodule
