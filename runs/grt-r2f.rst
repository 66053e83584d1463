Hold buffers on port inputs at global route (run grt-r2f)
=========================================================

Question: run route-r2d missed hold at FF on 18 input endpoints, the worst
from ``payload_in_data`` to stage-1 payload registers, which had +1.6 ps at
global route with signoff's constraints. Does a hold step on the data ports'
register inputs at global route, like the SRAM step, buy that margin?

Set-up
------

Variant r2f: the tree step of the flow of commit ``7d58ab6`` on r2b's
placement (variant r2e, whose report lines matched r2b's and whose payload row
nets have the default rule), then ORFS ``do-5_1_grt`` at 4 threads with the
clock cells locked, ``POST_GRT_SRAM_HOLD=1`` and ``POST_GRT_INPUT_HOLD=1``:
every register input that a ``desc_*``, ``payload_in_*``, ``ring_in_*`` or
``verd_ready`` port reaches, with hold under 20 ps and setup over 60 ps in the
flow's view, gets a BUFx2 beside its pin, for up to two rounds. The figures
come from signoff's ``func`` constraints with the global router's parasitics,
one corner a session.

The tool's lines::

   [INFO RSZ-0032] Inserted 526 hold buffers.
   post_grt: 15 hold buffers on scan inputs
   post_grt: 307 hold buffers on SRAM inputs
   post_grt: 418 hold buffers on port inputs
   post_grt: after repair
   worst slack max 0.93
   worst slack min 6.95

==========================================  ===========  ===========
Figure after global route                   r2d          r2f
==========================================  ===========  ===========
setup at SS (signoff's ``func``)            +22.10 ps    −8.41 ps
hold at SS                                  +11.62 ps    +19.20 ps
hold at FF                                  +1.64 ps     +6.95 ps
worst hold endpoint at FF                   payload      crossbar and
                                            stage-1 D    merge registers
payload_out window at SS                    −23.0/+25.1  −21.3/+18.5
descriptor window at SS                     −8.5/+28.0   −9.5/+13.3
own clock report at SS                      PASS         PASS
==========================================  ===========  ===========

Diagnosis
---------

- The step took the port inputs off the hold list: the worst hold at FF is
  now inside the design (+6.95 ps), against +1.64 ps at a payload input.
- It cost setup: ``u_payload.g_segment[6].stage1_data[7]`` fell to −8.41 ps
  at SS, the only endpoint under +5 ps, where r2d had +22.1 ps. The step's
  setup room of 60 ps is read in the flow's view, which gave this input more
  room than signoff's constraints do; a BUFx2 costs about 30 ps at SS here.
- The port windows at SS are narrower than in r2d (descriptor +13.3 against
  +28.0 ps, payload_out −21.3 against −23.0 ps). r2f's tree takes the row
  nets' rule off at the tree step rather than after global route, so its
  global route differs from r2d's; the windows were not traced further.

Decision
--------

``POST_GRT_INPUT_HOLD`` stays 0. A second try would read the setup room with
signoff's constraints and use a delay cell sized to the hold that is
missing. Variant r2f was not routed in detail.

Correction (run grt-r2h)
------------------------

The diagnosis above is wrong on the setup miss. The path to
``u_payload.g_segment[6].stage1_data[7]`` holds no cell of the port-input step:
the hold repair, which ran before that step, had put an HB4xp67
(``hold13664``) at the port, driving the 14.2 fF wire to the register with a
333 ps slew at SS (231 ps of cell delay), and the register's hold slack of
+54 ps kept the step away from it. Run grt-r2h moves the port-input step ahead
of the repair.
