==========================================
Frejus-FTX Model Checking
==========================================

.. sectnum::

Two Murphi models check the parts of Frejus-FTX whose ordering and ownership
rules are easy to get wrong: the acknowledge and replay protocol between the
block and its link partner, and the arbiter, window and credit pipeline from
stage W to stage O, cycle by cycle. Each model is cut to the smallest size at
which requests still collide and keeps every wrap of the design. The models
check ownership, data, order and freedom from deadlock. What they found, and
the rules that their writing forced, are given here for the Frejus-FTX
Interface Specification and for the testbench.

Running the models
==================

``make model`` (or ``make -C model``) translates each model with Rumur,
compiles the checker with ``-O2 -mcx16``, and runs it on two threads pinned to
the cores in ``MODEL_CPUS``, with a limit of 300 s a model. A model passes only
when its whole state space is explored without an error. A model that fails,
stops at the limit or cannot be built fails the make. The same target then
runs the seven faults of the section Faults, each a model with one rule switched
to a wrong value, and fails unless every fault is found with its expected error.
Logs and checkers are written to ``build/model``.

The two models are listed in the table below with their run in V08 (Frejus-FTX
Runs), on two threads whose cores were shared with testbench builds.

=============== ================ ========== ======= ==========================
Model           File             States     Time    Properties
=============== ================ ========== ======= ==========================
replay protocol ack_replay.m     6,979,904  130 s   5 assertions, 2 invariants,
                                                    2 liveness, no stuck state
slot pipeline   slot_pipeline.m  82,361     34 s    8 assertions, 1 invariant,
                                                    1 liveness, no stuck state
=============== ================ ========== ======= ==========================

The whole target, both models and the seven faults, took 245 s in V08.

A liveness property in Rumur holds when a state that satisfies it can be
reached from every reachable state. Losses and stalls are free choices of the
environment, so a liveness property that holds means that progress is never
lost for good. Under fair loss and a PHY that is ready now and then, every
flit and every slot is delivered.

Acknowledge and replay model
============================

Modelled behaviour
------------------

The block numbers each new flit in stage A and writes it into its replay row
when it leaves stage O, with up to two numbered flits in between. It samples
``ack_seq`` and ``ack_replay`` as levels at arbitrary times, so a level can be
seen late, twice, or not at all before it changes again, which also covers the
frozen samples of a rate change. The link carries up to three flits in order,
and any flit on it can be corrupted or lost. The partner accepts only the
next sequence number, drops duplicates, toggles ``ack_replay`` on a corrupted
flit or a gap, and publishes ``ack_seq`` at any later time. Each flit carries
a data value that counts flits modulo twice the sequence space, so a row
written for the wrong flit, a replay from the wrong row, a flit accepted twice
and a flit accepted out of order are all seen at the partner.

The sizes of the model against the design are given in the table below.

=================================== ========== ==========
Quantity                            Design     Model
=================================== ========== ==========
sequence numbers                    1024       8
replay rows                         128        4
unacknowledged limit                128        4
flits numbered ahead of the RAM     up to 6    up to 2
flits on the link                   any        3
=================================== ========== ==========

The limit is half the sequence space in the model, the largest value at which
the partner can still tell a duplicate from a gap (rule R9).

Checks
------

The checks of the model are listed in the table below.

============================================ ================ ======================================
Check                                        Kind             Meaning
============================================ ================ ======================================
replay row overwritten while unacknowledged  assertion        ownership of the replay RAM
replay reads a free row                      assertion        ownership during a replay
ack_seq outside the outstanding range        assertion        a correct partner never sends it
header and payload disagree                  assertion        data of every flit received
flit accepted out of order or twice          assertion        data and order of every accepted flit
limit held                                   invariant        the count never passes the limit
partner never ahead of the block             invariant        no flit is accepted before it is sent
every flit can be acknowledged               liveness         no deadlock and no endless replay
a new flit can start                         liveness         new flits always resume
============================================ ================ ======================================

Rules decided
-------------

The rules below were needed to make the model complete and pass. Each is
stated so that it can be taken into the specification as it stands.

R1. A flit counts as unacknowledged from the cycle in which stage A gives it a
sequence number, so the limit covers the flits still in the pipeline.

R2. No new flit is numbered from the cycle after a replay request is sampled
until the replay ends. Every flit already numbered leaves the pipeline and is
written into its replay row before the replay starts.

R3. A request sampled during a replay restarts the replay at the next flit
boundary, from the flit after the ``ack_seq`` held then.

R4. A request sampled while no flit is unacknowledged is dropped.

