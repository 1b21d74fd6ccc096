# OpenROAD's scan_replace crashes on ASAP7, so each DFFHQNxN is rebuilt as
# SDFHxN in odb. Both have only QN, so the logic is unchanged. The reset
# synchroniser's two flops stay plain.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx\d_} [[$inst getMaster] getName]] && ![string match $::env(SCAN_PLAIN_FLOPS) [$inst getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  regexp {^DFFHQNx(\d)_(.*)$} [[$inst getMaster] getName] -> size suffix
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
puts "scan: [llength $flops] flops replaced, $plain plain flops kept"
