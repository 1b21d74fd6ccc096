source [file join [file dirname [info script]] upper_layers_rc.tcl]

# every supply pin on a net and on the grid
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
