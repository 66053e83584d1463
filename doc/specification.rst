Creamery-SRT specification
==========================

The slice ``srt_slice`` tracks TCP stream reassembly for one 800GbE capture
port. It takes one segment descriptor per core cycle from the parser, reads
the flow's record from one of ``NUM_BANKS`` single-port SRAM banks, merges the
segment into the record, writes the record back and sends one verdict per
descriptor to the capture indexer. The 1,088-bit capture payload bus crosses
the slice from south to north through two register stages and is not
otherwise used. The slice is one flat level in ASAP7. Its core clock runs at
1.2 GHz (833 ps), which is the port's minimum-size frame rate rounded up, and a
control ring with its own 200 MHz clock reaches the registers.

Data flows from west to east. Descriptors enter on the west edge and pass the
intake, which issues them into the bank crossbar. The crossbar spine runs along
a channel across the middle of the die, between two rows of SRAM macros.
Records return at the east end of the spine, where the merge, the in-flight
tracker and the classifier sit, and verdicts leave on the east edge. What is
seen at the ports and registers is specified in *Creamery-SRT interface*.

Bank count
----------

``NUM_BANKS`` (NB below) is 14, 16, 18 or 20. Odd values are not allowed
because the two macro rows must be equal. NB is set to the allowed value whose
cell count at the first trial synthesis comes nearest the planned 48,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - NB
     - Synthesized cells
     - Flip-flops
     - Cell area (µm², macros excluded)
   * - 16
     - 33,285
     - 10,983
     - 4,778
   * - 20
     - 35,801
     - 11,939
     - 5,095

Both fall short of 48,000, so NB is 20, the largest allowed value. The planned
size is corrected to the synthesized count of about 36,000 cells, to which
port buffers, scan and hold repair add a few thousand at layout. No logic is
added to reach the old figure. The run record of the bank count in the runs
folder gives the synthesis settings.

Flow f lives in bank f mod NB at entry f div NB. A bank holds 256 flows, so
flows 0 to 256·NB − 1 are in range and a flow index of 256·NB or more is out of
range. With NB = 20 that is flows 0 to 5,119. Figures below are given for
NB = 16 where the plan first derived them and scale with NB.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Contents
   * - Descriptor intake and bank select
     - ``srt_intake``
     - port register, two-entry skid buffer, bank select register, issue
       control and the stall rules
   * - Bank crossbar
     - ``srt_crossbar``, ``srt_bank``
     - request fan-out, per-bank request (x1) and read (x2) registers,
       per-column return (x3) and write data registers, spine registers,
       init sweep, NB bank wrappers
   * - In-flight tracker
     - ``srt_tracker``
     - issue history of the last 9 cycles, merged-record store, forward
       register and forward selection
   * - Interval merge
     - ``srt_merge``
     - two-stage merge of a segment into a record, with the forward mux at
       its input
   * - Classifier
     - ``srt_classifier``
     - verdict register, event counters, 16-entry verdict queue and its
       credit counter
   * - Payload pipe
     - ``srt_payload_pipe``
     - two gated register stages of the payload bus and its valid
   * - Control ring node
     - ``srt_ring_node``
     - ring pass-through, register file, clock-domain crossings
   * - Wrappers
     - ``srt_bank_ram``, ``srt_clock_gate``, ``srt_sync``,
       ``srt_reset_sync``
     - SRAM macro ``fakeram_256x128`` behind its clock gate, clock gate
       ``ICGx1_ASAP7_75t_R``, two-flop synchronizer, reset synchronizer

Common widths, record field positions, verdict codes, flit fields and register
addresses are defined once in the package ``srt_pkg``.

Pipeline
--------

Cycle 0 is the cycle of the descriptor's handshake. Each row names the
registers loaded at the end of that cycle. Issue is cycle 2, when the crossbar
input register x0 is loaded.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Cycle
     - Registers loaded at the end of the cycle
     - Unit
   * - 0
     - intake port register and skid buffer
     - intake
   * - 1
     - bank select register (in range, bank, entry)
     - intake
   * - 2
     - x0 (valid, read, bank, entry) and the descriptor fields, issue history
     - intake, tracker
   * - 3
     - x1 of the addressed bank (chip enable, write enable low, address)
     - crossbar
   * - 4
     - the SRAM samples x1
     - bank
   * - 5
     - x2, the 128-bit read data of that bank
     - crossbar
   * - 6
     - x3, the column register at the spine
     - crossbar
   * - 7
     - x4, the return register at the east end of the spine
     - crossbar
   * - 8
     - x5, the merge input register, and the tracker's forward register
     - merge, tracker
   * - 9
     - merge stage 1, with the forward mux at its input
     - merge
   * - 10
     - merge output register (merged record, verdict, descriptor fields)
     - merge
   * - 11
     - verdict register and counters, spine write register
     - classifier, crossbar
   * - 12
     - verdict queue, column write data register, x1 of the written bank
       (chip enable, write enable high, address)
     - classifier, crossbar
   * - 13
     - the SRAM samples the write, ``verd_valid`` is high
     - bank, classifier

The bank read latency is 6 cycles from crossbar input to merge input (x0
loaded in cycle 2, x5 in cycle 8). It is the same for every bank, because every
bank has the same register stages and the wire to the farthest bank fits in
each stage. Descriptor to verdict is 13 cycles. The handshake is in cycle 0, and
``verd_valid`` is first high in cycle 13 when the verdict queue is empty. Both
latencies are within the required 7 and 15 cycles.

A descriptor issued in cycle i has its read sampled by the SRAM in cycle i + 2
and its write-back in cycle i + 11. The difference is odd, so a flow issued
every other cycle never meets its own write-backs.

Each bank's x1 register is loaded either from x0 (a read) or from the spine
write register (a write), so one register drives the control and address pins
of the macro. The column write data register is common to the banks of its
column, since at most one bank writes in a cycle. An out-of-range descriptor
moves through the same stages with its chip enable low, so it reads and writes
nothing and gets its verdict in the same cycle as any other descriptor. Every
in-range descriptor writes its merged record back, also when the record is
unchanged.

Each ``srt_bank_ram`` clocks its macro through an ``srt_clock_gate`` whose
enable is the bank's registered chip enable (``bank_x1_ce``) and whose test
enable is ``scan_en``. The gate's latch holds the enable through the low phase,
so the macro sees a rising edge in exactly the cycles in which it samples
``ce_in`` high: back-to-back accesses, the init sweep and the first cycle after
a reset included. In mode ``shift`` every edge passes. A macro that is not
clocked holds its read data, which no register takes, because the x2 register
of the bank loads only after a read. The gate changes no port, latency or cycle
of any unit. It was added after RTL freeze because the kit's SRAM model charges
1.345 pJ on every clock edge whether or not ``ce_in`` is set, which made the
macros 127.6 mW of the slice's 157.4 mW in the power check of run signoff-r5.

