# Repair of setup on the routed wires (POST_DETAIL_ROUTE_TCL) by threshold-voltage swaps only.
#
# Repair at global route left setup at -8.9 ps, but the detailed route lengthened the crossbar's
# bank request nets through the centre channel and setup fell to -94 ps at SS (run
# full-pass-p7). The three Vt flavours of an ASAP7 cell share one layout, so a swap changes no
# wire. An ECO that also buffered and rerouted the changed nets was tried on that database: the
# detailed router assigned tracks to every net again and counted over a million markers a third
# of the way into its first pass, so buffering stays at global route.

orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

# Extracted parasitics reach the timer only through SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
read_spef $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
puts "eco_route: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The clock tree, the registers and the hold buffers keep their flavours. Swapped clock buffers
# on one branch put hold at -50.7 ps at FF on 807 endpoints, and swapped registers, whose output
# also feeds the next scan input directly, -29.9 ps at SS (first tries on variant p7).
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    continue
  }
  set master [$inst getMaster]
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver || [$master isSequential] || [string match HB* [$master getName]]} {
    $inst setDoNotTouch 1
    lappend kept $inst
  }
}

# the flow clears SETUP_SLACK_MARGIN ahead of the routing stage
repair_timing -setup -sequence vt_swap -setup_margin 20 -verbose
foreach inst $kept {
  $inst setDoNotTouch 0
}

# The move also sized up a few cells, whose pins no longer meet their wires: those go back.
set swapped 0
set restored 0
foreach inst [$block getInsts] {
  set before [dict get $masters [$inst getName]]
  set after [[$inst getMaster] getName]
  if {$before eq $after} {
    continue
  }
  regsub {_ASAP7_75t_(R|L|SL)$} $before {} family_before
  regsub {_ASAP7_75t_(R|L|SL)$} $after {} family_after
  if {$family_before eq $family_after} {
    incr swapped
  } else {
    $inst swapMaster [[ord::get_db] findMaster $before]
    if {$restored < 10} {
      puts "eco_route: [$inst getName] back from $after to $before"
    }
    incr restored
  }
}
puts "eco_route: $swapped cells changed flavour, $restored resized cells restored"

# nets around swapped cells are timed on global-route estimates here
puts "eco_route: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
