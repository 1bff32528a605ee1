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

**Status: not signed off.** Release 1.0 is commit 50833a2, whose release run
rebuilt everything from a clean checkout and ran the project's checks and the
whole sign-off command (runs R21 and S04). In S04 the timing audits behind
the clocks, sdc, constrained and exceptions checks ran past their 60 minute
time-out on a shared machine, so those four have no result in S04 (they
passed in S03; CI's early run passed sdc, constrained and exceptions on the
same layout, and a rerun of the four had not finished at landing); every
other check passed but those below. CI passed from a clean clone of the
release code with an empty home folder. Three items stay open, each in
`signoff/pending` with its best figure:

- Static IR drop: 5.69% on VDD and 5.74% on VSS against 3% (run D04 on the
  release layout; 20.06% and 19.80% before the grid redesign). The drop is
  worst in the queue RAM row, which draws about 19 W/mm2 as the sign-off
  counts the RAMs, since it adds the specification's macro powers to the
  RAMs' Liberty clock-pin energy.
- The rate-change run with routed delays on the release layout sees the link
  root's low phase at 361.77 ps (SS) and 368.49 ps (FF) against 370.35 ps, in
  steady cycles as in changes, from unequal rise and fall delays on the clock
  path (run V11); no flit is lost or corrupted.
- One fabric port, `fab_mem_data[69]`, meets logic with no port buffer in
  S04: the clock-tree stage's setup repair took the buffer out, since the
  flow does not mark port buffers dont_touch.

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R21 is the release layout of commit 50833a2 (RTL of commit 2632b08),
built by `make signoff` at 8 threads; S04 is the whole sign-off command on it;
D04 its power and drop run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | +3.98 ps | S04 |
| Hold, every mode, fast corner (sign-off) | 0 | +6.8 ps | S04 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | +1.5 / +1.5 / +324.8 ps | R21 |
| Hold WNS at FF, functional / scan (flow, extracted) | 0 | +15.4 / +10.2 ps | R21 |
| Hold at the macro inputs at FF, functional / scan | met | +20.7 / +10.2 ps | R21 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R21, S04 |
| Link insertion delay, full / half rate | 380 ps | 305.6 / 311.2 ps | R21 |
| Fabric / ring insertion delay | 380 ps | 203.4 / 302.7 ps | R21 |
| Skew, link / fabric / ring, macros included | 60 ps | 31.1 / 17.9 / 15.6 ps | R21 |
| Static IR drop, VDD / VSS | 3% | 5.69 / 5.74% (open) | D04 |
| Power on the sustained workload | none | 267.8 mW | D04 |
| Die area | 45,790 to 45,810 um2 | 45,799 um2 (453.546 x 100.980 um) | R21 |
| Cells without taps and fillers | about 80,000 | 89,662 (62,135 synthesized) | R21 |
| Utilization, aspect | 63%, about 4.5:1 | 65.9% routed, 4.57 | R21 |
| SLVT share | at most 32% | 23.8% | R21 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | S04 |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 | S04 |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | S03 |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `timeout` |
| Rate-change gap, zero delay / SS / FF netlist run | 48 half-rate cycles | 25.5 / 26.0 / 27.0 | V10, V11 |
| Shortest muxed-clock pulse at the root, zero delay / SS / FF | 370.35 ps | 370.35 / 361.77 / 368.49 ps (open) | V10, V11 |
| Halves checked by the reference model, errors, zero delay / SS / FF | 0 errors | 11,254 / 11,274 / 11,270, 0 errors | V10, V11 |
| Coverage, lines / branches | 90% | 99.65% / 99.69% | S04 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 / 19 | S04 |

## RTL freeze

The RTL is frozen at commit 2632b08. The outline is fixed with it, at a core
of 451.386 x 98.820 um (8,359 sites by 366 rows, die 453.546 x 100.980 um),
which 63% utilization at 4.5 to 1 gave from the frozen RTL's measured area,
widened to the narrowest strip that holds the macro rows (aspect 4.57), and
the limits hold the die area as a goal. An RTL change needs a reason from a
report, a review or a failing test.

## Closed and open

Closed: the RTL of every unit; the testbench and reference model written from
the interface specification; two protocol models (run V12 on the release);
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

Open: the three items at the top, each in `signoff/pending` with its figure.
Beside them:

- A third grid, with wider M8 bar straps over the RAMs and more rail stacks
  in the narrow lane channels, was not built; its estimated gain is 4 to
  6 mV of the 36 mV.
- The limits' `macro_mw` is added by the sign-off to each macro's Liberty
  power, so the drop takes 8.7 mW for each 128x64 macro where the
  requirements take 1.5 mW; the limits cannot be changed here.
- Control mutant 94 (the CONFIG link copy loading without a flit boundary)
  survives: the interface specification allows what it does (run V07).

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants beside the flow at full size through detailed route, two ECO rounds and fill; then side by side the floorplan check, equivalence of the final netlist, the early sign-off on the final DEF and the sign-off's placement, macro, grid, routing and slack checks |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make final` | on to the two ECO rounds and fill |
| `make views gds` | on to GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders |
| `make picture` | the placed and routed pictures and the congestion map in `doc/images` |
| `make drop-map DROP_RUN=build/signoff/NAME` | the drop maps of both rails from a sign-off run |
| `make signoff` | everything from nothing, the project's checks and the whole sign-off command (about 40 GB, outside CI) |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, insertion and skew, equivalence, rate-change netlist run |
| `make check-rate-change-sdf` | the rate-change run with routed delays at SS and FF (about 25 minutes a corner) |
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
