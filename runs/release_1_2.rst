==========================================
Release 1.2
==========================================

.. sectnum::

Release 1.2 is commit 4806516: the flow of commit f7e1a2d, which adds rail
stacks in the queue RAM row before global route (layout R26, record Static
Drop and the Power Grid), on the RTL of commit 2632b08, with the static drop
row of ``signoff/pending`` turned into a ``tool:`` row. Its release run
rebuilt the block from nothing in a clean clone, built the hand-off views and
the GDS, ran the project's own checks and the whole sign-off command. This
record gives what was run, in what order, and its results.

The run
=======

A clean clone of commit 4806516 ran ``make signoff FLOW_CPUS=0-11
SIGNOFF_JOBS=6``: the flow at 8 threads on cores 0 to 11, then the views and
the GDS, ``make -k checks`` on cores 12 to 14 (V19) and ``signoff run
signoff/frejus_ftx.toml -j 6 --record`` (S13). Beside it, on cores 12 to 14, ran
only short runs in other build folders (pictures, drop maps and the first
stages of another build, stopped after a minute). The whole run took 1 hour 47 minutes (07:32 to 09:19), and ``make signoff``
ended with status 0.

The times of the steps are given in the table below.

=============================== ==========
Step                            Time (s)
=============================== ==========
synthesis to placement          54
clock tree                      299
global route                    265
detailed route                  163
ECO, first and second round     408, 158
fill, views and GDS             about 80
project's checks (V19)          about 330
whole sign-off (S13)            4,577
=============================== ==========

The final DEF is byte for byte that of R26, so every figure of R26 (D09,
D10, S12) stands for the release layout.

Results
=======

The project's checks (V19) all passed: the scan shift through 16 chains of
9,369 flops, the four-state reset on the RTL, the synthesized and the final
netlists, SLVT 21.0% of 88,343 cells, insertion delay and skew in both rate
modes (link 320.3 and 317.6 ps, fabric 237.1 ps, ring 314.6 ps, skew at most
22.8 ps), equivalence of the final netlist with the RTL, the zero-delay
rate-change run (100 changes each way, 11,254 halves checked, worst gap 25.5
half-rate cycles, shortest pulse 370.35 ps at the root and the leaf), and the
drop check at the requirements' macro powers (17.30 mV on VDD, 11.63 mV on
VSS, against 18.9 mV).

The whole sign-off (S13) ended after 4,577 s with SIGNOFF OPEN: 26 checks
passed, the static IR drop is open on its ``tool:`` row, and no check failed.
The drop as the sign-off counts the macros is 5.25% on VDD (33.1 mV at
``u_queue_io_ram_1_1``) and 5.18% on VSS (32.6 mV at ``u_queue_mem_ram_1_1``),
as in D10. Setup passed at +3.26 ps and hold at +3.05 ps (slack 72 of 72);
electrical 19 of 19, parasitics, corners, routing, DRC, LVS, gate-level
simulation 24 of 24, coverage (99.65% of lines, 99.68% of branches) and
mutants (29 of 30, control 19 of 20; survivors 6 and 94) passed, and so did
the four timing audits (clocks 30 of 30, constrained 26 of 26, exceptions 3
of 3, sdc 33 of 33). Power is 268.0 mW. Its 22 figures replace S10's in
``runs/signoff.csv``. The check lines are given in the record Sign-off Report
Excerpts. The lock check was run on its own on the project's checkout after
the release run (``signoff run --only lock``) and passed 3 of 3.

Release 1.2 is therefore not signed off. The static drop check of the
sign-off cannot judge the requirements' drop budget, since it adds the
limits' macro powers to the macros' Liberty power, and the project's own
check at the requirements' macro powers stands in for it and passes (V19,
D09). The annotated rate-change run misses the pulse limit in steady
full-rate cycles (V14, V15), as in release 1.1.

Not run in the release run
==========================

- The rate-change run with routed delays is not part of ``make signoff``.
  It ran on the release build after the release run (V20, record Rate
  Change) and failed the pulse limit as V14 did on R23, by the same amounts
  within 0.02 ps; the pending row keeps V14's figures.
- The lock check was not applicable, since the clone had no lock folder
  beside it.
- The protocol models (``make model``) were not run again; the RTL is that
  of releases 1.0 and 1.1 (V12, V17).
- CI is not part of the release run. A clean clone of commit 19bb45b (the
  release record) ran ``.ci/run`` with an empty HOME after it: 6 of 6 steps
  passed in 42 minutes (function 191 s, flow 1,500 s, early 207 s, floorplan
  2 s, equivalence 30 s, layout 1,040 s), with the drop report's bad inputs
  running beside it on three cores for 12 of those minutes, and its final
  DEF is R26's byte for byte. After a review moved the row's extent into one
  procedure of ``flow/rail_stacks.tcl``, a clean clone of commit 47599a6 ran
  it again with an empty HOME: 6 of 6 passed in 42 minutes, with V20 beside
  it, and the final DEF is again R26's byte for byte.
