# Run route-r2d: takes the tree's non-default rule off the 34 payload row clock nets of variant
# r2d's global-route database before its detailed route. With TREE_PAYLOAD_GATES each row's
# 64 registers hang on the net below the gate's first buffer, which kept the double spacing
# that the tree builder gives its upper nets, and the router of variant r2b stopped at 15
# markers, most of them M2 spacing between that net and the row's registers. The tree step
# (flow/tree_payload_gates.tcl) now takes the rule off these nets itself.
read_db $::env(GRT_DB)
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match {clknet_0_u_payload.g_segment*_clk} [$net getName]]
      && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route-r2d: non-default rule taken off $cleared payload row nets"
if {$cleared != 34} {
  error "expected 34 payload row nets with a non-default rule, found $cleared"
}
write_db $::env(GRT_DB)
