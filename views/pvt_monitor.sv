// ----------------------------------------------------------------------------
// pvt_monitor.sv
// Behavioural model of the PVT monitor
// ----------------------------------------------------------------------------

module pvt_monitor (
  input  logic        clk,
  input  logic        start,
  input  logic [3:0]  sel,
  output logic [15:0] count,
  output logic        done,
  output logic        alarm
);

  logic [3:0] sensor_q;
  logic [4:0] remaining_q;
  logic       busy_q;

  initial begin
    count       = '0;
    done        = 1'b0;
    alarm       = 1'b0;
    sensor_q    = '0;
    remaining_q = '0;
    busy_q      = 1'b0;
  end

  // Conversion
  // A start loads 31, so done rises on the 32nd edge after the start edge.
  always @(posedge clk) begin
    if (start) begin
      done        <= 1'b0;
      sensor_q    <= sel;
      remaining_q <= 5'd31;
      busy_q      <= 1'b1;
    end else if (busy_q) begin
      if (remaining_q == '0) begin
        done   <= 1'b1;
        count  <= pvt_monitor_env::reading[sensor_q];
        busy_q <= 1'b0;
      end else begin
        remaining_q <= remaining_q - 5'd1;
      end
    end
  end

  // Alarm
  always @(posedge clk)
    alarm <= pvt_monitor_env::over_temperature;

endmodule
