Run 07: clock tree and repair
=============================

``make cts`` on run 06's placement, 2 min 38 s. The SRAM clock pins are taken
off ``clk_core`` before the tree and each is put on the nearest leaf of the
ungated register tree afterwards, 43 to 120 um from the leaf buffer. The SDC is
read again after ``set ::clock_tree_built 1`` and timing is repaired.

.. code-block:: text

   [INFO RSZ-0094] Found 7 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 5 buffers.   [INFO RSZ-0051] Resized 5 instances: 5 up
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1891 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1715 hold buffers.

The warning refers to the 0.05 ns setup margin; the worst slack is +0.02 ns.

===============================  ===============  ===============
SRAM ``clk0`` against the mean   ss_100C_1v60     ff_n40C_1v95
===============================  ===============  ===============
register mean                    5.451 ns         2.108 ns
SRAMs                            5.520 to 5.727   2.163 to 2.243
latest SRAM minus mean           +0.28 ns         +0.14 ns
===============================  ===============  ===============

=====================================  ========  ========  =========  ==========  ===========
Stage                                  WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)  Utilization
=====================================  ========  ========  =========  ==========  ===========
detailed placement, ideal clock         +0.14      0        +0.10      820,063     42.6%
after the tree and repair, propagated   +0.02      0        +0.15      887,044     46.1%
=====================================  ========  ========  =========  ==========  ===========

The tree (1,458 clock buffers and 1,181 dummy loads) and the hold buffers added
more than run 06 expected, so utilization is already 46.1% before routing.
