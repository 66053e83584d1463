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
placement and clock tree hooks.

![final layout of run signoff-r5](runs/final_r5.png)

The picture shows the final database of run signoff-r5, cells colored by
unit: two rows of ten banks in five columns, the center channel with the
crossbar spine and both payload register rows (blue), the ring node (yellow)
and the intake (teal, its port registers in a column at the west edge) on the
west, and the verdict queue (green) east of the macro field, next to the
verdict port.

## Run signoff-r5: signed off

The design is **signed off**. `make signoff THREADS=12
SIGNOFF_RECORD=--record` ran from a clean checkout of commit `2f088ad` into an
empty build folder, with an empty HOME (run signoff-r5, 3 h 38 min from
synthesis to the own checks, exit 0). The sign-off command gave **SIGNOFF
PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels, faults and
record not applicable, each with its reason), signoff/pending was empty, and
every own check passed: scan shift through all 16 chains, the four-state
run, the layout report, the clock report at SS and FF and bank latency.
runs/signoff.csv holds this run's figures, and the record is
runs/signoff-r5.rst. The commits after `2f088ad` change only the docs, the
run records and the default run name of `make views`. The lock check is not
applicable in a clone outside the project tree; `signoff lock` in the project tree passes, and CI runs it on
every landing.

`signoff run signoff/srt_slice.toml --release` on the same database and
build folder, right after the run (its own `--out`), applied the release bars
and gave **SIGNOFF PASS** as well: 28 checks passed, the record check among
them (runs/signoff.csv as written by the run), with lock, frozen, antenna,
rebuilt, levels and faults not applicable.

What made the difference since run signoff-r2 (`ac62090`, SIGNOFF FAIL):

- Tree step: each payload row is driven in two halves by two buffers (the
  clock slew of 60.9 ps at TT on segment 6's stage-2 row, now 31.7 ps at the
  worst pin of the design), and the SRAM pair buffers are BUFx16f with a
  42 ps lead goal (lowest SRAM lead at FF 54.7 ps, from 24.8 ps); runs
  signoff-r3 and grt-r3b.
- Global route: six rounds of port-input hold cells against signoff's mean
  arrival, resistance-aware routing of the critical and clock nets, a last
  pass that repairs slew to a 30% margin and setup as well, and the
  constraints read again on the global router's parasitics, so that the
  port budgets count from a register at the mean arrival (variants r3c to
  r3f, runs grt-r3b and route-r3c).
- A VT-swap ECO on the routed database before fill (flow/eco_swap.tcl,
  `ECO_SWAP=1`, run eco-swap): cells of the paths that routing leaves under
  2 ps of hold or setup, and drivers of pins over 310 ps of slew, move to the
  next threshold flavour of the same footprint, so no wire changes. Timed per
  corner and mode on the routed parasitics, it gives signoff's figures. In
  run signoff-r5 it took setup at SS from -7.2 to +5.7 ps and hold at FF from
  +0.4 to +3.4 ps with 10 swaps, in 171 s.

The ECO before fill that routes again (flow/eco.tcl, `ECO_BEFORE_FILL=1`)
stays off: on run signoff-r1's routed database (run eco-r1) each pass of its
detailed route took 28 minutes, as long as a pass of the full route, and the
first two left 3,238 and 2,674 markers.

Run signoff-r4 (a clean run of `c504fc4`, the same flow without the swap
ECO) was stopped during its tree step once the ECO had passed signoff's
slack, electrical, equivalence, DRC and LVS on variant r3c's routed
database; its record is this paragraph.

## Release 1.0

Release 1.0 is **not signed off**. `make signoff THREADS=12` ran from a clean
checkout of commit `eab3f50` into an empty build folder (run signoff-r1, 3 h
26 min from synthesis to the own checks). The sign-off command gave **SIGNOFF
FAIL**: every check passed but slack and electrical, whose misses are open
rows of signoff/pending, and clocks, whose only failed item is the command's
request to remove that pending row, since every clock item passed. The own
clock report failed on the payload row skew. `signoff run --release` was
therefore not run.

Open items of release 1.0, all from run signoff-r1:

