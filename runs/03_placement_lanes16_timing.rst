Run 03: global and detailed placement at 16 lanes
=================================================

``do-3_1`` to ``do-3_5`` on the run 01 netlist with the scan enable tree of run
02, NUM_CORES 6. Timing was read with OpenSTA at ss_100C_1v60 (ideal clock,
placement parasitics), and ``scripts/congestion.tcl`` ran a global route on the
detailed placement.

.. code-block:: text

   [INFO RSZ-0038] Inserted 1073 buffers in 1231 nets.
   spares: 394 clusters (191 extra), 24649 um2, 3.01% of 819740 um2 cell area
   scan chain 0..7: 1614 flops each
   met1 45.06% 41 | met2 61.69% 85 | met3 26.86% 24 | met4 42.69% 13 | total 43.86%, overflow 163

==================  ========  ========  =========  ==========
Stage               WNS (ns)  TNS (ns)  Endpoints  Hold (ns)
==================  ========  ========  =========  ==========
global placement     -2.72     -99.01     106        +0.09
detailed placement   -2.24     -59.76      74        +0.09
==================  ========  ========  =========  ==========

The worst paths were single stages in the RTL: the 32-bit add after the
correlator's squarer (``result_power[31]``, -2.24 ns) and the partial-product
stage of the solver's three-stage multiplier (``low_ri[30]``, -1.71 ns). Tree
and repair do not recover 2 ns, so the fixes went into the RTL: a four-stage
multiplier with carry-save reduction, accumulators split with a registered
carry, a registered issue stage in the solve sequencer (d2027ee, 23b5ed6) and
the squarer in two registered stages (f4cdf5b).

Utilization by the specification's definition was 48.6% at global placement
against the 45% target, so the core is enlarged in the full pass.
The overflow of 163 sat at the mouth of the channel below the pilot RAM (32) and
on two tie nets of DL2's east face (33).
