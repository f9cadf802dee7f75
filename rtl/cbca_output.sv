// ----------------------------------------------------------------------------
// cbca_output.sv
// Output FIFO, markers and back-end status
// ----------------------------------------------------------------------------

module cbca_output
  import cbca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        scan_en,

  // Output word
  input  logic        word_valid,
  input  logic [15:0] word_data,
  input  logic        word_sof,
  input  logic        word_eol,
  input  logic        word_end,

  // Unit activity
  input  logic        region_busy,
  input  logic        scanline_busy,
  input  logic        winner_busy,

  // Disparity port
  output logic        disp_valid,
  input  logic        disp_ready,
  output logic [15:0] disp_data,
  output logic        disp_sof,
  output logic        disp_eol,

  // Sequencer
  output logic        frame_done,
  output logic        backend_idle
);

  localparam int ENTRY_BITS = 18;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  logic gated_clk;
  logic [FIFO_DEPTH-1:0] entry_valid_q;

  cbca_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (word_valid || entry_valid_q[0]),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // --------------------------------------------------------------------------
  // FIFO
  // --------------------------------------------------------------------------

  // Entry 0 is the head and drives the port directly. A transfer shifts the
  // entries down, and a new word goes into the first free entry after the
  // shift. Both next states are formed ahead, so disp_ready only selects.
  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
  logic [FIFO_DEPTH:0][ENTRY_BITS-1:0]   entry_padded;
  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] entry_hold;
  logic [FIFO_DEPTH-1:0][ENTRY_BITS-1:0] entry_shift;
  logic [FIFO_DEPTH:0]                   valid_padded;
  logic [FIFO_DEPTH:0]                   valid_lower;
  logic [FIFO_DEPTH-1:0]                 valid_hold;
  logic [FIFO_DEPTH-1:0]                 valid_shift;
  logic [ENTRY_BITS-1:0]                 word_entry;
  logic                                  transfer;

  assign word_entry   = {word_sof, word_eol, word_data};
  assign entry_padded = {ENTRY_BITS'(0), entry_q};
  assign valid_padded = {1'b0, entry_valid_q};
  assign valid_lower  = {entry_valid_q, 1'b1};
  assign transfer     = entry_valid_q[0] && disp_ready;

  always_comb begin
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (word_valid && !valid_padded[entry] && valid_lower[entry])
        entry_hold[entry] = word_entry;
      else
        entry_hold[entry] = entry_q[entry];

      if (word_valid && valid_padded[entry] && !valid_padded[entry+1])
        entry_shift[entry] = word_entry;
      else
        entry_shift[entry] = entry_padded[entry+1];
    end
  end

  assign valid_hold  = word_valid ? {entry_valid_q[FIFO_DEPTH-2:0], 1'b1} : entry_valid_q;
  assign valid_shift = word_valid ? entry_valid_q : {1'b0, entry_valid_q[FIFO_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      entry_valid_q <= '0;
    else
      entry_valid_q <= transfer ? valid_shift : valid_hold;
  end

  always_ff @(posedge gated_clk) begin
    entry_q <= transfer ? entry_shift : entry_hold;
  end

  assign disp_valid = entry_valid_q[0];
  assign disp_data  = entry_q[0][15:0];
  // Markers are qualified by the valid bit, since the entries carry no reset
  // and would read unknown after a reset until the first word.
  assign disp_eol   = entry_q[0][16] && entry_valid_q[0];
  assign disp_sof   = entry_q[0][17] && entry_valid_q[0];

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic frame_done_q;
  logic backend_idle_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_done_q   <= 1'b0;
      backend_idle_q <= 1'b1;
    end else begin
      frame_done_q   <= word_valid && word_end;
      backend_idle_q <= !(region_busy || scanline_busy || winner_busy);
    end
  end

  assign frame_done   = frame_done_q;
  assign backend_idle = backend_idle_q;

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The sequencer's credits keep an entry free for every word in flight.
  always @(posedge clk)
    if (rst_n && word_valid)
      fifo_room: assert (!entry_valid_q[FIFO_DEPTH-1])
        else $error("output word written into a full FIFO");

endmodule
