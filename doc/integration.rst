==========================================
Frejus-FTX Integration Notes
==========================================

.. sectnum::

Frejus-FTX is hardened as one flat block, ``frejus_ftx``, and placed in the strip
between the transaction layer and the logical PHY of one port. The accelerator
holds two such ports. These notes give what the chip level must provide and
what it can expect from the block. Ports, protocols and registers are specified
in the Frejus-FTX Interface Specification. Each figure names the run that made
it, as listed in Frejus-FTX Runs.

Placement in the chip
=====================

The die, fixed at RTL freeze, is 453.546 by 100.980 um with its origin at the
lower left corner, and the core lies 1.08 um inside it on every side. The transaction layer is on the
north edge and the logical PHY on the south edge. The table below gives the
edge of each group of pins.

=========================================== =======
Pins                                        Edge
=========================================== =======
phy_*, clk_link_full, clk_link_half,
link_rst_n                                  south
fab_*, clk_fabric                           north
crd_*, ack_*, ring_out_*                    east
ring_in_*, clk_ring, ring_rst_n, scan_*,
clk_scan                                    west
=========================================== =======

The block uses M1 to M7 for signals and M8 and M9 for its power grid, so the
chip level may pass over it only above M9. The signal pins are on M5 along the
north and south edges and on M4 along the east and west edges, and the supply
pins (VDD, VSS) are on M9 (run H01).

Clocks
======

Sources
-------

``clk_link_full`` and ``clk_link_half`` come from one PLL. ``clk_link_half`` is
the full-rate clock divided by two and arrives 70 ps after it at the block's
pins. The block holds its own glitch-free rate mux, which drives the one link
tree from either pin, so both clocks must run whenever the link is up and
through every link reset. ``clk_fabric`` and ``clk_ring`` are asynchronous to
the link clocks and to each other. ``clk_scan`` reaches every root through a
test mux while ``scan_mode`` is 1, and ``scan_mode`` is static in every mode.

The link ports are timed in each rate mode against the clock pin of that rate.
At half rate the PHY's port and the link partner's return side must therefore
run on ``clk_link_half`` or a clock in phase with it, and at full rate on
``clk_link_full``.

Insertion delay
---------------

The chip balances its trees against the insertion delay of each clock pin,
given in the table below from the final stage report of the layout of
the latency mend (run R39) at the slow corner. Each figure is the latest arrival at a register
or macro clock pin of the domain, counted from the mode's own clock pin (for
``clk_link_half`` without its 70 ps source latency), with the 5% variation of
the sign-off.

============== ======== ========== ========== ==========
Clock pin      Domain   func_full  func_half  scan
============== ======== ========== ========== ==========
clk_link_full  link     335.1 ps   stopped    stopped
clk_link_half  link     stopped    330.1 ps   stopped
clk_fabric     fabric   232.9 ps   232.9 ps   stopped
clk_ring       ring     313.8 ps   313.8 ps   stopped
clk_scan       link     unused     unused     442.8 ps
clk_scan       fabric   unused     unused     451.6 ps
clk_scan       ring     unused     unused     458.3 ps
============== ======== ========== ========== ==========

The skew within a domain, macros included, is 22.6 ps on the link tree,
16.0 ps on the fabric tree and 6.6 ps on the ring tree (run R39), against
60 ps in each. Each macro clock pin is driven through a clock gate of its own
and arrives with the registers, not 30 ps early; the macro inputs keep at
least 14.5 ps of hold slack at the fast corner in the functional modes and
12.7 ps in scan mode in the flow's timing (run R39). The timing views
give the insertion delay of each corner without variation (section 7.4).

Resets
======

Each reset belongs to one domain, and the neighbour on each port must share
the reset of that port's domain, because a port closes at once on its own
domain's reset. The transaction layer's write side is therefore reset by
``fab_rst_n``, and the PHY's receive side and the link partner's return side by
``link_rst_n``. The minimum lengths of the Frejus-FTX Interface Specification
(section Resets) are given in the table below, with the clocks that must run
while each reset is low.

============ ============= ========================================= ======================================
Reset        Minimum low   Clears                                    Clocks running
============ ============= ========================================= ======================================
link_rst_n   64 ns         link logic, the three queues, replay      clk_link_full, clk_link_half,
                           buffer, sequence and credit counts, link  clk_fabric
                           status
fab_rst_n    64 ns         fabric logic and the three queues         clk_fabric, the link clock in use
ring_rst_n   100 ns        ring node and ring-side registers         clk_ring, clk_fabric, the link clock
                                                                     in use
============ ============= ========================================= ======================================

