==========================================
Frejus-FTX Runs
==========================================

.. sectnum::

Every run that decided something is listed in the table below, with a record of
its own. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func_full``
unless the record says otherwise. Runs up to the placement are taken with ideal
clocks, so hold figures there are only indicative.

Table of runs
=============

The runs are listed in the order they were made.

===== ========================== ============== ========= ========= ========= ========= ========= ===========
Run   Record                     Stage reached  WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC       Area (um2)
===== ========================== ============== ========= ========= ========= ========= ========= ===========
R01   trial_placement            placement      -82.9     -50.8     n/a       0         n/a       27,902
R02   trial_placement            placement      +29.2     0         +20.3     0         n/a       27,902
R03   backend_first_pass         clock tree     +5.6      0         +0.1      n/a       n/a       29,048
R04   backend_first_pass         global route   -19.1     -0.18     +1.0      0         n/a       29,223
R05   backend_first_pass         detailed route n/a       n/a       n/a       0         1,747     29,223
R06   backend_first_pass         detailed route n/a       n/a       n/a       0         68        29,223
R07   committed_placement        placement      +31.0     0         +18.7     0         n/a       28,002
R08   grid_stacks                clock tree     +7.7      0         +0.8      n/a       n/a       n/a
R09   grid_stacks                global route   +6.9      0         +10.0     0         n/a       n/a
R10   grid_stacks                detailed route n/a       n/a       n/a       0         16        n/a
R11   queue_row_routing          detailed route +4.4      0         +11.0     0         39        n/a
R12   queue_row_routing          detailed route +4.6      0         +9.3      0         0         28,933
R13   first_signoff              GDS and views  +2.7      0         +14.4     0         0         29,017
R14   first_signoff              GDS and views  +1.2      0         +13.8     0         0         29,170
R15   first_signoff              GDS and views  +1.6      0         +13.8     0         0         29,168
R16   ir_drop                    GDS and views  +1.6      0         +13.8     0         0         29,168
R17   ir_drop                    fill           -0.6      -0.0006   +14.9     0         0         n/a
R18   ir_drop                    fill           -4.5      -0.0045   +10.6     0         0         n/a
R19   ir_drop                    ECO            +6.4      0         +10.4     0         0         n/a
R20   ir_drop                    global route   +4.5      0         -0.5      0         n/a       n/a
R21   ir_drop                    GDS and views  +1.5      0         +10.2     0         0         n/a
R22   closure                    fill           +0.1      0         +6.1      0         0         n/a
R23   closure                    GDS and views  -0.5      -0.0005   +5.1      0         0         12,243
R24   closure                    ECO            n/a       n/a       n/a       0         452       n/a
R25   ir_drop                    ECO            n/a       n/a       n/a       0         557       n/a
R26   ir_drop                    GDS            +2.2      0         +2.7      0         0         12,336
R27   ir_drop                    ECO            n/a       n/a       n/a       0         51        n/a
R28   ram_clock_gates            ECO            -41.0     -4.88     +1.3      0         0         n/a
R29   ram_clock_gates            fill           -0.1      -0.0001   +0.9      0         0         12,223
R30   ram_clock_gates            fill           -3.1      -0.0052   +5.1      0         0         12,223
R31   ram_clock_gates            fill           +4.1      0         +5.6      0         0         12,223
R32   rtl_repairs                fill           +11.6     0         +12.0     256       0         12,340
R33   rtl_repairs                fill           -0.5      -0.0005   +12.0     256       0         12,335
R34   rtl_repairs                fill           +11.6     0         +12.0     256       0         12,340
R35   idle_latency               fill           +1.5      0         +12.4     335       0         12,341
R36   idle_latency               fill           +4.4      0         +3.9      353       0         12,349
R37   idle_latency               fill           -19.9     -0.0578   +6.1      n/a       0         12,459
R38   idle_latency               fill           +8.8      0         +12.5     482       0         12,438
R39   idle_latency               GDS and views  +8.8      0         +12.5     482       0         12,438
===== ========================== ============== ========= ========= ========= ========= ========= ===========

