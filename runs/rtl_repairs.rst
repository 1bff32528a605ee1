==========================================
RTL Repairs After Release 1.3
==========================================

.. sectnum::

This record covers four faults of the RTL of release 1.3 (commit b9add1b),
found by running the block from its ports against the interface
specification and the requirements, their mends, the bench runs that cover
them, and the new layout R32 that takes them. It also covers two checks that
had become weaker than the requirements: the sign-off bench list's seed of
``reset_cross``, and the early sign-off in CI.

Faults and mends
================

The faults are rows 32 to 35 of the plan review (Frejus-FTX Plan Review,
section Simulation from the ports). The mends are listed in the table below.

===== ============================ ================================== ===========================================
Row   Fault                        File                               Mend
===== ============================ ================================== ===========================================
32    queues never read again      ``rtl/ftx_window.sv``              a lane's ``settled`` flag is cleared only
      after a fabric reset in a                                       while the flush request is held, not while
      PHY stall or a rate change                                      the window waits for the packer
33    settings replaced or mixed   ``rtl/ftx_config.sv``              the pending CONFIG loads only from a round
      by a ring reset                                                 that carries a written value; the round
                                                                      registers take the ring reset through a
                                                                      synchronizer on ``clk_ring`` and hold their
                                                                      words from toggle to acknowledge
34    ring data word taken as a    ``rtl/ftx_ring_node.sv``           the packet framing runs in reset too, and a
      command after a ring reset                                      data word whose command came in reset
                                                                      passes with ``ring_out_valid`` at 0
35    13-cycle latency beside one  ``rtl/ftx_slot_arbiter.sv``        a full code that leaves out a queue with an
      backlogged queue                                                aged slot is not sent; rule 3 of the
                                                                      interface specification follows
===== ============================ ================================== ===========================================

Bench runs before and after
---------------------------

Run V30 ran the twelve listed bench runs on the RTL of release 1.3 and on the
mended RTL (commit c90eb33), with the same bench. Four runs fail before the
mends and every run passes after them, as the table below gives.

================ ==================================== ==================== ===========
Run              New scenario                         Release 1.3 RTL      Mended RTL
================ ==================================== ==================== ===========
``latency``      ``latency_beside``                   fail, 30 errors      pass
``ring``         ``ring_return``                      fail, 12 errors      pass
``reset_each``   ``ring_reset_stall``                 fail, 23 errors and  pass
                                                      7 from the model
``reset_min``    ``reset_stall_phy``,                 fail, 12 and 16      pass
                 ``reset_stall_rate``                 errors
the other eight  none                                 pass                 pass
================ ==================================== ==================== ===========

On the release 1.3 RTL, ``latency_beside`` measured 13 link cycles in all
six pairs of a backlogged and an idle queue; ``ring_return`` saw data word
8110 leave as C110 with ``ring_out_valid`` at 1; ``ring_reset_stall`` saw
.cache slots sent with the queue disabled and 37 flits start with the
acknowledges held, where the replay limit of 08F3 allows 8; and
``reset_stall`` saw no half for 64 link cycles after every stall and rate
change round but two, with 1280 slots written after the reopening never sent.

The bench's figures on the mended RTL are those of release 1.3 (fill 100% at
both rates, idle latency 12 cycles, 11 alone, single queues 3.50, 3.50 and
2.03 slots a cycle, replay timeout 2055 cycles), and ``latency_beside`` gives
12. The rate-change gap moved from 23.0 to 23.5 half-rate cycles.

Fault 33, case b (the round registers caught at one edge half in reset) can't
be shown by a zero-delay simulation, and no run covers it. The mend follows
the reading: every round register either takes no reset or takes one that is
asserted and released on ``clk_ring`` edges.

The twelve runs
---------------

