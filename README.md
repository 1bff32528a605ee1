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

**Status: not signed off.** The layout is R39, the RTL of commit faaf7b7,
whose arbiter sends a lone slot beside busy queues within 12 link cycles at
every alignment of the ready pattern (record `runs/idle_latency.rst`). Its
whole sign-off, S23, ran in the build folder on the flow's own result and
ended SIGNOFF OPEN: 27 checks passed, setup and hold are met in every mode
and corner, and the drop's `tool:` row is the only item open. CI on a clean
clone rebuilt R39's final DEF byte for byte. No release run from a clean
clone was made for it. Release 1.3 (commit cc0edd2, layout R31, record
`runs/release_1_3.rst`) is the last release. Two items stay open in
`signoff/pending`, the drop's `tool:` row and the pulse limit:

- Static IR drop, a `tool:` row. The sign-off's drop check counts each macro
  at its Liberty power plus the limits' `macro_mw` (1.5 mW for each 128x64
  and 4 mW for each 256x256 macro), where the specification's drop budget
  takes those figures alone, and it has no setting that counts a macro at a
  stated power. It reads 4.19% on VDD and 4.47% on VSS (3.87% and 4.44% on
  R32) on R39 (run S23). The project's own check stands in: `make
  report-drop-budget`, with the macros at the specification's powers alone,
  gives 2.62% on VDD (16.54 mV) and 2.03% on VSS (12.84 mV) on R39 and fails
  above 3% (run V39). The block thus takes 2.62% of the 3% budget from the
  bump landings to its cells, which leaves 0.38% (2.4 mV) on VDD and 0.96%
  (6.1 mV) on VSS to the chip's supply up to the bumps.
- The rate-change run with routed delays on R39 sees the link root's
  shortest phases at 365.49 ps (low, SS) and 369.12 ps (high, FF) against
  370.35 ps, in steady cycles as in changes (run V38); release 1.3's layout
  gave 363.91 and 369.08 ps (run V23), and no flit is lost or corrupted. Rise
  and fall delays on the clock path to the root differ, with the falling
  edge late at SS and the rising one late at FF, and no master of the path's
  four cells makes them equal at both corners (runs V15 and V40). The root
  stage picks the full-rate clock gate's master on the routed design, where
  a tenth of a picosecond decides the FF figure.

The setup miss at the head of scan chain 14 and the 13-cycle idle latency of
R32 are mended, and their pending rows are gone. Release 1.3's run, S17, ended
SIGNOFF OPEN with the drop alone open. Release 1.2 was commit 4806516 (layout
R26, sign-off S13), release 1.1 commit 9bb9292 (R23, S11) and release 1.0
commit 50833a2 (R21, S04).

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R39 is the layout of the mended RTL, built at 8 threads in the build
folder from the build inputs of commit dae7fa7, where the project's checks
(V39) and the whole sign-off (S23) ran on it. Rerun from the ECO stage with
the flow of commit 939cb33, whose ECO and root stages share one routing
procedure, it gave the same final DEF byte for byte. The rate-change runs with
routed delays (V38) ran on its routed database, and the sign-off's function
checks on the final bench in V37. The figures of R32 stand beside them in
`runs/idle_latency.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | +9.4 ps in func_full and func_half at a queue RAM data input; scan +140.4 ps | S23 |
| Hold, every mode, fast corner (sign-off) | 0 | +11.6 ps in scan at a queue RAM data input; +12.0 ps in the functional modes | S23 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | +8.8 / +8.8 / +124.7 ps | R39 |
| Hold WNS at FF, every mode (flow, extracted) | 0 | +12.5 ps | R39 |
| Hold at the macro inputs at FF, functional / scan | met | +14.5 / +12.7 ps | R39 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R39, S23 |
| Link insertion delay, full / half rate | 380 ps | 335.1 / 330.1 ps | R39, V39 |
| Fabric / ring insertion delay | 380 ps | 232.9 / 313.8 ps | R39, V39 |
| Skew, link / fabric / ring, macros included | 60 ps | 22.6 / 16.0 / 6.6 ps | R39, V39 |
| Clock gating of the RAM clocks | every pin | 44 of 44 pins behind a gate of their own, 2.4 to 12.4 um away; gate setup +17.6 ps (SS), hold +100.5 ps (FF) | V39 |
| Static IR drop as the sign-off counts the macros, VDD / VSS | 3% | 4.19 / 4.47% (open, `tool:` row) | S23 |
| Static IR drop with the specification's macro powers alone (own check, stands in) | 3% | 2.62 / 2.03% | V39 |
| Power on the sustained workload | none | 219.8 mW, of which 157.1 mW in the macros with the limits' 46 mW, which the sign-off adds to the instances' | S23 |
| Die area | 45,790 to 45,810 um2 | 45,799 um2 (453.546 x 100.980 um) | R39 |
| Cells without taps and fillers | about 80,000 | 89,911 (62,329 synthesized) | S23 |
| Utilization, aspect | 63%, about 4.5:1 | 66.1% routed, 4.57 | R39 |
| SLVT share | at most 32% | 22.5% | V39 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% at both rates | S23, V37 |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 11 | S23, V37 |
| Idle latency beside one queue written at its largest (`bench_idle_latency_beside_cycles`) | at most 12 | 10, every ready phase | S23, V37 |
| Idle latency beside two queues written at their largest (`bench_idle_latency_both_cycles`) | at most 12 | 12, every ready phase at both rates | S23, V37 |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | V37 |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `single` |
| Rate-change gap, zero delay / SS / FF netlist run | 48 half-rate cycles | 25.5 / 26.5 / 26.0 | V39, V38 |
| Shortest muxed-clock pulse at the root, zero delay / SS / FF | 370.35 ps | 370.35 / 365.49 / 369.12 ps (open; release 1.3: 363.91 / 369.08) | V39, V38 |
| Halves checked by the reference model, errors, zero delay / SS / FF | 0 errors | 11,268 / 11,224 / 11,266, 0 errors | V39, V38 |
| Coverage, lines / branches | 90% | 100% / 99.71% | V37 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 18 | V37 |

