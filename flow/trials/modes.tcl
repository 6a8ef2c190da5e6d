# Trial: functional and shift constraints loaded side by side on the top's
# clock-tree database, then hold repair with func as the current mode. It
# writes the worst setup and hold slack of each mode and corner before and
# after the repair, on estimated wires, and saves nothing.

source $::env(FLOW_DIR)/common/kit.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef] {
  read_lef $lef
}
define_corners slow fast
foreach corner {slow fast} {
  set files($corner) [concat $::env([string toupper $corner]_LIBS) $::env(SRAM_LIB) \
    $::env(PLANE_RESULTS)/plane_$corner.lib]
  foreach lib $files($corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(RESULTS)/5_cts.odb
set ::clock_tree_built 1

# func takes the corners' scenes; shift gets one scene for each corner
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift [file join [file dirname $::env(SDC_FILE)] shift.sdc]
foreach corner {slow fast} {
  define_scene shift_$corner -mode shift -liberty $files($corner)
}
set_estimate_layers
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

set report [open $::env(TRIAL_REPORT) w]
proc slacks {label} {
  foreach mode {func shift} {
    set_mode $mode
    set index 0
    foreach scene [get_scenes -modes $mode *] {
      puts $::report [format "%-13s %-5s scene %d: setup %8.1f ps, hold %8.1f ps" $label $mode $index \
        [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
      incr index
    }
  }
  set_mode func
  flush $::report
}
slacks "before repair"
set_mode func
repair_timing -hold -hold_margin 5
slacks "after repair"
close $report
