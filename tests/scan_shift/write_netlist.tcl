# Scan chain trace and netlist

set odb_file $::env(SCAN_ODB)
set out_dir $::env(SCAN_OUT)

proc fail {message} {
    puts "scan-shift: FAIL $message"
    exit 1
}

read_db $odb_file
set block [ord::get_db_block]

# Read the chains of the hardened blocks
# Each line gives a block's master, its chain index, length and polarity, from the block's own trace.
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)]} {
    set chain_file [open $::env(SCAN_BLOCK_CHAINS)]
    foreach line [split [string trim [read $chain_file]] \n] {
        lassign $line master_name index length inverted
        dict set block_chains $master_name $index [list $length $inverted]
    }
    close $chain_file
}

# Collect the scan flip-flops and lockup latches
set scan_flops [dict create]
set lockups [dict create]
set block_insts {}
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[string match DLL* $master_name]} {
        dict set lockups [$inst getName] 0
    } elseif {[$master isBlock] && [dict exists $block_chains $master_name]} {
        lappend block_insts $inst
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name] && [lsearch -exact $physical_only $master_name] < 0} {
        lappend physical_only $master_name
    }
}
if {![dict size $scan_flops]} {
    fail "$odb_file has no SDFH scan flip-flops"
}
puts "scan-shift: [dict size $scan_flops] scan flip-flops, [dict size $lockups] lockup latches and\
    [llength $block_insts] hardened blocks with chains in $odb_file"

# Find the scan loads of a net
# The search passes through buffers and inverters only, so functional fanout is left behind. It
# returns each SI pin, lockup latch, scan_in pin of a hardened block or scan_out port that it
# reaches, with the inversions on the way.
proc scan_loads {net inverted} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inverted]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master_name]} {
            if {$pin eq "SI"} {
                lappend found [list flop [$inst getName] $inverted]
            }
        } elseif {[string match DLL* $master_name]} {
            if {$pin eq "D"} {
                lappend found [list lockup [$inst getName] $inverted]
            }
        } elseif {[$master isBlock]} {
            if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                lappend found [list block "[$inst getName] $index" $inverted]
            }
        } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
            set next_inverted [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_loads [$output getNet] $next_inverted]
                }
            }
        }
    }
    return $found
}

# Trace each chain from its scan_in port
set chain_file [open $out_dir/chains.txt w]
set chain_count 0
set traced 0
set blocks_used [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set inverted 0
    set members {}
    set length 0
    set chain_lockups 0
    set segments {}
    while {1} {
        set loads [scan_loads $net $inverted]
        if {[llength $loads] != 1} {
            set after [expr {[llength $members] ? "after [lindex $members end]" : "at scan_in\[$index\]"}]
            fail "chain $index $after reaches [llength $loads] scan loads: [lrange $loads 0 3]"
        }
        lassign [lindex $loads 0] kind name inverted
        switch $kind {
            port {
                if {$name ne "scan_out\[$index\]"} {
                    fail "chain $index ends at $name"
                }
                break
            }
            flop {
                if {[dict get $scan_flops $name]} {
                    fail "$name is reached twice"
                }
                dict set scan_flops $name 1
                lappend members $name
                incr length
                set inverted [expr {!$inverted}]
                set net [[[$block findInst $name] findITerm QN] getNet]
            }
            lockup {
                if {[dict get $lockups $name]} {
                    fail "$name is reached twice"
                }
                dict set lockups $name 1
                incr chain_lockups
                set net [[[$block findInst $name] findITerm Q] getNet]
            }
            block {
                lassign $name inst_name block_index
                set inst [$block findInst $inst_name]
                set master_name [[$inst getMaster] getName]
                if {![dict exists $block_chains $master_name $block_index]} {
                    fail "chain $index enters $inst_name/scan_in\[$block_index\], which has no traced chain"
                }
                if {[dict exists $blocks_used $inst_name $block_index]} {
                    fail "$inst_name chain $block_index is reached twice"
                }
                dict set blocks_used $inst_name $block_index 1
                lassign [dict get $block_chains $master_name $block_index] block_length block_inverted
                incr length $block_length
                set inverted [expr {$inverted ^ $block_inverted}]
                lappend segments "$inst_name chain $block_index"
                set net [[$inst findITerm "scan_out\[$block_index\]"] getNet]
            }
        }
        if {$net eq "NULL"} {
            fail "chain $index has no net after $name"
        }
    }
    puts $chain_file "chain $index $length $inverted [llength $members] $chain_lockups"
    set order_file [open $out_dir/chain$index.txt w]
    puts $order_file [join $members \n]
    close $order_file
    set polarity [expr {$inverted ? "inverted" : "not inverted"}]
    if {[llength $segments]} {
        puts "scan-shift: chain $index scan_in\[$index\] -> scan_out\[$index\], $length flops through\
            [join $segments {, }], $polarity"
    } else {
        puts "scan-shift: chain $index scan_in\[$index\] -> scan_out\[$index\], $length flops, $chain_lockups lockup\
            latches, $polarity, first [lindex $members 0], last [lindex $members end]"
    }
    incr traced [llength $members]
    incr chain_count
}
close $chain_file
if {!$chain_count} {
    fail "no scan_in ports"
}

# Require every scan flip-flop, lockup latch and block chain on a chain
if {$traced != [dict size $scan_flops]} {
    fail "the chains hold $traced of [dict size $scan_flops] scan flip-flops"
}
dict for {name reached} $lockups {
    if {!$reached} {
        fail "lockup latch $name is on no chain"
    }
}
foreach inst $block_insts {
    dict for {block_index chain} [dict get $block_chains [[$inst getMaster] getName]] {
        if {![dict exists $blocks_used [$inst getName] $block_index]} {
            fail "[$inst getName] chain $block_index is on no chain"
        }
    }
}

# Write the netlist without the physical-only cells
# A final netlist is simulated as the flow wrote it.
if {![info exists ::env(SCAN_NETLIST)]} {
    write_verilog -remove_cells $physical_only $out_dir/netlist.v
    puts "scan-shift: netlist written to $out_dir/netlist.v without [join $physical_only {, }]"
}
