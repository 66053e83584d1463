Creamery-SRT integration notes
==============================

The chip has four slices, one per 800GbE capture port, placed in the chip's
slice row. Each slice is a hard block ``srt_slice`` with its payload bus on the
long edges. The parser lies to the south and drives both the payload bus and
the descriptors, which enter on the west edge. The capture DMA lies to the
north, and the capture indexer takes the verdicts on the east. The control ring
runs from the west edge of a slice to its east edge and on to the next slice.

The block is handed over as the views of section Views. Every figure below
describes the final database of run signoff-r9, ``make signoff`` from a clean
checkout of commit ``42980de`` (release 1.3, signed off). A figure that rests
on the SRAM's typical-only timing or power view is an estimate and is marked
as such. What is seen at the ports and registers is specified in
*Creamery-SRT interface*.

Outline
-------

The core is 189 um high, two macro rows of 84 um and a 21 um center channel,
and its width follows from 48% utilization (*Creamery-SRT specification*,
section Floorplan). At RTL freeze the outline script measures 6,506 um2 of
cells (every flop at the area of its scan flop) and 28,090 um2 of macros, which
at 48% fix a core of 381.35 x 189.00 um (72,075 um2) inside a die of 385.67 x
193.32 um (74,557 um2). The abstract gives this outline (SIZE 385.668 BY
193.32), within the specification's die area of 74,560 um2, and the final
database of run signoff-r9 has this outline.

Each slice takes a slot of exactly this outline in the slice row, in
orientation R0, so that the payload pins face the parser to the south and the
capture DMA to the north, and the ring leaves on the east edge toward the west
edge of the next slice. A mirrored slice would put the payload or ring pins on
the wrong edge.

Signals use M1 to M7, and M8 and M9 carry the slice's power mesh over the whole
core. The abstract blocks every layer from M1 to M9 over the whole die, so the
chip top routes no signal over the slice and lays no strap of its own there.
The top's supply reaches the slice only through the bumps on its M9 pins
(section Power).

Pins
----

West and east pins are placed from the middle of the edge outward at a pitch of
0.576 um, alternating between M4 and M6. On these edges every bus starts with
bit 0 nearest the middle.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Part
     - Pins, in order
   * - west
     - middle
     - ``core_clk``
   * - west
     - from the middle southward
     - ``core_rst_n``, ``desc_ready``, ``desc_valid``, ``desc_flow``,
       ``desc_seq``, ``desc_len``, ``desc_flags``, ``desc_hash``
   * - west
     - from the middle northward
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``scan_en``, ``scan_in``
   * - east
     - from the middle southward
     - ``verd_ready``, ``verd_valid``, ``verd_code``, ``verd_flow``,
       ``verd_seq``, ``verd_len``
   * - east
     - from the middle northward
     - ``ring_out_valid``, ``ring_out_data``, ``scan_out``
   * - south
     - full width, from west to east
     - ``payload_in_data``, ``payload_in_valid``
   * - north
     - full width, from west to east
     - ``payload_out_data``, ``payload_out_valid``

The west edge has 173 pins, the east edge 131, and the south and north edges
1,089 each. On the south and north edges the pins are spread at equal pitch from
0.5 um inside the west end of the core to 0.5 um inside its east end. Bits 0
to 543 take slots 0 to 543, the valid takes slot 544 in the middle of the bus,
and bits 544 to 1,087 take slots 545 to 1,088. Even slots are on M5 and odd
slots on M7. ``payload_in_data[i]`` and ``payload_out_data[i]`` are therefore at
the same x, and each bit runs straight north. At the 20-bank core width of
381.7 um the pitch is 0.350 um. The neighbours to the south and north must place their payload
pins in the same order at the same x.

The table below is written from the final database by ``make doc-tables``, and
``make views`` fails when it differs from the database that the views come
from. Every pin of the abstract is checked against the database shape by shape.

.. begin generated pins, scripts/doc_tables.py

