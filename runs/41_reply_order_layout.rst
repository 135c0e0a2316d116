Run 41: layout of the new reply order with run 40's fixes
=========================================================

The layout of commit 0f6c461 (the response generator without the flag that
could never be set) with the flow fixes that run 40 called for, in a clean
clone with an empty build folder, 10 threads. Each later flow commit went in
before make reached its stage, so every stage ran with the committed script
and its content stamp: the tree stage took the sink slew repair of gated
subtrees (commit 6cf9da8), the ECO stage its scan enable rule and box guides,
and the slew stage its 20% margin and buffer copies (commit 45c2e0b).

The tree stage moved three registers off nets of clock buffers, one of them
in a gated subtree, which run 40's rule did not look at:

.. code-block:: text

   clock tree: clknet_5_31_0_clk_core_root_regs at 0.491 ns of sink slew with sky130_fd_sc_hd__clkbuf_16, 1 registers moved to the leaves below
   clock tree: clknet_5_30_0_clk_core_root_regs at 0.467 ns of sink slew with sky130_fd_sc_hd__clkbuf_16, 1 registers moved to the leaves below
   clock tree: clknet_2_0__leaf_u_header_correlator.gated_clk at 0.459 ns of sink slew with sky130_fd_sc_hd__clkbuf_16, 1 registers moved to the leaves below

Detailed router crash in the ECO stage
--------------------------------------

The post-route ECO stage resized 25 cells (24 for slew on placement
estimates, one on the path to ``scan_out[7]``, +0.044 ns against the 0.1 ns
margin) and released one cell beside a tie. Of the 60 nets that it routed
again, the detailed router stopped on the incremental global route's guides
before any routing, twice from the same database:

.. code-block:: text

   [INFO DRT-0028]   Complete met5.
   /usr/include/c++/14/bits/stl_vector.h:1130: ... std::vector<...>::operator[](size_type) ...
   Signal 6 received
    7# drt::io::GuideProcessor::genGuides(drt::frNet*, std::vector<drt::frRect, ...>)

The database just before the detailed route, saved from a copy of the stage,
gave the same crash in a fresh session, so it lies in the guides, not in the
session. Guides over the three pins that no guide of their net reached did
not help. With the guides of all 60 nets removed, or of the last 30, the
router went on; with those of the first 30 removed it crashed, so the cause
is in the guides of one or more of the last 30 nets. These were not narrowed
further. The ECO stages now give each net that they route plain guides in
place of the incremental global route's (``flow/guides.tcl``): one gcell on
li1 over each pin and the gcells of the net's pin box on met1 to met4. On
the saved database the router then passed the guides and routed. This is a
workaround for a fault of the router, and the guides it gives can make the
ECO's routes longer than the global route's would be.

With box guides in every ECO stage, the post-route ECO's own 60 nets routed
to no violation, but the antenna rounds after it, with box guides for the
201 nets that got diodes, ended the router's 30 iterations at 925
violations and were still at about 900 in the second round when the run was
stopped. The incremental global route's guides had converged in the same
rounds in runs 36 to 40, so only the post-route ECO's own nets now take box
guides (commit dbb8a29), and the stage was run again from the routed
database.

Run again, the ECO stage routed its 60 nets to no violation, the antenna
rounds ended with 2 nets over the ratio and 240 diodes, as in run 40, and the
slew stage strengthened or copied 59 drivers (419 pins over its 0.60 ns
limit in the flow's extraction, the SRAM address and mask pins among them,
whose Liberty limit is 0.04 ns). The final stage then stopped in its report:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance wire17946/VPWR at location (330.737um, 478.415um).
   [ERROR PSM-0069] Check connectivity failed on VDD.
   Error: final_report.tcl, 61 PSM-0069

``wire17946`` is a ``sky130_fd_sc_hd__probec_p_8`` on ``net17946``, one of the
ECO's 60 nets. The ECO stage's resizer gave a wire buffer this cell, which
shares the buffer's footprint but is on the flow's dont-use list, and its
supply pin does not meet the row rail. The ECO stage must take the flow's
dont-use list before it repairs. That is the next change; it was not made or
run here, because the session ended first. Run 41 therefore has no final
layout, no A1 and no sign-off, and no figure of this commit's layout is
claimed.
