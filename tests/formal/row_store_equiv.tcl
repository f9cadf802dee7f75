# ------------------------------------------------------------------------------
# row_store_equiv.tcl
# Row store against its release 1.0 version
# ------------------------------------------------------------------------------

yosys -import

# ------------------------------------------------------------------------------
# Both versions
# ------------------------------------------------------------------------------

# The release copy is renamed cbca_row_store_release by the make target. The
# SRAM wrappers and macros stay black boxes, and the clock gates are
# flattened into each version with the kit cell's latch model.
set blackboxes {cbca_sram_64x256 cbca_sram_256x128 fakeram7_64x256 fakeram_256x128}
set blackbox_args {}
foreach name $blackboxes {
  lappend blackbox_args --blackboxed-module $name
}

read_slang --top cbca_row_store_release --top cbca_row_store --ignore-assertions {*}$blackbox_args \
  cbca_pkg.sv clock_gate_cell.sv fakeram7_64x256.sv fakeram_256x128.sv cbca_clock_gate.sv \
  cbca_sram_64x256.sv cbca_sram_256x128.sv cbca_row_store_release.sv cbca_row_store.sv
procs

# ------------------------------------------------------------------------------
# Cuts and clocks
# ------------------------------------------------------------------------------

# Each wrapper instance is removed and its pins become ports of the same
# name in both versions. Its read data is then an input that both share, and
# its clock, enables, address and write data are outputs that are compared.
expose -evert t:cbca_sram_64x256 t:cbca_sram_256x128
opt_expr -keepdc
opt_clean

# Registers behind a clock gate must not load on every step. clk2fflogic
# turns every flop and gate latch into logic on one global step, with clk an
# input like any other, so gating is modelled exactly.
clk2fflogic
opt_expr -keepdc
opt_clean

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

renames cbca_row_store_release gold
renames cbca_row_store gate
equiv_make gold gate equiv
hierarchy -top equiv

# Same-named signals are proved over one step first. The lane pixels behind
# the select copies, which have no partner in the release version, and the
# gated clocks are left, and induction over two steps proves them.
equiv_simple
equiv_induct -seq 2
equiv_status -assert
