==========================================
Frejus-FTX Block Specification
==========================================

.. sectnum::

Frejus-FTX is the transmit flit assembler of one x16 CXL 3 / PCIe 6 port. It is
built in ASAP7 as one flat block, ``frejus_ftx``, that lies in a strip between
the transaction layer (north) and the logical PHY (south). The transaction layer
writes 16-byte slots into three queues on the fabric clock. On the link clock a
slot arbiter chooses, every cycle, which slots fill the next eight positions of a
256-byte flit, a packer moves them into place, and a CRC-64 and a three-way
interleaved GF(2^8) FEC close the flit. Flits leave to the PHY as 1024-bit halves
and stay in a replay buffer until the partner acknowledges them.

What is seen at the ports and registers is specified in the Frejus-FTX Interface
Specification. This document gives the implementation: clocks, units, pipeline,
memories, floorplan and the sizes and margins derived from the targets.

Targets
=======

The targets of the block are listed in the table below. They hold at the slow
corner (SS, 0.63 V, 100 C) with on-chip variation, and hold at the fast corner
(FF) too.

=============================== ==========================================
Target                          Value
=============================== ==========================================
Link clock                      1.35 GHz (740.7 ps) at 64 GT/s
Size                            about 80,000 cells and 24 SRAM macros
Modes on one layout             func_full, func_half, scan
Uncertainty                     setup 3% of the period, hold 8 ps
On-chip variation               5% on cells and nets, 10% on the macros
Link and fabric insertion delay 380 ps, through the rate mux for the link
Skew                            60 ps in each domain, in both rate modes
Fabric port budgets             360 ps in and out
PHY port budgets                300 ps full rate, 600 ps half rate
Credit and acknowledge budgets  400 ps full rate, 800 ps half rate
Ring port budgets               5 ns
Outline                         strip of about 4.5 to 1 at 63% utilization
Routing layers                  M1 to M7 signal, M8 and M9 power grid
Static IR drop                  3% of the supply on each rail
SLVT share                      at most 32% of the cells
Sustained fill                  every PHY-ready half full, all queues backlogged
Idle-queue latency              at most 12 link cycles
Rate change                     at most 48 half-rate cycles without a flit
=============================== ==========================================

Clocks and modes
================

Clocks
------

The block has five clock inputs, listed in the table below. SDC clock names
equal the port names.

============== ====== ========== ========= ===============================================
Port           Edge   Frequency  Period    Relation
============== ====== ========== ========= ===============================================
clk_link_full  south  1.35 GHz   740.7 ps  PLL output, 64 GT/s
clk_link_half  south  675 MHz    1481.4 ps same PLL divided by 2, arrives 70 ps later
clk_fabric     north  1.25 GHz   800 ps    asynchronous to the others
clk_ring       west   100 MHz    10 ns     asynchronous
clk_scan       west   100 MHz    10 ns     scan shift only
============== ====== ========== ========= ===============================================

The rate mux (``ftx_clock_rate_mux``) is a glitch-free two-leg mux placed beside
the two link clock pins, which lie at the centre of the south edge. Each leg is a
clock gate whose enable is synchronized in that leg's own clock, and a leg turns
on only after the other leg is seen off. Each leg has its own reset synchronizer on its
raw clock, so the mux starts the selected leg after power-up without waiting for
the link domain. The mux output drives the one link tree, so every link-domain
register runs at 675 MHz in the half mode. Insertion delay is counted from each
mode's own clock port. The 70 ps later arrival of ``clk_link_half`` is source
latency in the SDC.

A test mux (``ftx_clock_test_mux``) at each of the three roots (link after the
rate mux, fabric and ring) selects ``clk_scan`` when ``scan_mode`` is 1. In scan
mode ``scan_mode`` forces both functional legs of the rate mux off. The rate
mux's leg flops and the reset synchronizers are the only flops outside the scan
chains.

Modes
-----

Three sign-off modes are timed on one layout. Their case analysis is given in
the table below.

========== ============== =========== ========= ==================================
Mode       Rate-mux leg   scan_mode   scan_en   Timed clocks
========== ============== =========== ========= ==================================
func_full  full           0           0         link full and half, fabric, ring
func_half  half           0           0         link full and half, fabric, ring
scan       both off       1           1         scan at every root, raw link clocks
                                                up to the rate mux
