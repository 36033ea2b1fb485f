if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set view $::env(VIEW)
file mkdir $views_dir

# one corner a session, since with several loaded the fast model takes the slow corner's delays
set corner [expr {$view eq "timing" ? $::env(CORNER) : "slow"}]
set corner_code [dict get {slow SS typical TT fast FF} $corner]
foreach vt $slow_vts {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt $corner_code]
    }
}
# the macros have one typical view, which serves every corner
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb

# abstract
if {$view eq "abstract"} {
    set abstract_file $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $abstract_file

    # The writer blocks every layer that holds metal, M9 and the implants too. Only M1 to M8 stay blocked,
    # so that the chip's grid can land on the M9 straps, which are the supply pins.
    set blocked_layers {M1 M2 M3 M4 M5 M6 M7 M8}
    set stream [open $abstract_file]
    set lines [split [string trimright [read $stream]] \n]
    close $stream
    set kept {}
    set obstructions 0
    set keep 1
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstructions 1
        } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
            set obstructions 0
            set keep 1
        } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set keep [expr {$layer in $blocked_layers}]
        }
        if {$keep} {
            lappend kept $line
        }
    }
    set stream [open $abstract_file w]
    puts $stream [join $kept \n]
    close $stream
    exit
}

# wire values
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set ::clock_tree_built 1

# Opens and shorts are judged by sign-off, so extraction only warns about them here and the views can be
# written from any routed database.
if {$view eq "constraints"} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults -for_timing

    # the reference registers of the port budgets are resolved on this layout
    set mode $::env(MODE)
    read_sdc [set ${mode}_sdc]
    write_sdc -digits 3 $views_dir/${design}_$mode.sdc
    exit
}

# parasitics
set spef_file $views_dir/${design}_$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
write_spef $spef_file
read_spef $spef_file

# The port driver stays out of the model, because write_timing_model would add its delay to every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The override works only while the constraints are read in the global namespace, so the constraints
# that the model is written from are searched for drivers.
close [file tempfile model_sdc .sdc]
write_sdc $model_sdc
set stream [open $model_sdc]
set drivers [regexp -all -line {^\s*set_driving_cell} [read $stream]]
close $stream
file delete $model_sdc
if {$drivers} {
    puts "ERROR: $drivers set_driving_cell lines left in the constraints of the $corner model"
    exit 1
}

write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib

# mean arrival at the registers, from which the port budgets count
set report [open $views_dir/clock_latency_$corner.rpt w]
puts $report [format "%-10s %s" clock "mean arrival (ps)"]
foreach clock {core_clk lite_clk phy_clk} {
    puts $report [format "%-10s %.1f" $clock [mean_clock_arrival $clock]]
}
close $report
