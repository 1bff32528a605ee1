==========================================
Rate-Change Netlist Runs
==========================================

.. sectnum::

Run V09 repeated the rate-change netlist run on the routed layout, once with
zero delay as in V02 and V06, and once at each corner with the routed cell and
wire delays annotated. The layout is the final database of a rebuild of R15
(the flow of commit d080717 and the RTL of commit 2632b08, database sha256
fa9169e5a9ec), whose stage report gives R15's figures: 89,595 cells, setup WNS
+1.6 ps and hold WNS +13.8 ps. The bench is that of commit aeb20cc and the
simulator's options those of commit 5433b89. Each run makes 100 rate changes
each way under the sustained workload with the 20-in-27 ready pattern, and the
reference model checks every half that the PHY takes.

Method
======

The zero-delay run is ``make check-rate-change``, unchanged. The annotated
runs are ``make check-rate-change-sdf-ss`` and ``make
check-rate-change-sdf-ff``. Each copies the last routed database and its
extracted parasitics into the check folder, writes the netlist and one
corner's SDF from the copy in sessions of their own
(``tests/rate_change/write_sdf.tcl``), and runs the netlist with the delays
annotated. The SDF is written without the mode constraints, because their case
analysis would leave out the arcs of the rate-mux leg that each mode holds off.
The slow corner takes each arc's late delay and the fast corner its early one.
The simulator annotated all 88,321 cells, all 24 macros at their pins, all
1.92 million delay paths, all 421,428 timing checks and all 262,632 wires,
and kept values finer than the cell models' 10 ps precision.

The ports are timed as the port budgets count them, from the clock's arrival
at the registers. The bench measures the delay from each clock pin to a leaf
register during the reset, and the PHY and the transaction layer launch and
sample their ports that much after the clock pins' edges. Without this shift
``phy_ready``, launched 100 ps after the clock pin's edge, would reach its
register before that register's own edge, about 283 ps later at the slow
corner, and be taken a cycle early.

Pulses are measured at the link root (the output of the link test mux) and at
the clock pin of the register that launches ``phy_valid``
(``u_tx_out.output_valid``). Each pulse is counted in the phase in which it
ends: steady full rate, steady half rate, or a change, from the request to the
PHY's acknowledge. Every pulse is held to the specification's 370.35 ps, and
the pulses of the changes are also held to the steady full-rate clock's at the
same place, within 1 ps. The simulator only reports timing checks. From the
start of traffic, a violation fails the run unless it is at the first stage
of a synchronizer.

Results
=======

The figures of the three runs are given in the table below. Each pulse figure
is the shortest high and the shortest low phase, in ps.

=============================== ================= ================= =================
Figure                          Zero delay        SS, late delays   FF, early delays
=============================== ================= ================= =================
Changes to half and to full     100 and 100       100 and 100       100 and 100
Flits sent                      5,627             5,630             5,635
Halves checked                  11,254            11,260            11,270
Reference-model errors          0                 0                 0
Gap, worst and mean             25.5 and 18.6     27.0 and 19.8     27.0 and 19.3
Root, full rate                 370.35 and 370.35 375.14 and 361.69 369.96 and 368.49
Root, half rate                 740.70 and 740.70 744.91 and 732.62 740.73 and 738.42
Root, changes                   370.35 and 370.35 375.14 and 361.69 369.96 and 368.49
Leaf, full rate                 370.35 and 370.35 387.13 and 349.70 376.82 and 361.63
Leaf, half rate                 740.70 and 740.70 756.90 and 720.63 747.58 and 731.56
Leaf, changes                   370.35 and 370.35 387.13 and 349.70 376.82 and 361.63
Longest stop at the root        4.88 ns           5.62 ns           5.62 ns
Link insertion, full and half   0                 282.6 and 282.6   175.1 and 173.8
Fabric insertion                0                 209.2             128.3
Timing violations               not checked       9,544 and 0       4,659 and 0
Run time                        29 s              1,593 s           1,833 s
Verdict                         pass              fail, pulses      fail, pulses
=============================== ================= ================= =================

