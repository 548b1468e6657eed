# Read-back of a level's LEF and Liberty

set level $::env(LEVEL)
set lef_file $::env(READBACK_LEF)
set sdc_file $::env(READBACK_SDC)
set work [file normalize $::env(READBACK_DIR)]
set platform $::env(FLOW_HOME)/platforms/asap7
set kit [file normalize $::env(KIT_DIR)]
set corners {SS_EOL TT FF}
set failures 0

proc fail {message} {
    puts "readback: FAIL $message"
    exit 1
}

proc miss {message} {
    puts "readback: FAIL $message"
    incr ::failures
}

proc some {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

proc libraries {} {
    set found {}
    set iterator [sta::liberty_library_iterator]
    while {[$iterator has_next]} {
        lappend found [$iterator next]
    }
    $iterator finish
    return $found
}

# Check the inputs
foreach corner $corners {
    set lib_file($corner) $::env(READBACK_LIB_$corner)
}
foreach file [list $lef_file $sdc_file {*}[lmap corner $corners {set lib_file($corner)}]] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
file mkdir $work

# Read the technology and the cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_file
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "$lef_file has no macro $level"
}
if {[$master getType] ne "BLOCK"} {
    fail "$level in $lef_file is of class [$master getType], not BLOCK"
}
puts "readback: $level in $lef_file, [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"

# Read each corner's views
# The buffer cells give the constraints' driving cells their delays.
define_corners {*}$corners
set cell_libs(SS_EOL) [glob -nocomplain $kit/SS_EOL/asap7sc7p5t_INVBUF_*VT_SS_EOL.lib]
foreach corner {TT FF} {
    set cell_libs($corner) [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_INVBUF_*VT_${corner}_nldm_*.lib*]
}
foreach corner $corners {
    if {![llength $cell_libs($corner)]} {
        fail "no cell Liberty for $corner"
    }
    foreach file $cell_libs($corner) {
        read_liberty -corner $corner $file
    }
    set before [libraries]
    read_liberty -corner $corner $lib_file($corner)
    set view($corner) NULL
    foreach library [libraries] {
        if {$library ni $before} {
            set view($corner) [$library find_liberty_cell $level]
        }
    }
    if {$view($corner) eq "NULL"} {
        fail "$lib_file($corner) has no cell $level"
    }
}

# Compare the LEF's pins with each Liberty's ports
# write_timing_model gives supply pins as plain inputs without arcs where the netlist has them as
# ports, so a Liberty port may be a supply pin of the LEF, but needs not.
set lef_pins {}
set supply_pins {}
set directions {}
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        lappend supply_pins [$term getName]
        continue
    }
    lappend lef_pins [$term getName]
    dict set directions [$term getName] [string tolower [$term getIoType]]
}
set lef_pins [lsort -dictionary $lef_pins]
set all_pins [lsort -dictionary [concat $lef_pins $supply_pins]]
foreach corner $corners {
    set ports {}
    set iterator [$view($corner) liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend ports [[$members next] name]
            }
            $members finish
        } else {
            lappend ports [$port name]
        }
    }
    $iterator finish
    set ports [lsort -dictionary $ports]
    set lef_only [lmap name $lef_pins {expr {$name in $ports ? [continue] : $name}}]
    set lib_only [lmap name $ports {expr {$name in $all_pins ? [continue] : $name}}]
    if {[llength $lef_only]} {
        miss "[llength $lef_only] pins of the LEF are not in [file tail $lib_file($corner)]: [some $lef_only]"
    }
    if {[llength $lib_only]} {
        miss "[llength $lib_only] pins of [file tail $lib_file($corner)] are not in the LEF: [some $lib_only]"
    }
}
puts "readback: [llength $lef_pins] signal and [llength $supply_pins] supply pins in the LEF, compared with [llength $corners] Liberty views"

# Compare the arcs between the corners
foreach corner $corners {
    set arcs($corner) {}
    foreach arc_set [$view($corner) timing_arc_sets] {
        set from [$arc_set from]
        set from_name [expr {$from eq "NULL" ? "-" : [$from name]}]
        lappend arcs($corner) [list [$arc_set role] $from_name [[$arc_set to] name]]
    }
    set arcs($corner) [lsort -unique $arcs($corner)]
    puts "readback: [file tail $lib_file($corner)] has [llength $arcs($corner)] arcs"
}
set reference [lindex $corners 0]
foreach corner [lrange $corners 1 end] {
    set missing [lmap arc $arcs($reference) {expr {$arc in $arcs($corner) ? [continue] : "($arc)"}}]
    set extra [lmap arc $arcs($corner) {expr {$arc in $arcs($reference) ? [continue] : "($arc)"}}]
    if {[llength $missing]} {
        miss "[llength $missing] arcs of the $reference view are not in the $corner view: [some $missing]"
    }
    if {[llength $extra]} {
        miss "[llength $extra] arcs of the $corner view are not in the $reference view: [some $extra]"
    }
}
if {$failures} {
    fail "$failures view mismatches"
}

