# Scan order on the clock tree

set block [ord::get_db_block]

# Trace a net back through buffers and inverters
# Returns {port NAME}, {pin ITERM} for the driving pin, or {none NET}.
proc scan_order_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none $net]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Name the clock domain of a clock net
# Clock gates that take scan_en are passed, as in stitching, so a domain is a clock port or the
# output of a gate with another test enable, such as the control clock divider.
proc scan_order_domain {net} {
    while {1} {
        lassign [scan_order_source $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind eq "none"} {
            utl::error FLW 80 "scan order: clock net [$source getName] has no driver"
        }
        set inst [$source getInst]
        if {![string match ICG* [[$inst getMaster] getName]] \
                || [scan_order_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
            return [[$source getNet] getName]
        }
        set net [[$inst findITerm CLK] getNet]
    }
}

proc scan_order_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
}

# Order items {x y ...} in a serpentine over bands of the given height
proc scan_order_serpentine {items band_height} {
    set bands [dict create]
    foreach item $items {
        dict lappend bands [expr {[lindex $item 1] / $band_height}] $item
    }
    set order {}
    set rightward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set entries [lsort -integer -index 0 [dict get $bands $band]]
        if {!$rightward} {
            set entries [lreverse $entries]
        }
        lappend order {*}$entries
        set rightward [expr {!$rightward}]
    }
    return $order
}

# Find the chains that this level stitched
# A chain ends at scan_out_buffer_N and starts at scan_in[N], behind its port buffer if it has one.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set tail [$block findInst "scan_out_buffer_$index"]
    if {$tail eq "NULL"} {
        continue
    }
    set head [[$block findBTerm "scan_in\[$index\]"] getNet]
    set port_loads [scan_order_loads $head]
    if {[llength $port_loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $port_loads 0] getInst] getName]]} {
        set head [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
    }
    lappend chains [list $index $head $tail]
}
set lockups [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} continue
    $inst getName
}]]
if {![llength $chains]} {
    utl::error FLW 81 "scan order: no chain of this level"
}

# Sort the flops by clock domain and leaf clock net
# A synchronizer's first stage, whose data comes from a port, may neither end a chain nor feed a
# lockup latch, as in stitching.
set domains [dict create]
set port_fed [dict create]
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    set clock_net [[$inst findITerm CLK] getNet]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set domain [scan_order_domain $clock_net]
    dict lappend domains $domain [list $x $y $inst $domain [$clock_net getName]]
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL" && [lindex [scan_order_source $data_net] 0] eq "port"} {
        dict set port_fed $inst 1
    }
}
set domain_order {}
dict for {domain members} $domains {
    lappend domain_order [list $domain [llength $members]]
}
set domain_order [lsort -integer -decreasing -index 1 [lsort -index 0 $domain_order]]

# Order the leaf groups, then the flops in each group
# Stitched by location before the tree, neighbours in a chain often hung on different leaf buffers
# up to 42 ps apart at FF, and the flow spent about 1,960 hold cells on the chains (trial on run
# tile-route-8's placement). Groups follow a serpentine over their centres in bands of 21.6 um, and
# the flops of a group a serpentine in bands of 4.32 um, as in stitching.
set order {}
set group_count 0
foreach entry $domain_order {
    set groups [dict create]
    foreach item [dict get $domains [lindex $entry 0]] {
        dict lappend groups [lindex $item 4] $item
    }
    set centres {}
    dict for {clock_net items} $groups {
        set x 0
        set y 0
        foreach item $items {
            incr x [lindex $item 0]
            incr y [lindex $item 1]
        }
        lappend centres [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}] $clock_net]
    }
    foreach centre [scan_order_serpentine $centres [ord::microns_to_dbu 21.6]] {
        lappend order {*}[scan_order_serpentine [dict get $groups [lindex $centre 2]] [ord::microns_to_dbu 4.32]]
        incr group_count
    }
}
puts "scan order: [llength $order] flip-flops in $group_count leaf groups, [dict size $domains] clock domains"

