read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# Every scan input left open, as before the chains are stitched
set opened 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    incr opened
  }
}
puts "case: $opened scan inputs opened"

write_db $::env(CASE_OUTPUT)
