# Creamery-SRT

Creamery-SRT is the TCP stream reassembly tracker slice of a capture ASIC, one
slice per 800GbE capture port. The block `srt_slice` takes one segment
descriptor per cycle at 1.2 GHz, reads the flow's 128-bit record from one of
20 single-port 256x128 SRAM banks through a bank crossbar, merges the segment
into the record, writes it back and sends one of seven verdicts per descriptor.
A 1,088-bit payload bus crosses the block from south to north through exactly
two register stages. Control registers sit on a daisy-chained ring with its own
200 MHz clock. The block is one flat level in ASAP7, built with
OpenROAD-flow-scripts and the project's own floorplan, pin, power grid, scan,
clock tree, global route and ECO steps.

![final layout of run signoff-r9](runs/final_r9.png)

Run signoff-r9's final database: two rows of ten banks, the center channel
with the crossbar and both payload rows (blue), the ring node (yellow) and
intake (teal) on the west, and the verdict queue (green) on the east.

## Targets

Every figure comes from run signoff-r9, `make signoff` of commit `42980de`,
on the final database with signoff's extracted parasitics. Paths through the
SRAM rest on its typical-only timing view and the bank power on its
typical-only power, so those figures are estimates.

| Target | Specification | Measured |
|---|---|---|
| Setup | 833 ps at SS, 25 ps uncertainty, 5% OCV | +9.5 ps at SS; +96.3 ps at TT, +144.9 ps at FF; +460.5 ps in `shift` |
| Hold | 8 ps uncertainty | +0.2 ps at FF, +5.4 ps at TT, +16.0 ps at SS |
| Throughput | one descriptor per cycle | 100% (`throughput_pct`, bench run `workload`) |
| Descriptor to verdict | 15 cycles or fewer | 13 cycles (`latency_cycles`) |
| Bank read latency | 7 cycles or fewer, equal for every bank | 6 cycles on all 20 banks, worst stage +65.5 ps at SS (an estimate) |
| Payload stages | exactly two on every bit | two on all 1,088 bits |
| Size | 14 to 20 banks, about 48,000 cells | 20 banks, 35,289 cells synthesized, 49,223 in the final database |
| Utilization | 48% at start | 48% at the floorplan, 50.8% final |
| Outline | about 2:1, die at most 74,560 um2 | 385.67 x 193.32 um (74,557 um2) |
| Vt mix | SLVT at most 28% of cells | 6.0% |
| Scan | 16 chains, none across a domain | 16 chains, 12,000 flops, shift simulation of the final netlist passes |
| Clock gating | throughout | every wide register group with an enable but the verdict queue's head, and every SRAM clock |
| Signal layers | M1 to M7 | M2 to M7 |
| Static IR drop | 3% per rail | VDD 1.97%, VSS 1.92% (101.9 mW at SS, an estimate) |
| Slew | 0.32 ns | no pin over, worst 0.291 ns |
| Clock slew | 60 ps at TT | 29.2 ps |
| Port skew | 41.65 ps, and 30 ps around the mean arrival | 20.8 ps at SS; largest register offset 20.8 ps (`payload_out`, SS) |
| SRAM clock lead | 25 ps at FF | 47.4 ps at the lowest (bank 9) |
| Payload row skew | 10 ps at FF | 4.2 ps (5.0 ps at SS) |
| DRC, LVS, antennas | clean | drc, lvs and routing pass; the kit has no antenna rules |
| Logic | equivalent to the RTL | equiv, rtl, gatesim and crossings pass |
| Four-state simulation | no unknown control output after reset | none |
| Coverage, mutants | 90%; 85% of 30 and 70% of 20 in control | 100% of lines and branches; 28 of 30 and 18 of 20 |

The surviving mutants, and why each survives, are in the specification,
section Verification.

## Release 1.3

Release 1.3 is **signed off**. `make signoff THREADS=12
SIGNOFF_RECORD=--record` ran from a clean checkout of commit `42980de` into an
empty build folder, with an empty HOME and the locked files beside it (run
signoff-r9, runs/signoff-r9.rst). The sign-off command gave **SIGNOFF PASS**,
28 checks passed with the lock among them, signoff/pending was empty, and
every own check passed. `signoff run signoff/srt_slice.toml --release` on the
same database, with its own `--out`, gave **SIGNOFF PASS** as well: 29 checks
passed, the lock and the record among them. `make doc-tables`, `make views`
and `make views-selftest` ran on the same database. Every view check passed,
and the self-test saw each check fail on its bad input.

Release 1.3 changes only the ring node's counter copy after a core reset. The
node loads 0 in place of the snapshot while it sees the core in reset and at
its first take after that, so no count from before the core reset and no
power-up content reaches a counter read (interface, Resets). The ring node
testbench (`make ring-test`) checks that the copy and every counter read are 0
or a snapshot taken after the reset, over seven orders of the two resets and
100 power-ups from random register contents. A bench that keeps the node's
discard flag low fails it, and so does the node of release 1.2.

In run signoff-r9 the VT-swap ECO stage swapped one input buffer, on the scan
input of a tracker history flop, which took hold at FF from -3.3 to +0.2 ps.

## Release 1.2

Release 1.2 (commit `175c061`, run signoff-r8, runs/signoff-r8.rst) was signed
off with SIGNOFF PASS and the release bars.

Release 1.2 gates each SRAM's clock on its access. In release 1.1 every SRAM
clock toggled every cycle, and the kit's SRAM model charges 1.345 pJ on each
edge whether or not `ce_in` is set, so the 20 banks drew 64.6 mW of internal
power at SS whatever their access rate. The specification's section Power
derives 102.8 mW for the slice on the workload with the gates, and signoff
measured 102.4 mW (157.4 mW in release 1.1).

