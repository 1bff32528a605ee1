==========================================
Hand-off Views
==========================================

.. sectnum::

H01: views of both functional modes
===================================

Until commit b54408d the views held Liberty for func_full alone, so the
half-rate mode could be timed at the chip level only from the netlist. H01
built every view with ``make views gds`` (2 jobs, 2 threads, cores 11 to 14) on
a copy of a flow rebuilt at commit fc9dcc3, whose flow scripts, constraints
and RTL are those of R15. Its final stage report gave the figures of R15 to
0.1 ps (setup +1.6, +1.6 and +201.4 ps, hold +13.8 and +5.4 ps, link insertion
310.7 ps, 89,595 cells). The stages before the views were taken from the copy
unchanged, and the views and the GDS took 3.3 minutes.

Each of the six Liberty views loads in OpenROAD's sta and
links to a one-instance chip netlist (2,462 pins). With the clocks of its mode
no minimum-period check fails. The func_full views relate 2,183 arcs to
``clk_link_full`` and the func_half views the same count to ``clk_link_half``.
Timed with ``clk_link_half`` at the full-rate period, the func_half SS view
fails its minimum period as it should::

    Pin: u_block/clk_link_half
             740.70   period
           -1151.96   min period
    ---------------------------------------------------------
           -411.26   slack (VIOLATED)

The views were compared with the block on two ports, with propagated clocks,
as the table below gives. The view's setup and hold arcs match the block's
with its 5% variation. Its clock-to-output arc has no variation, so the chip's
own derate stands in for it.

=========================================== ============ ============
Figure                                      View         Block
=========================================== ============ ============
phy_ready setup, func_full SS               84.1 ps      84.2 ps
phy_ready hold, func_full FF                111.1 ps     111.1 ps
phy_valid clock to output, SS, no derate    557.9 ps     566.2 ps
phy_valid clock to output, SS, 5% late      585.8 ps     594.5 ps
=========================================== ============ ============

Each view's writer warned that it leaves out exceptions with ``-through`` or
``-to``. The views have no arc from a reset to the ready and valid outputs
that it closes. The LEF shows the grid as 7,473 obstructions on M8 and 178 on
M9 besides the 510 shapes of the two supply pins, and the signal pins on M4
and M5. The integration notes give the clock-tree paths and minimum periods of
every view.

A clean clone of commit b54408d then built everything from nothing with
``make views gds`` (3 threads, cores 11 to 14) in 52 minutes. Its LEF, pin
order, netlist, DEF, constraints of func_half and the Liberty views compared
(func_half SS, func_full FF) equal those of H01 but for the writer's header
line.

Not run: the chip-level timing of the views against the block's own sign-off
on every port, and any view of the scan mode, which has none.