Stalls
------

A descriptor can wait only at issue, in cycle 2. Once issued, it moves one
stage per cycle until it reaches the verdict queue. The candidate at issue waits
while any of these rules holds:

1. Back to back. The candidate is in range, and the descriptor issued in the
   previous cycle was in range and of the same flow.
2. Bank collision. The candidate and the descriptor issued 9 cycles earlier are
   both in range and in the same bank. That descriptor loads the bank's x1 for
   its write-back in the cycle in which the candidate would load it for its read.
3. No credit. The verdict queue has 16 entries and as many credits. A credit is
   taken at issue and returned when the verdict leaves the slice.

Out-of-range descriptors never wait on rules 1 and 2 and never match in the
history, but they take a credit.

A descriptor accepted in cycle t becomes the candidate in cycle t + 2, or in
the cycle after the previous descriptor issued, whichever is later. A credit
returned by a verdict that leaves in cycle t can be taken by an issue in cycle
t + 1. The stall counters count every cycle in which the candidate waits on
their rule, whether or not a credit is also missing. With ``verd_ready`` high, rules 1 and 2 are
the only ones that cost throughput.

The intake's skid buffer absorbs the descriptors that arrive while
``desc_ready``, which comes from a register, has not yet fallen, so nothing is
lost or duplicated when the candidate waits. With no stall the intake takes one
descriptor per cycle. The init sweep, a missing control copy and
tracking enable 0 only hold ``desc_ready`` low (see *Creamery-SRT interface*,
sections Resets and Tracking enable). They do not hold back a descriptor that was already accepted,
which issues and completes.

Forwarding
----------

Two descriptors A and B of one flow, with B issued d cycles after A, form a
hazard for d from 2 to 8. B reads its bank before A's write-back reaches it, so
B must merge into A's merged record instead of the SRAM data.

The tracker keeps a history of the last 9 cycles. It is a 9-stage shift
register of (valid, in range, flow, bank) that advances every cycle, and stage k
holds what was issued k cycles earlier, with valid low when nothing was issued.
A stage number is therefore a distance in cycles, also across stall cycles.
Stage 1 serves rule 1 and stage 9 serves rule 2. An in-range candidate matches
stage k when that stage is valid, in range and of the same flow. B is tagged
with the smallest k from 2 to 8 that matches, which is the youngest earlier
descriptor of its flow. A match at distance 9 never issues, because the same
flow means the same bank, so rule 2 applies.

The store is a shift register of five merged records, loaded every cycle from
the merge output register, so entry j holds what the merge output register held
j + 1 cycles earlier. The forward register is loaded in B's cycle 8 and used by
merge stage 1 in B's cycle 9.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Distance d
     - Record that B merges into
   * - 1
     - B waits (rule 1), so d becomes 2 or more
   * - 2
     - A's merged record, taken from the merge output register in B's cycle 9
   * - 3
     - A's merged record, loaded into the forward register from the merge
       output register in B's cycle 8
   * - 4 to 8
     - A's merged record, loaded into the forward register from store entry
       d − 4 in B's cycle 8
   * - 9
     - B waits (rule 2), so d becomes 10 or more
   * - none, or 10 and more
     - the SRAM data in x5

A's merged record is in the merge output register during A's cycle 11, which
is B's cycle 11 − d. For d = 2 that is B's cycle 9, so only this path lies in
the two-cycle loop from the merge output register through the forward mux and
both merge stages. The result of every descriptor equals that of processing the
descriptors one at a time in the order of their handshakes. A forwarded record
is the one that A writes back, also when A's verdict left it unchanged.

Flow record
-----------

A flow record is one 128-bit SRAM word. Offsets are 16 bits and count bytes
from E, so hole 0 always starts at E.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - ``E``
     - expected sequence number, the first byte not yet received
   * - 95:80
     - ``h0e``
     - end of hole 0, which is [0, h0e)
   * - 79:64
     - ``h1s``
     - start of hole 1 with two holes, otherwise ``aux`` (below)
   * - 63:48
     - ``h1e``
     - end of hole 1 with two holes, otherwise 0
   * - 47:32
     - ``top``
     - end of the highest received data, 0 with no hole
   * - 31:16
     - ``last_len``
     - effective length L of the last accepted segment, 0 when L is 65,536 or
       more
   * - 15:13
     - ``last_pos``
     - position code of the last accepted segment
   * - 12:4
     - ``last_hash``
     - hash of the last accepted segment, folded to 9 bits
   * - 3
     - ``rst_seen``
     - an RST closed the record
   * - 2
     - ``fin_seen``
     - a FIN was accepted
   * - 1
     - ``syn_seen``
     - a SYN opened the record
   * - 0
     - ``open``
     - the record is open

