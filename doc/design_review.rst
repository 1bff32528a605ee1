==========================================
Frejus-FTX Plan Review
==========================================

.. sectnum::

The plan of Frejus-FTX was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was shown
with a failing case, and the plan was corrected for each before the RTL was
written. A later reading of the plan gave the cases of the section Second
review. The last column names the testbench run (``+test=NAME``), model or flow
run that covers the finding.

First review
============

The findings of the first review are listed in the table below.

=== ======== ============================================ ============================================ ==========================
No. Severity Failing case                                 Fix                                          Covered by
=== ======== ============================================ ============================================ ==========================
1   high     A port register before the RAM, a transport  The fabric data writes the lane RAM at the   bench ``latency``
             stage and separate C2 and O stages made a    accepting edge with the Gray pointer, the    (FIGURE
             slot written into an empty queue leave 12.1  refill read issues from the synchronized     idle_latency_cycles):
             to 13.1 link cycles after acceptance, more   pointer, and the trailer joins the output    12 cycles with the other
             under the 20-in-27 ready pattern.            stage, for 8 to 9 cycles (11 with the        queues backlogged, at the
                                                          pattern).                                    limit (S03)
2   high     A takes all eight slots of a window, the PHY A window position is refilled no earlier     bench ``stall``, pipeline
             stalls for two cycles, and the refill lands  than the edge at which P captures the slot   model
             before P captures the freed positions. Four  it held.
             slots are lost and four sent twice under a
             correct CRC.
3   high     A frees slots in cycle n, W sees the room in A issues the refill reads for the slots it   bench ``single``: 3.5
             n+1, the row is usable in n+3, so a queue    takes, closing the loop in two cycles.       slots a cycle from one
             passes only depth/3 slots a cycle.                                                        queue against the 4
                                                                                                       planned (S03); pipeline
                                                                                                       model
4   medium   A one-slot write stored as a 512-bit entry   Writes carry a slot count and each queue is  bench ``single``
             carries three empty slots and takes about    a slot FIFO in lanes with their own row
             two thirds of the link.                      pointers.
5   high     Four replay macros in a row send 1,569 to    Two replay pairs at the two ends, pins       global-route overflow, 0
             2,092 wires over the westmost, which has     facing inward, at most 523 wires over any    in every global route
             1,312 M6 tracks.                             macro.                                       (R01 to R15); congestion
                                                                                                       map of R15
6   high     The muxed clock stops for 3.7 to 4.4 ns.     Credits are cumulative limits and            bench ``rate``; the
             Credit and acknowledge pulses in the gap are acknowledges a last sequence number, the     100-change netlist run
             lost or taken twice, and a PHY that keeps    replay request is a toggle, the block
             ready high takes a half several times.       finishes the flit and reports the rate.
7   high     With the leg enables on the link reset both  Each leg has its own reset synchronizer on   four-state reset run,
             legs stay off and the link reset never sees  its raw clock and scan_mode forces the legs  bench ``reset_min``,
             an edge. Without a reset the muxed clock is  off. These and the reset synchronizers are   scan shift simulation
             unknown.                                     the only non-scan flops.
8   medium   A synchronous port register keeps ready at   Every ready and valid is closed by its own   bench ``reset_each``
             1 for edges after its reset falls, and       domain's reset at once and by other
             phy_valid stays 1 through a reset in a       domains' resets through a synchronizer.
             rate-change gap.
9   medium   A ring write or reset under traffic changes  Settings move by a toggle handshake and are  bench ``ring``; crossings
             settings bit by bit, and a status read can   taken at a flit boundary, copies survive a   check
             tear (7F to 80 read as FF).                  ring reset, status is one snapshot.
10  medium   Credit counters inside the stalled pipeline  Credit and acknowledge capture run outside   bench ``stall``
             miss credits and a replay request returned   the pipeline enable; only the debit waits.
             during a 200-cycle stall.
11  high     Balancing delay, rate mux, test mux, trunk,  Insertion counts from each mode's own clock  insertion and skew script
             gate and leaf add to about 410 ps against    port with the 70 ps as source latency, the   on each layout: 462.6 ps
             380 ps.                                      rate mux and the root sit beside the link    with the muxes 60 um from
                                                          pins at the centre of the south edge, and    the pins (V03, fail),
                                                          the tree is budgeted cell by cell in the     310.7 ps on R15 (V06)
                                                          specification.
12  medium   At FF the macros need 63 ps of hold against  Macros balanced with the registers; hold     stage report: macro input
             35 to 40 ps of flop clock-to-output.         repair pads the macro inputs (see below).    hold at FF (R26); S13
=== ======== ============================================ ============================================ ==========================

