# Repair on the routed wires (POST_DETAIL_ROUTE_TCL), as an ECO of the detailed route.
#
# Repair at global route left setup at -8.9 ps, but the detailed route lengthened the crossbar's
# bank request nets through the centre channel and setup fell to -94 ps at SS (run
# full-pass-p7). The repair here times the extracted wires, keeps every cell that it does not
# change where it is, and reroutes only the nets whose pins changed.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Nets that the repair changes are estimated from placement, since the global routes that come
# back with the database miss some pins (RSZ-0074). Timing reads the extraction, which reaches
# the timer only through SPEF.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
puts "eco_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

# net signatures: every pin with its cell's master and place
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [eco_net_pins $block]

global_route -start_incremental

# Clock sinks over the 60 ps clock slew limit at TT: 270 on 41 nets in run full-pass-p7, where
# the slow corner's slew on them was 1.01 to 1.5 times the typical one (median 1.05), so loads
# are judged here at SS against 55 ps. Their drivers are sized up, and registers and banks still
# slow get a buffer of their own. The odb edits leave the estimator behind, so parasitics are estimated
# afresh and the extraction read again over them.
source [file join [file dirname [info script]] clock_split.tcl]
set clock_slew_limit 55
size_up_slow_clock_drivers $clock_slew_limit
split_slow_clock_loads $clock_slew_limit eco_clock_split 1
estimate_parasitics -placement
suppress_message STA 1651
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
unsuppress_message STA 1651

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# Cells that the repair left alone are locked, so the legalizer moves only new and resized ones.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# wires of changed nets go, and the router draws them again from new guides
set pins_after [eco_net_pins $block]
set rerouted 0
dict for {name members} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $members} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "eco_route: $changed cells new or resized, $rerouted nets rerouted"

# Global routes restored from the database's guides count as overflowing (GRT-0116 on the first
# ECO), so the changed nets get their guides regardless and the detailed router clears them.
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route {*}$::all_args
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repaired.spef
puts "eco_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance
