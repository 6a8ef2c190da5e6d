# The top and every copy of the tile as routed netlists with their parasitics, at one corner

set corner $::env(TIMING_CORNER)
set libs [dict get {slow SLOW_LIBS fast FAST_LIBS} $corner]
foreach lib [concat $::env($libs) $::env(SRAM_LIB)] {
  read_liberty $lib
}

# Netlists
# No LEF is read, so every copy of the tile is linked from the tile's own
# netlist and never from its abstract or timing view. The tap cells have no
# Liberty and become empty boxes, which the report lists.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design bfe

# Tiles, registers and empty boxes as linked
set tiles [get_cells -quiet -filter "ref_name == plane" *]
set design_lines {}
set linked [lmap tile $tiles {
  if {![get_property $tile is_hierarchical]} continue
  get_full_name $tile
}]
lappend design_lines "tiles [llength $linked] linked as netlists: $linked"

set registers [dict create top 0]
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  set owner top
  if {[regexp {^(u_plane\d+)/} $name -> tile]} {
    set owner $tile
  }
  dict incr registers $owner
}
lappend design_lines "registers [join [lmap {owner count} $registers {list $owner $count}] {, }]"

set boxes [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell liberty_cell] in {NULL ""} && ![get_property $cell is_hierarchical]} {
    dict incr boxes [get_property $cell ref_name]
  }
}
dict for {master count} $boxes {
  lappend design_lines "empty boxes $master $count"
}

# Parasitics, the top's and the tile's own in each copy
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Drivers without parasitics. Only outputs that drive nothing, such as an
# adder's unused carry, may lack them. Reports are caught by the timer's
# own redirection here and in the skew check, because
# with_output_to_variable misses them in some OpenSTA-based tools.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> counted]} {
  error "no parasitic annotation report"
}
set unannotated 0
set loaded {}
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  incr unannotated
  # A driver is a cell pin or an input port; an unread input has no load
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend loaded $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq ""} {
    continue
  }
  set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
  if {$others > 0} {
    lappend loaded $name
  }
}
if {$unannotated != $counted} {
  error "$counted unannotated drivers counted, $unannotated listed"
}
lappend design_lines [string trim "unannotated drivers $unannotated, with loads [llength $loaded] [lrange $loaded 0 9]"]

# Inputs as read
proc describe {path} {
  set stamp [clock format [file mtime $path] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
  return "$path ([file size $path] bytes, $stamp)"
}
set input_lines [list \
  "date [clock format [clock seconds] -format {%Y-%m-%d %H:%M UTC} -gmt 1]" \
  "top netlist [describe $::env(TOP_NETLIST)]" \
  "tile netlist [describe $::env(TILE_NETLIST)]" \
  "top parasitics [describe $::env(TOP_SPEF)]" \
  "tile parasitics [describe $::env(TILE_SPEF)]" \
  "constraints [describe $::env(SDC_FILE)]"]
