# The platform's clock wire estimate (51 ohm/um) is far above the M5 that the
# trunks use, and the tree builder sizes its stages from it.
set_wire_rc -clock -layer M5

# The SRAMs are clocked ahead of their registers on purpose, so their clock
# pins leave the tree here and are tapped back onto it after the tree is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::macro_clock_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins held out of the tree"

source [file join [file dirname [info script]] clock_trunk.tcl]
