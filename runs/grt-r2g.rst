Early payload segments padded toward the mean arrival (run grt-r2g)
===================================================================

Question: run route-r2d missed the payload_out window at SS by 0.9 ps
(−30.9 ps, limit 30 ps). At global route the segments lay from −23.5 ps
(segments 14 and 15) to +25.1 ps (segment 6) around the mean arrival at SS,
each segment's 128 registers within 6 to 9 ps of each other. Do more pads on
the gates of the early segments narrow the window?

Set-up
------

Variant r2g: r2f's placement, the tree step of commit ``deef51f`` without its
per-half SRAM tap (6 threads), then global route as in run grt-r2h. After the
payload gates step restores each segment to its earlier arrival at FF, a
segment whose registers come early by the mean of their FF and SS offsets gets
that many more pads (of 11 ps) on both of its gates.

The tree step's lines::

   payload gates: segment 8, mean offset -8.6 ps, 1 more pads, rows 1.9 to 6.3 ps at FF and 0.9 to 4.8 ps at SS from the mean
   payload gates: segment 9, mean offset -8.8 ps, 1 more pads, ...
   payload gates: segment 13, mean offset -3.0 ps, 0 more pads, rows -1.4 to 3.5 ps at FF and -11.9 to -7.4 ps at SS from the mean
   payload gates: segment 6, mean offset 6.4 ps, 0 more pads, rows -3.3 to 8.9 ps at FF and -2.5 to 16.7 ps at SS from the mean

Segments 8, 9, 10, 11, 14 and 15 took one more pad each; at the tree step the
rows then lay within −11.9 and +16.7 ps of the mean at SS and within 0.1 and
9.8 ps at FF. Every other tree line matched r2f's.

Global route, with signoff's ``func`` constraints::

   post_grt: 1602 hold cells on port inputs, 1265 of them HB1xp67
   [INFO RSZ-0032] Inserted 512 hold buffers.
   post_grt: 295 hold buffers on SRAM inputs
   setup at SS  -28.82 ps  u_merge.out_record[115]   (10 endpoints under -6 ps)
   hold at FF   +10.00 ps;  hold at SS +12.85 ps

Diagnosis
---------

- The tree's estimate at the tree step does not show the spread that global
  routing brings: −11.9 to +16.7 ps at SS there, −23.5 to +25.1 ps at global
  route in r2d. The pads move the early segments by about a pad.
- The setup miss is not the pads' doing. The capture clock of
  ``u_merge.out_record[115]`` came 28 ps earlier than in r2h because the setup
  repair at global route had swapped six buffers of the core_clk trunk
  (``clock_relay_13511718``, ``clkbuf_0_core_clk``, ``clkbuf_1_1_0_core_clk``,
  ``clkbuf_leaf_24_core_clk`` and two more) from LVT to SLVT: the tree step's
  database had one SLVT clock driver, r2g's global route seven, r2h's one.
- With the swapped trunk the mean arrival moved (507.1 against 524.3 ps at
  SS), so the windows of r2g (payload_out −19.6/+23.9 ps at SS, −6.2/+12.6 ps
  at FF) cannot be set against r2h's. The SRAM lead at FF was 45.1 ps on the
  worst bank: the long tap net of run grt-r2h was routed well here.
- The pads cost 351 more port-input hold cells than in r2h, on the inputs of
  the padded segments.

Decision
--------

Clock cells are kept out of the repair at global route (``set_dont_touch``
on every cell that drives a clock net, released after the repair). The
segment pads stay in the tree step; whether they narrow the window after
routing is read on the next routed database. Variant r2g was not routed in
detail.