========== ============== =========== ========= ==================================

Units
=====

The units are listed in data-flow order in the table below, with the cells
planned at a window depth of 8.

======================== ======== ============================================================ =======
Module                   Domain   Function                                                     Cells
======================== ======== ============================================================ =======
ftx_ingress (x3)         fabric   slot rotation into lanes, write control, Gray lane pointers  3,500
ftx_queue_ram (x20)      both     wrapper of fakeregfile_128x64, write on the fabric clock,    100
                                  read on the link clock
ftx_window (x3)          link     lane reads and the queue head as a circular buffer           9,000
ftx_slot_arbiter         link     credits, eligible counts, format choice, credit debit,       3,500
                                  head advance, refill request, aging
ftx_packer               link     per-queue slot selection, merge into 1024 bits, header slot  13,000
ftx_crc64                link     CRC-64 of each half, carried across the two halves           20,000
ftx_fec                  link     three interleaved GF(2^8) check-byte pairs                   8,000
ftx_return_capture       link     credit and acknowledge capture, freeze, restart guard        300
ftx_replay               link     sequence numbers, acknowledge and replay, replay RAMs        3,500
ftx_tx_out               link     output and skid registers, PHY handshake, rate change        4,000
ftx_ring_node            ring     ring node                                                    500
ftx_config               ring     registers and handshaked transfer to the other domains       1,500
clocks, syncs, resets    all      rate mux, test muxes, clock gates, synchronizers             500
======================== ======== ============================================================ =======

Synthesis of the frozen RTL gave 62,135 cells, and the routed layout of run R15
holds 89,595 cells without taps and fillers. Most of the difference is hold
buffers, of which the clock-tree, global-route and ECO stages of R15 inserted
about 11,500, and the rest is port, repair and clock-tree buffers.

Pipeline
========

Stages
------

The link pipeline has the stages listed in the table below. W, the
synchronizers and the credit and acknowledge capture run whether or not the PHY
is ready. A to O advance on one registered enable from the output stage's skid
register.

====== ===========================================================================
Stage  Work
====== ===========================================================================
W      each lane reads its next slot when the window has room; the slot lands in
       the window one cycle later
A      the arbiter reads occupancy and credits, picks a format, debits the credits,
       advances the heads and issues the refill reads for the slots it takes
P      the packer selects and merges the slots into the half register
C1     the CRC and FEC partial sums of the half
O      the trailer of the second half, the output register, the replay RAM write
       and the PHY handshake
====== ===========================================================================

Stage A is a one-cycle loop, because each half's choice must see the last debit
and head advance. It holds only counters, the format table as a constant table
and a compare tree, and it is placed as one cluster. Running slot counts (the
rank of each position within its queue) come from the format table rather than
from adders in the loop. A window position is refilled no earlier than the edge
at which P captures the slot it held, also across PHY stalls.

Throughput
----------

The link moves 16 lanes at 64 GT/s, or 1024 Gb/s, and the port moves 1024 bits a
cycle at 1.35 GHz, or 1382.4 Gb/s. The PHY is therefore ready in 20 of every 27
cycles at either rate. A half carries seven queue slots, so the link takes
7 x 20 / 27 = 5.2 slots a cycle. Because A issues the refill reads for what it
takes, a busy queue's refill loop closes in two cycles, which gives four slots a
cycle at a depth of 8 and two at a depth of 4. Three backlogged queues therefore
supply up to 12 slots a cycle against the 7 that a half takes.

The bench measured 3.5 slots a cycle from one backlogged I/O or .mem queue, and
every PHY-ready half full under the sustained workload at both rates (run S03).
The .cache port bounds that queue: a .cache write carries one or two slots and
the port takes one write a fabric cycle, so it delivers at most
2 x 740.7 / 800 = 1.85 slots a link cycle at full rate, and the block carries
all of it (1.85 measured with the PHY always ready and with 20 in 27, run V29).
At a depth of 4 one queue alone fills no code, since every single-queue code
has seven positions, so one backlogged queue alone sends only aged halves, 1.0
slot a cycle at the reset age limit (run V29).

