# Scan chains stitched by placement, after global placement. The level lists
# its chains in scan_chains (in, out and enable, and at the top the tile and
# tile_chain that come first), and names the tile's chain file in tile_chains.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc microns {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc bounds {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Flops in a serpentine of bands, from the corner nearest the entry. The
# band height sqrt(3 A / n) balances the runs along the bands against the
# steps across them, for n flops spread evenly over the area A.
proc serpentine {flops entry_x entry_y} {
  lassign [bounds $flops] west south east north
  set area [expr {double($east - $west) * ($north - $south)}]
  set band [expr {$::row_height * max(1, round(sqrt(3.0 * $area / [llength $flops]) / $::row_height))}]
  set from_north [expr {abs($entry_y - $north) <= abs($entry_y - $south)}]
  set from_west [expr {abs($entry_x - $west) <= abs($entry_x - $east)}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set stripe [expr {int(($from_north ? $north - $y : $y - $south) / $band)}]
    lappend keyed [list $stripe [expr {($stripe % 2 == 0) == $from_west ? $x : -$x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# Net behind any buffers and inverters that placement put in front of a pin
proc source_of {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [llength [inputs_of $driver]] == 1} {
    set net [[lindex [inputs_of $driver] 0] getNet]
  }
  return $net
}

# Scan flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

# Tile chains
set tile_lengths {}
if {[info exists tile_chains]} {
  set channel [open $tile_chains]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) .* length (\d+)} $line -> index length]} {
      dict set tile_lengths $index $length
    }
  }
  close $channel
}

