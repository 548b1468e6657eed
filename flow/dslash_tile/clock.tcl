# dslash_tile clock tree follow-up

# Hang the SRAM clock pins on the register tree
source $::env(PROJECT_ROOT)/flow/common/sram_clock.tcl

# Buffer the wire from the clock pin to the root buffer
# The root buffer stands at the middle of its sinks, and the wire from the pin corner is too long
# for the 60 ps clock transition limit at the end-of-life corner.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 60

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer each partition's clock pin
# The tree reaches the partitions over long macro-tree wires, with edges of up to 174 ps at their
# clock pins. A buffer at each pin restores the edge for the partition's own tree.
foreach partition [get_cells -filter "ref_name == dslash_rhs" u_rhs*] {
    set name [get_full_name $partition]
    set pin [[ord::get_db_block] findInst $name]
    lassign [[$pin findITerm core_clk] getAvgXY] found x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name/core_clk] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${name}_clock_buffer -net_name ${name}_clock
}

# Read the partitions' insertion
# The partition's abstract gives its registers' mean clock arrival behind its clock pin at the slow
# corner.
set insertion_file $::env(PARTITION_ABSTRACT)/dslash_rhs_slow.insertion
if {![file exists $insertion_file]} {
    utl::error FLW 65 "clock: no partition insertion file $insertion_file"
}
set handle [open $insertion_file]
set line [gets $handle]
close $handle
if {![regexp {^register_mean_ps ([0-9.]+) registers ([0-9]+)$} $line -> partition_insertion partition_registers]} {
    utl::error FLW 66 "clock: cannot read '$line' in $insertion_file"
}
puts [format "clock: partition registers at a mean of %.1f ps behind the pin (%d registers)" \
    $partition_insertion $partition_registers]

proc top_register_mean {} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] full_name] ne "core_clk"} {
            continue
        }
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / max(1, $count)}]
}

# Bring the top's registers level with the latest partition
# The clock-tree estimate times the top's tree on placement parasitics, and the routed top came out
# 0.95 times that estimate (run tile-route-18: the top's registers 664.2 ps on the estimate and 633.7
# routed, the partitions' pins 386.8 to 409.2 ps and 370.2 to 387.4 routed), while a partition's own
# tree behind its pin is routed already. Levels are therefore compared on that routed forecast. The
# partitions furthest from the root, u_rhs0 and u_rhs3, came 31 ps after the top's registers routed
# (tile-route-18), and flat timing, which reads port budgets from a register near the mean of every
# register, the partitions' included, then found the stream inputs 17 ps shorter than the top alone
# (-11.7 ps flat against +5.1 ps at the top's sign-off). While the latest partition is forecast at
# least half a stage after the top's registers, every branch of the top gets one more buffer: the
# register tree ahead of its root buffer, and each clock gate on the core tree ahead of its clock
# pin. The control divider is fed afterwards from the core registers' new mean, so the control
# registers follow.
proc routed_forecast {arrival} {
    return [expr {0.95 * $arrival}]
}
proc partition_forecast {name insertion} {
    return [expr {[routed_forecast [get_property [get_pins $name/core_clk] arrival_max_rise]] + $insertion}]
}
proc top_branch_pins {} {
    set block [ord::get_db_block]
    set pins {}
    set root [$block findInst clkbuf_regs_0_core_clk]
    if {$root eq "NULL"} {
        utl::error FLW 87 "clock: no register tree root clkbuf_regs_0_core_clk"
    }
    lappend pins [get_pins clkbuf_regs_0_core_clk/A]
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        # A gate behind another gate, the control divider among them, moves with that gate
        set gated 0
        while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
            set driver [[$net getFirstOutput] getInst]
            if {[string match ICG* [[$driver getMaster] getName]]} {
                set gated 1
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
        if {!$gated} {
            lappend pins [get_pins [$inst getName]/CLK]
        }
    }
    return $pins
}
estimate_parasitics -placement
set top_stages 0
while {1} {
    set top_forecast [routed_forecast [top_register_mean]]
    set latest ""
    set latest_forecast 0.0
    foreach partition [get_cells -filter "ref_name == dslash_rhs" u_rhs*] {
        set name [get_full_name $partition]
        set forecast [partition_forecast $name $partition_insertion]
        if {$forecast > $latest_forecast} {
            set latest $name
            set latest_forecast $forecast
        }
    }
    puts [format "clock: top registers forecast at %.1f ps, the latest partition %s at %.1f ps, %d top stages" \
        $top_forecast $latest $latest_forecast $top_stages]
    # One stage moves the top by about 16 ps on the estimate
    if {$latest_forecast - $top_forecast < 8.0 || $top_stages >= 3} {
        break
    }
    incr top_stages
    set branches 0
    foreach pin [top_branch_pins] {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name top_clock_delay_${top_stages}_$branches -net_name top_clock_delay_${top_stages}_$branches
        incr branches
    }
    puts "clock: top stage $top_stages on $branches branches"
    estimate_parasitics -placement
}