Idle-queue latency
------------------

The idle-queue latency is counted in link edges in the table below, from the
fabric edge F0 that accepts a slot into an empty queue, with
``CONFIG.age_limit`` at 1. With the PHY always ready and ``CONFIG.age_limit``
at 1, the slot leaves 8 to 9 cycles after F0. A slot that enters an empty queue
counts its read cycle in its age, so a limit of 2 gives the same, and each
further cycle of age limit adds one. The 20-in-27 ready pattern can stretch A
to O by two cycles. A slot that has waited for the age limit goes in the next
half that A issues, which is not full when the eligible slots fill no code that
carries its queue (as beside one backlogged queue). When the slots of two or
more queues fill no code, the half leaves two cycles before the limit, so at
the reset limit a slot beside busy queues is issued within two cycles of
becoming eligible, even across a PHY stall. The bench's latency run (run V36)
measured at most 11 cycles with the other queues backlogged and 10 with them
idle, and, over every phase of the ready pattern, 10 beside one queue written
with its largest write (full rate) and 12 beside two (full and half rate).

====== ======================================================================
Edge   Event
====== ======================================================================
F0     the slot is written from the port into its lane RAM, and the lane's Gray
       write pointer advances
+1, +2 the two synchronizer flops (the first link edge after F0 is +1)
+3     the RAM captures the read address issued from the synchronized pointer
+4     the slot lands in the window
+5..+8 A, P, C1, O, with the aged head taken first
+9     the PHY accepts the half
====== ======================================================================

Memories
========

The 24 macros are listed in the table below. Every macro sits behind a wrapper,
and the project has its own simulation model of each.

=========== ================== ====== ===============================================
Use         Macro              Count  Organization
=========== ================== ====== ===============================================
I/O queue   fakeregfile_128x64 8      four lanes of two macros, 512 slots
.mem queue  fakeregfile_128x64 8      four lanes of two macros, 512 slots
.cache      fakeregfile_128x64 4      two lanes of two macros, 256 slots
replay      fakeram7_256x256   4      256 rows of 1024 bits, one half a row, 128 flits
=========== ================== ====== ===============================================

Each queue is a slot FIFO. Slot n lies in lane n mod 4 (mod 2 for .cache), and
each lane has its own write and read row pointers, so a write of k slots fills k
lanes and stores no padding. The pointers are Gray-coded and synchronized lane by
lane, and a slot is read only after the pointer that covers it has been
synchronized. The replay RAMs are single-ported, and replay reads and new writes
never share a cycle. The macros have only typical Liberty views, so their timing
carries a 10% derate, and every figure that rests on them is an estimate.

Floorplan
=========

Outline
-------

At an estimated 12,300 um2 of standard cells and 16,790 um2 of macros (20 times
8.36 x 33.6 um and 4 times 33.25 x 84.0 um), 63% utilization gives a core of
about 46,200 um2, or 456 by 101 um at 4.5 to 1. The outline was fixed at RTL
freeze from the measured area. The floorplan of run R15 counts 10,092 um2 of
synthesized cells at their scan twins' area, 16,790 um2 of macros and 257 um2 of
taps. At 63% these need 43,080 um2, or 440 by 98 um at 4.5 to 1, but the macro
rows need at least 451.36 by 98.58 um. The core is therefore 451.386 by
98.820 um (8,359 sites by 366 rows, aspect 4.57), planned at 60.8%, and the
routed layout fills 65.9% of it (R15). The die adds a margin of 1.08 um on each
side, 453.546 by 100.980 um.

The gaps between RAM pairs and groups take no cells, and each lane channel
takes cells up to 40% of its area, since over the RAMs only M6 runs across and
the read and write data of the outer lanes use it.

Macros
------

The queue RAMs stand in one row under the north pins, grouped by queue, with the
two macros of each lane mirrored so that their pins face a shared channel. Each
window lies under its RAMs, and the packer's per-queue selection sits at each
window, so that only the merged 1024 bits reach the centre. The replay RAMs
stand as two pairs at the two ends, each pair's pins facing inward, because each
is taller than the band below the queue RAMs and four in a row would send 1,569
wires over one macro. By the plan's count no macro is then crossed by more than
523 wires. Macros are placed only as R0 or MY, since their pins are on one side
in M4, and each gets a halo.

