# Control clock divider on the tree

set block [ord::get_db_block]
set divider [$block findInst u_clock_reset/u_ctrl_gate/u_icg]
if {$divider eq "NULL"} {
    utl::error FLW 60 "ctrl clock: no divider gate u_clock_reset/u_ctrl_gate/u_icg"
}
set divider_clock [$divider findITerm CLK]

# Take the divider off the clock net before the tree is built
# The tree builder balanced the divider's input as if it were a register and then built the control
# tree behind it, so the control registers were clocked 600 ps after the core registers. The divider
# is fed after the tree is built, from the point that brings the control registers level with them.
if {![info exists ::ctrl_divider_net]} {
    # Drive the control tree from a larger gate
    # The wrapper's ICGx1 gave the control tree's root a 147 ps edge. ICGx4 has the same function.
    $divider swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]

    set ::ctrl_divider_net [[$divider_clock getNet] getName]
    $divider_clock disconnect
    puts "ctrl clock: divider clock pin taken off $::ctrl_divider_net"

    # Keep the divider where placement put it
    # The tree builder moved the divider from the hub to the left channel, 80 to 250 um from most
    # control registers, which left the control tree's first wires with 150 to 190 ps edges (run
    # tile-route-5). It is held in place until the tree is built.
    $divider setPlacementStatus FIRM
    puts [format "ctrl clock: divider held at (%.1f, %.1f)" \
        [ord::dbu_to_microns [lindex [$divider getLocation] 0]] [ord::dbu_to_microns [lindex [$divider getLocation] 1]]]
    return
}

$divider setPlacementStatus PLACED
puts [format "ctrl clock: divider at (%.1f, %.1f) after the tree" \
    [ord::dbu_to_microns [lindex [$divider getLocation] 0]] [ord::dbu_to_microns [lindex [$divider getLocation] 1]]]

# Merge the tree builder's copies of the divider
# The tree builder splits a clock's sinks into a macro tree and a register tree, and where the root
# is a clock gate it can give one of them a copy of the gate. The copy takes the divider's open
# clock pin, and its output would carry core_clk instead of the generated ctrl_clk, so its loads go
# back to the divider's output and the copy is removed.
# The copy stands beside its loads, which can be far from the divider, so a buffer takes its place.
set divider_output [[$divider findITerm GCLK] getNet]
set copy_loads {}
foreach copy [$block getInsts] {
    if {![string match "clone_*u_ctrl_gate/u_icg" [$copy getName]]} {
        continue
    }
    set copy_output [[$copy findITerm GCLK] getNet]
    set loads [lmap iterm [$copy_output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
    set location [$copy getLocation]
    set load_names [lmap iterm $loads { $iterm getName }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $divider_output
    }
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_output
    lappend copy_loads [list $location $load_names]
}
estimate_parasitics -placement
set copies 0
foreach entry $copy_loads {
    lassign $entry location load_names
    set load_pins [lmap name $load_names { sta::find_pin $name }]
    incr copies
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name ctrl_clock_copy_$copies -net_name ctrl_clock_copy_$copies
    puts "ctrl clock: [llength $load_pins] loads of the divider's copy moved behind a buffer in its place"
}
estimate_parasitics -placement

# Buffer clock gates that drive their registers directly
# A gate whose branch went with a copy has no tree below it.
foreach gate [get_cells -hierarchical -filter "is_clock_gate"] {
    set output [get_pins -of_objects $gate -filter "direction == output"]
    set sinks [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    if {[llength $sinks] <= 8} {
        continue
    }
    set buffered 0
    foreach sink $sinks {
        if {[string match BUF* [get_property [get_cells -of_objects $sink] ref_name]]} {
            set buffered 1
            break
        }
    }
    if {$buffered} {
        continue
    }
    set name [get_full_name $gate]
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $sink]] getLocation] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
    }
    set centre [list [ord::dbu_to_microns [expr {round($x / [llength $sinks])}]] \
        [ord::dbu_to_microns [expr {round($y / [llength $sinks])}]]]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $sinks -location $centre \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
    puts "ctrl clock: [llength $sinks] registers of $name behind a buffer"
}

