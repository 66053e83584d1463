# VT-swap ECO on the routed database (PRE_FILLCELL_TCL when ECO_SWAP = 1).
#
# Routing moves timing by a few picoseconds from its global-route estimate (run route-r3c:
# -2.75 ps of setup at SS, -2.37 ps of hold at FF, two pins 9 ps over the slew limit, each on
# one or two endpoints). Cells of the kit's three threshold flavours (R, L, SL) have the same
# footprint and the same pin shapes, so a cell can be moved to the next flavour on the routed
# database without touching a wire: a slower flavour for hold, a faster one for setup or for a
# slow transition. Each round writes the database, times it in one session per corner and mode
# (flow/eco_swap_sta.tcl: the kit's libraries of that corner, the project's constraints of that
# mode, propagated clocks, the parasitics extracted once here), and swaps:
#   - hold under ECO_HOLD_GOAL: cells of the failing path from its endpoint back, one flavour
#     slower, while every pin of the cell keeps ECO_SETUP_ROOM of setup slack at every corner;
#   - setup under ECO_SETUP_GOAL: cells of the failing path one flavour faster, while every pin
#     keeps ECO_HOLD_ROOM of hold slack;
#   - slew over ECO_SLEW_GOAL: the driver one flavour faster, with the same hold room.
# A cell is moved one way only. The rounds end when nothing is under its goal, when nothing
# can be swapped, or after ECO_SWAP_ROUNDS. No wire changes: the stage fails if the count of
# nets without wires changes. Figures go to the log and to $REPORTS_DIR/eco_swap.rpt.
#
# The stage stops with an error where it cannot judge: a timing session that writes nothing,
# a line of a session's output that it does not parse, a chosen cell that the database will
# not swap, or a change in the count of nets without wires. Each of these is seen to fail once
# on a bad input by 'make eco-swap-selftest', which uses the settings below that the flow
# leaves at their defaults:
#   ECO_SWAP_SESSION      the timing session script (default flow/eco_swap_sta.tcl)
#   ECO_SWAP_CONSTRAINTS  the folder with func.sdc and shift.sdc (default constraints/)
#   ECO_SWAP_AFTER        a script sourced after the last round, before the second count of
#                         nets without wires (default none)

# The hook runs inside a procedure of the flow, so the names the procedures below read are
# made global first.
global eco_start eco_dir eco_root eco_work eco_report eco_block eco_db hold_goal setup_goal \
  slew_goal threads corners modes flavours eco_session eco_constraints
set eco_start [clock seconds]
set eco_dir [file dirname [file normalize [info script]]]
set eco_root [file dirname $eco_dir]
set eco_session $eco_dir/eco_swap_sta.tcl
if {[info exists ::env(ECO_SWAP_SESSION)] && $::env(ECO_SWAP_SESSION) ne ""} {
  set eco_session [file normalize $::env(ECO_SWAP_SESSION)]
}
set eco_constraints $eco_root/constraints
if {[info exists ::env(ECO_SWAP_CONSTRAINTS)] && $::env(ECO_SWAP_CONSTRAINTS) ne ""} {
  set eco_constraints [file normalize $::env(ECO_SWAP_CONSTRAINTS)]
}
set eco_work $::env(OBJECTS_DIR)/eco_swap
file mkdir $eco_work
set eco_report [open $::env(REPORTS_DIR)/eco_swap.rpt w]

proc eco_log {line} {
  puts "eco_swap: $line"
  puts $::eco_report $line
  flush $::eco_report
}

proc eco_unrouted {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set unrouted_before [eco_unrouted $eco_block]

set hold_goal $::env(ECO_HOLD_GOAL)
set setup_goal $::env(ECO_SETUP_GOAL)
set slew_goal $::env(ECO_SLEW_GOAL)
set setup_room $::env(ECO_SETUP_ROOM)
set hold_room $::env(ECO_HOLD_ROOM)
set rounds $::env(ECO_SWAP_ROUNDS)
set threads [ord::thread_count]
set corners {FF SS TT}
set modes {func shift}
set flavours {R L SL}

# extraction, once: a flavour swap changes no wire. The cut resistances are the kit's RC
# settings (platform setRC.tcl, kOhm), which the extractor reads from the technology in ohms.
write_db $eco_work/eco_swap_0.odb
set script $eco_work/extract.tcl
set fd [open $script w]
puts $fd "read_db $eco_work/eco_swap_0.odb"
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    puts $fd "\[\[ord::get_db_tech\] findLayer $layer\] setResistance [expr {$kohm * 1000.0}]"
  }
}
close $rc
puts $fd "define_process_corner -ext_model_index 0 X"
puts $fd "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $fd "write_spef $eco_work/routed.spef"
close $fd
exec openroad -no_init -no_splash -threads $threads -exit $script > $eco_work/extract.log 2>@1
if {![file exists $eco_work/routed.spef]} {
  error "eco_swap: extraction wrote no parasitics ($eco_work/extract.log)"
}
eco_log "extraction [expr {[clock seconds] - $eco_start}] s"

