==========================================
Closure after Release 1.0
==========================================

.. sectnum::

Release 1.0 (layout R21, sign-off S04) left three rows open besides the drop:
the four timing audits without a result, one port without its buffer, and
the drop itself, after two grid attempts. This record gives the runs that
followed: the audits on R21, the port buffers, the third grid attempt
(whose drop figures are in the record Static Drop and the Power Grid) and
the setup misses that the port-buffer change brought, with the whole
sign-off of the layout that came out of them.

The timing audits on R21 (S07)
==============================

S07 is ``signoff run --only clocks,sdc,constrained,exceptions`` on the final
layout of the release build (R21), with the doubled time-outs of
``patience = 2``, at ``-j 7`` on 7 cores while other runs used the rest. The
four checks passed: clocks 30 of 30 items, constrained 26 of 26, exceptions
3 of 3 and sdc 33 of 33. The audits took 4,727 s; each mode's audit session
runs on one thread, and the three of them took about 79 minutes, which is
why S04's, under their single 60 minute time-out, had no result. Figures:
clock latency 368 ps (scan, SS), clock skew 25.6 ps, port skew 14.4 ps,
clock slew 31.5 ps, 70,212 endpoints timed, 34 exceptions over 1,252
endpoints.

Port buffers (R22)
==================

In S04, ``fab_mem_data[69]`` met logic with no buffer: the clock-tree
stage's setup repair had removed its port buffer, as it removes any buffer
whose removal gains time. Placement now marks every port buffer dont_touch
once its own repairs end (commit d0eaa18). On the release placement the
tree stage then kept all 2,423 port buffers and ended at +5.1 ps setup, where
it had ended at +7.8 ps.

R22 is that change together with the third grid attempt (commit 7747849),
built from nothing at 8 threads. D05, ``signoff run --only
slack,electrical,power,ir`` on its final layout, passed every electrical
item (port_buffers included) but failed on the electrical pending row, under
which nothing failed any more, so the row went. Slack failed: setup missed by
0.7 ps on ``fab_io_data[280]`` into ``u_queue_io_ram_2_0`` ``wdata_in[24]``,
one endpoint, in both functional modes; hold passed with +3.9 ps. The path
has its port buffer ``input510``, a BUFx2 of the low-threshold flavour,
driving 12.4 fF at a 62 ps slew: the dont_touch had kept it at its placed
size, which the later repairs could no longer raise. The flow's report read
+4.8 ps on the same path.

Port buffers resized (R23)
==========================

The setup repair of the tree, global-route and ECO stages now runs a second
pass that may resize the port buffers but removes no buffer (commit
4310b87). R23 built it from nothing. Its stage figures are given in the table
below, beside R22's (``func_full``, setup at SS and hold at FF, from the
stage reports).

======================= ============= ============= =============
Stage                   R21           R22           R23
======================= ============= ============= =============
clock tree, setup/hold  +7.8 / +6.5   +5.1 / +6.6   +5.2 / +6.2
global route            n/a           +4.9 / +10.3  +4.2 / +10.1
final, extracted        +1.5 / +15.4  +0.1 / +14.5  -0.5 / +12.4
======================= ============= ============= =============

R23's routes were clean, and its ECO rounds took out 196 and 32 hold
buffers. The first round's estimate read +9.9 ps and its extracted wires
-4.8 ps; the second round's estimate read +10.0 ps and its extracted wires
-0.5 ps, at ``fab_mem_data[420]`` into ``u_queue_mem_ram_3_0``, a path with
three hold buffers ahead of its port buffer. The ECO's repairs are timed on
estimated wires for the nets that they change, and on these RAM inputs that
estimate runs about 10 ps ahead of the extracted wires.

S08, ``signoff run --only slack`` on R23's final layout (999 s at ``-j 6``),
passed 72 of 72 items: setup +0.098 ps and hold +5.5 ps over all modes and
corners. The sign-off thus read R23 0.6 ps better than the flow's own report,
where it had read R22 5.5 ps worse on its worst path; the margin is thin
either way.

The ECO with a larger margin (R24)
==================================

R24 ran the ECO stage on R23's routes with its setup margin at four times
the flow's 5 ps, in place of twice, so that the 10 ps by which its estimate
runs ahead would still leave margin on the extracted wires. Its first round
took out many more hold buffers (638 removal steps, against 138 in R23),
ran 22 minutes where R23's took 6, and its detailed route left 452 router
markers, on which the stage stops. The margin went back to twice the flow's,
and R23 stays the layout of this record. Rebuilt from its routes, R23's ECO
and fill gave the same final DEF byte for byte.

