Creamery-SRT interface
======================

The slice has four interfaces: descriptors from the parser, verdicts to the
capture indexer, the payload bus from the parser to the capture DMA, and the
control ring. Descriptors, verdicts and the payload bus are synchronous to
``core_clk`` (833 ps), and the ring to ``ring_clk`` (5.0 ns), which is
asynchronous to it. Every transfer is sampled at a rising edge of its clock.
The design behind the ports is described in *Creamery-SRT specification*.

Ports
-----

Descriptor interface
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``desc_valid``
     - in
     - 1
     - core_clk
     - west
     - a descriptor is offered
   * - ``desc_ready``
     - out
     - 1
     - core_clk
     - west
     - the slice takes a descriptor, driven from a register
   * - ``desc_flow``
     - in
     - 13
     - core_clk
     - west
     - flow index
   * - ``desc_seq``
     - in
     - 32
     - core_clk
     - west
     - sequence number of the segment, which is that of the SYN when SYN is
       set
   * - ``desc_len``
     - in
     - 16
     - core_clk
     - west
     - payload length in bytes
   * - ``desc_flags``
     - in
     - 8
     - core_clk
     - west
     - TCP flags (below)
   * - ``desc_hash``
     - in
     - 32
     - core_clk
     - west
     - hash of the segment's payload

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bit of ``desc_flags``
     - Flag
     - Use
   * - 0
     - FIN
     - takes one sequence number
   * - 1
     - SYN
     - takes one sequence number, opens a record
   * - 2
     - RST
     - closes an open record
   * - 3 to 7
     - PSH, ACK, URG, ECE, CWR
     - ignored

Verdict interface
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``verd_valid``
     - out
     - 1
     - core_clk
     - east
     - a verdict is offered, driven from a register
   * - ``verd_ready``
     - in
     - 1
     - core_clk
     - east
     - the indexer takes the verdict
   * - ``verd_code``
     - out
     - 3
     - core_clk
     - east
     - verdict code (below)
   * - ``verd_flow``
     - out
     - 13
     - core_clk
     - east
     - ``desc_flow`` of the descriptor
   * - ``verd_seq``
     - out
     - 32
     - core_clk
     - east
     - ``desc_seq`` of the descriptor
   * - ``verd_len``
     - out
     - 16
     - core_clk
     - east
     - ``desc_len`` of the descriptor

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - ``verd_code``
     - Verdict
     - Counter k
   * - 0
     - in order
     - 0
   * - 1
     - hole filled
     - 1
   * - 2
     - new hole
     - 2
   * - 3
     - exact retransmission
     - 3
   * - 4
     - conflicting overlap
     - 4
   * - 5
     - partial overlap
     - 5
   * - 6
     - out of window
     - 6
   * - 7
     - never sent
     -

Which verdict a descriptor gets is given by the verdict rule in
*Creamery-SRT specification*, section Verdict rule.

Payload interface
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``payload_in_valid``
     - in
     - 1
     - core_clk
     - south
     - ``payload_in_data`` holds a word
   * - ``payload_in_data``
     - in
     - 1088
     - core_clk
     - south
     - payload word from the parser
   * - ``payload_out_valid``
     - out
     - 1
     - core_clk
     - north
     - ``payload_out_data`` holds a word
   * - ``payload_out_data``
     - out
     - 1088
     - core_clk
     - north
     - payload word to the capture DMA

Control ring interface
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - west
     - ``ring_in_data`` holds a flit
   * - ``ring_in_data``
     - in
     - 48
     - ring_clk
     - west
     - flit from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - east
     - ``ring_out_data`` holds a flit, driven from a register
   * - ``ring_out_data``
     - out
     - 48
     - ring_clk
     - east
     - flit to the next node, driven from a register

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 8 48

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - core clock, 1.2 GHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 200 MHz in mode ``func``, 100 MHz in mode ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - none
     - west
     - core domain reset, asynchronous, active low
   * - ``ring_rst_n``
     - in
     - 1
     - none
     - west
     - ring domain reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - none
     - west
     - 0 in mode ``func``, 1 in mode ``shift``
   * - ``scan_in``
     - in
     - 16
     - of its chain
     - west
     - scan chain inputs, chain k at bit k
   * - ``scan_out``
     - out
     - 16
     - of its chain
     - east
     - scan chain outputs, chain k at bit k

