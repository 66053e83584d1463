Run signoff-r8: make signoff of 175c061, SIGNOFF PASS (release 1.2)
====================================================================

Command: ``make signoff THREADS=14 SIGNOFF_RECORD=--record`` in a clean clone
of commit ``175c061`` with an empty build folder, an empty HOME and the locked
files beside the clone. It ran from 16:00:47 to 19:00:21 UTC (10,774 s,
2 h 59 min) and exited 0. Nothing else used the machine's cores for long
during the run apart from the unit testbenches and a ``--only
lock,design,bench,coverage,mutants`` run at one thread.

Commit ``175c061`` holds release 1.2's flow and RTL, which run signoff-r7
(commit ``9490125``) routed but did not sign off, and two RTL mends on top:

- ``srt_merge`` writes last_len as 0 for an accepted segment of L 65,536 or
  more, where it kept L modulo 2\ :sup:`16` and rule 5 then matched a
  cut-down length (``make last-len-test``).
- In a ring reset, ``srt_ring_node`` holds the control word and its request
  while a transfer is in flight, where it loaded the reset word at once and
  could change the word under the core's take. A core reset likewise holds
  the snapshot request while a snapshot transfer is in flight (``make
  ring-test``).

Both mends change the netlist, so the whole flow ran again, and no ECO script
of earlier runs applies to this database.

Verdict
-------

The tool's lines::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 22 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  placement    4 of 4 items passed, 29 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  bench        14 of 14 items passed, 50 s
   PASS  crossings    6 of 6 items passed, 59 s
   PASS  coverage     3 of 3 items passed, 61 s
   PASS  equiv        6 of 6 items passed, 62 s
   PASS  grid         7 of 7 items passed, 66 s
   PASS  macros       7 of 7 items passed, 73 s
   PASS  parasitics   3 of 3 items passed, 109 s
   PASS  electrical   13 of 13 items passed, 109 s
   PASS  corners      11 of 11 items passed, 110 s
   PASS  slack        36 of 36 items passed, 111 s
   PASS  lvs          7 of 7 items passed, 184 s
   PASS  gatesim      20 of 20 items passed, 223 s
   PASS  power        4 of 4 items passed, 226 s
   PASS  ir           2 of 2 items passed, 438 s
   PASS  routing      6 of 6 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 533 s
   PASS  drc          3 of 3 items passed, 590 s
   PASS  rtl          7 of 7 items passed, 625 s
   PASS  exceptions   3 of 3 items passed, 677 s
   PASS  constrained  19 of 19 items passed, 677 s
   PASS  clocks       16 of 16 items passed, 677 s
   PASS  sdc          23 of 23 items passed, 679 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srt_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. runs/signoff.csv holds this run's 15 figures
(written by ``--record``).

Release bars: ``signoff run signoff/srt_slice.toml -D variant=base -j 12
--release --out build/signoff/release`` in the same clone right after the
run, on the same database (19:00:39 to 19:14:26)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS srt_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run. Then, in the same clone, ``make
doc-tables VIEWS_RUN=signoff-r8`` wrote the generated tables of the
integration notes, ``make views VIEWS_RUN=signoff-r8`` built the views and
passed every check, and ``make views-selftest`` saw each check fail on its bad
input.

Own checks (``make signoff-own``, signoff's SPEF of each corner for the final
database)::

   SCAN SHIFT PASS: 16 chains, 11999 flops
   four-state: 0 unknown samples, PASS
   layout: utilization 50.9%, SLVT 6.3% (3,176 of 50,251 cells), 1,088 payload bits with two stages, signals up to M7, PASS
   clock report at SS and at FF: PASS
   bank latency: 6 cycles on all 20 banks, worst stage +90.6 ps at SS (bank 18), PASS
   own checks PASSED
   clock report at the tree step and after global route, SS and FF: PASS, PASS, PASS, PASS
   sram gate check: PASS, 20 macros each on its own bank's gate
   expected slice power: 157.36 - 64.56 + 10.00 = 102.80 mW
   PASS signoff power 102.36 mW, -0.4% from the expected 102.80 mW (limit 10%)
   PASS saving 55.00 mW on the baseline (at least 40 mW)
   PASS 202955 instances in 13 groups, 0.0000 mW unattributed
   make signoff: the command's verdict is above; own checks passed

Figures
-------

====================================  ========================  ========================
Item                                  run signoff-r8            run signoff-r6
====================================  ========================  ========================
setup, ``func``, SS / TT / FF         +7.48 / +128.0 / +173.7   +3.30 / +98.5 / +147.5
setup, ``shift``, SS                  +564.0                    +553.8
hold, FF / TT / SS                    +3.87 / +9.61 / +11.98    +2.41 / +12.1 / +10.4
worst slew, SS                        0.292 ns, none over       0.304 ns, none over
clock slew at TT                      35.0 ps                   30.4 ps
core_clk port skew, SS                26.7 ps                   21.3 ps
ring_clk port skew, SS                32.4 ps                   42.4 ps
IR drop VDD / VSS                     2.11% / 2.04%             2.54% / 2.35%
power at SS (an estimate)             102.36 mW                 157.36 mW
wire, vias                            914,998 um, 646,918       912,961 um, 630,707
router markers, DRC                   0, 0                      0, 0
cells synthesized, placed             35,253, 50,252            35,324, 49,602
coverage, mutants                     100%; 28/30, 18/20        100%; 28/30, 18/20
====================================  ========================  ========================