# Hang the control registers behind wire buffers on a near leaf
# The tree builder roots the control register tree in the left channel, between the AXI4-Lite port
# registers by the south edge and the register file in the hub, and can give a hub register a leaf
# buffer 100 um away, whose net repair_clock_nets then strings with wire buffers. Such a register
# came 102.2 ps after the control registers' mean on the estimate of run tile-route-16, against the
# 90.9 ps of port skew allowed. A register behind a wire buffer moves to the net of the nearest leaf
# buffer of the tree that drives registers of its own, if that buffer is within 30 um and not yet of
# the largest size, which the driver sizing below may still need, and wire buffers left without
# loads are removed.
# A register moves only to a leaf below the same clock gate as its wire buffer. Moved from a gate's
# wire buffer to the ungated tree, u_axi_regs/write_strobe lost its gating and loaded at every
# control edge in run tile-route-17, and sign-off's equivalence and gate-level runs failed on it.
proc ctrl_clock_root {inst} {
    while {[string match BUF* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return NULL
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
    }
    return $inst
}
proc ctrl_clock_is_control_register {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        return 0
    }
    if {![get_property $pin is_register_clock] || [get_property [get_cells -of_objects $pin] is_clock_gate]} {
        return 0
    }
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq "ctrl_clk"}]
}
set leaf_drivers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq "BUFx24_ASAP7_75t_L"} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [ctrl_clock_is_control_register $iterm]} {
            set root [ctrl_clock_root $inst]
            if {$root ne "NULL"} {
                lappend leaf_drivers [list $inst [$root getName]]
            }
            break
        }
    }
}
set rehomed 0
foreach inst [$block getInsts] {
    if {![string match *wire* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set root [ctrl_clock_root $inst]
    if {$root eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![ctrl_clock_is_control_register $iterm]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] register_x register_y
        set nearest NULL
        set nearest_distance [ord::microns_to_dbu 30.0]
        foreach entry $leaf_drivers {
            lassign $entry leaf leaf_root
            if {$leaf_root ne [$root getName]} {
                continue
            }
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $register_x) + abs($leaf_y - $register_y)}]
            if {$distance < $nearest_distance} {
                set nearest $leaf
                set nearest_distance $distance
            }
        }
        if {$nearest eq "NULL"} {
            continue
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr rehomed
        puts [format "ctrl clock: %s moved from behind %s to %s, %.1f um away" [[$iterm getInst] getName] \
            [$inst getName] [$nearest getName] [ord::dbu_to_microns $nearest_distance]]
    }
}

# Feed a far register from the top of its gate's tree
# A register behind a wire buffer with no leaf of its own gate within 30 um takes the net of the
# gate's first tree buffer, through a buffer of its own beside it. u_axi_regs/write_strobe stands
# 85 um from its gate u_axi_regs/_544_, whose leaves are on the far side, and came 100.6 ps after the
# control registers' mean through three wire buffers (clock-tree stage of commit a807ec7).
set fed 0
foreach inst [$block getInsts] {
    if {![string match *wire* [$inst getName]]} {
        continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set root [ctrl_clock_root $inst]
    if {$root eq "NULL" || ![string match ICG* [[$root getMaster] getName]] || [$root getName] eq [$divider getName]} {
        continue
    }
    set first NULL
    foreach iterm [[[$root findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set first [$iterm getInst]
        }
    }
    if {$first eq "NULL"} {
        continue
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT" || ![ctrl_clock_is_control_register $iterm]} {
            continue
        }
        set register [$iterm getInst]
        lassign [$register getLocation] register_x register_y
        $iterm disconnect
        $iterm connect [[$first findITerm Y] getNet]
        incr fed
        estimate_parasitics -placement
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [list [sta::find_pin [$iterm getName]]] \
            -location [list [ord::dbu_to_microns $register_x] [ord::dbu_to_microns $register_y]] \
            -buffer_name ctrl_clock_far_$fed -net_name ctrl_clock_far_$fed
        puts [format "ctrl clock: %s fed from %s through a buffer beside it" [$register getName] [$first getName]]
    }
}

set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match *wire* [$inst getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            continue
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr removed_total
    }
}
puts "ctrl clock: $rehomed control registers moved to a near leaf, $removed_total wire buffers removed"

