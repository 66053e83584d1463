Sign-off from a clean checkout (run signoff-r2)
===============================================

``make signoff THREADS=12 SIGNOFF_RECORD=--record`` ran on a clean clone of
commit ``ac62090`` in an empty build folder, from synthesis to the own checks,
at 12 threads throughout, with an empty HOME. Two earlier starts of this run
stopped in the flow and were fixed before it:

- commit ``deef51f`` stopped in the tree step (``no fast-corner clock arrival``):
  the per-half SRAM tap timed the banks while the other half's root was not
  yet connected; both roots now hang on their first tap before either half is
  searched (commit ``6a3aaf5``);
- commit ``6a3aaf5`` stopped at global route with ``RSZ-3006``: with every cell
  that drives a clock net kept out of the repair, repair_design could not
  buffer the enable of the clock gate ``u_tracker.u_forward_gate``; only clock
  buffers and inverters are kept out now (commit ``ac62090``).

Variant r2i (the tree step and global route of ``ac62090`` on run grt-r2f's
placement, 3 threads) printed the same tree and global-route lines and the same
timing at global route as this run, so this run's placement equals r2b's.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Stage
     - Time
     - Notes
   * - synthesis and floorplan
     - 2.3 min
     -
   * - placement
     - 7.7 min
     -
   * - clock tree (flow/post_cts.tcl)
     - 12.7 min
     - SRAM roots: west taps ``clknet_leaf_29_core_clk`` (driver 23.5 um
       away), east ``clknet_leaf_21_core_clk`` (43.1 um); SRAM lead 33.5 to
       45.3 ps at FF; segments 2, 3, 8, 9, 14 and 15 one more pad; 203 hold
       buffers
   * - global route and flow/post_grt.tcl
     - 38.8 min
     - 1,018,317 um, 0 overflow; flow's worst slack −117.5 ps before the
       repair, +4.56 ps after it, hold +10.01 ps; 3,403 clock buffers kept out
       of the repair; 1,136 port-input hold cells (648 HB1xp67), 381 hold
       buffers, 15 on scan inputs, 219 on SRAM inputs, 2 in the last pass
   * - detailed route
     - 124 min
     - 12 threads, peak 38.2 GB; markers after each pass 24,169, 3,821,
       2,901, 74, 15, 13 and 0; 921,232 um of wire
   * - fill, final report, GDS
     - about 10 min
     -
   * - ``signoff run``
     - 21 min
     - 12 cores; a global route of variants r2j and r2k (3 threads) and
       short timing sessions ran beside the detailed route
   * - own checks
     - 6 min
     -

From the clean checkout to the own checks the run took 3 h 46 min (13,552 s).

At global route, with signoff's ``func`` constraints and the global router's
parasitics: setup +10.83 ps at SS (``u_crossbar.u_bank[16].bank_x1_addr[2]``,
launched from ``u_intake.x0_bank[4]``, whose QN drives 17.1 fF with a 171 ps
slew), hold −0.01 ps at FF on one endpoint
(``u_payload.g_segment[7].stage1_data[59]``, then +0.95 ps and up, all payload
inputs), +18.21 ps at SS; no slew or capacitance over the limit at SS. The gap
between the flow's +10.01 ps and signoff's −0.01 ps of hold is run grt-r2j's
subject.

Sign-off
--------

Verdict **SIGNOFF FAIL**, not signed off. The command's lines::

   PASS  size, structure, placement, design, bench, crossings, equiv, coverage,
         grid, macros, parasitics, corners, lvs, power, gatesim, ir, routing,
         mutants, rtl, drc, exceptions, constrained, sdc, goals
   N/A   rebuilt, lock (no locked copy beside the clean clone), frozen,
         antenna (the kit has no antenna rules), levels, faults,
         record (15 figures written to runs/signoff.csv)
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst place11070/A 0.3233 ns (at most 0.32),
              _47976_/A 0.3205 ns (at most 0.32)   (shift alike)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.001956 ns (at least 0), payload_in_data[762] to
              u_payload.g_segment[11].stage1_data[58]$_DFF_P_/D; 5 of 26874
              endpoints miss, by 0.005036 ns in all   (shift alike)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 60.911 ps (at most 60),
              u_payload.g_segment[6].stage2_data[0]$_DFF_P_/CLK; 7 of 11999 pins over
   SIGNOFF FAIL srt_slice (not signed off): 24 passed; failed: clocks;
         open: slack, electrical

