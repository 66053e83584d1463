Run signoff-r9: make signoff of 42980de, SIGNOFF PASS (release 1.3)
====================================================================

Command: ``make signoff THREADS=12 SIGNOFF_RECORD=--record`` in a clean clone
of commit ``42980de`` with an empty build folder, an empty HOME and the locked
files beside the clone. It ran from 20:17:39 to 00:00:44 UTC (13,385 s,
3 h 43 min) and exited 0. Beside it ran the ring node testbench and one
``.ci/run`` of a later commit (801 s, during placement and the tree step).

Commit ``42980de`` is release 1.2's flow and RTL (run signoff-r8, commit
``175c061``) with one RTL change in ``srt_ring_node``. A counter snapshot
transfer that is held through a core reset could be taken after the ring had
seen the core leave reset, when a ring reset or the handshake delayed it, and
the node's copy then held counts from before the core reset, or after
power-up a register's arbitrary content. A ring-domain flag ``copy_discard``
is now set while ``core_in_reset`` is high and cleared by the first take after
it falls, and that take loads 0. The ring node testbench checks this (``make
ring-test``), and the node of release 1.2 fails it with 997 errors.

The change adds one flop and its logic to the netlist, so the whole flow ran
again. No ECO script of earlier runs applies to this database.

Verdict
-------

The tool's lines::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 32 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  crossings    6 of 6 items passed, 85 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  coverage     3 of 3 items passed, 93 s
   PASS  macros       7 of 7 items passed, 142 s
   PASS  parasitics   3 of 3 items passed, 173 s
   PASS  electrical   13 of 13 items passed, 175 s
   PASS  corners      11 of 11 items passed, 178 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  lvs          7 of 7 items passed, 273 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  gatesim      20 of 20 items passed, 462 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  routing      6 of 6 items passed, 838 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  rtl          7 of 7 items passed, 1052 s
   PASS  drc          3 of 3 items passed, 1069 s
   PASS  exceptions   3 of 3 items passed, 1172 s
   PASS  clocks       16 of 16 items passed, 1172 s
   PASS  constrained  19 of 19 items passed, 1173 s
   PASS  sdc          23 of 23 items passed, 1177 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. runs/signoff.csv holds this run's 15 figures
(written by ``--record``).

Release bars: ``signoff run signoff/srt_slice.toml -D variant=base -j 12
--release --out build/signoff/release`` in the same clone right after the
run, on the same database (00:00:59 to 00:20:42)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run. Then, in the same clone, ``make
doc-tables VIEWS_RUN=signoff-r9`` wrote the generated tables of the
integration notes, ``make views VIEWS_RUN=signoff-r9`` built the views and
passed every check, and ``make views-selftest`` saw each check fail on its bad
input.

Own checks (``make signoff-own``, signoff's SPEF of each corner for the final
database)::

   SCAN SHIFT PASS: 16 chains, 12000 flops
   four-state: 0 unknown samples, PASS
   layout: utilization 50.8%, SLVT 6.0% (2,961 of 49,222 cells), 1,088 payload bits with two stages, signals up to M7, PASS
   clock report at SS and at FF: PASS
   bank latency: 6 cycles on all 20 banks, worst stage +65.5 ps at SS (bank 16), PASS
   own checks PASSED
   clock report at the tree step and after global route, SS and FF: PASS, PASS, PASS, PASS
   sram gate check: PASS, 20 macros each on its own bank's gate
   expected slice power: 157.36 - 64.56 + 10.00 = 102.80 mW
   PASS signoff power 101.91 mW, -0.9% from the expected 102.80 mW (limit 10%)
   PASS saving 55.45 mW on the baseline (at least 40 mW)
   PASS 201824 instances in 13 groups, 0.0000 mW unattributed

The scan chains hold 12,000 flops, one more than in run signoff-r8, which is
``copy_discard`` on the ``ring_clk`` chain.

Figures
-------

====================================  ========================  ========================
Item                                  run signoff-r9            run signoff-r8
====================================  ========================  ========================
setup, ``func``, SS / TT / FF         +9.53 / +96.3 / +144.9    +7.48 / +128.0 / +173.7
setup, ``shift``, SS                  +460.5                    +564.0
hold, FF / TT / SS                    +0.23 / +5.44 / +15.99    +3.87 / +9.61 / +11.98
worst slew, SS                        0.291 ns, none over       0.292 ns, none over
clock slew at TT                      29.2 ps                   35.0 ps
core_clk port skew, SS                20.8 ps                   26.7 ps
ring_clk port skew, SS                6.6 ps                    32.4 ps
IR drop VDD / VSS                     1.97% / 1.92%             2.11% / 2.04%
power at SS (an estimate)             101.91 mW                 102.36 mW
wire, vias                            910,113 um, 639,626       914,998 um, 646,918
router markers, DRC                   0, 0                      0, 0
cells synthesized, placed             35,289, 49,223            35,253, 50,252
coverage, mutants                     100%; 28/30, 18/20        100%; 28/30, 18/20
====================================  ========================  ========================

