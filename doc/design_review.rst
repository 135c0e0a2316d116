Design review
=============

The specification was reviewed against the requirements before design work
began. Each finding was shown with a concrete failing case, and the
specification was fixed as the table says. A covering run marked planned has not been run yet. The
run names are those of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 7 30 8 31 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A delay-line read at the write address returns a sample already
       10,240 cycles old, so the wrapper flop, the subtraction and the output
       register put body sample 0 on ``body_out`` at 14,442 or later.
     - high
     - The read runs one slot ahead of the exit, the eight corrections are
       summed in the slot before, and the specification gives the pipeline
       cycle by cycle.
     - workload, ``body_latency_cycles`` on RTL and both netlists (planned)
   * - R2
     - Paths in slots 0 and 1 only leave slots 2 to 7 invalid at delay 0,
       with columns equal to slot 0's, so the third pivot is 0 and the
       divider divides by zero. This is the commonest channel.
     - high
     - An invalid slot gets a unit row and column with a zero right-hand
       side. A valid slot whose pivot falls below 1/16 of its diagonal is
       excluded from that solve and counted.
     - echoes, with 0, 1, 2, 7 and 8 valid slots and two paths 128 lags
       apart, and an assertion that the divisor is never zero (planned)
   * - R3
     - The profile RAM powers up at any value. With an average shift of 3, a
       lag at ``FFFF_FFFF`` stays above a 2^20 threshold for about 62
       frames, fills the slots and locks out the true paths. RTL with zeroed
       memories passes and gates fail.
     - high
     - A flag cleared by reset makes the first complete pass write each
       lag's power without a read. Every other memory is written before it
       is read.
     - gate-level simulation from random and all-ones starts, reset_mid
       (planned)
   * - R4
     - With eight steady paths above threshold, a new path 10 dB stronger
       never gets a slot, and its tail stays in body samples 0 to 199.
     - medium
     - With a full table, the strongest lag outside it replaces the weakest
       slot when it exceeds it by the configured margin, starting at gain
       zero.
     - full_table (planned)
   * - R5
     - The solver fits gains in the FFT block's scale. With a scale of half
       the header amplitude, half the tail remains and cancellation is about
       6 dB.
     - medium
     - The ``gain_scale`` register scales the canceller's copy of each gain.
       The integration notes derive its value.
     - gain_scale, with an FFT model scaling by a power of two other than
       one (planned)
   * - R6
     - An upstream block that is not reset holds its word through our reset.
       A reset at word 300 of a table packet makes word 301 a header, and a
       reset after pilot 60 writes pilots 61 to 127 to the wrong carriers.
     - high
     - After reset the decoder discards words up to and including the next
       ``last``, and discards and counts a pilot frame without 128 pilots or
       a packet whose length does not match its header. A reset cuts a
       response frame short without ``last``.
     - reset_mid, with an access in the first cycle after reset, and config
       (planned)
   * - R7
     - Change a with ``sdfxtp`` spares needs 32 cells or more. Flat
       synthesis keeps no net names, and an ECO would copy whole fan-in
       cones.
     - high
     - The spare flop is ``sedfxtp_1``, the tapped nets are kept by name,
       the selection reads only the drop term, and each change is counted on
       paper (25 and 5 cells).
     - CI netlist check of kept nets (planned), the count in the
       specification, section Respin
   * - R8
     - A solve ending at frame cycle 15,000 gives body samples 0 to 55 the
       old gains and 56 to 255 the new ones.
     - medium
     - The canceller takes the gains with the delay set at publication and
       holds both through sample 255.
     - late_solve (planned)
   * - R9
     - The idle port-1 inputs (``addr1``, ``clk1``, ``csb1``) face the
       block edge, reachable only from outside the macro, and about 41 tie
       inputs have no room. Routing leaves opens.
     - high
     - The core is inset 10 um from the die, and the tie nets run in that
       strip.
     - macro-input report, floorplan check script and the routed opens
       check (planned)
   * - R10
     - Forming the equations one entry at a time with a stall per term
       gives about 14,400 cycles for the solve, so ``response_cycles`` is
       about 44,700 and grows every frame.
     - medium
     - The equations are formed pilot by pilot into 36 independent sums, so
       the multiplier issues every cycle. The solve budget is 6,000 cycles.
     - workload, ``response_cycles`` (planned), backpressure for the
       stalled case (planned)
   * - R11
     - Each east macro has about 70 pins on its south face, and the channel
       under the header window also takes DL2's, about 102 nets. A 40 um
       channel has 58 met3 tracks.
     - medium
     - 60 um channels under the pilot and profile RAMs and 100 um under the
       header window, with rows for the capture flops at their mouths.
     - floorplan check script and global-route overflow at the channel
       mouths (planned)
   * - R12
     - The size check allows 1.5 times the cell ceiling of 76,000, so a
       netlist of 100,000 cells passes.
     - medium
     - None. The 38,000 figure is an estimate, and the ceiling only guards
       against gross error. ``LANES`` holds the planned size.
     - first synthesis cell count against 38,000 (planned)
