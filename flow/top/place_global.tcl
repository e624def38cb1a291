source [file join [file dirname [info script]] settings.tcl]
source flow/common/scan.tcl

load_design $build/2_4_scan.odb

# channel mouths
# beside the notch floor every bus of an arm's two north lanes turns into its channel, and cells of
# the middle column that spread there overflowed the router, so the placer keeps out of both mouths
set block [ord::get_db_block]
set notch [[lindex [$block getObstructions] 0] getBBox]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "csu_lane"} {
    lappend lanes [$inst getBBox]
  }
}
set west_lane [tcl::mathfunc::max {*}[lmap box $lanes { $box xMax }]]
set east_lane [tcl::mathfunc::min {*}[lmap box $lanes { $box xMin }]]
set reach [ord::microns_to_dbu 8.0]
set below [ord::microns_to_dbu 10.0]
set above [ord::microns_to_dbu 26.0]
foreach {x0 x1} [list [expr {$west_lane + 0}] [expr {[$notch xMin] + $reach}] \
    [expr {[$notch xMax] - $reach}] $east_lane] {
  set mouth [odb::dbBlockage_create $block $x0 [expr {[$notch yMin] - $below}] $x1 [expr {[$notch yMin] + $above}]]
  $mouth setSoft
}

# channels beside the north lanes
# with only the mouths kept clear, the west arm's logic moved up its channel beside lane 1 and
# overflowed it, so the placer sees the channels above the mouths as partly full
# a soft blockage there left the lanes' own logic no room and the placer diverged (GPL-0305),
# and the legalizer takes a partial blockage as a hard one, so these last for this stage only
set channel_density [setting TOP_CHANNEL_DENSITY 25]
set channels {}
if {$channel_density < 100} {
  set top_y [[$block getCoreArea] yMax]
  foreach {x0 x1} [list $west_lane [$notch xMin] [$notch xMax] $east_lane] {
    set channel [odb::dbBlockage_create $block $x0 [expr {[$notch yMin] + $above}] $x1 $top_y]
    $channel setMaxDensity $channel_density
    lappend channels $channel
  }
}

# the strips between the frame banks and the lanes carry most of the traffic between the arms and
# the column's south half; partial blockages over them as over the channels (25% and 50%) made the
# placer diverge once its timing-driven repair had run (GPL-0305), so the strips are left to the
# routing reserve of the global route stage

# routability inflation spread the top's logic into the arm channels, which only added traffic there
global_placement -timing_driven -density 0.60
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
source flow/top/stitch.tcl

write_db $build/3_1_place_gpl.odb