Pin positions of the final database of run signoff-r9, 2,482 signal pins. A bus
is given as runs of consecutive bits, from the first bit named to the last, with the
mean pitch. Positions are pin centers in um from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 26 8 12

   * - Port
     - Side
     - Layers
     - Position (um)
     - Pitch
     - Group
   * - ``desc_hash[0:31]``
     - west
     - M4, M6
     - y 54.672 to 36.780
     - 0.577
     - descriptor
   * - ``desc_flags[0:7]``
     - west
     - M4, M6
     - y 59.280 to 55.212
     - 0.581
     - descriptor
   * - ``desc_len[0:15]``
     - west
     - M4, M6
     - y 68.496 to 59.820
     - 0.578
     - descriptor
   * - ``desc_seq[0:31]``
     - west
     - M4, M6
     - y 86.928 to 69.036
     - 0.577
     - descriptor
   * - ``desc_flow[0:12]``
     - west
     - M4, M6
     - y 94.380 to 87.468
     - 0.576
     - descriptor
   * - ``desc_valid``
     - west
     - M6
     - y 94.992
     -
     - descriptor
   * - ``desc_ready``
     - west
     - M4
     - y 95.532
     -
     - descriptor
   * - ``core_rst_n``
     - west
     - M6
     - y 96.144
     -
     - reset
   * - ``core_clk``
     - west
     - M4
     - y 96.684
     -
     - clock
   * - ``ring_clk``
     - west
     - M4
     - y 97.260
     -
     - clock
   * - ``ring_rst_n``
     - west
     - M6
     - y 97.872
     -
     - reset
   * - ``ring_in_valid``
     - west
     - M4
     - y 98.412
     -
     - ring
   * - ``ring_in_data[0:47]``
     - west
     - M4, M6
     - y 99.024 to 126.060
     - 0.575
     - ring
   * - ``scan_en``
     - west
     - M6
     - y 126.672
     -
     - scan
   * - ``scan_in[0:15]``
     - west
     - M4, M6
     - y 127.212 to 135.888
     - 0.578
     - scan
   * - ``verd_len[0:15]``
     - east
     - M4, M6
     - y 67.344 to 58.668
     - 0.578
     - verdict
   * - ``verd_seq[0:31]``
     - east
     - M4, M6
     - y 85.776 to 67.884
     - 0.577
     - verdict
   * - ``verd_flow[0:12]``
     - east
     - M4, M6
     - y 93.228 to 86.316
     - 0.576
     - verdict
   * - ``verd_code[0:2]``
     - east
     - M4, M6
     - y 94.992 to 93.840
     - 0.576
     - verdict
   * - ``verd_valid``
     - east
     - M4
     - y 95.532
     -
     - verdict
   * - ``verd_ready``
     - east
     - M6
     - y 96.144
     -
     - verdict
   * - ``ring_out_valid``
     - east
     - M4
     - y 97.260
     -
     - ring
   * - ``ring_out_data[0:47]``
     - east
     - M4, M6
     - y 97.872 to 124.908
     - 0.575
     - ring
   * - ``scan_out[0:15]``
     - east
     - M4, M6
     - y 125.520 to 134.124
     - 0.574
     - scan
   * - ``payload_in_data[0:543]``
     - south
     - M5, M7
     - x 2.700 to 192.528
     - 0.350
     - payload
   * - ``payload_in_valid``
     - south
     - M5
     - x 192.876
     -
     - payload
   * - ``payload_in_data[544:1087]``
     - south
     - M5, M7
     - x 193.232 to 383.052
     - 0.350
     - payload
   * - ``payload_out_data[0:543]``
     - north
     - M5, M7
     - x 2.700 to 192.528
     - 0.350
     - payload
   * - ``payload_out_valid``
     - north
     - M5
     - x 192.876
     -
     - payload
   * - ``payload_out_data[544:1087]``
     - north
     - M5, M7
     - x 193.232 to 383.052
     - 0.350
     - payload

