# Extraction of a written database

read_db $::env(EXTRACT_ODB)

# Give the cuts their resistance
# The technology LEF has none, so extraction would take every via as a short. These are the
# platform's values per cut, in ohms, which sign-off's extraction also uses.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
file delete [[ord::get_db_block] getName].totCap
