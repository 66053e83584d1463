First full pass to GDS: make signoff from a clean build (variant base)
======================================================================

``make signoff THREADS=12 SIGNOFF_RECORD=--record`` at commit ``101fc4a``
(RTL of ``3225919``, flow hooks as committed then), with the flow's results
of the default variant ``base`` removed first, so that every stage ran from
synthesis. The whole target took 197 minutes: the flow to GDS, the sign-off
command on the final database in both modes, then the scan shift simulation
and the own checks. The repair at global route was skipped in this run
(``SKIP_INCREMENTAL_REPAIR = 1``, no ``POST_GLOBAL_ROUTE_TCL`` yet).

.. image:: final_base.png

Final database, cells colored by unit (``scripts/layout_boxes.tcl`` and
``scripts/layout_image.py``).

Flow
----

====================  =========  =========================================
Stage                 Minutes    Notes
====================  =========  =========================================
synthesis             1.0        35,411 cells
floorplan             1.5
placement             8.3        placed WNS +8.4 ps, TNS 0 (flow estimate)
clock tree            11.2       514 hold buffers; 48,826 cells
global route          34.9       0 overflow, 21.33% of resources
detailed route        107.2      12 threads, peak 35.9 GB
fill, final report    ~5
====================  =========  =========================================

Global route cleared overflow in its stock rounds and dropped one
non-default rule (``clock_pad_net_25213665``)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2      1228622    176819   14.39%      0 / 0 / 0
   M3      1592849    482408   30.29%      0 / 0 / 0
   M4      1234551    184387   14.94%      0 / 0 / 0
   M5      1484197    372945   25.13%      0 / 0 / 0
   M6      1211914    240255   19.82%      0 / 0 / 0
   M7      1227209    245501   20.00%      0 / 0 / 0
   Total   7979342   1702315   21.33%      0 / 0 / 0

The congestion rounds worked on one spot, x 300 to 320 um across the centre
channel at the west edge of the verdict queue (``congestion-5.rpt``: 79 of
the 110 congested edges there). At global-route parasitics the flow report
read setup −377.5 ps (TNS −24,850 ps) and hold −122.1 ps.

The detailed router's markers after each of its passes: 28,984, 5,006, 3,551,
175 and 8 (2 shorts on M2, 4 metal spacing on M3 and M4, 2 rechecks). The
last pass took 3 minutes, so the bound of four passes after the first, not
convergence, left the 8. Wire: 972,297 um, 630,301 vias.

Sign-off
--------

``signoff run signoff/srt_slice.toml -j 12 --record``, 17 minutes, verdict
``SIGNOFF FAIL``. Every check that failed for the design is listed below;
the others that failed did so only because signoff/pending still carried
rows from before routing ("nothing fails under the pending row"):
gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna,
power, drc, corners, parasitics, sdc, constrained, exceptions and record. So
on the routed database those checks pass, and the rows have been removed.
Passed outright: lock, size, design, bench, coverage, mutants, goals.

Misses, in signoff's words (``build/signoff/srt_slice/report.json``)::

   setup/func/SS   -0.2654 ns, u_tracker.fwd_record[112]/QN to u_merge.flags[11]/D;
                   299 of 26762 endpoints miss, by 14.1 ns in all
   output_setup/func/SS  -0.039694 ns, u_classifier.head_entry[60]/QN to verd_flow[12]
   setup/func/TT   -0.003557 ns (1 endpoint)
   setup/func/FF   +0.12442 ns (met)
   hold/func/FF    -0.096786 ns, u_merge.compare_record[3]/QN to u_merge.out_record[3]/D;
                   138 of 26754 endpoints miss (TT 102, SS 75)
   setup/shift/SS  +0.57768 ns (met); hold/shift as in func
   clocks slew/TT  236.85 ps (at most 60), u_merge.head[37]/CLK; 244 of 11939 pins over
   electrical      slew/SS 518 pins over, worst place11507/A 0.8309 ns (at most 0.32);
                   capacitance 1 pin, 46.65 fF (at most 46.08)
   routing         2 shorts on M2 at (291.7, 82.5) um: _03278_, _25347_, net10357;
                   2 metal spacing on M3 to VDD and VSS
   lvs shorts      _03278_ to _25347_ to net10357
   ir              VDD 3.78%, VSS 4.73% (at most 3), under the merge's clock buffers at x = 188.6 um

Port skew passed in both modes at every corner (core_clk 39.5 ps at SS
against signoff's 41.65). drc passed on the GDS. The figures written to
``runs/signoff.csv``: power 159.7 mW, wire 972,298 um, cell area 8,229 um2,
setup −265.4 ps, hold −96.8 ps.

Worst paths
~~~~~~~~~~~

Setup at SS in func: the tracker's forward register to the merge's flags,
launched behind ``u_tracker.u_forward_gate`` and caught behind
``u_merge.u_compare_gate``. A ``BUFx2`` that placement inserted
(``place10174``) drove 59 fF once global routing had laid the net, with a
794 ps slew into an ``OR4x1`` (flow report at global route); no repair ran
after global route, so the path kept it.

Hold at FF, the same in both modes since they share the clock tree: the
merge's compare register, clocked at 278.0 ps, to its out register, clocked
at 423.5 ps (signoff's ``timing/func/FF/hold.rpt``). Of the capture clock,
158.5 ps is one stage: ``clkbuf_1_0_0_u_merge.out_clk`` drives the level-one
net of the gated branch ``u_merge.out_clk`` (68.4 fF extracted), whose far
load ``clock_pad_158215012`` it reaches only through a wire that global
routing laid in steps between M4, M5 and M6 through the centre channel. On
the estimate that the tree was balanced with, that wire was 35 ps. In shift
mode setup is met (+577.7 ps, the core reset into the ring's synchronizer).

Own checks
----------

Run by ``make signoff`` on ``6_final.odb`` with signoff's SS and FF SPEF.

- Scan shift simulation of the final netlist: passes, 16 chains, 11,939 flops.
- Four-state Icarus run: passes, no unknown on a control output after reset.
- Layout report: passes; utilization 50.8%, 48,826 cells, SLVT 6.5%, every
  pin on its side, signal wires up to M7, two payload stages on all 1,088 bits.
- Bank read latency: passes; 6 cycles on every bank; worst stage slack at SS
  −182.2 ps (bank 1, the crossbar's bank address register x0 to x1).
- Clock report: fails on the port window: the verdict port registers lie up
  to 39.5 ps (SS) and 32.7 ps (FF) from the mean core_clk arrival, against
  30 ps. SRAM clock lead at FF 29.3 ps at least (target 25, met); payload row
  skew 6.9 ps at FF (target 10, met); core_clk skew over all flops 136 ps
  at FF.

What came next
--------------

The global-route database of this run was read at global-route parasitics:
six clock nets carry nearly all the extra wire delay (the worst, the
level-one net of ``u_merge.out_clk``, 35 ps estimated, 170 ps routed), and
the setup misses come from nets left without repair. flow/post_grt.tcl was
written for both and tried on this run's global-route database (run
full-pass-p7).
