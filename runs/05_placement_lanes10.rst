Run 05: global placement at 10 lanes
====================================

``make synth floorplan place VARIANT=l10 LANES=10`` on the RTL of commit
f4cdf5b (the retimed solver and correlator), then OpenSTA at ss_100C_1v60 with placement
parasitics and the func mode of the SDC.

.. code-block:: text

   60431 2.52E+06 cells
   final |  0 |  6 |  0 |  0 |  0 | +0.0% | 0.106 | -42.4 | 0.0 | 0 | u_header_canceller.term_im[7]
   spares: 389 clusters (186 extra), 24336 um2, 3.00% of 810263 um2 cell area
   scan chain 0..7: 1656 or 1657 flops
   tns max -9.00
   wns max -0.83

The floorplan's wire-load timing met with 0.106 ns to spare. After global
placement every violating endpoint is in the first stage of the solver's
complex multiplier (``u_multiplier.piece_*``, 18 by 8 partial products built of
``fa_1`` and ``ha_1`` chains). Sizing during repair is expected to recover 0.83
ns, so the full pass starts from this RTL.

=================  ==========  ========  ========
Run                Cells       WNS (ns)  TNS (ns)
=================  ==========  ========  ========
03 (16 lanes)      66,758      -2.72     -99.01
05 (10 lanes)      60,431      -0.83      -9.00
=================  ==========  ========  ========

Utilization by the standard cells over the core less macros is 45.1% in the
flow's report, and more by the specification's definition, which also leaves
out keep-outs and channels.
