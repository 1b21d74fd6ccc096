# One hand-off view read back in a session of its own. The findings go to
# WORK/VIEW.txt only once the view has been read whole, and the markers around
# the read let scripts/views_check.py count that read's warnings.

set kind $::env(VIEWS_CHECK_KIND)
set view $::env(VIEWS_CHECK_VIEW)
set folder $::env(VIEWS_CHECK_DIR)
set work $::env(VIEWS_CHECK_WORK)
set findings {}
regexp {_(slow|fast)\.} $view -> corner

proc note {line} {
  lappend ::findings $line
}

proc reading {} {
  puts "views-check: reading $::view"
}

proc done_reading {} {
  puts "views-check: read $::view"
}

proc read_platform {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
  }
}

# Worst setup and hold at each input and the latest and earliest
# clock-to-output at each output, in ps, for each clock in turn with every
# port delay at zero on it. Both sides take the model's own measure: setup is
# arrival less capture latency plus the check's margin, hold the reverse, both
# without uncertainty.
proc port_timing {} {
  set inputs [all_inputs -no_clocks]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock [all_outputs]
    foreach port $inputs {
      foreach {check delay} {setup max hold min} {
        set worst ""
        foreach end [find_timing_paths -from $port -to $clock -path_delay $delay -group_path_count 1] {
          set arrival [$end data_arrival_time]
          set latency [$end target_clk_delay]
          set value [expr {($check eq "setup" ? $arrival - $latency : $latency - $arrival) + [$end margin]}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          note [format "%s %s %s %.3f" $check $name [get_full_name $port] [expr {$worst * 1e12}]]
        }
      }
    }
    foreach port [all_outputs] {
      foreach {check delay pick} {clock-to-output max max clock-to-output-min min min} {
        set arrivals {}
        foreach end [find_timing_paths -from $clock -to $port -path_delay $delay -group_path_count 1] {
          lappend arrivals [$end data_arrival_time]
        }
        if {$arrivals ne ""} {
          note [format "%s %s %s %.3f" $check $name [get_full_name $port] [expr {[tcl::mathfunc::$pick {*}$arrivals] * 1e12}]]
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock [all_outputs]
  }
}

switch $kind {
  netlist {
    read_platform
    reading
    read_verilog $folder/$view
    link_design binner
    done_reading

    # ports, and a wrapper with the same ports around one instance of the block
    set directions [dict create]
    set bits [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set direction [string tolower [$bterm getIoType]]
      note "port $name $direction"
      if {![regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit ""
      }
      dict set directions $base $direction
      dict lappend bits $base $bit
    }
    set declarations {}
    set connections {}
    dict for {base direction} $directions {
      set indices [dict get $bits $base]
      set range [expr {[lindex $indices 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "}]
      lappend declarations "  $direction $range$base;"
      lappend connections ".$base\($base\)"
    }
    set wrapper [open $work/wrapper.v w]
    puts $wrapper "module binner_wrapper ([join [dict keys $directions] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  binner block ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
  }

  lef {
    read_lef $::env(TECH_LEF)
    reading
    read_lef $folder/$view
    done_reading
    set master [[ord::get_db] findMaster binner]
    if {$master eq "NULL"} {
      error "$view holds no macro binner"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    note [format "size %.4f %.4f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
    foreach mterm [$master getMTerms] {
      note "pin [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
    }
  }

  sdc {
    read_platform
    read_verilog $folder/binner.v
    link_design binner
    reading
    read_sdc $folder/$view
    done_reading
    note "clocks [llength [all_clocks]]"
  }

  liberty {
    reading
    read_liberty $folder/$view
    read_verilog $work/wrapper.v
    link_design binner_wrapper
    done_reading
    foreach pin [get_pins block/*] {
      note "pin [string range [get_full_name $pin] 6 end] [get_property $pin direction]"
    }
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_CHECK_MODEL_SDC)
    port_timing
  }

  block {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_db $::env(VIEWS_CHECK_DB)
    reading
    read_spef $folder/$view
    done_reading

    # unannotated drivers, split by whether their net reaches a load
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set block [ord::get_db_block]
    set section ""
    foreach line [split $annotation \n] {
      if {[regexp {Found \d+ (partially )?unannotated drivers} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partially"}]
        continue
      }
      set name [string trim $line]
      if {$name eq "" || $section eq ""} continue
      set term [$block findITerm $name]
      if {$term eq "NULL"} {
        set term [$block findBTerm $name]
      }
      if {$term eq "NULL"} {
        error "unannotated driver $name is not in the database"
      }
      set net [$term getNet]
      set pins [expr {$net eq "NULL" ? 1 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
      note "$section [expr {$pins > 1 ? "loaded" : "unloaded"}] $name"
    }

    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_CHECK_MODEL_SDC)
    port_timing
  }

  default {
    error "unknown kind of view: $kind"
  }
}

set out [open $work/$view.txt w]
puts $out [join $findings \n]
close $out
