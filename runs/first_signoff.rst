==========================================
First Routed Layouts and Sign-off
==========================================

.. sectnum::

Runs R13 and R14 took the block from synthesis to GDS and views with
``make views gds`` at 8 threads, and runs S01 and S02 ran the whole sign-off
command (``signoff run signoff/frejus_ftx.toml --record``) on them. Timing
figures of the flow are from its stage reports, one mode and corner a session
with parasitics extracted from the wires; the sign-off command's own figures
are given where they differ.

R13: first layout to GDS
========================

R13 built commit 913b1a8 (the RTL with the replay timeout, the row blockages
and M6 planning of run R12). The detailed route ended with no markers in its
twelfth iteration. The ECO stage changed 1,397 cells and rerouted 2,765 nets,
with no markers, and took hold at the fast corner from +9.3 to +14.4 ps. The
final stage report is summarized in the table below.

=============== =============== =============== ===============
Figure          func_full       func_half       scan
=============== =============== =============== ===============
Setup WNS       +2.7 ps         +2.7 ps         +486.8 ps
Hold WNS        +14.4 ps        +14.4 ps        +7.9 ps
Link insertion  381.3 ps        382.6 ps        426.6 ps
=============== =============== =============== ===============

The fabric and ring trees reached 193.5 and 318.4 ps. The block had 88,244
cells without taps and fillers, at 65.6% utilization.

S01: first whole sign-off
=========================

S01 ran on R13 with 8 jobs, beside a flow run, and took 2,719 s. Every check
passed or had nothing to judge but three, listed in the table below. The
other failures were pending rows whose items now passed (routing, DRC, LVS,
slack, clocks, parasitics, corners, equivalence, RTL, structure, gate-level
simulation, power, grid, macros, antenna and record), which the command asks
to remove.

============ ================================================================ ==================================
Check        Report line                                                      Action
============ ================================================================ ==================================
crossings    2 crossings with no [[crossing]] entry:                          listed in signoff/crossings.toml
             ``u_reset_ctrl.u_ring_reset_sync.stage_second`` to the link and   (commit 6084f69)
             fabric synchronizers of ``u_config``
electrical   16 ports meet logic with no buffer or pad between: scan_out[0]   port buffers on the scan outputs
             and 11 more                                                      (commit 578ef74)
ir           drop/VDD 19.969% (at most 3), 126 mV at u_queue_io_ram_1_1;      open, see below
             drop/VSS 19.767%, 125 mV at u_queue_io_ram_3_0
============ ================================================================ ==================================

The crossing came from the configuration copies that now outlive a ring reset:
each copy takes the ring domain's reset state through a synchronizer in its
own clock. The scan outputs are held at 0 by ``scan_mode`` in the functional
constraints, so the port buffering passed over them.

The recorded figures of S01 were a setup slack of 8.2 ps and a hold slack of
2.0 ps over every mode and corner, 264.9 mW on the sustained workload, and
1.16 m of wire.

IR drop
-------

The drop was read from the command's voltage files of S01. The half of the
cells nearest the sources drop less than 29.5 mV, 90% less than 53 mV and 99%
less than 83.5 mV, and 74% of the cells drop more than 3% (18.9 mV). The drop
rises from 30 to 45 mV in the bottom quarter of the block to 92 to 126 mV in
the queue RAM row. The replay RAMs drop at most 26.5 mV.

Two causes are read from these figures. The whole block draws 5.8 W/mm2, and
the M9 straps (0.8 um every 5.4 um a net) and the 0.24 um M8 mesh spread the
current of each 40 um bump point too thinly. And the queue RAMs keep a stack to
M9 on only one supply bar in four, which the grid took to clear the pin escapes
(run R10). A fix needs a grid with wider M8 and M9 straps, whose M8 must then
leave the rail stacks of the other net room, and a stack on every RAM supply
bar, judged against the routing of the row. It was not made in this run.

R14: clock trees at the link pins
=================================

R14 built commit 6084f69: the clock-tree stage now places the rate mux and
the link test mux at the link clock pins and builds the trees from BUFx12 and
BUFx16f alone (commit 9f7c8b1), and the scan outputs have port buffers. The
clock-tree stage ended at +1.5 ps setup on placement wires, and the global
route read a setup WNS of -26.4 ps (TNS -156.1 ps) after its repair; on the
routed wires the ECO stage started at -16.8 ps with all
scenes loaded, changed 2,371 cells and ended at +3.4 ps with no router
markers. The detailed route ended with no markers in its eleventh iteration.
The final stage report is summarized in the table below.

=============== =============== =============== ===============
Figure          func_full       func_half       scan
=============== =============== =============== ===============
Setup WNS       +1.2 ps         +1.2 ps         +202.7 ps
Hold WNS        +13.8 ps        +13.8 ps        +9.9 ps
Link insertion  310.2 ps        310.2 ps        406.1 ps
Fabric / ring   219.2 / 338.5   219.2 / 338.5   424.7 / 406.5
Skew, worst     20.0 ps         20.0 ps         20.1 ps
=============== =============== =============== ===============

