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

**Status: not signed off.** The closed layout is R23, built from commit
4310b87 (RTL of commit 2632b08). The whole sign-off command on it, S10,
ended SIGNOFF OPEN: 27 checks passed and the static IR drop alone is open
(record `runs/closure.rst`, excerpts in `runs/signoff_excerpts.rst`).
Release 1.1 is commit 9bb9292 (record `runs/release_1_1.rst`): `make
signoff` from a clean clone rebuilt R23's final DEF and netlist byte for
byte, the project's checks passed (V16), and its whole sign-off S11 ended
SIGNOFF OPEN with the drop alone open. Release 1.0 was commit 50833a2
(layout R21, sign-off S04, record `runs/release.rst`).
Two items stay open, each in `signoff/pending` with its best figure:

- Static IR drop: 5.51% on VDD and 5.17% on VSS against 3% (run S10 on R23,
  after the third grid attempt; 5.69% and 5.74% on the layout of release
  1.0). The drop is worst in the lane channels of the queue RAM row, which
  draws about 19 W/mm2 as the sign-off counts the RAMs, since it adds the
  specification's macro powers to the RAMs' Liberty clock-pin energy. Two
  thirds of the worst drop is spread in M8 and M9, which are both filled.
  With the macros at the specification's powers alone, the project's own
  drop analysis gives 3.11% on VDD, at one clock leaf buffer 0.7 mV over,
  and 2.49% on VSS (run D06, `make report-drop-budget`); the sign-off has
  no setting that counts them so.
- The rate-change run with routed delays on R23 sees the link root's low
  phase at 362.51 ps (SS) and 368.86 ps (FF) against 370.35 ps, in steady
  cycles as in changes, from unequal rise and fall delays on the clock path
  (run V14); no flit is lost or corrupted. With the 740.7 ps period both
  phases reach 370.35 ps only with equal rise and fall delays, and no other
  drive strength or threshold of the four cells on that path gives them
  (run V15, `make report-root-duty`).

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R23 is the closed layout of commit 4310b87, built at 8 threads; S10
is the whole sign-off command on it, V13 the project's checks and V14 the
rate-change run with routed delays. D06 and V18 were taken on R23 as CI
rebuilt it, byte for byte, from a clean clone of commit bb6572f.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | +0.1 ps | S10 |
| Hold, every mode, fast corner (sign-off) | 0 | +5.5 ps | S10 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | -0.5 / -0.5 / +137.0 ps | R23 |
| Hold WNS at FF, functional / scan (flow, extracted) | 0 | +12.4 / +5.1 ps | R23 |
| Hold at the macro inputs at FF, functional / scan | met | +16.7 / +5.1 ps | R23 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R23, S10 |
| Link insertion delay, full / half rate | 380 ps | 320.5 / 317.6 ps | R23 |
| Fabric / ring insertion delay | 380 ps | 234.4 / 310.9 ps | R23 |
| Skew, link / fabric / ring, macros included | 60 ps | 19.2 / 14.9 / 10.5 ps | R23 |
| Static IR drop, VDD / VSS | 3% | 5.51 / 5.17% (open) | S10 |
| Static IR drop with the specification's macro powers alone (own analysis) | 3% | 3.11 / 2.49% | D06 |
| Power on the sustained workload | none | 266.6 mW: 220.6 mW in the instances (S09) and the limits' 46 mW of macro power, which the sign-off adds | S10 |
| Die area | 45,790 to 45,810 um2 | 45,799 um2 (453.546 x 100.980 um) | R23 |
| Cells without taps and fillers | about 80,000 | 88,195 (62,135 synthesized) | R23 |
| Utilization, aspect | 63%, about 4.5:1 | 65.6% routed, 4.57 | R23 |
| SLVT share | at most 32% | 19.1% | V13 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | S10 |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 | S10 |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | S03 |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `timeout` |
| Rate-change gap, zero delay / SS / FF netlist run | 48 half-rate cycles | 25.5 / 27.0 / 26.5 | V13, V14 |
| Shortest muxed-clock pulse at the root, zero delay / SS / FF | 370.35 ps | 370.35 / 362.51 / 368.86 ps (open) | V13, V14 |
| Halves checked by the reference model, errors, zero delay / SS / FF | 0 errors | 11,254 / 11,262 / 11,264, 0 errors | V13, V14 |
| Coverage, lines / branches | 90% | pass; 99.65% / 99.69% in S04, same RTL and bench | S10 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | S10 |

## RTL freeze

The RTL is frozen at commit 2632b08. The outline is fixed with it, at a core
of 451.386 x 98.820 um (8,359 sites by 366 rows, die 453.546 x 100.980 um),
which 63% utilization at 4.5 to 1 gave from the frozen RTL's measured area,
widened to the narrowest strip that holds the macro rows (aspect 4.57), and
the limits hold the die area as a goal. An RTL change needs a reason from a
report, a review or a failing test.

