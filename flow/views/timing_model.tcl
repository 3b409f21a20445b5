foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_PARASITICS)
read_sdc $::env(VIEW_SDC)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name dup $::env(VIEW_MODEL)
