==========================================
Static Drop and the Power Grid
==========================================

.. sectnum::

The layout of R15 passed every sign-off check but two in S03, and the larger
miss was the static drop: 20.06% of the supply on VDD and 19.80% on VSS,
against 3%. This record gives the diagnosis of that drop and each grid that
was tried against it.

Diagnosis
=========

R16 rebuilt the committed flow of R15 (commit fc9dcc3, which adds only the
die-area goal to the limits) from synthesis to the filled layout at 8
threads. Every stage figure repeated R15's exactly (setup +1.6 ps, hold
+13.8 ps, 89,595 cells). D01 is ``signoff run --only power,ir`` on it, which
took 17 minutes for the power and 3 for the two nets.

Power
-----

The power of D01 is split as the report gives it in the table below. The
macros draw three quarters of it.

============================= ==========
Part                          Power (mW)
============================= ==========
total                         267.3
internal                      186.2
switching                     30.3
leakage                       4.7
clock network                 10.9
sequential                    11.1
combinational                 39.4
macros                        205.8
============================= ==========

The largest instances in ``power/instances.tsv`` are the 20 queue RAMs, 7.18
to 7.45 mW each, then the 4 replay RAMs, 3.78 mW each, and then the leaf
buffers of the fabric clock tree at 0.05 mW each. A queue RAM's 7.0 mW of
internal power is its Liberty view's clock-pin energy, 1.345 pJ on each
edge of both its clocks, at 1.35 GHz on the read clock and 1.25 GHz on the
write clock, with no condition on its enables. The sign-off adds the
specification's 1.5 mW and 4 mW to each macro on top of that, so a queue
RAM counts 8.7 mW and a replay RAM 7.8 mW, where the specification's drop
budget takes 1.5 mW and 4 mW (see Open items). The 20 queue RAMs
(174 mW, 276 mA a rail) stand in the 34 um row under the north edge, which
draws about 19 W/mm2.

Drop
----

The VDD drop map of D01 is shown below (``scripts/drop_map.py``, largest pin
drop in each 0.5 um pixel; green turns to yellow at 18.9 mV).

.. image:: ../doc/images/frejus_ftx_drop_vdd_d01.png

Of the logic cells, 74.0% drop more than 18.9 mV on VDD and 71.6% on VSS.
The median is 29.7 mV, 90% drop less than 52.7 mV and 99% less than
83.0 mV. The drop rises from 1 to 37 mV in the bottom quarter to 104 mV in
the lane channels of the queue RAM row, and the queue RAMs themselves reach
126.4 mV (``u_queue_io_ram_1_1``, VDD) and 124.8 mV
(``u_queue_io_ram_3_0``, VSS). The replay RAMs stay under 27 mV.

The worst drops are split into the parts of their paths by
``scripts/ir_split.py``, which multiplies the current that the report gives
for each element by the element's resistance (the sign-off's kit values:
0.401 ohm per square on M7 to M9, 6.3 ohm a cut on V8, 8.2 on V6 and V7,
11.8 on V4 and V5, 17.2 on V1 to V3). The table below gives the parts.

=================================== ========== ========== ==========
Part                                VDD logic  VSS logic  VDD RAM
=================================== ========== ========== ==========
worst drop (mV)                     103.9      91.4       126.4
rail, M2 from the stack to the cell 6.4        7.9        n/a
stack, V2 to V7                     2.5        4.7        n/a
RAM bar stack, V4 to V7             n/a        n/a        38.3
M8 to M9 via                        0.2        0.4        6.0
spread in M9 and M8                 94.8       78.4       82.0
=================================== ========== ========== ==========

The spread from the feed points is nearly the whole drop. The M9 straps
(0.8 um every 5.4 um a net) cover 15% of M9 for each net, 2.7 ohm per
square along them, and the M8 straps (0.24 um every 5.4 um) 4.4%, 9.0 ohm
per square across, so each bump's 24 mA spreads through an effective sheet
of 4.9 ohm per square. In the RAM row, where M8 runs only in the lane
channels, the current to the RAMs and channels also crosses to the M9
straps of other bumps through the RAMs' bar stacks, since the sign-off joins
all bars of a macro in one node: the busiest stack of ``u_queue_io_ram_1_1``
carries 1.9 mA, of which most passes through the macro to another stack.
The queue RAMs keep a stack on one bar in four, 11 a net for each RAM.

Grid redesign
=============

