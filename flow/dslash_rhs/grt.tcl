# dslash_rhs global routing

# Give M5 more room in the bank row
# The SRAM clock chains climb the banks' pin channels on M5, the only vertical layer of the clock
# range, beside the escape wires of about 270 pins a bank. With the adjustment of 0.25 on every
# layer, the router took the lower channels for full and sent the chain of bank 6 round the
# partition's right edge: 224 um of wire for a 42 um step, and 193 ps at the next buffer (run
# rhs-route-3). With 0.10 on M5, a global route of the same clock-tree database kept every chain in
# its channel. Over the whole block M5 is 15% used (global route of rhs-route-3).
set_global_routing_layer_adjustment M5 0.10

# Release the write bus
# Global placement held it for repair on its global routes (see place_before.tcl).
set released 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        incr released
    }
}
puts "grt: $released held nets released for repair"
