==========================================
RAM Clock Gates
==========================================

.. sectnum::

This record covers the change that gates each of the 44 RAM clock pins by its
enable (Frejus-FTX RAM Clock Gates), from the RTL to the layout of release
1.3. Release 1.2 (layout R26, RTL of commit 2632b08, sign-off S13) is the
layout before the change.

RTL
===

Commit 027101c put a gate at every macro clock pin, each opened by the net that
drives the macro's enable pin. The second review of the change (Frejus-FTX
Design Review, findings 25 to 31) found that the write gates' enable then held
the fabric reset synchronizer's output, which falls at once with
``fab_rst_n``, and that a fabric reset could send a slot twice, a fault older
than the change. Commit b9add1b opens the write gates on ``ready`` and the
``port_open`` register, adds the rule ``write_gate_open``, and clears the
arbiter's counts also on ``queue_flush_link``.

Run V21 ran the bench outside the sign-off on the RTL of b9add1b, with the
kit's cell models in the four-state simulator and with simple cell models in
the bench's simulator. The results are given in the table below. Before the
fix, ``reset_cross`` failed at seeds 1, 3, 4, 6, 9, 11, 13, 15, 17, 19 and 23
in the four-state simulator and at seeds 4, 5 and 7 in the bench's simulator,
on the RTL before and after the gates alike. The listed seed of the bench
passed on both.

======================= ===================== ====================== ===========
Run                     Seeds                 Simulator              Result
======================= ===================== ====================== ===========
``reset_cross``         1 to 24               four-state             24 pass
``reset_cross``         1 to 8                bench's                8 pass
the other 11 runs       as the bench lists    both                   22 pass
======================= ===================== ====================== ===========

The rule ``write_gate_open`` never fired. With the write gates' enable tied
low in a scratch copy, it fired in both simulators. In the four-state
simulator the bench itself still printed BENCH PASS with the write gates shut,
because its slot compare lets unknown data through, so there only the rule
and the exit status catch such a fault. That is a weakness of the bench.

On the RTL of b9add1b the sign-off's design and bench checks pass (19 of 19
runs, idle latency 12 cycles), coverage passes (99.65% of lines, 99.69% of
branches) and the mutants reach 27 of 30 and 19 of 20. Survivors 15 and 16
are new: a
write gate's enable held high, and a read macro's enable pin held high behind
its gate. Each is masked by the other enable, so no output changes and no
bench can catch them (finding 31). Survivor 6 (a bit of the I/O occupancy) and
control survivor 94 survived before. The figure for all mutants falls from 29
to 27 of 30 because of the two new ones.

Layouts
=======

R28 took the RTL of commit 027101c through the flow at 8 threads. The tree
stage put each gate at the leaf level with one BUFx16f behind it, so that the
macro pins kept their arrival (fabric macros 226.5 to 231.2 ps and link
macros 311.9 to 319.9 ps against the registers' 224.7 to 228.3 ps and 304.8
to 320.1 ps after the tree). Its placement differed from R26's, and its global
routes missed setup by 41.0 ps on the packer-to-CRC paths. It was stopped in
the first ECO round once the RTL had changed again.

R29 took the RTL of commit b9add1b through the same flow. Its figures stage by
stage are given in the table below, with R26's.

================= ======================== ========================
Stage             R26 (release 1.2)        R29
================= ======================== ========================
placement         +34.7 ps                 +16.6 ps
clock tree        +5.2 ps                  +5.2 ps
global route      +4.3 ps, scan hold -0.1  +4.0 ps, scan hold -7.5
detailed route    0 markers                0 markers
final             +2.2 ps, hold +14.3/+2.7 -0.1 ps, hold +14.6/+0.9
================= ======================== ========================

The sign-off's slack check on R29 (run S14) passed setup at +9.3 ps and failed
hold in scan mode at FF by 4.1 ps, at ``u_queue_mem_ram_1_1`` ``wdata_in[33]``
from ``fab_mem_data[225]``. The flow read +0.9 ps there and +44.5 ps of setup.
The ECO's hold repair had left the pin short of its 10 ps margin, and the
sign-off's extraction reads the data paths into the queue RAMs about 7 ps
faster than the flow's (316.9 ps against 323.7 ps from the port on the worst
setup path of R29). The ECO stage therefore gives each macro input that is
left under the hold margin, and has the setup slack for it, one SLVT buffer of
its own (flow/eco.tcl, section macro input hold). R30 and R31 re-ran R29's
ECO stage with it. The results are given in the table below.

========= ================= ============== ================= ================= ==========
Layout    Setup threshold   Pins buffered  Flow setup / hold Sign-off setup /  Run
                                           (func / scan)     hold
========= ================= ============== ================= ================= ==========
R29       none              0              -0.1 / +14.6 /    +9.3 / -4.1 ps    S14
                                           +0.9 ps
R30       35 ps             4              -3.1 / +14.6 /    +9.56 / +0.71 ps  S15
                                           +5.1 ps
R31       30 ps             6              +4.1 / +14.6 /    +12.12 / +4.74 ps S16
                                           +5.6 ps
========= ================= ============== ================= ================= ==========

On R30 the last pin under 1 ps of hold in the sign-off, ``u_queue_io_ram_2_1``
``wdata_in[10]``, had 32.1 ps of setup in the flow, which the 30 ps threshold
of R31 admits, with 16 to 18 ps for the buffer at SS. R31 is kept.

