==========================================
Verification Runs
==========================================

.. sectnum::

Coverage and mutants
====================

Run V01 ran ``signoff run --only coverage,mutants`` on the RTL of commit
9046300 with the bench of this landing. The figures before and after the new
bench scenarios are given in the table below.

==================================== ========= ========= ============ =========
Bench                                Lines     Branches  All mutants  Control
==================================== ========= ========= ============ =========
twelve runs as first written         99.65%    99.69%    26 of 30     19 of 20
with replay restarts, age boundary   99.65%    99.69%    27 of 30     19 of 20
==================================== ========= ========= ============ =========

The ``ring_age_boundary`` scenario, added for a surviving mutant, found a real
fault: a CONFIG write reached a flit's age limit one flit before its queue
enables. The arbiter now loads both together between flits. Three survivors
have no catching test. Survivor 6 (an occupancy bit of the ingress stuck at 0)
cannot change the comparison for any occupancy up to 128. Survivor 8 differs
only while a fabric reset closes the ports. Survivor 30 (a bit of the
arbiter's I/O free count) left every run's output unchanged, and no proof that
it is masked was made.

Rate-change netlist run
=======================

Run V02 ran ``tests/rate_change/run_rate_change.sh`` on the synthesized netlist
and on the global-route netlist of R09 with the kit's cell models, zero
delays. It made 100 changes each way under the sustained workload and sent
5,628 flits with no reference-model error. The worst gap was 26.0 half-rate
cycles (mean 18.8), the shortest pulse on the link root 370.35 ps, and the
longest clock stop 4.88 ns. It failed, as it should, with a PHY answering late,
with one corrupted half, and with a 100 ps glitch forced on the root.

Own checks
==========

Run V03 ran ``make checks`` on the global-route database of R09. Scan shift
passed on all 16 chains (13 of 630 flops, 618, 347 and 197), the four-state
reset run passed on the RTL, the synthesized and the global-route netlists,
the SLVT share was 22.0% of 83,380 cells, and equivalence to the RTL passed.
The clock-tree check failed on insertion delay, as the table below gives. Skew
met 60 ps everywhere.

=========== ================ ============== ==============
Mode        Link             Fabric         Ring
=========== ================ ============== ==============
func_full   462.6 ps, 24.2   208.0 ps, 13.3 415.8 ps, 13.4
func_half   447.7 ps, 24.2   208.0 ps, 13.3 415.8 ps, 13.4
=========== ================ ============== ==============

Each figure pair is the insertion delay and the skew. Each check was seen to
fail on a bad input with ``make checks-bad-inputs``.

Replay timeout, settings retention and survivors
================================================

Run V04 ran ``signoff run --only design,bench`` and then ``--only
coverage,mutants`` on the RTL of commit 2632b08, which adds the replay timeout
and keeps the written settings through a ring reset. The bench gained the
``timeout`` and ``retention`` runs. To stay within twelve runs, the half-rate
scenarios now run in the ``rate`` run and the credit scenarios in the
``stall`` run, with the bench's settings restored between the two parts.

The ``timeout`` run has the scenarios in the table below. Every replay that
starts without a request is checked against the count of link cycles since the
last change of ``ack_seq``, held while a rate change freezes the samples and
restarted at the end of each replay. It may not start before 2048 cycles and
must start within 2048 plus 16 (two sampling cycles, the slot path's 12 cycles
to the port and one flit boundary) once a flit has been unacknowledged for all
of them.

=================== ============================================================ ===========
Scenario            Case                                                         Cycles
=================== ============================================================ ===========
timeout_lost_tail   the partner loses the last 21 flits before the link is quiet 2055
timeout_lost_last   one slot into an idle link, its only flit lost               2046
timeout_lost_replay a requested replay whose first flit is lost                  2051
timeout_ack_moves   ``ack_seq`` moves every 1900 to 2040 cycles, six times       no replay
timeout_rate_hold   a change to half rate with the PHY answering after 160
                    half-rate cycles, 900 cycles into the count                  2052
timeout_merged      two ``ack_replay`` changes while the PHY switches its port   2055
=================== ============================================================ ===========

The cycles of the lone flit count from the port's first half, while the block
numbers the flit a few cycles earlier. At the end every new flit has been
accepted once and in order by the partner, and ``REPLAYS`` counts the
requested and the self-started replays. The ``retention`` run writes
FAB_CONFIG 0006 and CONFIG 8043, then applies a ring, a fabric and a link reset,
and writes 0005 and 8046 before a fabric and then a ring reset. The closed
port's ready stays 0, the disabled queue sends nothing, and the ring reads the
reset values after each ring reset. Both runs fail on the RTL of commit
f85aeac: the timeout run finds no replay 2065 cycles after the last
acknowledge, and the retention run finds the I/O port open after the fabric
reset and .cache slots sent after the link reset.

The mutant figures are given in the table below.

==================================== ========= ========= ============ =========
Bench                                Lines     Branches  All mutants  Control
==================================== ========= ========= ============ =========
timeout and retention runs added     99.65%    99.69%    28 of 30     19 of 20
with the credit-window scenarios     99.65%    99.69%    29 of 30     19 of 20
==================================== ========= ========= ============ =========

Survivor 30 of run V01, now number 31, is bit 2 of the I/O free count plus the
take stuck at 0. It changes the count only where a take of 5 slots meets 2
lane reads in one edge with at most 2 window positions free, which needs slots still in flight or uncovered
by credit. The credit-window scenarios of the ``stall`` run give a queue credit
for 1 to 7 slots of a full window with 0 to 3 more slots in its lanes, and the
reference model then finds the slots that the corrupted count overwrites.
Survivor 8 of run V01 no longer exists: the retention change removed the
register that it mutated, and the ``retention`` run catches the mutant of the
new accept-enable load. Survivor 6 is equivalent. The comparison
``occupancy < 128`` on eight bits is decided by bit 7 alone, so bit 5 at its
input changes the result for no value. Control survivor 94 loads the link
copy of CONFIG without waiting for a flit boundary. The arbiter loads its
queue enables and age limit only between flits, and the replay limit is read
only where a new flit starts, so the mutant at most moves a CONFIG write by
part of a flit, which the specification leaves open. No proof of this was
made.

CONFIG copy survivor
====================

Run V07 ran ``signoff run --only mutants`` on the RTL of commit 2632b08 with
the bench of commit fc9dcc3, then ``--only bench,coverage,mutants`` with that
bench and again with the bench of commit 336dc3e. Control survivor 94 sets the
flit boundary to 1 where the link copy of CONFIG loads, so a write that reaches
the link domain while the arbiter holds the first half of a flit enters the
copy at once. The arbiter still takes the queue enables and age limit from the
copy only between flits, and the replay limit counts only where a flit starts,
so each flit keeps one setting.

The ``ring`` run gained the ``ring_stall_boundary`` scenario to show what the
survivor changes at the port. The I/O and .mem queues are backlogged with one
of them enabled. The PHY holds ready low from 0 to 5 port cycles after a flit,
a CONFIG write enables the other queue alone 20 cycles into the stall, and
ready returns 64 ring cycles later. The bench checks that every half of the old
queue comes before the first half of the new one, that the new queue is sent
within 60 cycles of the release, and that no flit changes queue between its
halves. The halves of the old queue sent after each stall are given in the
table below, on the RTL and on a copy of it with the mutant written in.

======================= ===== ===== ===== ===== ===== =====
Stall start (cycles)    0     1     2     3     4     5
======================= ===== ===== ===== ===== ===== =====
RTL                     2     6     3     3     6     6
mutant                  2     4     3     3     4     4
======================= ===== ===== ===== ===== ===== =====

Where the two differ, the mutant applies the write one whole flit earlier, and
not by part of a flit as the record of V04 supposed. Both outputs meet the
interface specification: the first flit with the new setting starts after the
write, the change falls between two flits, and no flit mixes the two settings.
The specification gives no time or number of flits within which a CONFIG write
takes effect, because the transfer from the ring clock is asynchronous. A check
that fails on the mutant would have to demand the RTL's extra flit, a rule that
exists only in the RTL, so none was written and the survivor stays. It can be
caught only once the specification states which flit first uses a written
setting. The new checks were seen to fail on two bad inputs, the old and new
queues exchanged in the check (156 errors) and a write that keeps the old queue
(the new queue not sent within 60 cycles). The 60-cycle bound is the bench's
own, with 54 cycles of margin over the halves seen.

The figures are given in the table below. Every bench run passed both times,
and the twelve runs took 5.3 s of simulation.

==================================== ========= ========= ============ =========
Bench                                Lines     Branches  All mutants  Control
==================================== ========= ========= ============ =========
commit fc9dcc3                       99.65%    99.69%    29 of 30     19 of 20
with ``ring_stall_boundary``         99.65%    99.69%    29 of 30     19 of 20
==================================== ========= ========= ============ =========

Protocol models
===============

Run V08 ran ``make model`` with the checkers built outside the repository.
Both models explored their whole state space without an error, the replay
protocol in 6,979,904 states and 130 s and the slot pipeline in 82,361 states
and 34 s, on two threads that shared their cores with bench builds. Each of the
seven faults was found with its expected error, in counterexamples of 8 to 25
steps. The whole target took 245 s.
