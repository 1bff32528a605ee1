==========================================
Verification Runs
==========================================

.. sectnum::

Coverage and mutants
====================

Run V01 ran ``signoff run --only coverage,mutants`` on the RTL of commit
9046300 with the bench of this landing. The figures before and after the new
bench scenarios are given in the table below.

==================================== ========= ========= ============ =========
Bench                                Lines     Branches  All mutants  Control
==================================== ========= ========= ============ =========
twelve runs as first written         99.65%    99.69%    26 of 30     19 of 20
with replay restarts, age boundary   99.65%    99.69%    27 of 30     19 of 20
==================================== ========= ========= ============ =========

The ``ring_age_boundary`` scenario, added for a surviving mutant, found a real
fault: a CONFIG write reached a flit's age limit one flit before its queue
enables. The arbiter now loads both together between flits. Three survivors
have no catching test. Survivor 6 (an occupancy bit of the ingress stuck at 0)
cannot change the comparison for any occupancy up to 128. Survivor 8 differs
only while a fabric reset closes the ports. Survivor 30 (a bit of the
arbiter's I/O free count) left every run's output unchanged, and no proof that
it is masked was made.

Rate-change netlist run
=======================

Run V02 ran ``tests/rate_change/run_rate_change.sh`` on the synthesized netlist
and on the global-route netlist of R09 with the kit's cell models, zero
delays. It made 100 changes each way under the sustained workload and sent
5,628 flits with no reference-model error. The worst gap was 26.0 half-rate
cycles (mean 18.8), the shortest pulse on the link root 370.35 ps, and the
longest clock stop 4.88 ns. It failed, as it should, with a PHY answering late,
with one corrupted half, and with a 100 ps glitch forced on the root.

Own checks
==========

Run V03 ran ``make checks`` on the global-route database of R09. Scan shift
passed on all 16 chains (13 of 630 flops, 618, 347 and 197), the four-state
reset run passed on the RTL, the synthesized and the global-route netlists,
the SLVT share was 22.0% of 83,380 cells, and equivalence to the RTL passed.
The clock-tree check failed on insertion delay, as the table below gives. Skew
met 60 ps everywhere.

=========== ================ ============== ==============
Mode        Link             Fabric         Ring
=========== ================ ============== ==============
func_full   462.6 ps, 24.2   208.0 ps, 13.3 415.8 ps, 13.4
func_half   447.7 ps, 24.2   208.0 ps, 13.3 415.8 ps, 13.4
=========== ================ ============== ==============

Each figure pair is the insertion delay and the skew. Each check was seen to
fail on a bad input with ``make checks-bad-inputs``.