The project's checks on R23 (V13)
=================================

``make -k checks`` on R23's database (the ECO netlist, which the fill leaves
as it is) passed every check: scan shift through all 16 chains (9,369 flops,
lengths 631 down to 197), the four-state reset on the RTL, synthesized and
ECO netlists, SLVT 19.1% of 88,195 cells (at most 32%), insertion and skew of
each domain in both functional modes, equivalence of the ECO netlist to the
RTL, and the zero-delay rate-change run (100 changes each way, 11,254 halves,
gap at most 25.5 half-rate cycles, least pulse 370.35 ps at root and leaf).

The rate-change run with routed delays on R23 (V14)
===================================================

``make check-rate-change-sdf-ss`` and ``-ff`` on R23, each on two cores of
its own beside the sign-off, gave the figures in the table below (pulses in
ps, shortest high and low).

=============================== ================= =================
Figure                          SS                FF
=============================== ================= =================
Halves checked, model errors    11,262, 0         11,264, 0
Gap, worst and mean             27.0 and 19.6     26.5 and 19.3
Root, full rate                 374.04 and 362.51 369.49 and 368.86
Root, changes                   374.04 and 362.51 369.49 and 368.86
Leaf, full rate                 386.78 and 349.78 376.46 and 361.89
Timing violations, others       0                 0
Verdict                         fail, pulses      fail, pulses
=============================== ================= =================

As on R21 (V11), no flit was lost or corrupted, every gap met the 48 cycles,
and no change left a pulse shorter than the steady full-rate clock's; the
steady clock's own low phase at the root stays below 370.35 ps at both
corners, from the rise and fall delays of the clock path to the root
(record Rate Change). The pending row carries these figures.

The whole sign-off of R23 (S09)
===============================

S09 is ``signoff run signoff/frejus_ftx.toml -D flow=BUILD --record`` on
R23's build, at ``-j 4`` on 8 cores, with the checks of V13 and the runs of
V14 beside it on the other cores, and from about 60 minutes on a CI run from
a clean clone (below). At landing, 2 hours 10 minutes in, it had not ended: the scan mode's
timing audit was still running (each mode's audit runs on one thread and took
about 79 minutes alone in S07), and with it the clocks, sdc, constrained and
exceptions checks and the command's last checks (levels, goals, faults,
record). Every check that it had finished passed but the IR drop, which is
open in the pending list: lock, size, structure, design, grid, crossings,
equiv, lvs, bench, coverage, placement, rtl, macros, electrical (port
buffers included), parasitics, slack (72 of 72; setup +0.1 ps in both
functional modes, hold +5.5 ps in scan mode at FF), corners, power, routing,
gatesim (24 of 24), drc and mutants (survivors 6 and 94, as before). The IR
drop is 5.51% on VDD and 5.17% on VSS (record Static Drop and the Power
Grid). The instances draw 220.6 mW in ``power/instances.tsv``, to which the
sign-off adds the limits' 46 mW of macro power. S09 was stopped at landing, 2 hours 28 minutes in, so
that CI had the machine; it has no verdict, and ``runs/signoff.csv`` still
holds S04's figures.

CI on a clean clone (R23)
=========================

``.ci/run`` on a clean clone of commit 9d02a43 with an empty home folder,
with the flow and the function steps on cores 8 to 14 while S09 ran on the
others, passed all six steps: function 312 s, flow 2,394 s, early (on the
synthesized netlist, beside the flow) 322 s, floorplan 5 s, equivalence
55 s and layout 1,851 s (placement, macros, grid, routing and slack), about
71 minutes in all on the shared machine. Its final DEF is byte for byte
that of R23. CI is therefore well over the 30 minutes it once took: the two
ECO rounds, the larger flow and the slack check on extracted wires take most
of it.

The whole sign-off of R23 to its verdict (S10)
==============================================

S10 is ``signoff run signoff/frejus_ftx.toml -D flow=BUILD -j 4 --record``
on R23's build, on cores 0 to 7, with the pending list of commit 9bb9292,
while the release run (record Release 1.1) used cores 8 to 14. It ended
after 9,426 s with SIGNOFF OPEN: 27 checks passed and the IR drop alone is
open, on its pending row. No check failed.

