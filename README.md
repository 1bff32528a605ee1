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

**Status: not signed off.** The layout is R32, the RTL of commit 73a917b
with four faults of release 1.3 mended (record `runs/rtl_repairs.rst`); its
whole sign-off, S18, ran in the build folder on the flow's own result, and CI
on a clean clone rebuilt R32's final DEF byte for byte. No release run from a
clean clone was made for it. Release 1.3 (commit cc0edd2, layout R31, record
`runs/release_1_3.rst`) is the last release. Four items stay open in
`signoff/pending`:

- Static IR drop, a `tool:` row. The sign-off's drop check counts each macro
  at its Liberty power plus the limits' `macro_mw` (1.5 mW for each 128x64
  and 4 mW for each 256x256 macro), where the specification's drop budget
  takes those figures alone, and it has no setting that counts a macro at a
  stated power. It reads 3.87% on VDD and 4.44% on VSS on R32 (run S18;
  4.44% and 4.46% on R31). The project's own check stands in:
  `make report-drop-budget`, with the macros at the specification's powers
  alone, gives 2.08% on VDD (13.10 mV) and 1.98% on VSS (12.50 mV) on R32
  and fails above 3% (run V31). The block thus takes 2.08% of the 3% budget
  from the bump landings to its cells, which leaves 0.92% (5.8 mV) on VDD
  and 1.02% (6.4 mV) on VSS to the chip's supply up to the bumps.
- Setup in `func_half` at SS misses by 1.1 ps at one endpoint in the
  sign-off (S18): the head of scan chain 14, from `scan_in[14]` through its
  port buffer and eight hold buffers into a fabric register's scan input,
  where the flow reads +16.9 ps. The hold buffers serve scan-mode hold, and
  an ECO that searched the chain heads for spare ones found none (R34). In
  the functional modes `scan_en` holds every chain in capture, so the path
  carries no data there.
- The rate-change run with routed delays on R32 sees the link root's low
  phase at 361.90 ps (SS) and 368.54 ps (FF) against 370.35 ps, in steady
  cycles as in changes, from unequal rise and fall delays on the clock path
  (run V33), as on R23, R26 and R31 (runs V14, V20, V23); no flit is lost or
  corrupted. With the 740.7 ps period both phases reach 370.35 ps only with
  equal rise and fall delays, and no other drive strength or threshold of
  the four cells on that path gives them (run V15, `make report-root-duty`).
- The idle latency with both other queues backlogged is 13 link cycles in
  one of 180 samples at seeds 3 and 19 of the bench's latency run (run V28),
  against 12; the listed seed measures 12. The age wait, the four stages from
  the arbiter to the port and the 20-in-27 ready pattern leave no cycle in
  that alignment (plan review row 36). The RTL of release 1.3 does the same.

S18 ended SIGNOFF FAIL on the setup item above, which it read before the
item was listed; every other check passed but the drop's `tool:` row. Release
1.3's run, S17, ended SIGNOFF OPEN with the drop alone open. Release 1.2 was
commit 4806516 (layout R26, sign-off S13), release 1.1 commit 9bb9292 (R23,
S11) and release 1.0 commit 50833a2 (R21, S04).

## Targets and results

