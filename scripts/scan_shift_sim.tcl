read_db $::env(SCAN_SHIFT_ODB)

# tap, fill and decap cells have no function and no model
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set types [lmap term [$master getMTerms] { $term getSigType }]
    if {[llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(SCAN_SHIFT_NETLIST)
