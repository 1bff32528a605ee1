==========================================
Frejus-FTX Interface Specification
==========================================

.. sectnum::

Frejus-FTX (level ``frejus_ftx``) takes 16-byte slots from three queues of the
transaction layer, assembles them into 256-byte flits with a header, CRC-64 and
FEC, and sends each flit to the logical PHY as two 1024-bit halves. It keeps
every sent flit until the link partner acknowledges it and replays on request.
This document gives everything seen at the ports and registers. Numbers that a
testbench needs are given here once.

Ports
=====

Every port belongs to one clock domain, given in the table below with its
direction and width. All handshake ports transfer on a rising edge of their
clock at which valid and ready are both 1.

================== ===== ====== ============== ==========================================
Port               Dir   Width  Clock          Function
================== ===== ====== ============== ==========================================
clk_link_full      in    1      (clock)        link clock at 1.35 GHz, 64 GT/s
clk_link_half      in    1      (clock)        link clock at 675 MHz, 32 GT/s
clk_fabric         in    1      (clock)        transaction-layer clock, 1.25 GHz
clk_ring           in    1      (clock)        configuration ring clock, 100 MHz
clk_scan           in    1      (clock)        scan shift clock, 100 MHz
link_rst_n         in    1      asynchronous   link-domain reset, active low
fab_rst_n          in    1      asynchronous   fabric-domain reset, active low
ring_rst_n         in    1      asynchronous   ring-domain reset, active low
fab_io_valid       in    1      clk_fabric     I/O queue write offered
fab_io_ready       out   1      clk_fabric     I/O queue accepts a write
fab_io_count       in    3      clk_fabric     slots in the write, 1 to 4
fab_io_data        in    512    clk_fabric     slots, slot 0 in bits 127:0
fab_mem_valid      in    1      clk_fabric     .mem queue write offered
fab_mem_ready      out   1      clk_fabric     .mem queue accepts a write
fab_mem_count      in    3      clk_fabric     slots in the write, 1 to 4
fab_mem_data       in    512    clk_fabric     slots, slot 0 in bits 127:0
fab_cache_valid    in    1      clk_fabric     .cache queue write offered
fab_cache_ready    out   1      clk_fabric     .cache queue accepts a write
fab_cache_count    in    2      clk_fabric     slots in the write, 1 or 2
fab_cache_data     in    256    clk_fabric     slots, slot 0 in bits 127:0
phy_valid          out   1      link           a half is offered
phy_ready          in    1      link           the PHY takes the half
phy_data           out   1024   link           the half, flit byte order below
phy_last           out   1      link           1 on the second half of a flit
phy_rate_half      in    1      asynchronous   rate request, 1 for 32 GT/s
phy_rate_active    out   1      link           rate the block runs at, 1 for 32 GT/s
phy_rate_ack       in    1      asynchronous   rate at which the PHY port runs
crd_io             in    12     link           partner's credit limit, I/O queue
crd_mem            in    12     link           partner's credit limit, .mem queue
crd_cache          in    12     link           partner's credit limit, .cache queue
ack_seq            in    10     link           last flit acknowledged
ack_replay         in    1      link           replay request, a toggle
ring_in_valid      in    1      clk_ring       ring word valid, from the west
ring_in_data       in    16     clk_ring       ring word
ring_out_valid     out   1      clk_ring       ring word valid, to the east
ring_out_data      out   16     clk_ring       ring word
scan_mode          in    1      static         1 selects clk_scan at every clock root
scan_en            in    1      clk_scan       1 shifts the scan chains
scan_in            in    16     clk_scan       chain inputs
scan_out           out   16     clk_scan       chain outputs, 0 while scan_mode is 0
================== ===== ====== ============== ==========================================

The link clock is ``clk_link_full`` at 64 GT/s and ``clk_link_half`` at 32 GT/s.
The block selects it internally (section Rate change) and reports the selection
on ``phy_rate_active``. Every link-domain port is timed against the clock of the
rate in use. Scan ports are used only with ``scan_mode`` at 1 and are outside
the functional specification.

Transaction-layer ports
=======================

Writes
------

A write carries one to four slots (one or two on ``.cache``), counted by its
``count`` field and packed from the low end, so slot ``j`` of the write lies in
data bits ``128*j+127`` to ``128*j``. A write with a count of 0 stores nothing. A
count above the queue's maximum stores the maximum. Slots of one queue leave the
block in the order in which they were written, slot 0 of a write first.

The table below gives the size of each queue.