proc eco_time {round odb} {
  global eco_work eco_session eco_constraints corners modes hold_goal setup_goal slew_goal threads
  set jobs {}
  set per_job [expr {max(1, $threads / ([llength $corners] * [llength $modes]))}]
  foreach corner $corners {
    foreach mode $modes {
      set out $eco_work/r${round}_${corner}_${mode}.txt
      file delete $out
      lappend jobs "ECO_DB=$odb ECO_SPEF=$eco_work/routed.spef ECO_CORNER=$corner ECO_MODE=$mode\
        ECO_OUT=$out ECO_HOLD_GOAL=$hold_goal ECO_SETUP_GOAL=$setup_goal ECO_SLEW_GOAL=$slew_goal\
        ECO_CONSTRAINTS=$eco_constraints openroad -no_init -no_splash -threads $per_job -exit\
        $eco_session > $eco_work/r${round}_${corner}_${mode}.log 2>&1 &"
    }
  }
  exec bash -c "[join $jobs \n]\nwait"
  set result [dict create]
  foreach corner $corners {
    foreach mode $modes {
      set out $eco_work/r${round}_${corner}_${mode}.txt
      if {![file exists $out]} {
        error "eco_swap: the timing session $corner $mode wrote nothing\
          ($eco_work/r${round}_${corner}_${mode}.log)"
      }
      dict set result "$corner $mode" $out
    }
  }
  return $result
}

# One line of a session's output, checked field by field; anything else stops the stage.
proc eco_number {value} {
  return [expr {[string is double -strict $value] && $value eq [string trim $value]}]
}

proc eco_parse {view file number line log} {
  set where "line $number of the timing session $view ($file, log $log): $line"
  if {[catch {llength $line} count]} {
    error "eco_swap: unparsed $where"
  }
  set kind [lindex $line 0]
  set ok 0
  switch -- $kind {
    worst {
      set ok [expr {$count == 3 && [eco_number [lindex $line 1]] && [eco_number [lindex $line 2]]}]
    }
    inst {
      set ok [expr {$count == 4 && [lindex $line 1] ne "" && [eco_number [lindex $line 2]] &&
        [eco_number [lindex $line 3]]}]
    }
    path {
      set ok [expr {$count == 5 && [lindex $line 1] in {hold setup} && [eco_number [lindex $line 2]] &&
        [lindex $line 3] ne "" && ![catch {llength [lindex $line 4]}]}]
    }
    slew {
      set ok [expr {$count == 4 && [lindex $line 1] ne "" && [eco_number [lindex $line 2]]}]
    }
  }
  if {!$ok} {
    error "eco_swap: unparsed $where"
  }
  return $line
}

proc eco_flavour {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}

