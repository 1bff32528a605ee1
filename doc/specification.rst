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

The rate mux (``ftx_clock_rate_mux``) is a glitch-free two-leg mux at the strip
centre, fed by matched legs from the two south pins. Each leg is a clock gate
whose enable is synchronized in that leg's own clock, and a leg turns on only
after the other leg is seen off. Each leg has its own reset synchronizer on its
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

Derived margins
---------------

The time left inside the block by each port budget at the slow corner is given
in the table below. It is the period less the external delay and the setup
uncertainty.

=================================================== =========== ===========
Path                                                Full rate   Half rate
=================================================== =========== ===========
fab_ input to queue RAM or register, and to output  416 ps      416 ps
phy_ input to first register, register to output    418 ps      837 ps
crd_, ack_ input to first register                  318 ps      637 ps
register to register, link                          718 ps      1437 ps
=================================================== =========== ===========

Every port other than the fabric data is registered next to its pins, and the
fabric data writes the queue RAMs directly. A buffered M6 wire crosses the
456 um strip in about 200 ps at the slow corner, so a path that crosses the
strip gets its own pipeline register.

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

Idle-queue latency
------------------

The idle-queue latency is counted in link edges in the table below, from the
fabric edge F0 that accepts a slot into an empty queue. With the PHY always
ready the slot leaves 8 to 9 cycles after F0. The 20-in-27 ready pattern can
stretch A to O by two cycles, which leaves 11 against the limit of 12.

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
freeze from the measured area: 10,092 um2 of cells after synthesis, counted at
their scan twins' area, gave a core of 451.386 by 98.820 um (8,359 sites by
366 rows, aspect 4.57), which the macro row's least width of 451.36 um sets.
The die adds a margin of 1.08 um on each side, 453.546 by 100.980 um.

The gaps between RAM pairs and groups take no cells, and each lane channel
takes cells up to 40% of its area, since over the RAMs only M6 runs across and
the read and write data of the outer lanes use it.

Macros
------

The queue RAMs stand in one row under the north pins, grouped by queue, with the
two macros of each lane mirrored so that their pins face a shared channel. Each
window lies under its RAMs, and the packer's per-queue selection sits at each
window, so that only the merged 1024 bits reach the centre. The replay RAMs stand
as two pairs at the two ends, each pair's pins facing inward, because each is
taller than the band below the queue RAMs and four in a row would send 1,569
wires over one macro. No macro is then crossed by more than 523 wires. Macros are
placed only as R0 or MY, since their pins are on one side in M4, and each gets a
halo.

Pins
----

The PHY port and the PLL clocks are on the south edge, the fabric ports on the
north edge, the credit return and the ring output on the east edge, and the ring
input and the scan ports on the west edge. Bits are placed in the order of the
data flow, so that each fabric queue's data lies over its RAMs and the PHY data
runs in byte order along the south edge.

Power grid
----------

Signals use M1 to M7, and M5 to M7 pass over the macros. The power grid uses M8
and M9 straps over the whole block, with via stacks to the M1 rails and to the
macros' M4 supply pins, and the supply pins are on M9. The static drop is held
to 3% of the 0.63 V supply (18.9 mV) on each rail, taking 4 mW for each
256x256 macro and 1.5 mW for each 128x64 macro, 46 mW in all for the macros.

Clock trees
-----------

The link root is at the strip centre beside the rate mux, and the fabric root at
the north centre. The clock pins of the macros are set about 30 ps early to meet
their 50 ps hold, and the registers of each domain are held within about 30 ps,
so that every sink, macros included, lies within the 60 ps skew.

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