| Item | Figure | Cause |
|---|---|---|
| setup (`slack`) | −21.1 ps at SS on 5 endpoints; met at TT (+74.4 ps) and FF (+128.3 ps) | the stage-1 payload gates are clocked 100 to 137 ps at SS ahead of their registers, and `payload_in_valid` reaches the farthest of them over up to 190 um |
| hold (`slack`) | −6.3 ps at FF on 123 endpoints, 121 of them SRAM write data of banks 16 and 18; met at SS and TT | the east half's SRAM clock lost 12 to 16 ps of its lead between global route and the final database |
| slew (`electrical`) | 2 pins over 0.32 ns at SS, the worst 0.3329 ns | two data nets, not read further |
| payload row skew (own clock report) | 10.0 ps at FF on segment 15, just over 10 ps | bits of one row sit on leaves one pad apart |

The views of `make views` were built from the final database of run
signoff-r1 and pass their checks (section Hand-off views below). The SPEF of
each corner is signoff's own extraction, and the netlists are written from the
database that signoff timed.

## Between release 1.0 and run signoff-r2

These changes came after release 1.0 and before run signoff-r2. They were
judged at the tree step and at global route, and one detailed route with them
was signed off (run route-r2d, not a `make signoff`):

- Tree step: payload gates (`TREE_PAYLOAD_GATES=1`, run tree-r3) and payload
  bits (`TREE_PAYLOAD_BITS=1`, run tree-r2) are on by default. The row net
  under each payload gate takes the default routing rule; with the tree
  builder's double spacing the router of variant r2b stopped at 15 markers
  beside the row registers.
- Global route: each legalization of the repair locks the clock cells, and
  SRAM inputs under 20 ps of hold get a buffer (`POST_GRT_SRAM_HOLD=1`). On
  r2b's tree that took the hold buffers from 1,567 to 515 and setup at SS from
  +6.0 to +22.1 ps (run grt-r2d).
- A hold step on the data ports' register inputs at global route
  (`POST_GRT_INPUT_HOLD`) took hold at FF from +1.6 to +7.0 ps (run
  grt-r2f); a payload input's setup miss there came from the hold repair's
  cell at its port. The step now runs ahead of that repair, and a last
  design-rule and hold pass follows the legalization (run grt-r2h).
- The ECO before fill stays off (`ECO_BEFORE_FILL=0`). On run signoff-r1's
  routed database (run eco-r1) each pass of its detailed route took 28
  minutes, as long as a pass of the full route, and the first two left 3,238
  and 2,674 markers; the run was stopped there.

