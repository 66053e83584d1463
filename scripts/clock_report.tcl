set corner $::env(CLOCK_CORNER)
set corner_lib [dict get {slow SS fast FF} $corner]
set sdc $::env(CLOCK_SDC)
set failures {}
set figures {}

proc figure {name value} {
  upvar #0 figures figures
  lappend figures [format "FIGURE %s %.1f" $name $value]
}

proc fail {message} {
  upvar #0 failures failures
  lappend failures $message
}

# libraries of the corner
source [file join [file dirname [info script]] corner_timing.tcl]
read_corner_libraries $corner_lib

read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
# Parasitics: the SPEF in CLOCK_SPEF (a routed database), or else an estimate chosen by
# CLOCK_EST: placement (the default, for a clock-tree database; clock wires as the tree step
# estimates them, routed on M4 to M7) or global_routing (a database after global route, from
# the routes it holds).
set estimate placement
if {[info exists ::env(CLOCK_EST)] && $::env(CLOCK_EST) ne ""} {
  set estimate $::env(CLOCK_EST)
}
if {$estimate ni {placement global_routing}} {
  error "CLOCK_EST is '$estimate'; it must be placement or global_routing"
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "parasitics [file tail $::env(CLOCK_SPEF)]"
} elseif {$estimate eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "parasitics estimated from placement"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  set parasitics "parasitics estimated from global routing"
}
set block [ord::get_db_block]

# A placed database has clock nets with hundreds of sinks, and its latencies mean nothing.
set widest 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr sinks
    }
  }
  if {$sinks > $widest} {
    set widest $sinks
    set widest_net [$net getName]
  }
}
if {$widest > 100} {
  error "$widest_net drives $widest clock pins, so $::env(CLOCK_DB) has no clock tree yet"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}
set flops {}
foreach cell [all_registers -edge_triggered -cells] {
  if {[get_property $cell ref_name] ni $macro_masters} {
    dict set flops [get_full_name $cell] 1
  }
}

puts "clock report, corner $corner ($corner_lib), [file tail $sdc], [file tail $::env(CLOCK_DB)], $parasitics"

# insertion delay and skew
puts ""
puts [format "%-10s %-7s %6s %8s %8s %8s %8s" clock sinks count min mean max skew]
set latency_of {}
foreach clock {core_clk ring_clk} {
  set groups {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set time [latency $pin]
    dict set latency_of $name $time
    set group [expr {[dict exists $flops [file dirname $name]] ? "flops" : "macros"}]
    dict lappend groups $group $time
  }
  if {![dict exists $groups flops]} {
    error "$clock reaches no flip-flop"
  }
  dict for {group times} $groups {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "%-10s %-7s %6d %8.1f %8.1f %8.1f %8.1f" $clock $group [llength $times] $low [mean $times] $high [expr {$high - $low}]]
    figure "${clock}_${group}_latency_min_ps_$corner" $low
    figure "${clock}_${group}_latency_mean_ps_$corner" [mean $times]
    figure "${clock}_${group}_latency_max_ps_$corner" $high
    figure "${clock}_${group}_skew_ps_$corner" [expr {$high - $low}]
  }
}

# sram clock lead
# The bank's request register is found from the macro's control and address pins, so it is
# whatever the netlist has there.
set lead_floor 25.0
puts ""
puts [format "%-6s %-10s %8s %8s %8s" bank registers sram "x1 min" lead]
set leads {}
set macros [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]
foreach name [lsort -dictionary $macros] {
  set cell [get_cells $name]
  if {![regexp {u_bank\[(\d+)\]} $name -> bank]} {
    set bank $name
  }
  set request {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[regexp {/(ce_in|we_in|addr_in)} [get_full_name $pin]]} {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        lappend request [get_full_name $start]
      }
    }
  }
  set request [lsort -unique $request]
  set times [lmap pin $request {
    if {![dict exists $latency_of $pin]} {
      error "bank $bank: $pin drives the macro and is no core_clk register clock pin"
    }
    dict get $latency_of $pin
  }]
  if {![llength $times]} {
    error "bank $bank: no register drives the control and address pins"
  }
  set sram [latency [get_pins $name/clk]]
  set first [tcl::mathfunc::min {*}$times]
  set lead [expr {$first - $sram}]
  lappend leads $lead
  puts [format "%-6s %-10d %8.1f %8.1f %8.1f" $bank [llength $times] $sram $first $lead]
  figure "sram_clock_lead_bank${bank}_ps_$corner" $lead
  if {$corner eq "fast" && $lead < $lead_floor} {
    fail [format "bank %s: SRAM clock lead %.1f ps at FF, below %.0f ps" $bank $lead $lead_floor]
  }
}
if {![llength $leads]} {
  error "no fakeram_256x128 macro found"
}
figure "sram_clock_lead_min_ps_$corner" [tcl::mathfunc::min {*}$leads]