======== ============= ============ ==================
Queue    Slots stored  Lanes        Largest write
======== ============= ============ ==================
I/O      512           4            4 slots
.mem     512           4            4 slots
.cache   256           2            2 slots
======== ============= ============ ==================

Slot ``n`` of a queue (counting from 0 after reset) is stored in lane ``n mod 4``
(``n mod 2`` for ``.cache``). Each lane holds 128 slots.

Ready
-----

``fab_X_ready`` is 1 when every lane of the queue has room for one more slot, so
a write of the largest size always fits, and the port is open (section Resets).
The value of ``valid`` does not affect ``ready``, and ``valid`` may rise and
fall whether or not ``ready`` is 1. Data and count are sampled only in a cycle
that transfers. A queue that has been empty for a while accepts a write in every
cycle, and a write of the largest size every cycle is accepted as long as the
link drains the queue.

A slot written into an idle queue leaves the block within 12 link cycles of the
fabric edge that accepted it, with the PHY not ready in cycles 0, 3, 7, 11, 15,
19 and 23 of every 27, at any phase, and ready in the rest, provided its queue
has a credit, the replay buffer has room, no replay or rate change is in
progress and ``CONFIG.age_limit`` is at most its reset value of 4 (section
Registers). A larger age limit delays a lone slot in an otherwise idle block by
the difference.

PHY port
========

Handshake
---------

The block offers a half with ``phy_valid`` and holds ``phy_data`` and
``phy_last`` stable until the PHY takes it with ``phy_ready``. ``phy_ready`` may
change in any cycle and does not depend on ``phy_valid``. Halves always alternate
first and second (``phy_last`` 0 then 1). The PHY port transfers at most one half
a cycle. At either rate the PHY is ready in about 20 of every 27 cycles, and the
block then fills every half that it sends while the three queues together hold
enough slots.

Flit layout
-----------

A flit is 256 bytes. Half 0 carries flit bytes 0 to 127 and half 1 carries bytes
128 to 255, with byte ``j`` of the half in ``phy_data[8*j+7:8*j]``. Byte ``b`` of
a slot is bits ``8*b+7`` to ``8*b`` of its 128 bits. The flit has sixteen 16-byte
positions, position ``p`` at bytes ``16*p`` to ``16*p+15``. Positions 1 to 7 of
half 0 and positions 8 to 14 of half 1 carry queue slots. The table below gives
the fields of positions 0 and 15. Multi-byte fields are little-endian.

=========== ====== =====================================================
Bytes       Bits   Field
=========== ====== =====================================================
0 to 1      3:0    first-half format code
0 to 1      13:4   sequence number
0 to 1      15:14  0
2           6:0    first-half valid mask, bit ``j`` for position ``1+j``
2           7      0
3 to 4      15:0   I/O slot number of the flit's first I/O slot
5 to 6      15:0   .mem slot number of the flit's first .mem slot
7 to 8      15:0   .cache slot number of the flit's first .cache slot
9 to 15            0
240         3:0    second-half format code
240         7:4    0
241         6:0    second-half valid mask, bit ``j`` for position ``8+j``
241         7      0
242 to 249  63:0   CRC-64 of bytes 0 to 241
250 to 255         FEC check bytes
=========== ====== =====================================================

A slot number counts the slots of that queue sent in new flits since the link
reset, modulo 65536. The first slot of a queue sent after a link reset has number
0. A slot number is written even when the flit carries no slot of that queue, and
is then the number that the queue's next slot will take.

Formats
-------

A format code gives, for each of the seven slot positions of a half, the queue
that may fill it. The positions of a half are filled in the order I/O, .mem,
.cache: the first positions belong to I/O, the next to .mem and the rest to
.cache, in the numbers that the table below gives. Within a queue's group the
slots fill the first positions, in queue order, and the valid mask marks them. A
position whose mask bit is 0 is null and holds zero bytes.

===== ===== ===== =======
Code  I/O   .mem  .cache
===== ===== ===== =======
0     0     0     0
1     7     0     0
2     0     7     0
3     0     0     7
4     4     3     0
5     3     4     0
6     4     0     3
7     3     0     4
8     0     4     3
9     0     3     4
10    3     2     2
11    2     3     2
12    2     2     3
13    3     3     1
14    3     1     3
15    1     3     3
===== ===== ===== =======

Code 0 has seven null positions and its mask is 0. A half whose mask is 7F (all
seven positions carry slots) is full.

Choice of a half
----------------

The block chooses the code and mask of each half from the slots that are
eligible, that is held in its windows and covered by credit (section Credits).
The rules below bind the choice. Among the codes that they allow the choice is
free.

