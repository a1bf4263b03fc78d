// Simulation model of the fakeram_256x64 macro
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  // A write cycle leaves rd_out unknown, so nothing can rely on it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= we_in ? 'x : memory[addr_in];
    end
  end

endmodule