Chains 0 to 14 are clocked by ``core_clk`` and chain 15 by ``ring_clk``.

Timing assumptions
~~~~~~~~~~~~~~~~~~

The external delays are relative to the mean clock arrival at the slice's port
registers, and they apply in both modes. The minimum external delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 22 24

   * - Ports
     - Input delay
     - Output delay
     - Driver of an input
     - Load of an output
   * - ``desc_*``
     - 330 ps
     - 330 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``verd_*``
     - 375 ps
     - 375 ps
     - ``BUFx4_ASAP7_75t_R``
     - 4 fF
   * - ``payload_*``
     - 415 ps
     - 415 ps
     - ``BUFx4_ASAP7_75t_R``
     - 3 fF
   * - ``ring_in_*``, ``ring_out_*``
     - 2.0 ns
     - 2.0 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in``, ``scan_out``, chains 0 to 14
     - 330 ps
     - 330 ps
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``scan_in``, ``scan_out``, chain 15
     - 2.0 ns
     - 2.0 ns
     - ``BUFx2_ASAP7_75t_R``
     - 4 fF
   * - ``core_clk``, ``ring_clk``
     -
     -
     - ``BUFx8_ASAP7_75t_R``
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - at most 833 ps to the synchronizer, no hold check
     -
     - ``BUFx2_ASAP7_75t_R``
     -
   * - ``scan_en``
     - constant in each mode
     -
     -
     -

Descriptors and verdicts
------------------------

A descriptor is transferred at each rising edge of ``core_clk`` at which
``desc_valid`` and ``desc_ready`` are both high. ``desc_ready`` comes from a
register and does not depend on ``desc_valid`` in the same cycle. The parser may
raise, drop or change a descriptor in any cycle, and only transfers count. With
no stall and ``verd_ready`` high, ``desc_ready`` stays high and the slice takes
one descriptor per cycle. ``desc_ready`` is low during reset and the init sweep,
until a control transfer has arrived after core reset, while tracking enable is
0, and while the intake has no room.

Every descriptor transferred gets exactly one verdict, and verdicts leave in
the order in which their descriptors were transferred. A verdict is transferred
at each rising edge at which ``verd_valid`` and ``verd_ready`` are both high.
Once ``verd_valid`` is high it stays high, and ``verd_code``, ``verd_flow``,
``verd_seq`` and ``verd_len`` stay stable, until the verdict is transferred.
``verd_valid`` does not depend on ``verd_ready`` in the same cycle. The indexer
may hold ``verd_ready`` low for any number of cycles, and no verdict is lost.
When 16 verdicts are waiting, the slice stops issuing descriptors and
``desc_ready`` falls once the intake is full. The intake holds up to 3
descriptors that have not issued, so with ``verd_ready`` low an empty slice
takes 19 descriptors before ``desc_ready`` falls. The latency from descriptor to
verdict is given in *Creamery-SRT specification*, section Pipeline.

Payload
-------

The payload bus has no backpressure. When ``payload_in_valid`` is high at an
edge, ``payload_out_valid`` is high two cycles later and ``payload_out_data``
then equals the ``payload_in_data`` of that edge. When ``payload_in_valid`` is
low, ``payload_out_valid`` is low two cycles later. While ``payload_out_valid``
is low, ``payload_out_data`` is not specified. The payload bus does not
interact with descriptors, verdicts or the ring, and it is not affected by
tracking enable or by the init sweep.