# Bring the control tree's last drivers to their registers
# The tree builder placed the control tree's last buffers up to 45 um from their registers, and the
# wire repair then drove the registers over that distance with 53 to 59 ps edges at the fast corner
# after global routing, against the 60 ps clock pin limit at TT (u_axi_regs registers, commit 88155b8
# on tile-route-5's placement). A driver more than 15 um from the centre of its registers moves to
# that centre, and legalization after the timing repair places it.
# The wire repair's buffers, named wire and max_length, stay where it put them, halfway along a
# long wire. Moved to its two registers, one such buffer left 85 um of wire on a BUFx24's net, with
# a 66 ps edge at the slow corner on the estimate (trial of the clock-tree stage at commit d979ead).
# Moved 52.6 um to its one register, u_axi_regs/max_length12826 left 75 um of wire on the net of six
# control registers, which sign-off read at 73.4 ps at TT (run tile-route-19).
set moved 0
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match *wire* [$inst getName]] ||
        [string match *max_length* [$inst getName]]} {
        continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            set output $iterm
        }
    }
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set sinks {}
    set control 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            utl::error FLW 63 "ctrl clock: no timing pin for [$iterm getName]"
        }
        lappend sinks $iterm
        if {[get_property $pin is_register_clock]} {
            set clocks [get_property $pin clocks]
            if {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq "ctrl_clk"} {
                set control 1
            }
        }
    }
    if {!$control} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    set x [expr {$x / [llength $sinks]}]
    set y [expr {$y / [llength $sinks]}]
    lassign [$inst getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= [ord::microns_to_dbu 15.0]} {
        continue
    }
    $inst setLocation $x $y
    incr moved
    puts [format "ctrl clock: %s moved %.1f um to its %d loads at (%.1f, %.1f)" [$inst getName] \
        [ord::dbu_to_microns $distance] [llength $sinks] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "ctrl clock: $moved control tree drivers moved to their registers"

# Measure both trees
# The control tree is measured from the divider's output, which has no source now, and the core
# tree over its ungated registers.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}
set ctrl_sinks {}
set core_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        continue
    }
    if {[get_property [lindex $clocks 0] full_name] eq "ctrl_clk"} {
        lappend ctrl_sinks $pin
    } else {
        lappend core_sinks $pin
    }
}
set gate_output [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]
set ctrl_tree [expr {[mean_arrival $ctrl_sinks] - [get_property $gate_output arrival_max_rise]}]
set core_tree [mean_arrival $core_sinks]
puts [format "ctrl clock: %d control registers %.1f ps behind the divider, %d core registers at %.1f ps" \
    [llength $ctrl_sinks] $ctrl_tree [llength $core_sinks] $core_tree]

# Feed the divider from the tree net that arrives in time
# The divider's own delay and its input wire take about 45 ps. A second choice corrects the first by
# what it missed.
# The nets within 30 ps before the target are taken by their driver's distance from the divider, so
# that the divider's input wire stays short. Chosen by arrival alone, the tree's root net fed it over
# about 210 um with a 137 ps edge at its clock pin (run tile-route-5).
proc tree_net_before {block target divider} {
    lassign [$divider getLocation] divider_x divider_y
    set candidates {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set pin [get_pins [[$driver getInst] getName]/Y]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $target} {
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        lappend candidates [list $net $arrival [expr {abs($x - $divider_x) + abs($y - $divider_y)}]]
    }
    if {![llength $candidates]} {
        utl::error FLW 61 "ctrl clock: no tree net arrives by [format %.1f $target] ps"
    }
    set latest [lindex [lsort -real -decreasing -index 1 $candidates] 0 1]
    set near {}
    foreach candidate $candidates {
        if {[lindex $candidate 1] >= $latest - 30.0} {
            lappend near $candidate
        }
    }
    return [lrange [lindex [lsort -integer -index 2 $near] 0] 0 1]
}

set target [expr {$core_tree - $ctrl_tree - 45.0}]
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    lassign [tree_net_before $block $target $divider] best best_arrival
    $divider_clock disconnect
    $divider_clock connect $best
    estimate_parasitics -placement
    set ctrl_mean [mean_arrival $ctrl_sinks]
    puts [format "ctrl clock: divider fed from %s at %.1f ps, control registers at %.1f ps, core registers at %.1f ps" \
        [$best getName] $best_arrival $ctrl_mean $core_tree]
    set target [expr {$target - ($ctrl_mean - $core_tree)}]
}
unset ::ctrl_divider_net

# Check that every clock gate has its clock
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
        utl::error FLW 62 "ctrl clock: [$inst getName] has an open clock pin"
    }
}
