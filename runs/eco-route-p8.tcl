# Run record eco-route-p8: flow/eco_route.tcl applied to the detailed route of variant p7
# (its 5_2_route.odb copied into variant p8), through the flow's run target:
#   make -C $FLOW_HOME ... FLOW_VARIANT=p8 run RUN_SCRIPT=runs/eco-route-p8.tcl
# then do-5_3_fillcell do-5_route do-5_route.sdc do-finish for the final database.
# The flow itself sources the same file as POST_DETAIL_ROUTE_TCL.
utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]
set additional_args ""
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set arguments [concat $additional_args {-drc_report_iter_step 5}]
set all_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $arguments]
source_step_tcl POST DETAIL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_2_route_vt.odb
