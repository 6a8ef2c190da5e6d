# Spread of the scan clocks' arrival within each shift group, at one corner

source [file join [file dirname [info script]] read_flat.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The tester holds every shift enable high while it shifts. Holding them
# here too keeps the enables' paths through the group muxes' selects out of
# the arrivals at the clock pins.
set_case_analysis 1 [get_ports {scan_en0 scan_en1 scan_en2 scan_en3}]

set edges [dict create]
foreach clock [all_clocks] {
  dict set edges [get_name $clock] [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

# Arrival at every register clock pin, by group
# Group g holds tiles 2g and 2g+1, and group 0 the whole top as well. Each
# pin's arrival is midway between its early and late arrival, counted from
# the clock's rising edge. Clock gates and the SRAMs are no sinks of the
# tree and are left out.
set groups [dict create]
foreach group {0 1 2 3} {
  dict set groups $group [dict create count 0 stray {} earliest {} latest {}]
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_clock_gate] || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    continue
  }
  set name [get_full_name $pin]
  set group 0
  if {[regexp {^u_plane(\d+)/} $name -> tile]} {
    set group [expr {$tile / 2}]
  }
  set clock scan_clk$group
  set clocks [lmap reaching [get_property $pin clocks] {get_name $reaching}]
  if {$clocks ne [list $clock]} {
    dict with groups $group {
      lappend stray "$name ([join $clocks {, }])"
    }
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    dict with groups $group {
      lappend stray "$name (no rising arrival)"
    }
    continue
  }
  set arrival [expr {($early + $late) / 2.0 - [dict get $edges $clock]}]
  dict with groups $group {
    incr count
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $name]
    }
  }
}

set channel [open $::env(TIMING_REPORT) w]
puts $channel "Shift group skew of bfe, corner $corner"
foreach line [concat $input_lines $design_lines] {
  puts $channel $line
}
puts $channel ""
puts $channel [format "%-6s %-10s %10s %10s %14s %12s %12s" group clock registers "off clock" "earliest (ps)" "latest (ps)" "spread (ps)"]
dict for {group figures} $groups {
  dict with figures {
    if {$count == 0} {
      puts $channel [format "%-6s %-10s %10d %10d %14s %12s %12s" $group scan_clk$group 0 [llength $stray] - - -]
      continue
    }
    puts $channel [format "%-6s %-10s %10d %10d %14.1f %12.1f %12.1f" $group scan_clk$group $count \
      [llength $stray] [lindex $earliest 0] [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  }
}
dict for {group figures} $groups {
  dict with figures {
    puts $channel ""
    if {$count > 0} {
      puts $channel "group $group earliest at [lindex $earliest 1]"
      puts $channel "group $group latest at [lindex $latest 1]"
    }
    foreach pin [lrange $stray 0 9] {
      puts $channel "group $group off clock: $pin"
    }
  }
}
puts $channel "\nend of report"
close $channel
