// ----------------------------------------------------------------------------
// cbca_reset_sync.sv
// Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module cbca_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset_n_out,
  output logic port_reset_n
);

  logic [1:0] async_q;
  logic       release_n;
  logic [1:0] pipe_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      async_q <= '0;
    else
      async_q <= {async_q[0], 1'b1};
  end

  // Test bypass
  // Scan drives the reset from the port directly in test mode.
  assign release_n = test_mode ? rst_n : async_q[1];

  // Distribution stages
  // These flops carry no reset, so the distributed reset both asserts and
  // releases on a clock edge and both transitions are timed.
  always_ff @(posedge clk)
    pipe_q <= {pipe_q[0], release_n};

  assign reset_n_out = pipe_q[1];

  // Port handshake reset
  // The registers that drive ready and valid ports clear from the first
  // stage, so they fall on the edge at which the distributed reset asserts
  // and no port completes a transfer with the logic behind it in reset.
  assign port_reset_n = pipe_q[0];

endmodule
