==========================================
First Pass after Placement
==========================================

.. sectnum::

Runs R03 to R06 took the placed layout of R02 (the netlist synthesized at
09:24 from the RTL then in the tree, window depth 8) through the clock tree,
global route and detailed route, at 8 threads. Hold is at the fast corner and
setup at the slow corner. Areas in the runs table include the 16,790 um2 of
macros and are estimated from the utilization.

Clock tree
==========

One link tree is built behind the rate mux from both link pins, with SLVT clock
buffers. With LVT buffers the link insertion was already 366 ps on placement
estimates, too close to 380 ps. The figures of R03 (placement estimates) and
R04 (global-route estimates) are given in the table below.

============================== ============ ============
Figure                         R03          R04
============================== ============ ============
func_full and func_half WNS    +5.6 ps      -19.1 ps
func_full TNS                  0            -182.6 ps
scan WNS                       +523 ps      +497 ps
hold WNS (fast)                +0.1 ps      +1.0 ps
link insertion, full / half    314 / 319 ps 334 / 336 ps
link skew                      14 ps        23 ps
fabric insertion / skew        215 / 9 ps   255 / 26 ps
ring insertion / skew          247 / 3 ps   286 / 15 ps
cells                          79,701       81,727
utilization                    63.6%        64.3%
SLVT share                     14.6%        24.7%
============================== ============ ============

The setup misses after global route are fabric data inputs into the queue RAMs
(``fab_mem_data[504]`` to ``u_queue_mem_ram_1_1`` at -16.9 ps) and
``u_ingress_io.ready`` (-19.1 ps). On these paths the hold padding for the
RAMs' 50 ps hold takes the setup slack. About 4,300 hold cells were added at
the clock tree and 1,950 at global route, mostly at RAM inputs.

A hold margin of 10 ps at the clock tree made setup and hold repair undo each
other on the fabric-to-RAM inputs, and the stage did not end in ten minutes.
With no margin there and 10 ps from global route on, it ended in 182 s.

Setting the macro clock pins 30 ps early (plan review finding 12) was tried by
feeding each RAM's leaf buffer from a higher net. It was 30 ps early on
placement estimates but 60 to 90 ps early on global routes, giving 94 ps of
link skew and 87 ps of fabric skew, so it was taken out. Balanced macros give
14 to 26 ps.

Detailed route
==============

R05 ended with 1,747 router markers at five RAM pin edges. M5 tracks ran over
the RAMs' pin column, so the router put vias on pins at the macro edge and broke
M4 spacing to the supply bars. The floorplan now moves each RAM by whole sites
until its pin column lies between M5 tracks. R06 ended with 68 markers (57 of
them M6 shorts) over three queue RAMs, where signal wires crossing the RAMs on
M6 meet the supply via stacks at the pin edges. Moving the pin edges midway
between M9 straps did not help, and further router calls stayed at 68.

Not run
=======

Parasitic extraction refuses a layout with shorts, so the ECO, fill, GDS, views
and sign-off stages were not run on these layouts.
