Run 21: hand-off views of runs 18 and 20
========================================

.. note::

   The commit that this record names (4916ff5) was lost with the machine
   that made the run, before it reached the repository. The working files
   were recovered from that machine's checkout and committed as fd82199 to
   6359d26. Nothing here could be compared with the lost commit.

``make views`` on run 18's final layout (A0) and ``make views-a1`` on run 20's
(A1), with the view scripts of commit 4916ff5, each with ``VIEW_RESULTS``
pointing at the layout of that run, which was only read. Each build wrote
the GDS, the abstract LEF, both netlists, SPEF and Liberty at ss, tt and ff
and the SDC of ``func`` and ``shift``, then read every view back. A0 took 23.7
minutes and A1 23.2 minutes, one OpenROAD session at a time.

Abstract LEF
------------

OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` gave the pins where
the pin script put them and the met5 straps as the VDD and VSS pins (90 and
91 straps). Its obstruction, though, covered every layer from nwell to met5
with one rectangle, which hides the signal pins and the supply straps from a
router at the top, and which stopped short of the die:

.. code-block:: text

   LAYER met5 ;
    RECT  0 0 1639.375 2479.95 ;

``flow/view_lef.tcl`` keeps the stock pins and writes its own obstruction: li1
to met4 over the whole die, 1,645.42 by 2,487.76 um, less one routing pitch
around each signal pin on its own layer, and nothing on met5. The LEF of run
20 is identical to that of run 18.

Timing models
-------------

Three things in the models were checked on run 18 before the script was
settled.

With the constraints' ``clkbuf_4`` on ``clk_core``, the model's clock insertion
delay at ss was 4.700 ns (min) and 5.524 ns (max). Without it, 4.619 and
5.442 ns. In flat timing the driver added 0.050 ns of its own and 0.035 ns to
the root buffer through its slew. The chip tree counts its own driver, so the
models are written without this one. The data inputs keep their ``buf_2``,
which adds 0.024 ns on ``sample_in_data[0]`` at ss. Without it the hold
figure of that pin rose from 3.314 to 3.361 ns.

The functional reading of the constraints ties ``scan_en`` to 0, and its
model had no arc on ``scan_en`` at all. The models are therefore written from
the flow's reading, which leaves ``scan_en`` free, and ``scan_en`` then gets
setup and hold (1.793 and 2.682 ns at ss).

A session with two corners loaded gave its fast model the slow corner's
clock-to-output. The checks and the clock insertion delay were right:

================================  ===============  ===============
ff_n40C_1v95 model                Clock insertion  Clock to output
                                  min (ns)         at 10 fF (ns)
================================  ===============  ===============
ss and ff in one session          1.719            6.255 to 10.884
ff alone                          1.719            2.286 to 3.885
================================  ===============  ===============

The stock model also listed VDD and VSS as signal inputs. The script turns
them into ``pg_pin`` groups with a ``voltage_map``.

Parasitics
----------

The PDK holds three sets of OpenRCX rules for sky130A in
``libs.tech/openlane`` (min, nom and max, each as ``.calibre``, ``.magic``
and ``.spef_extractor``), and the platform has one, ``rcx_patterns.rules``,
which the flow's own ``6_final.spef`` comes from. The views take the
``.calibre`` sets, max at ss, nom at tt and min at ff, with the cut
resistances of the PDK's nominal tech LEF, because the platform's tech LEF
gives the vias none. All six SPEF files are the same as the sign-off
extraction of their run, line for line, apart from the date.

Read back
---------

=================================  ===========================  ===========================
View                               A0, run 18                   A1, run 20
=================================  ===========================  ===========================
GDS (KLayout)                      one top cell, 9 SRAMs        the same, with 322,487
                                   merged, fill on met1 to      fill shapes
                                   met4 (323,608 shapes), none
                                   on met5
LEF (OpenROAD)                     124 west pins on met3 and    identical file
                                   19 south pins on met2 in
                                   the planned order, straps
                                   only on met5
Liberty (OpenROAD), each corner    setup and hold on 72         within 0.01 ns of A0
                                   inputs, clock-to-output on
                                   70 outputs, clock tree path
                                   on ``clk_core``
Netlist with supply pins (Yosys)   290,089 cells, 145 port      290,089 cells, 145 port
                                   bits                         bits
Netlist, SDC, SPEF (OpenROAD)      78,068 instances linked      78,068 instances linked
func, setup at ss                  +0.322 ns                    -0.747 ns (TNS -2.665 ns)
func, hold at ff                   +0.081 ns                    +0.081 ns
shift, setup at ss                 +15.157 ns                   +15.157 ns
shift, hold at ff                  +0.081 ns                    +0.081 ns
=================================  ===========================  ===========================

The timing matches each run's sign-off, although the written SDC counts the
port budgets from a register chosen over all three corners
(``u_gain_solver.ring_sum_im[5][1]`` in A0, ``ring_sum_re[10][7]`` in A1),
where sign-off picks one in each corner's session. The plain netlist is the
flow's ``6_final.v`` plus the 3,062 antenna diodes, which the flow's netlist
leaves out. The timing of A0 reports 3,773 drivers without parasitics, and
every one of them was traced: none drives a load (unused adder outputs,
clock-tree load cells and the unloaded ``sticky_status_bit`` buffer). A1
reports 3,742, which were not traced. The eight scan chains of both netlists hold 1,667 flops (chains 0 to
2) and 1,666 flops (chains 3 to 7).

The read-back checks were each seen to fail once on a bad input: the LEF
check on a copy with ``sample_in_data[3]`` and ``[4]`` swapped, the Liberty
check on a copy without the setup arc of ``rst_n``, and the GDS check on an
SRAM macro's GDS (8 failures).

Not checked
-----------

- No top-level tool has placed or routed against the LEF, so pin access with
  the cut-outs is untested.
- The Liberty models were checked for their arcs, not against flat timing of
  a top level. Their ``area`` is the cell area (2,784,889.5 um²), not the die.
- The netlist with supply pins was parsed, not run through LVS.
- The GDS is the flow's final GDS, which sign-off checked. It was not
  checked again.
- The IR-drop figure that the integration notes quote was computed with the
  east feed of every strap at x = 1,605.12 to 1,607.70 um, 27.6 um short of
  the strap's end, because the feed list in the sign-off configurations was
  written from an earlier, narrower core.
