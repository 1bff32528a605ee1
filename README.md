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

**Status: not signed off.** Release 1.3 is commit cc0edd2, whose layout is
R31 (RTL of commit b9add1b, with every RAM clock gated by its enable); its
release run from a clean checkout is recorded in `runs/release_1_3.rst`, and
the change from release 1.2 in `runs/ram_clock_gates.rst`. Two items stay
open in `signoff/pending`:

- Static IR drop, a `tool:` row. The sign-off's drop check counts each macro
  at its Liberty power plus the limits' `macro_mw` (1.5 mW for each 128x64
  and 4 mW for each 256x256 macro), where the specification's drop budget
  takes those figures alone, and it has no setting that counts a macro at a
  stated power. With the RAM clocks gated it reads 4.44% on VDD and 4.46% on
  VSS on R31 (run S17; 5.25% and 5.18% on R26). The project's own check
  stands in: `make report-drop-budget`, with the macros at the
  specification's powers alone, gives 2.95% on VDD (18.58 mV) and 2.48% on
  VSS (15.59 mV) on R31 and fails above 3% (run V24). The block thus takes
  2.95% of the 3% budget from the bump landings to its cells, which leaves
  0.05% (0.3 mV) on VDD and 0.52% (3.3 mV) on VSS to the chip's supply up to
  the bumps.
- The rate-change run with routed delays on R31 sees the link root's low
  phase at 363.91 ps (SS) and 369.08 ps (FF) against 370.35 ps, in steady
  cycles as in changes, from unequal rise and fall delays on the clock path
  (run V23), as on R23 and R26 (runs V14, V20); no flit is lost or
  corrupted. With the 740.7 ps period both phases reach 370.35 ps only with
  equal rise and fall delays, and no other drive strength or threshold of
  the four cells on that path gives them (run V15, `make report-root-duty`).