The sign-off allows twelve bench runs. The new scenarios were first written as
runs of their own, which made eighteen with the three seeds of
``reset_cross``, and the design check failed on the count (run V34). Each
scenario now joins the run of its kind after a power-up of its own, as
``rate`` and
``stall`` already held two groups: ``latency`` holds ``latency_beside``,
``ring`` holds ``ring_return``, ``reset_each`` holds ``retention`` and
``ring_reset_stall``, ``reset_min`` holds ``reset_stall``, and ``single``
holds the replay timeout.

An idle latency of 13 cycles that stays open
---------------------------------------------

Run V28 ran the bench's ``latency`` run at seeds 1 to 20 on the mended RTL.
At seeds 3 and 19 one sample of 180 took 13 link cycles with both other queues
backlogged (12.05 and 12.84 link periods from the accepting fabric edge to the
PHY's take), and the release 1.3 RTL gives the same. The slot is taken in its
first aged cycle at ``CONFIG.age_limit`` 4, and two not-ready PHY cycles of
the 20-in-27 pattern fall between the take and the port. The listed seed
measures 12. No change was made: the item is row 36 of the plan review and
is listed in ``signoff/pending``.

Sustained rates
---------------

Run V29 measured one backlogged queue's rate over 1080 link cycles after 300
cycles of settling, with the PHY always ready and with 20 in 27, in a scratch
copy of the bench that also held the block at a window depth of 4. It is not
part of the bench.

======================== ============ ============
Queue                    Depth 8      Depth 4
======================== ============ ============
I/O, both PHY patterns   3.500        1.000
.mem, both PHY patterns  3.500        1.000
.cache, both patterns    1.850        1.000
======================== ============ ============

The .cache figure is the port's own bound, 2 x 740.7 / 800 = 1.85 slots a link
cycle. The bench's ``single`` run gives 2.03 for .cache because it drains a
queue filled while the PHY was held.

Checks made weaker, restored
============================

The seed of reset_cross
-----------------------

The sign-off's bench list ran ``reset_cross`` at seed 3 alone, which passed
before the arbiter's flush fix (review row 27) as well as after it. Run V26
took the fix out of the present RTL (``eligible`` and ``unclaimed`` cleared on
``flush_link`` alone) and ran ``reset_cross`` at seeds 1 to 30: seeds 4, 5, 7,
17, 20 and 22 fail with a slot sent twice or one never written, and every
seed passes with the fix. On the RTL before the fix (commit 027101c) seeds 4,
5 and 7 fail and seed 3 passes. The list now runs seeds 4, 5 and 7.

The early sign-off in CI
------------------------

CI ran the early sign-off on the synthesized netlist, whose scan chains are
not yet stitched. It now runs on the placed DEF, which holds the chains, as
soon as placement has written it. DEF has no form for the queue row's
blockages, which are both soft and partial, so the run reads a copy without
them (as the placed picture does); the placed DEF itself stopped the
sign-off's reader.

Run V27 gave the early run two bad inputs in scratch copies of the
constraints, on release 1.3's synthesized netlist and on its placed DEF
(built here as a trial, on three cores). The results are in the table below.

============================================= ====================== ======================
Bad input                                     Synthesized netlist    Placed DEF
============================================= ====================== ======================
none                                          pass                   pass (944 s)
an exception from ``scan_in[0]`` to           fails: matches no path fails: matches no path
``phy_valid`` in every mode
no output delay on ``scan_out`` in scan mode  passes                 fails: 16 outputs
                                                                     without a delay, 16
                                                                     endpoints unconstrained
============================================= ====================== ======================

The placed run timed 70,344 endpoints against the netlist's 42,221. On three
cores it took 16 minutes; in CI it runs on seven.

Layout R32
==========

R32 took the mended RTL (commit 73a917b) through the whole flow at 8 threads,
from synthesis, with the scripts of release 1.3 unchanged. The bench commits
after it change no RTL, and commit 50e59b3 writes two loops of the arbiter as
one function, for which synthesis gives the same netlist byte for byte. The figures of the flow's final stage report are given
in the table below against R31, the layout of release 1.3.

========================================= ========================= =========================
Figure                                    R31 (release 1.3)         R32
========================================= ========================= =========================
setup WNS, func_full / func_half / scan   +4.1 / +4.1 / +145.3 ps   +11.6 / +11.6 / +76.5 ps
hold WNS at FF, every mode                +14.6 / +14.6 / +5.6 ps   +12.0 ps in each
macro input hold at FF, func / scan       +20.5 / +5.6 ps           +22.5 / +14.2 ps
insertion, link full / half               336.4 / 328.6 ps          307.1 / 310.4 ps
insertion, fabric / ring                  267.2 / 317.8 ps          241.9 / 296.9 ps
skew, link / fabric / ring                21.1 / 15.5 / 10.3 ps     19.0 / 20.3 / 12.2 ps
cell area                                 12,223 um2                12,340 um2
utilization, routed (sign-off)            65.6% (S17)               65.8% (S18)
SLVT share                                20.9%                     20.9%
router markers after detailed route       0                         0
========================================= ========================= =========================

Global routing ended with 256 tracks of overflow on M6 over 224 gcell edges
(3 at the worst edge); the detailed router finished with no marker, and both
ECO rounds and the fill ran clean. The 44 RAM clock gates sit 2.2 to 13.0 um
from their pins, with gate setup +39.0 ps at SS and hold +98.6 ps at FF.

Mutants and coverage
====================

The sign-off's function checks on the mended RTL (run V34) first drew a new
survivor among the 30 mutants: the arbiter's aged-flag step for the .mem queue
taking the age limit that arrives from the configuration block inside a flit,
where the limit it holds applies (26 of 30 caught). The config block takes a
CONFIG write at any flit boundary, and the arbiter loads its own copy only between
flits, so the two differ for the rest of a flit that starts at that edge. The
scenario ``ring_age_mem``, in the ``ring`` run, alternates CONFIG between
8026 (age limit 2, I/O off) and 80F7 (age limit 15, every queue on) under a
backlogged I/O queue and lone .mem slots, and requires every half that is not
full, carries .mem and belongs to a flit with I/O slots to hold a .mem slot
written at least 15 link cycles before the PHY takes it. It failed on two
hand-mutated copies of the RTL (one for each reading of the mutant) at seeds
1 to 9 and passes on the RTL.

Run V32 ran the sign-off's design, bench, coverage and mutant checks on commit
3cca895. The results are given in the table below.

================================ ======================== ========================
Figure                           Release 1.3 (S17)        V32
================================ ======================== ========================
bench runs                       12, all pass             12, all pass
coverage, lines / branches       99.65% / 99.69%          100% / 99.70%
mutants, all / control           27 of 30 / 19 of 20      27 of 30 / 19 of 20
================================ ======================== ========================

The survivors are a bit of the I/O occupancy at the input of a compare that
reads only its top bit (equivalent: ``occupancy < 128`` depends on bit 7
alone), a write gate's enable and a read macro's enable pin held high
(each masked by the other enable, plan review row 31), and control mutant 94
(the CONFIG copy loading without a flit boundary, run V07). The one branch
left uncovered is the arbiter's own mapping of an age limit of 0 to 1, which
no run can reach, since the configuration block already gives 1 for a written
0.

Commit 50e59b3 wrote the arbiter's two code masks (codes that carry every
queue with a slot, and every queue with an aged slot) as one function, for
which synthesis gives R32's netlist byte for byte. The new source lines
changed the mutant draw, and run V35 on commit 4b83602 gave 27 of 30 and a
control figure of 18 of 20, with coverage unchanged. The new control
survivor inverts the .cache queue's presence in the first mask, which orders
the arbiter's preference among full codes. The sent halves still obey rules
1 to 5 of the interface specification, which leaves the choice among the
codes they allow free, so no test from the ports can demand the RTL's
choice, as for control mutant 94; no test was added.

