source flow/setup.tcl
read_stage pdn
set_wires

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

proc driven_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    }
    return [$iterm getNet]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {[$port getNet] eq "NULL"} {
        $port connect [odb::dbNet_create $block $name]
    }
    return [$port getNet]
}

# clock domain of every register, taken from the functional constraints
set domain_of [dict create]
foreach {clock count} $scan_domains {
    foreach inst [all_registers -clock $clock -edge_triggered] {
        dict set domain_of [[sta::sta_to_db_inst $inst] getName] $clock
    }
}

# swap flip-flops for their scan twins, keeping name, place and connections
set scan_enable [port_net scan_en]
set twins [dict create {*}$scan_flops]
set swapped {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> cell flavour]} {
        continue
    }
    if {![dict exists $twins $cell]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $domain_of $name]} {
        continue
    }
    set twin [$db findMaster [dict get $twins $cell]_$flavour]
    set connections [lmap pin {D CLK QN} { list $pin [pin_net $inst $pin] }]
    lassign [$inst getLocation] x y
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    $inst setLocation $x $y
    foreach connection $connections {
        lassign $connection pin net
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    lappend swapped $inst
}
global_connect
puts "scan flops: [llength $swapped]"

# first global placement, for the chain order and the scan enable tree
global_placement -density $scan_place_density

# chains by domain: equal columns of flip-flops, each run up its west half and down its east half
proc center {inst} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

proc order_column {members} {
    set by_x [lsort -integer -index 1 $members]
    lassign [split_even $by_x 2] west east
    set up [lsort -integer -index 2 $west]
    set down [lsort -decreasing -integer -index 2 $east]
    return [concat $up $down]
}

# a synchronizer's first stage is stitched straight into its own second stage, never at a chain's end
set first_stages [dict create]
foreach inst $swapped {
    set name [$inst getName]
    if {[string match $synchronizer_first_stage $name]} {
        set prefix [string range $name 0 [expr {[string last stage1 $name] - 1}]]
        foreach other $swapped {
            if {[string first ${prefix}stage2 [$other getName]] == 0} {
                dict set first_stages $name [$other getName]
            }
        }
        if {![dict exists $first_stages $name]} {
            error "no second stage for $name"
        }
    }
}
set second_stages [dict values $first_stages]

proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

set chain 0
set chain_file [open $build_dir/scan_chains.txt w]
foreach {clock count} $scan_domains {
    set members {}
    foreach inst $swapped {
        set name [$inst getName]
        if {[dict get $domain_of $name] eq $clock && $name ni $second_stages} {
            lappend members [list $name {*}[center $inst]]
        }
    }
    set columns [split_even [lsort -integer -index 1 $members] $count]
    foreach column $columns {
        set order {}
        foreach member [order_column $column] {
            set name [lindex $member 0]
            lappend order $name
            if {[dict exists $first_stages $name]} {
                lappend order [dict get $first_stages $name]
            }
        }
        if {[dict exists $first_stages [lindex $order end]]} {
            error "chain $chain ends on the first stage [lindex $order end]"
        }

        set previous [port_net "scan_in\[$chain\]"]
        foreach name $order {
            set inst [$block findInst $name]
            [$inst findITerm SI] connect $previous
            set previous [driven_net $inst QN]
        }

        # scan_out was tied low in the netlist
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dangling $tied

        puts $chain_file "$chain $clock [llength $order] $order"
        incr chain
    }
}
close $chain_file

# scan enable tree: buffers at the centre of each group of nearby loads, level by level
proc buffer_tree {net fanout buffer_master level} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list $iterm {*}[center [$iterm getInst]]]
        }
    }
    if {[llength $loads] <= $fanout} {
        return
    }
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set index 0
    foreach column [split_even [lsort -integer -index 1 $loads] $columns] {
        set rows [expr {([llength $column] + $fanout - 1) / $fanout}]
        foreach group [split_even [lsort -integer -index 2 $column] $rows] {
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            set name scan_enable_${level}_$index
            set buffer [odb::dbInst_create $block $buffer_master $name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            set output [odb::dbNet_create $block ${name}_net]
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $output
            incr index
        }
    }
    buffer_tree $net $fanout $buffer_master [expr {$level + 1}]
}
buffer_tree $scan_enable $scan_enable_fanout [$db findMaster $scan_enable_buffer] 0

# placement would take the tree out again, since scan_en is constant under the functional constraints
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

if {$spare_groups} {
    source flow/spares.tcl
}
global_connect
detailed_placement

save_stage scan