1. A half never carries more slots of a queue than are eligible.
2. Slots of one queue leave in queue order, across halves and flits.
3. When the eligible slots completely fill some code that carries every queue
   with a slot eligible for ``CONFIG.age_limit`` cycles (rule 4), the half is
   full.
4. A half that is not full is sent only when a slot has been eligible for
   ``CONFIG.age_limit`` cycles (register 01h, counting the cycle in which it
   becomes eligible, so a limit of 1 sends at once), when slots of two or more
   queues fill no code and one of them has been eligible for two cycles less
   than that (at least one), or when it is the second half of a flit whose
   first half was sent ``CONFIG.age_limit`` cycles before. A slot that enters
   a queue with no eligible slot counts the cycle before it becomes eligible
   as well. The half then carries every queue that has an eligible slot. A
   second half with no eligible slot is sent as code 0.
5. With all three queues backlogged and credits available, the queues share the
   halves so that none waits more than two halves.

Sequence number
---------------

Each new flit takes the next sequence number, modulo 1024. The first new flit
after a link reset has number 0. A replayed flit is sent again with every byte
unchanged.

CRC-64
------

The CRC is CRC-64/XZ over flit bytes 0 to 241 in ascending order: polynomial
42F0E1EBA9EA3693 (hex), reflected input and output, initial value and final XOR
both FFFFFFFFFFFFFFFF. The result is stored little-endian in bytes 242 to 249.
The check value of the nine ASCII bytes "123456789" is 995DC9BBDF1939FA.

FEC
---

Three interleaved codes protect bytes 0 to 249. Code ``c`` (0, 1 or 2) covers
the bytes ``i`` with ``i mod 3 = c``, and ``k = i div 3`` is the index of byte
``i`` within its code. Arithmetic is in GF(2^8) with the primitive polynomial
x^8 + x^4 + x^3 + x^2 + 1 (11D hex) and alpha = 02 hex. The check bytes of code
``c`` are

* ``P(c)``, the XOR of every byte ``d(k)`` of the code, and
* ``Q(c)``, the GF(2^8) sum of ``alpha^k * d(k)`` over the code.

Byte ``250+2c`` holds ``P(c)`` and byte ``251+2c`` holds ``Q(c)``. A single byte
error in each code is corrected at the receiver from the two syndromes.

Credit and acknowledge return
=============================

Credits
-------

Each ``crd_X`` bus is the partner's cumulative credit limit for one queue, in
slots, modulo 4096. The block counts ``S(X)``, the slots of queue X sent in new
flits since the link reset, modulo 4096. The available credit is
``(crd_X - S(X)) mod 4096``, and a value of 2048 or more counts as 0. The block
never sends a slot of a queue without available credit, so ``S(X)`` never passes
the limit. Replayed flits use no credit. A limit only grows, and the partner
holds at most 2047 slots of a queue.

Acknowledge and replay
----------------------

``ack_seq`` is the sequence number of the last flit that the partner accepted,
cumulatively. The unacknowledged count is ``U = (N - 1 - ack_seq) mod 1024``,
where ``N`` is the next new sequence number. A new flit starts only while ``U``
is below ``CONFIG.replay_limit`` (128 after reset). A change of ``ack_seq`` by
more than ``U`` is outside the outstanding flits. The block ignores it and sets
``STATUS.ack_range``.

Each change of ``ack_replay`` requests a replay. The block finishes the flits
already started in its pipeline (at most six new flits follow the change on the
port), then sends again, in order, every flit after the ``ack_seq`` that it
holds when the replay starts, and then resumes new flits. A change during a
replay restarts the replay at the next flit boundary. A change sampled while no
flit is unacknowledged is dropped. Acknowledges that arrive during a replay are
taken, and the rows that they free keep their data until the replay ends, which
still ends with the last flit sent. A flit counts as unacknowledged from the
cycle in which it takes its sequence number.

Two changes of ``ack_replay`` between two samples read as none, for example
across the frozen samples of a rate change. The partner toggles once for each
error and not again until it accepts the flit that it expects. Because a
replayed flit is sent unchanged, the partner cannot tell it from the first
transmission, so a lost replay request or a lost replayed flit is recovered
only by the replay timeout below.

Replay timeout
--------------

While a flit is unacknowledged and no replay is requested or running, the block
replays on its own once ``ack_seq`` has not changed for 2048 link cycles. The
count restarts at each change of ``ack_seq`` that the block takes and at the end
of each replay, stays at 0 while no flit is unacknowledged, and holds during a
rate change. A change of ``ack_seq`` outside the outstanding flits, which is
ignored, does not restart it. Without it, flits lost just before the link goes
quiet, or a replay whose first flit is lost, stop the link for good (see the
Frejus-FTX Model Checking document).

