source flow/setup.tcl
read_stage $final_start
set_wires

# fill every gap in the rows; the taps stay
filler_placement $fill_cells
global_connect
check_placement

set report_dir $build_dir/reports
file mkdir $report_dir

# threshold voltage mix and cell count, taps and fill aside
set flavours [dict create L 0 R 0 SL 0]
set fillers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master]} {
        incr fillers
    } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set vt_report [open $report_dir/final_cells.rpt w]
foreach {flavour name} {L LVT R RVT SL SLVT} {
    puts $vt_report [format "%-5s %7d %5.1f%%" $name [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts $vt_report [format "cells %7d" $cells]
puts $vt_report [format "fill  %7d" $fillers]
close $vt_report

save_stage final
write_verilog $build_dir/final.v