Second review
=============

The cases of the second reading are listed in the table below.

=== ======== ============================================ ============================================ ==========================
No. Severity Failing case                                 Fix                                          Covered by
=== ======== ============================================ ============================================ ==========================
13  high     After a half-to-full change the neighbour    The block holds the credit and acknowledge   bench ``rate``
             still launches returns on the half clock     samples from the start of a rate change
             while the block samples every 740.7 ps, so   until ``phy_rate_ack`` confirms the new
             crd_io going from 0FF to 100 is read as 1FF. rate.
14  high     The block resumes at once after a switch,    ``phy_valid`` stays 0 after the switch until bench ``rate``
             so a PHY still on the old clock takes a      ``phy_rate_ack`` equals ``phy_rate_active``.
             half twice or loses one.
15  high     A link reset alone restarts the sequence and After a link reset the block sends nothing   bench ``reset_each``
             sent counts while the return pins still show until it samples ``ack_seq`` = 3FF and
             the old credit limit and acknowledge, which  ``ack_replay`` = 0 twice running, and the
             gives false credits and a stuck replay       partner's return side shares the link reset.
             limit.
16  medium   ``link_rst_n`` alone forces fab ready low    Other domains' resets reach a port through a bench ``reset_cross``
             10 ps before a clk_fabric edge, inside the   synchronizer in the port's clock; the port
             transaction layer's setup window.            closes there before the queues reset.
=== ======== ============================================ ============================================ ==========================

Protocol models
===============

The protocol models found the faults in the table below. Each counterexample
names the bench scenario that repeats it, where one exists.

=== ======== ============================================ ============================================ ==========================
No. Severity Failing case                                 Fix                                          Covered by
=== ======== ============================================ ============================================ ==========================
17  high     Flits lost just before the link goes quiet,  A replay timeout of 2048 link cycles while   acknowledge model; bench
             or a replay whose first flit is lost, leave  a flit is unacknowledged (interface          ``timeout``
             the block waiting for an acknowledge that    specification, Replay timeout).
             never comes, so the link stops for good.
18  medium   Two changes of ``ack_replay`` between two    The partner toggles once per error; the      acknowledge model; bench
             samples, as across a rate change's frozen    replay timeout recovers a merged request.    ``timeout``
             samples, read as none.
19  high     The output register is overwritten when      One skid register, and ``advance`` is "skid  pipeline model; bench
             ready drops for one cycle with halves back   empty after this edge".                      ``stall``
             to back in flight.
20  high     Credit debited when a slot leaves stage O    A debits at the take from the sent count     pipeline model; bench
             overruns a limit of 2 with a stalled PHY.    and the limit captured at the last edge.     ``stall``
=== ======== ============================================ ============================================ ==========================

The first review's finding 12 is closed without early macro clocks. Macro
clock pins set 30 ps early on placement estimates came out 60 to 90 ps early
on global routes (run R04). Fed one level higher in the tree in a later
trial (C03), they came 44 ps early to 13 ps late against the fabric
registers, and setup of the fabric inputs into the queue RAMs fell to
-91 ps. The macros are therefore balanced with the registers, and hold
repair pads their inputs. The finding's hold risk is covered by the hold
slack at every macro input pin at the fast corner with extracted wires, in
each mode, which the stage report gives: on the layout of release 1.2 (run
R26) it is +14.3 ps in ``func_full`` and ``func_half`` and +2.7 ps in scan,
against the RAMs' 50 ps hold and 8 ps of uncertainty, and the sign-off's
hold check passes in every mode (runs S12 and S13). The ECO stage takes out the hold
buffers that the routed wires no longer need on late paths (record Static
Drop and the Power Grid).

RAM clock gates
===============

The proposal Frejus-FTX RAM Clock Gates was read once against the requirements,
the specifications and the reports of the closed layout R23 (rows 21 to 24).
The change as first written, with each gate opened by the net that drives its
macro's enable pin, was read once more against the same documents and the
whole RTL, with bench runs at more seeds than the bench lists (rows 25 to 31).
Rows 25 and 26 replace the fix of row 22, which named the ingress's port
input. As built, the clock-tree stage places each gate at the leaf level with
one BUFx16f behind it and the repairs size the gates (ICGx1 to ICGx5), so the
fix of row 21 was not needed in its form: the macro pins keep their arrival,
and the ECO stage holds the scan hold at the fabric RAM inputs with a buffer
in front of each input left under the margin (+4.74 ps in run S17). The
findings are listed in the table below.

