# Creamery-SRT

Creamery-SRT is the TCP stream reassembly tracker slice of a capture ASIC, one
slice per 800GbE capture port. The block `srt_slice` takes one segment
descriptor per cycle at 1.2 GHz, reads the flow's 128-bit record from one of
20 single-port 256x128 SRAM banks through a bank crossbar, merges the segment
into the record, writes it back and sends one of seven verdicts per descriptor.
A 1,088-bit payload bus crosses the block from south to north through exactly
two register stages. Control registers sit on a daisy-chained ring with its own
200 MHz clock. The block is one flat level in ASAP7, built with
OpenROAD-flow-scripts and the project's own floorplan, pin, power grid, scan
and placement hooks.

![final layout of run full-pass-base](runs/final_base.png)

The picture shows the final database of run full-pass-base (flow variant
`base`), cells colored by unit: two rows of ten banks in five columns, the
center channel with the crossbar spine and both payload register rows (blue),
the ring node (yellow) and intake on the west, and the verdict queue (green)
against the east side of the macro field, next to the verdict port.

## Status

The design is **not signed off**. RTL freeze is declared at commit `3225919`
(the RTL has not changed since), and the outline that 48% utilization fixes
from it is stated below.

`make signoff` has run end to end once, from a clean build at commit `101fc4a`
(run full-pass-base, 197 minutes): the flow to GDS, `signoff run
signoff/srt_slice.toml` in both modes with `--record` (runs/signoff.csv), the
scan shift simulation of the final netlist and the own checks. Its verdict was
SIGNOFF FAIL. On the routed database gatesim, equiv, rtl, structure,
crossings, size, placement, macros, grid, antenna, power, drc, corners,
parasitics, sdc, constrained, exceptions, design, bench, coverage, mutants and
goals pass; those of them that the verdict lists as failed did so only because
signoff/pending still carried their rows from before routing, and the rows are
gone now. What the routed design misses stands in signoff/pending with its
figure and cause:

- slack: setup −265.4 ps at SS on 299 endpoints, hold −96.8 ps at FF on 138
  endpoints (both modes share the hold misses);
- clocks: clock slew up to 236.9 ps at TT on 244 clock pins (limit 60 ps);
- electrical: slew over 0.32 ns on 518 pins at SS, one pin 0.6 fF over its
  capacitance limit;
- routing and lvs: one short on M2 among three nets and two spacing markers to
  the rails, left by the router's bound of four passes (now eight);
- ir: 3.78% drop on VDD and 4.73% on VSS against 3%;
- own clock report: verdict port registers up to 39.5 ps from the mean
  core_clk arrival against 30 ps (key `port_window`).

The slack, clock slew and electrical misses come from the global-route stage,
where that run repaired nothing. flow/post_grt.tcl, now the flow's
`POST_GLOBAL_ROUTE_TCL`, buffers the clock loads that the router made slow,
then repairs slew, capacitance, setup and hold at global-route parasitics
(run full-pass-p7: setup −377.5 to −8.9 ps, hold −122.1 to +8.4 ps, flow
estimates). That database, routed to GDS, still missed setup by 94.2 ps at SS
on 170 endpoints by signoff, because the detailed route lengthened the
crossbar's bank request nets. An ECO on the routed database was tried and
dropped (run eco-route-p8): buffering with a reroute made the router redo
every net, and the resizer's threshold-voltage swaps left 1,426 nets without
wires, so the setup it seemed to meet was timed on unrouted nets. The IR drop came
from the 20 banks' current carried sideways by a sparse M8 and M9 mesh; with
twice the strap density on both (they carry no signals), the routed
database of full-pass-base, given the new grid, drops 2.60% on VDD and 2.32%
on VSS in an `analyze_power_grid` run with the same feed points and instance
powers (run full-pass-eco, section Grid).

Outline at RTL freeze (run place-verdict-region, flow variant `p3`): the
outline script counts 6,506 um2 of cells (every flop at the area of its scan
flop) and 28,090 um2 of macros (20 banks of 16.72 x 84.00 um). At 48%
utilization the core is 72,075 um2, 381.35 x 189.00 um (700 rows), and the die
385.67 x 193.32 um, 74,557 um2. The final database of run full-pass-base has
the same outline, 48,826 cells and 50.8% utilization.

