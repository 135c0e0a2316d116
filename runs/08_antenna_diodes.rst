Run 08: global route and antenna diodes
=======================================

``make grt`` on run 07's tree, 13 min 39 s until it stopped. Global routing
converged and repair at global-route parasitics was small, but the stock antenna
repair stopped the stage:

.. code-block:: text

   met1 40.30% 0 | met2 51.29% 0 | met3 19.69% 0 | met4 33.89% 0 | total 36.06%, overflow 0
   [INFO RSZ-0032] Inserted 156 hold buffers.
   [INFO GRT-0012] Found 602 antenna violations.
   [INFO GRT-0302] Inserted 66 jumpers for 63 nets.
   [INFO GRT-0012] Found 546 antenna violations.
   [ERROR DPL-0036] Detailed placement failed.

Most violations are on nets into SRAM inputs, whose run-time LEF gives an
antenna gate area of only 0.06 um2, so a diode must sit next to the pin. The
pins on the east macros' south faces lie up to 480 um inside the blocked
channels, where the legalizer admits only buffers, and two diodes found no site.

Fix: the soft blockages are removed before global routing (they only steer the
global placer), the stock repair is skipped and ``flow/antenna.tcl`` repairs
once with a 30% ratio margin. The repair after detailed routing is skipped too,
because it costs another full detailed route; any violation left is reported by
``check_antennas`` and by sign-off. No database was written by this run.