The block had 89,641 cells without taps and fillers, at 65.9% utilization,
with 20.9% SLVT cells. The scan mode's insertion counts from ``clk_scan``
through the test multiplexers.

V05: the project's checks on R14
================================

``make checks`` on the final database of R14 passed every check, as the table
below gives.

===================== ==================================================================
Check                 Result
===================== ==================================================================
scan shift            16 chains, 9,369 flops, lengths 631 (13 chains), 626, 343, 197
four-state reset      RTL, synthesized and final netlists
SLVT share            20.9% of 89,641 cells, at most 32%
clock trees           link 310.2 ps, fabric 219.2 ps, ring 338.5 ps; skew 20.0, 11.9, 6.3 ps
equivalence           final netlist equals the RTL
rate change           100 changes each way, 5,628 flits, gap 26.0 of 48, pulse 370.35 ps
===================== ==================================================================

The macros were not early: the link macros' clock pins arrived 11.4 ps late to
0.8 ps early against the registers' mean, and the fabric macros 1.6 ps late to
5.4 ps early.

S02: whole sign-off on R14
==========================

S02 ran on R14 with 10 jobs and the pending list of commit bfd57fb, which kept
only the IR drop and the macro clocks. The crossings and the port buffers of
S01 passed. Two new misses and the IR drop remained, as the table below gives;
the run was stopped in its last timing audits once R15 was built, so its
clocks, constraint and exception checks have no result. Its IR drop was
20.055% on VDD and 19.806% on VSS, at the same RAMs as in S01.

============ ===================================================================== ====================================
Check        Report line                                                           Action
============ ===================================================================== ====================================
electrical   slew/func_full/SS: 24 pins over; worst _067715_/A 0.5007 ns (at most   repair_design with the scan controls
             0.32), on the scan-mode select of the link test mux, in every mode     freed in the ECO stage (d080717)
slack        setup/func_full/SS: -0.002656 ns, fab_io_data[208] to                  setup margin of the ECO doubled
             u_queue_io_ram_3_1.u_macro/wdata_in[16]; 1 of 22341 endpoints          (d080717)
============ ===================================================================== ====================================

The select net of the link test mux grew long when the clock-tree stage moved
the mux to the link pins, and an INVx1 drove it. The flow's repair passed over
it, because the scan controls are held by case analysis in every mode and
their nets carry no slew there, while the sign-off's slew check reads them.

R15: ECO with the scan controls freed
=====================================

R15 reran the ECO stage of R14 at commit d080717. The ECO stage's
repair_design found 3 slew violations with the scan controls freed, resized 3
cells and added 2 buffers; the stage changed 2,526 cells in all, with no router
markers. The final stage report is summarized in the table below.

=============== =============== =============== ===============
Figure          func_full       func_half       scan
=============== =============== =============== ===============
Setup WNS       +1.6 ps         +1.6 ps         +201.4 ps
Hold WNS        +13.8 ps        +13.8 ps        +5.4 ps
Link insertion  310.7 ps        310.7 ps        406.6 ps
Fabric / ring   219.9 / 338.6   219.9 / 338.6   425.4 / 406.6
Skew, worst     20.5 ps         20.5 ps         20.5 ps
=============== =============== =============== ===============

The block had 89,595 cells without taps and fillers, at 65.9% utilization,
with 21.0% SLVT cells.

V06: the project's checks on R15
================================

``make checks`` on the final database of R15 passed every check again: scan
shift through the same 16 chains, the four-state reset on the RTL, synthesized
and final netlists, 21.0% SLVT cells of 89,595, equivalence of the final
netlist to the RTL, the rate-change run (gap 26.0, pulse 370.35 ps), and the
clock trees at 310.7 ps link, 219.9 ps fabric and 338.6 ps ring insertion with
20.5, 13.0 and 7.2 ps of skew. The link macros' clocks arrived 11.8 ps late to
0.8 ps early against the registers' mean, and the fabric macros' 2.0 ps late
to 5.6 ps early.

S03: whole sign-off on R15
==========================

S03 ran on R15 with 8 jobs and the pending list of commit bfd57fb. The slew
misses of S02 were gone. One setup endpoint still missed, by 0.27 ps, as the
line below gives; it is now listed in signoff/pending::

    FAIL  slack        70 of 72 items passed, 1050 s
            fail setup/func_full/SS: -0.000265 ns (at least 0), fab_mem_data[291] to u_queue_mem_ram_0_0.u_macro/wdata_in[35]; 1 of 22341 endpoints miss, by 0.000265 ns in all

The worst paths of this kind run from a fabric data pin through its input
buffer, the ingress multiplexer and two to four BUFx2 hold buffers into the
RAM's write data pin. The hold buffers serve the RAM's 50 ps input hold, which
early macro clocks would have met instead (plan review finding 12). The rest
of S03 is given in the sign-off excerpts record.
