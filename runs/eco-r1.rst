ECO stage on the routed database of run signoff-r1 (run eco-r1)
===============================================================

Question: can the ECO stage before fill (``ECO_BEFORE_FILL=1``) close the
last misses of run signoff-r1 on its routed database, and at what cost in
detailed routing?

Set-up
------

Variant e1: the results of run signoff-r1 (clean build of commit ``eab3f50``)
up to ``5_2_route.odb`` copied into a build folder of their own, then ORFS
``do-5_3_fillcell`` with ``ECO_BEFORE_FILL=1`` at 12 threads. The script as
it ran is runs/eco-r1.tcl. In order, it extracts the routed database in a
session of its own, pads the early register of each payload stage pair more
than 6 ps apart at FF (that pair list is read in a session with the FF views
alone), sizes the drivers of pins over 0.9 x 0.32 ns at SS, repairs setup at
SS with a 10 ps margin (moves ``vt_swap,sizeup,swap,buffer,split``, the clock
tree, registers and hold buffers untouched), repairs hold with an 8 ps margin,
legalizes the new and resized cells with every other cell locked, destroys the
wires of the nets whose pins changed or moved, and routes in detail with the
flow's arguments (eight passes).

The tool's lines
----------------

Before the ECO, the script's own extraction and the flow's two corners
matched signoff's figures of run signoff-r1 (hold −6.32 ps against −6.316 ps,
the same two slew pins)::

   eco: before, 69 s
   worst slack max -19.15
   worst slack min -6.32
   place9877/A                           320.00  332.90  -12.90 (VIOLATED)
   u_merge.out_record[127]$_DFF_P_/SI    320.00  323.80   -3.80 (VIOLATED)
   eco: payload row skew 10.0 ps at FF before the ECO
   eco: 17 pads on payload registers
   eco: u_merge.out_record[127]$_DFF_P_/SI is a port, left as it is
   eco: place9878 BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_L, slew 254.8 ps
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 279 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 253 hold buffers.
   eco: 525 nets with new pins and 4 with moved pins, wires of 259 removed
   eco: 529 nets to route, 182 s
   [INFO DRT-0199]   Number of violations = 3238.
   [INFO DRT-0267] cpu time = 05:15:40, elapsed time = 00:28:03, memory = 35711.49 (MB), peak = 38468.59 (MB)
   [INFO DRT-0199]   Number of violations = 2674.
   [INFO DRT-0267] cpu time = 05:09:57, elapsed time = 00:27:35, memory = 35993.93 (MB), peak = 40230.58 (MB)

Legalization moved only the 272 new and resized cells (at most 10.5 um).

Diagnosis
---------

- Setup. The repair left the stage-1 gate enables from ``payload_in_valid``
  at −19.15 ps: none of its moves improves a path whose delay is wire. The
  net runs from the port at the middle of the south edge 85 um north to
  ``input1204``, through a second BUFx12f beside it (``place11514``) and a
  BUFx12f 90 um west (``rebuffer13480``) that drives five gates over another
  88 um. Buffer removal was not among the moves.
- Slew. The driver of ``place9877/A`` was sized. The scan input of
  ``u_merge.out_record[127]`` was skipped, because the script looked the pin
  up by a name that the database spells differently and took it for a port:
  that miss was left open by this run. The script now looks pins up through
  the timer.
- Hold. 253 buffers at an 8 ps margin, most of them at the SRAM write data
  pins of banks 16 and 18.
- Row skew. 17 clock pads on payload registers (segments 9 and 15). They add
  clock buffers after the tree step, which the specification's clock tree
  section rules out; the flow's ECO no longer has this step, and the row skew
  is left to the tree step's payload bits (``TREE_PAYLOAD_BITS``).
- Routing. The detailed router treats the whole die in every pass: the ECO's
  first pass took 28 minutes, as long as the first pass of the full route of
  run signoff-r1 (25.6 minutes), and left 3,238 markers, the second 2,674.
  The markers were not read: the router writes its report every fifth pass,
  which this run did not reach. The likely cause is that the new cells stand
  on wires of nets that the ECO did not touch. At this rate the ECO takes
  about as long as the full detailed route, which the run-time aim of four
  hours for ``make signoff`` does not allow.

The run was stopped in the third pass to free the machine for the detailed
route of variant r2b; its final database, timing after the ECO and signoff
were not reached, and no figure of this run stands for the design.

Decision
--------

``ECO_BEFORE_FILL`` stays 0. The misses are to be fixed before detailed
routing, so that the ECO has nothing to do. For a next ECO: destroy the wires
of every net that crosses a new cell, or place the new cells where no wire
crosses, and include buffer removal among the setup moves (done in
flow/eco.tcl, not yet run on the slice).
