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
    return
}

# Merge the tree builder's copies of the divider
# The tree builder splits a clock's sinks into a macro tree and a register tree, and where the root
# is a clock gate it can give one of them a copy of the gate. The copy takes the divider's open
# clock pin, and its output would carry core_clk instead of the generated ctrl_clk, so its loads go
# back to the divider's output and the copy is removed.
set divider_output [[$divider findITerm GCLK] getNet]
foreach copy [$block getInsts] {
    if {![string match "clone_*u_ctrl_gate/u_icg" [$copy getName]]} {
        continue
    }
    set copy_output [[$copy findITerm GCLK] getNet]
    set loads [lmap iterm [$copy_output getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $divider_output
    }
    puts "ctrl clock: [llength $loads] loads of [$copy getName] moved to the divider's output"
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $copy_output
}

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
proc tree_net_before {block target} {
    set best ""
    set best_arrival -1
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
        if {$arrival <= $target && $arrival > $best_arrival} {
            set best $net
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        utl::error FLW 61 "ctrl clock: no tree net arrives by [format %.1f $target] ps"
    }
    return [list $best $best_arrival]
}

set target [expr {$core_tree - $ctrl_tree - 45.0}]
for {set attempt 1} {$attempt <= 2} {incr attempt} {
    lassign [tree_net_before $block $target] best best_arrival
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