The redesign follows from the split. M8 and M9 carry no signal, so both are
filled with straps as far as the kit's spacing allows, and the bumps' pads
land on every strap of their net beneath them. The sizes are derived in the
specification (Frejus-FTX Specification, Power grid). Each attempt below was
judged at global route for congestion and timing before it was routed.

Attempt 1: a full mesh (R17)
----------------------------

R17 changed only the grid stage, with a version of the grid script that was
not committed as such (its two faults are mended in the committed grid, as
given below). It was built at 8 threads to global route and at 3 threads
from there on. Its grid:

- M9: straps of 0.48 um every 0.54 um, VDD and VSS in turn (44% of M9 a net,
  against 15%), under the 0.5 um at which the kit's spacing grows to 0.5 um.
  Every fifth strap is a trunk at the old strap positions, and only the
  trunks keep the rails' stacks, so the M3 to M7 tracks see the same stacks
  as before.
- M8: a 0.22 um strap on every rail (41% a net, against 4.4%), so that each
  rail's stack meets its own net on M8 and passes the other net's straps.
  M8 stays off the macros.
- Macros: a one-cut stack, on the M6 track grid, on every supply bar under
  each trunk, in place of a two-cut stack on one bar in four. One cut keeps
  the M6 pad as narrow as a wire, so a bar costs one M6 track.
- The bump pads now land on 11 to 15 straps each (502 feed points, written
  by ``scripts/bump_sources.py``), where the 0.8 um straps gave 2 or 3.

Global route ended with 292 tracks over on 280 gcell edges, none short
(R16: 50), worst use 1.35 of what detailed routing can fill (R16: 1.26), and
setup +5.4 ps, hold +9.9 ps (R16: -26.4 ps before repair). It routed with no
marker, and the ECO and fill left setup at -0.6 ps and hold at +14.9 ps.
D02, its power and drop run, failed: the grid was not in one piece. The rail
pieces in the 1.7 um gaps between the queue RAM groups met no 0.48 um trunk
(the 0.8 um straps had reached them), so their fillers and cells were cut
off. The grid stage did not check its own connectivity; it now runs
``check_power_grid`` on both nets and stops on a cut-off piece, and that
command stops with an error on the grid of R17 (432 pieces of VDD cut off).

Attempt 2: every RAM bar under every strap (R18 to R21)
--------------------------------------------------------

The queue RAMs draw 14 mA a rail each, and the sign-off joins all bars of a
macro in one node, so the RAM's current and the current that passes through
it share the stacks on its bars. Attempt 2 keeps attempt 1 and adds:

- a one-cut stack on every bar under every M9 strap of its net, not only
  under the trunks: about 570 on each queue RAM (132 in attempt 1, 22 in
  R16), but none within 1.2 um of the pin edge, where the pins' own vias
  come down from M6. All stacks of a bar sit on the same M6 track, so they
  cost the wires that cross the RAM no more M6 than one stack does;
- an M8 strap of 0.3 um on every supply bar over each macro, joined by those
  stacks, so that M8 also carries current across the RAM row, where the core
  straps, which lie on the rails, cannot meet the bars.

R18 (8 threads, also from an uncommitted version of the grid script)
reached global route with 379 tracks over on 296 gcell
edges, none short, worst use 1.26, setup +4.4 ps and hold +10.0 ps. The
one-cut stacks take 9% of M5 and 8.6% of M6 in the global router's resource
count (R16: 5.1% of M6). Its first detailed route left 109 markers, all
M6 least-area at one column of the stacks 1.2 um from a replay RAM's pin
edge: the pin-edge clearing had taken the patches of that column but not
its upper vias, whose centres stand 20 nm further out. The clearing now
takes off whole columns, and the route was clean (0 markers, 345 s). D03,
the power and drop run of R18, failed as D02 did, for the same cut-off rail
pieces, which the grid stage did not yet check.

R20 and R21 built the committed grid (commit d010048 and on): the rail
pieces that meet no trunk keep one stack (432 pieces on VDD, 433 on VSS),
and the grid stage checks both nets. R21 is the release layout, built by
``make signoff`` from a clean clone (see the record of the release run in
``runs/index.rst``); R20 was the same grid built beside it, stopped once it
had shown the same global route. D04 is ``signoff run --only power,ir`` on
R21's final layout, taken from a copy of the release build one ECO round
ahead, whose second round and fill gave the same layout as R21.