Setup is met at every corner: +5.6 ps at SS, +100.5 ps at TT, +150.5 ps at FF
(+563.6 ps at SS in shift). Hold: −1.96 ps at FF on 5 payload inputs, +17.7 ps
at SS, +7.3 ps at TT. core_clk port skew 41.0 ps at SS (limit 41.65 ps).
Other figures: IR drop 2.40% (15.1 mV); 157.2 mW at SS, an estimate; 49,679
placed cells, 8,246 um2 of cells.

Against run route-r2d: hold at FF −6.9 ps on 18 endpoints to −1.96 ps on 5;
slew at SS 22 pins (worst 0.3515 ns) to 2 pins (0.3233 ns); setup at SS +11.6
to +5.6 ps; clock slew at TT 55.5 to 60.9 ps, now over the limit.

Own checks
----------

``make signoff-own`` read the final database with signoff's SPEF of each
corner. Scan shift simulation of the final netlist: PASS, 16 chains, 11,999
flops. Four-state simulation: PASS, no unknown sample. Layout report: PASS,
50.8% utilization, SLVT 5.9% of 49,678 cells, 1,088 payload bits with two
stages. Bank read latency: PASS, 6 cycles on all 20 banks, worst stage slack
+37.3 ps at SS (bank 16). Clock report: PASS at SS, FAIL at FF::

   FAIL bank 13: SRAM clock lead 24.8 ps at FF, below 25 ps
   FAIL payload segment 6: row-to-row skew 11.2 ps at FF, over 10 ps

The port windows pass at both corners: payload_out −26.9/+25.1 ps and
payload_in −24.8/+20.9 ps at SS (run route-r2d: −30.9 ps, failed), within
20.9 ps at FF.

Clock figures at each stage (own clock report: the tree step with the tree's
estimate, global route with the global router's parasitics, final with
signoff's extraction).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - tree step
     - global route
     - final
   * - core_clk flop skew, FF / SS
     - 41.9 / 84.5 ps
     - 84.0 / 119.0 ps
     - 75.6 / 103.2 ps
   * - SRAM lead, worst bank, FF
     - 33.5 ps
     - 34.1 ps
     - 24.8 ps (bank 13)
   * - payload row skew, FF
     - 2.6 ps
     - 5.6 ps
     - 11.2 ps (segment 6)
   * - payload_out window, SS
     - within 12.1 ps
     - −19.2 / +14.3 ps
     - −26.9 / +25.1 ps
   * - descriptor window, SS
     - within 15.0 ps
     - within 10.8 ps
     - −17.3 / +8.9 ps

Diagnosis
---------

- Hold: the five misses are payload inputs, as in run route-r2d, and they
  started at −0.01 ps at global route with signoff's constraints. The flow's
  view there had them at +10 ps because its reference register sits 12.6 ps
  after the mean arrival at FF (run grt-r2j, whose fix is in the flow after
  this run and gave +7.7 ps at global route on the same tree).
- Clock slew and row skew: both on segment 6's stage-2 row, the net that the
  payload gates step drives from one buffer at the row's centre to 64
  registers on the default rule. Its slew rose from the tree's estimate to
  60.9 ps at TT after routing, and its row then lagged the stage-1 row by
  11.2 ps at FF. The segment's rows were not read further in this run.
- SRAM lead: bank 13 lost 9 ps between global route (34.1 ps worst) and the
  final database; the per-half tap put the east root on a leaf net 43 um from
  its driver.
- Slew at SS: two pins just over (0.3233 and 0.3205 ns), against 22 pins in
  run route-r2d; the last design-rule pass at global route met the 20% margin
  there, and routing took the rest.

Layout picture: runs/final_r2.png.