The gaps are in half-rate cycles without a flit per change, against 48. The
timing violations are those at the first stages of synchronizers and the
others, from the start of traffic. No flit was lost, reordered or corrupted
at either corner, every gap met the limit, and no timing check failed outside
the synchronizers. The annotated runs took longer than the first ones below
(1,180 and 1,151 s) because other jobs loaded the machine. The bench's new
processes changed its random draws, so the zero-delay run now sends 5,627
flits where V06 sent 5,628, with a worst gap of 25.5 cycles against 26.0.

Wires to the output ports
=========================

The first annotated runs left out the delays of the 1,063 wires from the
output buffers to the output ports, since the simulator places a wire's delay
at its load pin and a port has none. The longest is 87.8 ps at the slow
corner (``scan_out[13]``, and 87.1 ps to ``phy_data[552]``), so the PHY saw
those outputs early. The simulator's option for port wires now applies them,
and the annotation check fails unless every wire takes its delay. It fails on
the first runs' logs. The figures before and after are given in the table
below. The PHY samples its port just before the next edge, most of a cycle
after the outputs change, so no figure moved.

=============================== ================= ================= ================= =================
Figure                          SS, first         SS                FF, first         FF
=============================== ================= ================= ================= =================
Wires annotated                 261,569 of        262,632 of        261,569 of        262,632 of
                                262,632           262,632           262,632           262,632
Flits sent, model errors        5,630, 0          5,630, 0          5,635, 0          5,635, 0
Gap, worst and mean             27.0 and 19.8     27.0 and 19.8     27.0 and 19.3     27.0 and 19.3
Root, shortest high and low     375.14 and 361.69 375.14 and 361.69 369.96 and 368.49 369.96 and 368.49
Leaf, shortest high and low     387.13 and 349.70 387.13 and 349.70 376.82 and 361.63 376.82 and 361.63
Timing violations, others       0                 0                 0                 0
=============================== ================= ================= ================= =================

Pulses shorter than a high phase
================================

Both annotated runs fail on the pulse limit in nearly every full-rate cycle,
with or without a change (13,823 short pulses at the root at the slow corner
and 13,688 at the fast one). The falling edges take longer than the rising
edges on the way to the root, so the high phase grows and the low phase
shrinks. The slow corner's delays on the full-rate path to the root are given
in the table below, from the run's SDF.

=================================== ============== ==============
Cell                                Rise (ps)      Fall (ps)
=================================== ============== ==============
clock pin buffer (BUFx16f)          19.16          21.23
full-rate clock gate (ICGx2)        12.74          13.55
rate-mux output gate (OR2x2)        16.44          19.54
link test mux (AO22x2), from A1     24.95 or 24.16 24.27 or 27.34
=================================== ============== ==============

The second figure of the test mux holds while ``clk_scan``, on its B1 input,
is high: the bench runs the scan clock in the functional modes. The falls
exceed the rises by about 5 ps with ``clk_scan`` low and 9 ps with it high,
which gives the root's low phases of 365.56 and 361.69 ps. The tree below the
root takes about 12 ps more, to 349.70 ps at the leaf. At the fast corner the
root's shortest phases are 369.96 ps high and 368.49 ps low, and the leaf's
low phase 361.63 ps.

No change left a pulse shorter than the steady full-rate clock's, at the root
or the leaf, at either corner, so the rate mux adds no short pulse of its own.
The specification's 370.35 ps is met only where the clock is taken as the PLL
delivers it, in the zero-delay run. With delays it is not met, by 8.7 ps at
the root and 20.7 ps at the leaf at the slow corner: the check stays as it is
and the annotated targets fail on it. Meeting it would take equal rise and
fall delays on the path to the root, or a limit stated for the clock as it
reaches the root.

Bad inputs
==========

``make checks-bad-inputs-rate-change`` runs each fault with zero delay, and
``make checks-bad-inputs-rate-change-sdf-ss`` and ``-ff`` run each with delays
over 4 changes each way, with every wire annotated. A fault passes only when
the run fails with its own message: a gap over 48 half-rate cycles for
``late_phy``, the reference model's "lost, reordered or corrupted" for
``corrupt``, a pulse shorter than the steady clock's for ``glitch`` and
``enable_early`` (with zero delay, ``glitch`` must fail the 370.35 ps limit
itself), and a timing-check violation outside a synchronizer for
``data_at_edge``. Two more inputs test the checks that the delays were
applied: a zero-delay run that claims delays must find no insertion delay, and
an SDF without the rate mux's output gate must fail the annotation check. The
faults and what caught them are given in the table below. Every fault failed
as it should.

