Design review
=============

The specification was reviewed against the requirements before design work
began. Each finding was shown with a concrete failing case, and the
specification was fixed as the table says. The run names are those of the
testbench and of the run records. All twelve testbench runs pass on the RTL
at 10 lanes. They play the twelve cases, two runs pairing full_table with
direct_path and backpressure with long_stall, and the directed tests
framing_errors, reset_alone and status_stream, the last two in one run. Line
coverage of 99.9%, branch coverage of 99.5% and the last mutant run of sign-
off, which killed 29 of 30 mutants in its full set and 18 of 20 in its
control set, were measured before direct_path and long_stall were added. A
covering run marked planned has not been run yet, which is the case for
every gate-level simulation and every check on the routed layout. Findings
R13 to R16 came after the design work, on the specification as it then
stood. Findings R18 to R22 came from a second review of the respin alone,
after change a was moved ahead of the ``slot_drop`` register. That review
also proved that gating the drop term ahead of the register gives the same
drops as gating it behind, for any input sequence and any reset, with the
clock gate taken as the plain clock. Finding R23 came from a third review,
of the miss flop written at publications only. Findings R24 to R29 came from
a review of the clock balance step after the tree (specification section
Clock skew), on the tree of run 36. R24, R25, R27 and R29 are fixed in the
step, and the tree stage then gave run 37's database bit for bit (run 39).
R26 and R28 are not fixed, because their fixes would change A0's tree.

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
     - every testbench run holds ``body_latency_cycles`` to 10,240 and passes
       on RTL, and on the synthesized and final netlists from three random
       starts and all ones (run 11, gatesim)
   * - R2
     - Paths in slots 0 and 1 only leave slots 2 to 7 invalid at delay 0,
       with columns equal to slot 0's, so the third pivot is 0 and the
       divider divides by zero. This is the commonest channel.
     - high
     - An invalid slot gets a unit row and column with a zero right-hand
       side. A valid slot whose pivot falls below 1/16 of its diagonal is
       excluded from that solve and counted.
     - echoes (0, 1, 2, 7 and 8 valid slots, two paths 130 lags apart),
       config and exclusion (a slot excluded for its pivot), with an
       assertion that the divisor is at least 4,096, pass on RTL
   * - R3
     - The profile RAM powers up at any value. With an average shift of 3, a
       lag at ``FFFF_FFFF`` stays above a 2^20 threshold for about 62
       frames, fills the slots and locks out the true paths. RTL with zeroed
       memories passes and gates fail.
     - high
     - A flag cleared by reset makes the first complete pass write each
       lag's power without a read. Every other memory is written before it
       is read.
     - reset_mid passes on RTL, and every run passes in gate-level
       simulation from three random starts and all ones (run 11, gatesim)
   * - R4
     - With eight steady paths above threshold, a new path 10 dB stronger
       never gets a slot, and its tail stays in body samples 0 to 199.
     - medium
     - With a full table, the strongest lag outside it replaces the weakest
       slot when it exceeds it by the configured margin, starting at gain
       zero.
     - full_table and replacement pass on RTL
   * - R5
     - The solver fits gains in the FFT block's scale. With a scale of half
       the header amplitude, half the tail remains and cancellation is about
       6 dB.
     - medium
     - The ``gain_scale`` register scales the canceller's copy of each gain.
       The integration notes derive its value.
     - gain_scale, with pilots at K = 2^11 and the matching gain scale,
       passes on RTL
   * - R6
     - An upstream block that is not reset holds its word through our reset.
       A reset at word 300 of a table packet makes word 301 a header, and a
       reset after pilot 60 writes pilots 61 to 127 to the wrong carriers.
     - high
     - After reset the decoder discards words up to and including the next
       ``last``, and discards and counts a pilot frame without 128 pilots or
       a packet whose length does not match its header. A reset cuts a
       response frame short without ``last``.
     - reset_mid and reset_alone, with an access in the first cycle after
       reset, and config pass on RTL
   * - R7
     - Change a with ``sdfxtp`` spares needs 32 cells or more. Flat
       synthesis keeps no net names, and an ECO would copy whole fan-in
       cones.
     - high
     - The spare flop is ``sedfxtp_1``, the tapped nets are kept by name,
       the selection reads only the drop term, and each change is counted on
       paper (25 and 5 cells).
     - the count in the specification, section Respin, and the CI check of
       kept nets on the synthesized netlist (``make check-kept``). The
       respin itself has not been tried
   * - R8
     - A solve ending at frame cycle 15,000 gives body samples 0 to 55 the
       old gains and 56 to 255 the new ones.
     - medium
     - The canceller takes the gains with the delay set at publication and
       holds both through sample 255.
     - late_solve passes on RTL
   * - R9
     - The idle port-1 inputs (``addr1``, ``clk1``, ``csb1``) face the
       block edge, reachable only from outside the macro, and about 41 tie
       inputs have no room. Routing leaves opens.
     - high
     - The core is inset 8.16 to 10.12 um from the die, and the tie
       nets run in that strip.
     - the macro-input report on the first floorplan, placed at 16 lanes as
       in run 03, found 377 macro input pins, none unconnected, the closest
       face about 9.7 um from the die edge. On the enlarged core the routed
       layout has no open (run 11, routing)
   * - R10
     - Forming the equations one entry at a time with a stall per term
       gives about 14,400 cycles for the solve, so ``response_cycles`` is
       about 44,700 and grows every frame.
     - medium
     - The equations are formed pilot by pilot into 36 independent sums, so
       the multiplier issues every cycle. The solve budget is 6,000 cycles,
       and the solver's unit simulation took 5,093.
     - ``response_cycles`` is at most 35,346 (echoes, full_table,
       replacement) and 35,138 in workload, and backpressure passes, all on
       RTL
   * - R11
     - Each east macro has about 70 pins on its south face, and the channel
       under the header window also takes DL2's, about 102 nets. A 40 um
       channel has 58 met3 tracks.
     - medium
     - 60 um channels under the pilot and profile RAMs and 100 um under the
       header window, with rows for the capture flops at their mouths.
     - the global route after run 03's placement overflowed by 163, with 32
       at the mouth of the channel below the pilot RAM and 33 on two tie nets
       of DL2's east face. On the enlarged core, with soft blockages over the
       east channels during placement, the global route had no overflow
       (runs 06 and 09)
   * - R12
     - The size check allows 1.5 times the cell ceiling of 76,000, so a
       netlist of 100,000 cells passes.
     - medium
     - None. The 38,000 figure is an estimate, and the ceiling only guards
       against gross error. ``LANES`` was to hold the planned size, but the
       gain solver alone is about 38,000 cells, so no lane count reaches it.
       ``LANES`` is 10, the nearest, and the planned size is not met.
     - run 01, 66,758 cells at 16 lanes with 38,485 in the gain solver, and
       run 05, 60,431 cells at 10 lanes, both within the ceiling of 76,000
   * - R13
     - The equalizer holds ``response_out_ready`` low for 8,000 cycles during
       response *n*. The response then runs past the last pilot of frame
       *n* + 1, whose solve would read the single-port phasor table while
       the response still reads it.
     - high
     - Solve *n* + 1 starts only after the last phasor read of response *n*,
       and while both pilot banks are held the decoder keeps the next pilot
       frame's first word, so ``pilot_in_ready`` falls. The specification
       states both and derives how much back-pressure a frame takes.
     - long_stall, with 10,000 and 8,000 cycles of back-pressure in two
       responses and every word checked, passes on RTL
   * - R14
     - A direct path at delay 0 leaves 165/255 of its amplitude at lag 255,
       because the header repeats with period 255. With seven weaker echoes,
       the alias takes a slot and shuts out the weakest real path.
     - high
     - Lag 255's sums are corrected by 10,603 / 2^14 of lag 0's, saturated
       to 20 bits, before the squarer.
     - direct_path passes on RTL. With the correlator and the model as they
       were before the correction, lag 255 takes a slot and the case fails
   * - R15
     - After any reset the decoder discards words up to the next ``last``,
       also when the sender was idle. A sender that does not know this loses
       its first packet, such as the phasor table at power-up or a status
       read that is never answered.
     - high
     - After every reset the sender opens with a one-word flush packet, a
       register write of no registers with ``last`` high, which the decoder
       drops and which is harmless if it arrives after the discard.
     - reset_alone, with an idle reset followed by the flush and a status
       read in the first cycles allowed, and a status read without the flush
       that must go unanswered, and reset_mid for resets inside packets, pass
       on RTL
   * - R16
     - In respin change a, a path that replaces another in step 3 inherits
       its miss flop when the old path was in its first miss. The new path
       is then dropped after a single frame below the threshold.
     - medium
     - The tracker keeps each slot's load strobe (``slot_load[7:0]``) by
       name, and the miss flop takes ``slot_drop & ~slot_load``. Change a
       stays at 25 spare cells.
     - the count in the specification, section Respin, and the CI check of
       kept nets. The planned test "replacement on a first miss" has not been
       run, because A1 is not built
   * - R17
     - The respin cuts each slot's drop term from the selection logic. If A0
       routes that net on li1 between two neighbouring cells, the wire stays
       in A1, which keeps li1, and the new hold gate's output is shorted to
       the old driver.
     - high
     - Signals are routed on met1 to met4 only (``MIN_ROUTING_LAYER`` is
       met1), so li1 carries only the cells' own shapes and the via landings
       on their pins. The project's li1 check reads the routed DEF and fails
       on any li1 wire segment of a kept net or a net on a spare's pin.
     - ``make check-li1``: run 10's routed layout has no li1 wire segment in
       any of its 74,685 nets; a planted fault that moves solve_busy to li1
       fails it
   * - R18
     - Respin change b sets its flag on ``pilot_start & solve_busy``, but
       ``solve_busy`` rises only when a solve starts. A pilot frame that
       starts while the previous frame's solve still waits behind a response
       (first word at cycle 4,996, solve from cycle 35,238) or just before it
       starts (back-to-back frames, ``pilot_start`` one cycle ahead) leaves
       the flag at 0. The reference model used the same rule.
     - high
     - The flag is set when a pilot frame starts while the other pilot bank
       is still held (``bank_held_q[~fill_bank_q]``), which it is from the
       previous frame's last word until its solve commits. One more
       ``mux2_2`` selects the held flag, so change b takes 10 cells.
     - ``late_pilot_flag``, which starts a pilot frame while the previous
       solve is queued: passes on the patched RTL in the A1 bench of run 24,
       and fails there with the old set term (testbench README)
   * - R19
     - With the response held back, a status read taken while an earlier
       reply is still being copied clears the flag at once, but its snapshot
       is taken several cycles later. A flag set in between is cleared and
       never reported.
     - medium
     - The flag is cleared by the response generator's snapshot load instead
       of ``status_read``. A set and a load in the same cycle let the set
       win, so a late start can be reported twice but never lost. No cell is
       added, because the load already exists as the inverter output that
       change b forms for the snapshot of bit 63.
     - ``late_pilot_flag``, which reads status while a reply is being
       copied: passes in the A1 bench of run 24, and fails with the old clear
       term (testbench README)
   * - R20
     - The specification did not say which cells count against the limit of
       30. Change a takes 28, and the kit's diode and the tie cells' HI
       outputs are spare cells too, so two antenna repairs by diode, or four
       tie outputs used as constants, would break the limit.
     - low
     - Every spare cell whose pins change counts, diodes and ties included.
       Change a's enable muxes have A1 and S on their cluster's low tie
       (finding R23), and antennas are repaired with layer jumpers first.
     - the size line of the project's A1 check (``make check-a1``), which
       counts 29 and 10 cells on run 24, diodes included
   * - R21
     - The change tables name ``mux2_2``, ``inv_2`` and ``diode_2`` spares
       and clusters near the slot table, which the A0 of run 18 does not
       have, so the ECO script can't run on that database.
     - low
     - A0 is built again with the new kit and signed off before A1 is made
       on it (run 23).
     - run 23
   * - R22
     - The specification says that every kept net has a driver and a load,
       but ``sticky_status_bit`` has no load in A0 and the kept-net check
       exempts it and ``pilot_start``. ``tracker_reset`` is driven in A0 by
       the merged ``u_sample_input.reset_q`` flop.
     - low
     - The text says so. The merged flop carries the same value, so the
       respin may take either.
     - ``make check-kept``
   * - R23
     - The miss flop is now written at ``tracker_update`` alone, so after a
       reset it holds its old value, or X after power-up, up to the first
       publication. The specification and the integration notes still asked
       for three reset cycles for A1's miss flops, and the Respin section
       said that a reset never writes the miss, which a reset in the
       ``tracker_update`` cycle does.
     - low
     - ``rst_n`` needs one cycle in both revisions, and the Respin section
       says that a reset alone does not write the miss. The stale miss shows
       in no output, because the slots stay invalid up to the first
       publication, which writes 0. It shows only in a scan unload before
       that publication.
     - ``make prove-miss-reset``: a miter of the tracker against one whose
       miss is also written in reset, from one arbitrary shared state with
       free inputs, proves equal outputs by k-induction, reaches its four
       covers, and fails at step 3 when the miss is never written. The
       four-state reset check passes on a patched copy of the RTL, and the
       A1 bench passes (15 of 15).
   * - R24
     - An inserted ``clock_balance_buffer`` drives one pin and serves one
       branch, so a later round may take it out again. The insert test takes
       a fixed 0.20 ns and the removal test the measured delay, so with a
       buffer of 0.26 ns a branch at -0.12 ns gets it, moves to +0.14 ns and
       loses it, until round 24.
     - low
     - Fixed: a ``clock_balance_buffer`` is never offered for removal, so
       the two delays never judge the same buffer. The measured delay was
       about 0.19 ns on run 36, so the loop had not started, and the tree
       stage's database is unchanged.
     - clock balance lines of the tree stage's log and its database
       (``sha1sum``), run 39
   * - R25
     - A buffer that every register hangs from has a share of 1, so its
       step is 0 and the late test passes on rounding residue alone. On a
       tree whose root net had one sink, the last round would remove
       ``clock_root_buffer``.
     - low
     - Fixed: a buffer above every register is not a candidate, and
       ``clock_root_buffer`` is never removed. ``clk_core_root`` has two
       sinks in runs 36 and 37, so the tree stage's database is unchanged.
     - tree stage's database, run 39; the one-sink root is not exercised
   * - R26
     - The furthest branch is moved first, so round 0 took out lane 7's own
       delay buffer, round 2 the one that lanes 4 to 7 share, and round 6 put
       a ``clkbuf_16`` back ahead of lane 7, which came out 0.16 ns late once
       routed.
     - low
     - Not fixed. A rule that picks the move with the largest drop in the
       register-weighted sum of squared offsets would have taken the shared
       buffer first.
     - run 36 record
   * - R27
     - While the walk climbs the buffers below a clock gate it files them
       under the free branch. A one-sink buffer inside a gated subtree that
       served exactly as many registers as the free branch would then be
       removed at the free branch's offset.
     - low
     - Fixed: the walk files a register's buffers only once it has
       reached the gate or the root. No such buffer exists in runs 36 to
       39, so the tree stage's database is unchanged.
     - tree stage's database, run 39; the case itself is not exercised
   * - R28
     - The SRAM pin hanging and the leaf slew repair in ``flow/cts.tcl`` run
       after the balance and nothing balances again. A ``split_leaf`` would
       add a level of ``clkbuf_8`` that the balance never saw.
     - low
     - Not fixed. In run 36 the slew repair moved two registers one level
       down and split no leaf. The skew is measured on the final layout by
       the clock report.
     - clock report, run 37
   * - R29
     - The header comment of ``flow/clock_balance.tcl`` gives run 25's free
       and tracker offsets as +0.30 and -0.22 ns, which are placement
       estimates, while the specification gives +0.258 and -0.263 ns on the
       final extraction.
     - low
     - Fixed: the comment gives run 25's final figures (+0.26 and
       -0.26 ns), as the specification does.
     - none
