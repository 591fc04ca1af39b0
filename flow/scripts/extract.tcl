# Extraction of the routed database for the ECO stage
# Extraction drops the router's patches from the wires, so it runs in a session of its own that
# writes only the SPEF, and the ECO reads that into an untouched copy of the database. Round 1
# (ECO_ROUND unset or 1) extracts 7_route, round 2 (ECO_ROUND=2) round 1's routed result 8_eco,
# round 3 (ECO_ROUND=3) round 2's routed result 8_eco2, round 4 (ECO_ROUND=4) round 3's result
# 8_eco3, round 5 (ECO_ROUND=5) round 4's routed result 8_eco4, round 6 (ECO_ROUND=6) round 5's
# result 8_eco5, and round 7 (ECO_ROUND=7) round 6's routed result 8_eco6.
source [file join [file dirname [info script]] open.tcl]

set eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set eco_source [dict get {1 7_route 2 8_eco 3 8_eco2 4 8_eco3 5 8_eco4 6 8_eco5 7 8_eco6} $eco_round]
read_stage $eco_source
set build $::env(DESIGN_BUILD)
file mkdir $build/objects

# The kit's via resistances, which the technology file leaves at zero
foreach {cut ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $cut] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(ASAP7_DIR)/rcx_patterns.rules
write_spef $build/objects/$eco_source.spef
