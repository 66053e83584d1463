# One corner and one mode of the VT-swap ECO (flow/eco_swap.tcl): the routed database with its
# extracted parasitics, timed as signoff times it (the kit's libraries of one corner, the
# project's constraints of one mode, propagated clocks). Writes, in picoseconds:
#   path hold|setup <slack> <endpoint> <instances of the data path, launch first>
#   slew <pin> <slew> <driving instance>
#   inst <instance> <worst setup slack> <worst hold slack>   (over its pins but the clock pin)
# Environment: ECO_DB, ECO_SPEF, ECO_CORNER, ECO_MODE, ECO_OUT, ECO_HOLD_GOAL, ECO_SETUP_GOAL,
# ECO_SLEW_GOAL, ECO_CONSTRAINTS.
source [file dirname [file dirname [file normalize [info script]]]]/scripts/corner_timing.tcl
read_corner_libraries $::env(ECO_CORNER)
read_db $::env(ECO_DB)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_CONSTRAINTS)/$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

proc eco_ps {value} {
  # the kit's libraries set the time unit to 1 ps
  return [format %.3f $value]
}

proc eco_path_insts {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lindex $insts end] ne $inst} {
      lappend insts $inst
    }
  }
  return $insts
}

set out [open $::env(ECO_OUT).tmp w]
# sta::worst_slack_cmd gives seconds
puts $out [list worst [eco_ps [expr {[sta::worst_slack_cmd max] * 1e12}]] [eco_ps [expr {[sta::worst_slack_cmd min] * 1e12}]]]
foreach {kind delay goal} [list hold min $::env(ECO_HOLD_GOAL) setup max $::env(ECO_SETUP_GOAL)] {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $goal] {
    puts $out [list path $kind [eco_ps [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]] [eco_path_insts $path]]
  }
}
# slew at every load pin of a signal net over the goal, with the cell that drives the net
set goal $::env(ECO_SLEW_GOAL)
foreach inst [get_cells *] {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $goal} {
      set net [get_nets -of_objects $pin]
      set driver ""
      foreach dpin [get_pins -of_objects $net -filter "direction == output"] {
        set driver [get_full_name [get_cells -of_objects $dpin]]
      }
      puts $out [list slew [get_full_name $pin] [eco_ps $slew] $driver]
    }
  }
}
foreach inst [get_cells *] {
  set setup ""
  set hold ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s ne "" && ($setup eq "" || $s < $setup)} { set setup $s }
    if {$h ne "" && ($hold eq "" || $h < $hold)} { set hold $h }
  }
  if {$setup ne "" && $hold ne ""} {
    puts $out [list inst [get_full_name $inst] [eco_ps $setup] [eco_ps $hold]]
  }
}
close $out
file rename -force $::env(ECO_OUT).tmp $::env(ECO_OUT)