Pins
----

The PHY port and the PLL clocks are on the south edge, the fabric ports on the
north edge, the credit return and the ring output on the east edge, and the ring
input and the scan ports on the west edge. Bits are placed in the order of the
data flow, so that each fabric queue's data lies over its RAMs and the PHY data
runs in byte order along the south edge.

Power grid
----------

Signals use M1 to M7, and M5 to M7 pass over the macros. The grid carries the
supply across the block on M8 and M9, which no signal uses, and reaches the
M1 and M2 rails and the macros' M4 supply bars by via stacks. The supply pins
are the M9 straps. The static drop is held to 3% of the 0.63 V supply
(18.9 mV) on each rail.

The grid is sized from the current of the sustained workload at the slow
corner, 267 mW in run D01, or 424 mA on each rail. The macros draw 206 mW of
it, because the sign-off adds the macro powers of the drop budget (4 mW for
each 256x256 and 1.5 mW for each 128x64 macro) to their Liberty clock-pin
energy. The 20 queue RAMs (8.7 mW, 14 mA each) stand in the 34 um row under
the north edge, which therefore draws about 19 W/mm2, against 2 W/mm2 for
the logic. The block lies under the chip's bump array of 40 um pitch (see
the integration notes), 18 bumps a rail, about 24 mA a bump on average and
twice that in the RAM row.

The sizes follow from those currents as the table below gives. M7 to M9
have 0.401 ohm per square. Current spreading from a bump pad of radius r to
the edge of its share R, in a mesh of effective sheet resistance Rs, drops
about I Rs (ln(R/r) - 1/2) / 2 pi; with R = 28.5 um and r = 4 um this is
0.23 I Rs.

=============================== ================================= ==========================
Element                         Size                              Drop at the design current
=============================== ================================= ==========================
M9 straps                       0.48 um every 0.54 um, VDD and    Rs 0.90 ohm per square
                                VSS in turn (44% of M9 a net);    along the straps
                                0.48 um stays under the 0.5 um
                                at which the kit's wide spacing
                                begins
M8 straps                       0.22 um on every rail, so 0.54    Rs 0.98 ohm per square
                                um a net (41%); over each macro   across them
                                0.34 um on every supply bar
spread from the bumps           both layers, 0.94 ohm per square  about 5 mV for 24 mA, 10 mV
                                                                  in the RAM row
rail stacks, two cuts           on every fifth M9 strap, one a    40 ohm a stack, about 10 uA:
                                rail every 5.4 um a net; in the   0.4 mV
                                lane channels of the queue RAM
                                row also four straps of the net
                                past each trunk (2.16 and 3.24
                                um apart), where the cells draw
                                about 30 uA/um2, and, added
                                before global route, more on
                                each rail piece of the row,
                                until no point of the piece
                                lies more than 2.16 um from one
                                outside the pin bands
RAM bar stacks, one cut         every bar under every M9 strap    46 ohm a stack, about 280 a
                                of its net, none within 1.2 um    queue RAM and net: 2.3 mV at
                                of the pin edge                   14 mA
=============================== ================================= ==========================

The RAM bar stacks are one cut wide and sit on the M6 track grid, so that all
stacks of a bar take one M6 track from the wires that cross the RAM. The
measured drop of each grid is given in the record Static Drop and the Power
Grid. With the macros at the drop budget's powers alone (1.5 mW a queue RAM,
about a sixth of the current above), the same grid gives 3.11% on VDD at one
clock leaf buffer and 2.49% on VSS in the layout tool's own analysis (run
D06).

Clock trees
-----------

Each clock has one tree from its pin, built from BUFx12 and BUFx16f clock
buffers. The link root, at the output of the link test mux, lies with the rate
mux beside the two link clock pins at the centre of the south edge (x = 227 um),
so that the trunk reaches both ends of the strip alike. The fabric root lies
beside its pin at the centre of the north edge, and the ring root beside its pin
at the north end of the west edge. The macros are sinks of the trees, balanced
with the registers. The delays are budgeted in the section Clock budgets.