# Take the old chain apart
# Scan inputs, lockup latch inputs and chain ends are disconnected. Slew buffers that served only
# them are removed, with nets left without loads.
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
foreach name $lockups {
    [[$block findInst $name] findITerm D] disconnect
}
foreach chain $chains {
    [[lindex $chain 2] findITerm A] disconnect
}
set kept [lmap chain $chains {[lindex $chain 1] getName}]
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ([llength [scan_order_loads $output]] || [llength [$output getBTerms]] \
                || [$output getName] in $kept)} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
        set changed 1
    }
}
puts "scan order: $removed buffers of the old chains removed"

# Stitch each chain in the new order
# Chain lengths and domain changes stay as stitching made them, so the lockup latches are reused
# in turn.
set chain_count [llength $chains]
set flop_count [llength $order]
set first 0
set lockup_index 0
foreach chain $chains {
    lassign $chain index net tail
    set position [lsearch -exact $chains $chain]
    set length [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count)}]
    set members [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # Keep port-fed flops off the chain's end and off the lockup latches
    for {set slot 0} {$slot < $length} {incr slot} {
        set entry [lindex $members $slot]
        set domain [lindex $entry 3]
        if {$slot < $length - 1 && [lindex $members [expr {$slot + 1}] 3] eq $domain} {
            continue
        }
        if {![dict exists $port_fed [lindex $entry 2]]} {
            continue
        }
        for {set swap [expr {$slot - 1}]} {$swap >= 0} {incr swap -1} {
            set candidate [lindex $members $swap]
            if {[lindex $candidate 3] eq $domain && ![dict exists $port_fed [lindex $candidate 2]]} {
                break
            }
        }
        if {$swap < 0} {
            utl::error FLW 82 "scan order: chain $index has no flop of $domain to take the place of [[lindex $entry 2] getName]"
        }
        set members [lreplace $members $swap $swap $entry]
        set members [lreplace $members $slot $slot $candidate]
    }

    set previous {}
    set wire 0
    set groups 0
    foreach entry $members {
        lassign $entry x y inst domain clock_net
        if {[llength $previous] && $domain ne [lindex $previous 3]} {
            if {$lockup_index >= [llength $lockups]} {
                utl::error FLW 83 "scan order: chain $index changes clock more often than stitching did"
            }
            set latch [$block findInst [lindex $lockups $lockup_index]]
            incr lockup_index
            set previous_inst [lindex $previous 2]
            [$latch findITerm CLK] disconnect
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [[$latch findITerm Q] getNet]
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
        }
        if {![llength $previous] || $clock_net ne [lindex $previous 4]} {
            incr groups
        }
        [$inst findITerm SI] connect $net
        if {[llength $previous]} {
            incr wire [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
        }
        set previous $entry
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_net_[$inst getName]"]
            $output connect $net
        }
    }
    [$tail findITerm A] connect $net
    $tail setLocation {*}[[lindex $previous 2] getLocation]
    $tail setPlacementStatus PLACED
    puts "scan order: chain $index, $length flip-flops over $groups leaf groups, [format %.1f [ord::dbu_to_microns $wire]] um\
        between flops, first [[lindex $members 0 2] getName], last [[lindex $members end 2] getName]"
}
if {$lockup_index != [llength $lockups]} {
    utl::error FLW 84 "scan order: [llength $lockups] lockup latches, $lockup_index used"
}

# Drop flop outputs left without loads
foreach inst $flops {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && ![llength [scan_order_loads $net]] && ![llength [$net getBTerms]]} {
        [$inst findITerm QN] disconnect
        odb::dbNet_destroy $net
    }
}

# Check the scan pins
set open [lmap inst $flops {
    if {[[$inst findITerm SI] getNet] ne "NULL"} continue
    $inst getName
}]
if {[llength $open]} {
    utl::error FLW 85 "scan order: [llength $open] scan inputs open, first [lrange $open 0 4]"
}
