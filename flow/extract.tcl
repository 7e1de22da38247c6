source flow/common.tcl

# parasitics of a routed database, written as SPEF
# extract_parasitics re-encodes every wire it reads and drops the detailed router's patches, so it runs in a
# session of its own and nothing is written from the database afterwards. The technology LEF gives the cut
# layers no resistance, and the extractor reads it there, so they take the platform's via values.
foreach name {EXTRACT_ODB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    stage_fail "extract: $name is not set"
  }
}
read_db $::env(EXTRACT_ODB)
set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
