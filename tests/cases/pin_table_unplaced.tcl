# Pin table case: one unplaced port

set source $::env(PIN_TABLE_ODB)
set copy $::env(PIN_TABLE_BAD_ODB)
set port {vec_data[64]}

# Load the top
puts "pin table case: reading $source"
read_db $source
set bterm [[ord::get_db_block] findBTerm $port]
if {$bterm eq "NULL"} {
    puts "pin table case: no port $port"
    exit 1
}

# Unplace the port's pin
foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus NONE
}

# Write the copy
file mkdir [file dirname $copy]
write_db $copy
puts "pin table case: wrote $copy with $port unplaced"
