Runs
====

Timing is the slow corner (SS, 0.63 V, 100 °C) with the ``func`` constraints,
5% OCV, 25 ps setup uncertainty and the clock gates and scan flops in, before
the clock tree. Once a tree is built, hold is the worst of both corners. The SRAM timing rests on its typical-only model with a 10%
derate, so every figure here is an estimate. Area is cells and macros. Each
run is described in the record named in the first column.

.. list-table::
   :header-rows: 1
   :widths: 22 16 10 12 9 14 8 9

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (µm²)
   * - synth-bank-count, NB = 16, first RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,794
   * - synth-bank-count, NB = 20, first RTL
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 32,701
   * - place-regions, payload and side regions, NB = 16
     - global placement, diverged
     - 
     - 
     - 
     - 5.8% of tiles, placer estimate
     - 
     - 
   * - place-nb16, first run
     - detailed placement
     - +26.5
     - 0
     - +12.6
     - not routed
     - 
     - 29,135
   * - place-nb16, second run
     - detailed placement
     - −15.6
     - −23.2
     - +14.1
     - not routed
     - 
     - 29,113
   * - place-nb20
     - detailed placement
     - +18.7
     - 0
     - +32.2
     - 0, global route without tree
     - 
     - 35,311
   * - place-nb20, rewritten merge
     - detailed placement
     - −13.7
     - −13.7
     - +22.0
     - 0, global route without tree
     - 
     - 35,320
   * - place-regions, side regions, NB = 20
     - detailed placement failed
     - −171.0
     - −12,869
     - +26.1
     - 
     - 
     - 
   * - cts-nb20-first, stock clock tree
     - clock tree, hold repair stopped
     - 
     - 
     - −120.9 (SS and FF together, in the flow)
     - 
     - 
     - +2.1% in repair
   * - cts-nb20-plan, clock plan of the specification
     - clock tree, repair done
     - −59.7
     - −1,114
     - −4.9 (−2.7 at FF), 12,268 hold buffers
     - 
     - 
     - +2.5% in repair
   * - cts-scan-by-leaf (variant p2), chains ordered by leaf
     - clock tree, repair done
     - −66.6
     - −4,036
     - met with 10 ps margin, 4,765 hold buffers
     - 
     - 
     - +1.3% in repair
   * - place-verdict-region (variant p3), placement
     - detailed placement
     - +8.4
     - 0
     - −18.9 (ideal clocks)
     - 
     - 
     - 36,046 (design area reported by the flow)
   * - place-verdict-region (variant p3), clock tree
     - clock tree, repair done
     - −19.0
     - −54
     - met with 10 ps margin, 514 hold buffers
     - 
     - 
     - 36,633 (8,543 cells and 28,090 macros)
   * - full-pass-p3, global route of p3
     - global route and repair, stopped in hold repair
     - −82.4
     - −632
     - −100.4 at global-route parasitics, 3,494 endpoints
     - 0 after 60 rounds
     - 
     - 
   * - full-pass-p3, detailed route of base (cts-nb20-plan)
     - detailed route, stopped in its second pass
     - 
     - 
     - 
     - 0 after 7 rounds
     - 24,359 after the first pass
     - 
   * - full-pass-p3, second global route of p3
     - global route, stopped with overflow (``GRT-0116``)
     - 
     - 
     - 
     - 265, after ten rounds for each of 10 dropped rules
     - 
     - 
   * - cts-no-insertion-delay (variant p5), rejected
     - clock tree, hold repair gave up
     - −42.4
     - −2,583
     - −87.8, 1,138 hold buffers
     - 
     - 
     - +2.8% in repair
   * - full-pass-base, make signoff from a clean build (commit 101fc4a)
     - GDS and full sign-off (FAIL: stale pending rows; open slack, clocks, electrical, routing, lvs, ir)
     - −265.4 (signoff, SS)
     - −14,100 (signoff, SS)
     - −96.8 (signoff, FF), 138 endpoints
     - 0 at global route (stock rounds, 35 min)
     - 8 router markers after five passes; signoff drc passes
     - 36,319 (8,229 cells and 28,090 macros)
   * - full-pass-p7, flow/post_grt.tcl on the global route of full-pass-base
     - GDS; signoff --only slack, electrical (clocks, routing not finished)
     - −94.2 (signoff, SS); −8.9 at global route
     - −3,276 (signoff, SS)
     - −1.2 (signoff, FF), 1 endpoint; +8.4 at global route
     - 0 (that of full-pass-base, then incremental)
     - 33 router markers after five passes
     - 
   * - eco-route-p8, flow/eco_route.tcl on the detailed route of full-pass-p7, dropped
     - final database with 1,426 nets left unrouted by the swaps; signoff --only slack, electrical
     - (+19.3 on unrouted nets, not a result)
     - 
     - (−6.9 on unrouted nets, not a result)
     - (that of full-pass-p7)
     - (that of full-pass-p7)
     - 
   * - full-pass-eco, make signoff from a clean build (commits a3faf4e and ca44eed)
     - GDS and full sign-off (FAIL: stale pending rows; open slack, clocks, electrical)
     - −70.3 (signoff, SS), 27 endpoints
     - −436 (signoff, SS)
     - −5.5 (signoff, FF), 32 endpoints
     - 0 at global route (20 min), 22.97% used
     - 0 router markers after eight passes; drc, lvs pass
     - 36,846 (8,756 cells and 28,090 macros)
   * - eco-incremental, flow/eco.tcl before fill on the detailed route of full-pass-eco
     - ECO edits; detailed route of 646 nets stopped in its first pass (20 GB, or 811,856 markers)
     - (−49.0 estimated before the route, not a result)
     - 
     - (+5.0 estimated before the route, not a result)
     - (that of full-pass-eco, then incremental)
     - not routed
     - 
   * - synth-verdict-head, classifier alone, binary read pointer (commit 7853abd)
     - synthesis, sized without wires, no uncertainty or OCV
     - +0.2
     - 0
     -
     -
     -
     - 812 (classifier)
   * - synth-verdict-head, classifier alone, one-hot head select
     - synthesis, sized without wires, no uncertainty or OCV
     - +29.5
     - 0
     -
     -
     -
     - 791 (classifier)
   * - tree-rework c1, tree script with slow-net buffers, verdict region off the channel mouth, new head select
     - global route, stopped in the repair
     - −127.8 before repair
     - −7,092 before repair
     - 
     - 0 after 12 rounds (3 min 52 s), 20.93% used
     - 
     - 
   * - tree-rework c2, as c1 with 20 um column channels
     - global route, stopped in the repair
     - −540.3 before repair
     - −70,261 before repair
     - 
     - 0 after 30 rounds (14 min 37 s), 22.44% used
     - 
     - 
   * - tree-rework c4, as c1 with clock gates left out of the port padding
     - global route and its repair (29 min, 2,109 hold buffers)
     - −198.9 before repair, −123.3 after
     - −11,423 before repair, −741 after
     - −13.1 after repair
     - 0 after 13 rounds (4 min 29 s), 20.89% used
     - 
     - 
   * - tree-rework c5, as c4 with a region for the intake's port stage
     - detailed placement failed (DPL-0034, 18 port and wire buffers)
     - 
     - 
     - 
     - 
     - 
     - 
   * - port-stage base, the flow of commit 81bc6d8 (c4) again
     - global route and its repair (28 min); stopped in the detailed route
     - −198.9 before repair, −123.3 after
     - −11,423 before repair, −741 after
     - −13.1 after repair
     - 0, 1,060,804 um, 20.89% used
     - 
     - 
   * - port-stage i1, port stage held at the west edge during global placement, verdict region south only
     - global route, stopped in the repair
     - −336.9 before repair (−27.9 after the tree step)
     - −18,411 before repair
     - 
     - 0, 1,101,923 um (7 min 42 s), 21.77% used
     - 
     - 
   * - port-stage i3, port stage moved after global placement
     - detailed placement
     - −40.3
     - 
     - 
     - not routed
     - 
     - 
   * - port-stage i4, as i3 with desc_ready's register and the enable's gate
     - detailed placement
     - −394.3
     - 
     - 
     - not routed
     - 
     - 
   * - port-stage i5, as i4 with an intake region for global placement
     - global route and its repair (17.8 min, 920 hold buffers)
     - −116.1 before repair, −7.8 after (−28.5 after the tree step)
     - −3,152 before repair, −24.8 after
     - +5.8 after repair
     - 0, 1,028,433 um (4 min 2 s), 20.36% used
     - 
     - 
   * - signoff-i5, make signoff of variant i5 (flow of commit c626357)
     - GDS and full sign-off (OPEN: slack, clocks, electrical, all on signoff/pending)
     - −34.7 (signoff, SS), 27 endpoints
     - −232 (signoff, SS)
     - −30.9 (signoff, SS), 1 endpoint; −14.9 at FF, 62 endpoints
     - 0 at global route (4 min), 20.36% used
     - 0 router markers after eight passes; drc, lvs pass
     - 36,440 (8,350 cells and 28,090 macros)
   * - eco-in-session, a second detailed route after an ECO, on the flow's example design gcd
     - detailed route (same session: full route again, clean; fresh session: stopped in track assignment)
     - 
     - 
     - 
     - 
     - 0 markers in the same session
     - 
   * - tree-i6 i6, leaves moved to their registers, SRAM root per half, setup margin 50 ps at global route
     - global route and its repair (20 min, 1,382 hold buffers)
     - +9.2 (signoff constraints at global-route parasitics), −25.7 by the flow's
     - −37.5 by the flow's
     - +3.6 (signoff constraints)
     - 0, 1,029,820 um
     - 
     - 
   * - tree-i6 i7a to i7c, dummy loads, port and payload leaves kept, payload row match
     - tree step
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - tree-r2 r2a, per-register pads on payload bit pairs over 6 ps at FF
     - tree step
     - 
     - 
     - 
     - not routed
     - 
     - 
   * - tree-r3 r2b, payload gates ICGx5 into one buffer per row, same pads on both gates
     - tree step
     - −25.4 (signoff constraints, placement estimate), +1.9 by the flow's
     - −638
     - 
     - not routed
     - 
     - 
   * - tree-r3 r2b, global route and its repair
     - global route
     - +6.0 (signoff constraints, global-route parasitics), +1.3 by the flow's
     - 0
     - +3.6
     - 0, 1,019,751 um
     - 
     - 
   * - signoff-r1, make signoff from a clean checkout of commit eab3f50 (flow of commit fd3db5f)
     - GDS and full sign-off (FAIL: the clocks pass and their pending row is stale; OPEN: slack, electrical)
     - −21.1 (signoff, SS), 5 endpoints
     - −65 (signoff, SS)
     - −6.3 (signoff, FF), 123 endpoints; met at SS and TT
     - 0 at global route, 1,024,792 um
     - 0 router markers after seven passes; drc, lvs pass
     - 36,473 (8,383 cells and 28,090 macros)
   * - grt-r2c r2b's tree with BUFx2 on SRAM inputs under 25 ps of hold at global route
     - global route
     - +1.3 by the flow's
     - 
     - −31.8 (signoff constraints, FF; clock relay moved by legalization)
     - 0
     - 
     - 
   * - eco-r1, ECO stage on run signoff-r1's routed database (stopped in the router's third pass)
     - detailed route of the ECO, two passes
     - −19.15 before the ECO and after its repair (ECO's extraction, SS)
     - −55.1 before the ECO
     - −6.32 before the ECO (FF); +8.05 after 253 hold buffers, estimated
     - 
     - 3,238 and 2,674 markers after the ECO's first two passes, 28 minutes each
     - 
   * - grt-r2d, r2b's tree, clock cells locked in each legalization at global route, BUFx2 on SRAM inputs under 20 ps of hold
     - global route
     - +22.1 (signoff constraints, SS)
     - 0
     - +1.6 (signoff constraints, FF), +11.6 at SS
     - 0
     - 
     - 
   * - route-r2d, grt-r2d's database with the payload row nets on the default rule, routed and signed off (no make signoff)
     - GDS and full sign-off (FAIL: slack, electrical, record; own port window)
     - +11.6 (signoff, SS)
     - 0
     - −6.9 (signoff, FF), 18 endpoints; met at SS and TT
     - 0 at global route
     - 0 router markers after seven passes; drc, lvs pass
     - 36,351 (8,261 cells and 28,090 macros)
   * - grt-r2f, the flow's tree step (row nets on the default rule), SRAM and port input hold steps at global route
     - global route
     - −8.4 (signoff constraints, SS; one payload input behind a new hold buffer)
     - −8.4
     - +7.0 (signoff constraints, FF), +19.2 at SS
     - 0
     - 
     - 
   * - grt-r2g, r2f's placement, early payload segments padded at the tree step, global route as in grt-r2h
     - global route
     - −28.8 (signoff constraints, SS; six trunk clock buffers swapped to SLVT by the setup repair)
     - −143.7
     - +10.0 (signoff constraints, FF), +12.9 at SS
     - 0
     - 
     - 
   * - grt-r2h, r2f's tree, port-input hold cells ahead of the hold repair and a last design-rule and hold pass at global route
     - global route
     - +32.4 (signoff constraints, SS)
     - 0
     - +8.0 (signoff constraints, FF), +19.2 at SS; SRAM clock lead 19.4 ps at FF on the east banks (own clock report)
     - 0
     - 
     - 
   * - grt-r2j, r2i's tree, port-input hold goal raised by the offset of the constraints' reference register from the mean arrival
     - global route
     - +16.2 (signoff constraints, SS)
     - 0
     - +7.7 (signoff constraints, FF; r2i −0.01)
     - 0
     - 
     - 
   * - signoff-r2, make signoff from a clean checkout of ac62090
     - GDS and full sign-off (FAIL: clocks; open: slack, electrical; own clock report fails at FF)
     - +5.6 (signoff, SS)
     - 0
     - −1.96 (signoff, FF), 5 endpoints; met at SS and TT
     - 0 at global route
     - 0 router markers after seven passes; drc, lvs pass
     - 36,336 (8,246 cells and 28,090 macros)
   * - signoff-r3, make signoff from a clean checkout of 9937b13, stopped
     - detailed route, 60% of the first pass (stopped after global route was read)
     - +3.17 (signoff constraints, SS, global route)
     - 
     - +7.6 (signoff constraints, FF, global route)
     - 0
     - 9,879 markers when stopped
     - 
   * - grt-r3b, variant r3b: BUFx16f SRAM pair buffers, lead goal 42 ps
     - global route
     - −136.6 (signoff constraints, SS)
     - 
     - +9.6 (signoff constraints, FF)
     - 0
     - 
     - 
   * - grt-r3b, variant r3c: r3b's tree, resistance-aware global route
     - global route
     - +5.96 (signoff constraints, SS)
     - 
     - +10.0 (signoff constraints, FF)
     - 0
     - 
     - 
   * - grt-r3b, variant r3d: r3b's tree, last pass at global route repairs setup
     - global route
     - +21.5 (signoff constraints, SS)
     - 
     - +9.6 (signoff constraints, FF)
     - 0
     - 
     - 
   * - grt-r3b, variant r3e: r3b's tree, global route of 3872b47 (resistance-aware, setup in the last pass)
     - global route
     - +5.96 (signoff constraints, SS)
     - 
     - +10.0 (signoff constraints, FF)
     - 0
     - 
     - 
   * - route-r3c, variant r3c detail-routed and finished (12 threads)
     - GDS; signoff --only slack,clocks,electrical
     - −2.75 (signoff, SS), 2 endpoints
     - 
     - −2.37 (signoff, FF), 2 endpoints
     - 0
     - 0 router markers after nine passes
     - 
   * - route-r3c, variant r3f: r3e with the constraints read again at global route
     - global route
     - +25.1 (signoff constraints, SS)
     - 
     - +10.0 (signoff constraints, FF)
     - 0
     - 
     - 
   * - eco-swap, variant r3c's routed database after the VT-swap ECO (14 swaps)
     - final database
     - +2.2 (signoff, SS)
     - 0
     - +2.2 (signoff, FF)
     - 
     - 0 (signoff drc)
     - 
   * - signoff-r5, make signoff of 2f088ad: SIGNOFF PASS, own checks pass
     - final database
     - +5.7 (signoff, SS)
     - 0
     - +3.4 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 36,346
   * - signoff-r6 (release 1.1), make signoff of 08853e3: SIGNOFF PASS with the lock, own checks pass
     - final database
     - +3.3 (signoff, SS)
     - 0
     - +2.4 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 36,346
   * - grt-r7 (release 1.2), SRAM clock gates, merge setup uncertainty and wide spacing on long branch nets
     - global route
     - +9.6 (signoff constraints, SS)
     - 0
     - +10.0 (FF)
     - 0
     - 
     - 
   * - signoff-r8 (release 1.2), make signoff of 175c061: SIGNOFF PASS with the lock, own checks pass
     - final database
     - +7.5 (signoff, SS)
     - 0
     - +3.9 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 36,398
   * - signoff-r9 (release 1.3), make signoff of 42980de: SIGNOFF PASS with the lock, own checks pass
     - final database
     - +9.5 (signoff, SS)
     - 0
     - +0.2 (signoff, FF)
     - 0
     - 0 (signoff drc)
     - 36,302

Sign-off history
----------------

Each ``make signoff`` from a clean checkout, with its commit and result. The
record of each run gives its figures, causes and picture.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Run
     - Commit
     - Result
   * - full-pass-base
     - ``101fc4a``
     - missed setup by 265.4 ps, hold by 96.8 ps, IR drop, slew on 518 pins
       and routing by one short
   * - full-pass-eco
     - ``a3faf4e``
     - missed setup by 70.3 ps, hold by 5.5 ps, clock slew on 217 pins, port
       skew and the SRAM lead
   * - signoff-i5
     - ``3a1d8d7``
     - missed setup by 34.7 ps, hold by 30.9 ps and clock slew on 41 pins
   * - signoff-r1 (release 1.0)
     - ``eab3f50``
     - SIGNOFF FAIL: setup −21.1 ps at SS on five stage-1 payload gate
       enables, hold −6.3 ps at FF on 123 endpoints (121 of them SRAM write
       data of banks 16 and 18), slew on 2 pins, payload row skew 10.0 ps at
       FF (own clock report)
   * - signoff-r2
     - ``ac62090``
     - SIGNOFF FAIL: hold −1.96 ps on 5 payload inputs, slew on 2 pins, clock
       slew on segment 6's stage-2 row, the payload row skew of segment 6 and
       the SRAM lead of bank 13
   * - signoff-r4
     - ``c504fc4``
     - stopped during its tree step, once the VT-swap ECO had passed
       signoff's slack, electrical, equiv, drc and lvs on variant r3c's
       routed database (run eco-swap); no record of its own
   * - signoff-r5
     - ``2f088ad``
     - SIGNOFF PASS, every own check passed; ``signoff run --release``
       passed on its database
   * - signoff-r6 (release 1.1)
     - ``08853e3``
     - SIGNOFF PASS with the lock, every own check passed; the flow of
       signoff-r5 with the ECO stage's guards and the clock report at the
       tree step and global route
   * - signoff-r7 (release 1.2)
     - ``9490125``
     - routed to 0 markers, ECO stage 4 swaps (setup +1.47 ps at SS, hold
       +2.62 ps at FF in the stage's timing), stopped before signoff when the
       session ended; up to global route it matches run grt-r7
   * - signoff-r8 (release 1.2)
     - ``175c061``
     - SIGNOFF PASS with the lock, every own check passed; release 1.2's flow
       with the last_len and ring-reset mends of the RTL, power 102.36 mW at
       SS, the ECO stage swapped nothing
   * - signoff-r9 (release 1.3)
     - ``42980de``
     - SIGNOFF PASS with the lock, every own check passed; release 1.2 with
       the ring node's counter copy loading 0 at the first take after a core
       reset, the ECO stage swapped one input buffer (hold at FF +0.23 ps)

Between release 1.0 and run signoff-r2 the tree step gained the payload gates
(run tree-r3) and the per-register payload bits (run tree-r2), the row net
under each payload gate took the default routing rule, and global route
gained the SRAM-input hold step (run grt-r2d) and the data-port hold step
ahead of the hold repair (runs grt-r2f and grt-r2h). Run route-r2d signed off
one detailed route with these steps (not a ``make signoff``); its misses are
in its record.

Between runs signoff-r2 and signoff-r5:

- Tree step: each payload row is driven in two halves by two buffers, which
  took the worst clock slew from 60.9 ps at TT (segment 6's stage-2 row) to
  31.7 ps, and the SRAM pair buffers became BUFx16f with a 42 ps lead goal,
  which took the lowest SRAM lead at FF from 24.8 to 54.7 ps (runs
  signoff-r3 and grt-r3b).
- Global route: six rounds of port-input hold cells against signoff's mean
  arrival, resistance-aware routing of the critical and clock nets, a last
  pass that repairs slew to a 30% margin and setup as well, and the
  constraints read again on the global router's parasitics, so that the port
  budgets count from a register at the mean arrival (variants r3c to r3f,
  runs grt-r3b and route-r3c).
- The VT-swap ECO on the routed database before fill (``ECO_SWAP=1``, run
  eco-swap).

The ECO before fill that routes again (``ECO_BEFORE_FILL=1``) stays off. On
run signoff-r1's routed database (run eco-r1) each pass of its detailed route
took 28 minutes, as long as a pass of the full route, and the first two left
3,238 and 2,674 markers.
