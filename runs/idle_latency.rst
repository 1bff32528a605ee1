==========================================
Idle Latency Beside Busy Queues
==========================================

.. sectnum::

This record covers the last fault of the idle-queue latency, a lone slot
beside two busy queues that left after 13 link cycles, its mend in the
arbiter, the bench run that covers it, and the layout that takes the mend
together with two layout faults of R32: a setup miss at the head of scan
chain 14 in ``func_half`` and a shorter low phase at the link root.

The fault
=========

With the other two queues written with their largest write in every fabric
cycle and the PHY not ready in cycles 0, 3, 7, 11, 15, 19 and 23 of every 27,
a slot written into the idle queue left 13 link cycles after the fabric edge
that accepted it in about one sample of 6,500. A traced sample (.mem idle,
full rate) ran as follows, counting from E, the first cycle in which the slot
is eligible at the arbiter:

- E: the .cache window held two slots, so code 14 (3, 1, 3), the only code
  with one .mem slot, could not be filled, and code 1 went without the slot.
- E+1: the windows filled no code and the slot was not aged, so nothing was
  issued although the pipeline advanced.
- E+2: the PHY had not been ready in E+1, so the pipeline held.
- E+3: the slot's first aged cycle; code 14 went, full.
- Two not-ready cycles followed between the arbiter and the port, and the PHY
  took the half at edge 13.

A half that is not full waited for a slot eligible for ``CONFIG.age_limit``
cycles (4 at reset), so the slot's wait and a stall in its aged cycle left no
cycle for the pattern's not-ready cycles behind it.

The mend
========

Two changes in ``rtl/ftx_slot_arbiter.sv`` (commit faaf7b7), with rule 4 of
the interface specification changed to match:

- A slot read into a queue with no eligible slot counts its read cycle in its
  age, one cycle before it becomes eligible.
- When the eligible slots of two or more queues fill no code, a half that is
  not full goes once a slot has been eligible for two cycles less than the
  limit (at least one), from a second set of registered flags.

With both, a slot beside busy queues is issued within two link cycles of
becoming eligible at the reset limit: its first two cycles either carry it in
a full code or issue it in a half that is not full, and a PHY stall, which
never comes in two cycles in a row, delays it by one cycle at most. The port
then takes it by edge 12. The read cycle alone was tried first and still gave
13 cycles in a scratch sweep. An idle block keeps its age wait, one cycle
shorter than before.

Bench runs before and after
===========================

The latency run gained ``latency_both`` (commit fc2f948): each queue in turn
is idle while the other two take their largest write in every fabric cycle,
with eight samples at each of the 27 phases of the ready pattern, at full and
half rate, latency counted in link edges of the running rate. The table below
gives the worst figures of the latency run (run V36 on commit faaf7b7 for the
mended RTL; the run at the listed seed on the RTL before it for the old).

=============================== ================= ================
Scenario                        RTL before        Mended RTL
=============================== ================= ================
``latency_backlogged``          12                11
``latency_alone``               11                10
``latency_beside``              12                10
``latency_both``, listed seed   13 (fails)        12
``latency_both``, seeds 1-14    13 at seeds 1,    12
                                6 and 14
=============================== ================= ================

In a scratch form with 40 samples a target phase, 18 seeds of the mended RTL
(116,640 samples) gave at most 12 cycles; the RTL before the mend gave 13 in
about one sample of 6,500, always with .mem idle and the ready pattern at
phase 23 or 24. Every other bench run passed on the mended RTL, and the fill
with all three queues backlogged stayed 100% at both rates.

The ring run's ``ring_age_mem`` now also alternates age limits of 4 and 15
(commit a7d2622): the count of the read cycle sends a lone slot at once
under a limit of 2, so its age never stepped across a change of limit and
the mutant that steps the aged flag against the held limit at a load
survived the first function checks of the mended RTL. The scenario fails on
that mutant (a non-full first half under the limit of 15 with a .mem slot
written 9 cycles before) and passes on the mended RTL.

