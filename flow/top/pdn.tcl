source [file join [file dirname [info script]] settings.tcl]

# grid studies redraw the grid of a later stage (PDN_FROM), with their figures set by TOP_* settings
set start [setting PDN_FROM $build/2_1_floorplan.odb]
read_db $start
if {$start ne "$build/2_1_floorplan.odb"} {
  pdngen -ripup
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top rows, M7 over everything, M8 and M9 mesh
# run f's routed top dropped 2.82% VDD and 2.33% VSS in sign-off against the 1.8% limit, worst at
# memory clock buffers on row ends beside a macro, 5 um from the nearest M5 strap of their net; the
# project's own IR model (set_layer_rc values) read 2.16% there, and with the grid redrawn on run e's
# tree stage it read (VDD, VSS): M5 at half the pitch 1.69% and 1.54%, with the M8 and M9 mesh at
# 2.0 um on 6.0 um as well 1.51% and 1.45%, with M6 straps at 0.544 um as well 1.38% and 1.34%, and
# with M7 at twice the density as well 1.29% and 1.22%; M5 straps twice as wide at the old pitch
# gave only 1.66%, and wider M9 straps nothing, so the rails' way to a strap is what counts
# M5 at 2.7 um takes 10.7% of the layer's tracks (5.3% before), M7 at 4.8 um 25% (19% before)
# the M5 straps stand at 5.4 um again, as in the lane: each strap takes the rails up through a via
# stack at every row, and at 2.7 um those stacks held one M3 column in every 1.35 um, where the
# detailed router's shorts and end-of-line items to VDD and VSS gathered; on run s's tree stage,
# global route left 20 overflow at 2.7 um and none at 5.4 um, and the first detailed route iteration
# 59,839 violations against 42,929 (22,132 after the second); the worst drop is at the spawn
# memories, whose straps are their own grid's below
set rail_width 0.018
set m5_width [setting TOP_M5_WIDTH 0.12]
set m5_pitch [setting TOP_M5_PITCH 5.4]
set m6_width [setting TOP_M6_WIDTH 0.544]
set m6_pitch 8.64
set m7_width 0.544
set m7_pitch [setting TOP_M7_PITCH 4.8]
# M8 and M9 carry no signals, so the mesh straps stand 1.0 um apart, the spacing that wide straps need
set mesh_width [setting TOP_MESH_WIDTH 2.0]
set mesh_pitch [setting TOP_MESH_PITCH 6.0]
set m9_width [setting TOP_M9_WIDTH $mesh_width]
set m9_pitch [setting TOP_M9_PITCH $mesh_pitch]
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.0 \
  -spacing [expr {$m5_pitch / 2 - $m5_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.0 \
  -spacing [expr {$m6_pitch / 2 - $m6_width}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset 1.0 \
  -spacing [expr {$m7_pitch / 2 - $m7_width}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 1.0 \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 1.0 \
  -spacing [expr {$m9_pitch / 2 - $m9_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default cut arrays break the V6 and V8 spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes take the M7 straps on their M6 pins
define_pdn_grid -macro -name lane -cells csu_lane
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078

# SRAM pins are M4 rails, reached by M5 straps
# wide straps take seven V5 cuts at each M6 crossing, since the two under 0.12 um straps held much of the register files' drop
# the spawn memories take straps at half the pitch: the drop at their rails' V4 cuts (two a strap,
# for M4.W.3) came second to the mesh's way to bumps 40 to 50 um off; in the project's model on run j's
# tree stage, 1.37% VDD and 1.29% VSS (grid study base_s11) fell to 1.26% and 1.17% (spawn_m5_1p2),
# worst still at u_spawn_out_ram0
foreach {grid cells strap_pitch} [list \
  sram [lsearch -all -inline -not -exact $macro_masters fakeregfile_64x64] [setting TOP_SRAM_M5_PITCH 2.4] \
  spawn fakeregfile_64x64 [setting TOP_SPAWN_M5_PITCH 1.2]] {
  define_pdn_grid -macro -name $grid -cells $cells -halo [list $halo_x $halo_y $halo_x $halo_y]
  add_pdn_stripe -grid $grid -layer M5 -width 0.408 -pitch $strap_pitch -offset 0.6 \
    -spacing [expr {$strap_pitch / 2 - 0.408}]
  # with more than two cuts, pdngen draws the M4 of these vias 96 nm tall, which breaks M4.W.3 of the deck
  add_pdn_connect -grid $grid -layers {M4 M5} -max_columns 2
  add_pdn_connect -grid $grid -layers {M5 M6}
}

pdngen
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

write_db $build/2_2_pdn.odb
