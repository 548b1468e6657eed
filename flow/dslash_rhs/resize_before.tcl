# dslash_rhs before the placement repair

# Hold the write bus for repair on its global routes
# Each bit of the write bus reaches all eight banks across the row, at its pin height over the
# banks, where global routing puts it on M5 and M6. The placement estimate times it as an average
# lower-layer wire, and the resize stage gave it 1,055 slew buffers; repaired on its global routes it
# took 667 (runs/rhs-place-2.rst). The nets are held here and released before global routing.
set held 0
foreach net [[ord::get_db_block] getNets] {
    set bank_inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] ne "clk"} {
            incr bank_inputs
        }
    }
    if {$bank_inputs >= 4} {
        $net setDoNotTouch 1
        incr held
    }
}
if {$held == 0} {
    utl::error FLW 8 "resize before: no net reaches four or more bank inputs"
}
puts "resize before: $held write bus nets held for repair on their global routes"
