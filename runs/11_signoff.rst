Run 11: first whole sign-off
============================

``signoff run signoff/channel_estimator.toml --out build/signoff_full`` on the
layout of run 10 (netlist from the RTL of commit f4cdf5b, flow of commit f68a543;
the design, bench and equivalence checks read the RTL of commit 1715c45, whose only
change rewrites one operand select of the solver as an if/else for Icarus), after the
scripted final step that ties the spares' supply pins (commit 54e07bf). A first start of the same run was lost when the shell
that had started it ended, after its grid check had failed:

.. code-block:: text

   FAIL  grid  6 of 7 items passed
         fail pins: 7000 supply pins are on no net of their kind (global_connect ties cells
         that were added late): spare_inv_5/VGND, spare_inv_5/VNB, ...

``global_connect`` passes over ``dont_touch`` cells, so the spares' supply pins
had stayed on no net although their rails abut the row rails. The spares are now
released from ``dont_touch`` around it, in ``flow/spares.tcl`` for the next
placement and in ``flow/final_supplies.tcl`` after the final stage for this
database (``supply pins on no net: 0``). The run was then started again.

.. code-block:: text

   PASS  lock, design, size, bench, coverage, structure, crossings, grid, macros, equiv,
         mutants, placement, parasitics, slack (36 of 36), corners, gatesim (24 of 24),
         exceptions, constrained, sdc, routing, power, ir
   FAIL  antenna      0 of 1 items passed
         fail nets: 188 nets break an antenna rule: _00038_ on met3 at place16282/A
         (ratio 931.07, at most 400.00), ...
   FAIL  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 478 pins over; worst clkbuf_0_clk_core/A 1.497 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 4 pins over; worst u_profile_ram.u_macro/dout0[11]
         34.2 fF (at most 27.56)
   FAIL  clocks       8 of 10 items passed
         fail slew/func/tt_025C_1v80: 191.87 ps (at most 150), u_gain_solver.pilot_im[14]$_DFFE_PP_/CLK
   FAIL  lvs          11 of 12 items passed
         fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, which
         belongs on layer 36/28, ...

Setup and hold close in both modes at every corner with sign-off's own
extraction. Static IR drop, with the met5 straps fed at their west and east ends
and each SRAM at 4 mW, is 0.12% on VDD and 0.11% on VSS; the SRAMs have typical
views only, so power and drop are estimates.

Of the 478 slew misses at ss_100C_1v60, 259 are antenna diodes and most others
repair buffers on the same nets: the diodes came after the last repair. The
clock's root wire from the south pin carries two diodes. The capacitance misses
are the dout0 pins of the profile and pilot RAMs, whose capture flops sit at
the channel mouths 30 to 40 um beyond the pin's limit. The fill layers are a
known fault of the flow's stock layer map. Each of these has its planned fix in
``signoff/pending``: an ECO stage on the routed database (antenna repair,
``repair_design``, a clock buffer at the pin, an incremental route) and a
run-time layer map for the fill.

DRC ran the kit's deck on the GDS for 50 minutes and found no marker; it fails
only its GDS-against-database item, on the same fill layers as LVS. The
comparison of the final netlist with the RTL (``rtl``) fails on 3 outputs, 7,886
register next states and 4 macro inputs, while ``equiv`` (final against
synthesized netlist) passes and every bench run passes on both netlists from
three random starts and all ones. We have not found the cause. The three
outputs are the ones gated with the unit reset, whose registers synthesis
merges across units, which is where we look first.

.. code-block:: text

   FAIL  rtl    3 of 6 items passed
         fail outputs: 3 of 62 outputs differ from the RTL: body_out_valid, pilot_in_ready,
         response_out_valid
   FAIL  drc    2 of 3 items passed
         fail gds/wires: 5 shapes of the database are missing from the GDS: met1 fill, ...
   PASS  goals  6 of 6 items passed

The run ended after 55 minutes:

.. code-block:: text

   FAIL  faults  2 of 5 items passed
         error spare_mux_removed: the command fails without the fault
         error scan_enable_miswired: the fault's build failed ... no scan flop found from scan_in[3]
         fail kept_net_without_reader: the command exited with 0 and did not print
         'FAIL u_delay_tracker.slot_drop[5]'
         note: the project is over 3 GB, so its copies lack 177 built files of over 1 MB
   ERROR record  runs/signoff.csv has no row for channel_estimator
   figures: synth_cells=60422 power_mw=84.028 setup_slack_ns=0.35731 hold_slack_ns=0.11896
   SIGNOFF FAIL channel_estimator (not signed off): 23 passed; failed: rtl, antenna, drc, lvs,
   clocks, electrical, faults, record

Three planted faults do not show yet. The spare fault cannot, while the clean
design fails the spare kit. The scan fault's copy lacks the placed database,
which it must name under ``needs``. The kept-net fault damages the netlist, but
the copy's check synthesizes again first (its stage stamps differ), so the
damage is gone when the check reads it. No ``runs/signoff.csv`` exists yet; it
is recorded once the open items are closed.
