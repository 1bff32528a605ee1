==========================================
Release 1.3
==========================================

.. sectnum::

Release 1.3 is commit cc0edd2: the RTL of commit b9add1b, which gates each of
the 44 RAM clock pins by its enable, and the flow of commit 362b3d6, whose ECO
stage gives a hold buffer of its own to each macro input left under the hold
margin (layout R31, record RAM Clock Gates). Its release run rebuilt the
block from nothing in a clean clone, built the hand-off views and the GDS, ran
the project's own checks and the whole sign-off command. This record gives
what was run, in what order, and its results.

The run
=======

A clean clone of commit cc0edd2 ran ``make signoff FLOW_CPUS=0-11
SIGNOFF_JOBS=6``: the flow at 8 threads on cores 0 to 11, then the views and
the GDS, ``make -k checks`` on cores 12 to 14 (V24) and ``signoff run
signoff/frejus_ftx.toml -j 6 --record`` (S17). Beside it ran, in other build
folders, the sign-off's slack check on R31 (S16, cores 8 to 14, during the
flow's first stages) and the rate-change runs with routed delays on R31 (V23,
cores 13 and 14).
The whole run took 1 hour 46 minutes (13:36 to 15:22), and ``make signoff``
ended with status 0. The times of the steps are given in the table below.

=============================== ==========
Step                            Time (s)
=============================== ==========
synthesis to placement          53
clock tree                      367
global route                    388
detailed route                  113
ECO, first and second round     183, 200
fill, views and GDS             about 80
project's checks (V24)          about 330
whole sign-off (S17)            4,572
=============================== ==========

The final DEF is byte for byte that of R31 (md5 cd1c648b), so the figures of
R31 (S16, V23) stand for the release layout.

Results
=======

The project's checks (V24) all passed: the scan shift through 16 chains of
9,369 flops, the four-state reset on the RTL, the synthesized and the final
netlists, SLVT 20.9% of 87,302 cells, insertion delay and skew in both rate
modes (link 336.4 and 328.6 ps, fabric 267.2 ps, ring 317.8 ps, skew at most
21.1 ps), equivalence of the final netlist with the RTL, the zero-delay
rate-change run (100 changes each way, 11,254 halves checked, worst gap 25.5
half-rate cycles, shortest pulse 370.35 ps at the root and the leaf), the RAM
clock gate check (44 pins each behind a gate of its own, 2.5 to 11.7 um from
it, worst gate setup +33.0 ps at SS and hold +105.5 ps at FF), and the drop
check at the requirements' macro powers (18.58 mV on VDD at an end cap of the
top row, 15.59 mV on VSS, against 18.9 mV). The drop report's count of the
macros as the sign-off counts them gave 4.84% on VDD and 5.13% on VSS.

The whole sign-off (S17) ended after 4,572 s with SIGNOFF OPEN: 26 checks
passed, the static IR drop is open on its ``tool:`` row, and no check failed.
The drop as the sign-off counts the macros is 4.44% on VDD (27.9 mV at the
input buffer ``input1269`` under the north edge) and 4.46% on VSS (28.1 mV at
``u_queue_cache_ram_0_1``). Setup passed at +12.12 ps and hold at +4.74 ps
(slack 72 of 72); electrical 19 of 19, parasitics, corners, routing, DRC,
LVS, gate-level simulation 24 of 24, coverage (99.65% of lines, 99.69% of
branches) and mutants (27 of 30, control 19 of 20; survivors 6, 15, 16 and
94) passed, and so did the four timing audits (clocks 30 of 30, constrained
26 of 26, exceptions 3 of 3, sdc 33 of 33). Power is 218.4 mW. Its 22
figures replace S13's in ``runs/signoff.csv``. The check lines are given in
the record Sign-off Report Excerpts. The lock check was run on its own on the
project's checkout after the release run and passed 3 of 3.

The figure ``clock_skew_ns`` of the report, which the sign-off records and
does not judge, is 61.1 ps (44.6 ps in S13); the clocks check, which holds
the registers on port paths within 5% of the period or 30 ps of their mean,
passed 30 of 30, and the project's check gives at most 21.1 ps within each
domain.

Release 1.3 is therefore not signed off. The static drop check of the
sign-off cannot judge the requirements' drop budget, since it adds the
limits' macro powers to the macros' Liberty power, and the project's own
check at the requirements' macro powers stands in for it and passes (V24).
The annotated rate-change run misses the pulse limit in steady full-rate
cycles (V23), as in releases 1.1 and 1.2.

After the release run, on its build, ``make checks-bad-inputs`` failed all six
of its bad inputs and ``make checks-bad-inputs-drop-budget`` all nine (V25),
with the drop report counting the macros two ways.

Not run in the release run
==========================

The rate-change runs with routed delays (``make check-rate-change-sdf``,
about 25 minutes a corner) are not part of ``make signoff``; they ran on R31
in another build folder (V23). ``make model`` was not run, since the protocol
models check the interface specification, which did not change.

Continuous integration
======================

``.ci/run`` on a clean clone of commit 43605c3, whose build inputs are those
of the release commit, with an empty HOME, passed 6 of 6 in 40 minutes
(14:50 to 15:30): function 213 s, flow 1,405 s, early 194 s, floorplan 2 s,
equivalence 28 s, layout 987 s. It ran beside the release run's timing
audits. Its final DEF is R31's byte for byte. After the records, a clean
clone of commit 3239006 with an empty HOME passed 6 of 6 again in 38 minutes
(function 206 s, flow 1,423 s, early 192 s, floorplan 3 s, equivalence 28 s,
layout 875 s), with the same final DEF; the commits after it change
documents and records only.