Figures below name their run. Those of run full-pass-base come from commit
`101fc4a` (sign-off on the final database with extracted parasitics, and the
own checks with signoff's SPEF of each corner); bench, coverage and mutant
figures come from the same sign-off run. Paths through the SRAM rest on its
typical-only timing view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, setup at SS | 833 ps, 25 ps uncertainty, 5% OCV | −265.4 ps on 299 endpoints (func); met in shift; with flow/post_grt.tcl −94.2 ps on 170 endpoints, met at TT and FF (variant p7, signoff `--only`) | signoff `slack`, run full-pass-base; run full-pass-p7 |
| Hold | 8 ps uncertainty, at FF | −96.8 ps on 138 endpoints in both modes; with flow/post_grt.tcl −1.2 ps on one endpoint (variant p7, signoff `--only`) | signoff `slack`, run full-pass-base; run full-pass-p7 |
| Throughput | one descriptor per cycle (100%) | 100% | bench run `workload`, sign-off `bench` |
| Descriptor to verdict | 15 cycles or fewer | 13 cycles | bench run `workload` |
| Bank read latency | 7 cycles or fewer, equal for every bank | 6 cycles for all 20 banks; worst stage slack −182.2 ps at SS (bank 1, crossbar address register) | `make own-latency` in run full-pass-base |
| Payload register stages | exactly two on every bit | two on all 1,088 bits | layout report, run full-pass-base |
| Bank count and size | 14 to 20 banks, nearest 48,000 cells | 20 banks; 35,411 cells synthesized, 48,826 in the final database | sign-off `size`, layout report, run full-pass-base |
| Utilization | 48% at start | 48% at the floorplan, 50.8% final (cells 8,229 um2 by signoff, macros 28,090 um2, core 72,075 um2) | run full-pass-base |
| Outline | about twice as wide as tall | die 385.67 x 193.32 um, core 381.35 x 189.00 um | run full-pass-base |
| Vt mix | SLVT at most 28% of cells | 6.5% | layout report, run full-pass-base |
| Scan | 16 chains, no chain across a domain | 16 chains of 610 to 756 flops (11,939 flops), ordered by clock leaf; shift simulation of the final netlist passes | run full-pass-base |
| Clock gating | throughout | every wide register group with an enable but the verdict queue's head; test enable on `scan_en` | specification, section Clocks, resets and modes |
| Signal layers | M1 to M7, M8 and M9 power only | signals on M2 to M7, none above M7 | signoff `routing`, layout report, run full-pass-base |
| Static IR drop | 3% per rail | VDD 3.78%, VSS 4.73% (open) | signoff `ir`, run full-pass-base |
| Clock skew, SRAM clock lead, payload row skew, port window | 30 ps port window, 25 ps lead at FF, 10 ps row skew at FF | SRAM lead 29.3 ps at least at FF (met); payload row skew 6.9 ps at FF (met); port window: verdict registers 32.7 ps at FF and 39.5 ps at SS (open), others within 23 ps; signoff's port skew passes (39.5 ps against 41.65); core_clk skew 136 ps at FF | `make own-clock` and signoff `clocks`, run full-pass-base |
| DRC, LVS, antennas | clean | drc and antenna pass; lvs and routing: one M2 short (open) | signoff, run full-pass-base |
| Logic | equivalent to the RTL, crossings listed | equiv, rtl, gatesim, structure, crossings pass on the final database | signoff, run full-pass-base |
| Coverage | 90% of lines and branches | passes | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |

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
database. `.ci/run` installs what it needs and calls it.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | all ten runs of the top-level testbench on the RTL |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model` | both Murphi models, and the deliberate breaks that each must catch |
| `make synth floorplan place cts route finish` | the flow stages, in `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, `signoff run signoff/srt_slice.toml` (both modes, every check), then the scan shift simulation of the final netlist and the own checks |
| `make own-checks` | the project's own layout, clock, bank latency and four-state checks |
| `make power-sources` | regenerates `signoff/power_sources.toml`, the bump feed points of the drop analysis |
| `make scan-sim`, `make scan-selftest` | scan shift simulation and its bad-input test |

`NUM_BANKS` defaults to 20. The build folder `build/` is made by the flow and
is never committed.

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
