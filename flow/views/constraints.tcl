foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_db $::env(VIEW_DATABASE)
read_spef $::env(VIEW_PARASITICS)

# Port delays count from the mean register clock, which the helper that the
# mode's constraints source measures only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_IN)
write_sdc -digits 4 $::env(VIEW_SDC_OUT)