The empty record, which the init sweep writes to every entry, is all zeros.
The folded hash of a descriptor hash h is
fold(h) = ``h[8:0] ^ h[17:9] ^ h[26:18] ^ {4'b0, h[31:27]}``.

Every offset below 0 counts as received. The record holds zero, one or two
holes, and the slice writes only these canonical forms:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Holes
     - Fields
     - Received data at and above E
   * - 0
     - h0e = 0, h1e = 0, top = 0, h1s = aux
     - none
   * - 1
     - 0 < h0e < top, h1e = 0, h1s = aux
     - [h0e, top)
   * - 2
     - 0 < h0e < h1s < h1e < top
     - [h0e, h1s) and [h1e, top)

The hole count is 0 when h0e = 0, 1 when h0e ≠ 0 and h1e = 0, and 2 otherwise.
``aux`` is 0 unless ``last_pos`` is 5 or 6.

The position code gives e_last, the end of the last accepted segment as an
offset from the current E. The segment itself is [e_last − last_len, e_last)
when last_len is not 0. A segment of 65,536 bytes or more always gets code 0
or 5, which do not use last_len.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Code
     - e_last
     - Used with
   * - 0
     - 0
     - any hole count
   * - 1
     - h0e + last_len (the segment starts at h0e)
     - one or two holes
   * - 2
     - h1s
     - two holes
   * - 3
     - h1e + last_len (the segment starts at h1e)
     - two holes
   * - 4
     - top
     - one or two holes
   * - 5
     - −aux
     - zero or one hole
   * - 6
     - +aux
     - zero or one hole
   * - 7
     - reserved, never written
     -

Verdict rule
------------

For a segment with flags SYN, FIN and RST, the effective length is
L = len + SYN + FIN, because SYN and FIN each take one sequence number and RST
takes none. The other TCP flags are ignored. For an open record, a is
seq − E taken modulo 2\ :sup:`32` and read as a signed 32-bit number, and
b = a + L as an exact integer, so the segment is S = [a, b) in offsets from E.
Sequence numbers therefore wrap at 2\ :sup:`32`, and a segment more than
2\ :sup:`31` bytes away lies behind E. D is the received set, which holds
every offset below 0 and the data intervals of the hole state.

The first rule that applies gives the verdict. The verdict names and codes
are listed in *Creamery-SRT interface*, section Verdict interface.

1. Flow out of range. The verdict is out of window. Nothing is read or
   written, and the descriptor is counted as out of range as well.
2. Record not open. With SYN set and RST clear the record is opened afresh with
   E = seq + L, no holes, aux 0, last_len as in section Record update, last_pos = 0,
   last_hash = fold(hash), open = 1, syn_seen = 1, fin_seen = FIN and
   rst_seen = 0. The verdict is in order. Any other segment gets out of window
   and leaves the record unchanged.
3. Outside the window. With a < −65,535 or b > 65,535 the verdict is out of
   window and the record is unchanged.
4. Zero length. With L = 0 the verdict is in order and the record is unchanged.
5. The last accepted segment. With L = last_len and b = e_last the segment
   covers the last accepted segment exactly. The verdict is exact
   retransmission when last_hash = fold(hash), and conflicting overlap
   otherwise. The record is unchanged.
6. No new byte. When S lies inside D the verdict is partial overlap and the
   record is unchanged.
7. Overlap with new bytes. When S overlaps D and also holds new bytes, the
   verdict is partial overlap and the segment is accepted with D := D ∪ S.
   This never needs a third hole.
8. No overlap. Here S and D are disjoint. Let top_eff be 0 with no hole and
   top otherwise.

   * When a = top_eff the verdict is in order and the segment is accepted.
     With no hole this is a = 0.
   * When a > top_eff the verdict is new hole and the segment is accepted.
     A record that already has two holes gets out of window instead and is
     unchanged.
   * Otherwise S lies inside hole 0 or hole 1. The verdict is hole filled and
     the segment is accepted. When S touches neither edge of its hole and the
     record already has two holes, the verdict is out of window instead and
     the record is unchanged. With one hole such a segment splits hole 0 into
     two holes.

An RST on an open record takes the verdict of rules 3 to 8. Unless that verdict
is out of window, the record is written as those rules leave it, with open = 0
and rst_seen = 1. An out-of-window RST changes nothing. A FIN sets fin_seen when
its segment is accepted and has no other effect. syn_seen stays 1 once set, and
a fresh open clears rst_seen and sets fin_seen to the segment's FIN.

Record update
~~~~~~~~~~~~~

A segment is accepted by the open of rule 2, by rule 7, and by rule 8 when the
verdict is not out of window. For an accepted segment of rules 7 and 8, the new
received set is D ∪ S. E then moves up to the lowest offset that is not
received, every offset is rebased to the new E, and the holes are written in
their canonical form. With no hole, an in-order segment moves E up by L. Every
accepted state has top ≤ 65,535, because rule 3 bounds b.

Note that L can reach 65,537 (a SYN and a FIN on a 65,535-byte payload),
while last_len has 16 bits. An accepted segment of L 65,536 or more therefore
writes last_len = 0, and rule 5 compares the full L with last_len. Because a
segment of L = 0 is settled by rule 4, rule 5 never matches a last accepted
segment of 65,536 bytes or more, and a segment of 65,536 bytes or more is never
judged against the last accepted segment.

An accepted segment also sets last_len (L, or 0 as above) and
last_hash = fold(hash), and its position code is chosen from its start a' and
end b' relative to the new E. The first of these that applies gives the code:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Condition on the new record
     - last_pos
   * - b' = 0
     - 0
   * - two holes and b' = h1s
     - 2
   * - one or two holes and b' = top
     - 4
   * - one or two holes and a' = h0e
     - 1
   * - two holes and a' = h1e
     - 3
   * - at most one hole and b' < 0
     - 5, with aux = −b'
   * - at most one hole and b' > 0
     - 6, with aux = b'

With two holes one of the first five always applies. With code 5 or 6, aux
lies between 1 and 65,534, because an accepted segment holds a byte at or above
the old E, E moves up by at most 65,535, and code 6 needs b' < top. A segment
that is not accepted leaves last_len, last_pos, last_hash and aux unchanged.

Exact retransmission and conflicting overlap are judged against the last
accepted segment alone, because its length, position and folded hash are all
that the record keeps of it. A copy of an older segment is a partial overlap.

Examples
~~~~~~~~

The first table starts from an open record with E = 1000, holes [1000, 1100)
and [1200, 1300), data [1100, 1200) and [1300, 1400), and the last accepted
segment [1300, 1400) with hash H (h0e = 100, h1s = 200, h1e = 300, top = 400,
last_len = 100, last_pos = 4). Segments are written as [seq, seq + L), and a
new record as E, the holes and top, all in sequence numbers.

.. list-table::
   :header-rows: 1
   :widths: 24 28 48

   * - Segment
     - Verdict
     - New record
   * - [1300, 1400), hash H
     - exact retransmission
     - unchanged
   * - [1300, 1400), other hash
     - conflicting overlap
     - unchanged
   * - [900, 1000)
     - partial overlap
     - unchanged
   * - [1100, 1200)
     - partial overlap
     - unchanged
   * - [1400, 1500)
     - in order
     - top = 1500
   * - [1350, 1450)
     - partial overlap
     - top = 1450
   * - [1150, 1250)
     - partial overlap
     - hole 1 becomes [1250, 1300)
   * - [1000, 1050)
     - hole filled
     - E = 1050, holes [1050, 1100) and [1200, 1300), top = 1400
   * - [1050, 1100)
     - hole filled
     - hole 0 becomes [1000, 1050)
   * - [1000, 1100)
     - hole filled
     - E = 1200, hole [1200, 1300), top = 1400
   * - [1200, 1300)
     - hole filled
     - hole [1000, 1100), top = 1400
   * - [1020, 1050)
     - out of window
     - unchanged (a third hole)
   * - [1450, 1500)
     - out of window
     - unchanged (a third hole)
   * - len 0 at 1500
     - in order
     - unchanged

The second table starts from an open record with E = 1000 and no hole, whose
last accepted segment is [900, 1000).

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Segment
     - Verdict
     - New record
   * - [900, 1000), same hash
     - exact retransmission
     - unchanged
   * - [1000, 1100)
     - in order
     - E = 1100
   * - [1100, 1200)
     - new hole
     - hole [1000, 1100), top = 1200
   * - [66435, 66535) (b = 65,535)
     - new hole
     - hole [1000, 66435), top = 66535
   * - [66436, 66536) (b = 65,536)
     - out of window
     - unchanged
   * - [−64535, −64525) (a = −65,535)
     - partial overlap
     - unchanged
   * - [−64536, −64526) (a = −65,536)
     - out of window
     - unchanged
   * - FIN, len 0, at 1000
     - in order
     - E = 1001, fin_seen = 1
   * - RST, len 0, at 1000
     - in order
     - open = 0, rst_seen = 1
   * - RST and FIN, len 50, at 1000
     - in order
     - E = 1051, open = 0, fin_seen = 1, rst_seen = 1

Sequence numbers in the second table are plain integers relative to the same
E, so negative values stand for numbers just below E modulo 2\ :sup:`32`. With
E = 0xFFFF_FFF0 and no hole, a segment of length 32 at 0xFFFF_FFF0 is in order
and sets E = 0x0000_0010, a segment at 0x0000_0010 opens the hole
[0xFFFF_FFF0, 0x0000_0010), and any segment at 0x7FFF_FFF0 is out of window,
because a = −2\ :sup:`31`.

On a record that is not open, a SYN at 5000 with len 0 opens the record with
E = 5001 and the verdict in order, and the same SYN sent again is an exact
retransmission. A segment without SYN, or with SYN and RST, is out of window
there.

The last example shows why the record keeps a position code. With E = 1000,
segment A = [1100, 1200) opens a hole, and B = [1000, 1100) fills it, so E
becomes 1200 and B is the last accepted segment with last_pos = 5 and aux = 100.
B sent again is an exact retransmission, and A sent again is a partial overlap,
although A ends at E and has B's length.

Counters
--------

The classifier keeps ten 48-bit counters that wrap at 2\ :sup:`48`. Their
numbers k and addresses are listed in *Creamery-SRT interface*, section Ring
registers.

* A verdict counter (k = 0 to 6, one per verdict code) counts a verdict when it
  is loaded into the verdict register in cycle 11, not when it leaves the slice.
* A stall counter (k = 7 bank collision, k = 8 back to back) counts every core
  cycle in which a candidate is at issue and its rule holds, at the end of the
  following cycle, whatever the other rules do. Both stall counters can count
  in one cycle. Waits for a credit are not counted.
* The out-of-range counter (k = 9) counts a descriptor of an out-of-range flow
  in cycle 11. Its out-of-window verdict is counted by counter 6 as well.

How a clear is requested, and what happens when it meets an increment, is
specified in *Creamery-SRT interface*, sections Counter clear and Concurrent
requests.

Verdict queue
-------------

The verdict queue holds up to 16 verdicts in its head register, which drives
the verdict port, and 15 slots. The head is free when ``verd_valid`` is low or
``verd_ready`` is high. A verdict in the verdict register goes to a free head
when no slot holds a verdict, and otherwise to the slot at the write pointer. A
free head loads the oldest slot whenever a slot holds a verdict.

The head's source is chosen by a one-hot select of 16 bits, one for each slot
and one for the verdict register, which is selected while every slot is empty.
The select is held in four copies, and each copy drives 16 of the head's 64
bits, so that neither a pointer decode nor a wide fanout lies ahead of the
head. Each copy steps from its own state, so that synthesis keeps all four.
The next state of a copy is formed for a free and for a held head, and the late
``verd_ready`` chooses between them at the register.

Control ring node
-----------------

The ring node forwards or serves one 48-bit flit per ring cycle through an
input and an output register. Its register file lives in the ring domain, and
the counters live in the core domain. Three crossings join them, all through
``srt_sync`` two-flop synchronizers.

* Control, from ring to core. The node sends {track_enable, clear} to the core
  continuously with a toggle handshake, starting a new transfer as soon as the
  previous one is acknowledged. The data is held stable while a transfer is in
  flight, in a ring reset too, which loads the reset word only between
  transfers. The core keeps its copy of track_enable and turns each transfer
  that carries clear = 1 into a one-cycle clear of the counters.
* Counters, from core to ring. The core copies all ten counters into a
  snapshot register in one cycle and toggles a request. The node copies the
  snapshot into its own registers and acknowledges, and the core then takes
  the next snapshot. A core reset holds the request of a snapshot in flight
  and clears it only between transfers. The node loads 0 in place of the
  snapshot while it sees the core in reset and at its first take after that,
  because the transfer of that take can be one held through the core reset.
  A snapshot that the core starts on leaving reset holds the counts of the
  init sweep, which are 0 as well.
* Status. init_done and the core's synchronized reset reach the ring through
  two-flop synchronizers.

The held data has no reset while its transfer is in flight, so after power-up
the first control word that the core takes can be arbitrary and can carry a
clear. The transfer that follows carries CONTROL or its reset value and arrives
during the init sweep, while the counters are 0 and ``desc_ready`` is low.

Every crossing path is bounded by ``set_max_delay`` of one core period with
``-ignore_clock_latency``. The data is launched no later than its toggle and is
sampled at least two receiving-clock cycles after the toggle reaches the first
synchronizer flop, so this bound keeps the data settled when it is sampled.
What software sees of the node is specified in *Creamery-SRT interface*,
section Control ring.

Payload pipe
------------

The payload pipe has two register stages for the 1,088 data bits and their
valid. Both valid registers are reset and load every cycle. Stage 1 data loads
when ``payload_in_valid`` is high, and stage 2 data when the stage-1 valid is
high. The data registers are clock gated in 17 segments of 64 bits, with one
``srt_clock_gate`` per segment and stage (34 gates), so that the stage-1 and
stage-2 gates of a segment can sit side by side.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 48

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - ``core_clk``
     - 833 ps
     - 25 / 8 ps
     - every unit except the ring side of the ring node
   * - ``ring_clk``
     - 5.0 ns
     - 150 / 8 ps
     - the ring side of the ring node, asynchronous to ``core_clk``
   * - both, mode ``shift``
     - 10 ns
     - as above
     - the tester drives both clock ports at 100 MHz

Timing is signed off at SS, 0.63 V and 100 °C with 5% OCV, and hold also at FF.

Each reset pin is asynchronous and active low and goes through
``srt_reset_sync`` in its own domain, which samples it with two flops and
contains no asynchronous-reset flop. Every control register resets
synchronously from the synchronized reset, because no ASAP7 scan flip-flop has
an asynchronous reset. Data registers have no reset. After a core reset the
crossbar's init sweep writes the empty record to every entry, to all banks in
parallel. The minimum reset lengths and what a reset of one domain alone does
are specified in *Creamery-SRT interface*, section Resets.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1 and clocks
both domains at 10 ns. Every wide register group with an enable is clock gated
through ``srt_clock_gate``, and every clock gate's test enable is ``scan_en``.
The verdict queue's head register is the exception: its load follows
``verd_ready`` within the cycle, and a gate is clocked ahead of its registers,
so it takes the load as a plain enable. In run signoff-r6 its 64 data bits and
``verd_valid`` drew 0.116 mW at SS on the workload, and 0.135 mW with the
enable multiplexers and buffers in front of them (the per-instance power
report), which bounds what a gate could save at 0.1% of the slice. Their worst
setup slack at SS was +34.8 ps, from ``verd_ready`` through ``head_free`` and a
38-load enable buffer. A gate on that enable would need it 62 ps before its own
clock, which the tree brings 128 to 204 ps ahead of the registers that such gates
clock in the classifier and tracker, so the estimate for the gated path lies
between about -30 and +28 ps at SS. The head stays ungated. The queue's slots take every verdict at
the write pointer, which moves only when the verdict is buffered, so their
gates' enables do not wait for ``verd_ready`` either.

Scan
----

Full scan uses 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to
14 hold the core-domain flops and are stitched by location, and chain 15 holds
the ring-domain flops, so no chain crosses a domain. No chain ends on the first
stage of a synchronizer. The SRAM macros are not scanned. Chains are stitched
after synthesis, so the RTL leaves ``scan_in`` unused and ties ``scan_out`` to
0.

Floorplan
---------

The banks form two rows of NB/2 macros. The lower row is flush with the core's
south edge and the upper row with its north edge. They are grouped into
C = ceil(NB/4) columns. A column has a 12 um vertical channel with up to two
macros on each side, one in each row, all with their pins facing the channel.
With NB = 14 or 18 the last column has one macro per row, on the west side of
its channel, and its east side stays empty. Bank b sits in column c = b div 4, and banks 4c, 4c + 1, 4c + 2
and 4c + 3 sit lower west, upper west, lower east and upper east of its
channel. The channel holds the x1 and x2 registers of its banks and the x3 and
write data registers of its column.

Each macro is a ``fakeram_256x128`` of 16.72 x 84.0 um with all its pins on one
long edge on M4. In R0 the pins are on the west edge with the clock, control
and address pins at the north end. The orientations put the pins toward the
column channel and the clock and address pins toward the center channel:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Row
     - West of the channel
     - East of the channel
   * - upper
     - R180
     - MX
   * - lower
     - MY
     - R0

Back-to-back macros of neighbouring columns are 2 um apart, with a placement
blockage between them. A column is 16.72 + 12 + 16.72 = 45.44 um wide, so the
macro field is C x 45.44 + (C − 1) x 2 um wide. The field is centered in the
core.

The field is kept compact, although the two end regions then hold only the
ring node and intake (west) and the verdict queue (east), about 73 um each at
NB = 20. Wider column channels were tried on the same netlist and tree: with
20 um channels the field is 275.2 um wide and each end region 53 um. Placement
gained (worst setup slack +53.3 ps against +25.6 ps at SS), but global routing
lost on every count, because the spine, the crossbar's column buses and the
payload rows all grow with the field while the center channel keeps its
height:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Global route (run tree-rework, variants c1 and c2)
     - 12 um channels
     - 20 um channels
   * - wire
     - 1,063,544 um
     - 1,144,024 um
   * - usage, M3 (vertical, column channels)
     - 30.9%
     - 37.1%
   * - rounds to remove overflow
     - 12
     - 30 (the limit)
   * - routing time
     - 3 min 52 s
     - 14 min 37 s
   * - worst setup slack at SS before repair
     - −127.8 ps
     - −540.3 ps

The center channel is 20 um high (16 um at least) and crosses the whole die. It
holds the crossbar spine and, across the full width, the two payload register
rows, with stage 1 on its south side and stage 2 on its north side. The payload
bus crosses each macro row on M5 and M7, which the SRAMs leave free. The west
region holds the intake and the ring node. The east region holds the merge, the
tracker, the classifier and the verdict queue. x0 sits at the west end of the
spine, and x4 and the spine write register at its east end. The verdict queue's
region starts 24 um east of the macro field, so that the queue stays out of the
mouth of the center channel, where global routing overflowed most while the
queue was packed against the field (run full-pass-eco).

The intake sits in the west end south of the center channel, next to the
descriptor pins. Global placement keeps its registers there by a region that is
removed before repair and legalization, as the verdict queue's is. After global
placement the descriptor port registers move to a column 1 um inside the west
edge, each in the row nearest its pin, with the port clock gate beside the
column's middle, and ``port_valid``, ``desc_ready``'s register and the gate
that makes the port gate's enable beside their pins. Left to global placement,
the port stage lay in a column channel up to 230 um from its pins, its gated
subtree was about 170 ps deep at FF and ``desc_valid`` reached the gate's
enable late (run tree-rework, variant c4); held at the edge during global
placement, it pulled the merge and the ring node out of place (run port-stage,
variant i1).

The core height is 2 x 84 + 20 = 188 um. The width follows from 48%
utilization, counted as standard cells plus macros over the core area, as
OpenROAD counts it. The cell area is taken as 8,000 um\ :sup:`2` at NB = 16 and
about 100 um\ :sup:`2` more or less per bank.

.. list-table::
   :header-rows: 1
   :widths: 10 10 18 18 22 22

   * - NB
     - C
     - Macro field
     - Macro area
     - Core (48%)
     - Each side region
   * - 14
     - 4
     - 187.8 um
     - 19,663 um\ :sup:`2`
     - 305 x 188 um
     - 59 um
   * - 16
     - 4
     - 187.8 um
     - 22,472 um\ :sup:`2`
     - 338 x 188 um
     - 75 um
   * - 18
     - 5
     - 235.2 um
     - 25,281 um\ :sup:`2`
     - 371 x 188 um
     - 68 um
   * - 20
     - 5
     - 235.2 um
     - 28,090 um\ :sup:`2`
     - 405 x 188 um
     - 85 um

At NB = 16 the core is (8,000 + 22,472) / 0.48 = 63,500 um\ :sup:`2`, or 338 x
188 um with an aspect ratio of 1.8. The design has NB = 20. The outline script
counts every flop at the area of its scan flop, which gives 6,536 um\ :sup:`2`
of cells, and makes the core a whole number of rows (700 rows, 189 um, with a
21 um center channel), so that the upper macro row is flush with the north edge
and every macro pin lands on an M4 track. The placed core is then 381.7 x
189.0 um, an aspect ratio of 2.0, at 48.9% utilization (run place-nb20). The
outline is fixed at RTL freeze from the measured cell area: 6,506 um\ :sup:`2`
of cells and 28,090 um\ :sup:`2` of macros give a core of 381.35 x 189.00 um
(72,075 um\ :sup:`2`) and a die of 385.67 x 193.32 um (74,557 um\ :sup:`2`),
run place-verdict-region. The core width (381.348 um, 7,062 sites) is a setting
of the flow since, so that an RTL change after the freeze leaves the outline as
it is, and the specification's outline goal holds the die to 74,560 um\ :sup:`2`. After the tree and repair the cells take
8,543 um\ :sup:`2`, 50.8% of the core. The floorplan scripts find banks by query, so they work for
every allowed NB. Signals use M1 to M7, and M8 and M9 carry power only. The pin
sides and order are given in *Creamery-SRT integration notes*, section Pins.

Clock tree
----------

``core_clk`` enters at the middle of the west edge and runs as a trunk along the
center channel to the center of the macro field, from which the tree is built.
These skew targets apply:

* The port registers on all four edges lie within 30 ps of their mean arrival.
* The SRAM clock gates are clocked from a point of the tree ahead of their bank
  registers, so that the macro pins behind the gates lead the registers by at
  least 25 ps at FF. Buffer delay at SS is
  1.7 to 1.9 times that at FF, so the lead is 45 to 75 ps at SS, and the x1 and
  column write paths carry it in their setup budget.
* The stage-1 and stage-2 clock gates of each payload segment sit side by side
  under one parent buffer with matched leaf nets, and the row-to-row skew is
  held within 10 ps at FF. Room for up to 3,000 delay cells is kept in the
  center channel until that skew is measured.

``ring_clk`` has its own small tree in the west region.

The tree is final when the tree step ends, and nothing later adds or moves a
clock buffer: each legalization of the repair at global route locks the clock
cells (since run grt-r2c, where a moved clock relay cost 40 ps of hold), and
the repair there leaves every cell that drives a clock net untouched (since
run grt-r2g, where the setup repair swapped six trunk buffers to SLVT). The step estimates clock wires at M5's resistance, and global
routing keeps clock nets on M4 to M7. After the tree builder, the tree script
does the following, in order:

#. A leaf buffer whose loads are all registers moves to their centre when it
   lies more than 8 um from it.
#. Every clock net with a load over 50 ps at SS, and every leaf net with a
   register more than 30 um from its driver, has its loads split into groups
   no wider than 30 um, and each group more than 15 um from the driver gets a
   buffer at its centre. This holds the register clock pins under the 60 ps
   limit at TT with margin.
#. Every clock gate, and then every leaf, is padded with BUFx2 cells until its
   registers reach a common arrival (the 95th percentile at FF).
#. The SRAM clock gates hang on an early branch of their own. Before the tree
   builder runs, each gate's clock input is taken off its net, the gate
   becomes an ICGx5 and is put against the macro edge under the clock pin,
   and the legalization after the tree places it. The macro stays on the
   gate's output, a net of the gate and the macro alone. From an ICGx1 the
   macro's 25 fF pin would see about 235 ps of transition at TT and 385 ps at
   SS, over both the 60 ps clock slew limit and the macro's own 227 ps. As an
   ICGx5 within 5 um of the pin the gate gives about 53 ps at TT and 85 ps at
   SS, and delays the clock by 34 to 38 ps at FF, which the tap below makes up.
   Each pair of
   banks has a BUFx16f between the gates of its macros (a BUFx8 until run signoff-r3,
   whose east root then had to tap the trunk to reach the lead goal and made
   two payload segments late), and each half of the field has a
   root buffer at the centre of its pair buffers. Each root taps the register
   tree on the way to an x1 register of its own half, at the latest node where
   every macro pin of that half, behind its gate, leads its x1 and write data
   registers by the lead goal of 42 ps at FF (17 ps over the target, for what routing takes: with a
   goal of 35 ps, bank 13 came to 24.8 ps on the routed database of run
   signoff-r2), and is
   padded on its own toward that goal. (With one tap for both halves, the east
   root hung on a 169 um net whose global route varied by 27 ps, run
   grt-r2h.)
#. A clock gate of the descriptor or verdict port stage whose registers come
   more than one pad (11 ps) after the mean register arrival has its
   clock input moved up the tree, one net at a time, while that brings them
   nearer to the mean.
#. The port registers of each core_clk interface are padded toward the mean
   register arrival, with each register's offset taken as the mean of its
   offsets at FF and at SS. Clock gates are not port registers here, although a port
   drives their enable.
#. With ``TREE_PAYLOAD_GATES`` set, each payload gate becomes an ICGx5 that
   drives its row's 64 registers through two buffers, one at the centre of
   each half of the row (32 registers each; with one buffer for the row, the
   routed clock slew reached 60.9 ps at TT in run signoff-r2). These nets take
   the default routing rule, not the tree builder's double spacing, which the
   router could not meet beside 64 register pins, and
   both gates of a segment get the same pads, which bring the rows back to
   their mean arrival at FF. A segment whose registers then come early, by
   the mean of their FF and SS offsets from the mean register arrival, gets
   that many more pads on both gates (run grt-r2g). This
   keeps the stage-1 gates about 73 ps at SS ahead of their registers, where
   the tree builder's subtree put them 100 to 137 ps ahead, so that
   ``payload_in_valid`` meets the gates' setup.
#. A segment whose two rows differ by more than half a pad on average gets
   pads on its early row's gate. With ``TREE_PAYLOAD_BITS`` set, every bit
   pair still more than 6 ps apart at FF then gets pads on the early
   register's own clock pin.
#. Every clock net longer than 40 um that clocks no register or macro takes the
   tree builder's double-spacing rule, which the builder gives to the upper
   levels of each tree only. The estimate prices wide and default spacing alike,
   but after routing the long nets without the rule extracted 10 to 17% over it
   and those with the rule 9 to 22% under it, which made the merge's compare
   branch 9 ps later against its launch branch and cost 14 ps of hold at FF
   (run signoff-r6). Leaf nets keep the default rule.
#. Scan chains are reordered by leaf, and hold is repaired.

Both settings are on in the flow since run route-r2d; release 1.0 (run
signoff-r1) was built with both off.

Power grid
----------

The grid uses M1 and M2 rails along the cell rows, M5 straps over the cells and
over the M4 power pins of every SRAM, M6 and M7 straps, and an M8 and M9 mesh.
The straps over the macros take a few M5 tracks and leave the rest to the
payload bus. Static IR drop must stay within 3% per rail at SS, with each SRAM
taken at 3 mW.
The feed points model the chip's power bumps on M9 at the pitch given in
*Creamery-SRT integration notes*, section Power.

Power
-----

The kit's SRAM model charges 1.345 pJ of internal energy on every edge of its
clock, rise and fall, whether or not ``ce_in`` is set. A macro clocked every
cycle at 1.2 GHz therefore draws 2 x 1.2 GHz x 1.345 pJ = 3.23 mW, and the 20
banks 64.6 mW. Behind its gate a macro draws 3.23 mW times the share of cycles
in which its chip enable is set. Signoff adds 3 mW to each SRAM on top of its
Liberty power, since that view is typical only, and the gate does not change
that part.

The crossbar carries at most one read and one write-back a cycle. In the
measured window of the ``workload`` run every descriptor is in range, so two
banks are enabled in every cycle (the elephant's bank in every cycle and the
other 19 about one cycle in nineteen), and the SRAM clocks take 2 x 3.23 =
6.5 mW there. The power check averages the whole run, which also holds the init
sweep after reset (every bank enabled for 256 cycles) and the cycles before and
after the window. Over the whole run the workload's chip enables are set on
3.10 bank cycles per cycle (the share of each macro's ``ce_in`` in signoff's
activity of run signoff-r6, bank 5 at 0.74 and the others at 0.09 to 0.15), so
the SRAM clocks take 3.10 x 3.23 = 10.0 mW in place of 64.6 mW. From the
157.36 mW of release 1.1 (run signoff-r6) the slice is then expected to draw
157.36 − 64.56 + 10.00 = 102.8 mW at SS on the workload. The 60 mW that signoff
adds for the 20 SRAMs stays in that figure. Run signoff-r9 measured 101.91 mW.
``make sram-clock-power`` derives this figure from the run's own activity and
holds signoff's power to within 10% of it.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget at SS, 833 ps period
   * - payload port to stage 1, stage 2 to port
     - 833 − 415 − 25 = 393 ps for about 95 um of wire, setup and skew
   * - descriptor port to intake register, ``desc_ready`` to port
     - 833 − 330 − 25 = 478 ps, register at the west edge
   * - verdict register to port, ``verd_ready`` to register
     - 833 − 375 − 25 = 433 ps, register at the east edge
   * - SRAM read to x2
     - 218 ps x 1.1 = 240 ps plus local wire
   * - x0 to the farthest bank's x1, farthest x3 to x4
     - about 190 um (NB = 16) or 240 um (NB = 20) of buffered wire in one stage
   * - x1 and column write data to SRAM
     - local wire, less the SRAM clock lead of up to 75 ps and the 55 ps derated
       setup
   * - merge stage 1, merge stage 2
     - about 650 ps of logic each, the forward mux included
   * - payload stage 1 to stage 2, hold at FF
     - about 23 ps of margin before skew, so a row-to-row skew within 10 ps

Port budgets
~~~~~~~~~~~~

A port path has the clock period less the external delay and the setup
uncertainty. The payload path is the longest in wire. Its pin is on the south or
north edge and its register in the center channel, 84 um of macro row plus up
to 10 um of channel away. The descriptor and verdict registers are placed at
their edges, so their budgets are mostly margin for the clock arrival.

SRAM paths
~~~~~~~~~~

The SRAM's Liberty view is typical only, so its timing carries a 10% derate.
Its 218 ps clock to output becomes 240 ps, and 50 ps setup and hold become
55 ps.
Every figure that rests on this view is an estimate. At FF a bank register's
clock-to-output is about 31 ps, so hold at the SRAM pins would need about
55 + 8 − 31 = 32 ps of delay on every pin without a clock lead. The lead of at
least 25 ps covers most of it, so hold needs few delay cells. At SS the lead was
at most 75 ps with the macros on the pair buffers. Behind their gates the
macros lead by up to 119 ps at SS (bank 10 at global route, run grt-r7).
Each root taps the tree higher up to make good the gate's delay, so the leads
of one half spread more (51.6 to 75.2 ps at FF at global route), and the
highest scales with the buffer delays toward SS. That leaves
833 − 119 − 25 − 70 − 55 = 564 ps for the x1 and write data wires, with 70 ps
for the register's clock-to-output, and the SRAM inputs kept +172 ps of setup
at SS there. The read path
gains the lead, at least 45 ps at SS, and has 833 + 45 − 240 − 15 − 25 = 598 ps
for the wire from the read pins to x2.

Merge stages
~~~~~~~~~~~~

A merge stage has 833 ps less 25 ps uncertainty, about 70 ps clock-to-output,
15 ps setup and 20 ps of local skew, which leaves 703 ps. With the 5% derate
this is 670 ps of logic, so about 650 ps a stage, the forward mux included,
keeps 20 ps of margin. The loop's registers may use SLVT flops.

The merge sits in the most crowded region of the die, where its long compare
nets on M6 and M7 extract with 20 to 45% more capacitance than the global
router's estimate gives them (run signoff-r6). The repair at global route
therefore gives the merge's registers 30 ps more setup uncertainty than the
rest of the design, over the 50 ps margin that it keeps everywhere.

Payload hold
~~~~~~~~~~~~

The payload rows are 10 to 18 um apart and have no logic between them. At FF
the stage-1 clock-to-output of about 31 ps and about 2 ps of wire, less about
2 ps of hold time and the 8 ps hold uncertainty, leave about 23 ps before skew.
A row-to-row skew within 10 ps keeps 13 ps of margin. Two rows that each met a
30 ps port window on opposite sides of the mean would be 60 ps apart, and hold
would fail by about 37 ps on all 1,089 bits.

Cell and flop estimate
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Group
     - Flops
     - Notes
   * - payload pipe
     - 2,178
     - two stages of 1,089
   * - intake
     - 300
     -
   * - crossbar
     - 3,500
     - 138 a bank (x1, x2), 256 a column (x3, write data), spine
   * - tracker
     - 1,000
     - history, store, forward register
   * - descriptor pipeline
     - 900
     - descriptor fields from issue to the merge output
   * - merge
     - 400
     -
   * - classifier and queue
     - 1,600
     - counters, verdict queue
   * - ring node
     - 1,100
     - snapshot 480, ring copy 480, hold 16, flits 98, control and
       synchronizers
   * - total
     - 11,000
     -

NB = 20 adds about 800 flops and 2,000 cells to NB = 16. Synthesis is expected
to give 35,000 to 45,000 cells, about 8,000 um\ :sup:`2` after scan. Routing adds
about 2,500 port buffers and up to 3,000 shift-mode hold buffers, which the
synthesized count leaves out. The cell count of 48,000 is an estimate. Most
cells are LVT, and SLVT cells on critical paths are held to at most 28% of all
cells.

Verification
------------

Two Murphi models come before the tracker and merge RTL and are run by
``make model``. The segment model covers the protocol of one flow against the
verdict rule, and a segment that a record state does not expect is an error.
The pipeline model covers the pipeline cycle by cycle with the stalls and
forwarding above, at two flows in two banks, and checks that every merge reads
the latest record, that verdicts keep their order and that nothing deadlocks.
What each model leaves out, and its result, is recorded with its run in
``runs/``.

The kit's SRAM model ORs a write into the old contents and returns X after any
cycle with chip enable low, so four-state simulation uses a corrected
behavioural model of the macro.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Test or run
     - Covers
   * - ``workload`` run of the top-level testbench
     - one flow every other cycle with other flows in the free cycles, outside
       its bank, measuring throughput (100% required) and latency
   * - ``stalls`` run
     - every stall rule, back-to-back stalls between two segments of one flow
   * - ``forwarding`` run
     - one flow at every distance from 2 to 10, mixed with other flows
   * - ``out_of_range`` run
     - out-of-range flows 9 cycles before and after an in-range flow of the
       same bank
   * - ``verdicts`` run
     - every rule and position of the verdict rule
   * - ``random`` run
     - random traffic against the reference model
   * - ``resets`` run
     - each reset alone and both together, at minimum length, in mid-traffic
       and in each cycle of a control and a snapshot transfer
   * - ``ring`` run
     - every ring register, tracking enable and counter clear
   * - ``make head-proof``
     - the verdict queue's head loads the verdict register while every slot is
       empty and the oldest slot otherwise, by induction, for the one-hot
       select and for the binary read pointer it replaced
   * - crossbar unit testbench
     - read latency of each bank
   * - last segment length testbench (``make last-len-test``)
     - rule 5 after a last accepted segment of L 65,536 or 65,537, at
       positions 0 and 5, probed with one byte or a FIN at its last offset at
       every forwarding distance and after the write-back, with exact
       retransmissions of shorter segments as controls, and counters 3 to 5
       read over the ring. The merge of release 1.1, which kept L modulo
       2\ :sup:`16`, fails it (357 errors).
   * - SRAM clock gate unit testbench (``make bank-gate-test``)
     - a macro clock edge in exactly the cycles in which each macro samples
       ``ce_in`` high, and in every cycle of mode ``shift``, over the init
       sweep, random traffic with back-to-back accesses of one bank, a core
       reset in mid-traffic and a return from mode ``shift``. A copy of the
       wrapper with the gate's enable tied high fails it
       (``make bank-gate-selftest``).
   * - ring node unit testbench
     - forwarding and serving of flits, counter reads across a carry into
       bit 32, clear requests, resets in each cycle of a control and a snapshot
       transfer, and a ring reset from 825 ps before to 95 ps after the core
       takes a word held through a core reset. Every take of the control word
       and of the snapshot must find its data unchanged from one core period
       before to 100 ps after it. A bench that loads the reset word as the
       ring reset acts, as release 1.1 did, or changes the snapshot after a
       take, fails it. Once the node has seen the core in reset, the copy and
       every counter read must be 0 or a snapshot taken after the reset, over
       seven orders of the two resets at the minimum length, each at 60 points
       across a snapshot transfer, and over 100 power-ups from random register
       contents with the ring reset ending after the core's. A bench that
       keeps the copy's discard flag low fails it, as does the node of release
       1.2 (997 errors).
   * - classifier unit testbench
     - every counter across the carries into bits 16 and 32 and the wrap at
       2\ :sup:`48`, from values deposited into its segments, and clears
   * - floorplan check, placed timing, signoff
     - floorplan rules, timing at SS and FF, skew, IR drop, DRC and LVS
   * - ``make sram-gate-check`` on the tree step's database
     - every macro clock pin driven by its own bank's gate alone, an ICGx5
       within 5 um of the pin, enabled by the bank's ``bank_x1_ce`` with
       ``scan_en`` as test enable
   * - ``make sram-clock-power`` after signoff
     - signoff's power at SS within 10% of the figure derived from the
       workload's chip enable counts (section Power), and at least 40 mW
       below release 1.1's

The results of these runs, and every measured figure of the layout, are
recorded in ``runs/``.

Mutant survivors and unreached points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check runs the top-level testbench alone, on a flattened copy of
the RTL, and that testbench sees the design only at its ports. Four mutants of
the default draw survive it. No RTL is changed to remove one.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Mutant
     - Change
     - Why the top-level testbench misses it
     - Covered by
   * - 2 (all)
     - in counter 1 (hole filled), bit 5 of segment 1 inverted where its full flag is set, so segment 2 steps after 0xFFDF instead of 0xFFFF
     - its first wrong step needs about 4.3·10\ :sup:`9` verdicts of one kind, and the counters have no other way in
     - ``make classifier-test``, which deposits counts just below each carry; ``make classifier-selftest`` makes this mutant in a copy of the classifier and sees it fail
   * - 101 (control)
     - in counter 0 (in order), ``segment_step[2]`` stuck at 0, so bit 32 never sets
     - its first wrong step needs 2\ :sup:`32` verdicts
     - as above
   * - 12 (all)
     - bit 5 of ``hash[8:0] ^ hash[17:9]`` in ``fold_hash`` inverted
     - equivalent (below)
     - nothing to catch
   * - 109 (control)
     - the reset of ``history_in_range`` in the tracker lost
     - equivalent (below)
     - nothing to catch

A carry into bit 32 comes after 2\ :sup:`32` events, 3.6 s of core time. The mutant
runs simulate about 44 us of core time a second, so one such run would take
about 23 hours against the 40 s that signoff allows all runs together.

The folded hash is used in exactly two ways. It is stored as ``last_hash`` when
a segment is accepted, and it is compared for equality with the stored value
of an open record, which an accepted segment wrote through the same function.
Inverting one bit of every fold changes the stored values but no comparison
between them, so no verdict changes. The prover cannot show this, because it cuts
out the SRAM macros and takes their read data as free.

Every use of ``history_in_range[k]`` in the tracker is ANDed with
``history_valid[k]``, which is reset and shifts in the same cycles. A stage whose
valid bit is set holds the in-range bit that was loaded with it at issue, so
the reset value of the in-range bits never reaches a stall, a match or a
store load.

The rtl check leaves ``u_intake.select_offset[2]`` to its random runs, and no
test can set that bit with NB = 20. The offset is (flow mod 64) div 20, at
most 3, plus 1 when the remainders of the upper and lower flow bits wrap. An
offset of 3 needs flow mod 64 from 60 to 63, whose remainders mod 20 are 0 to
3, and the upper bits give a remainder of (64·(flow div 64)) mod 20, a
multiple of 4 up to 16. The sum is at most 19, so it never wraps there, and
the offset never exceeds 3 for any of the 8,192 flow indexes. The bit is used
with NB = 14 and 18. The intake unit testbench sends every flow index through
the bank select and checks each entry, so the logic in front of the bit sees
all of its inputs.
