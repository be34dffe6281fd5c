# Extraction of a routed database, in an OpenROAD process of its own
#
# usage: EXTRACT_DB=db EXTRACT_SPEF=spef openroad -exit extract.tcl
# extract_parasitics drops the detailed router's patches from the database it runs in, so a stage that routes
# again after an extraction has the extraction made here, on a copy written to disk.

foreach name {EXTRACT_DB EXTRACT_SPEF RCX_RULES} {
  if {![info exists ::env($name)]} {
    error "extract.tcl needs $name"
  }
}
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "extracted $::env(EXTRACT_DB) into $::env(EXTRACT_SPEF)"