# Feed the control clock divider
source $::env(BLOCK_FLOW)/ctrl_clock.tcl
estimate_parasitics -placement

# Size the tree's drivers for the clock transition limit
source $::env(PROJECT_ROOT)/flow/common/clock_drivers.tcl

# Bring the partitions' registers level with the top's
# A partition that is early on the routed forecast gets delay buffers ahead of its pin buffer.
# Without them the partitions' registers were 31 to 45 ps ahead of the top's (run tile-route-2),
# which the flow's hold margins on the stream inputs stood in for. The middle of the Liberty view's earliest and latest
# sink, taken in run tile-route-4, lay 25 ps below the registers' mean, so the partitions ended that
# much later than the top's registers, and flat setup read the vector tag's paths 27 ps worse than
# the top alone.
estimate_parasitics -placement
foreach partition [get_cells -filter "ref_name == dslash_rhs" u_rhs*] {
    set name [get_full_name $partition]
    set pin [get_pins $name/core_clk]
    set pin_buffer [[[[[[ord::get_db_block] findInst $name] findITerm core_clk] getNet] getFirstOutput] getInst]
    set location [$pin_buffer getLocation]
    set added 0
    while {1} {
        set top_mean [routed_forecast [top_register_mean]]
        set partition_mean [partition_forecast $name $partition_insertion]
        set early [expr {$top_mean - $partition_mean}]
        puts [format "clock: %s registers forecast at %.1f ps, the top's at %.1f ps, %d delay buffers" \
            $name $partition_mean $top_mean $added]
        # One delay buffer moves a partition by about 21 ps, so a partition less than half of
        # that early stays as it is.
        if {$early < 11.0 || $added >= 6} {
            break
        }
        incr added
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$pin_buffer getName]/A] \
            -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
            -buffer_name ${name}_clock_delay_$added -net_name ${name}_clock_delay_$added
        estimate_parasitics -placement
    }
}

# Order the scan chains by leaf clock net
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
estimate_parasitics -placement

# Buffer the scan mode port
# The placer's port buffering passes over inputs under case analysis, and the flow holds scan_mode at
# 0, so the port drove the four partitions, the control clock gate and the reset bypasses on one
# unbuffered net: 1,460 ps at the gate's SE after the tree (run tile-route-2). The port gets a
# buffer here, which the next step moves beside it, and slew repair sees the net with the case
# analysis lifted.
set scan_mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
set scan_mode_loads [get_pins -of_objects [get_nets [$scan_mode_net getName]] -filter "direction == input"]
if {![llength $scan_mode_loads]} {
    utl::error FLW 60 "clock: scan_mode drives no pin"
}
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $scan_mode_loads \
    -buffer_name scan_mode_port_buffer -net_name scan_mode_buffered

# Move the port buffers beside their ports
source $::env(BLOCK_FLOW)/port_buffers.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design_helper
set_case_analysis 0 [get_ports scan_mode]

