# Plain flops to scan flops, after the floorplan. Each scan flop takes the
# clock, data and output nets of the flop it replaces, and its scan enable
# from scan_enable_net_of; SI stays open until the chains are stitched.

proc scan_enable_default {inst} {
  return $::scan_enable_net
}

if {[info procs scan_enable_net_of] eq ""} {
  interp alias {} scan_enable_net_of {} scan_enable_default
}

set db [ord::get_db]
set block [ord::get_db_block]
set swapped 0

foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set enable [scan_enable_net_of $inst]

  # Terms differ in number, so the instance is made anew under its name
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {term net} $connections {
    [$scan_flop findITerm $term] connect $net
  }
  [$scan_flop findITerm SE] connect $enable
  incr swapped
}

puts "scan swap: $swapped flops"
