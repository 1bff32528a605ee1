# Frejus-FTX

Frejus-FTX is the transmit flit assembler of one x16 CXL 3 / PCIe 6 port, built
in ASAP7 as one flat block, `frejus_ftx`, closed at 1.35 GHz on the link clock.
The transaction layer writes 16-byte slots into three queues (I/O, .mem,
.cache) on the fabric clock. A slot arbiter fills each half of a 256-byte flit
from the queue windows and the partner's credits, a packer merges the slots and
the header, and a CRC-64 and a three-way interleaved GF(2^8) FEC close the
flit. Flits leave to the PHY as 1024-bit halves and stay in a replay buffer of
four 256x256 macros until acknowledged. The queues are held in twenty
two-clock 128x64 macros, which also form the fabric-to-link crossing.

![Placed layout](doc/images/frejus_ftx_placed.png)

**Status: not signed off.** The RTL is complete at full size and passes all
twelve testbench runs, with coverage and mutants above their bars. The layout
is placed with scan and routes through the clock tree and global route; the
detailed route still leaves 16 router markers, so no GDS exists yet and the
sign-off command has not been run in full. Every open item is in
`signoff/pending`.

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. Bench figures are from `signoff run --only lock,design,bench` on the
RTL of the commit that this README lands with. R07 is placement of commit
8d6e641; R09 and R10 are the full flow of the same RTL with the grid of commit
9046300.

| Target | Limit | Measured | Run |
|---|---|---|---|
| func_full WNS at placement (ideal clocks) | about -37 ps or better | +31.0 ps | R07 |
| func_half WNS at placement | about -74 ps or better | +36.7 ps | R07 |
| scan WNS at placement | 10 ns period | +498.3 ps | R07 |
| func_full WNS after global route | 0 | +6.9 ps | R09 |
| Hold WNS at FF after global route | 0 | +10.0 ps | R09 |
| Global-route overflow | 0 | 0 | R07, R09 |
| Router markers | 0 | 16 | R10 |
| Cells as placed (no taps) | about 80,000 | 76,534 | R07 |
| Link insertion delay, full / half | 380 ps | 462.6 / 447.7 ps (missed) | R09 |
| Ring / fabric insertion delay | 380 ps | 415.8 (missed) / 208.0 ps | R09 |
| Skew, link / fabric / ring | 60 ps | 24.2 / 13.3 / 13.4 ps | R09 |
| Utilization, aspect | 63%, about 4.5:1 | 62.8%, 4.57 | R07 |
| SLVT share | at most 32% | 13.8% placed, 22.0% after global route | R07, R09 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | bench |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 | bench |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | bench |
| Rate-change gap, bench / netlist run | 48 half-rate cycles | 23.5 / 26.0 | bench, `check-rate-change` |
| Shortest muxed-clock pulse, netlist run | 370.35 ps | 370.35 ps | `check-rate-change` |
| Coverage, lines / branches | 90% | 99.65% / 99.69% | verification run |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 19 | verification run |
| Static IR drop, power, DRC, LVS | 3% each rail | not run | |

The coverage and mutant figures were taken on commit 9046300 with the bench
of this landing. The window depth is 8, which comes nearest 80,000 cells as
placed (runs/trial_placement.rst).

## Closed and open

Closed: the RTL of every unit, the testbench and reference model written from
the interface specification, two protocol models, the constraints of the three
modes (the early sign-off check passes on the placed DEF), the flow from
synthesis through global route, 16 scan chains with a shift simulation through
each, the four-state reset run, equivalence of the global-route netlist to the
RTL, and the rate-change netlist run with 100 changes each way.

Open: 16 router markers at three queue RAMs, and after them the ECO, fill, GDS,
views and the full sign-off run; link and ring insertion delay above 380 ps;
the replay timeout that the acknowledge model showed missing; the macro clock
pins set early (plan review finding 12); IR drop and power.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench and mutants, the flow through placement, the early sign-off on the placed DEF and the floorplan check |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make views` | on to ECO, fill, GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, insertion and skew, equivalence, rate-change netlist run |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, with the ASAP7 kit of the flow scripts. `build/` may be a link to a
folder elsewhere.

## Documents

- `doc/specification.rst`: the block specification (clocks, units, pipeline, memories, floorplan, margins)
- `doc/interface.rst`: ports, flit format, credits, replay, rate change, resets and registers
- `doc/integration.rst`: what the chip level provides and receives
- `doc/design_review.rst`: the plan review and the run that covers each finding
- `doc/model_checking.rst`: the protocol models and their findings
- `runs/index.rst`: every run that decided something