The figures before and after are given in the table below. The cell
counts are of the logic cells, without fillers, taps and end caps; the first
version of this table counted the filler cells too (2.97% and 3.21% above
18.9 mV for D04), which halved the share.

=================================== ================ ================ ================
Figure                              D01 (R16)        D04 (R21)        D05 (R22)
=================================== ================ ================ ================
power on the workload               267.3 mW         267.8 mW         270.1 mW
drop VDD, worst                     20.06%, 126.4 mV 5.69%, 35.9 mV   5.57%, 35.1 mV
drop VSS, worst                     19.80%, 124.8 mV 5.74%, 36.2 mV   5.19%, 32.7 mV
logic cells above 18.9 mV, VDD/VSS  88.8% / 83.0%    5.82% / 6.42%    5.23% / 6.18%
median / 90% / 99%, VDD (mV)        32.6 / 61 / 92   7.1 / 16 / 26    7.2 / 16 / 26
worst queue RAM, VDD                126.4 mV         33.1 mV          33.2 mV
worst cell below the RAM row, VDD   67.7 mV          23.7 mV          25.6 mV
=================================== ================ ================ ================

The split of the worst VDD drop of D04, a hold buffer in the lane channel
beside ``u_queue_io_ram_1_1``'s pin edge at (124.6, 96.9) um, is 5.8 mV on
the rail over the 4.75 um to its stack, 2.5 mV in the stack, 0.1 mV in its
M8 to M9 via, and 27.5 mV of spread in M9 and M8. The queue RAMs' bar
stacks now carry at most 0.26 mA each (3.1 mV on VSS), against 1.9 mA
(38.3 mV on VDD in D01).
The spread is what is left, and it sits in the RAM row. The row draws about
30 uA/um2 (19 W/mm2) over 34 um under the north edge, its VDD bumps stand
80 um apart along it, and the current crosses the row on M8 (the bar straps
over the RAMs, 1.03 ohm per square) or comes up M9 from the bumps 40 um
below: a strip fed from lines 80 um apart drops about J Rs L^2 / 2, 25 mV
for L = 40 um, as measured. Below the row the drop stays under 24 mV, and
90% of the logic cells stay under 13.4 mV.

Two causes of the remaining miss lie outside the grid. The queue RAMs'
Liberty views charge 1.345 pJ on every edge of both clocks, whether or not
the RAM is enabled, which is 7.0 mW for each RAM at this workload, and the
sign-off adds the specification's 1.5 mW to it; the specification's drop
budget takes 1.5 mW for each 128x64 macro. At 1.5 mW the row would draw
about a fifth of its current. Gating each RAM's clocks with its enables
would remove most of the Liberty power, but that is an RTL change, which the
freeze does not allow here.

Attempt 3: channel rail stacks and wider bar straps (R22)
---------------------------------------------------------

The third grid takes the two sizes that attempt 2 left, both at the lane
channels where D04's worst cells stand (commit 7747849):

- In the queue RAM row a rail keeps a second stack under the strap of its
  net four straps past each trunk, so its stacks stand 2.16 and 3.24 um
  apart where they stood 5.4 um apart; the cells in the pin bands still
  give up theirs as before. This keeps about 2,900 more stacks (886 rail
  stacks then come out beside the pin edges, 264 before).
- The M8 straps on the macro supply bars widen from 0.30 to 0.34 um, 0.044
  um from the next bar's strap against the kit's 0.04 um.

R22 also marks each port buffer dont_touch after placement (see the record
of the closure runs). Global route took 352 s and ended with 506 tracks over
on 475 gcell edges, none short, as R21's global route (490 on 414); setup
+4.9 ps and hold +10.3 ps on the global routes. Detailed route left no
marker. D05, ``signoff run --only slack,electrical,power,ir`` on R22's
final layout, gave the figures in the table above: 5.57% on VDD and 5.19% on
VSS. The split of the worst drops (``scripts/ir_split.py``) is given in the
table below.

=================================== ================== ==================
Part                                VDD, logic         VDD, RAM
=================================== ================== ==================
worst drop (mV)                     35.1               33.2
where                               clock leaf buffer  u_queue_io_ram_1_1
                                    of the fabric tree
                                    at (268.9, 96.4)
rail, M2 to the stack               4.3 (2.42 um)      n/a
stack, V2 to V7 (or the bar stack)  6.8                10.4
M8 to M9 via                        0.2                1.1
spread in M9 and M8                 23.8               21.6
=================================== ================== ==================

