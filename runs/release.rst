==========================================
Release 1.0
==========================================

.. sectnum::

Release 1.0 is commit 50833a2. Its release run rebuilt the block from nothing
in a clean clone, built the hand-off views and the GDS, ran the project's own
checks and the whole sign-off command. This record gives what was run, in
what order, and its results.

The run
=======

A clean clone of commit 7fe2386 ran ``make signoff SIGNOFF_JOBS=8`` at 8
threads on 8 cores. Before its sign-off step the clone was moved to commit
50833a2 by a fast-forward pull: the three commits between them change only
``signoff/pending``, documents, pictures and a make target that draws the
drop maps, so every input of the flow, the views and the checks is the same
at both commits. The layout is R21, the project's checks V10 and the
sign-off S04. Beside it, the same clone ran ``make check-floorplan``,
``make picture``, ``make model`` (V12) and ``make check-rate-change-sdf-ss``
and ``-ff`` (V11).

The times of the stages are given in the table below. The clock-tree and
global-route stages shared the machine with other runs.

=============================== ==========
Step                            Time (s)
=============================== ==========
synthesis to placement          135
clock tree                      448
global route                    977
detailed route                  336
ECO, first and second round     282, 205
fill, views and GDS             about 170
project's checks (V10)          166
whole sign-off (S04)            5,638
=============================== ==========

The final DEF of R21 is byte for byte that of the copy from which D04 and a
slack run were taken before the release run reached its ECO (record Static
Drop and the Power Grid), so D04 and that slack run (S05) stand for R21.

Results
=======

The stage report of R21 gives setup +1.5 ps in ``func_full`` and
``func_half`` and +324.8 ps in scan, hold +15.4 ps in the functional modes
and +10.2 ps in scan, and hold at the macros' inputs of +20.7 ps and
+10.2 ps, all at their corners on extracted wires. It has 89,662 cells
(SLVT 23.8%) at 65.9% utilization.

The project's checks (V10) all passed: the scan shift through 16 chains of
9,369 flops, the four-state reset on the RTL, the synthesized and the final
netlists, the SLVT share, the insertion delay and skew in both rate modes
(link 305.6 and 311.2 ps, fabric 203.4 ps, ring 302.7 ps, skew at most
31.1 ps), equivalence of the final netlist with the RTL, and the zero-delay
rate-change run (100 changes each way, 11,254 halves checked, worst gap 25.5
half-rate cycles, shortest pulse 370.35 ps at the root and the leaf). The
floorplan check passed, and ``make model`` passed both models and failed all
seven planted faults (V12).

The whole sign-off (S04), ``signoff run signoff/frejus_ftx.toml -j 8
--record``, ended with SIGNOFF FAIL after 94 minutes. Every check passed but six: ``ir``, open on its
pending row (5.69% and 5.74%, the figures of D04), and ``electrical``, whose
``port_buffers`` item failed on one port, ``fab_mem_data[69]``: the setup
repair of the clock-tree stage took out its port buffer, which the flow does
not mark dont_touch. That item was not on the pending list of the release
commit; the list of the landing commit holds it. Setup passed at +3.98 ps
and hold at +6.8 ps over all modes and corners, routing, DRC and LVS passed,
coverage was 99.65% of lines and 99.69% of branches, and 29 of 30 mutants
and 19 of 20 control mutants were caught. The other four, ``clocks``,
``constrained``, ``exceptions`` and ``sdc``, have no result: the timing
audits behind them had not finished after the 60 minute time-out, on a
machine that also ran D04, the annotated rate-change runs and the pictures
(in S03, alone, they took about 38 minutes). They passed on R15 in S03,
and the early sign-off's constraint checks run in CI on every landing; on
R21 they were not completed, and the configuration now doubles the
time-outs. ``runs/signoff.csv`` holds S04's figures, without the four that
the audits give (exceptions, excepted and timed endpoints, max delays).

CI on a clean clone of the release code (record Sign-off Report Excerpts)
rebuilt the same final DEF and passed all six steps; its early run passed
the sdc, constrained and exceptions checks on R21 with the final DEF. The
four audit checks were started again alone on R21 with the doubled
time-outs (S06, ``--only clocks,sdc,constrained,exceptions``); its audits
of ``func_full`` and ``func_half`` at the slow corner had not finished after
85 minutes when this landed, so the clocks check has no result on R21. The lock check was not
applicable, since the clone had no lock folder beside it. The check lines,
in the order the command finished them, are in the record Sign-off Report
Excerpts.