Control ring
------------

The ring is a daisy chain of nodes, one per slice, with no backpressure. A flit
is transferred at each rising edge of ``ring_clk`` at which ``ring_in_valid`` is
high, and a flit may arrive in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 47:46
     - op
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 45:42
     - hop
     - nodes still to pass before the target
   * - 41:32
     - addr
     - register address
   * - 31:0
     - data
     - write data, read data or echoed write data, ignored in a read request

A node registers the flit at its input and drives it from its output register,
so a flit sampled at edge n is on ``ring_out`` to be sampled by the next node at
edge n + 2. A flit sampled at edge n is served at edge n + 1, when the node
loads its response and any register write. ``ring_out_valid`` is low two cycles after a cycle with
``ring_in_valid`` low, and ``ring_out_data`` is not specified while it is low.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Incoming flit
     - Outgoing flit
   * - request, hop ≠ 0
     - the same flit with hop − 1
   * - read request, hop = 0
     - op 2, hop 0, same addr, data = the register's value
   * - write request, hop = 0
     - op 3, hop 0, same addr, data = the request's data, and the register
       is written
   * - response
     - the same flit, unchanged

Every access has the same latency, because the serving node passes its response
on in the same 2 cycles. A node serves flits in the order in which they arrive,
and each flit sees the effect of every earlier one, so a read one cycle after a
write to the same register returns the written value.

Ring registers
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 18 12 14 12 28

   * - Address
     - Name
     - Bits
     - Reset value
     - Access
     - Meaning
   * - 0x000
     - CONTROL
     - 0
     - 1
     - read, write
     - track_enable
   * -
     -
     - 1
     - 0
     - write 1, read
     - counter_clear, reads 1 while a clear is pending
   * -
     -
     - 31:2
     - 0
     - read
     - reads 0, writes ignored
   * - 0x001
     - STATUS
     - 0
     - see Resets
     - read
     - init_done, the core's init sweep has finished
   * -
     -
     - 1
     - see Resets
     - read
     - core_in_reset, the core domain is in reset
   * -
     -
     - 31:2
     - 0
     - read
     - reads 0
   * - 0x010 + 2k
     - COUNTER k low
     - 31:0
     - see Resets
     - read
     - bits 31:0 of counter k
   * - 0x011 + 2k
     - COUNTER k high
     - 15:0
     - 0
     - read
     - the hold register, bits 47:32 of the last low word read
   * -
     -
     - 31:16
     - 0
     - read
     - reads 0

A read of STATUS returns the core's state as it was at some time in the 3
``ring_clk`` cycles before the read is served. Writes to
STATUS and to the counters are ignored. Every other address reads 0
and ignores writes. A write response echoes the request's data whether or not
the write had an effect.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 60

   * - k
     - Low word
     - High word
     - Counts
   * - 0
     - 0x010
     - 0x011
     - in order verdicts
   * - 1
     - 0x012
     - 0x013
     - hole filled verdicts
   * - 2
     - 0x014
     - 0x015
     - new hole verdicts
   * - 3
     - 0x016
     - 0x017
     - exact retransmission verdicts
   * - 4
     - 0x018
     - 0x019
     - conflicting overlap verdicts
   * - 5
     - 0x01A
     - 0x01B
     - partial overlap verdicts
   * - 6
     - 0x01C
     - 0x01D
     - out of window verdicts
   * - 7
     - 0x01E
     - 0x01F
     - bank-collision stall cycles
   * - 8
     - 0x020
     - 0x021
     - back-to-back stall cycles
   * - 9
     - 0x022
     - 0x023
     - out-of-range descriptors

When each event is counted is given in *Creamery-SRT specification*, section
Counters.

Tracking enable
~~~~~~~~~~~~~~~

