# The finished DEF read back in a session of its own and extracted, as
# sign-off reads and extracts it, into one SPEF (READBACK_DEF, READBACK_SPEF)

foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(READBACK_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file dirname $::env(RC_SETTINGS)]/IHP_rcx_patterns.rules
write_spef $::env(READBACK_SPEF)