The release run of 1.3 (`make signoff` from a clean clone of commit
cc0edd2, 1 hour 46 minutes) rebuilt R31's final DEF byte for byte, passed
the project's checks (V24, the drop check and the new RAM clock gate check
included) and ended its whole sign-off, S17, SIGNOFF OPEN: 26 checks passed
and the drop's `tool:` row alone is open. Release 1.2 was commit 4806516
(layout R26, sign-off S13), release 1.1 commit 9bb9292 (R23, S11) and
release 1.0 commit 50833a2 (R21, S04).

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R31 is the layout of release 1.3 (commit cc0edd2), built at 8
threads; its release run rebuilt it byte for byte and ran the project's
checks (V24) and the whole sign-off (S17). The rate-change run with routed
delays was taken on R31 in another build folder (V23). The figures of
release 1.2 (R26) stand beside them in `runs/ram_clock_gates.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | +12.12 ps | S17 |
| Hold, every mode, fast corner (sign-off) | 0 | +4.74 ps | S17 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | +4.1 / +4.1 / +145.3 ps | R31 |
| Hold WNS at FF, functional / scan (flow, extracted) | 0 | +14.6 / +5.6 ps | R31 |
| Hold at the macro inputs at FF, functional / scan | met | +20.5 / +5.6 ps | R31 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R31, S17 |
| Link insertion delay, full / half rate | 380 ps | 336.4 / 328.6 ps | R31 |
| Fabric / ring insertion delay | 380 ps | 267.2 / 317.8 ps | R31 |
| Skew, link / fabric / ring, macros included | 60 ps | 21.1 / 15.5 / 10.3 ps | R31 |
| Clock gating of the RAM clocks | every pin | 44 of 44 pins behind a gate of their own, 2.5 to 11.7 um away; gate setup +33.0 ps (SS), hold +105.5 ps (FF) | V24 |
| Static IR drop as the sign-off counts the macros, VDD / VSS | 3% | 4.44 / 4.46% (open, `tool:` row) | S17 |
| Static IR drop with the specification's macro powers alone (own check, stands in) | 3% | 2.95 / 2.48% | V24 |
| Power on the sustained workload | none | 218.4 mW, with the limits' 46 mW of macro power, which the sign-off adds to the instances' | S17 |
| Die area | 45,790 to 45,810 um2 | 45,799 um2 (453.546 x 100.980 um) | R31 |
| Cells without taps and fillers | about 80,000 | 87,302 (62,438 synthesized) | S17 |
| Utilization, aspect | 63%, about 4.5:1 | 65.6% routed, 4.57 | S17 |
| SLVT share | at most 32% | 20.9% | V24 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | S17 |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 | S17 |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | S17 |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `timeout` |
| Rate-change gap, zero delay / SS / FF netlist run | 48 half-rate cycles | 25.5 / 26.5 / 26.0 | V24, V23 |
| Shortest muxed-clock pulse at the root, zero delay / SS / FF | 370.35 ps | 370.35 / 363.91 / 369.08 ps (open) | V24, V23 |
| Halves checked by the reference model, errors, zero delay / SS / FF | 0 errors | 11,254 / 11,238 / 11,266, 0 errors | V24, V23 |
| Coverage, lines / branches | 90% | 99.65% / 99.69% | S17 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 19 | S17 |

## RTL freeze

The RTL is frozen at commit b9add1b. Until then it was frozen at commit
2632b08. It was changed because the drop and power reports of
release 1.2 (runs D01, D07 and D11) showed that the 44 RAM clock pins, which
took an edge in every cycle, drew most of the block's power as the sign-off
counts it, while the requirements ask for clock gating throughout. Each RAM
clock is now gated (`doc/ram_clock_gates.rst`), after a review of the
proposal and one of the change (review findings 21 to 31). The second review
also found, by simulation at more seeds than the bench lists, that a fabric
reset could send a slot twice; the same commit fixes it (finding 27). The
outline stays as it was fixed at the first freeze, at a core of 451.386 x
98.820 um (8,359 sites by 366 rows, die 453.546 x 100.980 um), which 63%
utilization at 4.5 to 1 gave from the RTL's measured area, widened to the
narrowest strip that holds the macro rows (aspect 4.57), and the limits hold
the die area as a goal. An RTL change needs a reason from a report, a review
or a failing test.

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
mode at both corners; the static drop at the specification's macro powers,
judged by the project's own check in place of the sign-off's (run V24); a
clock gate at every RAM clock pin, opened by the macro's enable or, for the
write clocks, by registers that every write implies (runs V24 and S17). Plan
review finding 12 (macro clocks early) is closed by the macro input hold of
each mode.

Open: the two items at the top, each in `signoff/pending` with its figure.
Beside them:

- Three grids were built against the drop as the sign-off counts it, and a
  fourth change (R26) keeps each rail piece of the queue RAM row within
  2.16 um of a stack (record `runs/ir_drop.rst`). As the sign-off counts the
  macros, what would meet 3% lies in the RAM row's current, not in the grid.
  Gating each RAM clock by its enable (R31) lowered the power so counted
  from 268.0 to 218.4 mW, and the drop to 4.44% on VDD and 4.46% on
  VSS (S17), still above 3%.
- The own check's worst VDD pin on R31 is an end cap of the top row, at
  18.58 mV (2.95%), 0.32 mV under the limit, and its worst VSS pin the buffer
  behind a queue RAM's write gate (15.59 mV). On R26 they were 17.30 and
  11.60 mV: each RAM clock pin now has a gate and a BUFx16f beside it, in the
  row where the grid is weakest.
- The sign-off's setup slack on R31 is +12.12 ps and its hold slack +4.74 ps
  (S16, S17). The ECO's hold repair can leave a macro input under its margin
  where the channel beside the RAM pins is full, and the sign-off reads the
  fabric data paths into the queue RAMs about 7 ps faster than the flow does,
  so the ECO gives each such input a buffer of its own (record
  `runs/ram_clock_gates.rst`).
- Two mutants of the gating survive: a write gate's enable held high, and a
  read macro's enable pin held high behind its gate. Each is masked by the
  other enable, so no port shows it and the bench cannot catch it; a bench
  with checks at the RAM wrappers was not written. With them the mutant
  figure is 27 of 30 (29 of 30 in release 1.2; the other 28 mutants keep
  their verdicts).
- Review finding 28 stays open: a write offered as `fab_rst_n` asserts can
  reach the Gray write pointer inside its setup window, as before the gates.
- In the four-state simulator the bench's slot compare lets unknown data
  through: with the write gates held shut in a scratch copy, it still
  printed BENCH PASS, and only the rule `write_gate_open` and the exit status
  caught it (run V21).
- Control mutant 94 (the CONFIG link copy loading without a flit boundary)
  survives: the interface specification allows what it does (run V07).
- The flow's repair sessions load every mode at both corners at once, and
  the link clock is a generated clock at the rate mux. On R23 (run V18,
  `make report-scene-mix`) such a session reads every hold figure as the
  sign-off's sessions of one corner do, and the link outputs' setup up to
  4.6 ps worse, so the repairs err on the safe side there; another layout
  may differ.

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks. CI took 40 minutes on a clean
clone of commit 43605c3 with an empty HOME (record `runs/release_1_3.rst`):
the flow's 23 minutes and then the sign-off's layout checks of 16 minutes,
one after the other, and rebuilt R31's final DEF byte for byte. That is over
the 30 minutes it once took; both steps are needed to judge a landing, and
the flow's thread count is fixed so that the layout repeats.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants, then the early sign-off on the placed layout with its scan chains, which judges every mode's exceptions, scan ports and undriven inputs, beside the flow at full size through detailed route, two ECO rounds and fill; then side by side the floorplan check, equivalence of the final netlist and the sign-off's placement, macro, grid, routing and slack checks |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make final` | on to the two ECO rounds and fill |
| `make views gds` | on to GDS, LEF, Liberty, netlist, SPEF, SDC and pin orders |
| `make picture` | the placed and routed pictures and the congestion map in `doc/images` |
| `make drop-map DROP_RUN=build/signoff/NAME` | the drop maps of both rails from a sign-off run |
| `make signoff` | everything from nothing, the project's checks and the whole sign-off command (about 40 GB, outside CI) |
| `make checks` | the project's own checks: scan shift, four-state reset, SLVT share, insertion and skew, equivalence, rate-change netlist run, the RAM clock gates, and the drop check at the specification's macro powers |
| `make check-ram-gates` | each of the 44 macro clock pins reached from a gate of its own through buffers alone, with the gate's setup met at SS and its hold at FF |
| `make check-rate-change-sdf` | the rate-change run with routed delays at SS and FF (about 25 minutes a corner) |
| `make report-root-duty` | rise and fall delays on the full-rate path to the link root at SS and FF, and what other masters of its cells would give |
| `make report-drop-budget` | the static drop of the last routed database in the layout tool's analysis, with the workload's activity from a netlist run and the macros counted as the sign-off counts them and at the specification's powers alone; fails when a rail drops more than 3% in the second count, the check that stands in for the sign-off's |
| `make drop-map-budget` | the drop maps of both rails from the drop report's count at the specification's macro powers |
| `make report-rail-cover` | how far each rail piece of the queue RAM row reaches from its stacks |
| `make trial-rail-stacks` | the drop of the last routed database with the row's rail stacks copied to more straps, for the drop analysis alone |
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
- `doc/ram_clock_gates.rst`: the clock gate at each RAM clock pin, its enable and its hazards
- `doc/model_checking.rst`: the protocol models and their findings
- `runs/index.rst`: every run that decided something
