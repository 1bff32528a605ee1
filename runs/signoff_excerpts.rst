==========================================
Sign-off Report Excerpts
==========================================

.. sectnum::

The excerpts below are the closing lines of the sign-off command's runs on the
RTL of the landing commit and on the placed DEF of run R07. The full command has
not been run, because the detailed route still has router markers.

Function
========

``signoff run signoff/frejus_ftx.toml --only lock,design,bench``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        19 of 19 items passed, 30 s
    figures: bench_ready_fill_pct=100 bench_idle_latency_cycles=12 bench_idle_latency_alone_cycles=11 bench_ready_fill_half_pct=100 bench_rate_change_gap_half_cycles=23.5 bench_single_queue0_slots_per_cycle=3.5 bench_single_queue1_slots_per_cycle=3.5 bench_single_queue2_slots_per_cycle=2.03
    SIGNOFF PARTIAL frejus_ftx (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Early check on the placed DEF of R07
====================================

``signoff run signoff/frejus_ftx.toml --early build/flow/place/frejus_ftx.def``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 13 s
    PASS  exceptions   3 of 3 items passed, 276 s
    PASS  constrained  26 of 26 items passed, 276 s
    PASS  sdc          33 of 33 items passed, 278 s
    figures: timed_endpoints=70101 exceptions=34 excepted_endpoints=1272 max_delays_ns=8.0221
    SIGNOFF PARTIAL frejus_ftx (not signed off): 5 passed; not run: design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, m
