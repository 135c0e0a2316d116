Channel estimator integration notes
===================================

The channel estimator is a hard block of 1,645.42 by 2,487.76 um with its
long edge to the west. The FFT and equalizer block abuts that edge, and all
four wide buses cross the boundary there, the sample bus included. Clock,
reset and scan enter on the south edge. The block uses li1 to met4 for
signals and leaves met5 to the chip grid. The specification, section
Floorplan, derives the outline and places the macros.


West edge
---------

The 124 west pins lie on met3 at a pitch of 8.16 um (12 met3 tracks) in the
band between the north and south macro rows. They form four groups, from
south to north: samples in, body out, pilots in and response out. Within a
group the handshake pins come first and the data bits follow from bit 0
upward. The groups are 40.8 um apart and centred in the band. The flow's pin
script puts each pin on a met3 track, and the pin heights it produces are in
the block's LEF. The FFT and equalizer block places its east-edge pins at
the same heights, and each net crosses the boundary straight. The tables
below give the order.

.. table:: Samples in, slots 1 to 26

   ====  ======================  ===
   Slot  Pin                     Dir
   ====  ======================  ===
   1     ``sample_in_valid``     in
   2     ``sample_in_frame``     in
   3     ``sample_in_data[0]``   in
   4     ``sample_in_data[1]``   in
   5     ``sample_in_data[2]``   in
   6     ``sample_in_data[3]``   in
   7     ``sample_in_data[4]``   in
   8     ``sample_in_data[5]``   in
   9     ``sample_in_data[6]``   in
   10    ``sample_in_data[7]``   in
   11    ``sample_in_data[8]``   in
   12    ``sample_in_data[9]``   in
   13    ``sample_in_data[10]``  in
   14    ``sample_in_data[11]``  in
   15    ``sample_in_data[12]``  in
   16    ``sample_in_data[13]``  in
   17    ``sample_in_data[14]``  in
   18    ``sample_in_data[15]``  in
   19    ``sample_in_data[16]``  in
   20    ``sample_in_data[17]``  in
   21    ``sample_in_data[18]``  in
   22    ``sample_in_data[19]``  in
   23    ``sample_in_data[20]``  in
   24    ``sample_in_data[21]``  in
   25    ``sample_in_data[22]``  in
   26    ``sample_in_data[23]``  in
   ====  ======================  ===

.. table:: Body out, slots 27 to 52

   ====  =====================  ===
   Slot  Pin                    Dir
   ====  =====================  ===
   27    ``body_out_valid``     out
   28    ``body_out_frame``     out
   29    ``body_out_data[0]``   out
   30    ``body_out_data[1]``   out
   31    ``body_out_data[2]``   out
   32    ``body_out_data[3]``   out
   33    ``body_out_data[4]``   out
   34    ``body_out_data[5]``   out
   35    ``body_out_data[6]``   out
   36    ``body_out_data[7]``   out
   37    ``body_out_data[8]``   out
   38    ``body_out_data[9]``   out
   39    ``body_out_data[10]``  out
   40    ``body_out_data[11]``  out
   41    ``body_out_data[12]``  out
   42    ``body_out_data[13]``  out
   43    ``body_out_data[14]``  out
   44    ``body_out_data[15]``  out
   45    ``body_out_data[16]``  out
   46    ``body_out_data[17]``  out
   47    ``body_out_data[18]``  out
   48    ``body_out_data[19]``  out
   49    ``body_out_data[20]``  out
   50    ``body_out_data[21]``  out
   51    ``body_out_data[22]``  out
   52    ``body_out_data[23]``  out
   ====  =====================  ===

.. table:: Pilots in, slots 53 to 88

   ====  =====================  ===
   Slot  Pin                    Dir
   ====  =====================  ===
   53    ``pilot_in_valid``     in
   54    ``pilot_in_ready``     out
   55    ``pilot_in_tag``       in
   56    ``pilot_in_last``      in
   57    ``pilot_in_data[0]``   in
   58    ``pilot_in_data[1]``   in
   59    ``pilot_in_data[2]``   in
   60    ``pilot_in_data[3]``   in
   61    ``pilot_in_data[4]``   in
   62    ``pilot_in_data[5]``   in
   63    ``pilot_in_data[6]``   in
   64    ``pilot_in_data[7]``   in
   65    ``pilot_in_data[8]``   in
   66    ``pilot_in_data[9]``   in
   67    ``pilot_in_data[10]``  in
   68    ``pilot_in_data[11]``  in
   69    ``pilot_in_data[12]``  in
   70    ``pilot_in_data[13]``  in
   71    ``pilot_in_data[14]``  in
   72    ``pilot_in_data[15]``  in
   73    ``pilot_in_data[16]``  in
   74    ``pilot_in_data[17]``  in
   75    ``pilot_in_data[18]``  in
   76    ``pilot_in_data[19]``  in
   77    ``pilot_in_data[20]``  in
   78    ``pilot_in_data[21]``  in
   79    ``pilot_in_data[22]``  in
   80    ``pilot_in_data[23]``  in
   81    ``pilot_in_data[24]``  in
   82    ``pilot_in_data[25]``  in
   83    ``pilot_in_data[26]``  in
   84    ``pilot_in_data[27]``  in
   85    ``pilot_in_data[28]``  in
   86    ``pilot_in_data[29]``  in
   87    ``pilot_in_data[30]``  in
   88    ``pilot_in_data[31]``  in
   ====  =====================  ===

