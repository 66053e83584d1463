Detailed route and sign-off of variant r2d (run route-r2d)
==========================================================

Question: do the tree steps payload gates and payload bits, with the clock
cells locked at global route and buffers on SRAM inputs (run grt-r2d), keep
their gains through detailed routing, and what does signoff then find?

Set-up
------

Variant r2d's global-route database (run grt-r2d) with one change first:
runs/route-r2d-ndr.tcl took the tree's non-default rule off the 34 payload
row clock nets. Variant r2b's router, on the same tree, had stopped at 15
markers after six passes, most of them M2 spacing between a row net
(``clknet_0_u_payload.g_segment[N].stageK_clk``, 64 register pins under the
ICGx5's buffer) and the row's registers, because that net kept the tree
builder's double spacing. The tree step now takes the rule off those nets
itself: with the flow of commit ``7d58ab6`` on r2b's placement (variant r2e,
3 threads), the tree step's report lines matched r2b's line for line, and its
database holds 504 nets with a non-default rule against 538, none of them a
payload row net.

Then ORFS ``finish`` at 12 threads (detailed route, fill, final report,
``ECO_BEFORE_FILL=0``), ``signoff run signoff/srt_slice.toml -D variant=r2d
-j 12`` with signoff/pending emptied, and ``make signoff-own`` on the final
database with signoff's SPEF of each corner. The stages before the tree step
are those of variant r2b, built earlier (its tree step took 13 min 41 s);
here global route took 37 min 20 s at 3 threads, detailed route 99 min, the
final report 5 min 12 s, signoff 13 min and the own checks 4 min.

The tool's lines
----------------

Detailed route, markers after each pass (24,073 / 3,688 / 2,550 / 57 / 16 /
16 / 0), peak 36.8 GB::

   [INFO DRT-0199]   Number of violations = 24073.
   [INFO DRT-0267] cpu time = 04:27:27, elapsed time = 00:23:55, memory = 30893.32 (MB), peak = 33722.59 (MB)
   [INFO DRT-0199]   Number of violations = 3688.
   [INFO DRT-0199]   Number of violations = 2550.
   [INFO DRT-0199]   Number of violations = 57.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.

Signoff::

   FAIL  electrical   11 of 13 items passed, 113 s
           fail slew/func/SS: 22 pins over; worst _50900_/B 0.3515 ns (at most 0.32), _50591_/C2 0.3347 ns (at most 0.32)
   FAIL  slack        34 of 36 items passed, 114 s
           fail hold/func/FF: -0.006936 ns (at least 0), payload_in_data[752] to u_payload.g_segment[11].stage1_data[48]$_DFF_P_/D; 18 of 26874 endpoints miss, by 0.0318 ns in all
   PASS  clocks       16 of 16 items passed, 779 s
   PASS  drc          3 of 3 items passed, 788 s
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.011639, recorded as -0.02114 (within 0.0167)
   SIGNOFF FAIL srt_slice (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks::

   SCAN SHIFT PASS: 16 chains, 11999 flops
   FAIL payload_out_* registers on the north edge lie -30.9 to 27.6 ps from the mean core_clk arrival, beyond 30 ps
   own checks FAILED: own-clock

Figures against run signoff-r1
------------------------------

======================================  =======================  =======================
Figure (final database)                 signoff-r1               route-r2d
======================================  =======================  =======================
setup, SS / TT / FF                     −21.1 / +74.4 / +128.3   +11.6 / +113.8 / +160.4
hold, SS / TT / FF                      +15.5 / +10.0 / −6.3     +9.9 / +1.6 / −6.9
hold endpoints missed at FF             123                      18
slew over 0.32 ns at SS                 2 pins                   22 pins, worst 0.3515 ns
clock slew at TT (limit 60 ps)          48.7 ps                  55.5 ps
core_clk port skew at SS (41.65 ps)     22.8 ps                  30.9 ps
payload row skew, FF / SS               10.0 / 18.3 ps           5.0 / 5.6 ps
SRAM clock lead, worst bank, FF         26.9 ps                  27.7 ps
payload_out window at SS (30 ps)        22.8 ps                  30.9 ps
core_clk register skew, FF / SS         62.5 / 86.6 ps           59.1 / 98.5 ps
detailed route                          119 min, 7 passes        99 min, 7 passes
wire length                             924,533 um               921,750 um
power (signoff, SS)                     160.3 mW                 157.6 mW
utilization (layout report)             51.0%                    50.9%
SLVT share                              5.8%                     5.8%
bank read latency                       6 cycles                 6 cycles, worst stage +87.8 ps
======================================  =======================  =======================

drc, lvs, routing, ir, power, equiv, rtl, gatesim, crossings, bench,
coverage and mutants pass as in run signoff-r1. The record check fails
because runs/signoff.csv holds run signoff-r1's figures: this run was not
made with ``--record``.

.. image:: final_r2d.png

Diagnosis
---------

- Setup. The stage-1 gate enables from ``payload_in_valid``, the only setup
  miss of run signoff-r1, now meet it: a stage-1 gate enable is the worst setup
  path at TT (+113.8 ps) and FF, and the worst at SS is the merge's
  ``flags[12]`` at +11.6 ps.
- Hold. The SRAM write data, 121 of signoff-r1's 123 misses, meet hold. The
  18 misses are inputs: the report's worst paths run from ``payload_in_data``
  to the stage-1 registers of segments 11, 14 and 15 (−6.9 ps), and one from
  the ring input to the ring node's ``input_flit``. At global route the
  payload inputs had +1.6 ps with signoff's constraints (run grt-r2d), the
  thinnest margin in the design, and routing took about 8 ps of it. Only the
  worst paths of the report were read.
- Slew. 22 pins at SS, against 2, on three nets (read with signoff's SS
  parasitics on the final database): ``net10932``, a BUFx5 (``place10949``)
  driving 62 loads, most of the pins (C1 of ``_31113_`` to ``_31183_``, up
  to 0.329 ns); ``_02176_``, driven by the register
  ``u_merge.out_record[127]`` itself (SDFHx1) to four loads, one of them the
  next register's scan input (``_50900_/B`` 0.3515 ns, ``_50591_/C2``,
  ``place10539/A``, ``u_merge.out_record[126]``'s scan input); and
  ``_05355_``, driven by ``u_merge.out_record[126]`` (``_30579_/A``). A
  register's own output is left alone by the repair's sizing, and the
  62-load net met the repair's margin at global route.
- Port window. The payload_out registers lie from −30.9 to +27.6 ps around
  the mean arrival at SS, 0.9 ps over the window. At global route the spread
  was −23.0 to +25.1 ps; the payload gates step keeps the rows 37 ps after
  their gates at FF, and the rows' spread at SS is wider than at FF.

Next, for a ``make signoff`` with these settings: a hold margin on the payload
and ring inputs at global route (the step of the SRAM inputs, on the
stage-1 and ring input registers), the slow nets' drivers read and sized at
global route, and the payload_out window at SS read register by register.
