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

![Routed layout](doc/images/frejus_ftx_routed.png)

The placed layout is in `doc/images/frejus_ftx_placed.png` and the congestion
map of the global route in `doc/images/frejus_ftx_congestion.png`, both drawn
by `make picture` from run R15.

**Status: not signed off.** The block is routed to GDS and the views build.
The whole sign-off command was run on the routed layout in all three modes at
the slow and fast corners (run S03, on the layout of run R15): every check
passes but two, which stand in `signoff/pending` with their figures. The
static IR drop is 20% against 3%, and one fabric input misses setup into a
queue RAM by 0.27 ps. The RTL is frozen (below).

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R15 is the layout of commit d080717 (RTL of commit 2632b08), built by
`make views gds` at 8 threads; S03 is the whole sign-off command on it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | -0.27 ps, one endpoint into a queue RAM (open) | S03 |
| Hold, every mode, fast corner (sign-off) | 0 | met | S03 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | +1.6 / +1.6 / +201.4 ps | R15 |
| Hold WNS at FF, functional / scan (flow, extracted) | 0 | +13.8 / +5.4 ps | R15 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R15, S03 |
| Link insertion delay, full and half rate | 380 ps | 310.7 ps | R15, V06 |
| Fabric / ring insertion delay | 380 ps | 219.9 / 338.6 ps | R15 |
| Skew, link / fabric / ring, macros included | 60 ps | 20.5 / 13.0 / 7.2 ps | R15 |
| Macro clock pins early | about 30 ps | balanced, -11.8 to +5.6 ps (open) | V06 |
| Static IR drop, VDD / VSS | 3% | 20.06 / 19.80% (open) | S03 |
| Power on the sustained workload | none | 267.3 mW | S03 |
| Cells without taps and fillers | about 80,000 | 89,595 (61,936 synthesized) | R15 |
| Utilization, aspect | 63%, about 4.5:1 | 65.9% routed (60.8% planned), 4.57 | R15 |
| SLVT share | at most 32% | 21.0% | R15 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | bench |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 | bench |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | bench |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `timeout` |
| Rate-change gap, bench / netlist run | 48 half-rate cycles | 23.5 / 26.0 | bench, V06 |
| Shortest muxed-clock pulse, netlist run | 370.35 ps | 370.35 ps | V06 |
| Coverage, lines / branches | 90% | 99.65% / 99.69% | S03 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | S03 |

## RTL freeze

The RTL is frozen at commit 2632b08: the runs R13 to R15 and S01 to S03 called
for no further RTL change. The outline is fixed with it, at a core of
451.386 x 98.820 um (8,359 sites by 366 rows, die 453.546 x 100.980 um), which
63% utilization at 4.5 to 1 gave from the frozen RTL's measured area, widened
to the narrowest strip that holds the macro rows (aspect 4.57). From now on an
RTL change needs a reason from a report, a review or a failing test.

## Closed and open

Closed: the RTL of every unit with the replay timeout and the settings that
outlive a ring reset; the testbench and reference model written from the
interface specification; two protocol models; the constraints of the three
modes; the flow from synthesis to GDS and the hand-off views (LEF, Liberty at
SS, TT and FF each in a session of its own, netlist, SPEF, SDC by mode, pin
order); 16 scan chains with a shift simulation through each; the four-state
reset run; equivalence of the final netlist to the RTL; the rate-change
netlist run with 100 changes each way; insertion delay and skew in every
domain. In S03 every sign-off check passed but the two below.

Open, each in `signoff/pending`:

- Static IR drop of 20% against 3%, with the grid fed at 40 um bump points
  (an assumption of the project, since the specification names no bump
  pitch). The drop is spread over the block (74% of the cells above 3%) and
  worst at the queue RAMs, whose supply bars keep a stack to M9 on one bar in
  four. The grid needs wider M8 and M9 straps and a stack on every RAM bar.
- Setup misses by 0.27 ps on one fabric input into a queue RAM, through the
  hold buffers that the RAMs' 50 ps input hold needs.
- The macro clock pins are balanced with the registers, not 30 ps early (plan
  review finding 12): an early write clock cost 91 ps of setup on the fabric
  inputs in trial C03.

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants; the flow at full size through detailed route, ECO and fill; the floorplan check; equivalence of the final netlist; the early sign-off on the final DEF; the sign-off's placement, macro, grid, routing and slack checks |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make final` | on to the ECO stage and fill |
| `make views gds` | on to GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders |
| `make picture` | the placed and routed pictures and the congestion map in `doc/images` |
| `make signoff` | everything from nothing, the project's checks and the whole sign-off command (about 40 GB, outside CI) |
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