R29's own checks (run V22) all passed: the scan shift through 16 chains of
9,369 flops, the four-state reset on the RTL and both netlists, SLVT 20.9%
of 87,293 cells, insertion and skew (link 336.3 and 328.6 ps, fabric 268.2 ps,
ring 317.6 ps, skew at most 21.3 ps), equivalence of the final netlist with the
RTL, the zero-delay rate-change run (100 changes each way, 11,254 halves,
worst gap 25.5 half-rate cycles, shortest pulse 370.35 ps) and the RAM clock
gate check, new here: 44 gates of ICGx1 to ICGx5, each 2.5 to 11.7 um from its
pin with one buffer between, worst gate setup +33.8 ps at SS and hold +105.3 ps
at FF. The gate check failed on release 1.2's layout, which has no gates
(44 pins without a gate), as it must. After the review simplified the gate
report (commit d29ea3e), the check gave the same reports line for line on
R31 and again failed on release 1.2's layout.

The drop check at the requirements' macro powers on R29 (run D12) passed at
2.94% on VDD (18.50 mV at an end cap of the top row, 0.4 mV under the limit)
and 2.48% on VSS (15.59 mV at the buffer behind the write gate of
``u_queue_cache_ram_0_1``), against 2.75% and 1.84% on R26. Its count of the
macros as the sign-off counts them gave 219.0 mW, 4.83% on VDD and 5.13% on
VSS. The worst cells of both rails moved into the queue RAM row, where each
RAM clock pin now has a gate and a BUFx16f beside it.

Before and after
================

The figures of release 1.2 and release 1.3 are given in the table below, on
the same workload (the bench's ``workload`` run on each final netlist). Each
release run rebuilt its layout byte for byte. Timing is the sign-off's, with
extracted parasitics.

======================================= ======================== ======================== ==========
Figure                                  Release 1.2 (R26)        Release 1.3 (R31)        Runs
======================================= ======================== ======================== ==========
power on the workload                   268.0 mW                 218.4 mW                 S13, S17
internal / switching / leakage          186.6 / 30.7 / 4.7 mW    136.8 / 30.9 / 4.7 mW    S13, S17
clock / sequential / combinational      11.5 / 11.1 / 39.5 mW    10.9 / 11.1 / 39.2 mW    S13, S17
macros (Liberty plus the limits' 46 mW) 205.9 mW                 157.2 mW                 S13, S17
drop as the sign-off counts, VDD / VSS  5.25 / 5.18%             4.44 / 4.46%             S13, S17
drop at the requirements' macro powers  2.75 / 1.84%             2.95 / 2.48%             V19, V24
setup SS / TT / FF, func_full (ps)      +3.3 / +112.0 / +124.5   +12.1 / +60.2 / +65.5    S13, S17
setup SS / TT / FF, func_half (ps)      +3.3 / +112.0 / +162.1   +12.1 / +110.3 / +159.4  S13, S17
setup SS / TT / FF, scan (ps)           +210.7 / +345.6 / +426.1 +159.1 / +349.8 / +443.2 S13, S17
hold SS / TT / FF, functional (ps)      +37.0 / +23.3 / +14.3    +36.2 / +23.6 / +14.3    S13, S17
hold SS / TT / FF, scan (ps)            +37.0 / +23.3 / +3.1     +36.2 / +23.6 / +4.7     S13, S17
insertion, link full / half (ps)        320.3 / 317.6            336.4 / 328.6            R26, R31
insertion, fabric / ring (ps)           237.1 / 314.6            267.2 / 317.8            R26, R31
skew, link / fabric / ring (ps)         22.8 / 14.3 / 10.8       21.1 / 15.5 / 10.3       R26, R31
cells without taps and fillers          88,343                   87,302                   S13, S17
SLVT share                              21.0%                    20.9%                    V19, V24
bench runs, fill, idle latency          19 of 19, 100%, 12       19 of 19, 100%, 12       S13, S17
coverage, lines / branches              99.65 / 99.68%           99.65 / 99.69%           S13, S17
mutants, all / control                  29 / 19                  27 / 19                  S13, S17
equivalence of the final netlist        pass                     pass                     V19, V24
scan shift, 16 chains of 9,369 flops    pass                     pass                     V19, V24
four-state reset                        pass                     pass                     V19, V24
RAM clock gates                         none (check fails)       44 of 44                 V24
rate change, zero delay: halves, gap    11,254, 25.5             11,254, 25.5             V19, V24
rate change, SS: root low, halves, gap  362.49 ps, 11,260, 26.0  363.91 ps, 11,238, 26.5  V20, V23
rate change, FF: root low / high        368.85 / 369.49 ps       369.08 / 369.23 ps       V20, V23
======================================= ======================== ======================== ==========

Gating took 48.7 mW off the macros as the sign-off counts them, against the
51 mW that run D11 estimated for the registered write enable, and the whole
block fell by 49.7 mW. The sign-off's drop fell by 0.81 points on VDD and
0.72 points on VSS, which leaves both rails above 3%, so the ``ir`` row stays
a ``tool:`` row with the new figures. The drop at the requirements' macro
powers rose by 0.20 and 0.64 points, still within 3%: it counts the macros at
the same powers before and after, and the gates and their buffers add cells
in the queue RAM row. The setup slack at FF and TT in ``func_full`` fell on
paths that are far from critical; the slow corner, which decides, rose by
8.8 ps. The mutant figure falls by the two masked mutants (finding 31).

Not run
=======

The rate-change runs with routed delays, the drop check and the whole
sign-off on R28 to R30; the clocks audit of S14, stopped once R31 was built,
whose tree is R29's. A bench with checks at the RAM wrappers, which would
catch the two masked mutants, was not written.