The rails now carry a cell's current at most 3.2 um, and the part of the
rail fell from 5.8 to 4.3 mV at the worst cell; the worst VDD cell is now a
clock leaf buffer, whose stack carries its neighbours' current as well. The
spread in M9 and M8 is still two thirds of the drop, and it is the part that
no grid on these two layers can take away: both are filled to 44% and 41% a
net, the bar straps to 0.34 of 0.384 um, and the row's current per bump is
set by the queue RAMs' Liberty power and the limits' macro_mw (see above).
On VSS the worst cell's split found no rail current between the cell and
the nearest stack with current, 22.8 um away, and gave 31.1 mV to the
spread; that split is not reliable for the rail part.

Three grids have now been built: attempt 1 gave no drop figure (its rail
pieces were cut off, D02), attempt 2 gave 5.69% and 5.74% (D04) and attempt 3
5.57% and 5.19% (D05). The best, attempt 3, misses 3% by 2.6 points on VDD.
What would meet it lies outside the grid: the RAM row's current. At the
specification's 1.5 mW a queue RAM, the row would draw about a fifth of its
current and the spread would fall in proportion; gating each RAM's clocks
with its enables would bring its Liberty power down, but that changes the
frozen RTL.

The closed layout R23 has the same grid as R22, with the port buffers
resized in the repairs (record of the closure runs). Its whole sign-off, S09,
gave 5.51% on VDD (34.7 mV, the same clock leaf buffer) and 5.17% on VSS
(32.6 mV, at ``u_queue_mem_ram_1_1``); 4.9% and 5.7% of the logic cells drop
more than 18.9 mV, the median is 7.0 mV and 90% stay under 15.9 and
16.1 mV. The drop maps of the layouts after it are shown in the section The
layout with the new stacks.

Setup into the queue RAMs
=========================

S03 missed setup by 0.27 ps from ``fab_mem_data[291]`` into
``u_queue_mem_ram_0_0`` ``wdata_in[35]``, and each layout of this record
missed the same way: R17 by 0.6 ps and R18 by 4.5 ps after the ECO. The
path is the lane rotation of a queue's write data, a port buffer and two
AO32 levels, with 4 to 6 hold buffers between the levels. The RAM's write
clock arrives 14 to 24 ps before the reference register of the fabric
budget at the slow corner and 18 to 37 ps after it at the fast corner, since
the RAM's clock branch holds more wire and less cell delay, and with the
RAM's 50 ps setup that leaves about 340 ps for the path at the slow corner.

The hold buffers were put in on the global routes, and the repairs never
take one out. On R18's worst endpoint the six hold buffers of the late
branch (``fab_io_data[206]`` to ``u_queue_io_ram_1_1`` ``wdata_in[14]``) had
49.7 ps of hold slack at the fast corner in scan mode, the tightest mode for
them, against the flow's 10 ps margin, while the branch missed setup by
4.5 ps. The ECO stage now takes such buffers out, in path order, on each
path under its setup margin, while every path through each of them keeps the
hold margin at the fast corner in all three modes. Its repairs time the
changed nets on estimated wires, which read 10.7 ps better than the
extracted ones on these inputs, so the stage runs twice, the second round
from the first round's extracted wires. The table below gives the steps on
the routes of R18 (``func_full`` setup at the slow corner, hold at the fast
corner, flow reports on extracted wires).

=================================== ========== ========== ========== ============
Step                                Setup (ps) Hold func  Hold scan  Buffers out
=================================== ========== ========== ========== ============
R18, ECO as before                  -4.5       +12.4      +10.6      0
R19, one round with the new step    -0.3       +12.4      +9.9       6
R19, second round                   +6.4       +12.4      +10.4      34
=================================== ========== ========== ========== ============

No port budget or margin of the flow changed. The hold slack at the macros'
inputs, now in the stage report, was +17.4 ps in the functional modes and
+10.4 ps in scan mode after the second round.

On the release layout R21 the two rounds took out 2 and 12 hold buffers and
left +1.5 ps of setup in the flow's report, and the sign-off read +3.98 ps
setup and +6.8 ps hold over all modes and corners (run S04).

The drop with the requirements' macro powers (D06)
==================================================

The requirements set the drop budget at 3% a rail "taking 4 mW per 256x256
and 1.5 mW per 128x64". The sign-off adds those figures to the power of the
macros' Liberty views (the limits' ``macro_mw``), so a 128x64 macro counts
8.7 mW, and 7.0 mW of that is the view's clock-pin energy. No setting of the
sign-off puts a macro at the requirements' figure alone. D06 measures the
drop of R23, as the CI run of commit bb6572f rebuilt it byte for byte
(record of the closure runs), both ways with the layout tool's own analysis
(``make report-drop-budget``, ``scripts/report_drop_budget.tcl``):

