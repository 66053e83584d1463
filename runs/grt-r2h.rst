Port-input hold cells ahead of the hold repair, and a last pass (run grt-r2h)
===========================================================================

Question: run route-r2d missed hold at FF on 18 input endpoints and slew at SS
on 22 pins, and run grt-r2f missed setup at SS on one payload input. Can the
repair at global route leave margin on all three?

Set-up
------

Variant r2h: r2f's tree step database (the tree step of commit ``7d58ab6`` on
r2b's placement), then ORFS ``do-5_1_grt`` at 4 threads with the global-route
repair of commit ``deef51f`` before its clock cells were kept out of the
repair (the ``set_dont_touch`` lines; no clock cell was resized in r2h, see
below). Changes against run grt-r2f:

- The port-input step runs before the hold repair, not after it. A register
  input that a ``desc_*``, ``payload_in_*``, ``ring_in_*`` or ``verd_ready``
  port reaches and whose hold slack is under 20 ps gets an HB1xp67 beside its
  pin when it misses the goal by more than 10 ps and has over 100 ps of setup
  slack, otherwise a BUFx2 when it has over 60 ps; three rounds.
- After the legalization of all hold cells, the design rules and hold are
  repaired once more and the few new cells legalized.

Figures come from signoff's ``func`` constraints with the global router's
parasitics, one corner a session, and from the own clock report
(``scripts/clock_report.tcl``) on the same database, one corner a session.

The tool's lines::

   post_grt: 1251 hold cells on port inputs, 917 of them HB1xp67
   [INFO RSZ-0046] Found 727 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 518 hold buffers.
   post_grt: 15 hold buffers on scan inputs
   post_grt: 308 hold buffers on SRAM inputs
   total displacement       3256.5 u
   [INFO RSZ-0034] Found 2 slew violations.          (last pass)
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   total displacement          0.8 u                   (last legalization)
   worst slack max 38.78
   worst slack min 10.01

=========================================  =============  =============
Figure after global route                  r2d            r2h
=========================================  =============  =============
setup at SS (signoff's ``func``)           +22.10 ps      +32.36 ps
worst setup endpoints at SS                payload inputs stage-1 gate
                                                          enables, +32.4
hold at FF                                 +1.64 ps       +7.96 ps
worst hold endpoint at FF                  payload        ``u_merge.
                                           stage-1 D      head_seq_end[9]``
hold at SS / TT                            +11.62 ps / –  +19.20 / +14.86
slew or capacitance over the limit at SS   1 pin (flow)   none
hold cells (port, repair, scan, SRAM)      0, 515, 15,    1,251, 521, 15,
                                           282            308
post_grt.tcl time                          1,533 s        1,844 s
payload_in window at SS                    −23.4/+22.8    −20.6/+16.3
payload_out window at SS                   −23.0/+25.1    −21.3/+18.5
SRAM clock lead at FF, worst bank          41.4 (bank 4)  19.4 (bank 16)
=========================================  =============  =============

Diagnosis
---------

- Setup and hold both gained: no payload input is left among the worst hold
  endpoints at FF (the worst ten lie inside the design, +7.96 to +10.1 ps), and
  the worst setup endpoints are the stage-1 gate enables at +32.4 ps.
- In run grt-r2f the payload input ``u_payload.g_segment[6].stage1_data[7]``
  missed setup because the hold repair had put an HB4xp67 (``hold13664``) at
  its port, driving the 14.2 fF wire to the register with a 333 ps slew at SS;
  the port-input step had not touched that pin (its hold slack was +54 ps). Run
  ahead of the repair, the step leaves the repair nothing to do on port inputs.
- The last pass found two slow nets and four hold endpoints and moved cells by
  0.8 um in all, so the legalization of the hold cells no longer eats the
  margin of the repair (run route-r2d: 10 ps down to 5.4 ps).
- The own clock report at FF fails the SRAM clock lead on the eight east banks
  12 to 19 (19.4 to 24.3 ps, limit 25 ps), while the tree step had 42.6 to
  45.1 ps there. Run grt-r2f, with the same tree, has the same figures; variant
  r2d, with r2b's tree, had 44.9 to 58.1 ps. Tracing the clock from the east
  SRAM root back: the root's input arrives 27 ps later than in r2d, all of it
  on one net, ``delaynet_61_core_clk``, from a BUFx16f at x = 95 um to the east
  root's pad at x = 264 um (169 um). Global routing laid 133 um of that net on
  M4 in r2h against 56 um in r2d, which put 144 um on M6.

Decision
--------

The port-input step ahead of the repair and the last pass are the flow's
defaults (``POST_GRT_INPUT_HOLD=1``). The tree step now gives each SRAM root
a tap on the way to an x1 register of its own half, so that no root hangs on a
long net from the other half of the field (``flow/post_cts.tcl``, section sram
early branch). Variant r2h was not routed in detail.