# Useful skew for the vector tag's counters and flags and for the site count
# The vector tag's paths run from vec_data into the site and plane counters of u_vector_distribution.
# Their budget counts from the registers' mean arrival, and the counters sat on an early branch of the
# tree: at sign-off the reference arrived at 609.4 ps and the counters at 515.5 ps (run
# tile-route-5, -26.0 ps on 30 endpoints), and at global route of a trial with the slow corner alone
# at 638.1 and 543.9 ps (-55.2 ps). Buffers in series ahead of the counters' clock pins, about 18 ps
# each at the slow corner, move them toward 25 ps after that mean, at most two, so at most 34 ps
# after it on the estimate. A fixed pair put the counters 51.7 ps after the port registers' mean in
# run tile-route-15, over the port-register skew limit of 45.45 ps, because on that tree they sat
# after the mean already. The repair below then sees the paths that start at the counters and the
# hold from vec_data into them.
# The target was 10 ps after the mean until tile-route-18, where the worst stream-input endpoints
# sat 8 to 16 ps after the top's registers' mean routed and took no buffer: the site count
# u_result_collection/sites_done from res_ready (+5.1 ps at the top's sign-off) and the flag
# u_vector_distribution/fill_open from vec_data (-6.1 ps flat), with the plane counters next. The
# site count and fill_open take the step as well. Every path that starts at them had 257 ps or more
# there (flat timing at SS_EOL on that run's routed databases).
# The four completed flags take the same step. They load from vec_data, vec_valid and the site
# counters, and in tile-eco-2 they were the flat timing's worst endpoints: clocked at 515.5 ps
# against a reference register at 611.5 ps, -6.0 ps flat and +10.1 ps at the top's sign-off, while
# every path that starts at them had 561 ps or more (an OpenSTA run at SS_EOL on that run's routed
# database).
set skew_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(u_vector_distribution/((site|plane|completed)\\?\[|fill_open\$)|u_result_collection/sites_done\\?\[)} \
            [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        utl::error FLW 68 "useful skew: no clock at [$inst getName]"
    }
    dict lappend skew_pins [[$clock_pin getNet] getName] $clock_pin
}
if {![dict size $skew_pins]} {
    utl::error FLW 69 "useful skew: no vector tag counter or flag and no site count"
}
set skew_count 0
set skew_reference [top_register_mean]
dict for {net iterms} $skew_pins {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
    }
    set location [list [ord::dbu_to_microns [expr {$x / [llength $iterms]}]] \
        [ord::dbu_to_microns [expr {$y / [llength $iterms]}]]]
    set pins [lmap iterm $iterms {sta::find_pin [$iterm getName]}]
    set arrival 0.0
    foreach pin $pins {
        set arrival [expr {$arrival + [get_property $pin arrival_max_rise]}]
    }
    set arrival [expr {$arrival / [llength $pins]}]
    set stages [expr {max(0, min(2, round(($skew_reference + 25.0 - $arrival) / 18.0)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pins -location $location \
            -buffer_name tag_skew_${skew_count}_$stage -net_name tag_skew_${skew_count}_$stage
    }
    incr skew_count
    puts [format "useful skew: %d counters on %s at %.1f ps, the top's registers at %.1f ps, %d buffers" \
        [llength $iterms] $net $arrival $skew_reference $stages]
}
estimate_parasitics -placement

# Size the drivers of the nets that the steps above added
source $::env(PROJECT_ROOT)/flow/common/clock_drivers.tcl

# Report the spread of each clock's register arrivals
foreach clock_name {core_clk ctrl_clk} {
    set arrivals {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_property [lindex $clocks 0] full_name] eq $clock_name} {
            lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
        }
    }
    if {![llength $arrivals]} {
        utl::error FLW 75 "clock spread: no register on $clock_name"
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + [lindex $arrival 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    puts [format "clock spread: %s %d registers at a mean of %.1f ps, earliest %.1f ps at %s, latest %.1f ps at %s" \
        $clock_name [llength $arrivals] $mean {*}[lindex $arrivals 0] {*}[lindex $arrivals end]]
}

# Read the constraints against the finished tree
# Port budgets count from a register near the mean clock arrival, and the constraints pick that
# register when they are read. Read before the edits above, they took a link staging register that
# the partitions' pin buffers and the port buffers then left 19 ps after the mean at FF and 38 ps
# at SS_EOL (run tile-route-8), so the flow timed the stream inputs later than sign-off does. They
# are read once, here, because a port's referenced input delay cannot be replaced in a session.
# ORFS has unset SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold against the tree
# New buffers may reach half the design's cells, not a fifth, which the hold chains of BUFx2 on the
# link inputs and the scan paths once needed.
# The repair runs in two passes. With the slow and fast corners loaded together, the divided control
# clock takes its latency up to the divider from the fast corner at the slow one as well, so paths
# into the control registers read up to 165 ps worse than with the slow corner alone (run
# tile-route-5). The first pass times every path and mends the long AXI paths, but it stops on
# those and left the vector tag's paths short (-65.8 ps at global route, slow corner alone). The
# second pass leaves setup into ctrl_clk out, so that it reaches the paths that sign-off, one corner
# at a time, sees missing. With ctrl_clk left out of both passes, the AXI paths read -270.6 ps at
# global route with the slow corner alone, behind a chain of 13 wire buffers.
source $::env(BLOCK_FLOW)/control_paths.tcl
repair_timing_helper -setup -max_buffer_percent 50

# Repair hold with the library's hold cells
# The don't-use list takes every xp cell, the hold cells HB1xp67 to HB4xp67 among them, so hold
# repair built chains of BUFx2: 7,336 hold buffers at the clock tree in run tile-route-8. The RVT and
# LVT hold cells are freed for this repair alone, and buffer pruning, which hides them from the
# resizer, is lifted for it. HB4xp67 (RVT) gives about 38 ps at FF where BUFx2 gives 17 ps. Driving
# one pin, its output edge is about 53 ps at SS_EOL, half the data transition limit, and later slew
# repair and sign-off hold it to that limit like any other cell.
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
set_opt_config -disable_buffer_pruning true

# Find the scan paths within one leaf
# A scan input fed by a flop on its own leaf clock net has 10 to 15 ps of hold at FF before any
# repair (clock to output, less hold time and uncertainty), and routing moved scan paths by 3 ps or
# less in 95 of 100 (run tile-route-8, hold at FF from the clock tree to sign-off). These inputs
# are repaired to 5 ps, the floor that sign-off must keep, and every other path to 15 ps, which
# covers what routing moves elsewhere.
set leaf_scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [scan_order_source [[$inst findITerm SI] getNet]] kind source
    if {$kind eq "pin" && [[$source getMTerm] getName] eq "QN"
            && [[[$source getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
        lappend leaf_scan_inputs [get_pins [$inst getName]/SI]
    }
}
puts "hold: [llength $leaf_scan_inputs] scan inputs fed from their own leaf"
set_false_path -hold -to $leaf_scan_inputs
repair_timing -hold -hold_margin 15 -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 50 -verbose
unset_path_exceptions -hold -to $leaf_scan_inputs
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -max_buffer_percent 50 -verbose
set_opt_config -disable_buffer_pruning false
set_dont_use $hold_cells
leave_out_control_setup
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_buffer_percent 50 -verbose
take_in_control_setup
detailed_placement

# Take nets that span a partition below its top edge round it through the hub
# No horizontal layer crosses a partition, and the strips below the lower ones are blocked, so a net
# whose pins all lie beside a partition, on both sides of it and lower than its top edge, can only
# run up one channel, along the hub and down the other. Its bounding box then holds no such route,
# and the global router, which searches near that box, did not find it: in tile-route-18 the
# repaired scan_en net from a buffer in the channel at 347 um to one in the channel at 175 um, both
# at 23.6 um, ended with 292 overflows below u_rhs1 after 30 extra iterations (GRT-0116). Such a net
# gets two buffers at the hub's edge above the partition, one over the driver and one over the far
# loads, so that each of its three pieces runs straight along a channel or the hub. The step reads
# legalized positions, because a repair buffer stands over a partition until it is legalized.
set detour_count 0
set block [ord::get_db_block]
foreach partition [get_cells -filter "ref_name == dslash_rhs" u_rhs*] {
    set box [[$block findInst [get_full_name $partition]] getBBox]
    set hub_y [expr {[ord::dbu_to_microns [$box yMax]] + 2.0}]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set near {}
        set far {}
        set inside 1
        set pins {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found || $y <= [$box yMin] || $y >= [$box yMax]} {
                set inside 0
                break
            }
            lappend pins [list $iterm $x]
            if {[$iterm isOutputSignal]} {
                set driver [list $iterm $x]
            }
        }
        if {!$inside || $driver eq "" || [llength $pins] < 2} {
            continue
        }
        set driver_left [expr {[lindex $driver 1] < [$box xMin]}]
        set driver_right [expr {[lindex $driver 1] > [$box xMax]}]
        if {!$driver_left && !$driver_right} {
            continue
        }
        foreach pin $pins {
            lassign $pin iterm x
            if {$iterm eq [lindex $driver 0]} {
                continue
            }
            if {($driver_left && $x > [$box xMax]) || ($driver_right && $x < [$box xMin])} {
                lappend far $pin
            }
        }
        if {![llength $far]} {
            continue
        }
        set far_x 0
        foreach pin $far {
            incr far_x [lindex $pin 1]
        }
        set far_x [ord::dbu_to_microns [expr {$far_x / [llength $far]}]]
        set driver_x [ord::dbu_to_microns [lindex $driver 1]]
        set name [$net getName]
        set far_pins [lmap pin $far {sta::find_pin [[lindex $pin 0] getName]}]
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $far_pins -location [list $far_x $hub_y] \
            -buffer_name detour_${detour_count}_far -net_name detour_${detour_count}_far
        # insert_buffer appends a number to the names, so the far buffer is found from its loads
        set far_buffer ""
        foreach iterm [[[lindex $far 0 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set far_buffer [$iterm getInst]
            }
        }
        if {$far_buffer eq "" || ![string match *detour_${detour_count}_far* [$far_buffer getName]]} {
            utl::error FLW 86 "partition detour: no far buffer on $name"
        }
        insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins [$far_buffer getName]/A] \
            -location [list $driver_x $hub_y] -buffer_name detour_${detour_count}_near -net_name detour_${detour_count}_near
        puts [format "partition detour: %s, %d of its loads beyond %s, by buffers at (%.1f, %.1f) and (%.1f, %.1f)" \
            $name [llength $far] [get_full_name $partition] $driver_x $hub_y $far_x $hub_y]
        incr detour_count
    }
}
puts "partition detour: $detour_count nets taken round a partition"

detailed_placement
check_placement -verbose
