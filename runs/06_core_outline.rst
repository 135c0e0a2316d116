Run 06: core outline for 45% and the east channels
==================================================

``make synth floorplan place`` in the base variant at 10 lanes (commit f4cdf5b
RTL), NUM_CORES 10, on a core enlarged for the utilization target, then the
floorplan check, a global route with the flow's layer adjustments and OpenSTA at
ss_100C_1v60.

Run 05 held 785,928 um2 of cells at global placement, 46.4% of the free area of
the first core (1,694,440 um2 once the SRAMs and their 4 um keep-outs are taken
off). Resize, the tree, setup and hold repair and antenna diodes were expected
to add about 9%, so 45% at the end needs about 1,904,000 um2 of free area. The
north row must stay flush with a core top 0.8 um above the 6.9 um global-route
grid, which gives a height of 2,469.76 um, and the width came to 1,563.08 um
(3,398 sites, the east edge on a gcell line).

==========================  ======================  ======================
Outline                     first core              enlarged core
==========================  ======================  ======================
die (um)                    1,545.14 x 2,398.00     1,583.32 x 2,487.76
core height over width      1.561                   1.580
free area (um2)             1,694,440               1,925,610
==========================  ======================  ======================

The first global route on the new core did not converge:

.. code-block:: text

   met1 37.43% 23 | met2 51.35% 24 | met3 19.30% 21 | met4 29.50% 2 | total 34.45%, overflow 70

Every overflowing gcell but one lay around the west corners of the profile and
pilot RAMs. The placer had put tracker logic inside the channels below both
macros and wired it across the profile RAM, for example
``u_delay_tracker.increment[10]`` at (1172, 1459) below the pilot RAM, driven
from (1168, 1028) below the profile RAM. Soft blockages now cover the four east
channels from each macro's west edge to the core edge, as they already did the
row channels, and the mouths stay open for the capture registers.

.. code-block:: text

   met1 38.59% 0 | met2 50.24% 0 | met3 16.79% 0 | met4 30.12% 0 | total 33.80%, overflow 0

=====================  ========  ========  ========  ==========  ===========
Placement              WNS (ns)  TNS (ns)  Overflow  Area (um2)  Utilization
=====================  ========  ========  ========  ==========  ===========
run 05, first core      -0.82     -8.62     -        785,928     46.4%
detailed, new core      -0.13     -0.19     70       821,781     42.7%
east channels blocked   +0.14      0         0       820,063     42.6%
=====================  ========  ========  ========  ==========  ===========

With the east channels blocked there are fewer 100 um squares of rows, so the
spares came to 350 clusters and 2.70% of cell area, inside the 2 to 4% that the
specification allows.