Sampling
--------

The block registers ``crd_*``, ``ack_seq`` and ``ack_replay`` next to their pins
in every link cycle, also while the PHY holds ``phy_ready`` low, and uses a new
value from the next cycle on. These ports are levels, so a value missed or
sampled twice loses nothing. From the cycle in which the block starts a rate
change until ``phy_rate_ack`` confirms the new rate, the block holds the values
sampled before the change and does not sample the pins, because the partner may
still launch them on the old clock.

Return restart after a link reset
---------------------------------

The link partner's return side is reset by the same link reset and then drives
its start values. These are ``ack_seq`` = 3FF (hex), ``ack_replay`` = 0 and
``crd_X`` = the partner's first credit limit for each queue. After a link reset
the block sends no flit until it has sampled ``ack_seq`` = 3FF and
``ack_replay`` = 0 in two consecutive cycles, and counts credits from that
sample on. Until then the block ignores the return pins, which set no status
bit. ``STATUS.return_ready`` shows that the restart has been seen.

Rate change
===========

``phy_rate_half`` requests the rate. The block follows a change in the sequence
below.

1. The block synchronizes ``phy_rate_half``. On a change, it finishes the flit in
   progress (both halves taken by the PHY) and then holds ``phy_valid`` at 0 and
   freezes the credit and acknowledge samples. The PHY keeps taking halves until
   ``phy_rate_active`` changes.
2. The internal rate mux stops the old clock and starts the new one. The mux is
   glitch-free, so no pulse on the internal link clock is shorter than a
   1.35 GHz high phase.
3. In the first cycle of the new clock ``phy_rate_active`` takes the new rate.
4. The PHY switches its port to the new clock and then sets ``phy_rate_ack`` to
   the new rate.
5. Once ``phy_rate_ack`` equals ``phy_rate_active`` (synchronized, three link
   cycles), the block samples the return pins again and may raise ``phy_valid``.

No flit is lost, repeated or reordered by a rate change. A request that returns
to the rate in use before step 2 ends the sequence without a switch. With the
PHY answering within 16 half-rate cycles of step 3, the PHY port carries no flit
for at most 48 half-rate cycles for each change. After a link reset the block
runs at full rate with ``phy_rate_active`` at 0 and waits for ``phy_rate_ack``
to be 0 before its first half.

Resets
======

Each domain has its own reset, asserted asynchronously and released through a
synchronizer in its domain. The table below gives the minimum length of each
reset, which covers the synchronizers, the handshakes and the pipeline that it
must clear at the slowest clock of the domains that it reaches.

============ ============= ===============================================
Reset        Minimum low   Clears
============ ============= ===============================================
link_rst_n   64 ns         link logic, the three queues, replay buffer,
                           sequence and credit counts, link status
fab_rst_n    64 ns         fabric logic and the three queues
ring_rst_n   100 ns        ring node and ring-side registers
============ ============= ===============================================

A port never accepts or offers a transfer while the logic behind it is in reset.
A port closes at once on the assertion of its own domain's reset, because its
neighbour shares that reset. A reset of another domain reaches a port only
through a synchronizer in the port's own clock, so that ready and valid change
only on the port's clock.

Link reset alone
----------------

``phy_valid`` falls at once. ``fab_X_ready`` falls after the third
``clk_fabric`` edge after ``link_rst_n`` falls (after the fourth if the
synchronizer takes the change one edge late), and the queues are then emptied.
Writes accepted until then are discarded with the queues. Unsent slots, flits in flight and the
replay buffer are discarded, the sequence number and the sent counts return to
0, and the rate returns to full. Fabric and ring logic keep running, and the
ring registers and the link copy of CONFIG keep their values (the link-side
status counters restart at 0). After the release the fabric ports reopen once
the link side runs, and the block waits for the return restart (section Return
restart after a link reset) and for ``phy_rate_ack`` = 0 before its first half.

Fabric reset alone
------------------

The three fabric ports close at once and the queues are emptied. Slots already
taken into a half by the link side are sent. The link side takes slots into
halves for at most 6 link cycles after ``fab_rst_n`` falls, so the slots sent
of each queue are the first ones written, and the rest are discarded. A flit in progress is completed,
with null positions where no slot is left. Credits, sequence numbers, the replay
buffer and the fabric copy of FAB_CONFIG are unchanged. The fabric ports reopen
no earlier than the fabric edge after the link side has emptied its windows, and
a write offered in the first cycle of ``ready`` is accepted.