Clock budgets
=============

Uncertainty and variation
-------------------------

The constraints apply the uncertainty in the table below in every mode. The
setup uncertainty is 3% of the period and the hold uncertainty 8 ps. Periods are
rounded down to 0.1 ps (1/1.35 GHz is 740.74 ps), and 3% of each rounded period
is rounded to 0.1 ps. The link root clock ``clk_link``, which the constraints
define at the output of the link test mux, takes the uncertainty of the clock
that the mode selects. The fabric and ring clocks keep their pin names through
their test muxes, so they keep their own uncertainty in both rate modes.

===================== ========== ========================= =======
Clock                 Period     Setup                     Hold
===================== ========== ========================= =======
clk_link_full         740.7 ps   22.2 ps                   8 ps
clk_link_half         1481.4 ps  44.4 ps                   8 ps
clk_fabric            800 ps     24.0 ps                   8 ps
clk_ring, clk_scan    10 ns      300 ps                    8 ps
clk_link              as mode    22.2 ps in func_full,     8 ps
                                 44.4 ps in func_half,
                                 300 ps in scan
===================== ========== ========================= =======

On-chip variation is 5% on every cell and net delay, late on the launch path and
early on the capture path, and 10% on the macros' own delays, since the macros
have a typical view only. On a clock path it applies to the part that launch and
capture do not share. Two link registers that share only the root and the first
trunk buffer see about 16 ps of it, 10% of the roughly 160 ps below that buffer.

Register-to-register paths of the link domain have 718.5 ps at full rate and
1437.0 ps at half rate, before skew and variation. A queue RAM read takes 240 ps
of it (218 ps typical with the 10% derate), which leaves 478.5 ps from the read
data to the window register, less the register's setup. A buffered M6 wire is
estimated to cross the 456 um strip in about 200 ps at the slow corner, so every
path that crosses the strip has its own pipeline register.

Link tree
---------

The link insertion delay is counted at the slow corner with the 5% late derate,
from the clock pin of the mode (``clk_link_full`` or ``clk_link_half``) through
the rate mux and the link test mux to the latest register or macro clock pin of
the link domain. The 70 ps by which ``clk_link_half`` arrives later is source
latency outside the block, so the tree needs no balancing delay for it (plan
review, finding 11). One tree below the test mux serves both rate modes, and the
modes differ only in the leg.

The budget of each stage against the limit of 380 ps is given in the table
below, with the cells of that stage in run R15 and the delay that the stage takes
there. The first row is measured. The final timing report of R15 gives 23.4 ps
from ``clk_link_full`` to the leg gate at the early derate, or 25.8 ps late. The
other rows are estimates from the kit's slow-corner tables at the loads extracted
in R15, with the wire delay taken as the Elmore sum of the extracted resistance
and capacitance, times the 5% late derate. No run reports the tree stage by
stage.

=================== ============================================ ======== ==================
Stage               Cells in R15                                 Budget   R15
=================== ============================================ ======== ==================
Pin and root buffer the pin's input and a BUFx16f, which also    30 ps    25.8 ps (measured)
                    feeds the leg's own flops
Rate mux            leg clock gate (ICGx2 on the full leg,       40 ps    32.6 ps
                    ICGx1 on the half leg), output OR2x2
Test mux            AO22x2                                       30 ps    25.6 ps
Trunk               4 or 5 levels of BUFx16f and BUFx12          200 ps   138 to 198 ps
Clock gate          ICGx2 to ICGx8, ahead of 82% of the sinks    40 ps    17 to 37 ps
Leaf                the gate's output net, or a BUFx16f or       40 ps    0 to 2 ps behind a
                    BUFx12 leaf buffer for ungated registers              gate, 22 to 36 ps
                    and, in R15, the macros                               as a buffer
Total                                                            380 ps   282 to 306 ps
=================== ============================================ ======== ==================

