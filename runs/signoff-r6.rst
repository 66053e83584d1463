Run signoff-r6: make signoff of 08853e3, SIGNOFF PASS (release 1.1)
====================================================================

Command: ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` in a clean clone
of commit ``08853e3`` with an empty build folder, an empty HOME and the locked
files beside the clone. It ran from 22:29 to 03:16 UTC (17,213 s, 4 h 47 min)
and exited 0. The flow and RTL are those of run signoff-r5 (commit
``2f088ad``). Commit ``08853e3`` makes the ECO stage stop on what it cannot
judge and runs the own clock report at the tree step and at global route. Other
jobs shared the machine during the first two hours, and the detailed router
ran about a third slower than in run signoff-r5.

Verdict
-------

The tool's lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  bench        14 of 14 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  crossings    6 of 6 items passed, 119 s
   PASS  grid         7 of 7 items passed, 135 s
   PASS  macros       7 of 7 items passed, 142 s
   PASS  electrical   13 of 13 items passed, 237 s
   PASS  parasitics   3 of 3 items passed, 239 s
   PASS  corners      11 of 11 items passed, 242 s
   PASS  slack        36 of 36 items passed, 246 s
   PASS  lvs          7 of 7 items passed, 347 s
   PASS  power        4 of 4 items passed, 427 s
   PASS  gatesim      20 of 20 items passed, 558 s
   PASS  ir           2 of 2 items passed, 870 s
   PASS  routing      6 of 6 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1162 s
   PASS  drc          3 of 3 items passed, 1291 s
   PASS  rtl          7 of 7 items passed, 1319 s
   PASS  exceptions   3 of 3 items passed, 1416 s
   PASS  clocks       16 of 16 items passed, 1416 s
   PASS  constrained  19 of 19 items passed, 1417 s
   PASS  sdc          23 of 23 items passed, 1420 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. runs/signoff.csv holds this run's 15 figures
(written by ``--record``).

Release bars: ``signoff run signoff/srt_slice.toml -D variant=base -j 6
--release --out build/signoff/release`` in the same clone right after the
run, on the same database (2,435 s)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other line equals the run's. Then, in the same clone, ``make doc-tables
VIEWS_RUN=signoff-r6`` wrote the generated tables of the integration notes,
``make views VIEWS_RUN=signoff-r6`` built the views and passed every check
(ports of every view, outline, pins, Liberty corners, GDS and the four
tables), and ``make views-selftest`` saw each check fail on its bad input.

Own checks (``make signoff-own``, signoff's SPEF of each corner for the final
database)::

   SCAN SHIFT PASS: 16 chains, 11999 flops
   four-state: 0 unknown samples, PASS
   layout: utilization 50.9%, SLVT 5.4% (2,693 of 49,601 cells), 1,088 payload bits with two stages, signals up to M7, PASS
   clock report at SS and at FF: PASS
   bank latency: 6 cycles on all 20 banks, worst stage +63.3 ps at SS (bank 19), PASS
   own checks PASSED
   clock report at the tree step and after global route, SS and FF (make own-clock-stages): PASS, PASS, PASS, PASS
   make signoff: the command's verdict is above; own checks passed

Figures
-------

====================================  ========================  ========================
Item                                  run signoff-r6            run signoff-r5
====================================  ========================  ========================
setup, ``func``, SS / TT / FF         +3.30 / +98.5 / +147.5    +5.67 / +99.7 / +150.2
setup, ``shift``, SS                  +553.8                    +553.4
hold, FF / TT / SS                    +2.41 / +12.1 / +10.4     +3.41 / +13.7 / +10.4
worst slew, SS                        0.304 ns, none over       none over
clock slew at TT                      30.4 ps                   31.7 ps
core_clk port skew, SS                21.3 ps                   21.4 ps
ring_clk port skew, SS                42.4 ps                   42.5 ps
IR drop VDD / VSS                     2.54% / 2.35%             2.53% / 2.34%
power at SS (an estimate)             157.36 mW                 157.37 mW
wire, vias                            912,961 um, 630,707       912,925 um, 631,208
router markers, DRC                   0, 0                      0, 0
placed cells (signoff)                49,602                    49,601
coverage, mutants                     100%; 28/30, 18/20        100%; 28/30, 18/20
====================================  ========================  ========================

Slack in ps. Power splits into 81.8 mW internal, 12.2 mW switching and
3.3 mW leakage by kind, and into 127.6 mW in the macros, 9.9 mW clock,
10.0 mW sequential and 9.9 mW combinational by group. Each macro's
Liberty power is 3.23 mW internal and 0.13 mW leakage, to which signoff adds
the 3 mW that the specification assumes. Everything up to global route is the
same in both runs, so every figure that differs comes from the detailed
router and the ECO stage after it.

The own clock report, each corner in a session of its own: at the tree step
(4_cts, parasitics estimated from placement) and at global route (5_1_grt,
estimated from the global routes), both by ``make own-clock-stages`` in the
run, and on the final database (signoff's SPEF, ``make own-clock``):

==========================  ===============  ===============  ===============
Figure                      tree step        global route     final
==========================  ===============  ===============  ===============
core_clk skew, FF / SS      41.7 / 84.5      46.2 / 92.1      45.0 / 84.9
SRAM lead, lowest, FF       48.3 (bank 16)   58.2 (bank 4)    55.2 (bank 16)
SRAM lead, lowest, SS       89.5             101.4            94.0
payload row skew, FF / SS   1.9 / 2.4        2.8 / 3.8        5.0 / 6.8
descriptor offset, SS       14.7             20.0             18.3
verdict offset, SS          7.0              11.2             6.9
payload_in offset, SS       9.4              16.1             18.6
payload_out offset, SS      11.0             16.0             21.3
verdict                     PASS             PASS             PASS
==========================  ===============  ===============  ===============

All in ps. An offset is the largest distance of a group's port registers from
the mean arrival of core_clk (limit 30 ps). The tree-step and global-route
columns equal run signoff-r5's, whose figures came from a working copy of the
same script.

Detailed route
--------------

Markers after each pass: 23,728, 4,041, 2,967, 108, 15, 3, 3 and 0, against
23,514, 3,881, 2,850, 139, 19, 3, 3 and 0 in run signoff-r5. 8,716 s
(145 min) at 12 threads, peak 38.4 GB. Synthesis, placement, the tree step
and global route repeat run signoff-r5 line for line (their logs differ only
in times), so the detailed router is where the two runs part. It does not
repeat itself exactly from run to run even at a fixed thread count, and the
figures after it move by a few picoseconds.

ECO stage
---------

flow/eco_swap.tcl on the routed database, at 12 threads (the stage's
report, shift lines left out)::

   extraction 38 s
   round 1: FF func setup 147.492 hold -1.469
   round 1: SS func setup -12.951 hold 10.365
   round 1: TT func setup 98.530 hold 8.217
   round 1: 4 endpoints under the hold goal (2 ps), 3 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
     hold -1.469 ps at u_tracker.gen_store[0].entry_data[104]$_DFF_P_/SI (FF func)
     hold -0.397 ps at u_merge.compare_descriptor[84]$_DFF_P_/D (FF func)
     hold 0.769 ps at u_classifier.buffer_count[0]$_SDFF_PN0_/D (FF func)
     hold 1.983 ps at u_merge.out_seq[31]$_DFF_P_/SI (FF func)
     setup -12.951 ps at u_merge.flags[5]$_DFF_P_/D (SS func)
     setup -6.578 ps at u_merge.flags[3]$_DFF_P_/D (SS func)
     setup -3.319 ps at u_merge.flags[21]$_DFF_P_/D (SS func)
     swap u_tracker.gen_store[3].entry_data[123]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold ...)
     swap u_merge.head[84]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold ...)
     swap _45689_ OR2x2_ASAP7_75t_SL -> OR2x2_ASAP7_75t_L (hold ...)
     swap u_crossbar.g_column[2].column_write_data[29]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (hold ...)
     swap u_merge.out_record[112]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (setup ...)
     swap _32552_ XNOR2x2_ASAP7_75t_R -> XNOR2x2_ASAP7_75t_L (setup ...)
     swap _32553_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L (setup ...)
     swap _35474_ AND5x1_ASAP7_75t_R -> AND5x1_ASAP7_75t_L (setup ...)
     swap _35492_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L (setup ...)
     swap place10553 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL (setup ...)
   round 2: FF func setup 147.492 hold 2.405
   round 2: SS func setup 3.303 hold 10.365
   round 2: TT func setup 98.530 hold 12.069
   round 2: 0 endpoints under the hold goal (2 ps), 0 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
   10 cells swapped in 10 swaps, 204 s

The stage's new guards (an unparsed line, a silent session, a refused swap,
a change in the count of nets without wires) did not fire. Seven of the ten
swaps are cells that run signoff-r5 swapped too.

Route against global route
--------------------------

The endpoints that the ECO stage found, timed on 5_1_grt.odb by the
project's timing session (signoff's ``func`` constraints, parasitics
estimated from the global routes) and on the routed database before the
ECO (the stage's first round):

==============================================  ============  ======  =====
Endpoint                                        global route  routed  taken
==============================================  ============  ======  =====
setup at SS, ``u_merge.flags[5]``               +58.86        -12.95  71.8
setup at SS, ``u_merge.flags[3]``               +55.97        -6.58   62.6
setup at SS, ``u_merge.flags[21]``              +58.18        -3.32   61.5
hold at FF, ``u_tracker...entry_data[104]/SI``  +10.99        -1.47   12.5
hold at FF, ``u_merge.compare_descriptor[84]``  +14.04        -0.40   14.4
hold at FF, ``u_classifier.buffer_count[0]``    +12.51        +0.77   11.7
hold at FF, ``u_merge.out_seq[31]/SI``          +19.04        +1.98   17.1
==============================================  ============  ======  =====

All in ps. The flag compare paths start at ``u_merge.out_record[112]``.
Routing takes 60 to 72 ps from each of them. Run signoff-r5's record gave
32.3 ps for ``flags[21]``, but that figure was counted from the design's
worst slack at global route (+25.1 ps), not from the endpoint's own
+58.2 ps, so it understated the gap. The hold endpoints lose 12 to 17 ps,
as in run eco-swap, where the merge's compare clock branch (through a BUFx4
relay on a long net) comes out later after routing than at global route.
The ECO stage absorbs all of it with ten swaps, and the cause stays open.

Time
----

=====================  =========
Stage                  seconds
=====================  =========
synthesis               79
floorplan               110
placement               631
tree step (4_1_cts)     1,114
global route            3,275
detailed route          8,716
ECO and fill            248
final report and GDS    557
signoff (12 threads)    1,420
own checks, netlist     520
whole run               17,213
=====================  =========

Layout picture: runs/final_r6.png.