track_enable is 1 after a ring reset. The core applies it at the intake only.
While the core's copy is 0, ``desc_ready`` is low. Every descriptor that was
transferred before ``desc_ready`` fell issues and completes with its verdict.
The verdict, payload and ring interfaces keep working, and the counters keep
counting. A write reaches the core's copy within 16 ``ring_clk`` cycles after
the node has served it, while neither domain is in reset, and descriptors can
still be transferred in that time.

Counter clear
~~~~~~~~~~~~~

A write to CONTROL with bit 1 set requests a clear. The request stays pending,
and bit 1 reads 1, until the core has applied it. A following write with bit 1
clear does not cancel it, and a write with bit 1 set while a clear is pending
is not lost either, so the counters are cleared at least once after every write
that requests a clear. Every CONTROL write also writes bit 0, so a write that
requests a clear must carry the wanted tracking enable.

The core applies one clear for each control transfer that carries the request.
It sets all ten counters to 0 in one core cycle, and a counter event in that
cycle is not counted. While neither domain is in reset, the clear is applied
within 16 ``ring_clk`` cycles after the write is served, and bit 1 reads 0
again within 16 ``ring_clk`` cycles after that.

Counter reads
~~~~~~~~~~~~~

A counter is read as two words, the low word first. A read of the low word of
counter k returns bits 31:0 and copies bits 47:32 of the same snapshot into the
hold register. A read of any high-word address returns the hold register, so it
belongs to the last low word read, whichever counter that was.

Reads are answered from the node's copy of the counters, which always holds one
complete snapshot of all ten counters, taken in one core cycle. A read returns
counts that the core held no more than 16 ``ring_clk`` cycles before the read
is served, not counting ``ring_clk`` cycles in ring reset, and the core holds 0
while it is in reset. A read of counter k therefore returns values counted
after a clear once bit 1 of CONTROL has read 0 and 16 more ``ring_clk`` cycles
have passed, with no ring reset since the write.

Concurrent requests
-------------------

Where two requests meet on one address or resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - two descriptors of one flow issued 2 to 8 cycles apart
     - the later one merges into the earlier one's merged record by forwarding,
       and both verdicts and the final record equal those of processing them
       one at a time in order
   * - two descriptors of one flow in consecutive cycles
     - the later one waits one cycle at issue (back-to-back stall, counter 8)
   * - a read and a write-back in one bank in one cycle (issue 9 cycles apart)
     - the read waits one cycle at issue (bank-collision stall, counter 7) and
       waits again if the next cycle collides too
   * - descriptors of different flows
     - never affect each other's verdicts or records
   * - out-of-range flows
     - no bank access, no stall on either rule, no match with any flow
   * - verdict queue full (16 verdicts waiting)
     - issue waits for a credit, ``desc_ready`` falls when the intake is full,
       and nothing is lost
   * - CONTROL write while a control transfer is in flight
     - the register takes the new value when the write is served, the
       transfer in flight keeps the old value, and the next transfer carries
       the new one
   * - several CONTROL writes in quick succession
     - the core's copy ends with the last value written, and may skip the
       values between
   * - clear requested, then bit 1 written as 0
     - the clear stays pending and is applied
   * - counter clear and counter increment in one core cycle
     - the clear wins, so the counter reads 0 and that event is not counted
   * - counter clear and snapshot
     - a snapshot is taken wholly before or wholly after the clear
   * - counter read in the cycle in which a new snapshot lands
     - the order is free, and the read returns the old or the new snapshot
       whole
   * - low-word read, snapshot update, high-word read
     - the pair is consistent, because the high word comes from the hold
       register
   * - low-word reads of two counters, then a high-word read
     - the high word belongs to the second low word
   * - write, then read of one register in consecutive flits
     - the read returns the written value
   * - descriptors in the intake when tracking enable falls
     - they issue and complete
   * - ring accesses during core reset
     - served as usual, STATUS shows the core in reset, and CONTROL keeps
       what was written and sends it after the reset

Resets
------