# Check that the notch stays free
# The outline comes from the final database's DEF.
if {[info exists ::env(READBACK_OUTLINE)] && $::env(READBACK_OUTLINE) ne ""} {
    source [file join [file dirname [info script]] outline.tcl]
    if {[catch {l_outline $::env(READBACK_OUTLINE)} outline]} {
        fail $outline
    }
    lassign $outline box notch
    lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
    set size [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    if {abs([lindex $size 0] - ([lindex $box 2] - [lindex $box 0])) > 0.001 || abs([lindex $size 1] - ([lindex $box 3] - [lindex $box 1])) > 0.001} {
        fail "the LEF's size $size does not match the outline's box $box"
    }

    # Shapes are relative to the macro's origin, the outline's lower left.
    set intruders {}
    set shapes [lmap shape [$master getObstructions] {list OBS $shape}]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach shape [$pin getGeometry] {
                lappend shapes [list "pin [$term getName]" $shape]
            }
        }
    }
    foreach entry $shapes {
        lassign $entry kind shape
        set x0 [expr {[ord::dbu_to_microns [$shape xMin]] + [lindex $box 0]}]
        set y0 [expr {[ord::dbu_to_microns [$shape yMin]] + [lindex $box 1]}]
        set x1 [expr {[ord::dbu_to_microns [$shape xMax]] + [lindex $box 0]}]
        set y1 [expr {[ord::dbu_to_microns [$shape yMax]] + [lindex $box 1]}]
        if {min($x1, $notch_x1) - max($x0, $notch_x0) > 0.0005 && min($y1, $notch_y1) - max($y0, $notch_y0) > 0.0005} {
            set layer [$shape getTechLayer]
            lappend intruders "$kind on [expr {$layer eq "NULL" ? "no layer" : [$layer getName]}] ($x0 $y0 $x1 $y1)"
        }
    }
    if {[llength $intruders]} {
        fail "[llength $intruders] shapes of the LEF lie in the notch ($notch_x0 $notch_y0) to ($notch_x1 $notch_y1): [some $intruders]"
    }
    puts "readback: the notch ($notch_x0 $notch_y0) to ($notch_x1 $notch_y1) is free of obstructions and pins, [llength $shapes] shapes checked"
}

# Write a wrapper with a port for each pin
set buses {}
foreach name $lef_pins {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
        dict lappend buses $base $index
    } else {
        dict set buses $name {}
    }
}
set wrapper $work/${level}_readback.v
set channel [open $wrapper w]
puts $channel "module ${level}_readback ([join [dict keys $buses] {, }]);"
dict for {base indices} $buses {
    set direction [dict get $directions [expr {[llength $indices] ? "$base\[[lindex $indices 0]\]" : $base}]]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    puts $channel "  $direction $range$base;"
}
puts $channel "  $level u_block ([join [lmap base [dict keys $buses] {format ".%s(%s)" $base $base}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_readback

# Place the block as a macro in a small floorplan
set margin 10.0
set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 1 1 [expr {$width - 1}] [expr {$height - 1}]] \
    -site asap7sc7p5t