R5. The block replays on its own when ``ack_seq`` has not changed for
``REPLAY_TIMEOUT`` link cycles while at least one flit is unacknowledged and no
replay is requested or running. The count restarts at every change of
``ack_seq`` and at the end of every replay and holds during a rate change. The
model shows that every length is safe, so the length sets only the recovery
time after a lost request, a lost replay or a lost last flit. It should exceed
the partner's acknowledge delay plus the rate-change gap. The design takes 2048
link cycles (Frejus-FTX Interface Specification, Replay timeout).

R6. Two changes of ``ack_replay`` between two samples read as none. The block
needs no rule of the partner to stay correct, because R5 covers every merged
or missing request. To avoid waiting for the timeout, the partner toggles once
per error and not again until it has accepted the flit that it expects.

R7. Acknowledges that arrive during a replay are taken and lower the count,
and the replay still ends with the last flit sent. The rows of flits
acknowledged during a replay keep their data until the replay ends, which
holds because no new flit is numbered before then (R2).

R8. A change of ``ack_seq`` that passes the last flit written into the replay
RAM is outside the outstanding flits, is ignored, and sets
``STATUS.ack_range``. A correct partner never sends one, since it cannot
accept a flit that has not been sent.

R9. The partner treats a sequence number 1 to 128 behind the one it expects as
a duplicate and one 1 to 127 ahead as a gap. This needs a sequence space of at
least twice the limit, which 1024 and 128 meet.

Left out
--------

The model leaves out the link reset and the restart of the return levels, the
rate change other than as late sampling, the second half of each flit (a flit
is one transfer), the replay RAM's read latency and single port, the
``CONFIG.replay_limit`` register, and any partner that toggles
``ack_replay`` without an error. A partner that toggles on every error
(``PARTNER_ONCE`` false, with the timeout) passed while the model was written.
That run is not part of ``make model`` and has no run record.

Slot pipeline model
===================

Modelled behaviour
------------------

Every rule firing is one link clock edge, at which every register takes its
next value at once. The inputs of an edge are PHY ready, whether each lane RAM
holds a slot to read, and the arbiter's choice among the halves that the
choice rules allow. The model holds, for each queue, a window of positions fed
by one lane whose RAM read lands one edge after it issues. Stage A reads the
window occupancy and the captured credit limit, picks a format, debits the
credit, advances the head and issues the refill read for the position it
takes in the same edge. P captures the taken slots at the next edge with
``advance`` high, C1 holds the half for one edge, and O holds the output
register, the skid register and the PHY handshake. ``advance`` is a register
set at each edge to "skid register empty". The partner raises a credit limit
between any two edges, also during stalls, and the block captures the level at
every edge whether or not the pipeline moves.

The format table of the model has four codes for a half of two positions, as
listed in the table below. A queue's group fills the first positions of the
half, and the rank of each position within its queue comes from the table.

===== ================= ================= ==============
Code  Position 0        Position 1        Slots a queue
===== ================= ================= ==============
0     null              null              none
1     I/O, rank 0       I/O, rank 1       2 I/O
2     .mem, rank 0      .mem, rank 1      2 .mem
3     I/O, rank 0       .mem, rank 0      1 and 1
===== ================= ================= ==============

The arbiter sends a full half whenever the eligible slots fill some code that
carries every queue with an aged slot, and otherwise may wait (as it does until
the age limit) or send every eligible slot with any code that holds them.
Having no age counter, the model may take any queue with an eligible slot as
aged. With its four codes, every such queue is in a filled code whenever one is
filled, so the half that is not full beside a backlogged queue does not arise
in the model. Slot numbers are kept relative to the next slot that the partner
expects and each window is kept rotated to its head, so that states differing
only by a count or a rotation are stored once.

The sizes of the model against the design are given in the table below.

=================================== ========== ==========
Quantity                            Design     Model
=================================== ========== ==========
queues                              3          2
slot positions a half               7          2
format codes a half                 16         4
window positions a queue            4 to 12    3
lanes a queue                       2 or 4     1
partner buffer a queue (slots)      up to 2047 2
=================================== ========== ==========

Checks
------

The checks of the model are listed in the table below.

