Run 40: first layout with the new reply order
=============================================

The first layout of the response generator's new reply order, in which a
status read that waits for the end of a copy no longer holds a waiting
response frame back. It ran at commit e7f15d8 from a clean clone with an empty
build folder, 10 threads. It reached a final layout and an A1, and its
sign-off and own checks found five faults, each fixed before run 41. Nothing
of this run is released.

Post-route ECO stage
--------------------

The ECO stage stopped in its setup repair. The flow's constraints leave
``scan_en`` free, so the repair also timed the scan enable and scan data paths
at the functional period, although scan shift runs at 40 ns. It went round one
scan enable endpoint for 60 passes and then the rebuffer failed:

.. code-block:: text

       2* | 0 | 1 | 0 | 0 | 0 | +0.0% | 0.092 | 0.0 | 0.0 | 62 | u_packet_decoder.table_write_data\[20\]$_DFFE_PP_/SCE
      60* | 0 | 1 | 0 | 0 | 0 | +0.0% | 0.092 | 0.0 | 0.0 | 62 | u_packet_decoder.table_write_data\[20\]$_DFFE_PP_/SCE
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'rebuffer18743/X' and net
   'net18742' at grid (748650, 1956150): found route to 1 pins, expected 10

The setup repair now holds ``scan_en`` low, as the functional mode does, and
the hold repair after it leaves ``scan_en`` free (commit b4f9b71). From the
same routed database the stage then found nothing to repair:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.

Sign-off and own checks
-----------------------

``signoff run signoff/channel_estimator.toml`` on this layout passed 28
checks and failed three:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 10 pins over; worst place16048/A 0.7754 ns (at most 0.75)
   FAIL  clocks       8 of 10 items passed
           fail slew/func/tt_025C_1v80: 278.41 ps (at most 150), u_response_generator.gain_real_q[4][15]$_DFFE_PP_/CLK
   ERROR rtl          0 of 1 items passed
           error run: nothing behind [[retimed]] changed in the random cycles
           (u_response_generator.u_word_fifo.storage[0][26], ... and 29 more)

The slew miss is a ``clkbuf_16`` net with six antenna diodes and eight other
loads. The flow's extraction gives its pins 0.650 ns, under the slew stage's
0.675 ns, and sign-off's extraction, with the PDK's rules and via
resistance, 0.775 ns. The stage now works to 0.60 ns, and a buffer that is
already at its largest size gets a copy on its input for the far half of its
sinks, where the stage used to hang a weaker ``buf_8`` behind it (commit
45c2e0b). On this run's ECO database the new stage copied ``place16050``
and strengthened 90 drivers.

The clock slew miss is a register that the tree builder hung on a net of
nine ``clkbuf_16`` loads inside the response generator's gated tree. The
tree stage moves such registers to a leaf below, but it looked only at the
ungated tree. It now takes every clock net that drives registers (commit
6cf9da8).

The rtl error is the one run 20 met on A1. The 32 flops behind the tied bits
of status word 0 change only when a reply or a response frame enters the
output buffer, and none did in 64 random runs of 20,000 cycles. A0 now takes
A1's 100,000.

The netlist also held a flop that could never be set. The RTL of this run
sent a reply whose snapshot was taken while a frame waited behind that frame
by a flag, but such a snapshot always falls in the frame's first cycle, when
the frame starts anyway. The flag is removed (commit 0f6c461), and the reply
order is unchanged.

A1 on this layout needed three fixes to ``eco/a1.tcl``, because synthesis
numbers its instances afresh and repair buffered two of the nets that the
script follows. It now finds the snapshot load gate and the reply's bit 31
gate by their pins and looks through buffers and delay cells. A1 then took
26 spare cells for change a and 11 for change b, with the XOR through li1
empty, and its contact report named 69 nets, against the 64 of the exception
list, which follows A0's routing.

The clock report's new read data hold line, with no output hold assumed, gave
DL0 at ff -0.012 ns (a lag of 0.073 ns behind ``clk0`` against 0.073 ns of
buffer and mux after ``dout0``). With the 0.30 ns that the simulation of the
kit's netlist supports, the worst line is +0.288 ns.

.. list-table:: Run 40 against run 39
   :header-rows: 1

   * - Figure
     - Run 39
     - Run 40
   * - setup slack at ss (sign-off)
     - +0.298 ns
     - +0.186 ns
   * - hold slack at ff (sign-off)
     - +0.074 ns
     - +0.095 ns
   * - synthesized cells
     - 63,343
     - 62,092
   * - power (estimate)
     - 85.647 mW
     - 85.828 mW
   * - slew pins over at ss / clock pins over at tt
     - 0 / 0
     - 10 / 2
