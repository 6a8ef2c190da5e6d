# Synthesis of one level at the slow corner, set up by tools/tools.mk

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top    [setting SYNTH_TOP]
set outdir [setting SYNTH_OUT]
file mkdir $outdir

set_thread_count [setting SYNTH_THREADS 8]

# Libraries
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

# Flops without a scan twin stay out, so that every register can be
# swapped for a scan flop after the floorplan.
set_dont_use [setting SYNTH_DONT_USE]

# Registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $top]
foreach dir [setting SYNTH_INCLUDE] {
  lappend rtl_options -include $dir
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_SOURCES]

# The constraints source sdc.tcl from outside their own folder
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

# The inner stages guide the equivalence check and leave the netlist as it is
set stages [setting SYNTH_STAGES]
if {$stages ne ""} {
  synthesize -stages $stages
} else {
  synthesize
}

# Results
report_results
report_results > $outdir/1_synth_results.rpt
report_estimate > $outdir/1_synth_estimate.rpt
report_cell_usage -flat > $outdir/1_synth_cells.rpt
report_checks -path_count 20 > $outdir/1_synth_paths.rpt
write_netlist $outdir/1_synth.v

# Cell count by threshold voltage, from the suffix of the cell names
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
set channel [open $outdir/1_synth_cells.rpt]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*(\d+)\s+[\d.]+\s+(\S+)$} $line -> count cell] || $cell eq "cells"} {
    continue
  }
  if {[regexp {_ASAP7_75t_SL$} $cell]} {
    dict incr counts SLVT $count
  } elseif {[regexp {_ASAP7_75t_L$} $cell]} {
    dict incr counts LVT $count
  } elseif {[regexp {_ASAP7_75t_R$} $cell]} {
    dict incr counts RVT $count
  } else {
    dict incr counts other $count
  }
}
close $channel

set total 0
dict for {flavor count} $counts {
  incr total $count
}
set channel [open $outdir/1_synth_vt.rpt w]
puts $channel [format "%-6s %8s %7s" flavor cells share]
dict for {flavor count} $counts {
  puts $channel [format "%-6s %8d %6.1f%%" $flavor $count [expr {100.0 * $count / max($total, 1)}]]
}
puts $channel [format "%-6s %8d" total $total]
close $channel