The checks that S09 had not finished passed: clocks 30 of 30, constrained
26 of 26, exceptions 3 of 3 and sdc 33 of 33; the scan mode's audit ended
at 9,420 s. The others gave S09's results again: slack 72 of 72 (setup
+0.098 ps, hold +5.5 ps), electrical 19 of 19, routing, drc, lvs, gatesim
24 of 24, coverage, mutants (survivors 6 and 94), and the drop 5.51% on VDD
(34.7 mV at a link clock leaf buffer in a lane channel of the queue RAM
row) and 5.17% on VSS (32.6 mV at ``u_queue_mem_ram_1_1``). Power is
266.6 mW with the limits' macro power. 70,212 endpoints are timed, and 34
exceptions cover 1,252 endpoints. S10 wrote its 22 figures to
``runs/signoff.csv``, which now holds them in place of S04's; its check
lines are in the record Sign-off Report Excerpts.

With S10, the closed layout R23 has passed a whole sign-off run in which
every check passed but the drop, and the drop stays open after the three
grid attempts of the record Static Drop and the Power Grid, with its best
figure and cause on its pending row. The other pending row, the pulse limit
of the rate-change run with delays, is the project's own (record Rate
Change, V14 and V15); the sign-off does not judge it.

CI on a clean clone of commit bb6572f
=====================================

``.ci/run`` on a clean clone of commit bb6572f with an empty home folder, on
an otherwise idle machine, passed all six steps: function 204 s, flow
1,468 s, early 185 s, floorplan 3 s, equivalence 34 s and layout 1,109 s,
43 minutes in all. Its final DEF is byte for byte that of R23. The stage
times were synthesis 12 s, grid 25 s, placement 29 s, clock tree 333 s,
global route 402 s, detailed route 183 s and the two ECO rounds 331 s and
133 s. The layout step's checks ran side by side: placement 54 s, grid
88 s, macros 440 s, slack 719 s and routing 1,105 s.

A second clean clone, of commit c9cc02f (the scripts and records of runs
D06, D07 and V18 added), passed all six steps again with the same final
DEF: function 214 s, flow 1,523 s, early 239 s, floorplan 2 s, equivalence
27 s and layout 968 s, 42 minutes in all. A third, of commit a3a6ea2 (the
ECO stage's scene loading folded into ``define_mode_scenes``), passed all
six steps with the same final DEF: function 198 s, flow 1,311 s, early
203 s, floorplan 1 s, equivalence 20 s and layout 931 s, 38 minutes in all.

CI therefore takes the flow's 24 minutes and then the sign-off's routing
check of 18 minutes, one after the other, and stays above the 30 minutes
that it once took. Both are needed to judge a landing: the flow builds the
layout at full size, and the routing check is the one that judges the final
layout's wires. Neither can start earlier, and the flow's thread count is
fixed, since the layout repeats exactly only at 8 threads.

Corners mixed in one session (V18)
==================================

The flow's clock-tree, global-route and ECO sessions load every mode at both
corners at once, while the sign-off and the stage reports time one mode at
one corner a session. Where a generated clock's latency mixes the corners,
the flow's repairs would see slack that the sign-off does not.
``make report-scene-mix`` (``scripts/report_scene_mix.tcl``) loads the last
routed database and its extracted wires both ways, as the ECO stage does
and as the stage report does, and prints the worst setup slack at the slow
corner and the worst hold slack at the fast one for each capturing clock of
each mode (``scripts/compare_scene_mix.py`` sets them side by side).

V18 ran it on the final database of the CI run above, which is R23. Of the
28 figures, 24 are equal in both kinds of session, every hold figure among
them. Four setup figures read worse with the corners mixed:

========== ============= ============ ============ ======================================
Mode       Clock         Alone (ps)   Mixed (ps)   Worst endpoint (alone / mixed)
========== ============= ============ ============ ======================================
func_full  clk_link      +18.7        +14.1        a CRC register / ``phy_data[593]``
func_half  clk_link      +349.7       +348.7       ``u_return.ack_sample[0]``
func_full  clk_ring      +3,742.2     +3,741.5     ``u_ring_node.out_valid``
scan       clk_link      +3,965.5     +3,960.2     ``scan_out[13]``
========== ============= ============ ============ ======================================

``clk_link`` is the generated clock at the rate mux. With the corners mixed,
the output ports that it times read up to 4.6 ps worse at the slow corner,
so the flow's setup repair sees those outputs as tighter than the sign-off
does, and hold is the same either way. On R23 the mixing therefore makes the
flow's repairs err on the safe side, and the worst slack of each mode
(-0.5 ps setup into a queue RAM, +12.4 and +5.1 ps hold) is the same in
both. This holds for R23; the run does not show which way it falls on
another layout. The comparison was seen to fail on four bad inputs (a clock
missing from one session, an unparsed line, a slack that is no number and
an empty file; ``tests/cases/scene_mix_bad_inputs.sh``), and the target
stops on a database without extracted wires.
