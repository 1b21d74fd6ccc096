# The clk trunk of the plan: a root buffer below the clk pin at the centre of
# the north edge, three spine drivers on the strip's centre line (west, centre
# and east), each behind a branch repeater of its own, and a tap buffer in each
# pin channel of the macro row. Every
# register and clock gate of clk hangs on the tap of the channel nearest to it
# along the strip, and the tree builder builds the local trees below the taps
# only (CTS_ARGS -clk_nets), so that the trunk is not buffered again. The SRAM
# clock pins stay off the tree here; flow/macro_clock.tcl hangs them on the
# trunk or the local trees once these are built.

set block [ord::get_db_block]

# pin channels: gaps of more than 4 um between neighbouring macros of the row
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend macros [list $inst [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set macros [lsort -integer -index 1 $macros]
set gap [expr {4 * [$block getDbUnitsPerMicron]}]
set channels {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
  if {[lindex $right 1] - [lindex $left 2] > $gap} {
    lappend channels [expr {([lindex $left 2] + [lindex $right 1]) / 2}]
  }
}
if {[llength $channels] < 3} {
  error "clock trunk: [llength $channels] pin channels found in the macro row"
}
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros { lindex $macro 3 }]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros { lindex $macro 4 }]]
set centre_y [expr {($row_bottom + $row_top) / 2}]

proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}

# the root below the clk pin, in the channel nearest to it
set clk [$block findNet clk]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set centre [lindex [lsort -integer -index 1 [lmap x $channels { list $x [expr {abs($x - $pin_x)}] }]] 0 0]
set root [trunk_buffer clock_trunk_root $centre [expr {$row_top - 2 * [$block getDbUnitsPerMicron]}] $clk]

# spine drivers: the centre channel's own, and one for each side. Each hangs
# on the root through a branch repeater of its own (clock_branch_SIDE), so that
# no trunk net spans more than about half the way from the root to a spine.
# The root alone drove all three spines once: over up to 102 um of wire, the
# far spine's input saw 90.9 ps of slew at the slow corner (commit 2f44d4e),
# within the base's 100 ps but not the revision's 75, and the revision keeps
# the trunk as it is. The centre's branch repeater stands beside the root and
# keeps the three branches one stage deep alike. The positions set here are
# first guesses; spines and branch repeaters are placed below, once the taps
# that carry no sinks are gone.
set sides [dict create centre [list $centre]]
dict set sides west [lsearch -all -inline -not [lmap x $channels { expr {$x < $centre ? $x : ""} }] ""]
dict set sides east [lsearch -all -inline -not [lmap x $channels { expr {$x > $centre ? $x : ""} }] ""]
set taps {}
dict for {side xs} $sides {
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set spine_x [lindex [lsort -real -index 1 [lmap x $xs { list $x [expr {abs($x - $mean)}] }]] 0 0]
  set branch [trunk_buffer clock_branch_$side $centre $centre_y $root]
  set spine [trunk_buffer clock_spine_$side $spine_x $centre_y $branch]
  foreach x $xs {
    dict set taps $x [trunk_buffer clock_tap_[lsearch $channels $x] $x $centre_y $spine]
  }
}

proc nearest_channel {x} {
  return [lindex [lsort -real -index 1 [lmap channel $::trunk_channels { list $channel [expr {abs($channel - $x)}] }]] 0 0]
}
set ::trunk_channels $channels

