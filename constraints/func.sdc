# ------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints, in ps and fF
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name clk  -period 1000 [get_ports clk]
create_clock -name pclk -period 4000 [get_ports pclk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  10  [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks pclk]
set_clock_uncertainty -hold  10  [get_clocks pclk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds scan off and keeps the reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drivers and loads
# ------------------------------------------------------------------------------

# Clocks arrive from a chip clock tree leaf
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk pclk}]

# Data inputs come from a mid-size buffer of the neighbouring block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Outputs drive a neighbouring block's input pin and a short top-level route
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty is typical only, so its delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------

# Budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Left and right pixels
set pixel_inputs  [get_ports {left_valid left_data[*] left_sof left_eol right_valid right_data[*] right_sof right_eol}]
set pixel_outputs [get_ports {left_ready right_ready}]

set_input_delay  {*}$outside -max 400 $pixel_inputs
set_input_delay  {*}$outside -min 0   $pixel_inputs
set_output_delay {*}$outside -max 400 $pixel_outputs
set_output_delay {*}$outside -min 0   $pixel_outputs

# Disparity
set disp_inputs  [get_ports disp_ready]
set disp_outputs [get_ports {disp_valid disp_data[*] disp_sof disp_eol}]

set_input_delay  {*}$outside -max 500 $disp_inputs
set_input_delay  {*}$outside -min 0   $disp_inputs
set_output_delay {*}$outside -max 500 $disp_outputs
set_output_delay {*}$outside -min 0   $disp_outputs

# Scan chains 0 to 14
# Scan ports stay timed in this mode too, at 40% of the clock period each way.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  [get_ports scan_in\[$chain\]]
  lappend core_scan_out [get_ports scan_out\[$chain\]]
}

set_input_delay  {*}$outside -max 400 $core_scan_in
set_input_delay  {*}$outside -min 0   $core_scan_in
set_output_delay {*}$outside -max 400 $core_scan_out
set_output_delay {*}$outside -min 0   $core_scan_out

# ------------------------------------------------------------------------------
# APB clock interfaces
# ------------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB
set apb_inputs  [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]

set_input_delay  {*}$outside -max 1600 $apb_inputs
set_input_delay  {*}$outside -min 0    $apb_inputs
set_output_delay {*}$outside -max 1600 $apb_outputs
set_output_delay {*}$outside -min 0    $apb_outputs

# Alarm
set_output_delay {*}$outside -max 2000 [get_ports pvt_alarm]
set_output_delay {*}$outside -min 0    [get_ports pvt_alarm]

# Scan chain 15
set_input_delay  {*}$outside -max 1600 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 1600 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min 0    [get_ports {scan_out[15]}]

# ------------------------------------------------------------------------------
# Crossings between clk and pclk
# ------------------------------------------------------------------------------

# Crossing registers, by their names in the flat netlist
set sync_stages      [get_cells *u_sync_*.meta_q*]
set committed_config [get_cells u_cdc.committed_*]
set status_hold      [get_cells u_cdc.status_hold_*]
set crossing_bound   1000

# First synchronizer stages, by the clock that samples them
set core_registers [all_registers -clock clk -cells]
set core_syncs     {}
set apb_syncs      {}
foreach stage $sync_stages {
  if {$stage in $core_registers} {
    lappend core_syncs $stage
  } else {
    lappend apb_syncs $stage
  }
}

# An empty group would widen its exceptions to every path of a clock, so the
# read stops instead.
foreach group {core_syncs apb_syncs committed_config status_hold} {
  if {[llength [set $group]] == 0} {
    error "no crossing registers match $group"
  }
}

# Each first synchronizer stage samples one bit from the other clock. The path
# is bounded to one clk period, the faster of the two, so that the bit has
# settled by the next sample, and hold is cut because the clocks have no fixed
# phase. Paths from the stage's own clock, such as its reset, stay timed.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to $core_syncs
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to $apb_syncs
set_false_path -hold                                 -from [get_clocks pclk] -to $core_syncs
set_false_path -hold                                 -from [get_clocks clk]  -to $apb_syncs

# The committed bank is held while its request crosses. Bounded to one clk
# period, it is stable before the two-flop synchronizer releases the request
# that copies it into the working registers. Hold is cut as above.
set_max_delay  $crossing_bound -ignore_clock_latency -from $committed_config -to [get_clocks clk]
set_false_path -hold                                 -from $committed_config -to [get_clocks clk]

# The status snapshot is held while its request crosses, and is copied on pclk
# only after the synchronized request. It takes the same bound and the same
# cut of hold as the committed bank.
set_max_delay  $crossing_bound -ignore_clock_latency -from $status_hold -to [get_clocks pclk]
set_false_path -hold                                 -from $status_hold -to [get_clocks pclk]

# rst_n and presetn assert asynchronously and reach only the clear pins of
# their reset synchronizers, which release on a clock edge. The bound keeps
# each assertion within one clk period of the port, and hold is cut because
# the assertion has no clock.
set_max_delay  $crossing_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold                                 -from [get_ports {rst_n presetn}]
