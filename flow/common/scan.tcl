# Scan insertion

source $::env(PROJECT_ROOT)/flow/common/procs.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Find the flip-flops
# ORFS sources this file twice. After the floorplan the flops are not placed yet and are swapped
# for their scan twins. After global placement they are stitched into chains by location.
set flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
        lappend flops $inst
    }
}
if {![llength $flops]} {
    utl::error FLW 20 "scan: no flip-flops found"
}
set placed [[lindex $flops 0] isPlaced]

# Swap each flip-flop for its scan twin
# swapMaster refuses a master with more pins, so each flop is rebuilt under its own name on the same
# nets. SE joins scan_en at once, and SI stays open until the chains are stitched.
if {!$placed} {
    set scan_enable [[$block findBTerm scan_en] getNet]

    # Drop the path exceptions on registers
    # Each flop is deleted and made again under its name. OpenSTA keeps an exception on a deleted flop
    # with an empty point list, which write_sdc then writes as a command that cannot be read. The
    # exceptions are dropped here and read again with the constraints after the swap.
    unset_path_exceptions -from [all_registers]
    unset_path_exceptions -to [all_registers]

    set swapped [dict create]
    foreach inst $flops {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
            utl::error FLW 21 "scan: [$inst getName] is a $master_name, which has no scan swap"
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} {
            utl::error FLW 22 "scan: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
        }

        set name [$inst getName]
        set module [$inst getModule]
        set connections {}
        foreach iterm [$inst getITerms] {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet] [$iterm getModNet]
        }
        odb::dbInst_destroy $inst

        set scan_inst [odb::dbInst_create $block $twin $name 0 $module]
        foreach {pin net module_net} $connections {
            set iterm [$scan_inst findITerm $pin]
            if {$net ne "NULL"} {
                $iterm connect $net
            }
            if {$module_net ne "NULL"} {
                $iterm connect $module_net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        dict incr swapped [$twin getName]
    }
    puts "scan: swapped [llength $flops] flip-flops for scan flip-flops"
    dict for {master_name count} $swapped {
        puts "scan:   $master_name $count"
    }

    # Read the exceptions again
    read_sdc $::env(FLOW_SDC)

    # Open the synthesized clock gates in shift
    # Synthesis ties the test enable of the gates that it infers low. They join scan_en, so every
    # gated flop shifts. A gate whose SE already has a driver, such as the divider's, is left alone.
    set opened 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set test_enable [$inst findITerm SE]
        set tie_net [$test_enable getNet]
        if {$tie_net eq "NULL"} {
            utl::error FLW 29 "scan: [$inst getName]/SE is open"
        }
        set driver [$tie_net getFirstOutput]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr opened
        if {[llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    puts "scan: $opened clock gates take scan_en on their test enable"
    return
}

# Trace a net back through buffers and inverters
# Returns the port or the driving pin that the trace ends on, as {port NAME} or {pin ITERM}.
proc scan_source {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return [list none [$net getName]]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list none [$inst getName]/A]
        }
    }
}

# Find the clock domain of a net
# The trace passes the clock gates whose test enable is scan_en, which synthesis inferred and which
# every flop behind them shares with its root. Any other gate, such as the control clock divider,
# starts a domain of its own, named after its output net.
proc scan_clock_root {net} {
    while {1} {
        lassign [scan_source $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind eq "none"} {
            utl::error FLW 30 "scan: clock net $source has no driver"
        }
        set inst [$source getInst]
        set master_name [[$inst getMaster] getName]
        if {![string match ICG* $master_name]} {
            utl::error FLW 31 "scan: clock [[$source getNet] getName] comes from [$inst getName], a $master_name"
        }
        if {[scan_source [[$inst findITerm SE] getNet]] ne [list port scan_en]} {
            return [[$source getNet] getName]
        }
        set net [[$inst findITerm CLK] getNet]
    }
}

# Pair the scan ports
# A chain is stitched for each scan_in bit that nothing reads yet, ending at the scan_out bit of the
# same index, which the RTL ties low. A bit that feeds the scan_in pin of a hardened block carries
# that block's own chain and is left alone.
set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} {
        utl::error FLW 23 "scan: scan_in\[$index\] has no scan_out\[$index\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_net_$index"]
        $scan_in connect $net
    }
    set readers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending next]
        foreach iterm [$next getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend readers $iterm
            }
        }
    }
    if {![llength $readers]} {
        lappend chains [list $index $scan_in $scan_out]
        continue
    }
    foreach iterm $readers {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock] || ![string match scan_in* [[$iterm getMTerm] getName]]} {
            utl::error FLW 24 "scan: scan_in\[$index\] already drives [$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    set reader [lindex $readers 0]
    puts "scan: scan_in\[$index\] feeds [[$reader getInst] getName]/[[$reader getMTerm] getName], a chain of that block"
}
if {![llength $chains]} {
    utl::error FLW 25 "scan: no free scan_in ports"
}

# Sort the flops by clock domain
# A flop whose D comes straight from an input port may be a synchronizer's first stage, as in the
# reset synchronizers. Such a flop may neither end a chain nor feed a lockup latch, because the
# crossing check would see that stage drive an output or a second register.
set domains [dict create]
set port_fed [dict create]
foreach inst $flops {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        utl::error FLW 26 "scan: [$inst getName] is a [[$inst getMaster] getName], not a scan flip-flop"
    }
    dict lappend domains [scan_clock_root [[$inst findITerm CLK] getNet]] $inst
    set data_net [[$inst findITerm D] getNet]
    if {$data_net ne "NULL" && [lindex [scan_source $data_net] 0] eq "port"} {
        dict set port_fed $inst 1
    }
}
set domain_order {}
dict for {domain members} $domains {
    lappend domain_order [list $domain [llength $members]]
    puts "scan: clock domain $domain, [llength $members] flip-flops"
}
set domain_order [lsort -integer -decreasing -index 1 [lsort -index 0 $domain_order]]

