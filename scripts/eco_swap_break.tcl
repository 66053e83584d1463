# bad inputs of make eco-swap-selftest; the sessions and the after-swap hook inherit
# ECO_SWAP_BREAK from the stage
switch -- $::env(ECO_SWAP_BREAK) {
  line {
    source [file dirname [file dirname [file normalize [info script]]]]/flow/eco_swap_sta.tcl
    set out [open $::env(ECO_OUT) a]
    puts $out "path setup fast $::env(ECO_CORNER) {}"
    close $out
  }
  silent {
  }
  unroute {
    foreach net [$eco_block getNets] {
      if {![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" &&
          [llength [$net getITerms]] >= 2} {
        odb::dbWire_destroy [$net getWire]
        eco_log "self-test: removed the wires of [$net getName]"
        break
      }
    }
  }
  # every instance do-not-touch, so the database refuses each swap
  dont_touch {
    read_db $::env(GOOD_DB)
    foreach inst [[ord::get_db_block] getInsts] {
      $inst setDoNotTouch 1
    }
    write_db $::env(BAD_DB)
  }
  default {
    error "unknown ECO_SWAP_BREAK '$::env(ECO_SWAP_BREAK)'"
  }
}
