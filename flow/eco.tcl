# ECO on the routed database (PRE_FILLCELL_TCL): driver sizing for slew, sizing for setup and
# hold buffers, legalized in place, then a detailed route with the changed nets' wires removed.

proc eco_elapsed {start} {
  return [expr {[clock seconds] - $start}]
}

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# every signal net's pins, each with its cell and place, by net id
proc eco_net_pins {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getId] [lsort $pins]
  }
  return $nets
}

proc eco_pin_names {pins} {
  return [lmap pin $pins {lrange $pin 0 1}]
}

proc eco_unrouted_nets {block} {
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  return $unrouted
}

proc eco_dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc eco_extract {odb spef} {
  set script $::env(OBJECTS_DIR)/eco_extract.tcl
  set fd [open $script w]
  puts $fd "source \$::env(SCRIPTS_DIR)/load.tcl"
  puts $fd "load_design $odb 5_1_grt.sdc"
  puts $fd "define_process_corner -ext_model_index 0 X"
  puts $fd "extract_parasitics -ext_model_file \$::env(RCX_RULES)"
  puts $fd "write_spef $spef"
  close $fd
  exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
    > [file rootname $spef]_extract.log 2>@1
}

# The router stops on a pin without access point (DRT-1231) or on nets whose wires miss a pin
# (DRT-0206). Both can be caught, but only DRT-1231 names its pin through the logger. The
# DRT-0206 nets are printed on standard output, so a second session routes the database
# written before the route to collect them.
proc eco_stopped_nets {block route_log odb route_args} {
  set fd [open $route_log]
  set text [read $fd]
  close $fd
  set nets {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
    set iterm [$block findITerm [string map {\\ ""} $pin]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      puts "eco: $pin without access point"
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {[string match "*DRT-0206*" $text] || [llength $nets] == 0} {
    set script $::env(OBJECTS_DIR)/eco_probe.tcl
    set probe_log [file rootname $route_log]_probe.log
    set fd [open $script w]
    puts $fd "source \$::env(SCRIPTS_DIR)/load.tcl"
    puts $fd "load_design $odb 5_1_grt.sdc"
    puts $fd [concat detailed_route $route_args]
    close $fd
    catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $script \
      > $probe_log 2>@1}
    set fd [open $probe_log]
    set text [read $fd]
    close $fd
    foreach {match name} [regexp -all -inline -line {^Error: (\S+) [0-9]+ pin not visited} $text] {
      lappend nets [string map {\\ ""} $name]
    }
    foreach {match name} [regexp -all -inline -line {checkConnectivity break, net (\S+)} $text] {
      lappend nets [string map {\\ ""} $name]
    }
  }
  return [lsort -unique $nets]
}

# Drivers of pins over the slew limit are sized up within their family and flavour. Hold
# buffers count as buffers, because the hold repair that follows mends what they lose.
proc eco_size_slew_drivers {limit} {
  set block [ord::get_db_block]
  tee -variable text -quiet [list report_check_types -max_slew -violators -scenes slow]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> pin]} {
      continue
    }
    set sta_pin [get_pins -quiet $pin]
    if {[llength $sta_pin] != 1} {
      puts "eco: $pin is a port, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $sta_pin]
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set inst [$other getInst]
        if {[lsearch -exact $drivers $inst] < 0} {
          lappend drivers $inst
        }
      }
    }
    if {[llength [[$iterm getNet] getBTerms]] > 0 && ![$iterm isOutputSignal]} {
      puts "eco: $pin is driven by a port, left as it is"
    }
  }

  set sized 0
  foreach inst $drivers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isSequential]} {
      # Registers keep their cells. The pins over the limit get a buffer of their own next to
      # the register, which then drives only that buffer and its near loads.
      set far {}
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach other [[$output getNet] getITerms] {
          if {[$other isInputSignal]} {
            set pin "[[$other getInst] getName]/[[$other getMTerm] getName]"
            if {[get_property [get_pins $pin] slew_max] > $limit} {
              lappend far [get_pins $pin]
            }
          }
        }
      }
      if {[llength $far] == 0} {
        continue
      }
      set block [ord::get_db_block]
      lassign [$inst getLocation] x y
      incr ::eco_slew_buffers
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far \
        -location [list [$block dbuToMicrons $x] [$block dbuToMicrons $y]] \
        -buffer_name eco_slew_$::eco_slew_buffers -net_name eco_slew_net_$::eco_slew_buffers
      puts "eco: $name ($master) drives [llength $far] pins over the slew limit, buffered"
      incr sized
      continue
    }
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+)f?_ASAP7_75t_(R|L|SL)$} $master -> family drive flavour]} {
      continue
    }
    if {[regexp {^HB[0-9]$} $family]} {
      set family BUF
    }
    set strength [expr {double([string map {p .} $drive])}]
    set candidates {}
    foreach cell [get_lib_cells "*/${family}x*_ASAP7_75t_$flavour"] {
      set candidate [get_name $cell]
      if {[eco_dont_use $candidate] ||
          ![regexp "^${family}x(\[0-9p\]+)f?_ASAP7_75t_$flavour\$" $candidate -> size]} {
        continue
      }
      set size [expr {double([string map {p .} $size])}]
      if {$size > $strength} {
        lappend candidates [list $size $candidate]
      }
    }
    set net_pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach other [[$iterm getNet] getITerms] {
          lappend net_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
        }
      }
    }
    set fixed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      replace_cell $name [lindex $candidate 1]
      set worst 0
      foreach pin $net_pins {
        set slew [get_property [get_pins $pin] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
      if {$worst <= $limit} {
        puts [format "eco: %s %s to %s, slew %.1f ps" $name $master [lindex $candidate 1] $worst]
        set fixed 1
        incr sized
        break
      }
    }
    if {!$fixed} {
      replace_cell $name $master
      puts "eco: $name ($master) has no larger cell that meets the slew limit"
    }
  }
  return $sized
}

