VT-swap ECO on the routed database (run eco-swap)
=================================================

Question: can the last few picoseconds that routing takes from global route
be given back on the routed database without routing again?

Why
---

Run route-r3c (variant r3c, detail-routed to 0 markers) missed signoff's
slack and electrical items by a few picoseconds on a few endpoints: setup
-2.75 ps at SS on two endpoints (``u_merge.flags[21]``), hold -2.37 ps at FF on
two (a tracker scan shift path and ``u_merge.compare_descriptor[84]``) and two
pins over the 0.32 ns slew limit (0.3294 ns). The earlier ECO before fill
(flow/eco.tcl) inserts and sizes cells and then routes again; on the slice
each pass of that route took as long as a pass of the full route (run
eco-r1).

Reading the misses (the project's timing sessions, each corner on its own,
on the routed database with signoff's SPEF of that corner):

- Hold endpoints are captured by the merge's compare clock. Between global
  route and the routed database the clock branch through
  ``clkbuf_leaf_24_core_clk``, the compare gate and ``clock_relay_8911672``
  (a BUFx4 on a long net) became 11 to 18 ps later relative to the launching
  branch: the short clock nets came out faster than their global-route
  estimate and the long ones slower. 639 register inputs lost more than
  10 ps of hold between the two databases, 62 more than 20 ps; the ones
  that started near the repair's 10 ps margin became the misses.
- The two slew pins are one net: a hold cell (``hold14547``, HB4xp67 of the
  R flavour) at 43 um from a bottom-edge payload port drives the port's input
  buffer 55 um away, next to its stage-1 register.
- The setup misses are the merge's flag compare and two payload port paths
  that pass a port hold cell.

The kit's three threshold flavours of a cell (R, L, SL) have one footprint:
with the flavour layers left out, the 212 macros of the three cell LEFs are
identical, pins included. So a cell can move to another flavour on the routed
database with every wire kept.

The stage
---------

flow/eco_swap.tcl runs before fill (``PRE_FILLCELL_TCL`` when
``ECO_SWAP = 1``, the default from this run on). It extracts the routed
database once (the kit's extraction rules and cut resistances), then in each
round writes the database and times it in six sessions, one per corner (FF,
SS, TT) and mode (``func``, ``shift``), with flow/eco_swap_sta.tcl: the
kit's libraries of the corner, the project's constraints of the mode,
propagated clocks. It then swaps

- for a path under 2 ps of hold: cells of the path from the endpoint back one
  flavour slower, each keeping 30 ps of setup at every pin in every view;
- for a path under 2 ps of setup: cells of the path one flavour faster, each
  keeping 12 ps of hold;
- for a pin over 310 ps of slew: its driver one flavour faster, with the same
  hold room.

A cell moves one way only; at most four rounds; the stage stops with an error
if a timing session writes nothing or if the count of nets without wires
changes. Known weakness: the stage reads the sessions' files line by line
and passes over a line of a kind it does not know instead of stopping; the
sessions write only the four kinds it reads.

Result on variant r3c's routed database
---------------------------------------

Run at 3 threads on a copy of variant r3c's ``5_2_route.odb`` (variant
r3c_swap), then ``do-5_route`` to ``do-finish``. The stage's report
(``eco_swap.rpt``)::

   extraction 32 s
   round 1: FF func setup 149.759 hold -2.372
   round 1: SS func setup -2.750 hold 8.170
   round 1: TT func setup 99.789 hold 6.640
   round 1: 9 endpoints under the hold goal (2 ps), 5 under the setup goal (2 ps), 2 pins over the slew goal (310 ps)
   ...
   round 2: FF func setup 149.759 hold 2.153
   round 2: SS func setup 2.237 hold 8.170
   round 2: TT func setup 99.789 hold 12.451
   round 2: 0 endpoints under the hold goal (2 ps), 0 under the setup goal (2 ps), 0 pins over the slew goal (310 ps)
   14 cells swapped in 14 swaps, 193 s

The stage's view in round 1 gives the figures signoff gave on the same
database (hold -2.372 ps at FF, setup -2.750 ps at SS, slew 329.4 ps). The
swaps: nine launching scan flops SDFHx1 L to R for hold (the data paths of
the nine hold endpoints are already of R cells); for setup the merge's
``out_record[112]`` flop L to SL, ``place10553`` BUFx5 L to SL, two port hold
cells HB4xp67 R to L; for slew ``hold14547`` HB4xp67 R to L.

Sign-off items on the result
----------------------------

Finish (``do-5_route`` to ``do-finish``, then ``do-klayout_tech``,
``do-klayout``, ``do-gds-merged`` and ``do-gds``) and ``signoff run
signoff/srt_slice.toml -D variant=r3c_swap -j 3`` on a clone of commit
``2f088ad`` whose build folder points at the variant's results, first with
``--only slack,electrical,drc,lvs,equiv`` (drc and lvs found no GDS, since
``do-finish`` does not write it) and then with ``--only drc,lvs`` after the
GDS targets. The tool's lines::

   PASS  equiv        6 of 6 items passed, 125 s
   PASS  electrical   13 of 13 items passed, 226 s
   PASS  slack        36 of 36 items passed, 227 s
   figures: period_ns=0.833 setup_slack_ns=0.002237 hold_slack_ns=0.002153
   PASS  lvs          7 of 7 items passed, 168 s
   PASS  drc          3 of 3 items passed, 1741 s

So slack (every corner and mode), electrical, equivalence, DRC and LVS pass
on variant r3c's routed database after the stage, where slack and electrical
failed before it (run route-r3c). Signoff's clocks item was not run on this
database; the swaps touch no clock cell. The other checks were not run on it.

=========================  ==================  ==================
Figure                     routed (r3c)        after the stage
=========================  ==================  ==================
setup at SS                -2.75 ps on 2       +2.24 ps
hold at FF                 -2.37 ps on 2       +2.15 ps
hold at TT                 +6.64 ps            +12.45 ps
slew over 320 ps at SS     2 pins, 0.3294 ns   none (none over 310)
cells swapped              (none)              14, in one round
stage time (3 threads)                         193 s
=========================  ==================  ==================

What follows
------------

The stage is on in the flow (``ECO_SWAP = 1``). It mends misses of a few
picoseconds; it cannot mend a hold path whose cells are all of the R flavour
already, nor a slew or setup miss whose cells are all SL, and it says so in
its report when that happens. The drift of the merge's compare clock branch
between global route and the routed database is the cause of the hold
misses and stays open at the tree step.
