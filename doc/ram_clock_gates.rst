==========================================
Frejus-FTX RAM Clock Gates
==========================================

.. sectnum::

Each of the 44 clock pins of the 24 SRAM macros of Frejus-FTX is given its own
clock gate, the block's wrapper ``ftx_clock_gate`` around a kit ICG, in the
place of the leaf buffer that drives the pin today. Each read and replay gate
opens on the net that drives its macro's enable pin, each write gate on two
fabric registers of its queue, and ``scan_en`` opens every gate in the shift.
No register is added on any data path, so the idle-queue latency of 12 link
cycles is kept.

This document is a proposal, and nothing of it is built. No synthesis, layout,
simulation or timing run was made for it. Its figures are estimates from the
reports, netlist and DEF of the closed layout R23 and from the kit's Liberty
tables. The layout of release 1.2 (R26) keeps R23's placement and clock tree.

Gates and conditions
====================

The gates and the place where each condition is made are listed in the table
below.

==== ===== ====================== ======================================== ==============================================
Pin  Gates Clock                  Enable of the gate                       Made in
==== ===== ====================== ======================================== ==============================================
wclk 20    ``clk_fabric``, 800 ps ``ready & port_open`` of the queue       ``ftx_ingress`` and ``ftx_reset_ctrl``, both
                                                                           registers
rclk 20    link, 740.7 ps         ``lane_ren``, which drives ``ren_in``    ``ftx_window`` in stage A, from the arbiter's
           (1481.4 ps at half)                                             choice
clk  4     link                   ``ram_enable``, which drives ``ce_in``   ``ftx_replay``, from two registers
==== ===== ====================== ======================================== ==============================================

The RAM wrappers gain the gates (``u_wclk_gate``, ``u_rclk_gate``,
``u_clk_gate``) and a test input tied to ``scan_en``. ``ftx_reset_ctrl`` also
gives out its registered ``port_open``, and ``ftx_ingress`` gives out
``ready & port_open`` for its lanes. The block's ports do not change.

Enable budgets
==============

Place and cell of the gates
---------------------------

On R23 each macro clock pin has a leaf buffer of its own, a super-low-threshold
BUFx12 or BUFx16f that takes 28.1 to 35.0 ps at the pin's 25 fF. Each gate
takes that buffer's place, with its clock pin on the net that fed the buffer,
which is where the block's inferred gates stand (Frejus-FTX Block
Specification, section Link tree). The clock-tree stage finds these nets by
query. A gate fed one level higher, so that the macro pin kept R23's arrival,
would repeat run C03, which left the queue RAM clocks 44 ps early to 13 ps late
and the fabric setup at -91 ps.

There the enable's cost against today's macro pin is 0.95 times the leaf delay
plus the gate's enable setup less the macro's 50 ps, and the pin arrives later
by the gate's delay less the buffer's. The cells are compared in the table
below (SS, 30 ps clock slew, 27 fF, 40 ps data slew, output slew typical).

=================== ======== ======== ============ ===================== ===========
Cell                Clock to Enable   Enable cost  Macro pin later,      Output slew
                    output   setup                 SS / FF               (typical)
=================== ======== ======== ============ ===================== ===========
ICGx2_ASAP7_75t_L   87.4 ps  52.6 ps  29 to 36 ps  about 52 to 59 ps, SS 95.8 ps
ICGx5_ASAP7_75t_L   55.2 ps  52.9 ps  30 to 36 ps  21 to 29 / 8 to 12 ps 42.9 ps
ICGx5_ASAP7_75t_SL  45.5 ps  41.7 ps  18 to 25 ps  11 to 18 / 5 to 9 ps  38.7 ps
=================== ======== ======== ============ ===================== ===========

ICGx5_ASAP7_75t_SL is proposed at all 44 pins for its low cost and delay. It
replaces a super-low-threshold buffer, so the SLVT share does not change. The
clock-tree stage sizes the 44 instances and the later repairs keep them. The
library's exclusions stay unchanged, because 174 of R23's 932 clock gates are
DC variants and ICGx8DC is the kit's only x8 gate. The sign-off's 60 ps clock
slew does not apply at macro pins, where the views' 227 ps limit is met even by
ICGx2 (159.5 ps at SS). The write gates of a queue share one enable, so
synthesis must keep each wrapper's cell as an instance of its own.

Budgets
-------

The estimated setup slack of each enable with ICGx5_ASAP7_75t_SL is given in the
table below. For an enable that exists today it is the macro pin's slack on R23,
plus the delay of the cells that serve the macro pins alone, less the cost.

============================= ========= ========== ============ =========== ==============
Enable                        Period    Pin slack, Serving the  Cost        Slack at the
                                        R23        pins alone               gate
