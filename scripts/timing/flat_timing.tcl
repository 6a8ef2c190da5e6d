# Flat timing of the top and its tiles in one mode, at one corner

source [file join [file dirname [info script]] read_flat.tcl]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Worst slack, over all paths and over those through a tile's ports
proc slack_text {slack} {
  if {$slack eq "" || abs($slack) > 1e20} {
    return "none"
  }
  return [format "%.1f ps" $slack]
}

proc worst_through {side pins} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc append_line {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

set boundary [get_pins -of_objects $tiles]
set report $::env(TIMING_REPORT)
set channel [open $report w]
puts $channel "Flat timing of bfe, mode $::env(TIMING_MODE), corner $corner"
foreach line [concat $input_lines $design_lines] {
  puts $channel $line
}
puts $channel "worst setup slack [slack_text [sta::worst_slack -max]]"
puts $channel "worst hold slack [slack_text [sta::worst_slack -min]]"
puts $channel "worst setup slack through a tile port [slack_text [worst_through max $boundary]]"
puts $channel "worst hold slack through a tile port [slack_text [worst_through min $boundary]]"
puts $channel [format "total negative setup slack %.1f ps" [sta::total_negative_slack -max]]
puts $channel [format "total negative hold slack %.1f ps" [sta::total_negative_slack -min]]
close $channel

# Paths through a tile's ports
foreach {side title} {max setup min hold} {
  append_line $report "\n== Worst $title paths through a tile port, 20 a path group\n"
  report_checks -path_delay $side -through $boundary -group_path_count 20 -sort_by_slack \
    -format summary -digits 1 >> $report
}

# Worst path of each group, in full
foreach {side title} {max setup min hold} {
  append_line $report "\n== Worst $title path of each path group\n"
  report_checks -path_delay $side -group_path_count 1 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 >> $report
  append_line $report "\n== Worst $title path through a tile port of each path group\n"
  report_checks -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report
}

append_line $report "\nend of report"
