# ------------------------------------------------------------------------------
# cbca.toml
# Sign-off configuration of the cost aggregation engine
# ------------------------------------------------------------------------------

include = "signoff/cbca.limits.toml"
design  = "design.json"

# The final netlist simulates over 20 times slower than the synthesized one.
# On run 36's hold-stage netlist the workload run took 2,271 s of CPU (100 s
# on its synthesized netlist), beyond the 20-minute gate-level time-out, and
# the flush run 721 s (29 s) (run 40). Under a whole run's load the rtl check
# fell back to a cheaper reading of the RTL and a lower proof effort, and
# failed, where alone it passed on the same database (runs 57 and 63). Eight
# times the time-outs leave both their measured time under load.
patience = 8

[files]
synth = "build/cbca/1_synth.v"
odb   = "build/cbca/6_final.odb"
gds   = "build/cbca/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["views/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["views/fakeram_256x128.sv"]

[[macro]]
name  = "pvt_monitor"
lef   = "views/pvt_monitor.lef"
lib   = { slow = "views/pvt_monitor_ss.lib", typical = "views/pvt_monitor_tt.lib", fast = "views/pvt_monitor_ff.lib" }
model = ["tb/pvt_monitor_env.sv", "views/pvt_monitor.sv"]

[power]
macro_mw = { fakeram7_64x256 = 1.2, fakeram_256x128 = 1.5, pvt_monitor = 0.3 }

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.port]]
name   = ["clk", "pclk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_cdc.u_sync_cfg_request.meta_q*", "u_cdc.u_sync_cfg_ack.meta_q*", "u_cdc.u_sync_cfg_mirror.meta_q*", "u_cdc.u_sync_reload.meta_q*"]
reason = "four-phase configuration handshake with its mirror, and the reload request after a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_cdc.u_sync_status_request.meta_q*", "u_cdc.u_sync_status_ack.meta_q*", "u_cdc.u_sync_apb_reset.meta_q*"]
reason = "four-phase status handshake, request on clk and acknowledge on pclk, and the APB reset level that lets the core side clear only at power-up"

[[crossing]]
scheme = "synchroniser"
from   = ["*"]
to     = ["u_cdc.u_sync_enable.meta_q*"]
reason = "CTRL.ENABLE is a level that the core samples only between frames"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.committed_*"]
to     = ["u_cdc.working_*"]
reason = "the committed bank is held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.status_hold_*"]
to     = ["u_cdc.status_*_q*"]
reason = "the status snapshot is held from before the request rises until the acknowledge is seen"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_core.async_q*"]
modes  = ["func"]
reason = "asynchronous assertion, release through two stages on clk"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_apb.async_q*"]
modes  = ["func"]
reason = "asynchronous assertion, release through two stages on pclk"

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives each reset and holds it while the chains shift"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "APB addresses are word addresses, so bits 1:0 are ignored, and no register has a field in write data bits 13 to 15 or 26 to 31"

[[allow]]
what   = "constant_output"
names  = ["prdata[26]", "prdata[28]", "prdata[29]"]
reason = "read data bits 26, 28 and 29 are 0 in ID and belong to no field of any other register"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH and the chains stitched after placement, so only the layout has them"

# ------------------------------------------------------------------------------
# Area and power of the recovery release
# ------------------------------------------------------------------------------

# Release 1.0 signed off at 13,757.4 um2 of standard cells and 121.8 mW at TT
# on the workload, of which 92.8 mW is the macros' own. These bars take the
# area back below what placement and a modest tree give, and a tenth off the
# standard cells' and clock's share of power.
[[goal]]
figure = "cell_area_um2"
max    = 12900

[[goal]]
figure = "power_mw"
max    = 118.9
