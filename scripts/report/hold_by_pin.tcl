# Hold slack at each register and SRAM input

# HOLD_ODB is read with HOLD_SDC at the one corner in CORNERS. With HOLD_SPEF the parasitics are
# read from it, else they are estimated from placement, or from global routes with HOLD_GRT=1.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc fail {message} {
    puts "hold by pin: FAIL $message"
    exit 1
}

foreach name {HOLD_ODB HOLD_SDC HOLD_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
if {[llength $::env(CORNERS)] != 1} {
    fail "CORNERS is '$::env(CORNERS)', one corner a session"
}
read_db $::env(HOLD_ODB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set source "extracted parasitics"
} elseif {[info exists ::env(HOLD_GRT)] && $::env(HOLD_GRT)} {
    estimate_parasitics -global_routing
    set source "global-route parasitics"
} else {
    estimate_parasitics -placement
    set source "placement parasitics"
}

# Name the kind of an endpoint
# A scan input counts as within its leaf when the flop that feeds it, through buffers, hangs on the
# same leaf clock net.
proc driver_through_buffers {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc endpoint_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set terminal [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        return sram
    }
    if {[string match ICG* [$master getName]]} {
        return gate
    }
    if {$terminal eq "SE"} {
        return scan_enable
    }
    if {$terminal eq "SI"} {
        set driver [driver_through_buffers [$iterm getNet]]
        if {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL"
                && [[[$driver getInst] findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
            return scan_leaf
        }
        return scan_other
    }
    if {[$iterm getNet] ne "NULL" && [driver_through_buffers [$iterm getNet]] eq "NULL"} {
        return port_input
    }
    return data
}

# Write each timed endpoint's hold slack
set handle [open $::env(HOLD_OUT) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm isClocked]} {
            continue
        }
        set pin [sta::find_pin [$iterm getName]]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
            continue
        }
        puts $handle [format "%s\t%s\t%s\t%.2f" [$iterm getName] [$master getName] [endpoint_kind $iterm] $slack]
        incr count
    }
}
close $handle
if {$count == 0} {
    fail "no timed endpoint in $::env(HOLD_ODB)"
}
puts "hold by pin: $count endpoints from $::env(HOLD_ODB) with $source, $::env(HOLD_SDC), corner $::env(CORNERS), in $::env(HOLD_OUT)"