============================= ========= ========== ============ =========== ==============
write, ``ready & port_open``  800 ps    no path    none         n/a         about +500 ps
write, exact (not proposed)   800 ps    +12.9 ps   about 105 ps 18 to 25 ps +93 to +100 ps
read, ``lane_ren``            740.7 ps  +48.3 ps   about 25 ps  18 to 25 ps +48 to +55 ps
read, ``lane_ren``, half rate 1481.4 ps +766.8 ps  about 25 ps  18 to 25 ps about +770 ps
replay, ``ram_enable``        740.7 ps  +115.0 ps  none         18 to 25 ps +90 to +97 ps
============================= ========= ========== ============ =========== ==============

The registered write enable crosses up to 240 um from ``port_open`` and
arrives about 400 ps after the fabric edge, and the gate's early clock requires
it by about 900 ps. The read gate is the tightest, since its enable ends the
stage A loop 220 um away, and its slack rests on the hold repair leaving it
ahead of the ``ren_in`` hold buffer.

Write-gate enable
=================

The exact write condition (``lane_wen`` without ``fab_running``) still starts at
``fab_X_valid`` and ``fab_X_count``. The transaction layer shares ``fab_rst_n``
(Frejus-FTX Interface Specification, section Resets), so its valid register can
clear at once between edges. A fall inside the gate's setup and hold window
while a write is offered can leave the latch late and give ``wclk`` a short
pulse while the link side still reads that macro (same document, section Fabric
reset alone). No timing check or zero-delay run can show this case.

Two enables remove the term. One keeps the exact condition with an integration
rule that ``fab_X_valid`` and ``fab_X_count`` change only on ``clk_fabric``
edges, also when ``fab_rst_n`` asserts. The other, which is proposed, takes the
enable from the registers ``ready`` and ``port_open`` alone. It depends on
nothing outside the block, whereas the rule would bind the transaction layer's
reset, which no check of the block can see. It also removes the port-to-gate
paths and their 289 ps budget, so the timing views and the port timing of the
Frejus-FTX Integration Notes stay as they are. The write still takes place at
F0, so the latency is kept.

Its cost is a smaller saving, since a write gate is open in every cycle in which
its port is ready, idle cycles and unwritten lanes included. Run D11 counted it
on the workload run of release 1.2. ``ready & port_open`` is high at 81% of the
write edges of the I/O queue, 79% of the .mem queue and 100% of the .cache
queue, against 49 to 75% for the exact enables, so the macros would count
154.8 mW in place of 134.6 mW, and the registered enable gives up 20.2 of the
71.3 mW that gating saves. That loss is not small. The choice between the two
enables is therefore open: the integration rule keeps the whole saving at the
cost of a rule on the transaction layer's reset, and the registered enable
keeps the block independent of it.

Hazards
=======

The hazards of the change and the reason why each is safe are listed in the
table below.

========================= ============================================================== ======================
Hazard                    Why it is safe                                                 Covered by
========================= ============================================================== ======================
Held read data            A slot that waits for a stalled packer stays in the RAM        bench ``stall`` and
                          output, and ``rd_out`` is used only while ``replay_active`` is ``replay``, gate-level
                          1. The read and replay gates pass exactly the enabled edges,   runs
                          so no macro sees an edge with its enable low, on which the
                          kit's models give X.
Queue crossing            The write and the Gray pointer move on the same fabric edge,   bench ``latency`` and
                          and the read follows at +3, more than 1.4 ns later at full     ``workload``
                          rate. The gate moves ``wclk`` by 11 to 18 ps.
First and last edge       The gate latches its enable while the clock is low, so each    sign-off slack in
                          enabled edge gives a whole high phase. The setup is timed as a every mode and corner
                          clock gating check, and the hold (-18.7 ps at SS, -10.7 ps at
                          FF) needs no padding.
Rate change and half rate The read and replay enables come from link registers alone.    bench ``rate``, the
                          Between the legs the muxed clock is held low with every latch  rate-change netlist
                          open on a constant enable. A gate shortens the high phase at   runs
                          its pin by 2.1 ps at SS.
Resets                    ``lane_ren`` and ``ram_enable`` hold no reset term and close   bench ``reset_each``,
                          at the first link edge in reset. The write enable holds fabric ``reset_cross``,
                          registers alone and closes on the fabric edge that closes the  ``reset_min``, the
                          port. The gates hold no state, so the reset lengths stand.     four-state reset run
Scan                      ``scan_en`` drives each gate's ``SE``, so the gates are open   scan shift
                          in the shift, the only scan mode. ``scan_mode`` is not used,   simulation, floorplan
                          since the floorplan check admits only ``SE`` pins on the       check
                          shift-enable tree.
========================= ============================================================== ======================

Effect on the implementation
============================