- the activity comes from the bench's workload run on R23's final netlist,
  zero delay with the kit's cell models (``scripts/workload_vcd.py``; 87 s,
  BENCH PASS), read over the sign-off configuration's window of 500 to
  2,600 ns; 354,376 of 354,378 signal pins and ports take their activity
  from it;
- the slow corner (0.63 V) in func_full, with R23's extracted wires;
- the feed points are the sign-off configuration's bump landings
  (``scripts/drop_sources.py``; 250 on VDD and 252 on VSS, each a 0.48 um
  square on its M9 strap);
- the macros are counted once at their Liberty power plus the requirements'
  figure, as the sign-off counts them, and once at the requirements' figure
  alone (``set_pdnsim_inst_power``).

=================================== ====================== ====================== ==================
Figure                              Liberty plus the       Requirements' figure   S10 (sign-off)
                                    requirements' figure   alone
=================================== ====================== ====================== ==================
power of cells and macros           267.9 mW               107.8 mW               266.6 mW
macros                              206.1 mW               46.0 mW                n/a
worst drop, VDD                     37.50 mV (5.95%)       19.60 mV (3.11%)       34.7 mV (5.51%)
worst drop, VSS                     37.60 mV (5.97%)       15.70 mV (2.49%)       32.6 mV (5.17%)
cells over 18.9 mV, VDD             3,722 (4.2%)           1                      n/a
cells over 18.9 mV, VSS             4,116 (4.7%)           0                      n/a
median drop, VDD / VSS              6.53 / 6.43 mV         3.84 / 3.65 mV         7.0 mV (VDD)
worst instance, VDD                 a queue RAM            a clock leaf buffer    the same buffer
=================================== ====================== ====================== ==================

The worst VDD instance is ``u_queue_io_ram_1_1`` in the first count, and the
clock leaf buffer ``clkbuf_leaf_184__011695_`` in the second count and in
S10.

Counted as the sign-off counts them, the layout tool's analysis reads 1.3 mW
more power than S10 and a higher drop: 35.4 mV at the clock leaf buffer
where S10 finds its worst VDD drop (34.7 mV), and 37.6 mV on VSS at
``u_queue_mem_ram_1_1``, where S10 finds 32.6 mV. It therefore reads the
drop higher than the sign-off does, most of all at the macros' pins.

With the macros at the requirements' figures, the worst VDD drop is 19.6 mV
(3.11%) at that one clock leaf buffer in a lane channel of the queue RAM
row, 0.7 mV over 3%; the next cells are at 18.65 and 18.50 mV, under it.
VSS is at 2.49%. So on R23, in this analysis, the drop with the
requirements' macro powers misses 3% at one cell by 0.7 mV, which is the
amount by which the analysis read that cell above the sign-off in the other
count; whether the sign-off would pass it cannot be run, since its power
check adds the macro power and has no setting that replaces it. This is a
figure of the project's own analysis, not a sign-off result.

The report was seen to fail on seven bad inputs
(``tests/cases/drop_budget_bad_inputs.sh``, ``make
checks-bad-inputs-drop-budget``): the dump read under a scope that is not
the block's, feed points moved 1 mm off the block, the VDD feed points
given for VSS, a gated count (D07) whose share file lacks a macro, enable
shares asked for past the end of the dump, a configuration without feed
points and an empty voltage file. Its first version let the feed points off the block pass: the
analysis moved them to the nearest nodes of the grid and gave a drop of
229% without an error. The report now stops unless every feed point lies
on an M9 wire of its own net.

Gating the macro clocks, an estimate (D07)
==========================================

The queue RAMs' Liberty views charge their clock-pin energy on every edge,
so gating each RAM's clocks with its enables would lower the power that the
sign-off counts. The RTL does not gate them, and the RTL is frozen; D07
estimates what such gating would give, with the same analysis as D06
(``make report-drop-budget``, third count).