Sign-off of R32
===============

Run S18 was the whole sign-off command on R32 in the build folder (``signoff
run -j 6 --record`` on nine cores, after ``make views gds``), and run V31 the
project's own checks (``make -k checks``) beside it. Every check of V31
passed: the 16 scan chains shift, the four-state reset run, SLVT 20.9%, the
insertion delay and skew of every tree, equivalence of the final netlist to
the RTL, the zero-delay rate-change run (100 changes each way, gap at most
25.5 half-rate cycles, 11,254 halves checked), the 44 RAM clock gates, and
the drop at the requirements' macro powers: 13.10 mV (2.08%) on VDD at an
input buffer and 12.50 mV (1.98%) on VSS at an end cap, against 18.58 mV and
15.59 mV on R31.

S18 failed one item of the slack check, and the drop stayed open on its
``tool:`` row:

.. code-block:: text

    FAIL  slack        71 of 72 items passed
            fail setup/func_half/SS: -0.001141 ns (at least 0), scan_in[14] to
            u_ingress_io.first_lane[0]$_DFFE_PP_/SI; 1 of 22402 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 3.8663 % (at most 3), 24.4 mV at u_queue_io_ram_1_0.u_macro
            fail drop/VSS: 4.4403 % (at most 3), 28 mV at u_queue_cache_ram_0_1.u_macro

