// ----------------------------------------------------------------------------
// fakeram_256x128.sv
// Simulation model of the 256 x 128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Read data is valid for the one cycle after a read only. Writes and idle
  // edges drive X, so a design that holds on to old read data fails.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out       <= 'x;
    end else if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
