Run 02: global placement stalled on the scan enable net
=======================================================

``do-floorplan`` then ``do-3_3_place_gp`` on the run 01 netlist. The floorplan
reported ``scan swap: 12518 registers``. Global placement reached its
timing-driven pass and printed nothing more for 40 minutes:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     69335

The run was stopped. The scan swap had joined every SCE pin to the ``scan_en``
port, one net of 12,518 loads, and the placer's repair was working on it. The
largest functional net has 112 loads.

Fix: the swap leaves SCE open, and the stitch after global placement builds the
scan enable tree in chain order, one ``buf_4`` for each run of 32 flops at their
centroid and one ``buf_8`` for each chain. The next placement (run 03) finished
in 11 min 28 s.
