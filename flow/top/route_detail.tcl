source [file join [file dirname [info script]] settings.tcl]

# two passes, each a database of its own: the router's own schedule ended run w's first ten iterations at
# 813 violations and slowing (315 in its final report), and a second pass from the routed wires, which
# starts the schedule again with their rip-up rounds, took them to 53 in twelve more
set pass [setting DRT_PASS first]
if {$pass eq "first"} {
  read_db $build/5_1_route_global.odb
  set iterations [setting DRT_ITERATIONS 10]
  set result $build/5_2_route_first.odb
} else {
  read_db $build/5_2_route_first.odb
  set iterations [setting DRT_SECOND_ITERATIONS 12]
  set result $build/5_2_route.odb
}
file mkdir $build/reports

# DRT_SECOND_ITERATIONS=0 keeps the first pass's wires as the route: run y's second pass stopped in its first
# iteration on DRT-1231 (a pin without an access point), and its top was finished from the first pass
if {$pass ne "first" && $iterations == 0} {
  puts "second pass skipped: the first pass's database is the route"
  write_db $result
} else {
  # nets on the pins in DRT_REROUTE_PINS lose their wires before the pass and are routed again from their
  # guides, for a pin that the pass can't reach over its old wire (DRT-1231)
  foreach pin [split [string trim [setting DRT_REROUTE_PINS ""]]] {
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      puts "reroute: no net on $pin"
      continue
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "reroute: [$net getName] on $pin loses its wires"
  }

  set_routing_layers -signal M2-$top_signal_layer -clock M4-$top_signal_layer
  # a report after each iteration shows where the router stalls
  detailed_route -output_drc $build/reports/route_drc_$pass.rpt -droute_end_iter $iterations \
    -drc_report_iter_step 1 -verbose 1

  # the kit's technology LEF has no antenna rules and no diode cell, so the check is the whole repair
  check_antennas -report_file $build/reports/antenna.rpt

  write_db $result
}