.. end generated pins

Clocks
------

The chip top provides both clocks at the west pins.

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 38

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Notes
   * - ``core_clk``
     - 1.2 GHz (833 ps)
     - 100 MHz
     - the same clock as the parser, the indexer and the capture DMA
   * - ``ring_clk``
     - 200 MHz (5.0 ns)
     - 100 MHz
     - asynchronous to ``core_clk``, the same clock as the other ring nodes

The port budgets count from the mean ``core_clk`` arrival at the slice's flops,
and from the mean ``ring_clk`` arrival for the ring ports. The chip top
balances its tree so that the neighbours' port registers see their clock at
that arrival, which the table gives at each corner. The specification holds the
slice's port registers within 30 ps of the mean. In run signoff-r9 every
group meets this. The descriptor registers lie within 10.0 ps of the mean at FF
and 15.2 ps at SS, the verdict registers within 11.6 and 16.6 ps, the
``payload_in`` registers within 13.1 and 20.6 ps and the ``payload_out``
registers within 14.4 and 20.8 ps (own clock report). Signoff's port skew is
20.8 ps at SS against the 41.65 ps that it allows.

.. begin generated insertion, scripts/doc_tables.py

Clock insertion delay of the final database of run signoff-r9, with signoff's
extraction, from the clock pin to the flops' clock pins, in ps: the mean, and in
parentheses the earliest and the latest flop.

.. list-table::
   :header-rows: 1
   :widths: 10 8 18 8 18 18 18

   * - Clock
     - Edge
     - Port registers
     - Flops
     - SS
     - TT
     - FF
   * - ``core_clk``
     -
     - every flop
     - 11,389
     - 459.4 (426.2 to 578.6)
     - 347.5 (322.5 to 433.3)
     - 284.2 (264.3 to 350.2)
   * - ``ring_clk``
     -
     - every flop
     - 611
     - 174.3 (170.1 to 180.2)
     - 131.2 (127.4 to 137.7)
     - 107.4 (103.6 to 113.9)
   * - ``core_clk``
     - west
     - ``desc_*``
     - 100
     - 446.1 (444.2 to 469.1)
     - 337.4 (335.6 to 355.4)
     - 276.1 (274.3 to 290.8)
   * - ``core_clk``
     - east
     - ``verd_*``
     - 142
     - 454.2 (442.7 to 460.9)
     - 349.9 (341.0 to 355.6)
     - 290.5 (283.3 to 295.8)
   * - ``core_clk``
     - south
     - ``payload_in_*``
     - 1,089
     - 462.5 (442.1 to 479.9)
     - 349.8 (334.6 to 363.9)
     - 285.6 (273.3 to 297.3)
   * - ``core_clk``
     - north
     - ``payload_out_*``
     - 1,089
     - 462.9 (442.3 to 480.2)
     - 350.1 (334.9 to 364.7)
     - 285.9 (273.6 to 298.6)
   * - ``core_clk``
     - west
     - ``scan_in[0:14]``
     - 15
     - 456.9 (444.8 to 472.2)
     - 346.2 (336.7 to 355.4)
     - 283.6 (275.4 to 289.2)
   * - ``core_clk``
     - east
     - ``scan_out[0:14]``
     - 15
     - 452.1 (439.0 to 466.0)
     - 342.0 (332.8 to 351.4)
     - 279.7 (272.5 to 286.7)
   * - ``ring_clk``
     - west
     - ``ring_in_*``
     - 49
     - 172.0 (170.8 to 179.5)
     - 129.1 (127.9 to 137.0)
     - 105.3 (104.1 to 113.1)
   * - ``ring_clk``
     - east
     - ``ring_out_*``
     - 49
     - 171.7 (170.1 to 179.7)
     - 129.0 (127.4 to 137.1)
     - 105.3 (103.6 to 113.2)
   * - ``ring_clk``
     - west
     - ``scan_in[15]``
     - 1
     - 175.0 (175.0 to 175.0)
     - 132.1 (132.1 to 132.1)
     - 108.4 (108.4 to 108.4)
   * - ``ring_clk``
     - east
     - ``scan_out[15]``
     - 1
     - 174.0 (174.0 to 174.0)
     - 130.8 (130.8 to 130.8)
     - 106.8 (106.8 to 106.8)