``scripts/ram_enable_duty.py`` counts, in the workload run's dump over the
same window, the rising edges of each macro clock pin and those that meet
the pin's enable high (``wen_in`` for ``wclk``, ``ren_in`` for ``rclk``,
``ce_in`` for a replay RAM's ``clk``). Under the sustained workload 44 to
51% of a pin's edges are enabled on the I/O and .mem queue RAMs, 73 to 75%
on the .cache queue RAMs and 74% on the replay RAMs (54.6% of all 120,580
edges). Each
macro is then counted at its Liberty power times its enabled share, plus the
requirements' figure as the sign-off adds it. The gates' own power is left
out.

=================================== ====================== ======================
Figure                              As the sign-off counts Gated (estimate)
                                    (D06)
=================================== ====================== ======================
power of cells and macros           267.9 mW               195.4 mW
macros                              206.1 mW               133.6 mW
worst drop, VDD                     37.50 mV (5.95%)       27.10 mV (4.30%)
worst drop, VSS                     37.60 mV (5.97%)       28.60 mV (4.54%)
cells over 18.9 mV, VDD / VSS       3,722 / 4,116          367 / 272
=================================== ====================== ======================

Gating the macro clocks would take about a quarter off the worst drop and
still leave it near 4.3% on VDD in this analysis, or about 4% scaled by the
amount that the analysis reads above the sign-off. Of the changes that lie
in the design, none that has been tried or estimated brings the drop to 3%
while the sign-off adds the requirements' macro powers to the Liberty
power; with those powers counted alone (D06) the layout is within 0.7 mV of
3% at one cell.

A registered write enable (D11)
-------------------------------

The proposal Frejus-FTX RAM Clock Gates takes each write gate's enable from
the queue's registered ``ready`` and ``port_open``, which the block drives
out as ``fab_*_ready``, in place of the exact write condition, and asks for
its enabled share to be counted first. D11 counts it on the workload dump of
the release build of 1.2 (``scripts/ram_enable_duty.py``, which now also reads
the ready ports, and reads every enable as it stood before the edge's time
step), and ``scripts/gated_macro_power.py`` scales each macro's Liberty power
from D10's instance table by those shares. The results are given in the
table below.

=================================== ============== ============== ==============
Figure                              I/O queue      .mem queue     .cache queue
=================================== ============== ============== ==============
write edges with the exact enable   0.509 to 0.510 0.494          0.749
write edges with ``fab_*_ready``    0.812          0.793          1.000
=================================== ============== ============== ==============

The macros count 205.9 mW with free clocks as the sign-off adds the
requirements' figures, 134.6 mW with every clock gated by its exact enable,
and 154.8 mW with the write clocks gated by the ready ports instead, so the
registered enable gives up 20.2 of the 71.3 mW that gating would save.

D07 and D09 read each enable at the edge's own time step, where the dump may
already hold the value that the edge loads. For the write clocks of the I/O
queue's lanes 0 and 1 that gave 0.464 to 0.467 where the enables stood at
0.509 before the edge, so D07's estimate of the macros was 0.6 mW low. The
drop report's gated count now takes the shares before the edge; on R26 it
gives 134.7 mW for the macros (134.1 in D09) and the same drop, 3.81% on VDD
and 4.56% on VSS.

The check that stands in for the sign-off's drop
================================================

The sign-off counts each macro at its Liberty power plus the limits'
``macro_mw`` and has no setting that counts a macro at a stated power, so it
cannot judge the requirements' drop budget. ``make report-drop-budget`` now
decides in its place: with the macros at the requirements' powers alone it
fails when any pin of either rail, filler and tap cells included, drops more
than 3% of 0.63 V (18.9 mV), and it fails on a session that ends in an error
or leaves no result. ``make checks`` runs it. Its three counts now run side
by side, about 7 minutes in all.

On R23 it fails, as it should (D08): the worst VDD pin is
``clkbuf_leaf_184__011695_`` at 19.58 mV, over the limit, and VSS is
within it at 15.69 mV. Its bad inputs (``make
checks-bad-inputs-drop-budget``) now include a voltage file of that count
with one pin set 19.9 mV below the supply, which the decision fails with its
own status; 8 of 8 bad inputs failed. With a dump that lacks the queues'
ready ports added for D11, 9 of 9 failed.

The worst ten cells on R23 (D08)
--------------------------------

The report now also writes the current in each piece of the grid, in the
form of the sign-off's current files, and ``scripts/ir_split.py --cells 10``
splits the ten worst logic cells of a rail. The split of R23's VDD rail at
the requirements' macro powers is given in the table below (mV).

