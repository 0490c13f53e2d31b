source [file dirname [info script]]/load.tcl

# The mode's constraints as sign-off reads them, with every value resolved. The port budgets follow the
# tree, so the routed parasitics come first.
read_db $build/final.odb
read_spef $build/final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}.$::env(HANDOFF_MODE).sdc
file mkdir $::env(HANDOFF_DIR)
write_sdc -no_timestamp -digits 4 $::env(HANDOFF_DIR)/${level}_$::env(HANDOFF_MODE).sdc