Function checks
===============

V36 and V37 are ``signoff run --only lock,design,bench,coverage,mutants`` on
the mended RTL, before and after the ring scenario's change. Both pass; the
figures are given in the table below.

=========================== ======================= ======================= =======================
Figure                      V35 (RTL before)        V36                     V37
=========================== ======================= ======================= =======================
bench runs                  12 pass                 12 pass                 12 pass
coverage, lines / branches  100 / 99.70%            100 / 99.71%            100 / 99.71%
mutants, all                27 of 30                26 of 30 (survivor 22)  27 of 30
mutants, control            18 of 20                18 of 20                18 of 20
=========================== ======================= ======================= =======================

The survivors of V37 are 7 (equivalent), 16 and 17 (masked gate enables, as
before), and in control 94 (as before) and 106, which inverts the .cache
term of the mask of codes that carry every queue with an eligible slot. That
mask only orders the full codes by preference, a choice the specification
leaves free, so 106 is listed like 104 before it and no test was added.

Layout
======

The mend needs a new layout, which also had to cure two faults of R32: setup
in ``func_half`` at SS missed by 1.1 ps in the sign-off (S18) at the head of
scan chain 14, and the routed-delay rate-change run (V33) read the link
root's low phase at 361.90 ps at SS and 368.54 ps at FF, shorter than
release 1.3's 363.91 and 369.08 ps (V23). The layout runs are given in the
table below, with the flow's figures at the final stage (func_full at SS;
hold the worst over the modes at FF).

===== ===================================================== ======== ======== ==============
Run   Flow                                                  Setup    Hold     Sign-off
===== ===================================================== ======== ======== ==============
R35   R32's flow on the mended RTL                          +1.5     +12.4    +6.97 / +6.86
R36   sessions read wires before constraints; chain heads   +4.4     +3.9     not run
      searched before the hold repair; AO22x1 test mux
R37   as R36, chain heads after the hold repair; AO22x2     -19.9    +6.1     -12.7 / +5.97
R38   as R37 with the former reading order                  +8.8     +12.5    S21, stopped
R39   R38 and the root stage (LVT full-rate clock gate)     +8.8     +12.5    S22
===== ===================================================== ======== ======== ==============

Chain heads
-----------

On R32 the sign-off launched the head of chain 14 5.3 ps later than the
flow, because the flow's sessions pick the port budgets' reference register
while the wires are bare, and its extraction gave the port wire 9.9 fF
against the flow's 7.9 fF, 12.8 ps along the path. The hold buffers on the
path served scan-mode hold at FF, where the flow read 83 ps of slack. The ECO
now gives up hold buffers, after its hold repair, on every chain head under
30 ps of setup in a functional mode, down to 30 ps of scan hold (commit
854ab0b). Reading the wires before the constraints (commit f22eb28) gave the
sign-off's reference, but the flow then read scan hold at the queue RAM data
inputs as the sign-off does, its hold repair put up to seven hold buffers on
port-to-RAM data paths, and R37 missed setup at one of them by 19.9 ps in
the flow and 12.7 ps in the sign-off (S20); the former order came back
(commit d4b5496). On R39 the chain heads among the flow's worst paths meet
setup by 59.1 ps (chain 15, ``func_full``) and 101.6 ps (chain 14,
``func_half``), and no pending row is left for them.

Link root
---------

The clock path from the full-rate pin to the link root has four cells: the
pin buffer, the full-rate clock gate, the rate mux's output gate and the link
test mux. Their falling output lags the rising one, and the lag changes with
the corner. The tree stage now gives them BUFx12f SLVT, ICGx1 RVT, OR2x2
SLVT and AO22x2 SLVT and keeps them from the repairs (commit c74d9e2), out
of 144 combinations timed on R32's routes. The routed-delay runs are given
in the table below (ps, shortest phase at the root over the 200 changes and
the steady cycles between them).