## Closed and open

Closed: the RTL of every unit; the testbench and reference model written from
the interface specification; two protocol models (runs V12 and V17, on releases 1.0 and 1.1);
the constraints of the three modes; the flow from synthesis to GDS with a
power grid of full M8 and M9 meshes, stacks on every RAM supply bar and an
ECO stage that takes out hold buffers the routed wires no longer need; the
hand-off views (LEF, Liberty of both functional modes at SS, TT and FF each in
a session of its own, netlist, SPEF, SDC by mode, pin order); 16 scan chains
with a shift simulation through each; the four-state reset run; equivalence of
the final netlist to the RTL; the rate-change netlist run with 100 changes
each way; insertion delay and skew in every domain; setup and hold in every
mode at both corners. Plan review finding 12 (macro clocks early) is closed by
the macro input hold of each mode.

Open: the two items at the top, each in `signoff/pending` with its figure.
Beside them:

- Three grids were built against the drop (record `runs/ir_drop.rst`); the
  third took the last sizes that M8 and M9 allow. What would meet 3% lies in
  the RAM row's current, not in the grid. Gating each RAM clock by its
  enable, which the frozen RTL does not do, would leave about 4.3% as the
  sign-off counts the macros (run D07, an estimate).
- The limits' `macro_mw` is added by the sign-off to each macro's Liberty
  power, so the drop takes 8.7 mW for each 128x64 macro where the
  requirements take 1.5 mW; the limits cannot be changed here. Run D06
  gives the drop both ways in the project's own analysis, which reads
  higher than the sign-off where both count the macros alike (5.95% against
  5.51% on VDD).
- The sign-off's setup slack on R23 is +0.1 ps: closed, with no margin left.
  The ECO's repairs are timed on estimated wires, which read about 10 ps
  better than the extracted ones at the queue RAM inputs; a larger ECO
  margin (R24) left 452 router markers and was not kept.
- Control mutant 94 (the CONFIG link copy loading without a flit boundary)
  survives: the interface specification allows what it does (run V07).
- The flow's repair sessions load every mode at both corners at once, and
  the link clock is a generated clock at the rate mux. On R23 (run V18,
  `make report-scene-mix`) such a session reads every hold figure as the
  sign-off's sessions of one corner do, and the link outputs' setup up to
  4.6 ps worse, so the repairs err on the safe side there; another layout
  may differ.

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks. CI took 43 minutes on a clean
clone of commit bb6572f on an idle machine (record `runs/closure.rst`): the
flow's 24 minutes and then the sign-off's routing check of 18 minutes, one
after the other. That is over the 30 minutes it once took; both steps are
needed to judge a landing, and the flow's thread count is fixed so that the
layout repeats.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants, then the early sign-off on the synthesized netlist, beside the flow at full size through detailed route, two ECO rounds and fill; then side by side the floorplan check, equivalence of the final netlist and the sign-off's placement, macro, grid, routing and slack checks |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make final` | on to the two ECO rounds and fill |
| `make views gds` | on to GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders |
| `make picture` | the placed and routed pictures and the congestion map in `doc/images` |
| `make drop-map DROP_RUN=build/signoff/NAME` | the drop maps of both rails from a sign-off run |
| `make signoff` | everything from nothing, the project's checks and the whole sign-off command (about 40 GB, outside CI) |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, insertion and skew, equivalence, rate-change netlist run |
| `make check-rate-change-sdf` | the rate-change run with routed delays at SS and FF (about 25 minutes a corner) |
| `make report-root-duty` | rise and fall delays on the full-rate path to the link root at SS and FF, and what other masters of its cells would give |
| `make report-drop-budget` | the static drop of the last routed database in the layout tool's analysis, with the workload's activity from a netlist run and the macros counted as the sign-off counts them, at the specification's powers alone, and with their clocks gated by their enables (an estimate) |
| `make report-scene-mix` | the slack of the last routed database by clock, with every mode and corner in one session (as the flow's repairs) and one a session (as the sign-off) |
| `make model` | the protocol models (outside CI; needs the Debian package rumur) |

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
names, with the ASAP7 kit of the flow scripts. `build/` may be a link to a
folder elsewhere.

## Documents

- `doc/specification.rst`: the block specification (clocks, units, pipeline, memories, floorplan, grid, margins)
- `doc/interface.rst`: ports, flit format, credits, replay, rate change, resets and registers
- `doc/integration.rst`: what the chip level provides and receives, and the hand-off views
- `doc/design_review.rst`: the plan review and the run that covers each finding
- `doc/model_checking.rst`: the protocol models and their findings
- `runs/index.rst`: every run that decided something
