# Port buffers beside their ports

set block [ord::get_db_block]

# Move each port's buffer to its port
# The AXI and scan ports sit at the channel mouths on the south edge, 200 um and more from the hub
# that drives them, and the resizer does not repeat a net that ends at a port. With the buffer at
# the port, the long wire is an inner net, which the later slew repair does repeat.
set moved 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $port_x) + abs($y - $port_y) < [ord::microns_to_dbu 20.0]} {
        continue
    }
    $inst setLocation $port_x $port_y
    incr moved
}
puts "port buffers: $moved port buffers moved beside their ports"