# the next flavour one step slower (-1) or faster (+1), or "" at the end of the range
proc eco_next {master step} {
  global flavours eco_db
  set parts [eco_flavour $master]
  if {$parts eq ""} {
    return ""
  }
  lassign $parts base flavour
  set index [expr {[lsearch $flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavours]} {
    return ""
  }
  set name $base[lindex $flavours $index]
  if {[$eco_db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The timer prints hierarchical names plain; the database keeps the brackets of a flattened
# name escaped.
proc eco_find_inst {name} {
  global eco_block
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$eco_block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# mark a cell for a swap one flavour slower (-1) or faster (+1); a cell moves one way only
proc eco_choose {name step reason} {
  upvar chosen chosen moved moved
  global eco_block
  if {[dict exists $chosen $name]} {
    return [expr {[lindex [dict get $chosen $name] 0] == $step}]
  }
  if {[dict exists $moved $name] && [dict get $moved $name] != $step} {
    return 0
  }
  set inst [eco_find_inst $name]
  if {$inst eq "NULL"} {
    error "eco_swap: the timing sessions name the cell $name, which the database does not have"
  }
  set target [eco_next [[$inst getMaster] getName] $step]
  if {$target eq ""} {
    return 0
  }
  dict set chosen $name [list $step $target $reason]
  return 1
}

set moved [dict create]
set swaps_total 0
for {set round 1} {$round <= $rounds + 1} {incr round} {
  set odb $eco_work/eco_swap_$round.odb
  write_db $odb
  set files [eco_time $round $odb]

  # worst slack of every cell over all corners and modes; failing paths and slow pins
  set inst_setup [dict create]
  set inst_hold [dict create]
  set hold_paths [dict create]
  set setup_paths [dict create]
  set slews [dict create]
  set worst_line {}
  dict for {view file} $files {
    set fd [open $file]
    set number 0
    set worst_lines 0
    while {[gets $fd line] >= 0} {
      incr number
      eco_parse $view $file $number $line [file rootname $file].log
      switch -- [lindex $line 0] {
        worst {
          lappend worst_line "$view setup [lindex $line 1] hold [lindex $line 2]"
          incr worst_lines
        }
        inst {
          lassign $line - name setup hold
          if {![dict exists $inst_setup $name] || $setup < [dict get $inst_setup $name]} {
            dict set inst_setup $name $setup
          }
          if {![dict exists $inst_hold $name] || $hold < [dict get $inst_hold $name]} {
            dict set inst_hold $name $hold
          }
        }
        path {
          lassign $line - kind slack endpoint insts
          set key "$kind $endpoint"
          set table [expr {$kind eq "hold" ? "hold_paths" : "setup_paths"}]
          if {![dict exists [set $table] $endpoint] ||
              $slack < [lindex [dict get [set $table] $endpoint] 0]} {
            dict set $table $endpoint [list $slack $insts $view]
          }
        }
        slew {
          lassign $line - pin slew driver
          if {![dict exists $slews $pin] || $slew > [lindex [dict get $slews $pin] 0]} {
            dict set slews $pin [list $slew $driver $view]
          }
        }
      }
    }
    close $fd
    if {$worst_lines != 1} {
      error "eco_swap: the timing session $view gave $worst_lines lines of worst slack, not one\
        ($file, log [file rootname $file].log)"
    }
  }
  foreach line $worst_line {
    eco_log "round $round: $line"
  }
  set hold_fail [dict filter $hold_paths script {k v} {expr {[lindex $v 0] < $hold_goal}}]
  set setup_fail [dict filter $setup_paths script {k v} {expr {[lindex $v 0] < $setup_goal}}]
  eco_log "round $round: [dict size $hold_fail] endpoints under the hold goal ($hold_goal ps),\
    [dict size $setup_fail] under the setup goal ($setup_goal ps), [dict size $slews] pins over\
    the slew goal ($slew_goal ps)"
  dict for {endpoint v} $hold_fail {
    eco_log "  hold [lindex $v 0] ps at $endpoint ([lindex $v 2])"
  }
  dict for {endpoint v} $setup_fail {
    eco_log "  setup [lindex $v 0] ps at $endpoint ([lindex $v 2])"
  }
  dict for {pin v} $slews {
    eco_log "  slew [lindex $v 0] ps at $pin, driven by [lindex $v 1] ([lindex $v 2])"
  }
  if {$round > $rounds || ([dict size $hold_fail] == 0 && [dict size $setup_fail] == 0 &&
      [dict size $slews] == 0)} {
    break
  }

  # choose the swaps of this round
  set chosen [dict create]
  dict for {endpoint v} $hold_fail {
    lassign $v slack insts
    set need [expr {int(ceil(($hold_goal - $slack) / 2.0))}]
    set count 0
    foreach name [lreverse $insts] {
      if {$count >= $need} {
        break
      }
      if {![dict exists $inst_setup $name] || [dict get $inst_setup $name] < $setup_room} {
        continue
      }
      if {[eco_choose $name -1 "hold at $endpoint"]} {
        incr count
      }
    }
    if {$count == 0} {
      eco_log "  hold at $endpoint: no cell of its path can be swapped"
    }
  }
  dict for {endpoint v} $setup_fail {
    lassign $v slack insts
    set need [expr {int(ceil(($setup_goal - $slack) / 3.0))}]
    set count 0
    foreach name $insts {
      if {$count >= $need} {
        break
      }
      if {![dict exists $inst_hold $name] || [dict get $inst_hold $name] < $hold_room} {
        continue
      }
      if {[eco_choose $name 1 "setup at $endpoint"]} {
        incr count
      }
    }
    if {$count == 0} {
      eco_log "  setup at $endpoint: no cell of its path can be swapped"
    }
  }
  dict for {pin v} $slews {
    set name [lindex $v 1]
    if {$name eq "" || ![dict exists $inst_hold $name] || [dict get $inst_hold $name] < $hold_room ||
        ![eco_choose $name 1 "slew at $pin"]} {
      eco_log "  slew at $pin: its driver cannot be swapped"
    }
  }
  if {[dict size $chosen] == 0} {
    eco_log "round $round: nothing left to swap"
    break
  }
  dict for {name v} $chosen {
    lassign $v step target reason
    set inst [eco_find_inst $name]
    set from [[$inst getMaster] getName]
    if {[catch {$inst swapMaster [$eco_db findMaster $target]} swapped] || !$swapped} {
      error "eco_swap: $name could not be swapped from $from to $target ($swapped)"
    }
    dict set moved $name $step
    incr swaps_total
    eco_log "  swap $name $from -> $target ($reason)"
  }
}

if {[info exists ::env(ECO_SWAP_AFTER)] && $::env(ECO_SWAP_AFTER) ne ""} {
  eco_log "sourcing $::env(ECO_SWAP_AFTER)"
  source $::env(ECO_SWAP_AFTER)
}
set unrouted_after [eco_unrouted $eco_block]
eco_log "[dict size $moved] cells swapped in $swaps_total swaps, [expr {[clock seconds] - $eco_start}] s"
close $eco_report
if {$unrouted_after != $unrouted_before} {
  error "eco_swap: nets without wires went from $unrouted_before to $unrouted_after"
}
