// ----------------------------------------------------------------------------
// cbca_sram_64x256.sv
// Wrapper for the 64 x 256 SRAM macro
// ----------------------------------------------------------------------------

module cbca_sram_64x256 #(
  parameter int WORDS_USED = 64
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // Address range
  always @(posedge clk)
    if (ce)
      address_in_range: assert (int'(addr) < WORDS_USED)
        else $error("address %0d outside the %0d used words", addr, WORDS_USED);

endmodule