# Chain heads, and where each starts from west to east
set heads {}
set tile_bits {}
set starts {}
foreach chain $scan_chains {
  set in_net [[$block findBTerm [dict get $chain in]] getNet]
  if {[dict exists $chain tile]} {
    set tile [$block findInst [dict get $chain tile]]
    set index [dict get $chain tile_chain]
    if {[source_of [[$tile findITerm "scan_in\[$index\]"] getNet]] ne $in_net} {
      error "scan stitch: [dict get $chain in] does not reach [$tile getName]/scan_in\[$index\]"
    }
    if {![dict exists $tile_lengths $index]} {
      error "scan stitch: tile chain $index missing from $tile_chains"
    }
    set head [$tile findITerm "scan_out\[$index\]"]
    lappend tile_bits [dict get $tile_lengths $index]
  } else {
    set head [$block findBTerm [dict get $chain in]]
    lappend tile_bits 0
  }
  lappend heads $head
  set box [$head getBBox]
  lappend starts [list [llength $starts] [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Lengths
# The remainder goes to the first chains, so whole chains differ by at most
# one flop, whatever the tile chains are.
set count [llength $scan_chains]
set total [expr {[llength $flops] + [tcl::mathop::+ 0 {*}$tile_bits]}]
set segment_lengths {}
for {set index 0} {$index < $count} {incr index} {
  lappend segment_lengths [expr {$total / $count + ($index < $total % $count) - [lindex $tile_bits $index]}]
}

# Slices from west to east, in the order of the chain heads
set segments [lrepeat $count {}]
set flops [lsort -integer -index 1 $flops]
set first 0
foreach start [lsort -integer -index 1 $starts] {
  set index [lindex $start 0]
  set last [expr {$first + [lindex $segment_lengths $index] - 1}]
  lset segments $index [lrange $flops $first $last]
  set first [expr {$last + 1}]
}

# Order within a segment
# The flops fall into clusters (the band north of the tiles, the channels,
# the logic between the SRAM pairs). Each cluster is taken whole, nearest
# first, so that the chain crosses a macro once rather than once a band.
set cluster_grid [expr {5.0 * $dbu}]
set orders {}
foreach segment $segments head $heads {
  set members {}
  foreach flop $segment {
    lassign $flop inst x y
    dict lappend members "[expr {int($x / $cluster_grid)}] [expr {int($y / $cluster_grid)}]" $flop
  }
  set clusters {}
  set seen {}
  dict for {cell -} $members {
    if {[dict exists $seen $cell]} {
      continue
    }
    dict set seen $cell 1
    set pending [list $cell]
    set cluster {}
    while {[llength $pending] > 0} {
      set pending [lassign $pending cell]
      lappend cluster {*}[dict get $members $cell]
      lassign $cell column row
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set next "[expr {$column + $dx}] [expr {$row + $dy}]"
          if {[dict exists $members $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend pending $next
          }
        }
      }
    }
    lappend clusters [list [bounds $cluster] $cluster]
  }

  set box [$head getBBox]
  set at_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set at_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set order {}
  while {[llength $clusters] > 0} {
    set nearest 0
    set best Inf
    set index 0
    foreach cluster $clusters {
      lassign [lindex $cluster 0] west south east north
      set distance [expr {max($west - $at_x, 0, $at_x - $east) + max($south - $at_y, 0, $at_y - $north)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lappend order {*}[serpentine [lindex $clusters $nearest 1] $at_x $at_y]
    set clusters [lreplace $clusters $nearest $nearest]
    lassign [[lindex $order end] getLocation] at_x at_y
  }

  # Synchronizer first stages
  # They are moved off both ends of a segment. A chain that ends on one, or
  # starts on one behind a port or another group's tile, fails the crossing
  # check of sign-off.
  foreach end [list 0 [expr {[llength $order] - 1}]] step {1 -1} {
    set other $end
    while {[string match *sync_q1* [[lindex $order $other] getName]]} {
      incr other $step
    }
    set swap [lindex $order $other]
    lset order $other [lindex $order $end]
    lset order $end $swap
  }
  lappend orders $order
}

# Enable nets
# Timing-driven placement already buffers the enables, with inverter pairs
# among the buffers. A flop on a net of the tree in true polarity keeps it.
set enable_nets {}
foreach name [lsort -unique [lmap chain $scan_chains {dict get $chain enable}]] {
  set pending [list [$block findNet $name] 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {!$inverted} {
      dict set enable_nets $net $name
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet] [expr {$inverted ^ [string match INV* [$master getName]]}]
        }
      }
    }
  }
}

# Stitching
set chain_lines {}
set lengths {}
set stitched {}
set enables_moved 0
foreach chain $scan_chains head $heads order $orders bits $tile_bits {
  set index [llength $lengths]
  set enable [$block findNet [dict get $chain enable]]
  set net [$head getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[[$head getInst] getName]_scan_out_[dict get $chain tile_chain]"]
    $head connect $net
  }
  set box [$head getBBox]
  set from_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set from_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set wire 0

  set length [expr {$bits + [llength $order]}]
  set inverting [expr {$length % 2 ? "yes" : "no"}]
  lappend chain_lines "chain $index in [dict get $chain in] out [dict get $chain out] length $length inverting $inverting"
  if {$bits > 0} {
    set tile [$head getInst]
    set port [dict get $chain tile_chain]
    set tile_enable [source_of [[$tile findITerm scan_en] getNet]]
    lappend chain_lines "  tile [$tile getName] scan_in\[$port\] scan_out\[$port\] length $bits enable [$tile_enable getName]"
  }
  lappend chain_lines "  enable [$enable getName]"

  foreach inst $order {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} {
      $scan_in disconnect
    }
    $scan_in connect $net
    set scan_enable [$inst findITerm SE]
    if {![dict exists $enable_nets [$scan_enable getNet]]
        || [dict get $enable_nets [$scan_enable getNet]] ne [dict get $chain enable]} {
      if {[$scan_enable getNet] ne "NULL"} {
        $scan_enable disconnect
      }
      $scan_enable connect $enable
      incr enables_moved
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
    lassign [$inst getLocation] x y
    set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
    set from_x $x
    set from_y $y
    dict incr stitched [$inst getName]
    lappend chain_lines "  flop [string map {\\ {}} [$inst getName]]"
  }
  lappend chain_lines end

  # Chain end
  # Synthesis ties scan_out low through a port buffer. The buffer now takes
  # the last flop and stands beside it. The tie cell, and any buffer that
  # placement put behind it, goes once nothing else uses it.
  set buffer [driver_of [[$block findBTerm [dict get $chain out]] getNet]]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "scan stitch: [dict get $chain out] is not driven by the buffer of its tie-off"
  }
  set input [lindex [inputs_of $buffer] 0]
  set old_net [$input getNet]
  $input disconnect
  $input connect $net
  $buffer setLocation $from_x $from_y
  while {$old_net ne "NULL" && [$old_net getITermCount] == 1 && [$old_net getBTermCount] == 0} {
    set driver [driver_of $old_net]
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      break
    }
    set next [lmap iterm [inputs_of $driver] {$iterm getNet}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net [lindex [concat $next NULL] 0]
  }

  lappend lengths $length
  set xs [lmap inst $order {lindex [$inst getLocation] 0}]
  puts [format "scan chain %2d: %5d flops (tile %d, own %d), inverting %s, x %s to %s um, stitch %.2f mm" \
    $index $length $bits [llength $order] $inverting [microns [tcl::mathfunc::min {*}$xs]] \
    [microns [tcl::mathfunc::max {*}$xs]] [expr {$wire / double($dbu) / 1000.0}]]
}

# Checks
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
puts [format "scan stitch: %d flops on %d chains, %d to %d flops a chain (%.2f%%), %d enable pins moved" \
  [llength $flops] $count $shortest $longest $spread $enables_moved]
if {$spread > 5.0} {
  error "scan stitch: chain lengths differ by more than 5%"
}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![dict exists $stitched [$inst getName]] || [dict get $stitched [$inst getName]] != 1
      || [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is not on exactly one chain"
  }
}

# Chain file, for the shift test bench
set channel [open $::env(RESULTS)/scan_chains.txt w]
puts $channel "# Scan chains of [$block getName] in shift order, written by flow/scan_stitch.tcl at placement"
puts $channel "# Every flop inverts (SI to QN), so a chain of odd length inverts."
puts $channel [join $chain_lines \n]
close $channel

# Scan flop sizes
# DONT_USE bars the scan flops so that synthesis can't take them for muxed
# flops, and repair could not size a single flop after the swap. Each flop
# now drives a scan input besides its own loads, so repair may size them.
unset_dont_use [get_lib_cells SDF*]
