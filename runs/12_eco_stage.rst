Run 12: ECO stage on run 10's routed database
==============================================

The post-route repair that run 11 asked for is a stage of its own, ``make eco``
(flow/eco_extract.tcl, flow/eco_repair.tcl and flow/eco_antenna.tcl). We
developed it on a copy of run 10's routed database (variant ``ecotest``, 6
threads), so that the full flow of the new RTL and floorplan could run beside
it. The stage extracts the routed wires, repairs slew, load and timing against
them, legalizes only the new and resized cells, routes the changed nets again,
and then treats the antenna violations.

Three faults showed on the way, each fixed in the scripts before the next try.

* ``detailed_placement`` failed its own check (DPL-0033): seven buffers of the
  placement's repair overlapped taps and diodes after resizing. They are FIRM,
  which the legalizer leaves in place, so a resized FIRM cell is now released
  to PLACED first. Every unchanged cell is LOCKED during legalization, so that
  its wires stay valid.
* ``detailed_route`` stopped on 109 nets with DRT-1010 (unsupported
  non-orthogonal wire), nets the ECO had not touched, such as a tie net of
  DL0. The extraction in the same session orders the wires and leaves virtual
  wires that the router rejects. Extraction now runs in a session of its own,
  before and after the repair, and the repair reads its SPEF.
* ``repair_antennas`` crashed with signal 11 in ``RepairAntennas::setDiodeLoc``,
  after the ECO's routing and also in a fresh session on run 10's untouched
  routed database. The stage now places a ``diode_2`` beside each violating
  gate pin itself (outside the keep-out for an SRAM pin), legalizes only the
  diodes, and routes their nets again, in two rounds at most.

.. code-block:: text

   [INFO RSZ-0034] Found 357 slew violations.
   [INFO RSZ-0036] Found 25 capacitance violations.
   [INFO RSZ-0039] Resized 284 instances.
   [INFO RSZ-0038] Inserted 81 buffers in 128 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco: 934 nets to route again
   [INFO DRT-0267] cpu time = 00:57:39, elapsed time = 00:13:29
   eco: antenna round 1, 188 nets over the ratio
   eco: 205 diodes on 188 nets
   [INFO DRT-0267] cpu time = 00:47:04, elapsed time = 00:09:52
   eco: antenna round 2, 25 nets over the ratio
   eco: 25 diodes on 25 nets
   [INFO DRT-0267] cpu time = 00:33:44, elapsed time = 00:06:39
   eco: 15 nets over the antenna ratio at the end, 230 diodes added

===============================  ================  ==============
Figure                           run 10 routed     after the stage
===============================  ================  ==============
Slew over 0.75 ns at ss (flow)   263 pins           not measured
Antenna nets over the ratio      188                15
Worst setup slack (flow, ss)     +0.45 ns           +0.45 ns
Worst hold slack (flow)          +0.13 ns           +0.13 ns
===============================  ================  ==============

The report of the 15 nets left names 14 SRAM input pins (eight on the pilot
and profile RAMs, six on the 8x1024 macros), a ``mux2_2`` and a ``buf_4``. The
worst side-area ratios are 10,393 to 11,130 against 400
on one layer, with the 0.06 um² gate area that our run-time LEF gives the SRAM
pins. One ``diode_2`` raises the limit to about 2,770, so a diode cannot repair
them, and the wire on that layer would have to be shortened instead. They stay
open.

The repair and the antenna rounds were run separately here: the antenna
rounds started from run 10's routed database, not from the repaired one, so
the two halves were each seen to work but not one after the other. Slew after
the stage was not extracted in this run. The full flow of run 13 runs the
whole stage in order.
