if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corners $::env(CORNERS)
set modes $::env(MODES)
set failed 0

proc verdict {passed text} {
    global failed
    if {!$passed} {
        incr failed
    }
    puts "[expr {$passed ? {PASS} : {FAIL}}] $text"
}

proc failure {status message} {
    return [expr {$status ? ": [string range $message 0 200]" : ""}]
}

proc finish {} {
    global failed
    puts "[expr {$failed ? {FAIL} : {PASS}}] views, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# every view present
set files [list $design.gds $design.lef $design.v]
foreach corner $corners {
    lappend files ${design}_$corner.lib ${design}_$corner.spef
}
foreach mode $modes {
    lappend files ${design}_$mode.sdc
}
foreach file $files {
    set path $views_dir/$file
    verdict [expr {[file isfile $path] && [file size $path] > 0}] "$file present"
}

# a complete stream ends with the ENDLIB record, after which only zero padding may follow
set gds_file $views_dir/$design.gds
set gds_complete 0
if {[file isfile $gds_file] && [file size $gds_file] > 4} {
    set stream [open $gds_file rb]
    set head [read $stream 4]
    seek $stream [expr {-min(2048, [file size $gds_file])}] end
    set tail [string trimright [read $stream] \x00]
    close $stream
    set gds_complete [expr {$head eq "\x00\x06\x00\x02" && [string range $tail end-2 end] eq "\x00\x04\x04"}]
}
verdict $gds_complete "$design.gds is a complete stream"

# final netlist on the kit's slow libraries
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
set status [catch {
    read_verilog $views_dir/$design.v
    link_design $design
} message]
verdict [expr {$status == 0}] "netlist read and linked[failure $status $message]"
if {$status} {
    finish
}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "netlist ports [llength $ports]"

# parasitics of each corner on the netlist; an output pin without a net, or whose net has no load, has no parasitics
foreach corner $corners {
    set status [catch {read_spef $views_dir/${design}_$corner.spef} message]
    verdict [expr {$status == 0}] "$corner parasitics read[failure $status $message]"
    set missing {}
    if {!$status} {
        with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
        foreach line [split $annotation \n] {
            if {![regexp {^\s+(\S+)$} $line -> name]} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                lappend missing $name
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                continue
            }
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] || [llength [get_ports -quiet -of_objects $net]]} {
                lappend missing $name
            }
        }
    }
    verdict [expr {$status == 0 && ![llength $missing]}] "$corner parasitics on every loaded net, [llength $missing] missing [lrange $missing 0 4]"
}

# abstract against the die of the final layout
set die {}
set stream [open $build_dir/final.def]
while {[gets $stream line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        break
    }
}
close $stream
verdict [expr {[llength $die] == 2}] "die of the final layout found"

set status [catch {read_lef $views_dir/$design.lef} message]
verdict [expr {$status == 0}] "abstract read[failure $status $message]"
set master [[ord::get_db] findMaster $design]
verdict [expr {$master ne "NULL"}] "abstract holds $design"
if {$master ne "NULL"} {
    verdict [expr {[list [$master getWidth] [$master getHeight]] eq $die}] \
        "abstract size [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um equals the die"

    set signal_pins {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
                }
            }
        } else {
            lappend signal_pins [$mterm getName]
        }
    }
    verdict [expr {[lsort $signal_pins] eq $ports}] "abstract has [llength $signal_pins] signal pins, the ports of the netlist"
    foreach supply {VDD VSS} {
        set layers [expr {[dict exists $supply_layers $supply] ? [dict keys [dict get $supply_layers $supply]] : {}}]
        verdict [expr {$layers eq {M9}}] "$supply pin on [join $layers ,]"
    }
    set obstructed {}
    foreach box [$master getObstructions] {
        dict set obstructed [[$box getTechLayer] getName] 1
    }
    verdict [expr {[lsort [dict keys $obstructed]] eq {M1 M2 M3 M4 M5 M6 M7 M8}}] "obstructions on [join [lsort [dict keys $obstructed]] ,]"
}

# timing models: every corner reads, has the ports, and delays fall from one corner to the next
proc delay_tables {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    set means {}
    foreach {match values} [regexp -all -inline {cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\(([^;]*)\);} $text] {
        set numbers [regexp -all -inline {[-\d.]+} $values]
        lappend means [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
    }
    return $means
}

set tables {}
foreach corner $corners {
    set lib_file $views_dir/${design}_$corner.lib
    set status [catch {read_liberty $lib_file} message]
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    verdict [expr {$status == 0 && [llength $cell] == 1}] "$corner model read[failure $status $message]"
    if {$status || [llength $cell] != 1} {
        continue
    }
    # a bus comes with each of its bits
    set names [lmap pin [get_lib_pins -of_objects $cell] {lindex [split [get_full_name $pin] /] end}]
    set bits [lsearch -all -inline $names {*\[*}]
    set buses [lsort -unique [lmap bit $bits {lindex [split $bit \[] 0}]]
    set pins {}
    foreach name $names {
        if {$name ni $buses} {
            lappend pins $name
        }
    }
    set pins [lsort $pins]
    verdict [expr {$pins eq $ports}] "$corner model has [llength $pins] pins, the ports of the netlist"
    dict set tables $corner [delay_tables $lib_file]
}
foreach slower [lrange $corners 0 end-1] faster [lrange $corners 1 end] {
    set ordered 0
    set least {}
    set slow_means [expr {[dict exists $tables $slower] ? [dict get $tables $slower] : {}}]
    set fast_means [expr {[dict exists $tables $faster] ? [dict get $tables $faster] : {}}]
    foreach slow $slow_means fast $fast_means {
        if {$slow ne "" && $fast ne "" && $slow > $fast} {
            incr ordered
        }
        if {$slow ne "" && $fast ne ""} {
            set least [expr {$least eq "" ? $slow - $fast : min($least, $slow - $fast)}]
        }
    }
    verdict [expr {[llength $slow_means] > 0 && [llength $slow_means] == [llength $fast_means] && $ordered == [llength $slow_means]}] \
        "delay tables $slower > $faster: $ordered of [llength $slow_means], least difference [expr {$least eq "" ? "none" : [format "%.1f ps" $least]}]"
}

# The constraints of each mode read back on the netlist, and give the clocks and periods that the
# project's constraints give in this revision's environment.
proc clear_clocks {} {
    foreach clock [all_clocks] {
        if {[get_property $clock is_generated]} {
            delete_generated_clock $clock
        }
    }
    if {[llength [all_clocks]]} {
        delete_clock [all_clocks]
    }
}

proc clock_periods {} {
    set periods {}
    foreach clock [all_clocks] {
        lappend periods [get_full_name $clock] [format %.1f [get_property $clock period]]
    }
    return [lsort -stride 2 $periods]
}

set ::clock_tree_built 1
foreach mode $modes {
    clear_clocks
    set status [catch {read_sdc $views_dir/${design}_$mode.sdc} message]
    set view_clocks [clock_periods]
    verdict [expr {$status == 0 && [llength $view_clocks]}] "$mode constraints read, clocks $view_clocks[failure $status $message]"
    clear_clocks
    catch {read_sdc [set ${mode}_sdc]}
    set source_clocks [clock_periods]
    verdict [expr {$status == 0 && $view_clocks eq $source_clocks}] "$mode clocks as in the project's constraints, $source_clocks"
}

finish