================================================= ============ =========================================
Check                                             Kind         Meaning
================================================= ============ =========================================
window position overwritten before P captured it  assertion    ownership of each window position
arbiter takes a position not held                 assertion    occupancy matches the window
packer reads a position not taken                 assertion    P reads what A took
skid register overwritten                         assertion    ownership of the O registers
output register overwritten                       assertion    ownership of the O registers
slot lost, repeated or out of queue order         assertion    data and order at the partner
credit overrun at the partner, credit limit       assertion    credits never overrun
passed
every debited slot is in flight or held by the    invariant    credit count matches the slots
partner
every slot can leave                              liveness     no deadlock, the whole pipeline drains
================================================= ============ =========================================

Rules decided
-------------

The rules below were needed to make the model complete and pass.

P1. The refill read for a position taken by A issues at the same edge as the
take. Its slot is written into the window at the first edge at which P
captures the slot that the position held. Until then the lane holds the read
data and issues no further read.

P2. A lane read into a position that is empty issues whether or not the
pipeline advances.

P3. A slot counts in the occupancy that A reads only from the edge after it
lands. There is no bypass from a landing read into A.

P4. ``advance`` for the next edge is "skid register empty after this edge".
With this registered enable one skid register is enough, because at most one
half arrives after the output register stops.

P5. A debits the credit of the slots it takes at the same edge, from the sent
count and the limit captured at the previous edge. The captured limit is
updated at every edge, also when ``advance`` is low.

P6. P reads position ``(head + rank) mod depth`` of each queue, with the head
registered by A and the rank from the format table, so the window wraps at any
depth, including depths that are not a power of two.

Left out
--------

The model leaves out the third queue, the positions and codes beyond those of
the table above, lanes shared by more than one refill at a time, the header
slot and the first and second halves of a flit, halves with no slot, the age
counter (a not-full half may go at any edge), the credit wrap modulo 4096 and
its rule that a difference of 2048 or more counts as none, the replay RAM and
sequence numbers, the rate change other than as a PHY stall, resets, and the
fabric side of the lane RAMs (a lane holds a slot to read or not, freely).
The model was cut down to stay within the time limit. With a partner buffer of
three slots and halves with no slot, it ran past the five minutes even with a
window of two, so halves with no slot were left out and the buffer was cut to
two slots. The larger sizes that passed while the model was written (a window
of three or two with a buffer of three, without halves with no slot) have no
run record, and ``make model`` keeps a buffer of two.

Findings
========

The findings of the two models are listed in the table below. Findings 1 to 4
and 8 to 10 are kept as faults (section Faults), each of which must fail.

=== ========== ============================================== ==========================================
No. Model      Case                                           Outcome and rule
=== ========== ============================================== ==========================================
1   replay     The last flits before the link goes quiet are  Deadlock at the limit without a timeout.
               lost, so the partner sees no gap.              Replay timeout (R5).
2   replay     The first replayed flit is corrupted, and the  Deadlock at the limit without a timeout.
               partner, having asked once, drops the rest.    Replay timeout (R5).
3   replay     A partner toggling on every error toggles four Deadlock without a timeout. Two changes
               times before the block samples.                read as none, R5 recovers (R6).
4   replay     The limit counts flits written into the RAM    A row is overwritten while its flit is
               rather than flits numbered.                    unacknowledged. Count from A (R1).
5   replay     A replay runs on while acknowledges free the   The replay reads rows already freed. Rows
               rows it still reads.                           keep their data until the replay ends (R7).
6   replay     The partner is asked not to toggle again       A replayed flit is sent unchanged, so the
               before it receives the first flit of the       partner cannot recognise it. With R5 the
               replay.                                        rule is needed only for speed (R6).
7   replay     The range of a valid ``ack_seq`` counts flits  Never seen with a correct partner. The
               numbered but not yet sent.                     tighter bound is the flits written (R8).
8   pipeline   The refill lands in a taken position while     A slot is lost and another is sent twice
               ``advance`` is low.                            (Plan Review, finding 2). Hold (P1).
9   pipeline   ``advance`` is a registered copy of PHY ready, The output register is overwritten. Skid
               with no skid register.                         register and P4.
10  pipeline   The credit is debited when a slot leaves O     The partner receives a slot beyond its
               instead of when A takes it.                    buffer. Debit at A (P5).
=== ========== ============================================== ==========================================

Counterexamples and testbench cases
===================================

Each counterexample below is the trace of a fault run, told in words, with
the testbench case that it calls for. Sequence numbers and slots count from 0
after reset.

Lost last flits
---------------

Flits 0 to 3 are numbered and sent, which reaches the limit of 4, and all four
are lost on the link. The partner sees nothing, so it neither acknowledges nor
asks for a replay, and the block waits at the limit for ever. The testbench
drops the last flits before a quiet period (the PHY model discards both
halves) with the partner acknowledging nothing, and checks that the block
replays them after ``REPLAY_TIMEOUT`` and that the partner then receives every
flit once.

