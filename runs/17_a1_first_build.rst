Run 17: first build of the A1 respin on run 16's layout
=======================================================

``make a1`` with the script of commit 21deece (and the final step of commit b95efe9): the patched RTL (``eco/rtl.patch``) synthesised
in variant ``a1``, then ``eco/a1.tcl`` on a copy of run 16's final database,
the final report and the GDS. This is the first time the respin was built.

The script found every kept net of the specification's Respin section in the
routed database and took 25 spares for change a and 9 for change b, all from
A0's clusters, each under the limit of 30. Change b needs 4 cells more than
the specification first planned, because A0 has no snapshot flop for the
constant bit 63 (the specification now says so). The spares lie 42 to 247 um
from the pins they serve.

.. code-block:: text

   A1: spare_mux2_348       mux2                  67.5 um from its loads
   A1: spare_mux2_135       mux2                 246.5 um from its loads
   A1: change a takes 25 spare cells, change b 9
   A1: 323611 fill shapes removed, 83 nets to route again
   [INFO DRT-0199]   Number of violations = 443.
   [INFO DRT-0199]   Number of violations = 0.
   A1: 8 nets over the antenna ratio
   [INFO PSM-0040] All shapes on net VDD are connected.

Detailed routing of the 83 nets converged in four passes (443, 72, 61, 0
markers) in 8 minutes. Eight of the rerouted nets break the antenna rule at
spare inputs, 448 to 2,381 against a ratio of 400, because the spare gates
have small inputs and the new wires run up to 250 um. A metal-only revision
can't add a diode. Layer jumpers (``repair_antennas -jumper_only``) were tried
on a trial build from run 15's layout: on a routed database the repair worked
on all of the block's nets, and the detailed route then stopped with DRT-1231.
A second trial restricted the rerouted nets to met3 and met4, and its detailed
route was still at 1,729 markers after three passes, so it was stopped.

The XOR of the two GDS files below mcon (``scripts/gds_xor.py``) is not empty:

.. code-block:: text

   PASS 67/16: 588026 and 588026 shapes, 0 differ
   FAIL 67/20: 11304370 and 11304398 shapes, 22 differ
     first difference within (660635,1259785;1056310,1661495)
   gds_xor: FAIL, 1 of 32 layers below mcon differ

Every other layer below mcon is equal, fill and cell layers included. The 22
differences are on li1 inside the area of the spares that the change uses,
which is the weakness that the li1 check of A0 could not rule out: a via that
lands on a cell pin where A0 had none brings an li1 enclosure, and here it
reaches past the pin. The script was seen to fail on a bad input first (run 15's
GDS against run 16's, 15 of 32 layers differ), and to pass on a GDS against
itself.

Not run: A1's sign-off (``signoff run signoff/channel_estimator_a1.toml``) and
the three B-stepping cases on the A1 netlist. The cases pass on the patched RTL
in a Verilator build outside sign-off (testbench README).

Open for A1: the 8 antenna nets and the 22 li1 shapes. Both come from the new
connections. Candidates are spares chosen by wire length per layer rather than
by distance alone, and pin access restricted to the access points of A0's
tie connections, so that no new li1 enclosure is drawn.
