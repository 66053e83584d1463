Port-input hold against signoff's reference register (run grt-r2j)
=================================================================

Question: at global route of run signoff-r2 (and of its twin, variant r2i,
whose global route matched it line for line) the worst hold at FF with
signoff's constraints was −0.01 ps, at the payload input
``u_payload.g_segment[7].stage1_data[59]``, while the flow's own view gave the
same database +10.01 ps after the port-input step with its 20 ps goal. Where
do the 10 ps go?

Diagnosis
---------

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival`` in the constraints). The global-route stage reads the
constraints that the tree step wrote, whose reference register,
``u_merge.compare_descriptor[16]``, was chosen on the tree's estimate. With
global-route parasitics that register's clock comes 12.6 ps after the mean at
FF and 11.9 ps after it at SS. Signoff chooses the reference on its own
database, near the mean. The same path in both views (variant r2i, FF)::

   flow's constraints    315.3 clock network delay (propagated), input external delay 0
                         370.5 data arrival, 358.6 required, slack +12.0
   signoff's constraints 303.1 clock network delay (propagated), input external delay 0
                         358.3 data arrival, 358.6 required, slack -0.2

So every input's hold at FF is 12.6 ps worse, and its setup at SS 11.9 ps
better, with signoff's constraints than in the flow's view. In variant r2d the
same gap was 3.7 ps.

Fix
---

The global-route stage finds the reference register of ``payload_in_data[0]``
and of ``ring_in_valid`` in the tree step's constraints, measures its clock
against the mean arrival of its clock at each corner (signoff's own
``mean_clock_arrival``), and raises the port-input step's hold goal by the
offset at FF and its setup room by any offset the other way at SS.

Variant r2j: variant r2i's tree step (the tree step of commit ``ac62090``),
then global route with the fix, 3 threads. The tool's lines::

   post_grt: core_clk budgets count from u_merge.compare_descriptor[16]$_DFF_P_/CLK, +11.9 ps from the mean arrival at SS, +12.6 ps at FF
   post_grt: ring_clk budgets count from u_ring_node.counter_copy[435]$_SDFF_PN0_/CLK, -1.9 ps from the mean arrival at SS, +0.0 ps at FF
   post_grt: port-input hold goal 32.6 ps, setup room 61.9 ps
   post_grt: 1709 hold cells on port inputs, 1229 of them HB1xp67

=========================================  =============  =============
Figure after global route                  r2i            r2j
=========================================  =============  =============
hold at FF (signoff's ``func``)            −0.01 ps       +7.74 ps
worst hold endpoints at FF                 payload inputs payload inputs,
                                                          +7.7 to +8.8
setup at SS                                +10.83 ps      +16.19 ps
worst setup endpoint at SS                 bank 16 x1     stage-1 gate
                                           address        enable
port-input hold cells (HB1xp67)            1,136 (648)    1,709 (1,229)
own clock report at FF                     PASS           PASS
=========================================  =============  =============

The worst inputs still sit under the goal as signoff reads it (20 ps): the
step stops after three rounds of one cell each, and an HB1xp67 beside the pin
adds less than the 20 to 30 ps that some inputs miss. Run route-r2d lost about
8 ps of hold on these inputs between global route and signoff, so +7.7 ps is
not yet enough margin.

An HB1xp67 is no slower than a BUFx2 at FF (the kit's FF tables give about
13 ps for both into a small load, against 20, 28 and 36 ps for HB2xp67,
HB3xp67 and HB4xp67). Variant r2k, r2j with the smallest of BUFx2 and
HB2xp67 to HB4xp67 that covers each miss (setup room 60, 80, 100 and 120 ps),
put 757 cells on port inputs (589 of them HB2xp67 to HB4xp67) and gave hold at
FF +2.27 ps on one payload input (``u_payload.g_segment[9].stage1_data[26]``,
the next endpoint +8.98 ps inside the design) and setup at SS +11.63 ps.

Decision
--------

The offset is part of the flow (``flow/post_grt.tcl``, port inputs); r2k's
cell choice is not, since its worst input came out under r2j's. Still to do:
read why that input stayed short (its setup room or the rounds) before the
next change. Variants r2j and r2k were not routed in detail.
