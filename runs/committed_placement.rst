==========================================
Placement of the Committed RTL
==========================================

.. sectnum::

Run R07 took the RTL of commit 8d6e641, the first on which every bench run
passes, through synthesis and placement with ``make place check-floorplan`` at
4 threads. It repeats R02 on RTL that rebuilds from committed files. The
datapath had changed since R02: the windows issue their refill reads in the
cycle of the take, the arbiter gives the CONFIG flit boundary, and the fabric
queues empty only while the link side holds its windows.

Figures
=======

The figures of R02 and R07 are given in the table below. Timing is with ideal
clocks, setup at the slow corner.

============================= ============ ============
Figure                        R02          R07
============================= ============ ============
synthesized cells             61,491       62,500
registers                     9,268        9,373
placed cells (no taps)        75,449       76,534
func_full WNS / TNS           +29.2 ps / 0 +31.0 ps / 0
func_half WNS / TNS           +67.7 ps / 0 +36.7 ps / 0
scan WNS / TNS                +494.7 ps /0 +498.3 ps / 0
hold WNS (ideal clocks)       +20.3 ps     +8.8 ps
global-route overflow         0            0
utilization                   62.6%        62.8%
aspect                        4.57         4.57
SLVT share                    14.2%        13.8%
scan flops on 16 chains       9,445        9,352
============================= ============ ============

The first pass of global routing had 11,549 tracks short on 8,170 gcell edges,
and the router's later passes cleared them all. The congestion map shows 1,091
of 141,688 gcells over full in the guides, with the worst at 1.26. Every rule of
the floorplan check passed (utilization, aspect, SLVT share, macro count,
orientation and row, halos, pin sides and order, supply and signal layers, scan
chains, scan coverage and the shift-enable tree).

Synthesis alone, with ideal clocks and wires by fan-out, reported a worst slack
of -117 ps before any repair. Placement with setup repair met the period.

Not run
=======

The fast corner and the stages after placement were not run on this netlist.