A minimum length counts edges of the slowest clock of the domains that the
reset reaches. The link and fabric resets flush the queues, whose two ends lie
in the two domains. The copies of the settings in the link and fabric domains
keep their values through a ring reset alone. Each copy sees the ring reset
through a synchronizer only to return to its reset value when its own domain's
reset overlaps it (interface specification, section Resets together). Each leg of the
rate mux has its own reset synchronizer on its own link clock pin, and a link
reset selects the full-rate leg, so the link domain's reset is released only
once the muxed clock runs. The resets may be asserted together and released in
any order, and each port stays closed until every domain behind it has left
reset.

After ``link_rst_n`` the link partner's return side must drive its start values
(``ack_seq`` = 3FF, ``ack_replay`` = 0 and its first credit limits), and the PHY
must drive ``phy_rate_ack`` = 0. The block sends no flit until it has sampled
the start values in two consecutive cycles and ``phy_rate_ack`` at 0.

Rate change
===========

The PHY requests the rate on ``phy_rate_half``. The block finishes the flit in
progress, holds ``phy_valid`` at 0, freezes its credit and acknowledge samples
and switches the rate mux. In the first cycle of the new clock it shows the new
rate on ``phy_rate_active``. The PHY then switches its port to the new clock and
confirms with ``phy_rate_ack``. The return side (``crd_*``, ``ack_*``) must be
launched on the new clock before the PHY confirms, because the block samples
those pins again three link cycles after the confirmation. The gap stays
within 48 half-rate cycles when the PHY answers within 16 half-rate cycles of
the change of ``phy_rate_active``. The rate-change run on layout R39 with
routed delays measured gaps of 26.5 half-rate cycles at SS and 26.0 at FF,
and the shortest phase of the link root at 365.49 ps (low) at SS and
369.12 ps (high) at FF, against the 1.35 GHz phase of 370.35 ps (run V38).
The limit is not met: the item is open in the sign-off's pending list, with
its cause (unequal rise and fall delays on the clock path), and no flit was
lost or corrupted.

Port timing
===========

Budgets
-------

The block is closed against the external delays in the table below, which are
those of the constraints of each mode. Each budget counts from the block's mean
clock arrival at the registers of the port's domain, and the minimum external
delay is 0 on every port.

========================== ============== ============== ==============
Port group                 func_full      func_half      scan
========================== ============== ============== ==============
fab_* in, fab_*_ready out  360 ps         360 ps         5 ns
phy_ready in, phy_* out    300 ps         600 ps         5 ns
crd_*, ack_* in            400 ps         800 ps         5 ns
ring_in_* in, ring_out_*   5 ns           5 ns           5 ns
scan_in in, scan_out out   50 ps          50 ps          5 ns
========================== ============== ============== ==============

In the functional modes the fabric ports are timed on ``clk_fabric``, the PHY,
credit and acknowledge ports on the link clock of the mode, and the ring ports
on ``clk_ring``. In scan mode every port is timed on ``clk_scan``. The scan pins
are static in the functional modes, where ``scan_out`` holds 0.

Because the budgets count from the block's register clock arrival, the chip's
registers on each port must be balanced to the block's insertion delay. A chip
register clocked at the time of the block's clock pin instead leaves the hold
of the block's inputs short by about the insertion delay. For example, the
fast-corner view requires ``phy_ready`` to change no earlier than 111.1 ps after
the edge at ``clk_link_full`` (run H01).

The asynchronous inputs are bounded by a maximum delay instead, counted from
the pin without clock latency and without a hold check, as the table below
gives.

============================================ ==========
Inputs                                       Bound
============================================ ==========
link_rst_n, phy_rate_half, phy_rate_ack      740.7 ps
fab_rst_n                                    800 ps
ring_rst_n                                   5 ns
============================================ ==========

Drive and load
--------------

The block's constraints take every input as driven by a BUFx4_ASAP7_75t_R and
every output as loaded by 4 fF. A weaker driver or a larger load uses up budget
that the block's figures do not show. The timing views leave the driver to the
chip (section 7.4), so chip-level timing with the views counts the chip's own
drivers and loads.

Supply
======

The block lies under the chip's micro-bump array of 40 um pitch, with VDD and
VSS alternating along rows and columns, so that the bumps of one rail stand
57 um apart. The chip must provide this array over the block, 18 bumps for
each rail, at 0.63 V at the slow corner. The bump centres relative to the
block's origin are given in the table below. Each bump's 16 um pad lands on
every M9 strap of its net wholly beneath it, 11 to 15 straps a bump.

======== ================================================ ================================================
Row (y)  VDD columns (x)                                  VSS columns (x)
======== ================================================ ================================================
10.49    6.77, 86.77, 166.77, 246.77, 326.77, 406.77      46.77, 126.77, 206.77, 286.77, 366.77, 446.77
50.49    46.77, 126.77, 206.77, 286.77, 366.77, 446.77    6.77, 86.77, 166.77, 246.77, 326.77, 406.77
90.49    6.77, 86.77, 166.77, 246.77, 326.77, 406.77      46.77, 126.77, 206.77, 286.77, 366.77, 446.77
======== ================================================ ================================================

