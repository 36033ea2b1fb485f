# a flow variant names its own settings, which read these first
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set build_dir $::env(BUILD_DIR)

# slow corner libraries
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

foreach vt $slow_vts {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# stage databases
proc read_stage {stage} {
    global build_dir func_sdc
    read_db $build_dir/$stage.odb
    read_sdc $func_sdc
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# wire estimates and routing layers
proc set_wires {} {
    global platform_dir m8_resistance m9_resistance signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_layer_rc -layer M8 -resistance $m8_resistance
    set_layer_rc -layer M9 -resistance $m9_resistance
    set_routing_layers -signal $signal_layers -clock $clock_layers
}