For R11 the figures are those of the global route, since its detailed route
stopped on the markers; from R12 on they are extracted from the routed wires.
R16 rebuilt R15's flow with the die-area goal and repeated its figures. R17 to
R21 are the power grid trials and the release layout (record ir_drop): R17
was routed at 3 threads, R19 re-ran the ECO stage on R18's routes, R20 was
stopped at global route, and R21 is the layout of the release run. Their
hold figure is the worst over the modes, scan included. R22 (port buffers
kept, third grid) and R23 (port buffers resized) are the closure runs after
the release (record closure); R24 re-ran R23's ECO with a larger setup
margin and stopped on router markers. R23's area is the cell area. R25 to
R27 carry more rail stacks in the queue RAM row (record ir_drop): R25 built
them in the grid stage, and R26 and R27 before global route on R23's
placement and tree; R25 and R27 stopped on the first ECO round's router
markers. R26 is the layout of release 1.2; its area is the cell area. R28 to
R31 gate each RAM clock by its enable (record ram_clock_gates): R28 on the
first RTL of the change, with its global-route figures, stopped in the first
ECO round; R29 on the RTL of commit b9add1b; R30 and R31 re-ran R29's ECO
stage with one hold buffer in front of each macro input left under the hold
margin, at two setup thresholds. Their area is the cell area, and R31 is the
layout of release 1.3. R32 takes the RTL repairs of commit 73a917b through
the whole flow (record rtl_repairs); its overflow is that of the global route,
which the detailed router cleared with no marker. R33 and R34 re-ran R32's ECO
stage with a wider search for spare hold buffers, on every functional path
and on the chain heads alone; R33 was not kept, and R34's final DEF is R32's.
R35 to R39 take the arbiter's latency mend of commit faaf7b7 (record
idle_latency): R35 with R32's flow, R36 and R37 with the flow's sessions
reading the wires before the constraints and with new masters on the clock
path to the link root (R37's overflow was not kept), R38 with the former
order back, and R39 is R38 with the root stage's clock gate master. Their
area is the cell area and their overflow that of the global route, which
the detailed router cleared with no marker.

Drop runs
=========

The runs of ``signoff run --only power,ir`` on the grid trials are listed in
the table below (record ir_drop).

===== ========================== ====== ==================================================================
Run   Record                     Layout Result
===== ========================== ====== ==================================================================
D01   ir_drop                    R16    267.3 mW; drop 20.06% VDD, 19.80% VSS; split into its parts
D02   ir_drop                    R17    267.7 mW; no drop: rail pieces between the RAM groups cut off
D03   ir_drop                    R18    267.6 mW; no drop: the same cut-off rail pieces
D04   ir_drop                    R21    267.8 mW; drop 5.69% VDD, 5.74% VSS (5.8% of logic cells above 3%)
D05   ir_drop                    R22    270.1 mW; drop 5.57% VDD, 5.19% VSS (third grid); port_buffers
                                        passes; setup -0.7 ps at one RAM input
D06   ir_drop                    R23    own drop analysis with the workload's netlist activity: 5.95% VDD,
                                        5.97% VSS with the macros as the sign-off counts them; 3.11% VDD
                                        (one cell over), 2.49% VSS with the requirements' macro powers
D07   ir_drop                    R23    estimate of gating each macro clock by its enable (not in the RTL):
                                        4.30% VDD, 4.54% VSS with the macros as the sign-off counts them
D08   ir_drop                    R23    the own check now decides and fails (19.58 mV VDD); worst ten cells
                                        split; 848 VDD rail pieces with cells over 1.62 um from a stack;
                                        trials with more stacks: 17.50 mV VDD, 11.30 mV VSS
D09   ir_drop                    R26    own check passes: 2.75% VDD, 1.84% VSS with the requirements' macro
                                        powers; 5.95% / 5.98% with the macros as the sign-off counts them
D10   ir_drop                    R26    268.0 mW; drop 5.25% VDD, 5.18% VSS as the sign-off counts the
                                        macros
D11   ir_drop                    R26    write gates enabled by the ready ports pass 79 to 100% of the write
                                        edges: macros 154.8 mW against 134.6 mW with exact enables
D12   ram_clock_gates            R29    drop check at the requirements' powers: 2.94% VDD, 2.48% VSS, pass;
                                        as the sign-off counts the macros 4.83% and 5.13% (219.0 mW)
===== ========================== ====== ==================================================================

Clock-tree trials
=================

The trials of the clock-tree stage on the placement of R07 are listed in the
table below, with the link and ring insertion delay on their global routes.

===== ========================== ==================================================================
Run   Record                     Result
===== ========================== ==================================================================
C01   clock_tree_trials          link muxes at the link pins: link 334.6 ps, ring 403.5 ps; kept
C02   clock_tree_trials          60 um between buffers: deeper trees; stopped
C03   clock_tree_trials          macros fed one level higher: setup -91.1 ps; not kept
C04   clock_tree_trials          ring trunk repeaters: ring 376.6 ps, setup -34.5 ps; not kept
===== ========================== ==================================================================

Sign-off runs
=============

The runs of the whole sign-off command are listed in the table below. The
file ``runs/signoff.csv`` is written by the command's ``--record`` option and
holds the main figures of the last recorded run, S18, against which the
command's record check compares later runs.

===== ========================== ====== =================================================================
Run   Record                     Layout Result
===== ========================== ====== =================================================================
S01   first_signoff              R13    IR drop 19.97% fails; two unlisted crossings and 16 unbuffered
                                        scan outputs, mended for R14; every other check passes
S02   first_signoff              R14    slew on the scan-mode select and a 2.7 ps setup miss; IR drop 20%;
                                        stopped before its last timing audits
S03   first_signoff              R15    setup misses by 0.27 ps at one RAM input; IR drop 20.06%; every
                                        other check passes
S05   release                    R21    ``--only slack`` on a copy of R21 made before the release run's
                                        second ECO round, same final DEF: setup +3.98 ps, hold +6.8 ps;
                                        failed only on the stale pending row for setup, which went
S06   release                    R21    ``--only clocks,sdc,constrained,exceptions`` with doubled
                                        time-outs: not finished after 85 minutes at landing, ended with
                                        the session, no result; S07 repeated it
S04   release                    R21    release run; setup +3.98 ps, hold +6.8 ps; IR drop 5.69% (open);
                                        port_buffers fails on one port; the timing audits ran past
                                        their 60 minute time-out (clocks, sdc, constrained, exceptions)
S07   closure                    R21    ``--only clocks,sdc,constrained,exceptions``, patience 2: all
                                        four pass (4,727 s)
S08   closure                    R23    ``--only slack``: 72 of 72, setup +0.098 ps, hold +5.5 ps
S09   closure                    R23    whole sign-off, not ended at landing (scan-mode audit running);
                                        every finished check passes but ir (5.51%, open); setup +0.1 ps
S10   closure                    R23    whole sign-off to its verdict: SIGNOFF OPEN, 27 checks pass, ir
                                        open (5.51% and 5.17%); setup +0.098 ps, hold +5.5 ps
S11   release_1_1                R23    release run of 1.1 from a clean clone: SIGNOFF OPEN, 26 checks
                                        pass (lock not applicable), ir open; figures equal to S10's
S12   ir_drop                    R26    placement, grid, macros, slack, corners, electrical, parasitics,
                                        routing, DRC and LVS: all pass; setup +3.26 ps, hold +3.05 ps
S13   release_1_2                R26    release run of 1.2 from a clean clone: SIGNOFF OPEN, 26 checks
                                        pass (lock not applicable), ir open on its tool: row
S14   ram_clock_gates            R29    slack, electrical, parasitics, corners: hold misses by 4.1 ps in
                                        scan at FF at a queue RAM input; setup +9.3 ps; the rest pass
S15   ram_clock_gates            R30    slack and electrical: 72 of 72, setup +9.56 ps, hold +0.71 ps
S16   ram_clock_gates            R31    slack and electrical: 72 of 72, setup +12.12 ps, hold +4.74 ps
S17   release_1_3                R31    release run of 1.3 from a clean clone: SIGNOFF OPEN, 26 checks
                                        pass (lock not applicable), ir open on its tool: row (4.44%, 4.46%)
S18   rtl_repairs                R32    whole run in the build folder: SIGNOFF FAIL, 26 checks pass, setup
                                        -1.1 ps at a static scan chain head in func_half (now listed), hold
                                        +0.04 ps, ir open on its tool: row (3.87%, 4.44%), 217.0 mW
S19   idle_latency               R35    corners, parasitics, slack: setup +6.97 ps, hold +6.86 ps; the
                                        pending setup row covers nothing
S20   idle_latency               R37    corners, parasitics, slack: setup -12.7 ps at a queue RAM data input
                                        (u_queue_cache_ram_1_1 wdata_in[21]), hold +5.97 ps
S21   idle_latency               R38    whole run, stopped after 55 minutes: lvs and drc read the GDS of an
                                        earlier layout (make final does not write it); gatesim, mutants,
                                        slack (but the stale pending row) and 15 others pass
S22   idle_latency               R39    whole run, stopped after 29 minutes: it had read the pending list
                                        before the chain-head row came out, so slack failed on that row alone
S23   idle_latency               R39    whole run in the build folder: SIGNOFF OPEN, 27 checks pass, setup
                                        +9.4 ps, hold +11.6 ps, ir open on its tool: row (4.19%, 4.47%),
                                        219.8 mW
===== ========================== ====== =================================================================

Verification runs
=================

The runs of the bench, mutants and the project's own checks that decided
something are listed in the table below.

===== ========================== ==================================================================
Run   Record                     Result
===== ========================== ==================================================================
V01   verification               coverage 99.65% lines, 99.69% branches; mutants 27 of 30, 19 of 20
V02   verification               rate-change netlist run, 100 changes each way: gap 26.0, pass
V03   verification               own checks on the R09 database: insertion delay fails, rest pass
V04   verification               timeout and retention runs; mutants 29 of 30, 19 of 20
V05   first_signoff              own checks on the final database of R14: all pass
V06   first_signoff              own checks on the final database of R15: all pass
V07   verification               CONFIG write in a PHY stall; survivor 94 allowed by the
                                 specification; mutants 29 of 30, 19 of 20
V08   verification               protocol models: both pass, seven faults found
V09   rate_change                rate-change run on R15's final database, zero delay and with the
                                 SS and FF delays: no flit error, gap 27.0, no timing failure;
                                 root low phase 361.69 ps (SS), 368.49 ps (FF) against 370.35 ps
V10   release                    own checks on the release layout R21: all pass
V11   release                    rate-change run with SS and FF delays on R21: no flit error, gap 26.0
                                 and 27.0; root low phase 361.77 ps (SS), 368.49 ps (FF): fails
V12   release                    protocol models on the release commit: both pass, seven faults found
V13   closure                    own checks on R23: all pass (SLVT 19.1%, zero-delay rate change gap 25.5)
V14   closure                    rate-change run with SS and FF delays on R23: no flit error, gap 27.0
                                 and 26.5; root low phase 362.51 ps (SS), 368.86 ps (FF): fails
V15   rate_change                static timing of the path to the link root on R23: fall lags rise by
                                 9.24 ps (SS) and 2.15 ps (FF); no other master of its four cells
                                 gives zero (least 1.19 and 0.80 ps)
V16   release_1_1                own checks on the release build of 1.1 (R23 rebuilt byte for byte):
                                 all pass
V17   release_1_1                protocol models on commit 9bb9292: both pass, seven faults found
V18   closure                    R23's slack with every mode and corner in one session against one a
                                 session: hold equal, setup of link outputs 4.6 ps worse when mixed
V19   release_1_2                own checks on the release build of 1.2 (R26 rebuilt byte for byte):
                                 all pass, the drop check at the requirements' macro powers included
V20   rate_change                rate-change run with SS and FF delays on R26: no flit error, gap 26.0
                                 and 27.0; root low phase 362.49 ps (SS), 368.85 ps (FF): fails
V21   ram_clock_gates            bench outside the sign-off on the RTL of b9add1b: reset_cross at 24
                                 and 8 seeds and every other run pass; 11 and 3 seeds failed before
V22   ram_clock_gates            own checks on R29: all pass, drop check included (D12), the RAM
                                 clock gate check new (44 gates, 2.5 to 11.7 um from their pins)
V23   rate_change                rate-change run with SS and FF delays on R31: no flit error, gap 26.5
                                 and 26.0; root low phase 363.91 ps (SS), 369.08 ps (FF): fails
V24   release_1_3                own checks on the release build of 1.3 (R31 rebuilt byte for byte):
                                 all pass, the RAM clock gate and drop checks included
V25   release_1_3                bad inputs of the own checks on the release build of 1.3: 6 of 6 and
                                 the drop report's 9 of 9 fail as they must
V26   rtl_repairs                reset_cross at seeds 1 to 30 with review row 27's fix taken out: seeds
                                 4, 5, 7, 17, 20 and 22 fail; all pass with it
V27   rtl_repairs                early sign-off with two bad constraint inputs: the placed DEF fails
                                 both, the synthesized netlist misses the scan outputs' delays
V28   rtl_repairs                bench latency run at seeds 1 to 20: 13 cycles in one of 180 samples at
                                 seeds 3 and 19, on the mended RTL and release 1.3's alike (open)
V29   rtl_repairs                sustained rate of one backlogged queue in a scratch bench: 3.5, 3.5
                                 and 1.85 (.cache, port bound) at depth 8, 1.0 at depth 4
V30   rtl_repairs                the twelve bench runs on release 1.3's RTL and the mended RTL: four
                                 fail before, all pass after
V31   rtl_repairs                own checks on R32: all pass; drop 2.08% VDD, 1.98% VSS at the
                                 requirements' macro powers
V32   rtl_repairs                sign-off's function checks on commit 3cca895: bench 12 runs pass,
                                 coverage 100% lines, 99.70% branches; mutants 27 of 30, 19 of 20
V33   rtl_repairs                rate-change run with SS and FF delays on R32: no flit error, gap 26.0
                                 and 26.0; root low phase 361.90 ps (SS), 368.54 ps (FF): fails
V34   rtl_repairs                first function checks on the mended RTL, before V32: design fails on
                                 18 bench runs (at most 12); mutants 26 of 30 with a new arbiter survivor
V35   rtl_repairs                function checks on commit 4b83602: bench, coverage pass; mutants 27 of
                                 30, control 18 of 20 (new control survivor 104, a free code choice)
V36   idle_latency               function checks on commit faaf7b7: bench, coverage pass; mutants 26 of
                                 30 (new survivor 22), control 18 of 20
V37   idle_latency               function checks on commit a7d2622: mutants 27 of 30, control 18 of 20
                                 (control survivor 106, a free code choice)
V38   idle_latency               rate-change run with SS and FF delays on R39's routed database: no
                                 flit error, gap 26.5 and 26.0; shortest root phase 365.49 ps (SS low),
                                 369.12 ps (FF high)
V39   idle_latency               own checks on R39: all pass; SLVT 22.5%, drop 2.62% VDD, 2.03% VSS at
                                 the requirements' macro powers, zero-delay rate change gap 25.5
V40   idle_latency               static lag at the link root on R38: 5.11 ps (SS), 1.28 ps (FF), with
                                 each other master of the four cells
V41   idle_latency               rate-change runs with SS and FF delays on R38 and on two single
                                 master changes: FF high 368.75, 368.77 and 369.14 ps
V42   idle_latency               rate-change runs with SS and FF delays on a trial layout from R32's
                                 placement with an AO22x1 test mux: SS low 366.79 ps, FF high 368.93 ps
===== ========================== ==================================================================

Hand-off views
==============

The runs that built the hand-off views and decided something are listed in the
table below.

===== ========================== ==================================================================
Run   Record                     Result
===== ========================== ==================================================================
H01   handoff_views              Liberty of func_full and func_half at SS, TT, FF on the layout of
                                 R15; each loads in sta and the half-rate views time to clk_link_half
===== ========================== ==================================================================