.. table:: Response out, slots 89 to 124

   ====  =========================  ===
   Slot  Pin                        Dir
   ====  =========================  ===
   89    ``response_out_valid``     out
   90    ``response_out_ready``     in
   91    ``response_out_tag``       out
   92    ``response_out_last``      out
   93    ``response_out_data[0]``   out
   94    ``response_out_data[1]``   out
   95    ``response_out_data[2]``   out
   96    ``response_out_data[3]``   out
   97    ``response_out_data[4]``   out
   98    ``response_out_data[5]``   out
   99    ``response_out_data[6]``   out
   100   ``response_out_data[7]``   out
   101   ``response_out_data[8]``   out
   102   ``response_out_data[9]``   out
   103   ``response_out_data[10]``  out
   104   ``response_out_data[11]``  out
   105   ``response_out_data[12]``  out
   106   ``response_out_data[13]``  out
   107   ``response_out_data[14]``  out
   108   ``response_out_data[15]``  out
   109   ``response_out_data[16]``  out
   110   ``response_out_data[17]``  out
   111   ``response_out_data[18]``  out
   112   ``response_out_data[19]``  out
   113   ``response_out_data[20]``  out
   114   ``response_out_data[21]``  out
   115   ``response_out_data[22]``  out
   116   ``response_out_data[23]``  out
   117   ``response_out_data[24]``  out
   118   ``response_out_data[25]``  out
   119   ``response_out_data[26]``  out
   120   ``response_out_data[27]``  out
   121   ``response_out_data[28]``  out
   122   ``response_out_data[29]``  out
   123   ``response_out_data[30]``  out
   124   ``response_out_data[31]``  out
   ====  =========================  ===

South edge
----------

The 19 south pins lie on met2 at a pitch of 2.76 um (six met2 tracks),
centred in the corridor west of the first delay-line macro. Their positions
come from the same pin script and are in the block's LEF. ``clk_core`` sits in the
middle of the group, and the reset and scan port registers are placed beside
their pins.

.. table:: South edge, west to east

   ====  ===============  ===
   Slot  Pin              Dir
   ====  ===============  ===
   1     ``scan_in[0]``   in
   2     ``scan_in[1]``   in
   3     ``scan_in[2]``   in
   4     ``scan_in[3]``   in
   5     ``scan_in[4]``   in
   6     ``scan_in[5]``   in
   7     ``scan_in[6]``   in
   8     ``scan_in[7]``   in
   9     ``scan_en``      in
   10    ``clk_core``     in
   11    ``rst_n``        in
   12    ``scan_out[0]``  out
   13    ``scan_out[1]``  out
   14    ``scan_out[2]``  out
   15    ``scan_out[3]``  out
   16    ``scan_out[4]``  out
   17    ``scan_out[5]``  out
   18    ``scan_out[6]``  out
   19    ``scan_out[7]``  out
   ====  ===============  ===


Timing at the boundary
----------------------

Every port is on ``clk_core``, and there is no divided clock or second
phase. The port budgets count from the mean clock arrival at the registers of
each block. The chip clock tree must therefore give the two blocks the same
insertion delay. Any skew between them comes out of the budgets below. Our
insertion delay and skew are measured on the routed block and recorded in
the run records.

=============  ==================================  ===========================
Interface      The neighbour must                  We guarantee
=============  ==================================  ===========================
Samples in     get data to our pins within 5.3 ns  capture with 7.5 ns left
Body out       capture within 5.3 ns of our pins   data at the pins by 7.5 ns
Pilots in      get valid, tag, last and data to    ready at the pin by 6.8 ns
               our pins within 6.0 ns, and
               capture ready within 6.0 ns