.. end generated insertion

The delays are measured from the clock pin with an ideal edge there, as the
Liberty models see it. Signoff's mean arrival, which includes the
``BUFx8_ASAP7_75t_R`` driver that the SDC assumes, is 475.0 ps at SS,
356.3 ps at TT and 289.8 ps at FF for ``core_clk`` (run signoff-r9). The
Liberty models also give the insertion delay of each clock pin as its
``min_clock_tree_path`` and ``max_clock_tree_path``.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time, independently of each other and of the clocks, because
the slice synchronizes both. A reset of either domain alone is allowed in
mid-traffic. What each one does is given in *Creamery-SRT interface*, section
Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Port
     - Domain
     - Minimum low time
     - At the pin
   * - ``core_rst_n``
     - ``core_clk``
     - 4 ``ring_clk`` periods (20 ns), with both clocks running
     - at most 833 ps to the synchronizer, no hold check
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` periods (20 ns), with both clocks running
     - at most 833 ps to the synchronizer, no hold check

Port budgets
------------

Each interface splits its clock period between the neighbour and the slice.
The external delay is what the neighbour takes from the mean clock arrival at
the slice's flops to the pin (input) or from the pin to its own register
(output). The slice takes the rest less the setup uncertainty. The minimum
external delay is 0 everywhere, so a neighbour's data may change at the pin no
earlier than that mean arrival, and it must hold the slice's outputs against
the clock-to-output of the Liberty models. Drivers and loads are given in
*Creamery-SRT interface*, section Timing assumptions.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 12 14 24

   * - Ports
     - Clock
     - Period
     - External delay
     - Uncertainty (setup)
     - Slice's part in mode ``func``
   * - ``desc_*``
     - ``core_clk``
     - 833 ps
     - 330 ps
     - 25 ps
     - 478 ps
   * - ``verd_*``
     - ``core_clk``
     - 833 ps
     - 375 ps
     - 25 ps
     - 433 ps
   * - ``payload_*``
     - ``core_clk``
     - 833 ps
     - 415 ps
     - 25 ps
     - 393 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 5.0 ns
     - 2.0 ns
     - 150 ps
     - 2.85 ns
   * - ``scan_in``, ``scan_out``, chains 0 to 14
     - ``core_clk``
     - 833 ps
     - 330 ps
     - 25 ps
     - 478 ps
   * - ``scan_in``, ``scan_out``, chain 15
     - ``ring_clk``
     - 5.0 ns
     - 2.0 ns
     - 150 ps
     - 2.85 ns

In mode ``shift`` both clocks run at 10 ns and every port keeps its external
delay. ``scan_en`` is held constant in each mode and has no budget, and the
reset pins are bounded as in section Resets.

Payload bus
-----------

The payload bus crosses the slice in exactly two register stages, on all 1,088
data bits (layout report, run signoff-r9) and on the valid. Stage 1 is a row of
flops along the south side of the center channel, and stage 2 a row along its
north side. Each stage sits about 84 um of macro row and up to 10 um of channel
from its pins, which is what the slice's 393 ps part of the budget pays for.
The data registers are clock gated in 17 segments of 64 bits, and the stage-1
and stage-2 gates of a segment sit side by side.

The neighbours must meet these conditions at the edges:

* The parser to the south drives every ``payload_in`` bit from a flop, with the
  bit at the slice's pin no later than 415 ps after the mean ``core_clk``
  arrival of the slice's flops.
* The capture DMA to the north takes every ``payload_out`` bit into a flop,
  with no more than 415 ps from the slice's pin to its register, setup
  included.
* Both place their pins at the x and on the layer of the slice's pins, bit for
  bit, so that no bit turns at the edge.
* Hold at the neighbours' flops is theirs to close, against the slice's
  clock-to-output in the Liberty models. The slice's own hold at its stage-1
  flops assumes that a ``payload_in`` bit changes no earlier than the mean
  arrival.

The bus has no backpressure. ``payload_out_data`` is not specified while
``payload_out_valid`` is low.

Bank read latency
-----------------

Each bank is read through the same register stages, from the crossbar input
register x0 to the merge input register x5 (*Creamery-SRT specification*,
section Pipeline). The table is measured on the final database by
``scripts/bank_latency.tcl``, which follows the registers from x0 through each
bank's macro to x5 and times each stage, with signoff's extraction.

.. begin generated latency, scripts/doc_tables.py

Bank read latency of the final database of run signoff-r9, from the crossbar input
register to the merge input register, with the worst slack of its stages (setup at SS,
hold at FF, signoff's extraction).

.. list-table::
   :header-rows: 1
   :widths: 16 16 34 34

   * - Bank
     - Cycles
     - Worst setup slack at SS (ps)
     - Worst hold slack at FF (ps)
   * - 0
     - 6
     - +175.6
     - +16.1
   * - 1
     - 6
     - +124.2
     - +16.1
   * - 2
     - 6
     - +132.2
     - +16.1
   * - 3
     - 6
     - +161.8
     - +16.1
   * - 4
     - 6
     - +155.3
     - +11.5
   * - 5
     - 6
     - +140.4
     - +10.1
   * - 6
     - 6
     - +157.2
     - +16.1
   * - 7
     - 6
     - +113.9
     - +10.4
   * - 8
     - 6
     - +166.3
     - +12.6
   * - 9
     - 6
     - +145.1
     - +14.9
   * - 10
     - 6
     - +176.6
     - +12.8
   * - 11
     - 6
     - +127.8
     - +14.9
   * - 12
     - 6
     - +175.4
     - +11.2
   * - 13
     - 6
     - +113.6
     - +12.2
   * - 14
     - 6
     - +167.5
     - +10.3
   * - 15
     - 6
     - +95.5
     - +16.1
   * - 16
     - 6
     - +65.5
     - +16.1
   * - 17
     - 6
     - +97.7
     - +16.1
   * - 18
     - 6
     - +81.7
     - +16.1
   * - 19
     - 6
     - +95.3
     - +12.6

.. end generated latency

The read latency is 6 cycles for every bank, so it is equal for all 20 banks
and within the specification's 7 cycles. Every stage meets setup at SS, with
+65.5 ps on the worst stage (bank 16), and hold at FF, with +10.1 ps on
the worst (bank 5). Every stage into or out of the macro rests on the SRAM's
typical-only timing view, so these slacks are estimates.

Control ring
------------

``ring_out_valid`` and ``ring_out_data`` of one slice connect to
``ring_in_valid`` and ``ring_in_data`` of the next. The ring master sets the hop
count of a request to the number of nodes that the request passes before its
target, so a request with hop 0 is served by the first node that it reaches.
The response goes on around the ring back to the master, so every access passes
every node. A node in ring reset drops the flits that pass it, so the master
must give up on a request that does not return and send it again.

Scan
----

Each slice has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, in both
clock domains, so the tester drives both clock ports in mode ``shift`` with
``scan_en`` high. ``scan_en`` must be low in mode ``func``. The scan inputs are
on the west edge and the scan outputs on the east edge. A full load takes as
many shift cycles as the longest chain has flops. The SRAM macros are not
scanned.

.. begin generated scan, scripts/doc_tables.py

Scan chains of the final database of run signoff-r9, as stitched after global
placement and reordered after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 22 22

   * - Chain
     - Clock
     - Flops
     - Input
     - Output
   * - 0
     - core_clk
     - 760
     - ``scan_in[0]``
     - ``scan_out[0]``
   * - 1
     - core_clk
     - 760
     - ``scan_in[1]``
     - ``scan_out[1]``
   * - 2
     - core_clk
     - 760
     - ``scan_in[2]``
     - ``scan_out[2]``
   * - 3
     - core_clk
     - 760
     - ``scan_in[3]``
     - ``scan_out[3]``
   * - 4
     - core_clk
     - 759
     - ``scan_in[4]``
     - ``scan_out[4]``
   * - 5
     - core_clk
     - 759
     - ``scan_in[5]``
     - ``scan_out[5]``
   * - 6
     - core_clk
     - 759
     - ``scan_in[6]``
     - ``scan_out[6]``
   * - 7
     - core_clk
     - 759
     - ``scan_in[7]``
     - ``scan_out[7]``
   * - 8
     - core_clk
     - 759
     - ``scan_in[8]``
     - ``scan_out[8]``
   * - 9
     - core_clk
     - 759
     - ``scan_in[9]``
     - ``scan_out[9]``
   * - 10
     - core_clk
     - 759
     - ``scan_in[10]``
     - ``scan_out[10]``
   * - 11
     - core_clk
     - 759
     - ``scan_in[11]``
     - ``scan_out[11]``
   * - 12
     - core_clk
     - 759
     - ``scan_in[12]``
     - ``scan_out[12]``
   * - 13
     - core_clk
     - 759
     - ``scan_in[13]``
     - ``scan_out[13]``
   * - 14
     - core_clk
     - 759
     - ``scan_in[14]``
     - ``scan_out[14]``
   * - 15
     - ring_clk
     - 611
     - ``scan_in[15]``
     - ``scan_out[15]``

.. end generated scan

Power
-----

The slice has one supply pair, VDD and VSS, with an M8 and M9 mesh on top. Its
supply pins are the M9 straps of that mesh. In the final database of run
signoff-r9 these are 70 VDD and 71 VSS straps, 1.7 um wide, running from
south to north over the core (y 2.151 to 191.169 um), VDD and VSS alternating,
each net at a 5.4 um pitch. The straps cover the whole core, the banks
included.

The chip's power bumps are assumed to land on the M9 straps on a 40 um grid in
x and y from (20, 20) um, with VDD and VSS alternating, which gives 25 feed
points per net. Each feeds the nearest M9 strap of its net
(``signoff/power_sources.toml``, written by ``make power-sources`` from the
floorplan's grid). Drop in the package, the bumps and the chip's own grid
belongs to the chip.

The static IR drop at SS from these feed points is 1.97% on VDD (12.4 mV) and
1.92% on VSS (12.1 mV), against the specification's 3% per rail (signoff
``ir``, run signoff-r9). Both figures are estimates, because the analysis
spreads signoff's power of the final database at SS over the workload,
101.9 mW, of which 72.7 mW is in the 20 banks, and the banks' own power
comes from the SRAM's typical-only model. A bank was taken at 3.63 mW in the
drop on average: 0.63 mW from the SRAM's Liberty power (0.50 mW internal,
mostly on the clock edges that its gate passes, and 0.13 mW leakage) and the
3 mW a bank that the specification assumes, which signoff adds to it.

Views
-----

``make views`` builds the views from the final database of ``make signoff``
and signoff's extraction of it, into ``build/views``, and checks them. The
views of run signoff-r9 pass every check below, and ``make views-selftest``
on them saw each check fail on its bad input.

.. list-table::
   :header-rows: 1
   :widths: 16 26 58

   * - View
     - File
     - Made from
   * - GDS
     - ``srt_slice.gds``
     - the flow's final GDS, copied. The 20 SRAM instances are empty cells
       ``fakeram_256x128``, because the kit has no layout of this macro, only
       its LEF and Liberty. The chip's GDS needs the memory's layout in their
       place once a memory with a layout replaces the kit's stand-in.
   * - LEF abstract
     - ``srt_slice.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``, with the pins of
       section Pins and every used layer blocked
   * - Liberty
     - ``srt_slice_SS.lib``, ``srt_slice_TT.lib``, ``srt_slice_FF.lib``
     - OpenROAD ``write_timing_model``, each corner in a session of its own with
       that corner's SPEF
   * - Netlist
     - ``srt_slice.v``, ``srt_slice.pg.v``
     - OpenROAD ``write_verilog``, without and with supply pins
   * - SPEF
     - ``srt_slice_SS.spef``, ``srt_slice_TT.spef``, ``srt_slice_FF.spef``
     - signoff's extraction of each corner, copied. This is the extraction that
       signoff timed. The kit has one set of extraction rules, so the three
       files are the same.
   * - SDC
     - ``srt_slice_func.sdc``, ``srt_slice_shift.sdc``
     - the SDC of each mode with the common constraints written in, so that
       each reads alone. The port budgets take the mean clock arrival from
       signoff's ``at_mean_arrival``, which the SDC sources.

The Liberty models come from the constraints of mode ``func`` without any
``set_driving_cell``, written by ``scripts/views_sdc.py``. A driving cell on a
clock port would be counted into every arc of the model (about 15 ps at SS,
the difference between signoff's mean arrival and the table in section
Clocks), and the top times its own drivers against the models' pin
capacitance. ``write_timing_model`` sets the SDC's port delays, loads and
derates aside, so the models carry no OCV derate and the top applies its own.
A model is written with one corner loaded, because with several corners loaded
the fast model gets the slow clock-to-output and hides hold at the top. Every
path through an SRAM rests on the SRAM's typical-only timing view, so the
models' SRAM paths are estimates.

``make views`` fails unless these checks pass:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Passes when
   * - ports
     - the database, the abstract, each Liberty model, both netlists, each SPEF
       and the GDS labels name exactly the ports of the RTL top (elaborated by
       Yosys ``read_slang``) with their directions, with VDD and VSS in
       addition where a view has supplies, and every port that an SDC names is
       one of them
   * - outline
     - the abstract's SIZE is the outline of section Outline and the
       database's die, within the specification's die area
   * - pins
     - every pin of the abstract has the layer and rectangles of the database
       pin, every signal pin is on its edge, and each ``payload_out`` bit has
       the x and the layer of its ``payload_in`` bit
   * - Liberty corners
     - each model has its corner's nominal voltage, and the clock to
       ``verd_valid`` is slowest at SS and fastest at FF
   * - GDS
     - the GDS has one top cell with the database's die and SRAM count, and
       every cell that it leaves empty has no layout in the kit's GDS either
   * - tables
     - the pin, insertion delay, bank latency and scan tables of this document
       are what the final database gives

``make views-selftest`` feeds each check a bad input (a moved pin, a wrong
SIZE, a renamed port, a pin on the wrong edge, a payload bit out of line, the
SS model as the FF one, a kit layout of the SRAM, a changed table row, an SDC
port that the RTL lacks, constraints without the clock driver) and passes only
if each fails for its reason.

What the chip top provides
--------------------------

* a slot in the slice row of the outline in the abstract, in orientation R0,
  with the parser to the south and the capture DMA to the north, pin for pin at
  the same x, and no wire or strap of its own over the slice
* ``core_clk`` and ``ring_clk`` at the west pins, at the frequencies above,
  with its tree balanced to the slice's mean insertion delay
* ``core_rst_n`` and ``ring_rst_n``, each held low for the minimum length with
  both clocks running
* drivers and loads within the timing assumptions of
  *Creamery-SRT interface*, section Timing assumptions
* the ring connection to the neighbouring nodes and a ring master that retries
  lost requests
* ``scan_en`` tied low in mode ``func`` and driven by the tester in mode
  ``shift``, with the 16 chains connected to the tester
* power bumps on M9 on the 40 um grid above