Lost replay
-----------

Flit 0 is corrupted and the partner toggles ``ack_replay``. The block samples
the change, replays flit 0 and then sends new flits 1 to 3. The replayed flit
0 is corrupted too. The partner still waits for flit 0, drops flits 1 to 3 as
gaps and asks for nothing more, because it asked once. The testbench
corrupts flit N and the first flit of its replay, with a partner that toggles
once per error, and checks a second replay after the timeout and an unbroken
flit stream from N.

Merged requests
---------------

Flits 0 to 3 are sent and flit 0 is corrupted. A partner that toggles on every
error toggles for flit 0 and again for each of flits 1, 2 and 3, which arrive
as gaps, so ``ack_replay`` is back at its old level when the block next
samples it. The block sees no request and waits at the limit. The testbench
makes the partner toggle twice within one sampling gap (for example while the
samples are frozen for a rate change) and checks that the block recovers
through the timeout and loses no flit.

Limit on written rows
---------------------

The partner acknowledges nothing. With the count taken on written rows,
flits 3 and 4 are numbered while only flits 0 to 2 are written, so five flits
are outstanding against four rows, and flit 4 is written into row 0 while flit
0 is still unacknowledged. The testbench holds ``ack_seq`` at 3FF
and checks that the port carries exactly 128 new flits (``UNACKED`` reads 128)
and that a replay then sends flit 0 with its original bytes.

Acknowledge during a replay
---------------------------

Flit 0 is sent, the block replays it, and before the replayed copy leaves, the
partner accepts the original and ``ack_seq`` becomes 0. The replay still sends
flit 0, which must come from its unchanged row. The testbench acknowledges the
flits of a replay while it runs and checks that the replay still ends with the
last flit sent, that every replayed flit has its original bytes, and that new
flits resume with the next sequence number.

Refill during a stall
---------------------

Three I/O slots land in their window while the PHY holds ready low. Two .mem
halves fill the output register and then the skid register, so ``advance``
falls after the next edge. At that last edge with ``advance`` high, A takes
I/O slots 0 and 1 as a full half and the lane issues the refill read of slot 3
for a taken position. At the following edge ``advance`` is low and P does not
capture, but the refill lands in the position of slot 0. Slot 0 is lost and
slot 3 would leave twice. The testbench lets a full take of one queue happen in
the last cycle before ``advance`` falls, holds ``phy_ready`` low for 1, 2 and
more cycles, and checks every slot once and in order (the ``stall`` run, with
stalls at every phase after a full take).

Registered ready without a skid register
----------------------------------------

.mem slot 0 reaches the output register while PHY ready is high, with .mem
slot 1 one stage behind. PHY ready falls at the next edge, but the enable,
registered from the last ready, is still high, so C1 moves slot 1 into the
output register over the untaken slot 0. The testbench drops ``phy_ready``
for exactly one cycle after every run of one, two and three ready cycles, with
back-to-back halves, and checks every half once.

Debit on delivery
-----------------

The .mem queue has a credit of two slots. Three .mem slots land and A takes
one in each of three edges while the PHY is stalled. Because the credit would
drop only when a slot leaves O, A sees two credits each time. When the PHY
takes the three halves, the third slot passes the partner's limit. The
testbench sets a credit limit of two slots on one queue with several slots
queued and the PHY stalled, and checks that the sent count never passes the
limit (the credit scenarios of the ``stall`` run).

Faults
======

The faults that ``make model`` runs are listed in the table below. Each sets
one switch of a model against the rule that the design follows, and must fail
with the error named.

================== =========== ================================================== ===============================
Fault              Model       Switches                                           Expected error
================== =========== ================================================== ===============================
no_timeout         replay      ``REPLAY_TIMEOUT`` false                           deadlock
lost_replay        replay      ``REPLAY_TIMEOUT`` and ``SILENT_LOSS`` false       deadlock
merged_requests    replay      ``REPLAY_TIMEOUT``, ``SILENT_LOSS`` and            deadlock
                               ``PARTNER_ONCE`` false
count_written      replay      ``COUNT_NUMBERED`` false                           replay row overwritten
refill_on_landing  pipeline    ``HOLD_REFILL`` false                              window position overwritten
no_skid            pipeline    ``SKID_REGISTER`` false                            output register overwritten
debit_on_delivery  pipeline    ``DEBIT_AT_TAKE`` false                            credit overrun
================== =========== ================================================== ===============================
