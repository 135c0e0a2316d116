Run 10: detailed route, fill and GDS
====================================

``make route`` (10 threads, at most 30 passes) and ``make final`` on run 09's
global route. Detailed routing took 31 min 35 s.

=====  ==========
Pass   Violations
=====  ==========
0      26,380
1       8,604
2       7,568
3         863
4          55
5, 6        1
7           0
=====  ==========

.. code-block:: text

   Total wire length = 3083292 um.    met1 867117 | met2 1221549 | met3 482535 | met4 512091 | met5 0
   Total number of vias = 571042.
   [INFO ANT-0002] Found 188 net violations.
   [INFO ANT-0001] Found 205 pin violations.

The router left no marker and no signal wire on met5. Antenna violations are not
repaired after detailed routing (run 08), so 188 nets stay over the ratio, and
they are not only SRAM inputs: the worst is ``_00038_`` on met3 at
``place16282/A`` (ratio 931 against 400).

OpenSTA on ``6_final.odb`` with the flow's own SPEF at ss_100C_1v60 and
ff_n40C_1v95 (sign-off extracts its own; see the sign-off record):

===================================  ========  ========  =========  ==========  ===========
Stage                                WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)  Utilization
===================================  ========  ========  =========  ==========  ===========
global route (run 09)                 -0.15     -0.15     +0.13      901,886     46.8%
routed and extracted                  +0.45      0        +0.13      901,882     46.8%
===================================  ========  ========  =========  ==========  ===========

The same session shows slew above the 0.75 ns limit that repair did not see,
because the diodes came after it: the clock's root wire from the south pin to
the tree's first buffer (1.40 ns, two diodes on it) and a few data nets (1.05 to
1.23 ns). A clock buffer at the pin before the tree and ``repair_design`` after
the antenna repair are the planned fix.

The block holds 100,523 cells without fill and decap (901,882 um2), among them
3,665 antenna diodes, 1,848 hold delay cells and 1,720 clock buffers and dummy
loads. Utilization by the specification's definition is 46.8% against 45%; the
dummy loads and the diodes were not in run 06's estimate.
