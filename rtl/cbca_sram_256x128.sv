// ----------------------------------------------------------------------------
// cbca_sram_256x128.sv
// Wrapper for the 256 x 128 SRAM macro
// ----------------------------------------------------------------------------

module cbca_sram_256x128 #(
  parameter int WORDS_USED = 256
) (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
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
