# Detailed route of an ECO's changed nets, in a session of its own
#
# eco_procs.tcl runs this script once an attempt. The session loads ECO_ROUTE_ODB from the results
# folder: the ECO's database after incremental global routing, with the changed nets' wires removed
# and their guides in place. It ends in one of two ways, which it writes to ECO_ROUTE_STATUS:
#   routed  the route ended clean; the rows are filled and 5_route.odb is written
#   retry   some nets have to be routed again; their wires are removed and ECO_ROUTE_ODB is written
#           over for the next attempt
#
# Why a new session each time: a second detailed_route in one session keeps the router's design from
# the first one. In run tile-route-7 the first route stopped on DRT-1231 ten minutes in, the second
# started without reading the design again, and it ended on 28 shorts, each between a changed net and
# an untouched one, that 40 more iterations did not move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ROUTE_ODB)] 5_route.sdc
set block [ord::get_db_block]
set attempt $::env(ECO_ROUTE_ATTEMPT)
set stem $::env(ECO_ROUTE_NAME)

proc write_status {status} {
    set file [open $::env(ECO_ROUTE_STATUS) w]
    puts $file $status
    close $file
}

# Find a net by the name that the router prints, which escapes the brackets of bus bits
proc find_named_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
        utl::error FLW 78 "eco route: no net $name in the database"
    }
    return $net
}

# Every changed net needs a guide
# The router would leave a net without guides unrouted, so the session stops first.
set changed_file [open $::env(ECO_ROUTE_CHANGED)]
set changed [lsearch -all -inline -not -exact [split [read $changed_file] \n] {}]
close $changed_file
set unguided 0
foreach name $changed {
    set net [find_named_net $block $name]
    if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
        puts "eco route: $name has neither wires nor guides"
        incr unguided
    }
}
if {$unguided} {
    utl::error FLW 79 "eco route: $unguided changed nets have no guides in [file tail $::env(ECO_ROUTE_ODB)]"
}

# Lift the spacing rule of the clock nets
# The router reads the clock wires that taper at their pins with the doubled spacing of the rule, so
# it finds markers against the rails that the routed database does not have (114 on M1 and M2 in the
# partition). Repairing them rerouted core_clk without its port (DRT-0206). The ECO changes no clock
# net, so the rule is lifted while the router runs and set back after it. Rules named in
# ECO_ROUTE_KEEP_RULES are rules of changed data nets and stay.
set keep [expr {[info exists ::env(ECO_ROUTE_KEEP_RULES)] ? $::env(ECO_ROUTE_KEEP_RULES) : {}}]
set ruled {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ni $keep} {
        lappend ruled $net $rule
        $net setNonDefaultRule NULL
    }
}

set started [clock seconds]
set report $::env(REPORTS_DIR)/${stem}_drc_$attempt.rpt
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report -verbose 1} message]
set log [utl::teeStringEnd]
set minutes [expr {([clock seconds] - $started) / 60}]
foreach {net rule} $ruled {
    $net setNonDefaultRule $rule
}

# Nets to route again
# A pin of an untouched net can be left without an access point next to a new cell (DRT-1231): that
# net loses its wires. A route that ends with markers gives every signal net named in them back to the
# next attempt, the untouched net of a short as well as the changed one.
set reroute {}
if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
        error $message
    }
    foreach {match pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$split - 1}]]]]
        }
        if {$inst ne "NULL"} {
            set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        } else {
            set net [[$block findBTerm [string map {\\ ""} $pin]] getNet]
        }
        puts "eco route: $pin has no access point, net [$net getName] loses its wires"
        lappend reroute $net
    }
} else {
    set violations [drt::detailed_route_num_drvs]
    puts "eco route: attempt $attempt took $minutes min, $violations violations"
    if {$violations > 0} {
        set markers [open $report]
        set text [read $markers]
        close $markers
        foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
            set net [find_named_net $block $name]
            if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[lsearch -exact $reroute $net] < 0} {
                lappend reroute $net
            }
        }
        if {![llength $reroute]} {
            utl::error FLW 70 "eco route: $violations violations, none on a signal net"
        }
        puts "eco route: [llength $reroute] nets in the markers lose their wires"
    } elseif {![design_is_routed]} {
        utl::error FLW 70 "eco route: the route left unrouted nets"
    }
}

if {[llength $reroute]} {
    set changed_file [open $::env(ECO_ROUTE_CHANGED) a]
    foreach net $reroute {
        if {[$net getName] ni $changed} {
            puts $changed_file [$net getName]
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    close $changed_file
    write_db $::env(RESULTS_DIR)/[file tail $::env(ECO_ROUTE_ODB)]
    write_status retry
    exit
}

# Fill and check the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_status routed