The supply pins are the M9 straps, 0.48 um wide every 0.54 um with VSS and
VDD in turn from x = 2.43 um, over the whole height of the block, and M8
carries straps of both nets under them. The chip routes nothing of its own
on M8 or M9 over the block.

The specification allows a static drop of 3% per rail (18.9 mV), taking 1.5
mW for each 128x64 macro and 4 mW for each 256x256 macro, and the chip's own
drop adds to the block's. The sign-off cannot judge that budget: it counts
each macro at its Liberty power plus those figures and has no setting that
counts a macro at a stated power, so its drop check stays open as a ``tool:``
row and the project's own check stands in. Each RAM clock is gated by its
enable, so a macro's clock-pin energy counts only on its enabled edges. The
figures of layout R39 are given in the table below.

================================ ============================================ ======
Figure                           Value                                        Run
================================ ============================================ ======
Static drop with the macros at   2.62% on VDD, 16.54 mV at an end cap, and    V39
the specification's powers       2.03% on VSS, 12.84 mV at the fabric clock's
(own check, stands in)           root buffer; passes
Static drop as the sign-off      4.19% on VDD, 26.4 mV at an input buffer,    S23
counts the macros                and 4.47% on VSS, 28.2 mV at a queue RAM
Power, sustained workload        219.8 mW (func_full, SS), of which 157.1 mW  S23
                                 in the macros as the sign-off counts them
================================ ============================================ ======

By the own check, the block takes 2.62% of the 3% on VDD and 2.03% on VSS
from the bump landings to its cells, which leaves the chip 0.38% (2.4 mV) on
VDD and 0.96% (6.1 mV) on VSS for its supply up to the bumps, with the
bumps of the table above. Those figures rest on the specification's macro
powers and on the cells' Liberty power at the sustained workload, and they
are the project's own analysis, not a sign-off result. The drop is worst in
the queue RAM row under the north edge and in the top rows beside it
(records Static Drop and the Power Grid, and RAM Clock Gates).

Hand-off views
==============

The views are built by ``make views gds`` from the final layout and the
parasitics extracted after the ECO, and are written to ``build/flow/views``.
None of them is kept in the repository. The table below lists them. Run H01
built them in 3.3 minutes from a rebuild of the layout of R15, and the
release run of 1.0 built them again on its own layout (R21), ``make views
gds`` on the closed layout (R23), and the release runs of 1.1 and 1.2 on
their own layouts (about 2 minutes); the view figures below are H01's.

============================== ============================================ ======================================
File                           Contents                                     Made from
============================== ============================================ ======================================
frejus_ftx.odb                 routed database with fill                    final stage
frejus_ftx.def                 the same layout as DEF                       final stage
frejus_ftx.gds                 merged GDS                                   final DEF and the cells' layouts
frejus_ftx.lef                 outline, pins and obstructions               final database
frejus_ftx.v                   netlist without fill and tap cells           final database
frejus_ftx.spef                parasitics of every signal net               extraction after the ECO
frejus_ftx_MODE_CORNER.lib     timing view, func_full or func_half at SS,   final database, SPEF, the mode's
                               TT or FF (six files)                         constraints
frejus_ftx_MODE.sdc            constraints of func_full, func_half, scan    final database, SPEF, the mode's
                                                                            constraints
frejus_ftx_pins.txt            signal pins of each edge in order            final database
============================== ============================================ ======================================

Layout
------

The database is in the layout tool's own format, and the DEF carries the same
layout for other tools. The soft blockages of placement are taken off before
both are written, because DEF has no form for a blockage that is both soft and
partial. The GDS merges the DEF with the kit's cell layouts. The kit has
abstract views of the macros only, so their cells in the GDS are empty, and the
chip's GDS needs the memories' own layouts.

Abstract
--------

The LEF gives the outline, each signal pin with its shape and layer, and the
supply pins as the M9 straps. Everything else is written as obstructions layer
by layer, merged where shapes lie close. On M8 each grid strap is an
obstruction (7,473 shapes), and on M9 each strap segment that is not part of a
supply pin (178 shapes, run H01). The cells' threshold implant layers are
written as obstructions too, which a router does not read. The abstract
carries no antenna figures, since the kit has no antenna rules.

Netlist and parasitics
----------------------

The netlist is the final one, with the clock trees, the scan chains, the hold
and port buffers, and the macros as instances of ``fakeregfile_128x64`` and
``fakeram7_256x256``. Fill and tap cells are left out, since they join no
signal net. The SPEF is extracted from the routed wires with the kit's
extraction rules, which hold one set of wire values for every corner, so one
file serves SS, TT and FF, as it does in the sign-off.

