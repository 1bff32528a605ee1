==========================================
Sign-off Report Excerpts
==========================================

.. sectnum::

The excerpts below are lines of the sign-off command's output. Lines longer than
300 characters are cut and marked with dots.

Whole sign-off S23 on R39
=========================

S23 is ``signoff run signoff/frejus_ftx.toml -j 7 --record`` on cores 0 to 10,
in the build folder after ``make views gds`` on layout R39 (record Idle
Latency Beside Busy Queues). It ended after 3,879 s. Its check lines and
verdict, in the order the command finished them (lines cut at 110
characters)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 33 s
    PASS  structure    6 of 6 items passed, 40 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 82 s
    PASS  placement    4 of 4 items passed, 121 s
    PASS  bench        19 of 19 items passed, 124 s
    PASS  crossings    17 of 17 items passed, 135 s
    PASS  equiv        6 of 6 items passed, 150 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 199 s
    PASS  lvs          7 of 7 items passed, 445 s
    PASS  rtl          7 of 7 items passed, 624 s
    PASS  macros       11 of 11 items passed, 970 s
    PASS  parasitics   3 of 3 items passed, 1481 s
    PASS  electrical   19 of 19 items passed, 1481 s
    PASS  slack        72 of 72 items passed, 1484 s
    PASS  corners      14 of 14 items passed, 1486 s
    PASS  power        7 of 7 items passed, 1787 s
    PASS  routing      6 of 6 items passed, 2190 s
    PASS  gatesim      24 of 24 items passed, 2318 s
    OPEN  ir           0 of 2 items passed, 2537 s
            fail drop/VDD: 4.1903 % (at most 3), 26.4 mV at input1258 (211.032, 99.63) [open: tool: the dro...
            fail drop/VSS: 4.4741 % (at most 3), 28.2 mV at u_queue_cache_ram_0_1.u_macro (334.876, 81.36) ...
    PASS  drc          3 of 3 items passed, 2623 s
    PASS  mutants      2 of 2 items passed, 2756 s
    PASS  clocks       30 of 30 items passed, 3876 s
    PASS  constrained  26 of 26 items passed, 3877 s
    PASS  exceptions   3 of 3 items passed, 3877 s
    PASS  sdc          33 of 33 items passed, 3879 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       24 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frejus_ftx (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt...

The drop items' pending reason, cut above, is the ``tool:`` row of
``signoff/pending``. The run's slack by mode and corner, from its
``report.json``, is given in the table below (ps).

=========== ======== ======== ======== ======== ======== ========
Mode        Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=========== ======== ======== ======== ======== ======== ========
func_full   +9.4     +107.8   +142.8   +30.6    +20.0    +12.0
func_half   +9.4     +107.8   +159.2   +30.6    +20.0    +12.0
scan        +140.4   +336.7   +440.3   +30.6    +20.0    +11.6
=========== ======== ======== ======== ======== ======== ========

The worst setup path in the functional modes runs from ``fab_io_data[298]``
to ``u_queue_io_ram_2_0`` ``wdata_in[42]``, and the worst hold path in scan
mode from ``fab_mem_data[163]`` to ``u_queue_mem_ram_1_0`` ``wdata_in[35]``.
Power is 219.8 mW, of which 157.1 mW in the macros.

Whole sign-off S18 on R32
=========================

S18 is ``signoff run signoff/frejus_ftx.toml -j 6 --record`` on cores 0 to 7
and 11, in the build folder after ``make views gds`` on layout R32 (record
RTL Repairs After Release 1.3). It ended after 5,723 s. Its check lines and
verdict, in the order the command finished them (lines cut at 110
characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    6 of 6 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 85 s
    PASS  bench        19 of 19 items passed, 155 s
    PASS  placement    4 of 4 items passed, 163 s
    PASS  crossings    17 of 17 items passed, 186 s
    PASS  grid         7 of 7 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  rtl          7 of 7 items passed, 565 s
    PASS  power        7 of 7 items passed, 1256 s
    PASS  parasitics   3 of 3 items passed, 1635 s
    PASS  electrical   19 of 19 items passed, 1636 s
    FAIL  slack        71 of 72 items passed, 1638 s
            fail setup/func_half/SS: -0.001141 ns (at least 0), scan_in[14] to u_ingress_io.first_lane[0]$_DFFE...
    PASS  corners      14 of 14 items passed, 1640 s
    PASS  macros       11 of 11 items passed, 1737 s
    OPEN  ir           0 of 2 items passed, 2015 s
            fail drop/VDD: 3.8663 % (at most 3), 24.4 mV at u_queue_io_ram_1_0.u_macro (118.552, 81.744) [open:...
            fail drop/VSS: 4.4403 % (at most 3), 28 mV at u_queue_cache_ram_0_1.u_macro (334.876, 81.36) [open:...
    PASS  routing      6 of 6 items passed, 2330 s
    PASS  gatesim      24 of 24 items passed, 2441 s
    PASS  drc          3 of 3 items passed, 2720 s
    PASS  mutants      2 of 2 items passed, 2895 s
    PASS  clocks       30 of 30 items passed, 5704 s
    PASS  constrained  26 of 26 items passed, 5708 s
    PASS  exceptions   3 of 3 items passed, 5708 s
    PASS  sdc          33 of 33 items passed, 5711 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL frejus_ftx (not signed off): 26 passed; failed: slack; open: ir; not applicable: frozen, anten...

Whole sign-off S17 in the release run of 1.3
============================================

S17 is the sign-off step of ``make signoff`` in a clean clone of commit
cc0edd2 (record Release 1.3), ``signoff run signoff/frejus_ftx.toml -j 6
--record`` on cores 0 to 11. It ended after 4,572 s. Its lock check was not
applicable, since the clone had no lock folder beside it; that line is left
out below. Its other check lines, with the two drop items, in the order the
command finished them (lines cut at 110 characters)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 35 s
    PASS  structure    6 of 6 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 115 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  bench        19 of 19 items passed, 128 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    17 of 17 items passed, 131 s
    PASS  grid         7 of 7 items passed, 134 s
    PASS  coverage     3 of 3 items passed, 189 s
    PASS  lvs          7 of 7 items passed, 388 s
    PASS  rtl          7 of 7 items passed, 662 s
    PASS  parasitics   3 of 3 items passed, 872 s
    PASS  electrical   19 of 19 items passed, 872 s
    PASS  slack        72 of 72 items passed, 874 s
    PASS  corners      14 of 14 items passed, 874 s
    PASS  macros       11 of 11 items passed, 962 s
    PASS  power        7 of 7 items passed, 1010 s
    OPEN  ir           0 of 2 items passed, 1687 s
            fail drop/VDD: 4.4352 % (at most 3), 27.9 mV at input1269 (210.897, 99.63) [open: tool: the drop ch...
            fail drop/VSS: 4.4594 % (at most 3), 28.1 mV at u_queue_cache_ram_0_1.u_macro (334.876, 81.36) [ope...
    PASS  routing      6 of 6 items passed, 1841 s
    PASS  gatesim      24 of 24 items passed, 1855 s
    PASS  drc          3 of 3 items passed, 2263 s
    PASS  mutants      2 of 2 items passed, 2346 s
    PASS  constrained  26 of 26 items passed, 4566 s
    PASS  clocks       30 of 30 items passed, 4566 s
    PASS  exceptions   3 of 3 items passed, 4567 s
    PASS  sdc          33 of 33 items passed, 4572 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frejus_ftx (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebui...

The drop items' pending reason, cut above, is the ``tool:`` row of
``signoff/pending`` at that commit. The run's slack by mode and corner, from
its ``report.json``, is given in the table below (ps).

=========== ======== ======== ======== ======== ======== ========
Mode        Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=========== ======== ======== ======== ======== ======== ========
func_full   +12.1    +60.2    +65.5    +36.2    +23.6    +14.3
func_half   +12.1    +110.3   +159.4   +36.2    +23.6    +14.3
scan        +159.1   +349.8   +443.2   +36.2    +23.6    +4.7
=========== ======== ======== ======== ======== ======== ========

Whole sign-off S13 in the release run of 1.2
============================================

S13 is the sign-off step of ``make signoff`` in a clean clone of commit
4806516 (record Release 1.2), ``signoff run signoff/frejus_ftx.toml -j 6
--record`` on cores 0 to 11. It ended after 4,577 s. Its lock check was not
applicable, since the clone had no lock folder beside it; that line is left
out below. Its other check lines, with the two drop items, in the order the
command finished them (lines cut at 110 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 31 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 83 s
    PASS  crossings    17 of 17 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 108 s
    PASS  design       14 of 14 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 163 s
    PASS  lvs          7 of 7 items passed, 340 s
    PASS  grid         7 of 7 items passed, 367 s
    PASS  rtl          7 of 7 items passed, 384 s
    PASS  bench        19 of 19 items passed, 555 s
    PASS  parasitics   3 of 3 items passed, 881 s
    PASS  electrical   19 of 19 items passed, 882 s
    PASS  slack        72 of 72 items passed, 884 s
    PASS  corners      14 of 14 items passed, 884 s
    PASS  power        7 of 7 items passed, 918 s
    PASS  macros       11 of 11 items passed, 1178 s
    OPEN  ir           0 of 2 items passed, 1715 s
            fail drop/VDD: 5.2484 % (at most 3), 33.1 mV at u_queue_io_ram_1_1.u_macro (134.86, 81.744) [open: ...
            fail drop/VSS: 5.1813 % (at most 3), 32.6 mV at u_queue_mem_ram_1_1.u_macro (248.476, 81.36) [open:...
    PASS  gatesim      24 of 24 items passed, 1748 s
    PASS  routing      6 of 6 items passed, 1818 s
    PASS  drc          3 of 3 items passed, 1952 s
    PASS  mutants      2 of 2 items passed, 2067 s
    PASS  clocks       30 of 30 items passed, 4570 s
    PASS  exceptions   3 of 3 items passed, 4570 s
    PASS  constrained  26 of 26 items passed, 4570 s
    PASS  sdc          33 of 33 items passed, 4577 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frejus_ftx (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebui...

The drop items' pending reason, cut above, is the ``tool:`` row of
``signoff/pending`` at that commit. The run's slack by mode and corner, from
its ``report.json``, is given in the table below (ps).

=========== ======== ======== ======== ======== ======== ========
Mode        Setup SS Setup TT Setup FF Hold SS  Hold TT  Hold FF
=========== ======== ======== ======== ======== ======== ========
func_full   +3.3     +112.0   +124.5   +37.0    +23.3    +14.3
func_half   +3.3     +112.0   +162.1   +37.0    +23.3    +14.3
scan        +210.7   +345.6   +426.1   +37.0    +23.3    +3.1
=========== ======== ======== ======== ======== ======== ========

Whole sign-off S11 in the release run of 1.1
============================================

S11 is the sign-off step of ``make signoff`` in a clean clone of commit
9bb9292 (record Release 1.1), ``signoff run signoff/frejus_ftx.toml -j 4
--record`` on cores 8 to 14. It ended after 10,667 s. Its lock check
was not applicable, since the clone had no lock folder beside it; that line
is left out below. Its other check lines, in the order the command finished
them (lines cut at 110 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 82 s
    PASS  design       14 of 14 items passed, 85 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 110 s
    PASS  grid         7 of 7 items passed, 303 s
    PASS  crossings    17 of 17 items passed, 342 s
    PASS  equiv        6 of 6 items passed, 763 s
    PASS  lvs          7 of 7 items passed, 836 s
    PASS  placement    4 of 4 items passed, 1052 s
    PASS  rtl          7 of 7 items passed, 1422 s
    PASS  coverage     3 of 3 items passed, 1769 s
    PASS  macros       11 of 11 items passed, 1773 s
    PASS  power        7 of 7 items passed, 2224 s
    PASS  bench        19 of 19 items passed, 2549 s
    PASS  electrical   19 of 19 items passed, 2779 s
    PASS  parasitics   3 of 3 items passed, 2783 s
    PASS  slack        72 of 72 items passed, 2788 s
    PASS  corners      14 of 14 items passed, 2789 s
    OPEN  ir           0 of 2 items passed, 2918 s
    PASS  routing      6 of 6 items passed, 4091 s
    PASS  gatesim      24 of 24 items passed, 4826 s
    PASS  drc          3 of 3 items passed, 6083 s
    PASS  mutants      2 of 2 items passed, 6295 s
    PASS  clocks       30 of 30 items passed, 10656 s
    PASS  exceptions   3 of 3 items passed, 10656 s
    PASS  constrained  26 of 26 items passed, 10656 s
    PASS  sdc          33 of 33 items passed, 10667 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frejus_ftx (not signed off): 26 passed; open: ir; not applicable: lock, frozen, antenna, rebui...

Whole sign-off S10 on the closed layout R23
===========================================

S10 is ``signoff run signoff/frejus_ftx.toml -D flow=BUILD -j 4 --record``
on R23's build, on 8 cores, with the pending list of commit 9bb9292; the
release run (its flow, checks and sign-off S11) ran beside it throughout on
cores 8 to 14. It
ended after 9,426 s with SIGNOFF OPEN, open on the IR drop alone. Its check
lines, in the order the command finished them (lines cut at 110
characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 77 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 103 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  design       14 of 14 items passed, 151 s
    PASS  grid         7 of 7 items passed, 202 s
    PASS  crossings    17 of 17 items passed, 324 s
    PASS  equiv        6 of 6 items passed, 684 s
    PASS  lvs          7 of 7 items passed, 817 s
    PASS  macros       11 of 11 items passed, 1247 s
    PASS  parasitics   3 of 3 items passed, 2382 s
    PASS  electrical   19 of 19 items passed, 2382 s
    PASS  slack        72 of 72 items passed, 2387 s
    PASS  corners      14 of 14 items passed, 2390 s
    PASS  coverage     3 of 3 items passed, 2421 s
    PASS  rtl          7 of 7 items passed, 2500 s
    PASS  bench        19 of 19 items passed, 2566 s
    PASS  power        7 of 7 items passed, 2736 s
    PASS  routing      6 of 6 items passed, 4548 s
    OPEN  ir           0 of 2 items passed, 4779 s
    PASS  gatesim      24 of 24 items passed, 5325 s
    PASS  drc          3 of 3 items passed, 6389 s
    PASS  mutants      2 of 2 items passed, 6530 s
    PASS  clocks       30 of 30 items passed, 9420 s
    PASS  constrained  26 of 26 items passed, 9421 s
    PASS  exceptions   3 of 3 items passed, 9421 s
    PASS  sdc          33 of 33 items passed, 9426 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN frejus_ftx (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, le...

The figures that it recorded in ``runs/signoff.csv`` (line cut)::

    figures: bench_ready_fill_pct=100 bench_idle_latency_cycles=12 bench_idle_latency_alone_cycles=11 bench_ready_fill_half_pct=100 bench_rate_change_gap_half_cycles=23 bench_timeout_replay_cycles=2055 bench_single_queue0_slots_per_cycle=3.5 bench_single_queue1_slots_per_cycle=3.5 bench_single_queue2...

The two items of the IR check, each with the pending row it matched (cut)::

    fail drop/VDD: 5.5065 % (at most 3), 34.7 mV at clkbuf_leaf_184__011695_ (268.92, 96.39) [open: static drop 5.51% on VDD and 5.17% on VSS against 3% on the c...
    fail drop/VSS: 5.1729 % (at most 3), 32.6 mV at u_queue_mem_ram_1_1.u_macro (248.476, 81.36) [open: static drop 5.51% on VDD and 5.17% on VSS against 3% on t...

Whole sign-off S09 on the closed layout R23
===========================================

S09 ran on R23's build with the pending list of commit 4b299cd. It had not
ended at landing; the check lines that it had printed, in the order the
command finished them (lines cut at 110 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 67 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    6 of 6 items passed, 83 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  crossings    17 of 17 items passed, 350 s
    PASS  equiv        6 of 6 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 851 s
    PASS  bench        19 of 19 items passed, 1163 s
    PASS  coverage     3 of 3 items passed, 1191 s
    PASS  placement    4 of 4 items passed, 1199 s
    PASS  rtl          7 of 7 items passed, 1378 s
    PASS  macros       11 of 11 items passed, 1616 s
    PASS  electrical   19 of 19 items passed, 1988 s
    PASS  parasitics   3 of 3 items passed, 1992 s
    PASS  slack        72 of 72 items passed, 1996 s
    PASS  corners      14 of 14 items passed, 1998 s
    PASS  power        7 of 7 items passed, 2238 s
    OPEN  ir           0 of 2 items passed, 3707 s
    PASS  routing      6 of 6 items passed, 4530 s
    PASS  gatesim      24 of 24 items passed, 5141 s
    PASS  drc          3 of 3 items passed, 5914 s
    PASS  mutants      2 of 2 items passed, 6099 s

CI run on a clean clone of the closure code
===========================================

``.ci/run`` on a clean clone of commit 9d02a43 with an empty home folder,
with the flow and function steps on cores 8 to 14 beside S09, gave::

    --- function passed (312 s)
    --- flow passed (2394 s)
    --- early passed (322 s)
    --- floorplan passed (5 s)
    --- equivalence passed (55 s)
    --- layout passed (1851 s)
    ci: 6 passed, 0 failed

Its final DEF is byte for byte that of R23.

Whole sign-off S04 on the release layout R21
============================================

``signoff run signoff/frejus_ftx.toml -j 8 --record`` in the release run of
commit 50833a2 (record Release 1.0). The port that meets logic unbuffered
was not on that commit's pending list; the list of the landing commit holds
it, with the IR drop. The timing audits behind clocks, constrained,
exceptions and sdc ran past their 60 minute time-out on a machine shared
with other runs, so those four ended in errors. The check lines in the order
the command finished them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock folder beside the clone, nothing compared; line shortened)
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 91 s
    PASS  design       14 of 14 items passed, 113 s
    PASS  structure    6 of 6 items passed, 120 s
    PASS  placement    4 of 4 items passed, 125 s
    PASS  bench        19 of 19 items passed, 212 s
    PASS  grid         7 of 7 items passed, 279 s
    PASS  coverage     3 of 3 items passed, 315 s
    PASS  crossings    17 of 17 items passed, 365 s
    PASS  equiv        6 of 6 items passed, 649 s
    PASS  lvs          7 of 7 items passed, 1107 s
    PASS  macros       11 of 11 items passed, 1277 s
    FAIL  electrical   18 of 19 items passed, 1823 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: fab_mem_data[69]
    PASS  parasitics   3 of 3 items passed, 1828 s
    PASS  slack        72 of 72 items passed, 1832 s
    PASS  corners      14 of 14 items passed, 1837 s
    PASS  rtl          7 of 7 items passed, 1853 s
    PASS  power        7 of 7 items passed, 2315 s
    PASS  gatesim      24 of 24 items passed, 2407 s
    OPEN  ir           0 of 2 items passed, 3268 s
            fail drop/VDD: 5.6938 % (at most 3), 35.9 mV at hold26539 (124.551, 96.93) [open: static drop 5.69% on VDD and 5.74% on VSS against 3% (run D04 on the release layout), 35.9 and 36.2 mV in the lane channels of the queue RAM row; 3% of the cells see more than 3%. The row draws about 19 W/mm2,  ...
            fail drop/VSS: 5.7383 % (at most 3), 36.2 mV at clkbuf_leaf_88__011695_ (238.032, 96.66) [open: static drop 5.69% on VDD and 5.74% on VSS against 3% (run D04 on the release layout), 35.9 and 36.2 mV in the lane channels of the queue RAM row; 3% of the cells see more than 3%. The row draws ab ...
    PASS  drc          3 of 3 items passed, 3412 s
    PASS  mutants      2 of 2 items passed, 3610 s
    PASS  routing      6 of 6 items passed, 3796 s
    ERROR sdc          0 of 1 items passed, 5638 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/frejus_ftx/timing/func_full/SS/audit.log
    ERROR exceptions   0 of 1 items passed, 5638 s
    ERROR constrained  0 of 1 items passed, 5638 s
    ERROR clocks       0 of 1 items passed, 5638 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL frejus_ftx (not signed off): 21 passed; failed: clocks, electrical, sdc, constrained, exceptions; open: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Whole sign-off S03 on the layout of R15
=======================================

``signoff run signoff/frejus_ftx.toml -j 8 --record`` on commit d080717, with
the pending list of commit bfd57fb. The one setup endpoint that misses was not
on that list, so the verdict is FAIL; the list of the landing commit holds it,
with the IR drop. The check lines in the order the command finished them::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 39 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  grid         7 of 7 items passed, 181 s
    PASS  bench        19 of 19 items passed, 215 s
    PASS  crossings    17 of 17 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  equiv        6 of 6 items passed, 450 s
    PASS  lvs          7 of 7 items passed, 659 s
    PASS  rtl          7 of 7 items passed, 778 s
    PASS  macros       11 of 11 items passed, 1037 s
    PASS  electrical   19 of 19 items passed, 1043 s
    PASS  parasitics   3 of 3 items passed, 1046 s
    FAIL  slack        70 of 72 items passed, 1050 s
            fail setup/func_full/SS: -0.000265 ns (at least 0), fab_mem_data[291] to u_queue_mem_ram_0_0.u_macro/wdata_in[35]; 1 of 22341 endpoints miss, by 0.000265 ns in all
            fail setup/func_half/SS: -0.000265 ns (at least 0), fab_mem_data[291] to u_queue_mem_ram_0_0.u_macro/wdata_in[35]; 1 of 22341 endpoints miss, by 0.000265 ns in all
    PASS  corners      14 of 14 items passed, 1051 s
    PASS  power        7 of 7 items passed, 1418 s
    OPEN  ir           0 of 2 items passed, 1714 s
            fail drop/VDD: 20.057 % (at most 3), 126 mV at u_queue_io_ram_1_1.u_macro (134.86, 81.744) [open: static drop 19.97% on VDD and 19.77% on VSS against 3% (run S01), worst at the queue RAMs; 74% of the cells see more than 3% with the grid fed at 40 um bump points; the grid needs wider M8 and M ... ...
            fail drop/VSS: 19.804 % (at most 3), 125 mV at u_queue_io_ram_3_0.u_macro (175.144, 81.36) [open: static drop 19.97% on VDD and 19.77% on VSS against 3% (run S01), worst at the queue RAMs; 74% of the cells see more than 3% with the grid fed at 40 um bump points; the grid needs wider M8 and M ... ...
    PASS  routing      6 of 6 items passed, 2042 s
    PASS  gatesim      24 of 24 items passed, 2104 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  mutants      2 of 2 items passed, 2383 s
    PASS  clocks       30 of 30 items passed, 3304 s
    PASS  constrained  26 of 26 items passed, 3305 s
    PASS  exceptions   3 of 3 items passed, 3305 s
    PASS  sdc          33 of 33 items passed, 3311 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL frejus_ftx (not signed off): 26 passed; failed: slack; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that the run recorded in ``runs/signoff.csv``::

    bench_ready_fill_pct=100
    bench_idle_latency_cycles=12
    bench_idle_latency_alone_cycles=11
    bench_ready_fill_half_pct=100
    bench_rate_change_gap_half_cycles=23
    bench_timeout_replay_cycles=2055
    bench_single_queue0_slots_per_cycle=3.5
    bench_single_queue1_slots_per_cycle=3.5
    bench_single_queue2_slots_per_cycle=2.03
    synth_cells=62135
    die_area_um2=45799
    core_area_um2=44606
    cell_area_um2=12378
    wire_length_um=1.172e+06
    power_mw=267.28
    period_ns=0.7407
    setup_slack_ns=-0.000265
    hold_slack_ns=0.004615
    timed_endpoints=70212
    exceptions=34
    excepted_endpoints=1252
    max_delays_ns=8.0221

IR drop of S03
==============

The two items of the IR check, each with the pending row it matched (cut)::

        fail drop/VDD: 20.057 % (at most 3), 126 mV at u_queue_io_ram_1_1.u_macro (134.86, 81.744)
        fail drop/VSS: 19.804 % (at most 3), 125 mV at u_queue_io_ram_3_0.u_macro (175.144, 81.36)
        note: static, with ideal supplies: VDD at the 48 points of power.sources; VSS at the 51 points of power.sources

CI run on a clean clone of the release code
===========================================

``.ci/run`` on a clean clone of commit 64febe8 (the release code, with the
landing's pending list) with an empty home folder, while a sign-off run of
the four timing audits of R21 used cores 11 to 14, gave::

    --- function passed (291 s)
    --- flow passed (2384 s)
    --- floorplan passed (5 s)
    --- equivalence passed (68 s)
    --- early passed (892 s)
    --- layout passed (1963 s)
    ci: 6 passed, 0 failed

The steps of each group ran side by side, so CI took about 73 minutes on
the shared machine; the flow took about 40 minutes in the release run too,
which also shared the machine.
The clone's final DEF is byte for byte that of R21. Its early run passed
``sdc``, ``constrained`` and ``exceptions`` on that layout (34 exceptions,
1,252 excepted and 70,212 timed endpoints), and its layout run passed
placement, macros, grid, routing and slack (72 of 72).

CI run on a clean clone
=======================

``.ci/run`` on a clean clone of commit a142209 with an empty home folder and
the pending list of commit 1bb249c in its tree, with the flow pinned to cores
8 to 14 while S03 ran on the others::

    --- function passed (188 s)
    --- flow passed (992 s)
    --- floorplan passed (2 s)
    --- equivalence passed (35 s)
    --- early passed (514 s)
    --- layout passed (724 s)
    ci: 6 passed, 0 failed

The clone's detailed route went through the same marker counts in each
iteration as the layout of R15 (16,344 down to 0 in eleven), and its global
route gave the same slack to 0.1 ps.

The same command on a clean clone of commit 93a936e, with the flow on its
default cores 0 to 7 and nothing else running, gave::

    --- function passed (166 s)
    --- flow passed (828 s)
    --- floorplan passed (1 s)
    --- equivalence passed (26 s)
    --- early passed (419 s)
    --- layout passed (627 s)
    ci: 6 passed, 0 failed
