# Extraction of the routed database for the ECO stage
# Extraction drops the router's patches from the wires, so it runs in a session of its own that
# writes only the SPEF, and the ECO reads that into an untouched copy of the database.
source [file join [file dirname [info script]] open.tcl]

read_stage 7_route
set build $::env(DESIGN_BUILD)
file mkdir $build/objects

# The kit's via resistances, which the technology file leaves at zero
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/objects/7_route.spef
