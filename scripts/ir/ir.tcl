# Static IR drop of one level in one mode, at a multiple of the mode's power

source $::env(FLOW_DIR)/common/kit.tcl
read_kit typ $::env(IR_MACRO_LEFS) $::env(IR_MACRO_LIBS)
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scale $::env(IR_SCALE)
set supply $::env(IR_SUPPLY)
set out $::env(IR_OUT)
file mkdir $out

# Layer resistance
# The platform's values stop at M7. M8 and M9 take the resistance per um
# that the extraction rules give at their minimum width of 0.04 um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
extract_for_timing $::env(PLATFORM_DIR)/rcx_patterns.rules

# Macro power
# A tile draws the power that its own run of the same mode measured.
set macro_power {}
foreach {master watts} $::env(IR_MACRO_POWER) {
  dict set macro_power $master $watts
}
set tile_masters {}
foreach {master file} $::env(IR_MACRO_POWER_FILES) {
  lappend tile_masters $master
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^power_w (\S+)$} $text -> watts] || ![string is double -strict $watts]} {
    error "$file: no power_w line"
  }
  if {![regexp -line "^mode $::env(IR_MODE)\$" $text]} {
    error "$file: not a run of mode $::env(IR_MODE)"
  }
  dict set macro_power $master $watts
}

# Cell power
# The sign-off's table gives each cell's power under its workload. Without
# one, every net but the clocks toggles at the stated activity.
set workload {}
if {$::env(IR_WORKLOAD) ne ""} {
  set channel [open $::env(IR_WORKLOAD)]
  set header [split [gets $channel] \t]
  if {[lrange $header 0 1] ne {instance cell} || [lindex $header end] ne "total_w"} {
    error "$::env(IR_WORKLOAD): not a table of instance powers"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set workload [lindex $fields 0] [list [lindex $fields 1] [lindex $fields end]]
  }
  close $channel
  set activity "workload $::env(IR_WORKLOAD)"
} else {
  set fastest [lindex [lsort -real -index 1 [lmap clock [all_clocks] {
    list [get_name $clock] [format %g [get_property $clock period]]
  }]] 0]
  set_power_activity -global -activity $::env(IR_ACTIVITY) -clock [lindex $fastest 0]
  set activity "stated, $::env(IR_ACTIVITY) per cycle of [lindex $fastest 0] (period [lindex $fastest 1])\
    on every net but the clocks"
}

# Scaled power on every instance
set cell_power 0.0
set macro_total 0.0
set macros {}
set tiles {}
set stale {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    if {![dict exists $macro_power $master_name]} {
      error "no power given for macro $name ($master_name)"
    }
    set watts [dict get $macro_power $master_name]
    set macro_total [expr {$macro_total + $watts}]
    dict incr macros $master_name
    if {$master_name in $tile_masters} {
      lappend tiles $name
    }
  } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  } elseif {$workload ne ""} {
    set key [string map {\\ {}} $name]
    if {![dict exists $workload $key] || [lindex [dict get $workload $key] 0] ne $master_name} {
      lappend stale $key
      continue
    }
    set watts [lindex [dict get $workload $key] 1]
    set cell_power [expr {$cell_power + $watts}]
  } else {
    set watts [lindex [sta::instance_power [sta::find_instance $name] [sta::cmd_scene]] 3]
    set cell_power [expr {$cell_power + $watts}]
  }
  set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
}

# Power by group, as the timer sees it
if {$workload eq ""} {
  report_power > $out/power_report.txt
}

# A table from another layout would price cells that are gone or resized
if {[llength $stale]} {
  error "[llength $stale] cells are missing from the workload's table or differ in it\
    (for example [lindex $stale 0]); run the sign-off on this layout, or run without the table"
}

# Sources
# Each supply pin on the source layer feeds its net: the bumps on M9 at the
# top, the M6 straps where the top lands at the tile. A pin becomes a row of
# square sources as wide as the pin. The top's straps that reach the die's
# edge have pins there too, which are no bumps and are left out.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
set die [$block getDieArea]
set sources {}
foreach net_name {VDD VSS} {
  set voltage [expr {$net_name eq "VDD" ? $supply : 0}]
  set count 0
  set channel [open $out/$net_name.vsrc w]
  foreach term [[$block findNet $net_name] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(IR_SOURCE_LAYER)} {
          continue
        }
        set on_edge [expr {[$box xMin] <= [$die xMin] || [$box yMin] <= [$die yMin] \
          || [$box xMax] >= [$die xMax] || [$box yMax] >= [$die yMax]}]
        if {$on_edge && $::env(IR_EDGE_PINS) eq "drop"} {
          continue
        }
        incr count
        set width [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
        set length [expr {max([$box getDX], [$box getDY]) / double($dbu)}]
        set steps [expr {max(1, int(ceil($length / $width)))}]
        set pitch [expr {$length / $steps}]
        for {set step 0} {$step < $steps} {incr step} {
          set along [expr {($step + 0.5) * $pitch}]
          if {[$box getDX] >= [$box getDY]} {
            set x [expr {[$box xMin] / double($dbu) + $along}]
            set y [expr {[$box yCenter] / double($dbu)}]
          } else {
            set x [expr {[$box xCenter] / double($dbu)}]
            set y [expr {[$box yMin] / double($dbu) + $along}]
          }
          puts $channel [format "%.4f, %.4f, %.4f, %g" $x $y $width $voltage]
        }
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "$net_name has no supply pin on $::env(IR_SOURCE_LAYER)"
  }
  lappend sources "$net_name $count"
}

foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.csv
}

# Settings and power of the run, for the check
set channel [open $out/power.txt w]
puts $channel "level $::env(IR_LEVEL)"
puts $channel "mode $::env(IR_MODE)"
puts $channel "date [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $channel "layout $::env(IR_DB)"
puts $channel "constraints $::env(IR_SDC)"
puts $channel "activity $activity"
dict for {master count} $macros {
  puts $channel [format "macro %s %d %.6e" $master $count [dict get $macro_power $master]]
}
foreach name $tiles {
  puts $channel "tile $name"
}
set edge [expr {$::env(IR_EDGE_PINS) eq "drop" ? " off the die's edge" : ""}]
foreach line $sources {
  puts $channel "sources $line pins on $::env(IR_SOURCE_LAYER)$edge"
}
puts $channel [format "cells_w %.6e" $cell_power]
puts $channel [format "macros_w %.6e" $macro_total]
puts $channel [format "power_w %.6e" [expr {$cell_power + $macro_total}]]
puts $channel "scale $scale"
puts $channel "supply_v $supply"
close $channel
