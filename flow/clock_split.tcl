# Loads of a clock net whose slew exceeds a limit get a buffer of their own at their centre.
# With sinks_only, loads that are buffers, inverters or clock gates stay, since a buffer ahead of
# them would delay a whole subtree.
proc split_slow_clock_loads {limit prefix {sinks_only 0}} {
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
      if {$sinks_only && [regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]]} {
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
    set name "${prefix}_$buffers"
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
    puts [format "%s: %s drives %d loads of %s at (%.1f, %.1f)" $prefix $name [llength $slow] \
      [$net getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr buffers
  }
  puts "$prefix: $buffers clock buffers for loads slower than $limit ps"
}

# Buffers smaller than BUFx16f that drive a clock net with loads above the limit are sized up.
proc size_up_slow_clock_drivers {limit} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set slow 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        set slow 1
      }
    }
    if {!$slow || $driver eq ""} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^BUFx([0-9]+)f?_ASAP7} $master -> size] && $size < 16} {
      $driver swapMaster $strong
      puts "size_up_slow_clock_drivers: [$driver getName] $master to BUFx16f_ASAP7_75t_L"
      incr resized
    }
  }
  puts "size_up_slow_clock_drivers: $resized clock buffers sized up"
}