set block [ord::get_db_block]
set instance [$block findInst u_block]
$instance setLocation [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
$instance setPlacementStatus FIRM
set placed [$instance getBBox]
puts "readback: u_block placed at ([ord::dbu_to_microns [$placed xMin]], [ord::dbu_to_microns [$placed yMin]]) to\
    ([ord::dbu_to_microns [$placed xMax]], [ord::dbu_to_microns [$placed yMax]]) in a $width x $height um die"
set unconnected [lmap term [$instance getITerms] {
    expr {[[$term getMTerm] getSigType] in {POWER GROUND} || [$term getNet] ne "NULL" ? [continue] : [[$term getMTerm] getName]}
}]
if {[llength $unconnected]} {
    fail "[llength $unconnected] pins of u_block are not connected: [some $unconnected]"
}

# Keep the port constraints
# The wrapper has the block's ports and nothing inside, so commands that name pins, cells or nets
# are left out, and a delay counts from the clock edge at the port in place of a reference pin
# inside the block. A command that still fails, such as one on a clock of an inner pin, is left out
# and counted.
set channel [open $sdc_file r]
set text [string map [list "\\\n" " "] [read $channel]]
close $channel
set kept 0
set inner 0
set refused {}
set held {}
set false_ports {}
foreach line [split $text "\n"] {
    if {[regexp {^\s*(#|$|current_design\y)} $line]} {
        continue
    }
    regsub -all {\s-reference_pin\s+\[get_pins\s+(\{[^\}]*\}|\S+)\]} $line "" line
    if {[regexp {get_(pins|cells|nets)\y} $line]} {
        incr inner
        continue
    }
    if {[catch {uplevel #0 $line} message]} {
        lappend refused "[lindex $line 0] ($message)"
        continue
    }
    incr kept
    set ports {}
    foreach {match braced bare} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\s\]]+))} $line] {
        lappend ports {*}$braced {*}$bare
    }
    if {[regexp {^set_case_analysis\s} $line]} {
        lappend held {*}$ports
    }
    if {[regexp {^set_false_path\s} $line] && ![regexp {\s-(setup|hold)\y} $line]} {
        lappend false_ports {*}$ports
    }
}
puts "readback: kept $kept constraints of [file tail $sdc_file], left out $inner that name objects inside the block"
if {[llength $refused]} {
    puts "readback: [llength $refused] constraints were refused and left out: [some $refused]"
}
if {![llength [all_clocks]]} {
    fail "no clock of [file tail $sdc_file] reaches a port"
}

# Time the block at each corner
# Every pin that has an arc in the Liberty must be reached by a path through the timer. Port delays
# count from the clock port here, not from the register that sign-off's reference pin names, so the
# slack is below sign-off's by about the block's clock insertion delay and is printed, not judged.
set no_arc {}
set no_path {}
set arc_pins {}
foreach arc $arcs($reference) {
    lassign $arc role from to
    if {$from ne "-"} {
        dict set arc_pins $from 1
    }
    dict set arc_pins $to 1
}
foreach corner $corners {
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
        if {![llength $ends]} {
            miss "no constrained $side path through u_block at $corner"
            continue
        }
        set end [lindex $ends 0]
        puts [format "readback: %s worst %s path from %s to %s, slack %.1f ps from the clock port" $corner \
            [expr {$side eq "max" ? "setup" : "hold"}] [get_full_name [get_property $end startpoint]] \
            [get_full_name [[$end path] pin]] [sta::time_sta_ui [$end slack]]]
    }
    report_checks -path_delay min_max -corner $corner -group_path_count 2 -format end
}
set constant {}
set untimed {}
foreach name $lef_pins {
    if {![dict exists $arc_pins $name]} {
        lappend no_arc $name
        continue
    }
    if {$name in $held} {
        lappend constant $name
        continue
    }
    if {$name in $false_ports} {
        lappend untimed $name
        continue
    }
    set pin [get_pins "u_block/$name"]
    set found 0
    foreach corner $corners {
        if {[dict get $directions $name] eq "input"} {
            set ends [find_timing_paths -unconstrained -path_delay min_max -corner $corner -to $pin]
            if {![llength $ends]} {
                set ends [find_timing_paths -unconstrained -path_delay min_max -corner $corner -from $pin]
            }
            if {![llength $ends] && [llength [get_property $pin clocks]]} {
                set ends clock
            }
        } else {
            set ends [find_timing_paths -unconstrained -path_delay min_max -corner $corner -through $pin]
        }
        if {[llength $ends]} {
            incr found
        }
    }
    if {$found != [llength $corners]} {
        lappend no_path "$name ($found of [llength $corners] corners)"
    }
}
if {[llength $no_arc]} {
    puts "readback: [llength $no_arc] pins have no arc in any view: [some $no_arc]"
}
if {[llength $constant]} {
    puts "readback: [llength $constant] pins are held by case analysis: [some $constant]"
}
if {[llength $untimed]} {
    puts "readback: [llength $untimed] pins are false paths in the constraints: [some $untimed]"
}
if {[llength $no_path]} {
    miss "[llength $no_path] pins with arcs are reached by no path: [some $no_path]"
}
puts "readback: [expr {[llength $lef_pins] - [llength $no_arc] - [llength $constant] - [llength $untimed] - [llength $no_path]}] pins timed at every corner"

if {$failures} {
    fail "$failures timing failures"
}
puts "readback: PASS $level, LEF and Liberty at $corners"