The budget comes from the kit's tables at the slow corner. A BUFx16f or BUFx12
drives 10 to 30 fF in 22 to 35 ps, and R15's trunk wires add 4 to 22 ps a level,
so a level costs up to about 40 ps. From the root at the centre of the south edge
the trunk must reach registers 225 um away at both ends of the strip and the
queue RAMs 65 um to the north, which five levels cover, hence 200 ps. A clock
gate or a leaf buffer drives its registers in 17 to 36 ps, budgeted at 40 ps
each. The rate mux and the test mux are three small cells on short nets, 14 to
25 ps each, which leaves no room for a buffer between a link pin and the mux. On
the layouts of runs R08 and R09 the placer had left both muxes 60 um east of the
pins. The full leg then took one more buffer and 171 ps from the pin to the root
on the global routes, against 84 ps in R15, and the tree came to 462.6 ps (run
V03). The clock-tree stage has placed both muxes at the pins since run C01.

In R15 the link sinks lie at 290.2 to 310.7 ps, the latest a macro clock pin, in
both rate modes (final stage report of R15, confirmed by run V06). This is
69.3 ps inside the limit. The estimates of the table sum to 282 to 306 ps, 1 to
3% below the measured arrivals, because they leave out the slew that the wires
add. In scan mode the tree is reached from ``clk_scan`` through the test mux at
406.6 ps (R15). The limit applies to the functional modes only.

Since the RAM clocks are gated (Frejus-FTX RAM Clock Gates), each macro clock
pin is reached through a gate of its own at the leaf level and one BUFx16f
behind it, and the tree balances the pin behind its gate. In R28 the link
registers lie at 315.0 to 336.3 ps and the macro pins at 322.1 to 334.5 ps at
full rate, and the fabric registers at 251.6 to 268.2 ps and the RAM write
clocks at 254.8 to 262.4 ps (final stage report of R28).

Fabric and ring trees
---------------------

The fabric and ring trees are given in the table below, with their insertion
delay in both functional modes (final stage report of R15).

======= =================================== =================== =============== ======
Tree    Below the test mux                  Sinks               Insertion, R15  Limit
======= =================================== =================== =============== ======
fabric  4 levels of BUFx16f and BUFx12, no  345 registers, 20   206.9 to        380 ps
        clock gate (a gate ahead of each    RAM write clocks    219.9 ps
        RAM write clock since R28)
ring    8 levels, then a clock gate ahead   199 registers, 196  331.4 to        380 ps
        of 118 registers                    at x = 350 to 400   338.6 ps
                                            um
======= =================================== =================== =============== ======

The fabric sinks lie at x = 67 to 382 um in the north half of the strip, within
about 170 um of the root, so four levels reach them and the tree keeps 160.1 ps
of margin. Most ring registers sit about 360 um east of the ring clock pin, so
the ring trunk crosses the strip. The requirements give the ring no insertion
limit, and the project's insertion check holds it to the same 380 ps. On the
placement of run R07 the ring came to 403.5 ps (run C01). Repeaters on its trunk
brought it to 376.6 ps but cost setup on other paths for a cause that was not
found (run C04), so they were not kept. The placement of R15 gives 338.6 ps
without them, 41.4 ps inside.

Skew
----

The skew limit is 60 ps in each domain, macros included, in both rate modes.
The tree builder is given a target of 25 ps, which leaves 35 ps for the routing
and variation that it does not see. In R15 the builder reckoned that routing
might add 24.3 ps to the link tree, and the routed link tree came to 20.5 ps.
The arrivals in each domain are given in the table below (final stage report of
R15; run V06 measured the same skews).

======= ==================== ==================== =======
Domain  Registers            Macro clock pins     Skew
======= ==================== ==================== =======
link    290.2 to 309.7 ps    298.0 to 310.7 ps    20.5 ps
fabric  206.9 to 219.9 ps    208.4 to 216.0 ps    13.0 ps
ring    331.4 to 338.6 ps    none                 7.2 ps
======= ==================== ==================== =======

