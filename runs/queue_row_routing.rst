==========================================
Routing over the Queue RAM Row
==========================================

.. sectnum::

Runs R11 and R12 took the queue RAM row from 16 router markers (R10) to none.
Both are trial builds outside ``build/flow``, made with the flow's make targets
and a ``BUILD`` folder of their own.

Cause
=====

The markers of R10 stood at the pin edges of the RAMs in the middle of the I/O
and .mem groups. The nets in them were read and write data of those RAMs. The
read data of every lane goes to the window registers in the middle of the
block, and the write data comes from the ingress multiplexers, which take all
four lanes of fabric pins. Over the RAMs only M6 runs horizontally, since the
RAMs block M1 to M4, so the read and write data of the outer lanes run over
the row on M6 towards the middle. Averaged over the row's height, the global
route of R09 used M6 at 88 to 106% of its tracks in 5 um bins at x = 130 to
150 um and x = 240 to 265 um, the middles of the two groups, against 60 to
70% elsewhere.

The cells placed in the gaps of the row added to it: the gaps between pairs
and groups have no RAM pins, so every net of a cell there crosses a RAM, and
the lane channels were 58% full of cells, among them ingress multiplexers
that fed other lanes' RAMs.

Changes
=======

Two changes were made, one at the floorplan and one at global route.

- The floorplan puts soft placement blockages over the row: the gaps between
  pairs and groups take no cells in global placement, and each lane channel
  takes cells up to 40% of its area. The channels then held 3 to 11% cells
  after placement, mostly the tie cells of the RAMs' write masks.
- The global route plans M6 over the row's bounding box at 85% of its tracks
  (a region adjustment of 0.15), so that the pin escapes at the RAM edges find
  free M6 there.

Runs
====

The results of the two trials are given in the table below. R11 is the netlist
of R10 (commit 8d6e641 RTL); R12 is the RTL of commit 2632b08, which adds the
replay timeout and the configuration copies that outlive ring resets
(synthesis gave 62,135 cells, against 62,476 for R10). The runs used the
thread counts given in the table.

===== ============================ ======= ========= ========= ========= ==========
Run   Change                       Threads Groute    Groute    Router    M6 over row
                                           WNS (ps)  hold (ps) markers   worst bin
===== ============================ ======= ========= ========= ========= ==========
R10   none (reference)             8       +6.9      +10.0     16        99 to 106%
R11   blockages only               8       +4.4      +11.0     39        80%
R12   blockages and M6 at 85%      5       +6.0      +10.9     0         79%
===== ============================ ======= ========= ========= ========= ==========

In R11 the markers moved from the middle of the RAMs (y = 74 to 90 um, the
write data pins) to their lowest 10 um (y = 64 to 76 um, the read data pins),
at the same four RAM edges, and grew to 39. The global route there was full
on M6 at the read data pins: the read data of the lane's own RAMs and of the
outer lanes all run at the height of their pins. With M6 planned at 85% in
R12, the global router moved part of that traffic up over the RAMs on M5 and
M7 and left five gcell edges over full on M6 in its first pass, which it then
cleared; the detailed route reached no markers in its twelfth iteration
(150 s at 5 threads, against about 290 s and three router calls in R10).

Figures of R12
==============

The stage report of the detailed route of R12, with parasitics extracted from
its wires, is given in the table below. Setup is at the slow corner and hold
at the fast one, one mode and corner a session.

=============== =============== =============== ===============
Figure          func_full       func_half       scan
=============== =============== =============== ===============
Setup WNS       +4.6 ps         +4.6 ps         +486.8 ps
Hold WNS        +9.3 ps         +9.3 ps         +7.4 ps
Link insertion  381.3 ps        382.5 ps        426.5 ps
Fabric / ring   193.5 / 318.5   193.5 / 318.5   415.5 / 394.4
=============== =============== =============== ===============

The block had 87,182 cells without taps and fillers, at 65.4% utilization.

Not checked
===========

R12 was not repeated at 8 threads under the same conditions; the main flow run
at 8 threads on the same commit is recorded in the runs table. The IR drop of
the grid under the row was not measured in these runs.