Run route-r2d took variant r2b's tree (built with both tree steps), global
route as in run grt-r2d, and the row nets' rule taken off by a script before
detailed routing (the tree step does that itself now; on r2b's placement its
report matched r2b's line for line). Detailed routing took 99 minutes to 0
markers. Signoff gave **SIGNOFF FAIL** with these misses:

| Item | Figure (run route-r2d) | Signoff-r1 | Cause |
|---|---|---|---|
| setup (`slack`) | met: +11.6 ps at SS, +113.8 ps at TT, +160.4 ps at FF | −21.1 ps at SS | closed by the payload gates step |
| hold (`slack`) | −6.9 ps at FF on 18 endpoints; met at SS and TT | −6.3 ps at FF on 123 | the SRAM write data now meet hold; the misses are inputs from `payload_in_data` to stage-1 registers (and one ring input), which had +1.6 ps at global route |
| slew (`electrical`) | 22 pins over 0.32 ns at SS, worst 0.3515 ns | 2 pins | three nets: a BUFx5 driving 62 loads, and the outputs of two merge registers (SDFHx1) that drive a far scan input |
| payload_out window (own clock report) | −30.9 to +27.6 ps at SS, 0.9 ps over 30 ps | within 22.8 ps | wider spread of the payload rows at SS |
| payload row skew (own clock report) | 5.0 ps at FF, passes | 10.0 ps, failed | closed by the payload bits step |

Every other check of signoff and every other own check passed on run
route-r2d: clocks (clock slew 55.5 ps at TT, core_clk port skew 30.9 ps at
SS), drc, lvs, routing, IR drop, power (157.6 mW), equivalence, gate-level
simulation, crossings, bench, coverage, mutants, scan shift through all 16
chains, the four-state run, the layout report (50.9%, SLVT 5.8%) and bank
latency (6 cycles, worst stage +87.8 ps at SS). Signoff's record check failed
there only because runs/signoff.csv holds signoff-r1's figures.

![final layout of run route-r2d](runs/final_r2d.png)

## Targets

Every figure below comes from run signoff-r5, `make signoff` on commit
`2f088ad`, the last `make signoff` (sign-off on the final database with
extracted parasitics, the own checks with signoff's SPEF of each corner);
bench, coverage and mutant figures come from the same run. Paths through the
SRAM rest on its typical-only timing view, and the bank power on its
typical-only power, so those figures are estimates. Release 1.0's figures
(run signoff-r1) are in runs/signoff-r1.rst, run signoff-r2's in
runs/signoff-r2.rst.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | +5.7 ps (func), met at TT (+99.7 ps) and FF (+150.2 ps) and in shift (+553.4 ps at SS) | signoff `slack`, run signoff-r5 |
| Hold | 8 ps uncertainty, at FF | +3.4 ps at FF, +13.7 ps at TT, +10.4 ps at SS; both modes alike | signoff `slack`, run signoff-r5 |
| Throughput | one descriptor per cycle (100%) | 100% (`throughput_pct`) | bench run `workload`, signoff `bench`, run signoff-r5 |
| Descriptor to verdict | 15 cycles or fewer | 13 cycles (`latency_cycles`) | bench run `workload`, run signoff-r5 |
| Bank read latency | 7 cycles or fewer, equal for every bank | 6 cycles for all 20 banks; worst stage slack +55.3 ps at SS (bank 19, an estimate) | `make own-latency`, run signoff-r5 |
| Payload register stages | exactly two on every bit | two on all 1,088 bits | layout report, run signoff-r5 |
| Bank count and size | 14 to 20 banks, nearest 48,000 cells | 20 banks; 35,324 cells synthesized, 49,601 in the final database (33,584 without buffers and ties, by signoff) | signoff `size`, layout report, run signoff-r5 |
| Utilization | 48% at start | 48% at the floorplan, 50.9% final (cells 8,257 um2 by signoff, macros 28,090 um2, core 72,075 um2) | layout report, run signoff-r5 |
| Outline | about twice as wide as tall, die at most 74,560 um2 | die 385.67 x 193.32 um (74,557 um2), core 381.35 x 189.00 um | signoff `goals`, layout report, run signoff-r5 |
| Vt mix | SLVT at most 28% of cells | 5.4% | layout report, run signoff-r5 |
| Scan | 16 chains, no chain across a domain | 16 chains of 610 to 760 flops (11,999 flops), ordered by clock leaf; shift simulation of the final netlist passes | `make scan-sim`, run signoff-r5 |
| Clock gating | throughout | every wide register group with an enable but the verdict queue's head; test enable on `scan_en` | specification, section Clocks, resets and modes |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, none above M7 | signoff `routing`, layout report, run signoff-r5 |
| Static IR drop | 3% per rail | VDD 2.53%, VSS 2.34% (an estimate: 157.4 mW at SS, 127.6 mW of it in the banks) | signoff `ir` and `power`, run signoff-r5 |
| Slew | 0.32 ns | no pin over (13 of 13 electrical items) | signoff `electrical`, run signoff-r5 |
| Clock slew | 60 ps at TT | 31.7 ps, worst at `u_merge.compare_descriptor[84]`, 0 of 11,999 pins over | signoff `clocks`, run signoff-r5 |
| Port skew | 41.65 ps (signoff), 30 ps window around the mean arrival (specification) | core_clk port skew 21.4 ps at SS; largest offset from the mean 18.4 ps (descriptor), 7.3 ps (verdict), 17.5 ps (payload_in) and 21.4 ps (payload_out) at SS, 14.6 ps at FF | signoff `clocks`, `make own-clock`, run signoff-r5 |
| SRAM clock lead | 25 ps at FF | 54.7 ps at the lowest (bank 16); 94.3 ps at SS | `make own-clock`, run signoff-r5 |
| Payload row skew | 10 ps at FF | 5.2 ps (segment 6); 6.6 ps at SS | `make own-clock`, run signoff-r5 |
| DRC, LVS, antennas | clean | drc, lvs and routing pass, no router marker; the kit has no antenna rules | signoff, run signoff-r5 |
| Logic | equivalent to the RTL, crossings listed | equiv, rtl, gatesim, structure, crossings pass on the final database | signoff, run signoff-r5 |
| Four-state simulation | no unknown control output after reset | no unknown sample | `make own-four-state`, run signoff-r5 |
| Coverage | 90% of lines and branches | 100% of lines (539) and branches (158) | signoff `coverage`, run signoff-r5 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20; the survivors are listed below | signoff `mutants`, run signoff-r5 |

## Closed and open

Closed on the final database of run signoff-r5: every target above, and
every check of the sign-off command (SIGNOFF PASS with signoff/pending
empty). Nothing is open on pending.

Left open, outside the sign-off's bars:

- Routing takes a few picoseconds from global route that the flow does not
  foresee: 32.3 ps of setup on the merge's flag compare and up to about
  20 ps of hold where the merge's compare clock branch comes out later than
  its estimate (runs eco-swap and signoff-r5). The VT-swap ECO mends misses
  of this size; a hold path whose cells are all of the R flavour already, or
  a setup or slew path of SL cells, it cannot mend, and it says so in its
  report.
- The ECO stage passes over a line of its timing sessions that it does not
  know instead of stopping on it (the sessions write only the four kinds it
  reads); it has no bad-input test of its own, and its guard on the count of
  nets without wires has not been seen to fail, since a flavour swap cannot
  take a net's wires.
- The clock figures of run signoff-r5 at the tree step and at global route
  (runs/signoff-r5.rst) come from a working copy of the own clock report
  that estimates parasitics, kept outside the repository; the final
  database's figures come from `make own-clock` in the run.

Earlier full sign-offs: run signoff-r2 (commit `ac62090`) missed hold by
1.96 ps on 5 payload inputs, slew on 2 pins, clock slew on segment 6's
stage-2 row, the payload row skew of segment 6 and the SRAM lead of bank 13;
run signoff-r1 (release 1.0) missed setup by 21.1 ps and hold by 6.3 ps; run
signoff-i5 (commit `3a1d8d7`) missed setup by 34.7 ps, hold by 30.9 ps and
clock slew on 41 pins; run full-pass-eco missed setup by 70.3 ps, hold by
5.5 ps, clock slew on 217 pins, port skew and the SRAM lead; run
full-pass-base missed setup by 265.4 ps, hold by 96.8 ps, IR drop, slew on
518 pins and routing by one short.

The RTL has not changed since RTL freeze at commit `3225919`, except in the
verdict queue's head, whose read pointer became a one-hot select in four
copies (run synth-verdict-head, `make head-proof`). The outline that 48%
utilization fixed at RTL freeze holds the die to 74,557 um2 (the core width is
a setting of the flow, `CORE_WIDTH`).

The specification's cell count is about 48,000 cells, while the locked limits
bound the size check at 96,000 cells; it binds nothing here.

### Mutant survivors and unreached points

The mutant check runs the top-level testbench alone, on a flattened copy of
the RTL, and that testbench sees the design only at its ports. Four mutants of
the default draw survive it. No RTL is changed to remove one.

| Mutant | Change | Why the top-level testbench misses it | Covered by |
|---|---|---|---|
| 2 (all) | in counter 1 (hole filled), bit 5 of segment 1 inverted where its full flag is set, so segment 2 steps after 0xFFDF instead of 0xFFFF | its first wrong step needs about 4.3·10^9 verdicts of one kind, and the counters have no other way in | `make classifier-test`, which deposits counts just below each carry; `make classifier-selftest` makes this mutant in a copy of the classifier and sees it fail |
| 101 (control) | in counter 0 (in order), `segment_step[2]` stuck at 0, so bit 32 never sets | its first wrong step needs 2^32 verdicts | as above |
| 12 (all) | bit 5 of `hash[8:0] ^ hash[17:9]` in `fold_hash` inverted | equivalent (below) | nothing to catch |
| 109 (control) | the reset of `history_in_range` in the tracker lost | equivalent (below) | nothing to catch |

A carry into bit 32 comes after 2^32 events, 3.6 s of core time. The mutant
runs simulate about 44 us of core time a second, so one such run would take
about 23 hours against the 40 s that signoff allows all runs together.

The folded hash is used in exactly two ways. It is stored as ``last_hash`` when
a segment is accepted, and it is compared for equality with the stored value
of an open record, which an accepted segment wrote through the same function.
Inverting one bit of every fold changes the stored values but no comparison
between them, so no verdict changes. The prover cannot show this, because it cuts
out the SRAM macros and takes their read data as free.

Every use of `history_in_range[k]` in the tracker is ANDed with
`history_valid[k]`, which is reset and shifts in the same cycles. A stage whose
valid bit is set holds the in-range bit that was loaded with it at issue, so
the reset value of the in-range bits never reaches a stall, a match or a
store load.

The rtl check leaves `u_intake.select_offset[2]` to its random runs, and no
test can set that bit with NB = 20. The offset is (flow mod 64) div 20, at
most 3, plus 1 when the remainders of the upper and lower flow bits wrap. An
offset of 3 needs flow mod 64 from 60 to 63, whose remainders mod 20 are 0 to
3, and the upper bits give a remainder of (64·(flow div 64)) mod 20, a
multiple of 4 up to 16. The sum is at most 19, so it never wraps there, and
the offset never exceeds 3 for any of the 8,192 flow indexes. The bit is used
with NB = 14 and 18. The intake unit testbench sends every flow index through
the bank select and checks each entry, so the logic in front of the bit sees
all of its inputs.

## Using it

Tools the project needs: the machine's `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout's
Python module, Python 3, and `rumur` (Debian package) for `make model`.

The test command is

    make ci

which runs the unit testbenches, checks that the committed cases are what the
generator writes, runs `signoff run signoff/srt_slice.toml --only
lock,design,bench,coverage,mutants`, builds the flow through placement with
its checks (unconstrained endpoints, constraints that match nothing, macro
legality, supply connections, floorplan and scan targets), simulates a shift
through every scan chain, and runs `signoff run --early` on the placed
database. `.ci/run` installs what it needs and calls it. On this machine
`.ci/run` (`make ci THREADS=8`) took 31 min 13 s on a clean clone of commit
`d114a35`, beside the tree step and global route of run signoff-r5 at 12
threads, and `make ci THREADS=3` took 28 min 31 s on commit `f5888cb`, beside
a detailed route at 12 threads.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all ten runs of the top-level testbench on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | both Murphi models, and the deliberate breaks that each must catch |
| `make head-proof` | proof that the verdict queue's head loads the same word as with the binary read pointer of commit `7853abd`, and a broken select that must fail |
| `make synth floorplan place cts route finish` | the flow stages, in `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/srt_slice.toml` (both modes, every check), then the scan shift simulation of the final netlist and the own checks |
| `make own-checks` | the project's own layout, clock, bank latency and four-state checks |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points of the drop analysis |
| `make scan-sim`, `make scan-selftest` | scan shift simulation and its bad-input test |
| `make eco-selftest` | the ECO before fill on a routed database with one net unrouted, which it must stop on |
| `make classifier-test`, `make classifier-selftest` | the event counters across their carries, from deposited counts, and the two carry mutants that must fail it |
| `make views` | after `make signoff`: the hand-off views of the final database in `build/views` (GDS, abstract, Liberty at SS, TT and FF, netlists, SPEF, SDC of each mode), checked against the RTL ports, the outline and the database, and the generated tables of the integration notes compared with the database |
| `make doc-tables` | writes the pin, clock insertion delay, bank latency and scan chain tables of the integration notes from the final database |
| `make views-selftest` | each check of `make views` on a bad input |

`NUM_BANKS` defaults to 20. The build folder `build/` is made by the flow and
is never committed.

### Hand-off views

`make views` builds the views from the final database of `make signoff` into
`build/views`: the GDS (the kit has no layout of its SRAM stand-in, so the 20
macros are empty cells there), the LEF abstract with the pin order of the
integration notes, Liberty models at SS, TT and FF (each written in a session
of its own, from an SDC without `set_driving_cell`), the netlist with and
without supply pins, the SPEF of each corner from the extraction that signoff
timed, and the SDC of `func` and `shift`. It checks that every view names the
ports of the RTL top, that the abstract's size is the outline, and that the
pin, insertion delay, bank latency and scan tables in doc/integration.rst are
those of the database. The views of run signoff-r5 were built in its clean
checkout of `2f088ad` (`make views VIEWS_RUN=signoff-r5`, after `make
doc-tables VIEWS_RUN=signoff-r5` wrote the generated tables of
doc/integration.rst from its database) and passed every check; `make
views-selftest` was not run on them. For release 1.0 the views of run
signoff-r1 were built in the clean checkout of `eab3f50` and passed every
check, and `make views-selftest` saw each check fail on its bad input. The views are build
outputs and are not committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level and unit testbenches, behavioural models of the SRAM and the clock gate cell |
| `model/` | Python reference model, case generator, Murphi models |
| `tests/cases/` | generated cases with expected verdicts and counters |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | ORFS configuration and hooks: outline, pins, macros, power grid, scan, regions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