set start [clock seconds]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set unrouted [llength [eco_unrouted_nets $block]]
if {$unrouted > 0} {
  error "eco: the routed database has $unrouted nets without wires"
}

# extracted parasitics
# OpenRCX rewrites the wires of the nets it extracts, and a detailed route later in the same
# session finds pins that those wires no longer reach (DRT-0206 on nets the ECO left alone,
# run eco-in-session). Extraction therefore runs in a session of its own on a database file.
# The platform's rules with the via resistances of setRC.tcl give signoff's SPEF.
set spef $::env(RESULTS_DIR)/5_2_route_eco_before.spef
eco_extract 5_2_route.odb $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_report "before, [eco_elapsed $start] s"
remove_fillers

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco_net_pins $block]
global_route -start_incremental

# slew
set ::eco_slew_buffers 0
set slew_limit [expr {0.9 * 320}]
set sized [eco_size_slew_drivers $slew_limit]
puts "eco: $sized drivers sized for slew"

# The resizer estimates the nets that it changes from placement, and the rest keep their
# extraction. replace_cell leaves the estimator behind (EST-0104), so both are read again.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef

# setup
# The clock tree, registers and hold buffers keep their cells: swapped clock buffers and
# registers broke hold by up to 51 ps in run eco-route-p8.
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isBlock]} {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver || [$master isSequential] || [string match HB* [$master getName]]
      || [string match hold* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}
# Buffering and buffer removal are allowed too: the stage-1 gate enables from payload_in_valid
# (run signoff-r1) miss on wire, which no sizing mends, and their path from the port has two
# BUFx12f side by side (run eco-r1).
repair_timing -setup -sequence "unbuffer,vt_swap,sizeup,swap,buffer,split" -setup_margin 10 -verbose
foreach inst $kept {
  $inst setDoNotTouch 0
}

# hold
# Run signoff-r1 missed hold at FF by 6.3 ps into SRAM write data.
repair_timing -hold -hold_margin 8 -verbose

# legalize new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# wires of the nets whose pins changed or moved
set pins_after [eco_net_pins $block]
set touched 0
set moved 0
set destroyed 0
dict for {id pins} $pins_after {
  if {[dict exists $pins_before $id] && [dict get $pins_before $id] eq $pins} {
    continue
  }
  if {![dict exists $pins_before $id]
      || [eco_pin_names [dict get $pins_before $id]] ne [eco_pin_names $pins]} {
    incr touched
  } else {
    incr moved
  }
  set net [odb::dbNet_getNet $block $id]
  if {[llength $pins] >= 8} {
    puts "eco: [$net getName] with [llength $pins] pins changed"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $touched nets with new pins and $moved with moved pins, wires of $destroyed removed"

# Global routes restored from the database's guides count as overflow (GRT-0116 in run
# eco-route-p8), so the changed nets get guides regardless.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Every net keeps its guides. With the guides of routed nets cleared, the router on gcd
# needed 44 passes and ended with 84 markers where it needs 4 passes to none with them kept
# (run eco-in-session).
set routed_nets {}
foreach net [eco_unrouted_nets $block] {
  if {[llength [$net getGuides]] == 0} {
    error "eco: [$net getName] has neither wires nor guides"
  }
  lappend routed_nets [$net getName]
}
puts "eco: [llength $routed_nets] nets to route, [eco_elapsed $start] s"

# detailed route with the flow's arguments
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log

# A stopped route leaves the named nets without wires and runs again, at most three times.
for {set round 1} {1} {incr round} {
  set odb 5_2_route_eco_unrouted_$round.odb
  orfs_write_db $::env(RESULTS_DIR)/$odb
  set route_log $::env(LOG_DIR)/5_2_route_eco_$round.log
  set route_start [clock seconds]
  set failed [catch {tee -file $route_log [list detailed_route {*}$route_args]} message]
  set fd [open $route_log]
  set passes [regexp -all -inline {Number of violations = [0-9]+} [read $fd]]
  close $fd
  puts "eco: round $round detailed route [eco_elapsed $route_start] s, markers after each pass\
    [join [lmap pass $passes {lindex $pass end}] {, }]"
  if {!$failed} {
    break
  }
  puts "eco: round $round stopped: $message"
  set nets [eco_stopped_nets $block $route_log $odb $route_args]
  if {$round >= 3 || [llength $nets] == 0} {
    error "eco: detailed route stopped in round $round with [llength $nets] nets named"
  }
  set removed 0
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco: round $round named [llength $nets] nets, wires of $removed removed"
}

# The stage fails on an unrouted net or a route that ends with markers.
set markers [detailed_route_num_drvs]
set unrouted [eco_unrouted_nets $block]
puts "eco: [llength $unrouted] nets without wires, $markers markers, [eco_elapsed $start] s"
if {[llength $unrouted] > 0} {
  error "eco: [llength $unrouted] nets without wires, the first [[lindex $unrouted 0] getName]"
}
if {$markers > 0} {
  error "eco: the detailed route ended with $markers markers"
}

# timing after the route, extracted apart
orfs_write_db $::env(RESULTS_DIR)/5_2_route_eco.odb
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
eco_extract 5_2_route_eco.odb $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
eco_report "after, [eco_elapsed $start] s"
