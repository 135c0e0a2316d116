Run 01: first synthesis at 16 lanes
===================================

``make synth LANES=16`` on the RTL of commit 37297bf with two solver edits that
landed in d2027ee (flat Yosys, ``SYNTH_ARGS = -noabc``, ABC speed script at
6,800 ps against the typical Liberty, flops without a scan twin barred), 5 min
26 s. The same RTL was synthesized once more with ``SYNTH_HIERARCHICAL = 1`` only
to count cells by unit.

.. code-block:: text

   66758 2.52E+06 cells
   12519 2.51E+05   sky130_fd_sc_hd__dfxtp_1
      20  450.432   sky130_fd_sc_hd__sdlclkp_4
   Chip area for module '\channel_estimator': 2520613.277200

=====================  ======  ======
Unit                   Cells   Flops
=====================  ======  ======
gain_solver            38,485  7,304
header_correlator       9,014    969
response_generator      8,809  1,567
delay_tracker           5,913  1,233
header_canceller        2,938    483
packet_decoder          2,303    567
sample_input              922    233
top and wrappers          405    143
=====================  ======  ======

The planned size of 38,000 instances is not reached at any lane count. A lane
costs about 369 cells, so ``LANES`` = 10 gives about 64,500 and 24 about 69,700.
The gain solver alone holds the planned size: its 36 running sums, the E and L
factors of the LDL solve and the two gain tables are registers. We set ``LANES``
to 10, the nearest value, and record the size as a miss against the estimate
(the locked ceiling of 76,000 cells holds).
