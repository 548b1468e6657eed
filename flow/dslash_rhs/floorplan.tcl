# dslash_rhs floorplan

source $::env(PROJECT_ROOT)/flow/common/procs.tcl

set block [ord::get_db_block]
set inner_channel [um_to_dbu 7.0]
set end_channel [um_to_dbu 3.5]
set margin [um_to_dbu 2.16]

# Find the banks
set banks [instances_of_master $block fakeram_256x128]
if {[llength $banks] != 8} {
    utl::error FLW 1 "expected 8 fakeram_256x128 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]

# Hold the frozen outline
# ORFS sources this file before and after initialize_floorplan. The outline was fixed at RTL freeze
# from the first synthesis: the core is as wide as the bank row, whose three inner channels face two
# pin edges each and the two end channels one, and tall enough for 54% of cells and SRAMs. The run
# stops when the netlist no longer fits that utilization, so that the outline never grows unseen.
set die_width [um_to_dbu 166.08]
set die_height [um_to_dbu 174.96]
if {![llength [$block getRows]]} {
    set width [expr {$die_width - 2 * $margin}]
    set height [expr {$die_height - 2 * $margin}]
    set bank_row [expr {8 * $bank_width + 3 * $inner_channel + 2 * $end_channel}]
    if {$bank_row != $width} {
        utl::error FLW 4 "floorplan: bank row of [um $bank_row] um against a core [um $width] um wide"
    }
    set cell_area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $cell_area / (double($width) * $height)}]
    puts "floorplan: [format %.0f [expr {$cell_area / 1e6}]] um2 of cells and SRAMs,\
        core [um $width] x [um $height] um, [format %.2f $utilization]% utilization"
    if {$utilization > 54.0} {
        utl::error FLW 5 "floorplan: the netlist fills [format %.2f $utilization]% of the frozen core, above 54%"
    }
    set ::env(CORE_AREA) [list [um $margin] [um $margin] [um [expr {$margin + $width}]] [um [expr {$margin + $height}]]]
    set ::env(DIE_AREA) [list 0 0 [um $die_width] [um $die_height]]
    return
}

set core [$block getCoreArea]
set die [$block getDieArea]

# Place the banks in back-to-back pairs along the top edge
# The fakeram pins are all on its left edge, so the first bank of a pair stays R0 and the second is
# mirrored. Banks go on the M4 track and row grid (2.16 um), so their pins meet the tracks.
set grid [um_to_dbu 2.16]
set row_y [expr {(([$core yMax] - $bank_height) / $grid) * $grid}]
foreach bank $banks index {0 1 2 3 4 5 6 7} {
    set pair [expr {$index / 2}]
    set x [expr {[$core xMin] + $end_channel + $pair * (2 * $bank_width + $inner_channel)}]
    set orientation R0
    if {$index % 2} {
        set x [expr {$x + $bank_width}]
        set orientation MY
    }
    $bank setOrient $orientation
    $bank setLocation $x $row_y
    $bank setPlacementStatus FIRM
    puts "floorplan: [$bank getName] at ([um $x], [um $row_y]) $orientation"
}

# Keep logic out of the pin channels
# Soft blockages stop global placement from filling the channels, and still let repair put hold
# buffers next to the SRAM pins.
set edges [list [$core xMin]]
foreach bank $banks {
    set box [$bank getBBox]
    lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set edges [lsort -integer $edges]
foreach {left right} $edges {
    if {$right - $left > 0} {
        set blockage [odb::dbBlockage_create $block $left $row_y $right [$core yMax]]
        $blockage setSoft
    }
}

# Place the signal pins in two runs at the lower left corner
# Inputs from the broadcast and the fill path run along the bottom edge, and the results, handshakes,
# clock, reset and scan up the left edge.
set pin_pitch [um_to_dbu 0.192]
set corner_offset [um_to_dbu 4.0]
place_pin_run $block bottom M5 [expr {[$die xMin] + $corner_offset}] $pin_pitch \
    {site_go sweep_start plane_filled bcast_data[*] fill_valid fill_bank[*] fill_addr[*] fill_data[*]}
place_pin_run $block left M4 [expr {[$die yMin] + $corner_offset}] $pin_pitch \
    {core_clk core_rst_n site_ready plane_read_done result_valid result_data[*] scan_en scan_mode scan_in[*] scan_out[*]}

# Swap in the scan flip-flops
source $::env(PROJECT_ROOT)/flow/common/scan.tcl
