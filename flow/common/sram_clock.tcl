# SRAM clock pins on the register tree

set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net before the tree is built
# The tree builder gives macros a tree of their own and clocked the SRAMs well ahead of the flops,
# which cost hold buffers on every SRAM input. The pins are hung on the register tree afterwards.
if {![info exists ::sram_clock_pins]} {
    set ::sram_clock_pins {}
    foreach inst [$block getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [$inst findITerm clk]
        set net [$pin getNet]
        if {$net eq "NULL"} {
            utl::error FLW 40 "sram clock: [$inst getName]/clk is open"
        }
        lappend ::sram_clock_pins [list $pin [$net getName]]
        $pin disconnect
    }
    puts "sram clock: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
    return
}

# Find the leaf nets of the free-running tree
# A leaf net is driven by a tree buffer and reaches flip-flops only. Nets below a clock gate are left
# out, because an SRAM must see every edge.
proc reaches_root_ungated {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 1
        }
        set master_name [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)} $master_name]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
    }
}

set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set flops 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            incr flops
        }
    }
    if {$flops == 0 || ![reaches_root_ungated $net]} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend leaves [list $net $x $y]
}
if {![llength $leaves]} {
    utl::error FLW 41 "sram clock: no ungated leaf net of the register tree"
}

# Drive each SRAM clock pin through a chain of buffers
# The clock pins sit at the far end of the bank row, 90 um and more from any register, so a leaf net
# would reach them with far too slow an edge. Each pin gets a chain of buffers at most 45 um apart,
# fed from the net that many levels above the nearest leaf, so the SRAM sits at the registers' depth.
# The climb stops below the clock port's own net, which has one load, the root buffer.
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set step [ord::microns_to_dbu 45.0]

proc driver_location {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [[$driver getInst] getLocation]
}

set index 0
foreach entry $::sram_clock_pins {
    lassign $entry pin original_name
    lassign [$pin getAvgXY] found pin_x pin_y
    if {!$found} {
        utl::error FLW 42 "sram clock: [[$pin getInst] getName]/clk has no shape"
    }

    # Find the nearest leaf
    set best ""
    set best_distance -1
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Climb until the chain below matches the depth
    # A net k levels above the leaves has k buffers below it on the registers' side, so the chain may take as many.
    set source [[[$best getFirstOutput] getInst] findITerm A]
    set source [$source getNet]
    set levels 1
    while {1} {
        lassign [driver_location $source] source_x source_y
        set length [expr {abs($source_x - $pin_x) + abs($source_y - $pin_y)}]
        set needed [expr {max(1, int(ceil(double($length) / $step)))}]
        set driver [$source getFirstOutput]
        if {$needed <= $levels || $driver eq "NULL"} {
            break
        }
        set parent [[[$driver getInst] findITerm A] getNet]
        if {$parent eq "NULL" || [llength [$parent getBTerms]]} {
            break
        }
        set source $parent
        incr levels
    }

    # Place the chain along the path to the pin
    # The path runs across to the SRAM's pin channel and then up beside the pin edge.
    set macro_box [[$pin getInst] getBBox]
    set channel_x [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $pin_x - [$buffer_master getWidth] - 200 : $pin_x + 200}]
    set across [expr {abs($channel_x - $source_x)}]
    set total [expr {$across + abs($pin_y - $source_y)}]
    set net $source
    for {set stage 1} {$stage <= $needed} {incr stage} {
        set distance [expr {$total * $stage / $needed}]
        if {$distance <= $across} {
            set x [expr {$source_x + ($channel_x > $source_x ? $distance : -$distance)}]
            set y $source_y
        } else {
            set x $channel_x
            set y [expr {$source_y + ($pin_y > $source_y ? 1 : -1) * ($distance - $across)}]
        }
        set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_${index}_$stage"]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "sram_clock_net_${index}_$stage"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        $buffer setLocation $x [expr {$y - [$buffer_master getHeight] / 2}]
        $buffer setPlacementStatus PLACED
    }
    $pin connect $net
    puts "sram clock: [[$pin getInst] getName]/clk through $needed buffers over\
        [format %.1f [ord::dbu_to_microns $total]] um from [$source getName], $levels levels above the leaf cells"
    incr index
}
unset ::sram_clock_pins