======================== ======================================== ============== ============== ==============
Fault                    Bad input                                Zero delay     SS             FF
======================== ======================================== ============== ============== ==============
late_phy                 the PHY acknowledges each change after   gap 57.0       gap 59.0       gap 59.0
                         48 half-rate cycles
corrupt                  one bit of one half inverted             1 slot, CRC,   1 slot, CRC,   1 slot, CRC,
                                                                  FEC            FEC            FEC
glitch                   the root forced low for 100 ps in a      50.00 ps high  50.00 ps high  62.98 ps high
                         high phase
enable_early             the half leg's gated clock forced on     222.21 ps high 228.50 ps high 222.03 ps high
                         for the last 30% of a high phase while
                         the muxed clock is stopped
data_at_edge             the leaf register's data pin inverted    not run        2 setup        2 setup
                         from 3 ps before to 3 ps after an edge                  violations     violations
annotated_without_delays a zero-delay run told that it has delays 0.0 ps         not run        not run
                                                                  insertion
sdf_cell_dropped         the SDF without the rate mux's output    not run        1 instance     1 instance
                         gate                                                    without delays without delays
======================== ======================================== ============== ============== ==============

Not run and weaknesses
======================

- One seed, and only the slow and fast corners. The SDF carries no OCV
  derate and no IR drop, and the macros take the typical view's fixed delays,
  so their read and write timing are estimates.
- The first stages of the synchronizers take their sampled value at a
  violation. Metastability is not modelled, so the crossings' settling time is
  not tested here.
- The two link clocks keep the specification's 70 ps offset in every run.
  Changes fall at random times, but other phase offsets between the legs were
  not tried.
- The port shift comes from one leaf register at full rate. Other port
  registers differ by up to the skew (20.5 ps), and the half-rate insertion
  differs by 1.3 ps at the fast corner.
- The leaf is the register that launches ``phy_valid``, not the latest leaf of
  the tree, and the pulse figures of other leaves were not taken.
- The zero-delay run has no timing checks, so ``data_at_edge`` applies to the
  annotated runs alone.
- The bench runs ``clk_scan`` in the functional modes, which lengthens the
  test mux's fall delay while it is high. With it stopped, the SDF's delays
  give a low phase of about 365.6 ps at the root at the slow corner, still
  short.
- Each annotated run takes 20 to 30 minutes, so the annotated targets are
  outside ``make checks``, and they fail on the pulse limit until it is met.

The release layout (V11)
========================

V11 repeated the run on the release layout R21 (commit 50833a2), with
``make check-rate-change-sdf-ss`` and ``-ff`` in the release clone; the
zero-delay run is part of the release run's own checks (V10). Every instance
took its delays at both corners. The results are given in the table below.

========================================== ========== =============== ===============
Figure                                     Zero delay SS              FF
========================================== ========== =============== ===============
changes to half / to full                  100 / 100  100 / 100       100 / 100
halves checked, model errors               11,254, 0  11,274, 0       11,270, 0
gap worst / mean (half-rate cycles)        25.5 / n/a 26.0 / 19.8     27.0 / 19.3
root, least high / low, full rate (ps)     370.35     375.04 / 361.77 369.96 / 368.49
leaf, least high / low, full rate (ps)     370.35     386.25 / 350.56 376.82 / 361.63
root, least at a change (ps)               370.35     361.77          368.49
timing-check violations, not synchronizers n/a        0               0
verdict                                    pass       fail (pulses)   fail (pulses)
========================================== ========== =============== ===============

The short pulses are the steady full-rate clock's own, as on R15: no change
leaves a pulse shorter than the steady clock's. The miss stays listed in
``signoff/pending``.

The path to the root in static timing (V15)
===========================================

V15 is ``make report-root-duty`` (``scripts/report_root_duty.tcl``) on R23's
routed database with its extracted wires, one session at SS and one at FF in
``func_full``. It gives the rising and falling arrivals at each cell of the
full-rate path from the clock port to the link root, and the falling edge's
lag behind half a period after the rising one, which is what the low phase at
the root loses. It then puts each other drive strength and threshold flavour
of the same function in place of each of the four cells, one at a time (77
masters), and last keeps, cell by cell from the port on, the master that
gives the least lag with the ones before it. The database is not written.
The lags are given in the table below (ps).

