Repair at global route: flow/post_grt.tcl (variant p7)
======================================================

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

.. image:: final_p7.png

Final database of variant ``p7``, colored as in run full-pass-base.

Variant ``p7`` was then routed by the flow (``make finish``, 14 threads, with
the bound of four router passes that run full-pass-base had).
The router took 97 minutes; its markers after each pass were 34,823, 6,915,
5,466, 447 and 33 (8 shorts on M2, V2 and M3, 20 metal spacing on M3 and M4).
Wire: 969,933 um. Fill, the final report and the GDS followed.

Sign-off of this database was run in part only, for lack of time in the
session: ``signoff run signoff/srt_slice.toml -D variant=p7 --only
slack,clocks,electrical,routing --out build/signoff/p7``. Its results, against
run full-pass-base on the same tree::

   setup/func/SS   -0.094173 ns, u_crossbar.spine_write_bank[1]/QN to
                   u_crossbar.u_bank[12].bank_x1_we/D; 170 of 26762 endpoints
                   miss, by 3.276 ns in all        (base: -265.4 ps, 299, 14.1 ns)
   setup/func/TT, setup/func/FF: met              (base: TT -3.6 ps)
   hold/func/FF    -0.001229 ns, u_crossbar.g_column[4].column_write_data[37]/QN
                   to u_crossbar.u_bank[17].u_ram.u_macro/wd_in[37];
                   1 of 26754 endpoints             (base: -96.8 ps, 138)
   hold/shift/FF   the same endpoint; setup in shift met
   electrical      slew over 0.32 ns on 72 pins at SS, 3 at TT and FF; worst
                   u_merge.u_out_gate.u_cell/SE 0.43 ns, the scan enable of a
                   clock gate; no capacitance miss   (base: 518 pins, 0.83 ns)

   clocks          clock slew 123.8 ps at TT on 250 of 11939 clock pins (base:
                   236.9 ps on 244); port skew of core_clk at SS 47.5 ps against
                   41.65, one register (u_classifier.head_entry[48]; base passed
                   at 39.5 ps)
   routing         7 shorts (M2 and M3, among them VDD to clock_pad_net_65114064
                   at (143.0, 68.9) um, as in base) and 11 spacing markers,
                   most near x = 191 and 310 um in the centre channel

The routing and clocks checks took 698 and 876 s. Not run on this database: the logic checks, drc, lvs, ir,
power, the other checks of the configuration, and the own checks. The scan
enable's slew is a net that no repair buffers (the flow's SDC leaves the
scan enable free), which is the next thing to look at there, with the setup
misses into the crossbar's bank request registers.