Each reset pin is sampled by two flops clocked by its own domain's clock. Take
edge 1 as the first rising edge of that clock after the pin changes, with the
change meeting the synchronizer's setup. When the pin falls, the domain's
registers take their reset values at edge 3 at the latest and at every edge
after it while the pin is low. When the pin rises, they take them up to edge 2,
and edge 3 is the first edge at which the domain's ports take a transfer. A
change close to edge 1 can add one cycle.

Each reset pin must be held low for at least 4 ``ring_clk`` periods (20 ns),
with both clocks running. The ring domain needs up to three edges to enter
reset and one edge in reset, and the same 20 ns are 24 ``core_clk`` periods,
which also clear the core's synchronizers and its side of every handshake. The resets may be asserted and released
independently and in any order.

No port accepts a transfer while the logic behind it is in reset. During core
reset ``desc_ready``, ``verd_valid`` and ``payload_out_valid`` are low and
``payload_in_valid`` is ignored. During ring reset ``ring_in_valid`` is ignored
and ``ring_out_valid`` is low.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Core reset alone
     - Ring reset alone
   * - descriptors and verdicts in flight
     - discarded, including the verdict queue
     - unaffected
   * - ``desc_ready``
     - low until the init sweep has finished, a control transfer has arrived
       and tracking enable is 1
     - unaffected
   * - flow records
     - every entry empty after the init sweep
     - unaffected
   * - payload pipe
     - both valids low, words in flight discarded
     - unaffected
   * - counters
     - 0
     - keep counting
   * - core's copy of tracking enable
     - not valid until the first control transfer after the reset
     - kept until the next control transfer arrives
   * - CONTROL
     - kept
     - track_enable 1, a clear not yet in a transfer dropped
   * - STATUS
     - core_in_reset reads 1, init_done reads 0
     - shows the core's state
   * - node's counter copy
     - 0, then the first snapshot after the reset
     - kept
   * - flits in the node
     - forwarded and served as usual
     - lost

A clear that is pending in CONTROL when the ring reset begins is dropped,
unless a transfer in flight already carries it. A clear pending during a core
reset is applied after the reset, when the counters are already 0. With both
resets together, the first column applies to the core domain and the second to
the ring domain.

After a core reset the crossbar writes the empty record to every entry, 256
cycles with all banks in parallel, and ``desc_ready`` stays low during the
sweep. Every flow is then closed, so each must be opened again by a SYN.
init_done is set when the sweep finishes. With track_enable 1, ``desc_ready``
rises no later than 264 ``core_clk`` cycles after ``core_rst_n`` rises, or 20
``ring_clk`` cycles after ``ring_rst_n`` rises if that is later.

After both resets have ended, the core's copy of CONTROL equals the ring's
within 16 ``ring_clk`` cycles. A counter read always returns a complete
snapshot. The hold register resets to 0 with the ring domain, so a
high-word read before any low-word read returns 0.

A control transfer that is in flight when the core enters reset is taken at
edge 3 after the core reset ends, at any phase of ``ring_clk``. A ring reset
never changes the word or the request of a transfer in flight. The node loads
the reset value of CONTROL (tracking enable 1, no clear) once the core has
taken the transfer in flight, and the next transfer carries it. A clear that
the transfer in flight carries is therefore applied exactly once, when the core
takes it. After a core reset this is during the init sweep, when the counters
are already 0. The core's copy of tracking enable is the word in flight until
the transfer that follows, which carries the reset word. Likewise a core reset
never changes the request of a counter snapshot in flight, so the node's copy
is always one whole snapshot.

The first flit that the node takes after a ring reset, at edge 3 after the
rise, is served. A read of CONTROL then returns 1 (tracking enable 1, no clear
pending), or 3 while a transfer that carries a clear still waits for the core
to leave reset, and a read of STATUS returns the core's state. A payload word
taken at edge 3 after the rise of ``core_rst_n`` leaves the slice two cycles
later.