The plan divided the 60 ps between registers held within about 30 ps and macro
clock pins about 30 ps early, so that the clock would meet the macros' 50 ps
input hold (plan review, finding 12). Early macro clocks did not survive routing.
Set 30 ps early on placement estimates, they came 60 to 90 ps early on the global
routes (run R04). Fed one level higher in the tree, the queue RAMs came 44 ps
early to 13 ps late against the fabric registers, and setup of the fabric inputs
into the RAMs fell to -91.1 ps (run C03), because the fabric port budget counts
from the registers' mean arrival. The macros are therefore balanced with the
registers, and hold buffers at the RAM inputs meet the 50 ps hold. In R15 the
link macros arrive 11.8 ps late to 0.8 ps early against the link registers'
mean, and the fabric macros 2.0 ps late to 5.6 ps early (run V06). The early
macro clocks of the plan were not built.

Port budgets
============

External delays
---------------

Each port is constrained by an external delay that counts from the mean clock
arrival at the registers of the port's domain. The constraints name the register
nearest that mean as the reference, so the neighbour is taken to clock its
registers through a tree balanced to the block's. The minimum external delay is
0 on every port. The time left inside the block is the period less the external
delay and the setup uncertainty, as the table below gives for the functional
modes.

============================= ========== ============ ================ ===========================
Ports                         Clock      External,    Inside,          Inside the block
                                         full / half  full / half
============================= ========== ============ ================ ===========================
fab_*_valid, _count, _data    clk_fabric 360 / 360 ps 416.0 / 416.0 ps input buffer, ingress
                                                                       multiplexer, hold buffers,
                                                                       queue RAM write pins
fab_*_ready                   clk_fabric 360 / 360 ps 416.0 / 416.0 ps ready register, reset gate
phy_ready                     link       300 / 600 ps 418.5 / 837.0 ps load enable of the 1024-bit
                                                                       output register, skid state
phy_* outputs                 link       300 / 600 ps 418.5 / 837.0 ps output register, port gate
crd_*, ack_*                  link       400 / 800 ps 318.5 / 637.0 ps capture register
ring_in_*, ring_out_*         clk_ring   5 / 5 ns     4.7 / 4.7 ns     ring node
============================= ========== ============ ================ ===========================

In scan mode every timed port gets half the 10 ns scan period, 5 ns, which
leaves 4.7 ns. In the functional modes ``scan_in`` and ``scan_out`` carry an
external delay of 50 ps on the link root only to keep the chain heads and tails
timed, since the scan pins are static there and ``scan_out`` holds 0.

Reasons
-------

The budgets are the requirements' figures. Each leaves the block the share that
the table gives, for the reasons below.

- The fabric data writes the queue RAMs at the accepting edge, with no port
  register, so that a slot into an idle queue leaves within 12 link cycles (plan
  review, finding 1). Its 416 ps must hold the RAM's 50 ps setup, the clock
  spread between the reference register and the RAM's write clock, and the hold
  buffers that the RAM's 50 ps hold needs against a minimum external delay of 0.
  On the worst fabric path of R15 the spread was 25.8 ps (reference register at
  209.8 ps late, RAM clock at 184.0 ps early), which left 340.2 ps. The path
  took 338.6 ps, 189 ps of it in five hold buffers, for a slack of +1.6 ps in
  the flow's report, and the sign-off gave -0.27 ps on another such input (run
  S03). Those hold buffers were put in on the global routes and outlasted
  their need: the ECO stage now takes out the ones whose paths keep the hold
  margin at the fast corner, and the closed layout closes at +0.1 ps in the
  sign-off (run S10).
- ``phy_ready`` decides whether the 1024-bit output register loads, so it fans
  out to the enable of every bit. The PHY outputs leave that register directly,
  ``phy_valid`` through the port gate. The PHY budget is 40.5% of the period at
  either rate. At half rate the PHY port runs on ``clk_link_half``, so the
  budget doubles with the period and each side keeps its share.
- The credit and acknowledge returns are levels taken into a register next to
  the pins in every link cycle, with no logic ahead of it, so the block needs
  least time there and leaves 54% of the period to the partner's side. The
  half-rate budget doubles with the period as the PHY's does.
- The ring runs at 100 MHz from node to node, and each side of a hop between
  nodes gets half the period. The node's own logic needs far less. The worst
  ring input path of R15 has 3,776 ps of slack.

In R15 the worst link-domain path of ``func_full`` has +10.6 ps of slack, so every
PHY and return port path meets by at least that. In ``func_half`` the worst
link-domain paths are return inputs, with 362.7 ps of slack.

