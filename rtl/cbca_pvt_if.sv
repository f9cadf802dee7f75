// ----------------------------------------------------------------------------
// cbca_pvt_if.sv
// PVT monitor control and capture registers
// ----------------------------------------------------------------------------

module cbca_pvt_if (
  input  logic        pclk,
  input  logic        presetn,

  // Register access
  input  logic        write,
  input  logic        write_start,
  input  logic [3:0]  write_sel,
  output logic [3:0]  sel,
  output logic [15:0] count,
  output logic        done,
  output logic        alarm,

  // Monitor
  output logic        monitor_start,
  output logic [3:0]  monitor_sel,
  input  logic [15:0] monitor_count,
  input  logic        monitor_done,
  input  logic        monitor_alarm
);

  logic        start_q;
  logic [3:0]  sel_q;
  logic        armed_q;
  logic [15:0] count_q;
  logic        done_q;
  logic        alarm_q;

  // Start pulse and select
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      start_q <= 1'b0;
      sel_q   <= '0;
    end else begin
      start_q <= write && write_start;
      if (write)
        sel_q <= write_sel;
    end
  end

  // Capture
  // DONE counts only for a conversion started since reset, and is cleared
  // by the write itself because the monitor's done falls one cycle later.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      armed_q <= 1'b0;
      count_q <= '0;
      done_q  <= 1'b0;
      alarm_q <= 1'b0;
    end else begin
      alarm_q <= monitor_alarm;
      if (write && write_start) begin
        armed_q <= 1'b1;
        done_q  <= 1'b0;
      end else begin
        done_q  <= armed_q && !start_q && monitor_done;
      end
      if (armed_q && !start_q && monitor_done)
        count_q <= monitor_count;
    end
  end

  assign monitor_start = start_q;
  assign monitor_sel   = sel_q;
  assign sel           = sel_q;
  assign count         = count_q;
  assign done          = done_q;
  assign alarm         = alarm_q;

endmodule
