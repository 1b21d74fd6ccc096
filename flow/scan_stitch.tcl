# Chain 7 holds every hclk flop, chains 0 to 6 the clk flops in seven slices
# of the strip, west to east. Chains invert, since SDFH has only QN.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set lane [expr {$y / $band}]
    lappend keyed [list $lane [expr {$lane % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# A chain that ends on a synchroniser's first stage would carry a metastable
# value to scan_out, so such a flop moves up the chain.
proc avoid_first_stage_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} {
    error "scan: a chain of synchroniser first stages only"
  }
  set end [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $end]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc stitch {block chain index} {
  set net [port_net $block scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # scan_out is tied low in the RTL: drive it from the chain and drop the tie
  set bterm [$block findBTerm scan_out\[$index\]]
  set tied [$bterm getNet]
  if {$tied ne "NULL"} {
    $bterm disconnect
  }
  $bterm connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set drivers [lmap iterm [$tied getITerms] { $iterm getInst }]
    if {[llength $drivers] == 1 && [string match TIELO* [[[lindex $drivers 0] getMaster] getName]]} {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tied
    }
  }
}

# flops by clock, as the timer traces them through the clock gates
set core_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set core_flops $inst 1
  }
}
set bus_flops {}
foreach cell [all_registers -clock hclk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $core_flops $inst]} {
    lappend bus_flops $inst
    dict unset core_flops $inst
  }
}
set core_flops [dict keys $core_flops]

# The seven clk flops nearest the east edge end the core chains, so that each
# scan_out drives a short wire and the long runs lie between flops, where the
# repair can buffer them.
set core_chains [expr {$::env(SCAN_CHAINS) - 1}]
set by_x [lsort -integer -index 0 [lmap inst $core_flops { list [lindex [$inst getLocation] 0] $inst }]]
set tails {}
for {set index [expr {[llength $by_x] - 1}]} {[llength $tails] < $core_chains} {incr index -1} {
  set inst [lindex $by_x $index 1]
  if {![string match $::env(SCAN_SYNC_FIRST_STAGE) [$inst getName]]} {
    lappend tails $inst
    set by_x [lreplace $by_x $index $index]
  }
}

# slices walked in 5.4 um lanes
set per_chain [expr {([llength $by_x] + $core_chains - 1) / $core_chains}]
set band [expr {round(5.4 * $dbu)}]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set index 0} {$index < $core_chains} {incr index} {
  set slice [lmap entry [lrange $by_x [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]] { lindex $entry 1 }]
  set chain [concat [serpentine $slice $band] [list [lindex $tails $index]]]
  stitch $block $chain $index
  puts $report "chain $index clk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
}
set chain [avoid_first_stage_end [serpentine $bus_flops $band]]
stitch $block $chain $::env(SCAN_BUS_CHAIN)
puts $report "chain $::env(SCAN_BUS_CHAIN) hclk [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
close $report

puts "scan: [llength $core_flops] clk flops in $core_chains chains, [llength $bus_flops] hclk flops in chain $::env(SCAN_BUS_CHAIN)"
