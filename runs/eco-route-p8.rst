ECO on the routed database: flow/eco_route.tcl (variant p8)
=============================================================

The ECO was dropped from the flow (commit ``ca44eed``). The resizer's flavour
swaps, which were meant to change no wire, left 1,426 nets of the variant's
database without any wire: every sign-off figure below for versions 2 to 4
timed those nets unrouted, and is not a result. The same hook stopped run
full-pass-eco with "Design has unrouted nets". The buffering version is the
only one whose failure was seen for what it is while it ran.

Flow variant ``p8``: the detailed-route database of variant ``p7``
(``5_2_route.odb`` of run full-pass-p7, before fill) copied unchanged.
flow/eco_route.tcl was applied to it through the flow's ``run`` target with
``runs/eco-route-p8.tcl``, and fill, the final report and the final database
followed (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish``). Four
versions of the hook were tried, each from the same database; the file is in
the history up to commit ``a3faf4e``.

Cause
-----

Repair at global route left setup at −8.9 ps in variant ``p7``; after the
detailed route signoff found −94.2 ps at SS on 170 endpoints. The worst path
(``u_crossbar.spine_write_all`` to ``u_crossbar.u_bank[12].bank_x1_we``)
crosses the centre channel through three ``BUFx16f`` wire buffers, and its
routed wires add 66, 61 and 98 ps at slews of 199, 184 and 296 ps. The flow's
own extraction (OpenRCX with the platform's rules) read the same −94.17 ps as
signoff, so the hook timed the extraction, written and read back as SPEF.

Versions
--------

1. Buffering and reroute (commit ``c90bab8``). Clock drivers below ``BUFx16f``
   on nets with sinks over 55 ps at SS sized up (14), such sinks given a
   ``BUFx12f`` of their own (42), then repair_design (120 buffers),
   repair_timing -setup (−94.2 to −25.3 ps) and -hold (48 buffers),
   legalization of the new and resized cells only, wires of the 1,164 changed
   nets removed, an incremental global route (``-allow_congestion``, since
   the guides restored from the database counted as overflow, GRT-0116) and
   the detailed router. The router assigned tracks to every net again
   (241,986 vertical and 194,863 horizontal wires), and a third of the way into
   its first pass it counted 1,039,051 markers after 12 min 44 s at
   34.7 GB (8 threads). It was stopped: buffering stays at global route.
2. Threshold-voltage swaps only (``bd28a70``), since the three flavours of an
   ASAP7 cell share one layout. 616 swaps; 199 changes that were not pure
   flavour swaps (hold buffers ``HB4xp67`` turned into ``BUFx4``, two size-ups)
   were put back. Signoff: setup −60.0 ps at SS on 62 endpoints, hold
   −50.7 ps at FF on 807 endpoints. The swaps had reached the clock tree: on
   the launch side of the worst hold path every buffer from ``wire13430`` to
   the merge's out-register gate was now SLVT, the capture side not::

      0.0986 ^ u_merge.u_out_gate.u_cell/GCLK (ICGx1_ASAP7_75t_SL)
      0.2159 ^ u_merge.out_record[35]/CLK      launch
      0.2911 ^ u_tracker.gen_store[0].entry_data[35]/CLK   capture
      -0.0507   slack (VIOLATED)

3. Clock-tree cells kept (``568e15b``). 407 swaps, 199 put back as in
   version 2. Signoff: setup met at every corner (+10.5 ps at SS), hold
   −29.9 ps at SS and −16.1 ps at FF on 171 endpoints, the worst on scan
   inputs fed straight from swapped registers
   (``u_tracker.fwd_record[39]/QN`` to
   ``u_crossbar.g_column[0].column_write_data[99]/SI``).
4. Registers and hold buffers kept as well (``a3faf4e``).
   591 swaps, one size-up put back. Signoff (``--only slack,electrical``)::

      setup/func/SS   +0.019336 ns  payload_in_data[348] to u_payload.g_segment[5].stage1_data[28]/D
      setup/func/TT   +0.13151 ns   setup/func/FF  +0.18736 ns
      hold/func/SS    +0.006746 ns
      hold/func/TT    -0.001663 ns  1 of 26754 endpoints
      hold/func/FF    -0.006918 ns  u_merge.head[36]/QN to u_merge.head[34]/SI; 12 endpoints, 33 ps in all
      shift mode      the same figures
      slew            24 pins over 0.32 ns at SS, 3 at TT and FF; worst
                      u_merge.u_out_gate.u_cell/SE 0.423 ns

These figures looked like setup met against −94.2 ps in variant ``p7``, but
a count of nets without wires on the database that version 4 wrote gave
1,426 (none on the database before the hook), so they time unrouted nets.
``signoff run --only slack,electrical`` does not look at routing, and the
routing check was not run on this variant, which is how it went unseen.

The hook's own report after the swaps times the nets around swapped cells on
global-route estimates, and it is not a sign-off figure. Version 2 extracted
again after the swaps instead; that extraction gave 512,002 RC segments where
the first gave 547,120, and it read hold at −10.3 ps where signoff found
−50.7 ps, so it was dropped.

The swaps change no shape, so the layout picture is that of run
full-pass-p7 (``final_p7.png``, identical when drawn from this database).
Not run on this database: the clocks, routing, drc, lvs, ir and power checks,
the logic checks, and the own checks. Its power grid is the older, sparser
one.