Asynchronous inputs
-------------------

The resets and the PHY's rate inputs are not timed against a clock. Each is
bounded by a maximum delay from its pin, without clock latency and with no hold
check, as the table below gives. The bound keeps the arrivals at all of an
input's destinations within one period of the fastest clock that they meet.

============================ ========== ============================================
Input                        Bound      Destinations
============================ ========== ============================================
link_rst_n                   740.7 ps   clear of the link reset synchronizer and of
                                        each rate-mux leg's, the PHY port gate
phy_rate_half, phy_rate_ack  740.7 ps   two-flop synchronizers
fab_rst_n                    800 ps     clear of the fabric reset synchronizer, the
                                        fabric port gates
ring_rst_n                   5 ns       clear of the ring reset synchronizer, the
                                        ring output gate
============================ ========== ============================================

The link inputs are bounded by one full-rate period and ``fab_rst_n`` by one
fabric period. ``ring_rst_n`` is bounded by half the ring period, because it also
closes ``ring_out_valid``, whose 5 ns output budget takes the other half. In R15
``link_rst_n`` reaches its synchronizer 348.4 ps after the pin.

Crossings between clocks
------------------------

Every signal between asynchronous clocks enters a two-flop synchronizer or is a
word held stable under a synchronized handshake. Each crossing is bounded by a
maximum delay without clock latency, and the synchronizer's two stages take the
place of the hold check. The bound is one period of the faster of the two
clocks, so that the bits of a Gray pointer or of a held word arrive within one
sampling period of each other. The bounds are given in the table below.

========================= ========== ========== ============================================
Between                   func_full  func_half  What crosses
========================= ========== ========== ============================================
clk_fabric and clk_link   740.7 ps   800 ps     Gray lane pointers, the queue flush
                                                handshake, the link reset state
clk_ring and clk_link     740.7 ps   1481.4 ps  settings and status handshakes
clk_ring and clk_fabric   800 ps     800 ps     fabric settings handshake
rate-mux legs, link root  740.7 ps   740.7 ps   each leg's gate enable into the other leg,
                                                the rate request into each leg, the
                                                running-rate copy onto the root
========================= ========== ========== ============================================

The rate-mux crossings are bounded by one full-rate period in every mode in which
their two ends run on different clocks. In scan mode every root runs on
``clk_scan``, so the paths between domains are timed as ordinary scan-clock
paths.

Verification
============

The reference model and the self-checking testbench are written from the
interface specification apart from the RTL. The testbench runs are named in the
plan review table (Frejus-FTX Plan Review), each against the finding it covers.
The acknowledge and replay protocol and the arbiter, window and credit pipeline
are model-checked (Frejus-FTX Model Checking). The project's own scripts cover
the 100-change netlist rate-change run, scan shift through every chain, a
four-state reset run, insertion delay and skew per domain and mode, utilization
and aspect, SLVT share, and the floorplan and scan rules.

The results on the closed layout (run R23) are given in the table below.

=============================== ================================================ =====
Check                           Result                                           Run
=============================== ================================================ =====
Testbench, coverage, mutants    every bench run passes; coverage passes (99.65%  S10
                                of lines and 99.69% of branches in S04, same
                                RTL and bench); 29 of 30 mutants and 19 of 20
                                control mutants caught
Protocol models                 both pass; each of the seven faults found        V12
Project's checks                pass: scan shift through 16 chains, no control    V13
                                output unknown after reset, final netlist equal
                                to the RTL, 19.1% SLVT cells
Rate-change netlist run         100 changes each way; zero delay: gap 25.5       V13
                                half-rate cycles, shortest pulse 370.35 ps
Rate-change run with delays     no flit error at SS and FF; root low phase       V14
                                362.51 ps (SS) against 370.35 ps; no other
                                master on the path to the root gives equal       V15
                                rise and fall delays
Insertion delay and skew        pass in every domain and both rate modes         V13
Whole sign-off                  SIGNOFF OPEN: 27 checks pass, and the static     S10
                                IR drop (5.51%) is open on its pending row
=============================== ================================================ =====

The misses stand open in the sign-off's pending list.
