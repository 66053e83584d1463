# Run record full-pass-p7: flow/post_grt.tcl applied to the global-route database of the
# flow (variant base, copied as 5_1_grt_norepair.odb into variant p7), through the flow's
# run target: make -C $FLOW_HOME ... FLOW_VARIANT=p7 run RUN_SCRIPT=runs/post-grt-p7.tcl
# The flow itself now sources flow/post_grt.tcl as POST_GLOBAL_ROUTE_TCL.
utl::set_metrics_stage "globalroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_norepair.odb 5_1_grt_norepair.sdc
puts "have_routes [grt::have_routes]"
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } { set_dont_use $::env(DONT_USE_CELLS) }
source $::env(POST_GLOBAL_ROUTE_TCL)
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
