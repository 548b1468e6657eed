# Flat timing across the hierarchy

set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set top [expr {[info exists ::env(TOP)] ? $::env(TOP) : "dslash_tile"}]
set partition [expr {[info exists ::env(PARTITION)] ? $::env(PARTITION) : "dslash_rhs"}]
set top_results build/$top/results/asap7/$top/base
set partition_results build/$partition/results/asap7/$partition/base
set top_netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "$top_results/6_final.v"}]
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : "$top_results/6_final.spef"}]
set partition_netlist [expr {[info exists ::env(PARTITION_NETLIST)] ? $::env(PARTITION_NETLIST) : "$partition_results/6_final.v"}]
set partition_spef [expr {[info exists ::env(PARTITION_SPEF)] ? $::env(PARTITION_SPEF) : "$partition_results/6_final.spef"}]
set sdc [expr {[info exists ::env(TIMING_SDC)] ? $::env(TIMING_SDC) : "sdc/${top}_func.sdc"}]

proc fail {message} {
    puts "flat timing: FAIL $message"
    exit 1
}

proc need_file {path} {
    if {![file readable $path]} {
        fail "missing file $path"
    }
}

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Choose the corner's libraries
# Setup is judged at the slow aged corner and hold at the fast one, one corner to a session.
if {$corner eq "slow"} {
    set check setup
    set side max
} elseif {$corner eq "fast"} {
    set check hold
    set side min
} else {
    fail "TIMING_CORNER is '$corner', not slow or fast"
}
if {[info exists ::env(TIMING_LIBS)]} {
    set libraries $::env(TIMING_LIBS)
} elseif {$corner eq "slow"} {
    set libraries [lsort [glob -nocomplain build/kit/SS_EOL/*.lib]]
    if {[llength $libraries] < 17} {
        fail "only [llength $libraries] SS_EOL libraries in build/kit/SS_EOL, run make kit"
    }
} else {
    set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
    set library_dir $flow_home/platforms/asap7/lib/NLDM
    set libraries {}
    foreach flavour {LVT RVT SLVT} {
        foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libraries $library_dir/asap7sc7p5t_${group}_${flavour}_FF_nldm_${stamp}.lib.gz
        }
        lappend libraries $library_dir/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
    }
    lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram_256x64.lib
}
puts "flat timing: $top with $partition, $corner corner, $check"
foreach library $libraries {
    need_file $library
    read_liberty $library
}

# Read both netlists and link
# The partition's netlist is read first and its abstract never, so every copy links to the
# partition's gates and its paths are timed through.
foreach path [list $partition_netlist $top_netlist $top_spef $partition_spef $sdc] {
    need_file $path
}
puts "flat timing: reading $partition_netlist and $top_netlist"
read_verilog $partition_netlist
read_verilog $top_netlist
link_design $top

set copies [lsort [lmap cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] ne $partition} continue
    get_full_name $cell
}]]
if {![llength $copies]} {
    fail "no instance of $partition in $top"
}
foreach copy $copies {
    if {![llength [get_cells -quiet $copy/*]]} {
        fail "$copy is linked as a leaf cell, not as the netlist of $partition"
    }
}
puts "flat timing: [llength $copies] copies of $partition: $copies"

# Read the parasitics of each level
# Every copy gets the partition's own SPEF under its instance path.
puts "flat timing: reading $top_spef"
read_spef $top_spef
foreach copy $copies {
    puts "flat timing: reading $partition_spef for $copy"
    read_spef -path $copy $partition_spef
}

# Require parasitics on every loaded net
# The report also lists outputs that drive no load, such as the unused output of a half adder or
# the dummy clock loads, which need none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    fail "can't read the parasitic annotation report:\n$annotation"
}
set unannotated {}
set open_outputs 0
foreach line [split $annotation \n] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        fail "can't find the unannotated driver $name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net ni {"" NULL} ? [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                                      + [llength [get_ports -quiet -of_objects $net]] : 0}]
    if {!$loads} {
        incr open_outputs
        continue
    }
    lappend unannotated $name
}
if {$open_outputs + [llength $unannotated] != $listed} {
    fail "read [expr {$open_outputs + [llength $unannotated]}] of the $listed unannotated drivers in the report"
}
if {[llength $unannotated]} {
    fail "[llength $unannotated] loaded nets without parasitics, such as [lrange $unannotated 0 4]"
}
puts "flat timing: every loaded net has extracted parasitics ($open_outputs outputs drive no load)"

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derate the partition's SRAMs
# Its SRAMs have a typical view only, and the top's constraints derate only the top's own. The
# partition's constraints give them 10%, which is repeated here.
set partition_srams [get_lib_cells -quiet */fakeram_256x128]
if {[llength $partition_srams]} {
    set_timing_derate -early -cell_delay 0.90 $partition_srams
    set_timing_derate -late -cell_delay 1.10 $partition_srams
    puts "flat timing: 10% derate on [llength $partition_srams] partition SRAM views"
}

# Sum the slack of each group
# Endpoints are grouped by capturing clock and check, and path delay constraints by themselves.
set ends [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack]
if {![llength $ends]} {
    fail "no constrained $check path"
}
set worst [[lindex $ends 0] slack]
set groups [dict create]
foreach path_end $ends {
    if {[$path_end is_path_delay]} {
        set group "path delay"
    } else {
        set clock [$path_end target_clk]
        set group "[expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}] [$path_end check_role]"
    }
    set slack [$path_end slack]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack 0.0 0]
    }
    lassign [dict get $groups $group] count group_worst total failing
    incr count
    if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
    }
    dict set groups $group [list $count [expr {min($group_worst, $slack)}] $total $failing]
}

# Report the worst paths
report_checks -path_delay $side -group_path_count 5 -format end
report_checks -path_delay $side -format full_clock_expanded -fields {fanout slew capacitance}

# Report the worst paths across the partition boundary
set boundary [get_pins [lmap copy $copies { string cat $copy/* }]]
# Read the slack before the next report, which frees these path ends.
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
if {![llength $crossing]} {
    fail "no $check path crosses the boundary of $partition"
}
set crossing_slack [ps [[lindex $crossing 0] slack]]
puts "flat timing: worst $check paths through the boundary of $partition"
report_checks -path_delay $side -through $boundary -group_path_count 3 -format end
report_checks -path_delay $side -through $boundary -format full_clock_expanded

# Report each group
puts "flat timing: $check at the $corner corner, times in ps"
puts [format "flat timing: %-24s %9s %9s %11s %8s" group endpoints WNS TNS failing]
dict for {group row} $groups {
    lassign $row count group_worst total failing
    puts [format "flat timing: %-24s %9d %9.1f %11.1f %8d" $group $count [ps $group_worst] [ps $total] $failing]
}
puts "flat timing: worst $check slack through the partition boundary $crossing_slack ps"

# Judge against zero
set result "$top flat $check at the $corner corner, worst slack [ps $worst] ps"
if {$worst < 0} {
    fail $result
}
puts "flat timing: PASS $result"