Response out   get ready to our pins within        valid, tag, last and data
               6.6 ns, and capture the rest        at the pins by 6.2 ns
               within 6.6 ns
=============  ==================================  ===========================

Our figures are the period less the neighbour's budget and the 0.40 ns setup
uncertainty. In scan shift every port has 16 ns of a 40 ns period. Our analysis
assumes that the neighbour drives each input like a ``sky130_fd_sc_hd__buf_2``
(the clock like a ``sky130_fd_sc_hd__clkbuf_4``) and loads each output with
10 fF.


Reset at the boundary
---------------------

``rst_n`` is synchronous to ``clk_core``, active low and must reach the pin
within 7.3 ns of the clock. It must stay low for at least three cycles. The
block is in reset from the third cycle after ``rst_n`` is first sampled low
and leaves it three cycles after it is first sampled high (the
specification, section Reset).

The chip may reset the block alone. The FFT and equalizer block then keeps
running, and the interface specification gives what it sees. Note that a
response frame in progress is cut off without ``last``. The equalizer must
drop a partial frame, and the simplest way is to give both blocks the same
reset.

After every reset of the block, the power-on reset included, the decoder
discards words on the pilot interface up to and including the first one with
``pilot_in_last`` high, even when nothing was in flight. The sender must
therefore open with the one-word flush packet that the interface
specification gives (section Pilots and configuration in), which the decoder
drops. A sender that leaves it out is not told of the loss. Its first packet
disappears without an error count or a reply, and at power-up that packet is
usually the phasor table, so every solve would read a table that was never
written. A sender that shares our reset sends the flush as its first word. A
sender that does not must be told of our reset, and it sends the flush once
the packet it has in progress is finished. The flush is harmless in that
case too. The host then writes the phasor table, before the first pilot
frame.


Scan at the boundary
--------------------

The block has eight scan chains from ``scan_in[k]`` to ``scan_out[k]``, with
``scan_en`` high for shift at 25 MHz. The chains are balanced to within one
flop, with 1,656 or 1,657 flops each at the global placement of run 05.
Capture runs at the functional period.


Gain scale
----------

The solver fits the gains to the pilots as the FFT block delivers them, while
the canceller must subtract the header tail in input units. The
``gain_scale`` register bridges the two, and its value depends on the FFT
block and on the transmitted amplitudes.

Let *K* be the pilot word that the FFT block delivers for a channel of one
path of unit gain at delay 0. For an FFT block that forms the 3,780-point DFT
of the cleaned body and scales it by 2^-*s*, *K* = *A_p* 2^-*s*, where *A_p*
is the DFT magnitude of a pilot carrier at our body output for that channel.
A path of gain *h* then gives a solved gain *g* = 16 *K* *h* (the
specification, section Gain solver). The header tail of that path has the
amplitude *A_h* *h* in input units, where *A_h* is the header amplitude. The
canceller gain ``(g * m) >>> e`` must equal it, so ::

   m / 2^e = A_h / (16 K) = A_h 2^s / (16 A_p)

We take *e* as large as keeps *m* below 65,536, for full precision.

The reset value is *m* = 256 and *e* = 8, a scale of 1.0, which is right when
*A_h* = 16 *K*. For example, with a header amplitude of 1,024 and pilots of
DFT magnitude 4,096 through an FFT block that scales by 2^-6, *K* is 64 and
the scale is 1,024 / 1,024 = 1.0, and the reset value stands. If the FFT block
scales by 2^-7 instead, *K* is 32 and the scale is 2.0, so the host writes
*m* = 256 and *e* = 7 (``gain_scale`` = ``0007_0100``) before the first frame.
A wrong scale leaves part of the tail in body samples 0 to 255. A scale off by
a factor of two, for instance, removes only half of it, about 6 dB of
cancellation.

Note that the response words come out at about *K* *H(k)*, the level of the
pilot words, whatever the gain scale.


Power
-----

The block's power pins are its met5 straps, which lie at the chip grid's pitch
and offset and join the chip grid at the west and east edges. Inside, met4
straps and met1 rails carry the supply down, and the SRAM rings join the met4
straps.

The IR drops of the levels add, and the chip shares its limit out. The
block takes 3% on each rail, analysed from its met5 strap ends with each of
the nine SRAMs at 4 mW (36 mW in all) and the logic at the activity of the
sustained workload. The chip grid must hold its own drop, from the supply
pads to those strap ends, within the chip's limit less the block's 3%. The
block's measured drop and power are in the run records.
