==========================================
Frejus-FTX Integration Notes
==========================================

.. sectnum::

Frejus-FTX is hardened as one flat block, ``frejus_ftx``, and placed in the strip
between the transaction layer and the logical PHY of one port. The accelerator
holds two such ports. These notes give what the chip level must provide and what
it receives.

Placement in the chip
=====================

The block is a strip of about 4.5 to 1 with the transaction layer on its north
edge and the logical PHY on its south edge. The table below gives the side of
each group of pins.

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

Signal pins are on M4 to M7 and the supply pins (VDD, VSS) on M9. The block uses
M1 to M7 for signals and M8 and M9 for its grid, so the chip level can pass over
it only above M9.

Clocks
======

``clk_link_full`` and ``clk_link_half`` come from one PLL. ``clk_link_half`` is
the full-rate clock divided by two and arrives 70 ps after it at the block's
pins. The block holds its own glitch-free rate mux, so both clocks must run
whenever the link is up. ``clk_fabric`` and ``clk_ring`` are asynchronous to
the link clocks and to each other. ``clk_scan`` is used only with ``scan_mode``
at 1, and ``scan_mode`` is static in every mode.

Resets
======

Each of the three resets belongs to one domain, and the neighbour on each port
must share the reset of that port's domain, because a port closes at once on
its own domain's reset. The transaction layer's write side is therefore reset by
``fab_rst_n``, and the PHY's receive side and the link partner's return side by
``link_rst_n``. The minimum lengths are given in the interface specification
(section Resets).

After ``link_rst_n`` the link partner's return side must drive its start values
(``ack_seq`` = 3FF, ``ack_replay`` = 0 and its first credit limits), and the PHY
must drive ``phy_rate_ack`` = 0. The block sends nothing until it sees them.

Rate change
===========

The PHY requests the rate on ``phy_rate_half``. Once ``phy_rate_active`` shows
the new rate, the PHY switches its port to the new clock and confirms with
``phy_rate_ack``. It must also see that the return side (``crd_*``, ``ack_*``)
is launched on the new clock before it confirms, because the block resumes
sampling those pins at the confirmation. The PHY must answer within 16 half-rate
cycles for the block to keep the gap of 48 half-rate cycles.

Timing budgets
==============

The block is closed against the external delays in the table below, counted
from the mean clock arrival at the block's port registers.

============== =============== ===============
Port group     Full rate       Half rate
============== =============== ===============
fab_*          360 ps in, out  360 ps in, out
phy_*          300 ps in, out  600 ps in, out
crd_*, ack_*   400 ps in       800 ps in
ring_*         5 ns in, out    5 ns in, out
============== =============== ===============

The resets, ``phy_rate_half`` and ``phy_rate_ack`` are asynchronous and are
synchronized inside the block.

Hand-off views
==============

The views are built by ``make views`` from the final layout and the
parasitics extracted after the ECO, and are written to ``build/flow/views``.
The table below lists them.

====================== ====================================== ==========================================
View                   File                                   Contents
====================== ====================================== ==========================================
Abstract               ``frejus_ftx.lef``                     Outline, signal pins on M4 to M7, supply
                                                              pins on M9, obstructions
Netlist                ``frejus_ftx.v``                       Routed netlist without fill and tap cells
Parasitics             ``frejus_ftx.spef``                    Extracted after the ECO
Timing                 ``frejus_ftx_SS.lib``,                 Full-rate mode, one corner each
                       ``frejus_ftx_TT.lib``,
                       ``frejus_ftx_FF.lib``
Constraints            ``frejus_ftx_func_full.sdc``,          One file for each mode
                       ``frejus_ftx_func_half.sdc``,
                       ``frejus_ftx_scan.sdc``
Pin order              ``frejus_ftx_pins.txt``                Signal ports of each edge in order
Layout                 ``frejus_ftx.gds``                     Merged GDS with the cells' layouts
====================== ====================================== ==========================================

Each timing view is written in a session of its own, with one corner's
libraries loaded, because a session with several corners gives every view
the slow corner's clock-to-output delay. The timing views are written from
the full-rate constraints without their driving cells, so their arcs start
from an ideal input edge and the chip level adds its own drivers. Exceptions
with ``-through`` or ``-to`` are left out of the timing views, which can make
them tighter than the block. No half-rate timing view is built, so the
half-rate mode is timed at the chip level with the netlist, the parasitics
and ``frejus_ftx_func_half.sdc``.

The constraint files give each port delay against the block's measured mean
clock arrival as a ``-reference_pin``, so they read without the sign-off
helper. The pin order lists the ports from west to east on the north and
south edges and from south to north on the east and west edges, each with
its position in micrometres and its layer. The macros have abstract views
only, so their cells in the GDS are empty.
