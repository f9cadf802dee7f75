# ------------------------------------------------------------------------------
# image.tcl
# Layout picture of one stage's database
# ------------------------------------------------------------------------------

source flow/common.tcl

set stage $::env(IMAGE_STAGE)
read_stage $stage

# Supply nets and routing hidden, so that macros, halos and cells show
set options {}
foreach {control visible} {
  "Nets/Power"                    false
  "Nets/Ground"                   false
  "Shape Types/Routing/*"         false
  "Misc/Instances/Names"          true
  "Misc/Instances/Blockages"      true
  "Misc/Scale bar"                true
} {
  lappend options -display_option [list $control $visible]
}
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
save_image -width $width {*}$options $report_dir/$stage.png