Slack in ps. The worst setup at SS is ``payload_in_valid`` to the stage-1
clock gate enable of payload segment 16, the path that global route left
worst here too (+9.8 ps in the flow's view). The worst hold at FF is
``scan_in[6]`` to the scan input of ``u_tracker`` history flop
``flow_data[6]`` in store 1, a port-input path. It is the only endpoint that
the ECO stage found under its 2 ps goal (below), and it passes at +0.23 ps.
Setup in ``shift`` is now set by the core reset synchronizer's output into
the ring node's ``core_running`` synchronizer.

Power at SS on the workload, signoff's ``power`` figures and ``make
power-units`` on signoff's per-instance table:

==============================  ==============  ==============
mW                              signoff-r8      signoff-r9
==============================  ==============  ==============
``power_mw``                    102.36          101.91
internal, per-instance table    27.42           27.11
switching                       11.58           11.46
leakage                         3.36            3.34
SRAM macros (table only)        12.69           12.69
clock tree                      9.33            9.13
payload pipe                    9.14            8.91
merge                           4.70            4.72
crossbar                        2.87            2.80
tracker                         1.57            1.58
classifier                      1.03            1.05
intake                          0.89            0.88
ring node                       0.14            0.14
==============================  ==============  ==============

Own clock report, each corner in a session of its own: at the tree step
(4_cts, parasitics estimated from placement), at global route (5_1_grt,
estimated from the global routes) and on the final database (signoff's
SPEF):

==========================  ===============  ===============  ===============
Figure                      tree step        global route     final
==========================  ===============  ===============  ===============
core_clk skew, FF / SS      64.1 / 128.5     78.9 / 145.0     86.0 / 152.5
SRAM lead, lowest, FF       45.5 (bank 1)    51.0 (bank 1)    47.4 (bank 9)
SRAM lead, lowest, SS       52.8 (bank 13)   56.6 (bank 13)   52.7 (bank 13)
SRAM lead, highest, SS      89.8 (bank 12)   104.0 (bank 12)  98.9 (bank 12)
payload row skew, FF / SS   2.5 / 3.5        3.2 / 4.2        4.2 / 5.0
descriptor offset, SS       8.4              11.6             15.2
verdict offset, SS          9.0              16.4             16.6
payload_in offset, SS       19.8             18.6             20.6
payload_out offset, SS      19.7             21.5             20.8
verdict                     PASS             PASS             PASS
==========================  ===============  ===============  ===============

All in ps. An offset is the largest distance of a group's port registers from
the mean arrival of core_clk (limit 30 ps). The lowest SRAM lead at FF,
47.4 ps, is above the 25 ps that the specification asks, and the highest lead
at SS, 98.9 ps, lies inside the 119 ps that the SRAM path budget allows for.
The core_clk skew over all flops is larger than in run signoff-r8 (46.1 ps at
FF at the tree step there, 64.1 ps here). The specification sets no limit on
it, every port group and the SRAM leads are within their limits, and the
reason for the change was not looked into.

Detailed route and ECO stage
----------------------------

Markers after each pass: 25,296, 3,924, 2,955, 102, 5, 2, 2 and 0, in
7,713 s (2 h 9 min) at 12 threads, peak 37.1 GB. Global route took 1,703 s
and left the worst setup at +9.8 ps in the flow's view after its repair.

flow/eco_swap.tcl on the routed database (its report)::

   eco_swap: round 1: FF func setup 144.947 hold -3.348
   eco_swap: round 1: SS func setup 9.525 hold 6.290
   eco_swap: round 1: TT func setup 96.337 hold -0.692
   eco_swap: round 1: 1 endpoints under the hold goal (2 ps), 0 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
   eco_swap:   hold -3.348 ps at u_tracker.gen_history[1].gen_flow.flow_data[6]$_DFF_P_/SI (FF func)
   eco_swap:   swap input1268 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R (hold at u_tracker.gen_history[1].gen_flow.flow_data[6]$_DFF_P_/SI)
   eco_swap: round 2: FF func setup 144.947 hold 0.233
   eco_swap:   hold at u_tracker.gen_history[1].gen_flow.flow_data[6]$_DFF_P_/SI: no cell of its path can be swapped
   eco_swap: 1 cells swapped in 1 swaps, 186 s

One swap of the input buffer of ``scan_in[6]`` took hold at FF from -3.35 to
+0.23 ps, and signoff read the same +0.23 ps. The global-route step aims
port inputs at 20 ps of hold, and this endpoint's figure at global route was
not read. The stage reports the endpoint as left under its own 2 ps goal and
does not fail on it, since signoff's limit is 0.

Time
----

=====================  =========
Stage                  seconds
=====================  =========
floorplan               71
placement               410
tree step (4_1_cts)     725
global route            1,703
detailed route          7,713
ECO and fill            224
final report and GDS    368
signoff (12 threads)    1,177
whole run               13,385
=====================  =========

Not read in this run: the project's timing session at global route with
signoff's constraints, so how much routing took from each endpoint is known
for no endpoint of this database.

Layout picture: runs/final_r9.png.
