// One 256 x 64 single-port SRAM bank, clocked only in the cycles it is accessed
module cde_sram_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic bank_clk;

  // The macro charges its clock pin on every edge, ce_in or not
  cde_clock_gate gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  fakeram_256x64 macro (
    .clk(bank_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(row),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