=== ======== ============================================ ============================================ ==========================
No. Severity Failing case                                 Fix                                          Covered by
=== ======== ============================================ ============================================ ==========================
21  medium   The budgets keep each macro pin at R23's     Each gate takes the net of the leaf buffer   clock-tree stage report of
             arrival with the gate one level higher, as   that it replaces, found by query in the tree gate and macro pin
             in run C03 (fabric setup -91 ps). On the     stage, and all 44 are ICGx5 SLVT, so the pin arrivals, macro input hold
             leaf buffer's net an LVT gate leaves the pin is 11 to 18 ps late and the enable costs 18  at FF in every mode,
             21 to 29 ps late at SS, and the scan hold at to 25 ps. Hold repair at the fabric RAM      sign-off slack, insertion
             the fabric RAM inputs falls from +5.1 ps to  inputs in scan mode is planned within the    and skew script
             about -3 to -7 ps with no repair planned.    setup that the later clock gains.
22  medium   The write gates' enable still holds          The write gates take ``ready`` and           enabled share of that
             ``fab_X_valid``, which the transaction layer ``port_open`` of their queue, both           enable counted on the
             can clear between edges on ``fab_rst_n``. A  registers, so no asynchronous term and no    bench ``workload`` run
             fall in the gate's setup window during a     port path reach a gate.                      before the change is
             write gives ``wclk`` a short pulse while the                                              taken, sign-off slack,
             link side still reads the queue.                                                          bench ``reset_each``
23  medium   No open check passes after the change. The   The purpose is stated as a lower power       drop-budget check and the
             drop-budget check counts the macros at the   (267.9 to about 195.4 mW) and sign-off drop, sign-off's power and drop
             requirements' powers, which gating does not  to be weighed against reopening the fabric   checks on the gated
             change, and D07 leaves the sign-off's        setup and scan hold. The gates' own power is layout, against D07
             figures at 4.30% and 4.54% on R23 without    added to the estimate.
             the gates' own power.
24  low      The sizing rule keeps DC variants from every The 44 instances stay as the tree stage      final netlist listing of
             clock gate, but 174 of R23's 932 gates are   sizes them, the library's exclusions are     the 44 gates' cells,
             DC variants, and its reason, the 60 ps slew  unchanged, and the reason given is the       sign-off electrical and
             check, does not reach the macro pins.        gate's delay.                                slack
25  medium   The exact write enable ``lane_wen`` holds    The write gates open on ``ready`` and the    the rule in every bench
             ``fab_port_open``, in which ``fab_running``  ``port_open`` register of the reset control  run on the RTL and both
             falls at once when ``fab_rst_n`` asserts. A  alone (``fab_write_open``), so no            netlists, sign-off gating
             fall inside a write gate's enable window     asynchronous term reaches a gate. The rule   checks, equivalence
             during a write gives ``wclk`` a late or      ``write_gate_open`` in the ingress checks
             short pulse, and if the write pointer still  that every lane write finds the enable high.
             advances, a row that was not written whole
             is published to the link side, which takes
             slots for four to six link edges before the
             flush reaches the windows. Row 22 named
             ``port_open`` of the queue, which is that
             same port input.
26  medium   The exact write enable adds a path from the  Removed with row 25: the gate's enable       sign-off setup at the 20
             fabric port (360 ps of input delay) to the   starts at two fabric registers.              write gates
             write gates, whose clock is ahead of the
             macro pin. By the proposal's figures it
             closes at -5 to -12 ps at SS unless hold
             repair leaves the gate's branch ahead of the
             ``wen_in`` hold buffers, which nothing in
             the flow controls.
27  high     Found by simulation, and older than the      ``eligible`` and ``unclaimed`` also clear on bench ``reset_cross`` at
             change. In a fabric reset the arbiter still  ``queue_flush_link``, so that no take is     seeds 4, 5 and 7, listed
             takes a slot in the first cycle of           chosen in the cycle in which a window        in the sign-off's bench
             ``flush_link``, because ``eligible`` clears  restarts, and the half is completed with     runs, each of which fails
             only at its end, while the window restarts   null positions.                              without the fix (run V26)
             its head at position 0 on that edge. The
             packer then sends a slot that was sent
             before or never written, under a correct
             CRC. Bench ``reset_cross`` fails so at
             seeds 4, 5 and 7 in the bench's simulator
             and at 11 of 24 seeds in the four-state
             simulator.
28  low      Older than the change, and open. The same    Not made here. The Gray register would be    none; no zero-delay run or
             asynchronous fall of ``lane_wen`` reaches    loaded from registers alone, as the read     timing check can show it
             the write pointers, ``first_lane`` and the   pointers are, and the interface
             Gray pointer registers. Inside their setup   specification would state that a write
             window the Gray register can take a change   offered at the edge at which ``fab_rst_n``
             of more than one bit, so the link side can   asserts is stored whole or not at all.
             read rows that were never written during the
             four to six link edges before the flush.
