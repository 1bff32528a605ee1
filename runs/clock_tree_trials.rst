==========================================
Clock Tree Trials
==========================================

.. sectnum::

Runs C01 to C04 rebuilt the clock trees of the placed design of commit 8d6e641
(the placement of R07) at 4 threads, each followed by a global route, to bring
the link and ring insertion delay under 380 ps and to try the macro clock pins
30 ps early. They were made in a trial folder with the flow's clock-tree and
global-route scripts. Figures are at the slow corner.

Cause
=====

In R08 and R09 the placer had left the rate mux and the link test mux at
(290, 62) um, 60 um east of the link clock pins at (227, 0) um, while the link
sinks centre at (230, 34) um. The full-rate leg took a BUFx16f, a BUFx4, the
clock gate, the OR2 and the AO22 to reach the link root: 158 ps after the tree
and 171 ps on the global routes. Below the root the tree was 12 to 15 levels
deep, and trunk nets of 80 to 150 um took 20 to 27 ps each on the global
routes. The ring's 199 registers sit at x = 350 to 375 um, 360 um from its
clock pin on the west edge, and its trunk crosses the queue RAM row.

Trials
======

The trials and their figures on the global routes are given in the table
below.

===== ============================================= ========== ========== ========== =========
Run   Change                                        Link (ps)  Ring (ps)  Setup WNS  Kept
===== ============================================= ========== ========== ========== =========
C01   rate mux and link test mux at the link pins,  334.6      403.5      +5.6 ps    yes
      trees of BUFx12 and BUFx16f only
C02   C01 and 60 um between buffers, macros moved   n/a        n/a        n/a        no
C03   C01 and each macro fed one level higher       n/a        365.0      -91.1 ps   no
C04   C01 and repeaters on the ring trunk           332.6      376.6      -34.5 ps   no
===== ============================================= ========== ========== ========== =========

C01 took the link's latest sink from 462.6 to 334.6 ps (mean 316.1 ps) with
28.5 ps of skew; the fabric reached 221.8 ps. Hold at the fast corner was
+7.1 ps. C02 made the trees deeper (link mean 336 ps and ring 382 ps after the
tree), and its global route was stopped. In C03 the macro clocks ranged from
44 ps early to 13 ps late against the fabric registers (skew 56.9 ps), and
setup of the fabric inputs into the queue RAMs fell to -91.1 ps, since their
port budget counts from the registers' mean arrival. C04 met every clock
limit, but setup fell to -34.5 ps on fabric-to-RAM and CRC and FEC paths with
the same link and fabric trees as C01; the cause was not shown, and the change
was not kept.

C01 was committed (9f7c8b1). On the layout of R15 the ring came to 338.6 ps
without the repeaters of C04, since its placement differs from that of R07.