=================================== ======================= ======== ========
Cell                                Master as built         SS       FF
=================================== ======================= ======== ========
clock pin buffer                    BUFx16f, SLVT           +1.77    n/a
full-rate clock gate                ICGx3, LVT              +1.36    n/a
rate-mux output gate                OR2x2, SLVT             +3.04    n/a
link test mux                       AO22x2, SLVT            +3.07    n/a
at the root, as built                                       9.24     2.15
at the root, best single change     AO22x1, SLVT            5.90     1.48
at the root, kept cell by cell      see below               1.19     0.80
=================================== ======================= ======== ========

Every one of the 77 changes leaves the falling edge later than the rising
one at the root, at both corners: in these cells the output falls more
slowly than it rises. The masters kept cell by cell differ between the
corners (SS: BUFx2 SLVT, ICGx2p67DC RVT, OR2x2 SLVT, AO22x1 SLVT, with
31.7 ps more insertion delay at the root; FF: BUFx8 SLVT, ICGx1 RVT, OR2x2
SLVT, AO22x1 SLVT), and still leave 1.19 and 0.80 ps. The static lag at SS
(9.24 ps) is the one of the annotated run with ``clk_scan`` high (about 9 ps,
above); with it low the test mux's fall is about 3 ps shorter.

The clock's period in the constraints is 740.7 ps, so the high and low
phases at the root are both at least 370.35 ps only when the lag is zero.
No choice among these cells gives that, at either corner, so the pulse limit
with delays cannot be met by sizing the path, and the cell-by-cell choice
would cost up to 31.7 ps of link insertion delay for a lag that would still
fail. The layout was not changed; the pending row keeps V14's figures and
names V15. What would meet the limit as written is a clock path whose rise and
fall delays are equal at every corner, which the library does not offer, or
a limit stated for the clock as it reaches the root (a duty-cycle budget),
which only the specification's owner can set.

Not run: inverter pairs or other structures in place of the four cells (the
RTL names the gate and mux cells of the clock path), and the lag at the
leaves, which the annotated run measures at one leaf (V14).

The run with routed delays on R26 (V20)
=======================================

V20 is ``make check-rate-change-sdf-ss`` and ``-ff`` on the release build of
1.2 (R26, whose placement and clock tree are R23's), each on three cores,
about 20 minutes a corner. Every instance, wire and timing check was
annotated. The results are given in the table below, against V14 on R23.

=================================== ================ ================
Figure                              V14 (R23)        V20 (R26)
=================================== ================ ================
halves checked, model errors, SS    11,262, 0        11,260, 0
halves checked, model errors, FF    11,264, 0        11,264, 0
worst gap, SS / FF (half cycles)    27.0 / 26.5      26.0 / 27.0
root low phase, SS                  362.51 ps        362.49 ps
root low / high phase, FF           368.86 / 369.49  368.85 / 369.49
=================================== ================ ================

Both corners fail the pulse limit as V14 did, by the same amounts within
0.02 ps, and no flit is lost or corrupted. The rail stacks of R26 leave the
clock path to the link root as it was, so the pending row's figures of V14
stand for the release layout.

The run with routed delays on R31 (V23)
=======================================

V23 is ``make check-rate-change-sdf`` on R31, the layout with each RAM clock
gated, on two cores, about 11 minutes of simulation a corner. Every instance,
wire and timing check was annotated. The results are given in the table
below, against V20 on R26.

=================================== ================ ================
Figure                              V20 (R26)        V23 (R31)
=================================== ================ ================
halves checked, model errors, SS    11,260, 0        11,238, 0
halves checked, model errors, FF    11,264, 0        11,266, 0
worst gap, SS / FF (half cycles)    26.0 / 27.0      26.5 / 26.0
root low phase, SS                  362.49 ps        363.91 ps
root low / high phase, FF           368.85 / 369.49  369.08 / 369.23
=================================== ================ ================

Both corners fail the pulse limit as before, and no flit is lost or
corrupted. R31 has a new placement and tree, and the root's shortest phases
moved by 1.4 ps at SS and 0.3 ps at FF. The leaf's shortest low phase is
351.38 ps at SS and 362.03 ps at FF.
