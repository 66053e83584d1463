Repair at global route: flow/post_grt.tcl (variant p7)
=====================================================

Flow variant ``p7``: the synthesis, floorplan, placement and tree databases of
run full-pass-base copied unchanged, and its global-route database
(``5_1_grt.odb``, no repair) taken as ``5_1_grt_norepair.odb``.
flow/post_grt.tcl (commit ``8dd1428``) was applied to it through the flow's
``run`` target with ``runs/post-grt-p7.tcl``, 3 threads, and the result
written as the variant's ``5_1_grt.odb``. The flow now sources the same file
as ``POST_GLOBAL_ROUTE_TCL``, so a clean ``make signoff`` does the same inside
its global-route stage.

Cause, read on the global-route databases
-----------------------------------------

The global-route database of variant ``p6`` (the tree database of
place-verdict-region routed again, 50 minutes) was timed at FF twice in one
session, once with the placement estimate the tree was built on (clock wires
as M5) and once at global-route parasitics, and every clock net's worst
driver-to-load wire delay compared. Six of 3,669 clock nets grew by more than
20 ps; the worst::

   extra    est    grt   net -> far load
   134.9   35.3  170.2   clknet_1_0_0_u_merge.out_clk -> clock_pad_158815018/A
    79.5   13.2   92.7   clknet_1_0_1_core_clk -> clock_pad_162915059/A
    58.5   60.1  118.7   clknet_1_1_0_core_clk_regs -> clkbuf_leaf_14_core_clk_regs/A
    30.9   31.6   62.6   sram_clock -> sram_clock_0_lower/A

The first is the level-one net of the merge's out-register branch: one
``BUFx16f`` drives ten branch pads spread over 80 x 90 um, and its route
guide runs in short steps between M4, M5 and M6 along the centre channel,
where global routing spent its congestion rounds (wire capacitance 75.6 fF
routed against 42.5 fF estimated). The hold misses at global route (−100 to
−133 ps, u_merge.compare_record to u_merge.out_record) sit behind it. The
setup miss of run full-pass-base (−377.5 ps at global route) was a
placement-time ``BUFx2`` left driving a net that routing had lengthened, which
no repair saw, since the run skipped the repair at global route.

The hook
--------

1. Every load of a clock net whose slew at global-route parasitics exceeds
   150 ps (``POST_GRT_CLOCK_SLEW``) gets a ``BUFx12f`` of its own, placed at
   the loads' centre, built in odb (the resizer's ``insert_buffer`` stopped
   with SIGFPE in the legalizer), then legalized and routed incrementally.
   Six buffers::

      post_grt_clock_split_0 drives 10 loads of clknet_1_1_0_core_clk_regs
      post_grt_clock_split_1 drives 1 loads of clknet_leaf_25_core_clk_regs
      post_grt_clock_split_2 drives 5 loads of clknet_4_7__leaf_u_tracker.forward_clk
      post_grt_clock_split_3 drives 7 loads of clknet_4_7__leaf_u_merge.head_clk
      post_grt_clock_split_4 drives 8 loads of clknet_1_0_0_u_merge.out_clk
      post_grt_clock_split_5 drives 2 loads of sram_clock

   Hold went from −122.1 to −27.9 ps with nothing else changed.
2. repair_design: 285 buffers in 157 nets, 35 resized (157 slew and 2
   capacitance violations).
3. repair_timing -setup: 150 endpoints, 68 buffers, 140 resized; worst −2.6 ps
   on ``u_payload.g_segment[16].u_stage1_gate.u_cell/ENA``.
4. repair_design again (2 nets), then repair_timing -hold: 437 endpoints, 500
   hold buffers, 49 s.

Each step is followed by detailed placement and an incremental global route.
The whole hook took about five minutes. At global-route parasitics, both
corners loaded::

   before:  worst slack max -377.47   tns max -24850.26   worst slack min -122.13
   after:   worst slack max   -8.89   tns max    -83.58   worst slack min   +8.44

with no slew or capacitance violation left (``report_check_types``).

Detailed route and sign-off
---------------------------

Variant ``p7`` was then routed by the flow (``make finish``, 14 threads, with
the bound of four router passes that run full-pass-base had).