# payload row-to-row skew
set row_limit 10.0
set pairs {}
foreach pin [get_pins -hierarchical {u_payload.g_segment*.stage1_data*/CLK}] {
  set name [get_full_name $pin]
  if {![regexp {g_segment\[(\d+)\]\.stage1_data\[(\d+)\]} $name -> segment bit]} {
    error "unexpected payload flop name $name"
  }
  set partner [string map {stage1_data stage2_data} $name]
  if {![dict exists $latency_of $name] || ![dict exists $latency_of $partner]} {
    error "payload segment $segment bit $bit has no clocked stage-2 partner for $name"
  }
  dict lappend pairs $segment [expr {[dict get $latency_of $partner] - [dict get $latency_of $name]}]
}
set bits [tcl::mathop::+ {*}[lmap {segment skews} $pairs {llength $skews}]]
if {$bits != 1088} {
  error "found $bits payload stage pairs, expected 1088"
}
puts ""
puts [format "%-8s %5s %10s %10s" segment bits "min s2-s1" "max s2-s1"]
set worst 0.0
foreach segment [lsort -integer [dict keys $pairs]] {
  set skews [dict get $pairs $segment]
  set low [tcl::mathfunc::min {*}$skews]
  set high [tcl::mathfunc::max {*}$skews]
  set spread [expr {max(abs($low), abs($high))}]
  set worst [expr {max($worst, $spread)}]
  puts [format "%-8d %5d %10.1f %10.1f" $segment [llength $skews] $low $high]
  figure "payload_row_skew_segment${segment}_ps_$corner" $spread
  if {$corner eq "fast" && $spread > $row_limit} {
    fail [format "payload segment %d: row-to-row skew %.1f ps at FF, over %.0f ps" $segment $spread $row_limit]
  }
}
figure "payload_row_skew_ps_$corner" $worst

# port registers against the mean arrival of the port budgets
set port_window 30.0
set interfaces {
  west  core_clk {desc_*}
  west  ring_clk {ring_in_*}
  east  core_clk {verd_*}
  east  ring_clk {ring_out_*}
  south core_clk {payload_in_*}
  north core_clk {payload_out_*}
}
set means [dict create core_clk [mean_clock_arrival core_clk] ring_clk [mean_clock_arrival ring_clk]]
puts ""
puts [format "%-6s %-9s %-14s %6s %9s %9s %9s" edge clock ports regs mean "min off" "max off"]
foreach {edge clock pattern} $interfaces {
  set registers {}
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      set name [get_full_name $pin]
      if {[dict exists $flops [file dirname $name]]} {
        lappend registers "[file dirname $name]/CLK"
      }
    }
  }
  set registers [lsort -unique $registers]
  if {![llength $registers]} {
    error "no port register found for $pattern"
  }
  set reference [dict get $means $clock]
  set offsets [lmap pin $registers {expr {[dict get $latency_of $pin] - $reference}}]
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  puts [format "%-6s %-9s %-14s %6d %9.1f %9.1f %9.1f" $edge $clock $pattern [llength $registers] $reference $low $high]
  set label [string trim [string map {* ""} $pattern] _]
  figure "port_register_offset_${label}_ps_$corner" [expr {max(abs($low), abs($high))}]
  if {max(abs($low), abs($high)) > $port_window} {
    fail [format "%s registers on the %s edge lie %.1f to %.1f ps from the mean %s arrival, beyond %.0f ps" \
      $pattern $edge $low $high $clock $port_window]
  }
}

puts ""
puts [join $figures \n]
foreach message $failures {
  puts "FAIL $message"
}
if {[llength $failures]} {
  puts "FAIL"
  exit 1
}
puts "PASS"
