// Simulation model of the 256 x 64 SRAM with plain writes (the kit's model ORs them); idle reads give X as in the kit's model
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  // Power-up contents
  // With +sram_random=SEED every word starts random. The seed is mixed with the
  // instance name, so that no two macros hold the same words.
  initial begin
    int seed;
    string name;
    if ($value$plusargs("sram_random=%d", seed)) begin
      name = $sformatf("%m");
      for (int i = 0; i < name.len(); i++)
        seed = seed * 31 + name[i];
      for (int i = 0; i < 256; i++)
        memory[i] = {$random(seed), $random(seed)};
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