- `srt_bank_ram` clocks its macro through `srt_clock_gate`, enabled by the
  bank's registered chip enable, with `scan_en` as test enable.
  `make bank-gate-test` counts every macro's clock edges against its chip
  enable, and a copy with the enable tied high fails it
  (`make bank-gate-selftest`).
- The tree step hangs each gate, sized to ICGx5 and placed beside its macro's
  clock pin, on the SRAM branch, and leaves the macro alone on the gate's
  output. `make sram-gate-check` checks this on the tree step's database.
- The repair at global route gives the merge's registers 30 ps more setup
  uncertainty, and every clock net over 40 um that clocks no register takes
  the tree's double-spacing rule. These answer the two misses that routing
  opened in release 1.1, whose causes are in the specification, sections
  Merge stages and Clock tree. The VT-swap ECO stage found nothing to mend
  in run signoff-r8 and made one swap in run signoff-r9 (10 swaps in release
  1.1).
- `make sram-clock-power` holds signoff's power to within 10% of the
  derivation and to at least 40 mW below release 1.1, and `make power-units`
  splits signoff's per-instance power by unit.
- Rule 5 no longer matches a last accepted segment of L 65,536 or more, whose
  length last_len cannot hold (`make last-len-test`, which the merge of
  release 1.1 fails).
- A ring reset no longer changes the control word while the core takes it,
  and a core reset no longer changes the snapshot request while a snapshot
  transfer is in flight. The ring node testbench checks every take of held
  data, and a run that loads the reset word as the ring reset acts, as the
  old node did, fails it.

Commit `9490125` (run signoff-r7) was routed but not signed off, and its
record stays in runs/grt-r7.rst.

No ECO script outside the flow applies to release 1.3's database, because
its own flow, with the VT-swap ECO stage, met every goal. The scripts of
earlier ECO and flow trials stay in runs/, outside the build and CI, beside
the records of the runs they served. Each belongs to the flow of the commit
named with it: eco-r1.tcl (`eab3f50`), eco-route-p8.tcl
(`ca44eed`), eco-in-session.tcl (`ca0bf62`), eco-scan-tail.tcl (`62d46de`),
grt-r3a-gate-enables.tcl (`3872b47`), post-grt-p7.tcl (`8dd1428`) and
route-r2d-ndr.tcl (`7d58ab6`).

Open and known weaknesses in release 1.3, none of them on signoff/pending:

- After power-up the first control word that the core takes can be
  arbitrary, since held data has no reset while its transfer is in flight.
  The next transfer replaces it during the init sweep (specification, Control
  ring node). A four-state simulation cannot show this, because an unknown
  request takes the reset branch.
- The segment model of `make model` bounds payloads at 3 bytes, so it does
  not reach a segment of L 65,536 or more. Only the reference model and
  `make last-len-test` cover the last_len rule.
- Hold at FF is +0.2 ps, on `scan_in[6]` into a tracker history flop's scan
  input, after the ECO stage's one swap. No cell of that path can be swapped
  further. The global-route step aims port inputs at 20 ps of hold, and this
  endpoint's figure at global route was not read.
- How much detailed routing took from each endpoint at global route was not
  read for runs signoff-r8 and signoff-r9.
- The ring node testbench keeps its counters at 0 for 40 core cycles after a
  core reset, against the 256-cycle init sweep of the slice, and does not
  check that the take the node discards after a core reset held zeros.

## Release 1.1

Release 1.1 (commit `08853e3`, run signoff-r6, runs/signoff-r6.rst) was signed
off with SIGNOFF PASS and the release bars. Its SRAM clocks were not gated
(157.4 mW at SS), its VT-swap ECO stage needed 10 swaps to absorb what routing
took from the merge's flag compare, and its ring node could change the control
word under the core's take in a ring reset.

## Release 1.0

Release 1.0 (commit `eab3f50`, run signoff-r1) was not signed off. It missed
setup by 21.1 ps and hold by 6.3 ps, and its record is runs/signoff-r1.rst.
runs/runs.rst lists every sign-off run since.

## Building and testing

The project needs the machine's `signoff` command (its sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout's Python module,
Python 3 with docutils, and `rumur` for `make model`.

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. Side by side, with a log per group in `build/ci`, it runs the unit
testbenches, the case check, `signoff run --only
lock,design,bench,coverage,mutants`, the flow through placement with its
checks and a scan shift, the VT-swap ECO's bad-input test on a small routed
design, and `signoff run --early` on the placed database. `.ci/run` took
1,094 s (18 min) on a clean clone of commit `8864028` with an empty HOME and
the machine otherwise idle. The flow to placement (896 s) sets that time,
against the 20 minutes that CI aims at (772 s on commit `0263f2b`, with 663 s
of placement).

`make signoff` builds the block from a clean checkout to GDS, runs the
sign-off command, and then runs the project's own checks, the clock report at
the tree step and at global route among them. It took 3 h 43 min at
`THREADS=12` in run signoff-r9, with a peak of 37 GB in detailed routing
(2 h 59 min at `THREADS=14` in run signoff-r8, where the detailed router
needed fewer passes).
After it, these targets make the hand-off:

| Target | What it does |
|---|---|
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, SPEF and SDC of `func` and `shift` in `build/views`, checked against the RTL ports, the outline and the database |
| `make doc-tables` | the pin, insertion delay, bank latency and scan tables of doc/integration.rst, from the final database |
| `make views-selftest` | each view check on a bad input |
| `make power-units` | signoff's per-instance power summed by unit |