The figures below come from the runs named in the last column; records are in
`runs/`. R32 is the layout of the repaired RTL, built at 8 threads in the
build folder, where the project's checks (V31) and the whole sign-off (S18)
ran on it; the rate-change run with routed delays (V33) ran there too, and
the sign-off's function checks on the final bench in V32. The figures of
release 1.3 (R31) stand beside them in `runs/rtl_repairs.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, slow corner (sign-off) | 0 | -1.1 ps at the head of scan chain 14 in func_half (open); every other mode and corner +12.9 ps or more | S18 |
| Hold, every mode, fast corner (sign-off) | 0 | +0.04 ps in scan at a queue RAM data input, where the flow reads +14.2 ps; +11.1 ps in the functional modes | S18 |
| func_full / func_half / scan setup WNS (flow, extracted) | 0 | +11.6 / +11.6 / +76.5 ps | R32 |
| Hold WNS at FF, every mode (flow, extracted) | 0 | +12.0 ps | R32 |
| Hold at the macro inputs at FF, functional / scan | met | +22.5 / +14.2 ps | R32 |
| Router markers, DRC, LVS | 0 | 0, pass, pass | R32, S18 |
| Link insertion delay, full / half rate | 380 ps | 307.1 / 310.4 ps | R32, V31 |
| Fabric / ring insertion delay | 380 ps | 241.9 / 296.9 ps | R32, V31 |
| Skew, link / fabric / ring, macros included | 60 ps | 19.0 / 20.3 / 12.2 ps | R32, V31 |
| Clock gating of the RAM clocks | every pin | 44 of 44 pins behind a gate of their own, 2.2 to 13.0 um away; gate setup +39.0 ps (SS), hold +98.6 ps (FF) | V31 |
| Static IR drop as the sign-off counts the macros, VDD / VSS | 3% | 3.87 / 4.44% (open, `tool:` row) | S18 |
| Static IR drop with the specification's macro powers alone (own check, stands in) | 3% | 2.08 / 1.98% | V31 |
| Power on the sustained workload | none | 217.0 mW, of which 157.1 mW in the macros with the limits' 46 mW, which the sign-off adds to the instances' | S18 |
| Die area | 45,790 to 45,810 um2 | 45,799 um2 (453.546 x 100.980 um) | R32 |
| Cells without taps and fillers | about 80,000 | 89,606 (62,633 synthesized) | S18 |
| Utilization, aspect | 63%, about 4.5:1 | 65.8% routed, 4.57 | S18 |
| SLVT share | at most 32% | 20.9% | V31 |
| Sustained fill (`bench_ready_fill_pct`) | 100% | 100% | S18, V32 |
| Idle latency (`bench_idle_latency_cycles`) | at most 12 | 12 at the listed seed; 13 at seeds 3 and 19 (open) | V32, V28 |
| Idle latency beside one backlogged queue (`bench_idle_latency_beside_cycles`) | at most 12 | 12 | V32 |
| One backlogged queue at depth 8 | about 4 slots a cycle | 3.5 | V32 |
| Replay timeout | 2048 link cycles | replay 2046 to 2055 cycles after the last acknowledge | bench `single` |
| Rate-change gap, zero delay / SS / FF netlist run | 48 half-rate cycles | 25.5 / 26.0 / 26.0 | V31, V33 |
| Shortest muxed-clock pulse at the root, zero delay / SS / FF | 370.35 ps | 370.35 / 361.90 / 368.54 ps (open) | V31, V33 |
| Halves checked by the reference model, errors, zero delay / SS / FF | 0 errors | 11,254 / 11,264 / 11,250, 0 errors | V31, V33 |
| Coverage, lines / branches | 90% | 100% / 99.70% | V35 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 / 18 | V35 |

## RTL freeze

The RTL is frozen at commit 50e59b3, where the arbiter's two code masks
came from one function; synthesis gives the netlist of commit 73a917b, which
R32 was built from, byte for byte. Until then it was frozen at commit
b9add1b, the RTL of release 1.3. It was changed because a run of the block
from its ports against the interface specification and the requirements
found four faults of that RTL (plan review rows 32 to 35, record
`runs/rtl_repairs.rst`): a fabric reset during a PHY stall or a rate change
left the queues unread for good, a ring reset could replace or mix the
settings in use, a ring packet that straddled the node's return after a ring
reset was corrupted, and a lone slot beside one backlogged queue left after 13
link cycles. Each mend has a bench scenario that fails on the RTL of release
1.3. Before that it was frozen at commit 2632b08, with the RAM clocks ungated.
R32 is a new run of the whole flow on that RTL. Release 1.3's layout needed no
ECO or metal patch outside the flow's own stages, so none is left over for it.
The outline stays as it was fixed at the first freeze, at a core of 451.386 x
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
each way; insertion delay and skew in every domain; hold in every mode at
both corners, and setup but at one static chain head; the static drop at the
specification's macro powers, judged by the project's own check in place of
the sign-off's (run V31); a clock gate at every RAM clock pin, opened by the
macro's enable or, for the write clocks, by registers that every write
implies (runs V31 and S18); the four faults of plan review rows 32 to 35,
each with a bench scenario that fails on the RTL of release 1.3 (run V30).
Plan review finding 12 (macro clocks early) is closed by the macro input hold
of each mode.

Open: the four items at the top, each in `signoff/pending` with its figure.
Beside them:

- Three grids were built against the drop as the sign-off counts it, and a
  fourth change (R26) keeps each rail piece of the queue RAM row within
  2.16 um of a stack (record `runs/ir_drop.rst`). As the sign-off counts the
  macros, what would meet 3% lies in the RAM row's current, not in the grid.
  Gating each RAM clock by its enable (R31) lowered the power so counted
  from 268.0 to 218.4 mW; on R32 it reads 3.87% on VDD and 4.44% on VSS.
- Two mutants of the gating survive: a write gate's enable held high, and a
  read macro's enable pin held high behind its gate. Each is masked by the
  other enable, so no port shows it and the bench cannot catch it; a bench
  with checks at the RAM wrappers was not written. A third survivor, a bit of
  the I/O occupancy at a compare that reads only its top bit, is equivalent.
  The mutant figure is 27 of 30 (run V35).
- Review finding 28 stays open: a write offered as `fab_rst_n` asserts can
  reach the Gray write pointer inside its setup window, as before the gates.
- Review finding 33's second case (the settings handshake's round registers
  caught half in reset at one `clk_ring` edge) is mended by reading alone; no
  zero-delay run can show it, and no run covers it.
- In the four-state simulator the bench's slot compare lets unknown data
  through: with the write gates held shut in a scratch copy, it still
  printed BENCH PASS, and only the rule `write_gate_open` and the exit status
  caught it (run V21).
- Control mutant 94 (the CONFIG link copy loading without a flit boundary)
  survives: the interface specification allows what it does (run V07).
  Control mutant 104 (the .cache queue's presence inverted in the arbiter's
  preference for full codes that carry every queue with a slot) survives on
  the same ground: it changes only which allowed full code is chosen, where
  the specification leaves the choice free (run V35). It was drawn once the
  two code masks came from one function (commit 50e59b3); no test was added.
- The bench selects no window depth, so the scenarios run at a depth of 8
  alone; the depth-4 figures of run V29 and the depth-4 runs of the fabric
  reset scenario were made in scratch copies.
- The flow's repair sessions load every mode at both corners at once, and
  the link clock is a generated clock at the rate mux. On R23 (run V18,
  `make report-scene-mix`) such a session reads every hold figure as the
  sign-off's sessions of one corner do, and the link outputs' setup up to
  4.6 ps worse, so the repairs err on the safe side there; another layout
  may differ.
- The sign-off's hold slack on R32 is +0.04 ps, in scan mode at FF at a
  queue RAM data input (`u_queue_mem_ram_1_1` `wdata_in[25]`), where the
  flow reads +14.2 ps. The ECO gives a macro input a hold buffer of its own
  only under the flow's 10 ps margin, and the sign-off read this one 14 ps
  lower, twice the difference seen on R29.

CI stops at any router marker even where `signoff/pending` would list it,
which is stricter than the sign-off asks. On a clean clone of commit d7d7583
with an empty HOME, CI passed 6 of 6 in 28 minutes and rebuilt R32's final
DEF byte for byte: the function checks (4 minutes) and the early sign-off on
the placed DEF (5 minutes) beside the flow's 13 minutes, then the layout
checks of 15 minutes, whose slack item is open on its `signoff/pending` row.
The flow's thread count is fixed so that the layout repeats.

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