The path that misses is the head of scan chain 14: ``scan_in[14]``, its port
buffer and eight hold buffers into the scan input of a fabric register. In
``func_half`` the port's input delay counts from the link clock's mean
arrival, which holds the half leg's 70 ps source latency, plus the 50 ps that
the limits require at least, and the path is bound by the 800 ps into
``clk_fabric``. The flow reads it at +16.9 ps: the sign-off's launch is
5.3 ps later and its cell and wire delays 12.8 ps longer along the nine
buffers. The hold buffers serve scan-mode hold at FF.

Two ECO trials followed. R33 searched every functional path up to 25 ps of
setup slack for spare hold buffers: it took out 48 in the first round and
272 in the second, and the final stage read -0.5 ps at a queue RAM data
input, so it was not kept. R34 searched only the chain heads up to 25 ps:
no hold buffer on them could come out with the scan hold kept at 10 ps in
the flow's view, and R34's final DEF is R32's byte for byte. Neither change
was kept, and the miss is listed in ``signoff/pending``: in the functional
modes ``scan_en`` holds every chain in capture, so the path carries no data
there.

Run V33 was ``make check-rate-change-sdf`` on R32, with every instance,
wire and timing check annotated (32 minutes on three cores). At SS it
checked 11,264 halves and at FF 11,250, with no model error, and the worst
gap was 26.0 half-rate cycles at both corners. The link root's shortest low
phase was 361.90 ps at SS and 368.54 ps at FF, and its shortest high phase
369.88 ps at FF, against 370.35 ps, as on R31 (363.91 and 369.08 ps, run
V23); the pending row carries R32's figures.

What was not run
================

- No release run from a clean clone (``make signoff``) was made for R32; S18
  and V31 ran on the build folder, whose flow CI on clean clones rebuilt byte
  for byte (final DEF md5 0bf32c01).
- S18 ran its function checks on the bench before the scenario
  ``ring_age_mem`` (mutants 26 of 30); V32 ran them again on the final bench.
- The four-state simulator ran the new scenarios only at the seeds named
  above, and no gate-level run covers them.
- The bench selects no window depth; the depth-4 runs were made in scratch
  copies.

CI
==

CI ran three times on clean clones with an empty HOME, on this machine. The results
are given in the table below.

========== ========= ======== ======= ======= ========= ======================================
Commit     Function  Early    Flow    Layout  Total     Result
========== ========= ======== ======= ======= ========= ======================================
3cca895    246 s     340 s    971 s   969 s   32 min    5 of 6: the layout step failed on the
                                                        setup item, not yet listed then
314a4d9    210 s     424 s    934 s   890 s   30 min    6 of 6, slack open on its pending row
d7d7583    212 s     316 s    788 s   912 s   28 min    6 of 6, slack open on its pending row
========== ========= ======== ======= ======= ========= ======================================

Each rebuilt R32's final DEF byte for byte. The early run on the placed DEF
passed in both, with 70,395 timed endpoints.