29  low      The proposal, row 22 and the block           The RAM clock gate document describes the    reading of the documents
             specification's tree tables describe the     change as built, and the tree tables of the
             design before the change.                    block specification follow the new layout.
30  low      The new wrapper's banner and comment are     Shortened.                                   reading of the file
             longer than the team's style allows.
31  low      Two new mutants survive: a stuck-at-1 fault  None: the two enables are redundant by       the sign-off's mutant
             of a gate's enable, or of the macro enable   design, because the macro's enable pin keeps report
             pin that the same net drives, is masked by   its function behind the gate. The survivors
             the other enable, so no output changes.      are listed with the mutant figures.
=== ======== ============================================ ============================================ ==========================

Simulation from the ports
=========================

A run of the block from its ports against the interface specification and the
requirements, after release 1.3, found the faults in the table below. Each is
mended at its cause, and each named run fails on the RTL of release 1.3 and
passes on the mended RTL.

=== ======== ============================================ ============================================ ==========================
No. Severity Failing case                                 Fix                                          Covered by
=== ======== ============================================ ============================================ ==========================
32  high     A fabric reset while the PHY holds an issued The flag is cleared only while the flush     bench run ``reset_min``,
             half (a stall, or ``phy_valid`` held by a    request is held. The fabric side resets its  scenarios
             rate change) leaves the queues unread for    pointers before the request falls and takes  ``reset_stall_phy``
             good. The window's ``settled`` flag was      no write until the acknowledge has fallen,   (stalls from a flit
             cleared for as long as the window waited for so every lane still waits for its pointer at boundary and inside a
             the packer, the reopened port moved the      zero after a flush.                          flit) and
             synchronized write pointer off zero, and the                                              ``reset_stall_rate`` (rate
             flag never rose again. Every slot accepted                                                changes both ways)
             after the reopening was lost.
33  high     A ring reset replaces or mixes the settings  The link side loads the pending value only   bench run ``reset_each``,
             in use. The link side loaded its pending     from a round that carries a written value.   scenario
             CONFIG from every round, also from one that  The round registers take the ring reset      ``ring_reset_stall`` (case
             carried no written value, as every round     through a synchronizer on ``clk_ring``, the  a); case b by reading, as
             after a ring reset does, so a stalled flit   words load only when a round starts, and the no zero-delay run can show
             boundary let 8047 replace 08F3 (case a). The written flag enters a round with             it
             round registers took the asynchronously      ``ring_port_open``.
             rising ring reset as a synchronous reset, so
             at one edge some could take the round and
             others the reset value (case b).
34  medium   A ring packet whose command word arrives at  The framing follows every packet, in reset   bench run ``ring``,
             the second ``clk_ring`` edge after a ring    too, and the data word of a packet whose     scenario ``ring_return``
             reset's release has its data word taken as a command word came in reset passes unchanged
             command at the third: the node answers a     with ``ring_out_valid`` at 0.
             read nobody sent, or lets a lone valid data
             word out, which the next node reads as a
             command.
35  medium   A lone slot beside one backlogged queue      A full code that leaves out a queue with an  bench run ``latency``,
             leaves 13 link cycles after the fabric edge  aged slot is not sent: the half then takes a scenario
             that accepted it, with the PHY ready in 20   full code that carries every aged queue, or  ``latency_beside`` (six
             of 27 cycles. The arbiter sent a full code   else is sent not full with every queue that  pairs, 27 phases of the
             whenever one could be filled, and no full    has an eligible slot. Rule 3 of the          ready pattern)
             code carries one slot of a queue beside only interface specification says so.
             one other queue, so the aged slot waited
             while the backlogged window refilled.
36  medium   With both other queues written with their    A slot read into a queue with no eligible    bench run ``latency``,
             largest write in every fabric cycle, a lone  slot counts its read cycle in its age, and   scenario ``latency_both``
             slot left 13 link cycles after the fabric    when slots of two or more queues fill no     (each idle queue, 27
             edge that accepted it in about one sample of code, a half that is not full goes two       ready phases, eight
             6,500. Its first cycle met a full code       cycles before the age limit. Such a slot is  samples each, full and
             without it, the second an empty issue and    issued within two cycles of becoming         half rate; fails at the
             its aged cycle a PHY stall, and two          eligible whatever the stall. Rule 4 of the   listed seed before the
             not-ready cycles followed before the port.   interface specification says so.             fix)
=== ======== ============================================ ============================================ ==========================
