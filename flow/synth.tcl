# ------------------------------------------------------------------------------
# synth.tcl
# Flat synthesis of cbca at the SS corner
# ------------------------------------------------------------------------------

yosys -import
source flow/settings.tcl

set build_dir   $::env(BUILD_DIR)
set report_dir  $build_dir/reports
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set period_ps     1000
set abc_script    $::env(FLOW_HOME)/scripts/abc_speed.script
set abc_driver    $buffer_cell
set abc_load_ff   3.898
set lcu_map       $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set cell_libs   [kit_liberty ss]
set macro_libs  [macro_liberty ss]
set flop_lib    [lindex [kit_liberty ss SEQ] 0]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# Macros and the monitor come from Liberty, so their models are left out of
# the list and their modules are black boxes.
set blackboxes [concat $sram_masters $monitor_name]
set rtl_files {}
foreach file $::env(RTL_FILES) {
  if {[file rootname [file tail $file]] ni $blackboxes} {
    lappend rtl_files $file
  }
}
set package [lsearch -all -inline $rtl_files */cbca_pkg.sv]
if {[llength $package] != 1} {
  error "the file list must hold rtl/cbca_pkg.sv exactly once"
}
set rtl_files [concat $package [lsearch -all -inline -not $rtl_files */cbca_pkg.sv]]

set blackbox_args {}
foreach name $blackboxes {
  lappend blackbox_args --blackboxed-module $name
}

read_slang --top cbca --keep-hierarchy -D SYNTHESIS --ignore-assertions {*}$blackbox_args {*}$rtl_files
setattr -unset init
hierarchy -check -top cbca

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

# The kit's full and half adders are slow at SS, so there is no adder map and
# no early ABC pass, and the delay-driven ABC run below maps the datapath.
synth -top cbca -noabc -extra-map $lcu_map -run :check

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

# Flops are named after the register they drive while each module still has
# its own wires (u_enable_sync.meta_q_reg). After flattening, an alias from
# another module could name them.
splitnets
renames -wire -suffix _reg {t:$_*FF*}
flatten
opt -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

# ABC's port drive and load
set constraint_file $build_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell $abc_driver"
puts $constraint "set_load $abc_load_ff"
close $constraint

setundef -zero
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $period_ps
splitnets
opt_clean -purge

# Ties and feed-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

tee -o $report_dir/1_synth_check.txt check -mapped
check -assert -mapped

# Area report
tee -q -o $build_dir/1_synth_stat.json stat -json
exec python3 flow/synth_report.py --stat $build_dir/1_synth_stat.json \
  --lef {*}$cell_lefs {*}$macro_lefs --blocks {*}$sram_masters $monitor_name \
  --out $report_dir/1_synth_area.rpt

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