=========================== ===== =========== ====== ======== ======
Cell                        Drop  Rail (um)   Rail   Stack    Spread
=========================== ===== =========== ====== ======== ======
clkbuf_leaf_184__011695_    19.6  2.42        3.6    6.7      9.2
clkbuf_leaf_26__011696_     18.6  1.72        1.9    6.7      9.9
clkbuf_leaf_179__011695_    18.5  2.04        3.5    6.2      8.8
clkbuf_leaf_19__011696_     18.5  2.04        3.5    6.2      8.8
hold34915                   18.1  1.53        1.9    6.7      9.4
input846                    18.0  2.77        4.0    6.2      7.7
hold28476                   18.0  2.72        4.0    6.2      7.7
clkbuf_leaf_185__011695_    17.6  1.09        1.4    6.7      9.4
clkbuf_leaf_25__011696_     17.6  1.09        1.4    6.7      9.4
input798                    17.5  4.81        8.5    3.3      5.5
=========================== ===== =========== ====== ======== ======

Nine of the ten stand in the top rows of two lane channels of the queue RAM
row (x 263 to 271 um and 209 to 217 um), where the link and fabric trees
each put a leaf buffer for the two RAMs' clock pins side by side on one
VDD rail. Each of those VDD rail pieces holds a single stack (6.2 to 6.7 mV
in it, since it carries the whole piece's current), and the cells stand up
to 2.8 um along the rail from it. The cause is the grid's stack pattern: the
trunk stack and the channel stack of a net fall 2.16 um apart, but where one
of them lands in the 1.6 um band beside a RAM's pin edge, the band gives it
up, and the piece is left with one. ``make report-rail-cover`` counts, in
the row, 848 VDD and 799 VSS rail pieces whose furthest point lies more than
1.62 um from a stack, 434 VDD pieces up to 3.48 um. The tenth cell, a port
buffer in the top rail above the row (4.81 um from its stack), is another
class, and stays under the limit.

The fix and its trials (D08, R25)
---------------------------------

The fix gives each rail piece of the queue RAM row more stacks outside the
pin bands: the stack under its net's strap nearest the point furthest from
a stack, repeated until no point lies further than a set distance. A trial
(``make trial-rail-stacks``, ``flow/rail_stacks.tcl``) copies those stacks
into R23's routed database for the drop analysis alone. The results are
given in the table below.

=========================== ============ ============ ==========
Furthest point allowed      Stacks added VDD (mV)     VSS (mV)
=========================== ============ ============ ==========
none (R23)                  0            19.60        15.70
2.16 um                     1,849        17.50        11.30
1.9 um                      1,856        17.50        11.30
1.62 um                     2,463        17.50        11.30
every strap of its net      5,526        17.50        11.30
=========================== ============ ============ ==========

At each distance the worst VDD cell is the port buffer above the row
(17.51 mV), so 2.16 um serves with the fewest stacks.

R25 built the rule (at 1.62 um) into the grid stage. The stacks moved the
whole global placement (72,611 of R23's placed components differ), the new
placement's routes missed setup by 24 ps at the CRC, and the first ECO round
changed 708 nets and left 557 router markers, so R25 was stopped there and
not kept. The stacks are therefore added before global route
(``flow/groute.tcl``), on the placement and clock tree of R23, which the
grid stage without them repeats byte for byte.

The layout with the new stacks (R26)
------------------------------------

R26 is R23's flow with the stacks added before global route at 2.16 um
(1,849 copies). Its placement and tree DEFs equal R23's byte for byte. The
global route ended with 415 tracks over on 395 edges, none short, as R23's;
the detailed route and both ECO rounds left no marker. The stage figures
are given in the table below.

=================================== ============== ==============
Figure                              R23            R26
=================================== ============== ==============
setup, func_full (flow, extracted)  -0.5 ps        +2.2 ps
hold at FF, functional / scan       +12.4 / +5.1   +14.3 / +2.7
macro input hold at FF, func / scan +16.7 / +5.1   +14.3 / +2.7
insertion link / fabric / ring      320.5 / 234.4  320.3 / 237.1
                                    / 310.9 ps     / 314.6 ps
skew link / fabric / ring           19.2 / 14.9    22.8 / 14.3
                                    / 10.5 ps      / 10.8 ps
cells, SLVT share                   88,195, 19.1%  88,343, 21.0%
=================================== ============== ==============

D09 is ``make report-drop-budget`` on R26, and D10 ``signoff run --only
power,ir`` on its final layout (16 minutes at ``-j 2``). Their figures are
given in the table below, against R23's (D06 or D08, and S10).

=================================== ================= =================
Figure                              R23               R26
=================================== ================= =================
own check, requirements' macro      19.60 mV (3.11%)  17.30 mV (2.75%)
powers, VDD                         FAIL              PASS
same, VSS                           15.70 mV (2.49%)  11.60 mV (1.84%)
own analysis, macros as the         5.95 / 5.97%      5.95 / 5.98%
sign-off counts them, VDD / VSS
gated estimate (D07), VDD / VSS     4.30 / 4.54%      3.81 / 4.56%
sign-off, power                     266.6 mW (S10)    268.0 mW (D10)
sign-off, VDD                       5.5065%, 34.7 mV  5.2484%, 33.1 mV
                                    at the clock leaf at the queue RAM
                                    buffer            io_ram_1_1
sign-off, VSS                       5.1729%, 32.6 mV  5.1813%, 32.6 mV
                                    at mem_ram_1_1    at mem_ram_1_1
=================================== ================= =================

With the macros at the requirements' powers R26 passes the own check on
both rails, with 1.6 mV to spare on VDD. Its ten worst VDD cells now stand in
the rails above the queue RAM row's first lane channel (x 100 to 102 um, y
99.63 um), where the rails are cut at the channel's edges as in the row but
the rule does not reach, since it covers the row's height alone: each piece
keeps one stack, and their rail part is 7.1 to 8.3 mV over 3.0 to 4.8 um.
As the sign-off counts the macros, its VDD figure fell by 0.26 points,
since S10's worst cell now has stacks beside it, and its VSS figure rose by
0.008 points (0.05 mV) at the same RAM pin, which the new stacks do not
reach, with 1.4 mW more power in the cells of R26's ECO. The requirement
that the sign-off's figure not rise above R23's is therefore met on VDD and
missed by 0.008 points on VSS.

The drop maps as the sign-off counts the macros are shown below (``make
drop-map``), VDD first; green turns to yellow at 18.9 mV. They are drawn
again for each new layout, and those shown are of R32 (run S18, record RTL
Repairs After Release 1.3).

.. image:: ../doc/images/frejus_ftx_drop_vdd.png

.. image:: ../doc/images/frejus_ftx_drop_vss.png

The maps with the macros at the requirements' powers (``make
drop-map-budget``) are shown below, of R32 as well (run V31).

