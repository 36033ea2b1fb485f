source flow/setup.tcl
set corner $::env(CORNER)
# one corner a session, as in the stage reports
set corners [list $corner]
source flow/corners.tcl
read_db $::env(DATABASE)
define_scenes
set_wires
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules

# the timer's default activity on every input, so that rounds compare on the same activity
report_power -digits 4 > $::env(REPORT)