## RTL freeze

The RTL is frozen at commit faaf7b7. It was changed because a lone slot
beside two queues written with their largest write in every fabric cycle left
13 link cycles after the fabric edge that accepted it in about one sample of
6,500, against the 12 of the requirements (plan review row 36, record
`runs/idle_latency.rst`): the arbiter now counts the read cycle of a slot
into a queue with no eligible slot in its age, and sends a half that is not
full two cycles before the age limit when the slots of two or more queues
fill no code. The bench scenario `latency_both` fails on the RTL before it.
Until then it was frozen at commit 50e59b3, with the four repairs of plan
review rows 32 to 35 (record `runs/rtl_repairs.rst`), and before that at
commit b9add1b, the RTL of release 1.3. R39 is a new run of the whole flow
on the frozen RTL. R32's layout needed no ECO or metal patch outside the
flow's own stages, so none is left over for it; the root stage that picks
the clock gate's master on R39's routes is a stage of the flow. The outline
stays as it was fixed at the first freeze, at a core of 451.386 x 98.820 um
(8,359 sites by 366 rows, die 453.546 x 100.980 um), which 63% utilization at
4.5 to 1 gave from the RTL's measured area, widened to the narrowest strip
that holds the macro rows (aspect 4.57), and the limits hold the die area as
a goal. An RTL change needs a reason from a report, a review or a failing
test.

## Closed and open

Closed: the RTL of every unit; the testbench and reference model written from
the interface specification; two protocol models (runs V12 and V17, on releases 1.0 and 1.1);
the constraints of the three modes; the flow from synthesis to GDS with a
power grid of full M8 and M9 meshes, stacks on every RAM supply bar, an ECO
stage that takes out hold buffers the routed wires no longer need (on the
scan chain heads down to 30 ps of scan hold) and a root stage that picks the
full-rate clock gate's master on the routed design; the hand-off views (LEF,
Liberty of both functional modes at SS, TT and FF each in a session of its
own, netlist, SPEF, SDC by mode, pin order); 16 scan chains with a shift
simulation through each; the four-state reset run; equivalence of the final
netlist to the RTL; the rate-change netlist run with 100 changes each way;
insertion delay and skew in every domain; setup and hold in every mode at
both corners; the static drop at the specification's macro powers, judged by
the project's own check in place of the sign-off's (run V39); a clock gate at
every RAM clock pin, opened by the macro's enable or, for the write clocks,
by registers that every write implies; the faults of plan review rows 32 to
36, each with a bench scenario that fails on the RTL before its fix (runs V30
and V36). Plan review finding 12 (macro clocks early) is closed by the macro
input hold of each mode.

Open: the two items at the top, each in `signoff/pending` with its figure.
Beside them:

