# Extraction of the changed layout

source [file join [file dirname [info script]] common.tcl]
read_db $::env(ECO_OUT)/final.odb

# Extract with the flow's rules
# The rules have one corner, which both timing corners read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_OUT)/final.spef
puts "metal_eco: wrote $::env(ECO_OUT)/final.spef"
