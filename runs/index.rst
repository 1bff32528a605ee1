==========================================
Frejus-FTX Runs
==========================================

.. sectnum::

Every run that decided something is listed in the table below, with a record of
its own. Timing is at the slow corner (SS, 0.63 V, 100 C) in ``func_full``
unless the record says otherwise. Runs up to the placement are taken with ideal
clocks, so hold figures there are only indicative.

Table of runs
=============

The runs are listed in the order they were made.

===== ========================== ============== ========= ========= ========= ========= ========= ===========
Run   Record                     Stage reached  WNS (ps)  TNS (ns)  Hold (ps) Overflow  DRC       Area (um2)
===== ========================== ============== ========= ========= ========= ========= ========= ===========
R01   trial_placement            placement      -82.9     -50.8     n/a       0         n/a       27,902
R02   trial_placement            placement      +29.2     0         +20.3     0         n/a       27,902
===== ========================== ============== ========= ========= ========= ========= ========= ===========
