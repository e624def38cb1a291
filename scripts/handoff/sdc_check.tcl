source scripts/handoff/session.tcl
set sdc_file $::env(HANDOFF_SDC_OUT)
open_level

# the written constraints alone, where any warning fails the check
utl::teeStringBegin
read_sdc $sdc_file
set messages [utl::teeStringEnd]
if {[regexp {\[(WARNING|ERROR) [^\n]*} $messages message]} {
  error "sdc check: $sdc_file: $message"
}
set_checks

set input [open $sdc_file.slack]
set record [read $input]
close $input
set figures [slack_figures]
set report [open $sdc_file.check w]
set failed 0
dict for {figure original} [dict get $record figures] {
  set again [dict get $figures $figure]
  # the figures are written to 0.001 ps, so the same slack can come back one unit apart in the last place
  set verdict [expr {abs($again - $original) < 0.0015 ? "same" : "DIFFERS"}]
  if {$verdict ne "same"} {
    incr failed
  }
  puts $report "$figure $original $again $verdict"
}
close $report
if {$failed} {
  error "sdc check: $failed figures of $sdc_file differ from the original constraints"
}
