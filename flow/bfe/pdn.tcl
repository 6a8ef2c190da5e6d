# Core top power grid: rails and M5/M6 straps among the cells, M7 straps
# down to the tiles and the rails, an M8/M9 mesh under the bumps

source $::env(FLOW_DIR)/common/kit.tcl
read_kit slow [list $::env(SRAM_LEF) $::env(PLANE_RESULTS)/plane.lef]
read_db $::env(RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 50 um grid, VDD where row and column add up to an even
# number, each on a pad of 20 um. M8 and M9 carry a mesh of VDD/VSS strap
# pairs, so that every pad covers several straps of its net.
# With one pair under each bump row and column, the top dropped 8.3% at
# 1.25 times its power, worst at the SRAMs 60 um from a bump. With 1.6 um
# pairs at 10 um (run 8) sign-off read 4.17% on VSS at the functional
# power, worst along the south band of SRAMs and reorder logic, below the
# first bump row. Pairs at 5 um carry 1.9 times the copper; their spacing of
# 1 um is what the rules ask between straps as long as the die.
set bump_pitch 50.0
set pad_size 20.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set bump_x0 [expr {fmod($die_width, $bump_pitch) / 2.0 + $bump_pitch / 2.0}]
set bump_y0 [expr {fmod($die_height, $bump_pitch) / 2.0 + $bump_pitch / 2.0}]
set mesh_width 1.5
set mesh_pitch 5.0
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]

# The M7 straps cross every M6 strap of the tiles and reach the rails of
# the top through M6 and M5. With the mesh above and the south band of
# 42.12 um, 0.544 um straps at 5.4 um overflowed global routing at the
# channel between tiles 3 and 4, and wider straps at 10.8 um left the
# router 1,507 violations over port 4's SRAM pair (run 9). With the band
# at 47.52 um, sign-off's solver read VDD 2.47% and VSS 2.48% with straps
# at 10.8 um (run 11), and on the same placement 1.67% and 1.74% with
# straps at 5.4 um and 0.216 um SRAM straps, whose global route had no
# edge over capacity.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.56 -pitch 5.4 -offset 2.0
# The mesh runs to the die's edges, since the outer bump rows lie beyond
# the last strap crossing that would otherwise end it.
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [expr {fmod($bump_y0, $mesh_pitch)}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -starts_with POWER \
  -offset [expr {fmod($bump_x0, $mesh_pitch)}] -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Cut pitches keep the V6 and V8 arrays at the spacing the rules ask for
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the top's M7 lands on their M6 supply pins
define_pdn_grid -name tiles -macro -cells plane -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: M5 straps over their M4 supply pins, joined to the M6 above
define_pdn_grid -name srams -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# Bumps, as supply pins on M9
# Each bump's pin is the set of its net's M9 straps under its pad, taken
# from the grid as built. Pins that stood off their strap by half a width
# were reported by the router as ports it could not reach.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set terms($net_name) $bterm
  set straps($net_name) {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set m9 [[ord::get_db_tech] findLayer M9]

set bumps 0
set half_pad [expr {round($pad_size / 2.0 * $dbu)}]
for {set row 0} {$bump_y0 + $row * $bump_pitch < $die_height} {incr row} {
  for {set column 0} {$bump_x0 + $column * $bump_pitch < $die_width} {incr column} {
    set net_name [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set x [expr {round(($bump_x0 + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_y0 + $row * $bump_pitch) * $dbu)}]
    set pieces 0
    foreach strap $straps($net_name) {
      lassign $strap x0 y0 x1 y1
      if {$x1 < $x - $half_pad || $x0 > $x + $half_pad || $y1 < $y - $half_pad || $y0 > $y + $half_pad} {
        continue
      }
      set pin [odb::dbBPin_create $terms($net_name)]
      odb::dbBox_create $pin $m9 $x0 [expr {max($y0, $y - $half_pad)}] $x1 [expr {min($y1, $y + $half_pad)}]
      $pin setPlacementStatus FIRM
      incr pieces
    }
    if {$pieces == 0} {
      puts "bump at [expr {$x / double($dbu)}], [expr {$y / double($dbu)}]: no $net_name strap under its pad"
      exit 1
    }
    incr bumps
  }
}
puts "bumps: $bumps"

write_db $::env(RESULTS)/3_pdn.odb