=============================================== ======== ======== ======== ========
Layout                                          SS low   SS high  FF low   FF high
=============================================== ======== ======== ======== ========
release 1.3, R31 (V23)                          363.91   n/a      369.08   369.23
R32 (V33)                                       361.90   n/a      368.54   369.88
trial from R32's placement, AO22x1 (V42)        366.79   370.16   369.61   368.93
R38, tree stage's masters (V41)                 366.47   370.13   369.62   368.75
R38 with an LVT test mux (V41)                  n/a      n/a      369.22   368.77
R38 with an RVT BUFx3 pin buffer (V41)          365.81   370.79   369.14   369.24
R39, R38 with an LVT full-rate gate (V38)       365.49   371.10   369.25   369.12
=============================================== ======== ======== ======== ========

At FF the two phases sum to 738.0 to 738.5 ps in every run, so the shortest
phase can reach about 369.2 ps at best, and a change of 0.1 ps in the lag
decides whether it passes release 1.3's 369.08 ps. A new tree moves the lag
by more than that, so the last choice is made on the routed design: the root
stage (commit dae7fa7) swaps the full-rate gate of R38 for its LVT master,
legalizes it alone and routes its four nets again on one thread. R39's routed
database is the trial's byte for byte, and it is the layout signed off. No
master of the four cells gives equal rise and fall delays at both corners
(V40), so the 370.35 ps limit stays open on its pending row with R39's
figures. Every run checked its halves against the reference model with no
error, and the rate-change gap stayed at 26 to 27 half-rate cycles.

Checks on R39
=============

V39 is ``make -k checks`` on R39 in the build folder. Every check passes; the
figures are given in the table below beside R32's (V31).

=================================== ========================== ==========================
Check                               R32 (V31)                  R39 (V39)
=================================== ========================== ==========================
scan shift                          16 chains                  16 chains, 9,382 flops
four-state reset                    RTL, synthesis, final      RTL, synthesis, final
SLVT share                          20.9%                      22.5%
insertion and skew, every domain    pass                       pass
equivalence of the final netlist    equal                      equal
rate change, zero delay             gap 25.5, 370.35 ps        gap 25.5, 370.35 ps,
                                                               11,268 halves
RAM clock gates                     44 of 44, setup +39.0 ps   44 of 44, setup +17.6 ps,
                                                               hold +100.5 ps
drop at the specification's powers  2.08% VDD, 1.98% VSS       2.62% VDD, 2.03% VSS
=================================== ========================== ==========================

The worst VDD pin of the drop check is an end cap of the top row
(16.54 mV), and the worst VSS pin the fabric clock's root buffer
(12.84 mV). The VDD figure rose by 3.4 mV from R32; its cause was not
analysed.

Sign-off
========

S23 is the whole sign-off on R39 in the build folder, after ``make views
gds``; its lines are in the Sign-off Report Excerpts. It ended SIGNOFF OPEN:
27 checks pass and only the drop stays open on its ``tool:`` row (4.19% on
VDD, 4.47% on VSS). Setup is met by 9.4 ps in the functional modes at SS, at
a queue RAM data input, and hold by 11.6 ps in scan mode at FF, at another.
The bench's twelve runs, with ``latency_both``, passed on the RTL, and every
run passed on both netlists from four starts each (gatesim). Power is
219.8 mW, 2.8 mW above R32's.

Two earlier whole runs did not reach a verdict that counts. S21 on R38 read
the GDS of an earlier layout, because ``make final`` does not write it, and
was stopped; S22 on R39 had read the pending list before the chain-head row
came out, so its slack check failed on that row alone, and it was stopped
for S23. S19 and S20 ran corners, parasitics and slack alone.

Not run: a release run from a clean clone; the four-state simulator on
``latency_both``; the latency scenarios at a depth of 4 after the mend.