- Three grids were built against the drop as the sign-off counts it, and a
  fourth change (R26) keeps each rail piece of the queue RAM row within
  2.16 um of a stack (record `runs/ir_drop.rst`). As the sign-off counts the
  macros, what would meet 3% lies in the RAM row's current, not in the grid.
  Gating each RAM clock by its enable (R31) lowered the power so counted
  from 268.0 to 218.4 mW.
- Two mutants of the gating survive: a write gate's enable held high, and a
  read macro's enable pin held high behind its gate. Each is masked by the
  other enable, so no port shows it and the bench cannot catch it; a bench
  with checks at the RAM wrappers was not written. A third survivor, a bit of
  the I/O occupancy at a compare that reads only its top bit, is equivalent.
  The mutant figure is 27 of 30 (run V37).
- Review finding 28 stays open: a write offered as `fab_rst_n` asserts can
  reach the Gray write pointer inside its setup window, as before the gates.
- Review finding 33's second case (the settings handshake's round registers
  caught half in reset at one `clk_ring` edge) is mended by reading alone; no
  zero-delay run can show it, and no run covers it.
- In the four-state simulator the bench's slot compare lets unknown data
  through: with the write gates held shut in a scratch copy, it still
  printed BENCH PASS, and only the rule `write_gate_open` and the exit status
  caught it (run V21). The four-state simulator did not run the scenario
  `latency_both`.
- Control mutant 94 (the CONFIG link copy loading without a flit boundary)
  survives: the interface specification allows what it does (run V07).
  Control mutant 106 (the .cache queue's presence inverted in the arbiter's
  preference for full codes that carry every queue with a slot) survives on
  the same ground: it changes only which allowed full code is chosen, where
  the specification leaves the choice free (run V37); no test was added.
- The bench selects no window depth, so the scenarios run at a depth of 8
  alone; the depth-4 figures of run V29 and the depth-4 runs of the fabric
  reset scenario were made in scratch copies. The latency of `latency_both`
  was not measured at a depth of 4 after the mend.
- The 12-cycle latency beside two busy queues rests on the bench's samples
  (eight at each ready phase, both rates, at seeds 1 to 14, and 40 at each
  phase at 18 seeds in a scratch form) and on the argument of the record,
  not on a proof; at the reset age limit it is met with no cycle to spare.
- The flow's repair sessions load every mode at both corners at once, and
  the link clock is a generated clock at the rate mux. On R23 (run V18,
  `make report-scene-mix`) such a session reads every hold figure as the
  sign-off's sessions of one corner do, and the link outputs' setup up to
  4.6 ps worse, so the repairs err on the safe side there; another layout
  may differ.
- The own drop check's worst VDD pin rose from 13.10 mV (R32) to 16.54 mV
  (R39), at an end cap of the top row; the cause was not analysed.
- The flow's sessions pick the port budgets' reference register before the
  wires are read, where the sign-off reads the wires first. On R32 this
  launched the chain heads 5.3 ps early in the flow, and it reads scan hold
  at the queue RAM data inputs above the sign-off (R32: +14.2 against
  +0.04 ps). Reading the wires first (R37) cost setup at those inputs, so the
  chain heads keep a wider margin instead. On R39 the sign-off reads hold
  at the queue RAM data inputs at +11.6 ps and the flow at +12.7 ps.

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks. On a clean clone of commit aeee0dc
with an empty HOME and the flow held to four cores, CI passed 6 of 6 in 57
minutes and rebuilt R39's final DEF byte for byte: the function checks
(5 minutes) and the early sign-off on the placed DEF (7 minutes) beside the
flow's 40 minutes, then the layout checks of 17 minutes, whose slack item
passes. After the ECO and root stages came to share their routing, CI on
a clean clone of commit 60ffaee with an empty HOME, on its default cores,
passed 6 of 6 in 37 minutes (flow 20 minutes, layout checks 17) with the
same final DEF. The flow's thread count is fixed so that the layout
repeats.

## Using the repository

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command that CI runs: sign-off of lock, design, bench, coverage and mutants, then the early sign-off on the placed layout with its scan chains, which judges every mode's exceptions, scan ports and undriven inputs, beside the flow at full size through detailed route, two ECO rounds, the root stage and fill; then side by side the floorplan check, equivalence of the final netlist and the sign-off's placement, macro, grid, routing and slack checks |
| `make place` | synthesis, floorplan, scan, power grid and placement, into `build/flow` |
| `make route` | on to clock tree, global and detailed route |
| `make final` | on to the two ECO rounds, the root stage and fill |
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
