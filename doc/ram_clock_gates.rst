==========================================
Frejus-FTX RAM Clock Gates
==========================================

.. sectnum::

Each of the 44 clock pins of the 24 SRAM macros of Frejus-FTX is driven through
a clock gate of its own, the block's wrapper ``ftx_ram_clock_gate`` around a kit
ICG. The read and replay gates open on the net that drives their macro's enable
pin. The write gates of a queue open on two fabric registers that every write of
that queue implies. ``scan_en`` opens every gate in the shift. No register is
added on any data path, so the idle-queue latency of 12 link cycles is kept.
Before the change the RAM clocks took an edge in every cycle, and only the
macros' enable pins decided whether anything happened.

Gates and conditions
====================

The gates and their enables are listed in the table below.

==== ===== ====================== ============================================ ===============================
Pin  Gates Clock                  Enable of the gate                           Made in
==== ===== ====================== ============================================ ===============================
wclk 20    ``clk_fabric``, 800 ps ``ready & write_open`` of the queue          ``ftx_ingress``, from ``ready``
                                                                               and the ``port_open`` register
                                                                               of ``ftx_reset_ctrl``
rclk 20    link, 740.7 ps         ``lane_ren``, which drives ``ren_in``        ``ftx_window``, stage A
           (1481.4 ps at half)
clk  4     link                   ``ram_enable``, which drives ``ce_in``       ``ftx_replay``
==== ===== ====================== ============================================ ===============================

The gates are ``u_wclk_gate`` and ``u_rclk_gate`` in ``ftx_queue_ram`` and
``u_clk_gate`` in ``ftx_replay_ram``. The RAM wrappers keep the macros' enable
pins on their old nets, so a macro still writes or reads only where its enable
is high. The block's ports do not change.

Write-gate enable
=================

A write needs ``fab_X_valid`` and ``fab_X_ready``, and ``fab_X_ready`` is
``ready & fab_port_open``. ``fab_port_open`` holds ``fab_running``, the output
of the fabric reset synchronizer, which falls at once when ``fab_rst_n``
asserts. An enable with that term can fall inside the gate's latch window and
give ``wclk`` a short pulse, and the exact enable also starts at the fabric port
with 360 ps of input delay (Frejus-FTX Design Review, findings 25 and 26). The
write gates therefore open on ``ready`` and on the ``port_open`` register alone,
which ``ftx_reset_ctrl`` gives out as ``fab_write_open``. Both change on fabric
edges only, and every write implies both. The rule ``write_gate_open`` in
``ftx_ingress`` checks that every lane write finds the enable high.

The cost is a smaller saving, since a write gate passes every edge on which its
queue is ready, idle cycles and unwritten lanes included. Under the workload
``ready & port_open`` is high at 81% of the write edges of the I/O queue, 79% of
the .mem queue and 100% of the .cache queue, against 49 to 75% for the exact
enables (run D11).

Place in the tree
=================

The clock-tree stage treats each gate as it treats the block's inferred gates.
The gate is a sink of the register tree at the leaf level, and one BUFx16f
behind it drives the macro pin, so that the tree balances each macro pin behind
its gate with the registers of its domain. The placer puts each gate within a
few micrometres of its pin. The later repairs size the gates (ICGx1 to ICGx5,
low and super-low threshold). The stage reports and ``make check-ram-gates``
give the cells, the distances and the slack at each gate; the figures of the
layout are in the record RAM Clock Gates of Frejus-FTX Runs.

Hazards
=======

The hazards of the change and the reason why each is safe are listed in the
table below.

========================= ============================================================== ======================
Hazard                    Why it is safe                                                 Covered by
========================= ============================================================== ======================
Held read data            A slot that waits for a stalled packer stays in the RAM        bench ``stall`` and
                          output, and the window reads that lane again only once the     ``replay``, gate-level
                          slot has landed. The read and replay gates pass exactly the    runs
                          enabled edges, so the output holds in between.
Queue crossing            The write and the Gray pointer move on the same fabric edge,   bench ``latency`` and
                          and the read follows at +3, more than 1.4 ns later at full     ``workload``
                          rate. The gate and its buffer stand in the place of the leaf
                          buffer, so the macro pin keeps its arrival.
First and last edge       The gate latches its enable while the clock is low, so each    sign-off slack in
                          edge it passes is a whole high phase. The setup and hold are   every mode and corner,
                          timed as clock gating checks.                                  ``make check-ram-gates``
Write-gate enable at a    The enable comes from two registers, so it changes on fabric   rule ``write_gate_open``,
fabric reset              edges only. A write offered as ``fab_rst_n`` asserts meets an  bench ``reset_each``,
                          open gate, and its fate at the macro and at the write          ``reset_cross``
                          pointers is as before the change (Frejus-FTX Design Review,
                          finding 28).
Rate change and half rate The read and replay enables come from link registers alone.    bench ``rate``, the
                          Between the legs the muxed clock is held low with every latch  rate-change netlist
                          open on a constant enable.                                     runs
Resets                    ``lane_ren`` and ``ram_enable`` close at the first link edge   bench ``reset_each``,
                          in reset, the write enable at the fabric edge that closes the  ``reset_cross``,
                          port. The gates hold no state, so the reset lengths stand.     ``reset_min``, the
                                                                                         four-state reset run
Scan                      The scan stage connects each gate's ``SE`` to ``scan_en``, as  scan shift
                          for every other gate, so the gates are open in the shift, the  simulation, floorplan
                          only scan mode.                                                check
========================= ============================================================== ======================

Verification
============

Equivalence proves the gates as enables with ``scan_en`` at 0, between the final
netlist and the RTL. The testbench reaches no internal signal, so two faults of
the change cannot be seen at the ports: a gate's enable held high, or a macro's
enable pin held high behind its gate, each of which the other enable masks.
They remain as surviving mutants. The runs that cover the change are listed in
the record RAM Clock Gates of Frejus-FTX Runs.
