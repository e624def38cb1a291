# port order file: the ports of a netlist's module in header order, a bit a line, buses from the
# declared left index, each with its direction
proc write_port_order {netlist_file module out_file} {
  set input [open $netlist_file]
  set netlist [read $input]
  close $input
  if {![regexp "module [string map {\\ \\\\} $module] \\((\[^;\]*)\\);" $netlist -> header]} {
    error "$netlist_file has no $module header"
  }
  set output [open $out_file w]
  foreach name [regsub -all {[,\s]+} [string trim $header] " "] {
    if {![regexp -line "^ *(input|output|inout) +(\\\[(\\d+):(\\d+)\\\] +)?[string map {[ \\[ ] \\]} $name];" $netlist -> direction range msb lsb]} {
      close $output
      error "port $name has no declaration"
    }
    if {$range eq ""} {
      puts $output "$name $direction"
      continue
    }
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      puts $output "$name\[$bit\] $direction"
    }
  }
  close $output
}