.. image:: ../doc/images/frejus_ftx_drop_vdd_budget.png

.. image:: ../doc/images/frejus_ftx_drop_vss_budget.png

S12, ``signoff run --only`` placement, grid, macros, slack, corners,
electrical, parasitics, routing, DRC and LVS on R26 (21 minutes at ``-j
6``), passed all ten: setup +3.26 ps and hold +3.05 ps over every mode and
corner (S10: +0.098 and +5.48 ps).

Extending the rule to the rails above the row (R27)
---------------------------------------------------

A trial on R23's database with the rule reaching up to the north edge of
the core (1,931 stacks) gave 13.94 mV on VDD. R27 built it: its global
route read setup at -0.8 ps (R26: +4.3 ps), and its first ECO round changed
5,230 cells, rerouted 9,909 nets and left 51 router markers, so it was
stopped and not kept. R26 is the layout of release 1.2, and the rails above
the row are the next class that a grid change would take.

Open items
==========

- ``frejus_ftx:ir`` is a ``tool:`` row in ``signoff/pending``. The sign-off
  counts each macro at its Liberty power plus the limits' ``macro_mw`` (8.7
  mW for a 128x64 macro, 7.8 mW for a 256x256 macro at this workload),
  where the requirements take 1.5 mW and 4 mW for the drop budget, and it
  has no setting that counts a macro at a stated power. On R26 it reads
  5.25% on VDD and 5.18% on VSS (D10). The own check that stands in, ``make
  report-drop-budget``, gives 2.75% and 1.84% (D09).
- The sign-off's VSS figure on R26 is 0.008 points above R23's.
- The rails above the queue RAM row's channels keep one stack a piece; the
  own check's worst VDD cells stand there at 17.30 mV.
- Gating the macro clocks by their enables, which the frozen RTL does not
  do, would leave about 3.8% on VDD and 4.6% on VSS as the sign-off counts
  the macros (D07's estimate, taken again on R26).
- The own analysis was judged on finished layouts and on trials in a routed
  database, not at global route: the power check and the workload run read
  the final netlist with its extracted parasitics.
