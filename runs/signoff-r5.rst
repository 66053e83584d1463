Run signoff-r5: make signoff of 2f088ad, SIGNOFF PASS
=====================================================

Command: ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` in a clean clone
of commit ``2f088ad`` (the flow of run route-r3c's variant r3f, with the
VT-swap ECO of run eco-swap on), with an empty build folder and an empty
HOME. It ran from 13:59 to 17:37 UTC (13,070 s, 3 h 38 min) and exited 0.

Run signoff-r4, a clean run of commit ``c504fc4`` (the same flow without the
ECO stage), was started first and stopped during its tree step, once the
ECO stage had passed signoff's slack, electrical, equivalence, DRC and LVS on
variant r3c's routed database (run eco-swap); from the same placement and
tree its routed result would have been this run's before the ECO stage.

Verdict
-------

The tool's lines (the lock line paraphrased)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         (no locked limits beside the clone, so nothing was compared)
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  placement    4 of 4 items passed, 45 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  bench        14 of 14 items passed, 71 s
   PASS  crossings    6 of 6 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 97 s
   PASS  grid         7 of 7 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  parasitics   3 of 3 items passed, 178 s
   PASS  electrical   13 of 13 items passed, 179 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  corners      11 of 11 items passed, 181 s
   PASS  lvs          7 of 7 items passed, 288 s
   PASS  power        4 of 4 items passed, 334 s
   PASS  gatesim      20 of 20 items passed, 501 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  routing      6 of 6 items passed, 912 s
   PASS  mutants      2 of 2 items passed, 1001 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  exceptions   3 of 3 items passed, 1035 s
   PASS  clocks       16 of 16 items passed, 1035 s
   PASS  constrained  19 of 19 items passed, 1036 s
   PASS  sdc          23 of 23 items passed, 1039 s
   PASS  rtl          7 of 7 items passed, 1061 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_throughput_pct=100 bench_latency_cycles=13 synth_cells=35324 die_area_um2=74557 core_area_um2=72075 cell_area_um2=8256.8 wire_length_um=9.1293e+05 power_mw=157.37 period_ns=0.833 setup_slack_ns=0.005672 hold_slack_ns=0.003407 timed_endpoints=56204 exceptions=7 excepted_endpoints=1960 max_delays_ns=0.833
   SIGNOFF PASS srt_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. The lock check is not applicable in a clone
outside the project tree; ``signoff lock`` in the project tree gave ``LOCK
PASS`` on the same limits. runs/signoff.csv holds this run's 15 figures
(written by ``--record``).

Release bars: ``signoff run signoff/srt_slice.toml -D variant=base -j 12
--release --out <a folder of its own>`` in the same clone right after the
run, on the same database::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srt_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks (``make signoff-own``, signoff's SPEF of each corner)::

   SCAN SHIFT PASS: 16 chains, 11999 flops
   four-state: 0 unknown samples, PASS
   layout: utilization 50.9%, SLVT 5.4% of 49,601 cells, 1,088 payload bits with two stages, signals up to M7, PASS
   clock report at SS and at FF: PASS
   bank latency: 6 cycles on all 20 banks, worst stage +55.3 ps at SS (bank 19), PASS
   own checks PASSED
   make signoff: the command's verdict is above; own checks passed

Figures
-------

=====================================  ====================================
Item                                   run signoff-r5
=====================================  ====================================
setup, ``func``                        +5.67 ps at SS, +99.7 ps at TT,
                                       +150.2 ps at FF
setup, ``shift``                       +553.4 ps at SS
hold                                   +3.41 ps at FF, +13.7 ps at TT,
                                       +10.4 ps at SS (both modes)
slew                                   no pin over 0.32 ns (electrical
                                       13 of 13)
clock slew at TT                       31.7 ps, limit 60 ps
core_clk port skew                     21.4 ps at SS, limit 41.65 ps
ring_clk port skew                     42.5 ps at SS, limit 250 ps
IR drop                                2.53% (15.9 mV), an estimate
power                                  157.4 mW, 127.6 mW of it in the
                                       banks (an estimate)
wire                                   912,925 um, 631,208 vias, no router
                                       marker, DRC 0
coverage                               100% of lines and branches
mutants                                93.3% (28 of 30), control 90.0%
                                       (18 of 20)
=====================================  ====================================

The project's clock report (scripts/clock_report.tcl; at the tree step and
at global route a working copy of it that estimates parasitics instead of
reading a SPEF, kept outside the repository) at the tree step (4_cts,
placement parasitics), at global route (5_1_grt, the global router's
parasitics) and on the final database (signoff's SPEF, ``make own-clock``
in the run), each corner in a session of its own:

==========================  ===============  ===============  ===============
Figure                      tree step        global route     final
==========================  ===============  ===============  ===============
core_clk skew, FF / SS      41.7 / 84.5      46.2 / 92.1      44.4 / 84.4
SRAM lead, lowest, FF       48.3 (bank 16)   58.2 (bank 4)    54.7 (bank 16)
SRAM lead, lowest, SS       89.5             101.4            94.3
payload row skew, FF / SS   1.9 / 2.4        2.8 / 3.8        5.2 / 6.6
descriptor window, SS       -4.7 / +14.7     -8.9 / +20.0     18.4 (largest)
verdict window, SS          -7.0 / +3.5      -11.2 / +2.2     7.3 (largest)
payload_in window, SS       -9.4 / +9.3      -15.1 / +16.1    17.5 (largest)
payload_out window, SS      -9.0 / +11.0     -13.5 / +16.0    21.4 (largest)
verdict                     PASS             PASS             PASS
==========================  ===============  ===============  ===============

All in ps; a window is the offset of the group's port registers from the
mean arrival of core_clk (the final report gives the largest offset of each
group), limit 30 ps; SRAM lead limit 25 ps at FF; row skew limit 10 ps.

Global route, with signoff's ``func`` constraints (the project's timing
session on 5_1_grt.odb): setup +25.12 ps at SS, hold +10.00 ps at SS and
+10.01 ps at FF, the figures of variant r3f (run route-r3c) to the
hundredth, since placement, tree and global route are the same.

Hold cells: 1,223 on port inputs (777 of them HB1xp67), 15 on scan inputs,
1 on an SRAM input; the resizer's hold repairs inserted 384, 8 and 1 hold
buffers (RSZ-0032).

Detailed route
--------------

Markers after each pass: 23,514, 3,881, 2,850, 139, 19, 3, 3 and 0. 6,237 s
(104 min) at 12 threads, peak 37.0 GB.

ECO stage
---------

flow/eco_swap.tcl on the routed database, at 12 threads (the stage's
report)::

   extraction 30 s
   round 1: FF func setup 150.186 hold 0.378
   round 1: SS func setup -7.213 hold 10.373
   round 1: TT func setup 99.672 hold 8.809
   round 1: 3 endpoints under the hold goal (2 ps), 3 under the setup goal (2 ps), 1 pins over the slew goal (310 ps)
     hold 0.378 ps at u_merge.compare_descriptor[84]$_DFF_P_/D (FF func)
     hold 1.021 ps at u_classifier.buffer_count[0]$_SDFF_PN0_/D (FF func)
     hold 1.137 ps at u_tracker.gen_store[0].entry_data[104]$_DFF_P_/SI (FF func)
     setup -7.213 ps at u_merge.flags[21]$_DFF_P_/D (SS func)
     setup -4.725 ps at u_merge.flags[5]$_DFF_P_/D (SS func)
     setup -3.508 ps at u_merge.flags[3]$_DFF_P_/D (SS func)
     slew 310.841 ps at input558/A, driven by hold13871 (SS func)
     swap u_merge.head[84]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold ...)
     swap _45689_ OR2x2_ASAP7_75t_SL -> OR2x2_ASAP7_75t_L (hold ...)
     swap u_tracker.gen_store[3].entry_data[123]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold ...)
     swap u_merge.out_record[112]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (setup ...)
     swap place10553 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (setup ...)
     swap _32097_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L (setup ...)
     swap _32098_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L (setup ...)
     swap _32552_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L (setup ...)
     swap _32553_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L (setup ...)
     swap hold13871 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (slew ...)
   round 2: FF func setup 150.186 hold 3.407
   round 2: SS func setup 5.672 hold 10.373
   round 2: TT func setup 99.672 hold 13.730
   round 2: 0 endpoints under the hold goal (2 ps), 0 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
   10 cells swapped in 10 swaps, 171 s

The stage's view of the final round is signoff's figures: setup +5.672 ps at
SS and hold +3.407 ps at FF. No wire changed; signoff's routing, DRC and LVS
pass on the swapped database.

Reading
-------

- Routing took 32.3 ps of setup from global route on the merge's flag
  compare (``u_merge.out_record[112]`` to ``u_merge.flags[21]``), against
  8.7 ps in variant r3c; the ECO gave 12.9 ps of it back with six cells. The
  path is the one run route-r3c missed by 2.75 ps; at global route it had
  at least 25 ps to spare, so the gap between its global-route
  estimate and the routed wire is the cause, and it stays open there.
- Hold misses after routing are the same endpoints as in variant r3c: the
  merge's compare registers, whose clock branch (through a BUFx4 relay on a
  long net) comes out later after routing than at global route (run
  eco-swap), and one tracker scan shift path.
- Clock figures moved little from global route to the final database: the
  lowest SRAM lead at FF fell from 58.2 to 54.7 ps, the payload row skew
  rose from 2.8 to 5.2 ps at FF, and every window stays under 22 ps.

Time
----

=====================  =========
Stage                  seconds
=====================  =========
synthesis               55
floorplan               82
placement               480
tree step (4_1_cts)     907
global route            2,845
detailed route          6,237
ECO and fill            203
final report and GDS    384
signoff (12 threads)    1,061
own checks, netlist     816
whole run               13,070
=====================  =========

Layout picture: runs/final_r5.png.
