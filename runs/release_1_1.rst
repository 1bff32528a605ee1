==========================================
Release 1.1
==========================================

.. sectnum::

Release 1.1 is commit 9bb9292, the flow of commit 4310b87 that built the
closed layout R23 (RTL of commit 2632b08). Its release run rebuilt the block
from nothing in a clean clone, built the hand-off views and the GDS, ran the
project's own checks and the whole sign-off command. This record gives what
was run, in what order, and its results.

The run
=======

A clean clone of commit 9bb9292 ran ``make signoff FLOW_CPUS=8-14
SIGNOFF_JOBS=4``: the flow at 8 threads on cores 8 to 14, then the views
and the GDS, ``make -k checks`` (V16) and ``signoff run
signoff/frejus_ftx.toml -j 4 --record`` (S11). S10, the whole sign-off of
R23's own build, ran on cores 0 to 7 beside it for the first two and a
half hours. The whole run took 3 hours 44 minutes, and ``make signoff``
ended with status 0. After
the checks, ``make model`` ran in the same clone on one core (V17).

The times of the stages are given in the table below.

=============================== ==========
Step                            Time (s)
=============================== ==========
synthesis to placement          119
clock tree                      668
global route                    669
detailed route                  328
ECO, first and second round     498, 223
fill, views and GDS             about 135
project's checks (V16)          about 130
whole sign-off (S11)            10,667
=============================== ==========

The final DEF and the final netlist are byte for byte those of R23. The GDS
differs from R23's only in the time stamps of its library and structure
headers (1 and 309 records of 22,664,585); every other record is equal.
So every figure of R23 (records Closure after Release 1.0 and Rate Change:
R23, V13, V14, V15, S08, S10) stands for the release layout.

Results
=======

The project's checks (V16) all passed: the scan shift through 16 chains of
9,369 flops, the four-state reset on the RTL, the synthesized and the final
netlists, SLVT 19.1% of 88,195 cells, insertion delay and skew in both rate
modes (link 320.5 and 317.6 ps, fabric 234.4 ps, ring 310.9 ps, skew at most
19.2 ps), equivalence of the final netlist with the RTL, and the zero-delay
rate-change run (100 changes each way, 11,254 halves checked, worst gap 25.5
half-rate cycles, shortest pulse 370.35 ps at the root and the leaf).
``make model`` passed both protocol models (6,979,904 and 82,361 states)
and failed each of the seven planted faults with its own counterexample
(V17).

The whole sign-off (S11) ended after 10,667 s with SIGNOFF OPEN: 26 checks
passed, the static IR drop is open on its pending row, and no check failed.
The drop is 5.51% on VDD (34.7 mV at a link clock leaf buffer in a lane
channel of the queue RAM row) and 5.17% on VSS (32.6 mV at
``u_queue_mem_ram_1_1``), as in S10. Setup passed at +0.098 ps and hold at
+5.5 ps (slack 72 of 72); electrical 19 of 19, parasitics, corners,
routing, DRC, LVS, gate-level simulation 24 of 24, coverage and mutants
(survivors 6 and 94) passed, and so did the four timing audits (clocks 30 of
30, constrained 26 of 26, exceptions 3 of 3, sdc 33 of 33). Power is
266.6 mW. The 22 figures that it wrote to ``runs/signoff.csv`` are equal to
S10's, which the project's file holds. Its check lines are S10's in another
order (record Sign-off Report Excerpts), but for the lock check (below).

Release 1.1 is therefore not signed off: the block meets every sign-off
check on the release layout but the static drop, which three grid attempts
left at 5.51% (record Static Drop and the Power Grid), and the annotated
rate-change run misses the pulse limit in steady full-rate cycles (V14,
V15).

Not run in the release run
==========================

- The rate-change run with routed delays was not repeated on the release
  build: its netlist and parasitics are those of R23, on which V14 ran.
  V14 fails the pulse limit (record Rate Change), and that row stays open.
- The lock check was not applicable, since the clone had no lock folder
  beside it; S10 ran it on the project's checkout and passed.
- CI is not part of the release run; the landing's CI run is its own.
