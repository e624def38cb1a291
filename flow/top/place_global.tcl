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
# the lanes' outer edges, and the inner edges that face the middle column
set outer_west [tcl::mathfunc::min {*}[lmap box $lanes { $box xMin }]]
set outer_east [tcl::mathfunc::max {*}[lmap box $lanes { $box xMax }]]
set middle [expr {($outer_west + $outer_east) / 2}]
set west_lane [tcl::mathfunc::max {*}[lmap box $lanes { expr {[$box xMax] < $middle ? [$box xMax] : $outer_west} }]]
set east_lane [tcl::mathfunc::min {*}[lmap box $lanes { expr {[$box xMin] > $middle ? [$box xMin] : $outer_east} }]]
set reach [ord::microns_to_dbu 8.0]
set below [ord::microns_to_dbu 10.0]
set above [ord::microns_to_dbu 26.0]
# each mouth's box runs from the far column's outer lane edge to 8 um inside the notch, so that the two
# together cover the whole core across, the gaps between lanes 1 and 2 and lanes 5 and 6 and the
# column's 10 um below the notch floor included (as in every run so far)
foreach {x0 x1} [list [expr {[$notch xMin] + $reach}] $outer_east $outer_west [expr {[$notch xMax] - $reach}]] {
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
  # each box runs from the notch to the far column's outer lane edge; over the notch and the lanes it
  # changes nothing, and it also covers the gaps between the north lanes
  foreach {x0 x1} [list [$notch xMin] $outer_east $outer_west [$notch xMax]] {
    set channel [odb::dbBlockage_create $block $x0 [expr {[$notch yMin] + $above}] $x1 $top_y]
    $channel setMaxDensity $channel_density
    lappend channels $channel
  }
}

# the strips between the frame banks and the lanes carry most of the traffic between the arms and
# the column's south half; partial blockages over them as over the channels (25% and 50%) made the
# placer diverge once its timing-driven repair had run (GPL-0305), so the strips are left to the
# routing reserve of the global route stage

# mouths of the gaps between the south lanes
# in runs f and h the detailed router's violations gathered where the gap between lanes 6 and 7 opens
# into the strip beside frame bank 1 (x 193 to 212 um, y 76 to 102 um: 2,706 of run h's 5,238 after
# its fourth iteration, on repair buffers' nets, the east arm's stages and the spawn flit chain), so
# the placer sees the strip beside each such gap, 10 um above and below it, as partly full
set mouth_density [setting TOP_MOUTH_DENSITY 40]
set mouth_width [ord::microns_to_dbu 15.0]
set mouth_margin [ord::microns_to_dbu 10.0]
if {$mouth_density < 100} {
  foreach column [list $west_lane $east_lane] {
    set boxes [lsort -integer -index 1 [lmap box $lanes {
      if {[$box xMax] != $column && [$box xMin] != $column} { continue }
      list [$box yMin] [$box yMax]
    }]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set gap_low [lindex $boxes [expr {$index - 1}] 1]
      set gap_high [lindex $boxes $index 0]
      if {$gap_high > [$notch yMin]} {
        continue
      }
      set x0 [expr {$column == $west_lane ? $column : $column - $mouth_width}]
      set mouth [odb::dbBlockage_create $block $x0 [expr {$gap_low - $mouth_margin}] \
        [expr {$x0 + $mouth_width}] [expr {$gap_high + $mouth_margin}]]
      $mouth setMaxDensity $mouth_density
      lappend channels $mouth
      puts "lane gap mouth at x [ord::dbu_to_microns $x0], y [ord::dbu_to_microns $gap_low] to [ord::dbu_to_microns $gap_high] um"
    }
  }
}

# strips beside the frame banks
# the detailed router's violations gathered in the 10.5 um gaps that each bank pair's pins face and
# in the strips between the outer banks and the lanes (runs r and s: 0.60 of the gaps' area in cells
# and about 640 cell pins per 25 um2 at global route, against 0.39 below the banks), so the placer sees
# them as partly full and the frame store's logic takes room below the banks as well; off by default,
# since at 40% the placer diverged (trial p7)
set bank_density [setting TOP_BANK_DENSITY 100]
if {$bank_density < 100} {
  set banks [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} { continue }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set strips [list [list $west_lane [lindex $banks 0 0]] [list [lindex $banks end 2] $east_lane]]
  for {set index 1} {$index < [llength $banks]} {incr index} {
    set gap_low [lindex $banks [expr {$index - 1}] 2]
    set gap_high [lindex $banks $index 0]
    if {$gap_high - $gap_low > [ord::microns_to_dbu 5.0]} {
      lappend strips [list $gap_low $gap_high]
    }
  }
  set y0 [tcl::mathfunc::min {*}[lmap bank $banks { lindex $bank 1 }]]
  set y1 [tcl::mathfunc::max {*}[lmap bank $banks { lindex $bank 3 }]]
  foreach strip $strips {
    lassign $strip x0 x1
    set box [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $box setMaxDensity $bank_density
    lappend channels $box
    puts "frame bank strip x [ord::dbu_to_microns $x0] to [ord::dbu_to_microns $x1] um at $bank_density%"
  }
}

# routability inflation spread the top's logic into the arm channels, which only added traffic there
# the middle column of the notch that is one third of the north edge leaves the top's logic 15% less
# room than before, and at a target of 0.60 the placer diverged after its timing-driven repair
# (GPL-0305, run p)
# TOP_GPL_KEEP_RESIZE 0 makes the timing-driven passes' repairs virtual: the placer then converged at
# 0.65 (trial p1), but at 0.55, with a site of padding a side, or with the bank strips at 40% it
# diverged near 22% overflow as before (trials p3, p4 and p7), and repair at placement read -262 ps
# against run s's -172 ps, so the default keeps the repairs
# with the frame store's lone-task flag and the lane choice's count of its own send, the placer diverged
# at 0.65 as well (iteration 340, 21.7% overflow) and stopped with GPL-0305, while a slower growth of
# the density penalty (phi coefficient 1.02 against the stock 1.05, as in trial p6) converged at
# iteration 1,091 with the repairs kept, so that is the default
set gpl_args [list -density [setting TOP_GPL_DENSITY 0.65]]
if {[setting TOP_GPL_TIMING 1]} { lappend gpl_args -timing_driven }
if {[setting TOP_GPL_KEEP_RESIZE ""] ne ""} { lappend gpl_args -keep_resize_below_overflow [setting TOP_GPL_KEEP_RESIZE ""] }
lappend gpl_args -max_phi_coef [setting TOP_GPL_PHI 1.02]
puts "global_placement $gpl_args"
global_placement {*}$gpl_args
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}
source flow/top/stitch.tcl

write_db $build/3_1_place_gpl.odb