# A clock gate whose registers lie along the strip is cloned, one copy for the
# registers nearest each channel, so that no gated net crosses the strip. A
# group of fewer than CLOCK_GATE_GROUP registers joins its nearest neighbour.
# Each gate and copy stands at the centre of its registers, with the enable
# and test enable of the original.
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $clk} continue
  set gated [[$gate findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend groups [nearest_channel $x] [list $iterm $x $y]
  }
  if {![dict size $groups]} continue
  set sizes [lmap {channel group} $groups { list $channel [llength $group] }]
  set big [lmap entry $sizes { expr {[lindex $entry 1] >= $::env(CLOCK_GATE_GROUP) ? [lindex $entry 0] : ""} }]
  set big [lsearch -all -inline -not $big ""]
  if {![llength $big]} {
    set big [list [lindex [lsort -integer -decreasing -index 1 $sizes] 0 0]]
  }
  foreach channel [dict keys $groups] {
    if {$channel in $big} continue
    set target [lindex [lsort -real -index 1 [lmap other $big { list $other [expr {abs($other - $channel)}] }]] 0 0]
    dict set groups $target [concat [dict get $groups $target] [dict get $groups $channel]]
    dict unset groups $channel
  }
  set first 1
  dict for {channel group} $groups {
    set count [llength $group]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / $count)}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / $count)}]
    if {$first} {
      $gate setLocation $x $y
      set first 0
      continue
    }
    set index [lsearch $channels $channel]
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$index"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    foreach pin {ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm CLK] connect $clk
    set net [odb::dbNet_create $block "[$gated getName]_$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr clones
  }
}
puts "clock trunk: $clones clock gate copies"

# each register and clock gate to the tap nearest to it along the strip
set root_buffer [$block findInst clock_trunk_root]
set sinks [lsearch -all -inline -not [lmap iterm [$clk getITerms] {
  expr {[$iterm isInputSignal] && [$iterm getInst] ne $root_buffer ? $iterm : ""}
}] ""]
set count [dict create]
foreach iterm $sinks {
  lassign [$iterm getAvgXY] found x y
  set tap [dict get $taps [nearest_channel $x]]
  $iterm disconnect
  $iterm connect $tap
  dict incr count [$tap getName]
}
dict for {tap sinks_on_tap} $count {
  puts "clock trunk: $tap with $sinks_on_tap sinks"
}

# a tap with no sinks is removed
set kept {}
dict for {channel tap} $taps {
  if {![dict exists $count [$tap getName]]} {
    set buffer [[lindex [lsearch -all -inline -not [lmap iterm [$tap getITerms] { expr {[$iterm isOutputSignal] ? $iterm : ""} }] ""] 0] getInst]
    puts "clock trunk: [$buffer getName] has no sinks and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $tap
  } else {
    lappend kept $channel
  }
}

# Each spine driver stands in the channel nearest the middle of its side's
# remaining taps, so that its farthest tap is as near as the channels allow;
# at the mean of all the side's channels, a west spine once stood 62 um from
# its farthest tap, whose input then saw up to 83.6 ps at the slow corner.
# Each side's branch repeater stands in the channel nearest the midpoint
# between the root and its spine.
dict for {side xs} $sides {
  set own [lsearch -all -inline -not [lmap x $xs { expr {$x in $kept ? $x : ""} }] ""]
  if {![llength $own]} {
    error "clock trunk: the $side spine has no taps with sinks"
  }
  set spine_x [nearest_channel [expr {([tcl::mathfunc::min {*}$own] + [tcl::mathfunc::max {*}$own]) / 2.0}]]
  set branch_x [nearest_channel [expr {($centre + $spine_x) / 2.0}]]
  [$block findInst clock_spine_$side] setLocation [expr {round($spine_x)}] [expr {round($centre_y)}]
  [$block findInst clock_branch_$side] setLocation [expr {round($branch_x)}] [expr {round($centre_y)}]
  puts [format "clock trunk: %s spine at x %.1f um, its branch repeater at x %.1f um, taps from %.1f to %.1f um" $side \
    [expr {$spine_x / double([$block getDbUnitsPerMicron])}] [expr {$branch_x / double([$block getDbUnitsPerMicron])}] \
    [expr {[tcl::mathfunc::min {*}$own] / double([$block getDbUnitsPerMicron])}] [expr {[tcl::mathfunc::max {*}$own] / double([$block getDbUnitsPerMicron])}]]
}

# the builder builds below the taps, below every clock gate and on hclk
set clk_nets [dict keys $count]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL" && [llength [$gated getITerms]] > 2} {
      lappend clk_nets [$gated getName]
    }
  }
}
lappend clk_nets hclk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clk_nets " "]]
puts "clock trunk: [llength $channels] taps, [llength $clk_nets] nets for the tree builder"