The macro pins arrive 11 to 18 ps later at SS and 5 to 9 ps later at FF, and
the link tree stays below about 340 ps and 40 ps of skew, the fabric tree below
about 255 ps and 35 ps. No clock, case analysis or exception is added, since
each gating check comes from the gate's Liberty arcs. The sign-off leaves clock
gates out of the sinks from which the port budgets count, so the port skew does
not bind the write gates.

The later write clock gains 10 to 17 ps of setup at SS on ``wdata_in`` and
``waddr_in``, which close at +0.1 ps on R23, and costs 5 to 9 ps of hold at FF.
The hold at the fabric RAM inputs in scan mode then falls from +5.1 ps (+2.7 ps
on R26) to about -4 to 0 ps, so hold repair there is planned within the setup
that the later clock gains. The functional modes keep about +8 to +12 ps, and
``ren_in`` and ``ce_in`` keep about +12 and +30 ps. The enables need no hold
padding, because the gate's own hold is about 63 ps easier than the macro's.

Equivalence proves the gates as enables with ``scan_en`` at 0, between the
final netlist and the new RTL, and the frozen RTL cannot be compared with the
new one. The testbench needs no change, since it drives ``scan_en`` at 0 and
reaches no internal signal. A new RTL rule that every write meets an open gate
holds by construction and serves only to catch later edits.

What the change can achieve
===========================

The project's drop-budget check, which decides in the place of the sign-off's
drop check, counts each macro at the requirements' powers alone (1.5 mW for a
128x64 and 4 mW for a 256x256 macro), and gating does not change them. On R23
it fails at 3.11% on VDD at ``clkbuf_leaf_184__011695_``, the BUFx16f that
drives the read clock of ``u_queue_mem_ram_2_1`` (run D06), one of the buffers
that a gate replaces. On R26 it passes at 2.75% and 1.84% (run D09).

The sign-off counts each macro at its Liberty power plus the requirements'
figure, and the queue RAMs' views charge clock-pin energy on every edge, which
gating removes on the disabled edges. By the estimate of the record Static Drop
and the Power Grid, section Gating the macro clocks (run D07), the power on the
workload falls from 267.9 mW to 195.4 mW, and the worst drop in the project's
own analysis from 5.95% to 4.30% on VDD and from 5.97% to 4.54% on VSS on R23
(3.81% and 4.56% on R26). These stay above 3%, so no open check is expected to
pass after the change.

The change gives a lower power figure and a lower sign-off drop, to be weighed
against a rebuild or an ECO that reopens the fabric setup and the scan hold.
D07 leaves out the gates' own power and counts the exact write enables, so the
estimate must add both, with the figure that the drop-budget check is expected
to read at the gate that replaces its worst cell.

Verification
============

The runs and checks that cover the change are listed in the table below. Only
the first has been run (D11).

============================== ============================================================ ================
Run or check                   What it must show                                            Point
============================== ============================================================ ================
Workload run, enabled share    share of edges with ``ready & port_open`` high at each write write-gate
                               pin (run D11: 79 to 100%)                                    enable
Clock-tree and stage reports   each gate on the net of the buffer it replaces, hold met at  gate place,
                               FF at every macro input in all three modes                   hold
Insertion and skew check       within 380 ps and 60 ps in every domain and both rate modes  clock tree
Final netlist listing          44 separate ICGx5_ASAP7_75t_SL instances                     gate cell
Sign-off timing and electrical setup and hold met at the 44 gating checks and every macro   budgets, resets
                               pin, no path from a reset to an enable, slew within limits
Bench on the RTL               every run passes, ``idle_latency_cycles`` at 12              latency, hazards
Gate-level runs, equivalence   every run passes on both netlists, final netlist equal to    gated edge,
                               the new RTL, coverage and mutant bars hold                   testbench
Scan shift, floorplan check    every chain shifts, 44 more ``SE`` pins on the shift-enable  scan
                               tree and no other load
Rate-change netlist runs       no flit error, gaps within 48 half-rate cycles, phases at    rate change
                               the gated pins recorded
Drop checks                    drop-budget check and the sign-off's power and drop on the   achievement
                               gated layout against D06 and D07, with the gates' power
============================== ============================================================ ================

Open points
===========

The following points are not settled.

- Whether the clock-tree stage gives each gate the buffer's place without a
  rule of its own needs a trial of that stage.
- The current of an ICGx5 against the BUFx16f at the drop check's worst cell,
  the run time of the mutant analysis on a design of this size and what a macro
  does on a short clock pulse are not known.
- The route of delivery is open. As an ECO on the frozen RTL the change needs a
  sign-off configuration whose frozen table cannot keep the logic, placement or
  clock tree, and a rebuild from the patched copy reopens the fabric paths.