Slack in ps. The worst setup at SS is ``u_tracker.tag[0][32]`` to
``u_tracker.fwd_record[125]``, and the worst hold at FF is a tracker history
shift (``entry_data[28]`` from store 3 to store 4). The payload stage-1 gate
enables that set the worst setup at global route in run grt-r7 are not among
the worst paths here.

Power at SS on the workload, signoff's ``power`` figures and ``make
power-units`` on signoff's per-instance table (the release 1.1 column splits
run signoff-r6's table with the same script):

==============================  ==============  ==============
mW                              signoff-r6      signoff-r8
==============================  ==============  ==============
``power_mw``                    157.36          102.36
internal, per-instance table    81.8            27.42
switching                       12.2            11.58
leakage                         3.3             3.36
added by signoff, 3 mW a macro  60.0            60.0
macro group                     127.6           72.69
clock group                     9.9             9.61
sequential group                10.0            9.87
combinational group             9.9             10.18
SRAM macros (table only)        67.58           12.69
clock tree                      9.64            9.33
payload pipe                    8.98            9.14
merge                           4.73            4.70
crossbar                        2.82            2.87
tracker                         1.57            1.57
classifier                      1.01            1.03
intake                          0.88            0.89
ring node                       0.14            0.14
==============================  ==============  ==============

The specification's section Power derives 102.80 mW from the workload's own
chip enable shares in this run's activity, and signoff's 102.36 mW lies 0.4%
under it (``make sram-clock-power``). The SRAM macros' own power fell by
54.9 mW, and every other unit is within 0.4 mW of release 1.1. The IR drop
fell with the current.

Own clock report, each corner in a session of its own: at the tree step
(4_cts, parasitics estimated from placement), at global route (5_1_grt,
estimated from the global routes) and on the final database (signoff's
SPEF):

==========================  ===============  ===============  ===============
Figure                      tree step        global route     final
==========================  ===============  ===============  ===============
core_clk skew, FF / SS      46.1 / 92.6      48.7 / 97.1      49.7 / 95.4
SRAM lead, lowest, FF       43.1 (bank 13)   47.8 (bank 13)   44.3 (bank 13)
SRAM lead, lowest, SS       61.3 (bank 6)    69.0 (bank 6)    67.6 (bank 9)
SRAM lead, highest, SS      86.4 (bank 14)   101.5 (bank 14)  97.5 (bank 14)
payload row skew, FF / SS   2.3 / 4.0        2.5 / 3.1        2.9 / 4.2
descriptor offset, SS       9.9              22.4             25.6
verdict offset, SS          12.2             12.6             12.0
payload_in offset, SS       17.3             21.5             26.7
payload_out offset, SS      17.2             16.7             23.2
verdict                     PASS             PASS             PASS
==========================  ===============  ===============  ===============

All in ps. An offset is the largest distance of a group's port registers from
the mean arrival of core_clk (limit 30 ps). The lowest SRAM lead at FF,
44.3 ps, is above the 25 ps that the specification asks, and the highest
lead at SS, 97.5 ps, lies inside the 119 ps that the SRAM path budget allows
for. The core_clk skew at the tree step is 46.1 ps at FF (67.8 ps in run
grt-r7, 41.7 ps in run signoff-r6).

Detailed route and ECO stage
----------------------------

Markers after each pass: 25,097, 3,996, 3,016, 155 and 0, in 5,244 s (87 min)
at 14 threads, peak 38.9 GB. Run signoff-r7 needed eight passes and 2 h 59 min
at 12 threads on release 1.2's flow before the mends. The detailed router
does not repeat itself from run to run, so the two are not a measure of the
mends.

flow/eco_swap.tcl on the routed database (its report)::

   eco_swap: round 1: FF func setup 173.749 hold 3.871
   eco_swap: round 1: FF shift setup 699.113 hold 10.974
   eco_swap: round 1: SS func setup 7.481 hold 11.980
   eco_swap: round 1: SS shift setup 564.036 hold 34.118
   eco_swap: round 1: TT func setup 127.963 hold 9.607
   eco_swap: round 1: TT shift setup 651.495 hold 19.774
   eco_swap: round 1: 0 endpoints under the hold goal (2 ps), 0 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
   eco_swap: 0 cells swapped in 0 swaps, 68 s

The routed database met every goal, so the stage swapped nothing, and its
slack equals signoff's at all three corners.

Time
----

=====================  =========
Stage                  seconds
=====================  =========
synthesis               53
floorplan               72
placement               401
tree step (4_1_cts)     710
global route            2,570
detailed route          5,244
ECO and fill            81
final report and GDS    275
signoff (14 threads)    679
whole run               10,774
=====================  =========

Not read in this run: the project's timing session at global route with
signoff's constraints (the figures of run grt-r7's table), so how much
routing took from each endpoint is not known for this database.

Layout picture: runs/final_r8.png.
