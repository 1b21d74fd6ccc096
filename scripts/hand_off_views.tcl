# One corner a session, since with several corners loaded the fast model
# takes the slow corner's clock-to-output and would hide hold at the parent.

set corner $::env(VIEW_CORNER)
set folder $::env(VIEW_DIR)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# a mode's constraints as read, with the port delays resolved
if {$::env(VIEW_MODE) ne ""} {
  write_sdc -no_timestamp $folder/binner_$::env(VIEW_MODE).sdc
  exit
}

write_timing_model -library_name binner_$corner $folder/binner_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/binner.lef
}