Timing views
------------

Each Liberty view holds one cell, ``frejus_ftx``, for one functional mode at one
corner, and is written in a session of its own with only that corner's
libraries loaded, because a session with several corners gives every view the
slow corner's clock-to-output delay. The constraints are those of the mode
without their driving cells, so each arc starts from an ideal input edge and
the chip adds its own driver. The link ports are related to ``clk_link_full`` in
the func_full views and to ``clk_link_half`` in the func_half views.

A view gives setup and hold arcs for each input, clock-to-output arcs for each
output, the clock-tree path of each clock pin and a minimum period for each
clock. The table below gives the clock-tree path of each clock pin at an input
transition of 20 ps (run H01). The figures carry no variation, so they lie
below the insertion delays of section 2.2.

============== ========== ================ ================ ================
Clock pin      View       SS               TT               FF
============== ========== ================ ================ ================
clk_link_full  func_full  253.1 to 289.1   196.2 to 229.0   165.3 to 197.0
clk_link_half  func_half  252.2 to 289.3   195.2 to 228.7   164.0 to 196.3
clk_fabric     both       180.2 to 200.1   140.5 to 156.1   119.1 to 134.3
clk_ring       both       301.9 to 317.5   238.5 to 251.1   203.4 to 216.0
============== ========== ================ ================ ================

The minimum periods of the views are given in the table below (run H01). Each
stands for the paths inside the block, as the view's writer sums them up. The
block itself is closed at its own periods with +0.1 ps of setup slack in the
sign-off of the closed layout (run S10),
so a minimum period below the clock's period is no margin for the chip. The
half-rate figure is set by the rate mux's running-rate copy, which takes the
half leg's enable on the falling edge of ``clk_link_half`` and so has half a
period (run H01).

============== ========== ========= ========= ========= ==========
Clock pin      View       SS        TT        FF        Period
============== ========== ========= ========= ========= ==========
clk_link_full  func_full  629.7 ps  474.9 ps  384.6 ps  740.7 ps
clk_link_half  func_half  1152.0 ps 826.5 ps  623.4 ps  1481.4 ps
clk_fabric     both       770.2 ps  557.0 ps  436.2 ps  800 ps
clk_ring       both       1148.8 ps 876.1 ps  720.6 ps  10 ns
============== ========== ========= ========= ========= ==========

The views are timed with propagated clocks at the chip level. With ideal
clocks the timer takes the block's own trees as ideal too, which moves every
arc by the clock-tree path. The setup and hold arcs carry the block's 5%
variation: the setup arc of ``phy_ready`` is 84.1 ps in the func_full SS view
and 84.2 ps in the block. The clock-to-output arcs do not, so the chip applies
its own derate to the view. With 5% on cell delays, ``phy_valid`` leaves the
same view 585.8 ps after the clock pin's edge, 8.7 ps earlier than in the
block (run H01).

The views leave out the following:

* Exceptions with ``-through`` or ``-to``, which makes a view tighter than the
  block on those paths. The clock-to-clock bounds of the crossings are among
  them.
* Paths from a reset to the ready and valid outputs that it closes. These
  outputs have clock-to-output arcs only, and a reset has a setup arc.
* The scan mode, which is timed at the chip level with the netlist, the SPEF
  and ``frejus_ftx_scan.sdc``.
* Power. The power of the block is given in section 6 only.
* The outline. The cell's area is that of the placed cells and macros,
  28,889 um2 (run H01), and the LEF gives the size.

Constraints
-----------

Each mode's constraint file is written from the mode's constraints on the
final database with the extracted parasitics. It names internal pins of the
block, so it times the block's netlist with the SPEF, not the chip. Each port
delay is given against the register whose clock arrival lies nearest the mean
of its domain, as a ``-reference_pin``, so that the file reads without the
sign-off command's helper.

Pin order
---------

The pin order lists the signal ports of each edge in order along it, from west
to east on the north and south edges and from south to north on the east and
west edges. Each line gives the edge, the index along it, the position in
micrometres, the layer and the port. The supply pins cover the block and
belong to no edge. Run H01 listed 1,296 pins on the north edge, 1,033 on the
south, 64 on the east and 54 on the west.

Estimates
=========

The macros have typical Liberty views only, which the block and its views use
at every corner with a 10% derate on the macros' own delays. The figures that
rest on them are estimates: every arc of the timing views that ends at a macro
(the fabric data, count and valid inputs into the queue RAMs), the minimum
periods of the link and fabric clocks where macro paths enter them, the hold at
the macro pins, and the insertion delay and skew at the macro clock pins. The
sign-off's power and drop figures take each macro at its typical Liberty power
plus the specification's power (4 mW for a 256x256 and 1.5 mW for a 128x64);
the project's drop check (run V24) takes the specification's power alone.