# Order the flops in a serpentine by bands, one domain after the other
# Bands of 16 rows (4.32 um) keep the steps inside a band about as long as the turns between bands
# at this flop density. The largest domain comes first, so the chains change clock at most once for
# each further domain.
set core [$block getCoreArea]
set band_height [um_to_dbu 4.32]
set order {}
foreach entry $domain_order {
    set domain [lindex $entry 0]
    set bands [dict create]
    foreach inst [dict get $domains $domain] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend bands [expr {($y - [$core yMin]) / $band_height}] [list $x $y $inst $domain]
    }
    set rightward 1
    foreach band [lsort -integer [dict keys $bands]] {
        set entries [lsort -integer -index 0 [dict get $bands $band]]
        if {!$rightward} {
            set entries [lreverse $entries]
        }
        lappend order {*}$entries
        set rightward [expr {!$rightward}]
    }
}

# Stitch each chain
# Every SI takes the QN of the flop before it, so the shifted data inverts at each stage. Where the
# chain changes clock, a lockup latch on the clock of the flop before it passes the bit on only when
# that clock falls, which gives the next flop half a shift cycle of hold whatever the skew between
# the two trees. The tie on scan_out is removed, and a buffer next to the last flop drives the port.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set chain_count [llength $chains]
set flop_count [llength $order]
set lockup_count 0
set first 0
for {set position 0} {$position < $chain_count} {incr position} {
    lassign [lindex $chains $position] index scan_in scan_out
    set length [expr {$flop_count / $chain_count + ($position < $flop_count % $chain_count)}]
    set members [lrange $order $first [expr {$first + $length - 1}]]
    incr first $length

    # Keep port-fed flops off the chain's end and off the lockup latches
    # Such a flop trades places with the nearest flop of its domain before it that is not port-fed.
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
            utl::error FLW 32 "scan: chain $index has no flop of $domain to take the place of [[lindex $entry 2] getName]"
        }
        puts "scan: chain $index puts [[lindex $candidate 2] getName] in place of the port-fed [[lindex $entry 2] getName]"
        set members [lreplace $members $swap $swap $entry]
        set members [lreplace $members $slot $slot $candidate]
    }

    set net [$scan_in getNet]
    set box [$scan_in getBBox]
    set previous [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NULL ""]
    set wire 0
    set lockups 0
    set chain_domains {}
    foreach entry $members {
        lassign $entry x y inst domain
        lassign $previous previous_x previous_y previous_inst previous_domain
        if {$previous_domain ne "" && $domain ne $previous_domain} {
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$lockup_count"]
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_net_$lockup_count"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$previous_inst getLocation]
            $latch setPlacementStatus PLACED
            puts "scan: chain $index [$latch getName] from $previous_domain to $domain after [$previous_inst getName]"
            incr lockup_count
            incr lockups
        }
        if {$domain ni $chain_domains} {
            lappend chain_domains $domain
        }
        [$inst findITerm SI] connect $net
        incr wire [expr {abs($x - $previous_x) + abs($y - $previous_y)}]
        set previous $entry

        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_net_[$inst getName]"]
            $output connect $net
        }
    }

    # Remove the tie on scan_out
    # Until global placement removes it, a synthesis buffer sits between the tie and the port, and
    # goes with the tie.
    set port_net [$scan_out getNet]
    set tie_net $port_net
    while {$tie_net ne "NULL"} {
        set iterms [$tie_net getITerms]
        if {[llength $iterms] != 1 || [llength [$tie_net getBTerms]] > ($tie_net eq $port_net)} {
            utl::error FLW 27 "scan: [$scan_out getName] is not tied off alone, [$tie_net getName] has\
                [llength $iterms] pins and [llength [$tie_net getBTerms]] ports"
        }
        set driver [[lindex $iterms 0] getInst]
        set master_name [[$driver getMaster] getName]
        if {![regexp {^(TIE|BUF)} $master_name]} {
            utl::error FLW 27 "scan: [$scan_out getName] is driven by [$driver getName], a $master_name"
        }
        set next_net NULL
        if {[string match BUF* $master_name]} {
            set next_net [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        if {$tie_net ne $port_net} {
            odb::dbNet_destroy $tie_net
        }
        set tie_net $next_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    lassign [[lindex $members end 2] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set box [$scan_out getBBox]
    incr wire [expr {abs(([$box xMin] + [$box xMax]) / 2 - [lindex $previous 0]) \
                     + abs(([$box yMin] + [$box yMax]) / 2 - [lindex $previous 1])}]

    puts "scan: chain $index [$scan_in getName] -> [$scan_out getName], $length flip-flops, $lockups lockup latches,\
        domains [join $chain_domains {, }], [um $wire] um estimated wire,\
        first [[lindex $members 0 2] getName], last [[lindex $members end 2] getName]"
}

# Check the scan pins
set open {}
foreach inst $flops {
    foreach pin {SI SE} {
        if {[[$inst findITerm $pin] getNet] eq "NULL"} {
            lappend open "[$inst getName]/$pin"
        }
    }
}
if {[llength $open]} {
    utl::error FLW 28 "scan: [llength $open] scan pins are open, first [lrange $open 0 4]"
}
puts "scan: $flop_count scan flip-flops in $chain_count chains over [dict size $domains] clock domains,\
    $lockup_count lockup latches, every SI and SE connected"

# Run the stage checks on the stitched design
# This file takes the partition's placement hook, so it runs the checks that the hook runs elsewhere.
source $::env(PROJECT_ROOT)/flow/common/place_checks.tcl
