==========================================
Supply Stacks at the Queue RAMs
==========================================

.. sectnum::

Runs R08 to R10 took the RTL of commit 8d6e641 from synthesis through detailed
route at 8 threads with the power grid of commit 9046300. ``make route`` took
638 s from nothing (synthesis 11 s, floorplan to grid 14 s, placement 21 s,
clock tree 198 s, global route 101 s, detailed route about 290 s in three
router calls) and stopped on the router's markers.

Cause
=====

The markers of R06 were M6 shorts between signal nets at the pin edges of three
queue RAMs. Two causes were found. The macro grid put an M4-to-M9 via stack on
every RAM supply bar under each M9 strap, and each stack's M6 pad blocked 3 of
every 12 M6 tracks under the strap, so a wire crossing a RAM on M6 lost about
half of its tracks. And the cells wired to these RAMs' pins were placed in the
neighbouring lane's channel (``u_queue_io_ram_1_1``'s write data came from
x = 151 to 154 um while its pins are at x = 130.68 um), so nearly every pin net
crossed the RAM on M6 and dropped to its pin in a 1.3 um strip, where a column
of rail stacks also stood.

Fix
===

The grid now keeps the macro stack on one RAM supply bar in four, and drops the
rail stacks in a 1.6 um band beside each queue RAM's pin edge where the rail
piece keeps another stack. The markers at each step are given in the table
below. The first two rows were taken on the global routes of R06 with the
supply shapes edited, the last on a full run.

============================================== ========= =========
Change                                         Before    After
============================================== ========= =========
macro stack on one bar in four (on R06 routes) 68        22
rail stacks out of the pin-edge band (same)    22        0
both, full run from synthesis (R10)            n/a       16
============================================== ========= =========

The 16 markers of R10 (10 M6 shorts, 3 M6 line-end, 1 M6 corner spacing, 1 V4
and 1 V5 cut spacing) stand at the same three RAMs, because the new netlist
placed their pin logic in the neighbouring channels again. The next fix is in
placement: keep each RAM's pin logic in its own lane channel, or mirror the
RAMs so that their pins face their drivers.

Figures
=======

The figures of the stage reports are given in the table below. They are read
with all scenes loaded, setup at the slow corner and hold at the fast corner.

======================= =============== =============== ===============
Stage                   func_full WNS   func_half WNS   scan WNS
======================= =============== =============== ===============
clock tree (R08)        +7.7 ps         +11.0 ps        +562.3 ps
global route (R09)      +6.9 ps         +6.9 ps         +477.2 ps
======================= =============== =============== ===============

Hold at the fast corner was +0.8 ps after the clock tree and +10.0 ps after
global route in each mode. The link registers' clock arrival was 402.1 ps on
average (406.7 ps latest) on placement wires, above the 380 ps target, and the
fabric registers' 188.0 ps. Placement gave 76,645 cells and 8,156 taps.

Not checked
===========

The one-in-four stacks also apply to the replay RAMs, and the IR drop of the
thinned grid was not measured. Per-domain skew with the macros and the
one-mode-per-session timing reports were not produced in this run.
