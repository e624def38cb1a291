source [file join [file dirname [info script]] settings.tcl]

read_db [setting ROUTE_DATABASE $build/5_1_route_global.odb]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set layers {}
foreach name {M2 M3 M4 M5 M6 M7} { lappend layers [[ord::get_db_tech] findLayer $name] }

# one pixel a gcell, coloured by the fuller direction: grey below 70%, green to 90%, yellow to 100%, red above
# the router counts an obstructed layer as exactly full, so such layers are left out of the ratio
set colours {{40 40 40} {0 160 0} {230 200 0} {220 0 0}}
set pixels [dict create]
for {set y 0} {$y < $rows} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    set usage {0 0}
    set capacity {0 0}
    foreach layer $layers {
      set used [$grid getUsage $layer $x $y]
      set available [$grid getCapacity $layer $x $y]
      if {$used == $available} { continue }
      set index [expr {[$layer getDirection] eq "HORIZONTAL" ? 0 : 1}]
      lset usage $index [expr {[lindex $usage $index] + $used}]
      lset capacity $index [expr {[lindex $capacity $index] + $available}]
    }
    set ratio 0.0
    foreach used $usage available $capacity {
      if {$available > 0} { set ratio [expr {max($ratio, double($used) / $available)}] }
    }
    set level [expr {$ratio > 1.0 ? 3 : $ratio > 0.9 ? 2 : $ratio > 0.7 ? 1 : 0}]
    dict set pixels $x,$y [lindex $colours $level]
  }
}

# block outlines in white
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set x0 [$grid getXIdx [$box xMin]]
  set x1 [expr {min([$grid getXIdx [$box xMax]], $columns - 1)}]
  set y0 [$grid getYIdx [$box yMin]]
  set y1 [expr {min([$grid getYIdx [$box yMax]], $rows - 1)}]
  for {set x $x0} {$x <= $x1} {incr x} { dict set pixels $x,$y0 {255 255 255}; dict set pixels $x,$y1 {255 255 255} }
  for {set y $y0} {$y <= $y1} {incr y} { dict set pixels $x0,$y {255 255 255}; dict set pixels $x1,$y {255 255 255} }
}

# png, north up
proc chunk {type data} {
  return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
  append raw [binary format c 0]
  for {set x 0} {$x < $columns} {incr x} { append raw [binary format ccc {*}[dict get $pixels $x,$y]] }
}
set file [open $build/reports/congestion.png wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $columns $rows 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
