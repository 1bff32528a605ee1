==========================================
Trial Placement
==========================================

.. sectnum::

Runs R01 and R02 took the first full RTL at a window depth of 8 from synthesis
to placement, with scan flops swapped in and 16 chains stitched. Synthesis gave
61,491 cells, of which 9,268 are registers, and 25,754 um2 including the
16,790 um2 of macros. Placement gave 75,449 cells and 6,970 taps.

Cause
=====

R01 placed without timing repair and missed the 740.7 ps period by 82.9 ps
(TNS -50.8 ns). The worst paths were of two kinds, listed in the table below.

=========================================== ===============================================
Path                                        Cause
=========================================== ===============================================
``u_tx_out.skid_empty`` to ``phy_data`` regs one register drives the select of 1,024 output
                                            register inputs
``u_packer.half_data`` to ``u_crc.c1_sum``  an 8-level XOR tree after the packer's register,
                                            with the scan flop's setup of 61 ps against 42 ps
=========================================== ===============================================

Fix
===

R02 added setup repair after detailed placement and a buffer on every switching
port. The figures before and after are given in the table below.

============================ ========= =========
Figure                       R01       R02
============================ ========= =========
func_full WNS                -82.9 ps  +29.2 ps
func_full TNS                -50.8 ns  0
func_half WNS                -25.5 ps  +67.7 ps
scan WNS                     n/a       +494.7 ps
global-route overflow        0         0
============================ ========= =========

The first global route had 14,224 tracks short on 9,392 gcell edges, all of
which the router's later passes cleared. The outline (core 451.4 by 98.8 um,
aspect 4.57) is set by the macro rows, not by the area, because 63% of the
measured area alone would give a core 436 um wide.

Decisions
=========

The window depth stays at 8. Placement gives 75,449 cells before the clock tree
and hold repair, which add more, so a depth of 8 comes nearest the 80,000 cells
planned as placed.

Not checked
===========

The fast corner, hold with a clock tree, and the sign-off command's slack check
were not run on these layouts. The RTL of the datapath units was still changing
and uncommitted when these runs were made, so their figures will be taken again
from a committed RTL.
