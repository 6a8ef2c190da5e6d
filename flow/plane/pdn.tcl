# Plane tile power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source $::env(FLOW_DIR)/common/kit.tcl
read_kit slow
read_db $::env(RESULTS)/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top lands its M7 straps on the M6 straps, which are the tile's pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
# Straps start about 2 um in, so that the last pair lies as close to the east
# and north edges as the first to the west and south; with the first at 0.3 um
# the north-east corner sat 4.5 um from any strap and dropped 0.62%.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.133
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $::env(RESULTS)/3_pdn.odb
