proc scan_net_of {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

# every DFFHQN becomes the SDFH of the same drive and flavour with SE on the enable
proc scan_swap_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFH${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [lmap pin {D CLK QN} {scan_net_of $inst $pin}]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# clock gates open under the enable, and the tie cells that held SE low go
proc scan_join_clock_gates {block scan_enable} {
  set joined 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
      continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr joined
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {[string match TIELO* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
    }
  }
  return $joined
}

# the port a flop's clock comes from, through clock gates
proc scan_clock_source {flop} {
  set net [scan_net_of $flop CLK]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [scan_net_of $inst CLK]
    } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set net [scan_net_of $inst A]
    } else {
      break
    }
  }
  return ""
}

# links the flops of a chain from scan_in[index] to scan_out[index]
proc scan_stitch_chain {block index flops} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set pin [$inst findITerm QN]
    set previous [$pin getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $pin connect $previous
    }
  }

  # the port was tied low in synthesis
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [$tied getITermCount] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  $port connect $previous
}

# cuts an ordered list of units (flops that must stay adjacent) into chains of near equal length
proc scan_cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {[llength $chains] < $count - 1 && $done >= $total * ([llength $chains] + 1) / $count} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}