Ring reset alone
----------------

``ring_out_valid`` falls at once and ring input is ignored. The ring-side
registers return to their reset values. The copies of the settings in use in the
link and fabric domains keep their values, and traffic continues. Ring words
still pass from ``ring_in_data`` to ``ring_out_data`` during the reset, with
``ring_out_valid`` at 0. The node takes part again from the third ``clk_ring``
edge after the release, and passes and answers the first packet whose command
word arrives at that edge or later. Until then words pass with
``ring_out_valid`` at 0, and so do both words of a packet whose command word
arrives before the third edge.

Resets together
---------------

Any set of resets may be asserted together and released in any order. Each port
stays closed until every domain behind it has left reset.

A copy of the settings returns to its reset value when the reset of its own
domain and ``ring_rst_n`` are low together for at least 5 ns. It keeps its
value when ``ring_rst_n`` rises at least 35 ns before that reset falls, or falls
at least 5 ns after that reset rises.

Configuration ring
==================

Packets
-------

The ring carries 16-bit words on ``ring_in_valid`` and ``ring_in_data``. A packet
is two words in consecutive valid cycles, a command word then a data word, and
packets are separated by at least one cycle with ``ring_in_valid`` at 0. The
table below gives the command word.

======= ==============================================
Bits    Field
======= ==============================================
15:14   operation: 0 none, 1 write, 2 read, 3 read response
13:8    node address, 01 (hex) for this block
7:0     register address
======= ==============================================

The node passes every word, valid or not, from ``ring_in`` to ``ring_out`` one
``clk_ring`` cycle later. A write to this node's address writes the register
and is passed unchanged. A read to this node's address is passed with operation
3 and the register's value in its data word. Packets of other nodes and
operations 0 and 3 pass unchanged. A read of an unused address returns 0 and a
write to one is ignored.

Registers
---------

The registers are listed in the table below. Status registers are read from one
snapshot of the link domain, taken by a handshake, so registers read from one
snapshot agree with each other and no value is read half-updated. A snapshot is
at most 64 ``clk_ring`` cycles old. After a ring reset the status registers
read 0 until the first snapshot, at most 6 ``clk_ring`` cycles after the node
takes part again.

======= ============= ===== ======== ========================================
Address Name          Type  Reset    Function
======= ============= ===== ======== ========================================
00      ID            RO    F7C1     block identifier
01      CONFIG        RW    8047     link settings, below
02      FAB_CONFIG    RW    0007     fabric settings, below
03      SCRATCH       RW    0000     no function
10      FLITS         RO    0000     new flits sent, modulo 65536
11      REPLAYS       RO    0000     replays started, each restart included,
                                       modulo 65536
12      SLOTS_IO      RO    0000     I/O slots sent in new flits
13      SLOTS_MEM     RO    0000     .mem slots sent in new flits
14      SLOTS_CACHE   RO    0000     .cache slots sent in new flits
15      STATUS        RO    0000     link state, below
16      UNACKED       RO    0000     unacknowledged flits
======= ============= ===== ======== ========================================

The fields of CONFIG, FAB_CONFIG and STATUS are given in the table below. Bits
not listed read 0 and ignore writes.

=========== ======= ============== ===================================================
Register    Bits    Field          Function
=========== ======= ============== ===================================================
CONFIG      2:0     queue_enable   a 0 bit stops the arbiter taking from that queue
                                   (bit 0 I/O, 1 .mem, 2 .cache)
CONFIG      7:4     age_limit      cycles before a half may leave unfilled, 0 taken as 1
CONFIG      15:8    replay_limit   most unacknowledged flits, 0 or above 128 taken as 128
FAB_CONFIG  2:0     accept_enable  a 0 bit holds that queue's fab ready at 0
STATUS      0       rate_active    as ``phy_rate_active``
STATUS      1       ack_range      an ack_seq outside the outstanding flits was seen,
                                   sticky until link reset
STATUS      2       return_ready   the return restart has been seen (so STATUS
                                   reads 0004 at rest after a link reset)
STATUS      3       replaying      a replay is in progress
=========== ======= ============== ===================================================

A write to CONFIG or FAB_CONFIG is moved to its domain by a handshake and taken
there all at once at a flit boundary (link) or between writes (fabric). A second
write that arrives before the first is taken replaces it. The link and fabric
copies survive a ring reset, so after a ring reset the ring-side register reads
its reset value while the copy in use keeps the last value written. A ring
reset within 4 ``clk_ring`` cycles after the data word of a CONFIG or FAB_CONFIG
write may cancel the write, and the copy then keeps its earlier value.
