# Core top: the routed database as DEF, for the timer that makes the ECO's
# hold lists

read_db $::env(RESULTS)/6_route.odb
write_def $::env(RESULTS)/6_route.def

# OpenROAD's DEF reader stops at the scan chain section that the layout
# tool writes, so the section is dropped. The chains are wired in the
# netlist.
set channel [open $::env(RESULTS)/6_route.def]
set text [read $channel]
close $channel
set start [string first "\nSCANCHAINS " $text]
if {$start >= 0} {
  set end [string first "\nEND SCANCHAINS\n" $text $start]
  if {$end < 0} {
    error "6_route.def: scan chain section without its end"
  }
  set channel [open $::env(RESULTS)/6_route.def w]
  puts -nonewline $channel [string replace $text [expr {$start + 1}] [expr {$end + 15}]]
  close $channel
}
