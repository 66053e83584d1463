# Repair at global-route parasitics (POST_GLOBAL_ROUTE_TCL): slow clock loads, slew and
# capacitance, setup, then hold (POST_GRT_HOLD).
#
# The flow's own repair at global route (SKIP_INCREMENTAL_REPAIR = 0) met hold misses of up to
# 100 ps and mended fewer than 40 endpoints a minute (run full-pass-p3). Without any repair,
# nets that global routing made long kept their placement-time drivers: at the slow corner a
# BUFx2 drove 59 fF with a 794 ps slew and setup fell to -377 ps (run full-pass-base). The
# hold misses came from a few clock nets that the router took round the crowded centre
# channel, so those are mended first, and hold repair then has little left to do.

puts "post_grt: repair of slew, capacitance and setup at global-route parasitics"
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

# Clock nets that global routing made long: the tree was balanced on estimated wires, and
# a level-one net of a gated branch, routed round the crowded centre channel, reached its far
# loads 135 ps late with a 497 ps slew (run full-pass-base). Loads of a clock net whose slew
# exceeds POST_GRT_CLOCK_SLEW get a buffer of their own at their centre, which brings them
# back near the delay that the tree was built for.
proc post_grt_split_clock_loads {limit} {
  set block [ord::get_db_block]
  set buffers 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set slow {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $limit} {
        lappend slow $iterm
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $slow] == 0} {
      continue
    }
    set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    # built in odb: the resizer's insert_buffer stops in the legalizer here (SIGFPE)
    set name "post_grt_clock_split_$buffers"
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach iterm $slow {
      $iterm disconnect
      $iterm connect $branch
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $branch
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    puts [format "post_grt: %s drives %d loads of %s at (%.1f, %.1f)" $name [llength $slow] \
      [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr buffers
  }
  puts "post_grt: $buffers clock buffers for loads slower than $limit ps"
}
set clock_slew_limit [expr {[info exists ::env(POST_GRT_CLOCK_SLEW)] ? $::env(POST_GRT_CLOCK_SLEW) : 150}]
global_route -start_incremental
post_grt_split_clock_loads $clock_slew_limit
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_clock.rpt
# odb edits leave the estimator's invalid-net set behind (EST-0104 in repair_design): rebuild
estimate_parasitics -placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_timing.rpt

# Setup repair lengthens a few nets again: the design rules once more.
estimate_parasitics -global_routing
repair_design_helper
if {[info exists ::env(POST_GRT_HOLD)] && $::env(POST_GRT_HOLD)} {
  repair_timing_helper -hold
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_final.rpt

estimate_parasitics -global_routing
puts "post_grt: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
