# Parasitics of the routed database for the region balance, extracted as
# the final report extracts them. The extractor rewrites the encoding of the
# nets' wires in the database it has read, so this session writes the SPEF
# and never the database.
foreach name {BALANCE_PLATFORM BALANCE_DB BALANCE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "Region extraction: $name is not set"
    exit 1
  }
}
source $::env(BALANCE_PLATFORM)
read_db $::env(BALANCE_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $::env(BALANCE_SPEF)
