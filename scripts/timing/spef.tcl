# Parasitics of one routed level, a SPEF file for each corner

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SPEF_MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(SPEF_DB)

# The kit has one rules file with a single model, so both corners take
# model 0 and their files carry the same RC. Each corner is still
# extracted and written on its own, so that rules with a min and a max
# model need only other indices here.
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach {corner model} {slow 0 fast 0} {
  define_process_corner -ext_model_index $model $rules
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
