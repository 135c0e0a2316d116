Channel estimator interface
===========================

The block has four data interfaces on its west edge and its clock, reset and
scan pins on the south edge. Everything is synchronous to the rising edge of
``clk_core``. Every input goes into a register first, and every output comes
straight from a register, except ``pilot_in_ready``, ``body_out_valid`` and
``response_out_valid``, which are also gated low during reset.


Ports
-----

======================  ===  =====  ===  ==================================
Port                    Dir  Width  ns   Use
======================  ===  =====  ===  ==================================
``clk_core``            in   1           75.6 MHz, 13.227 ns
``rst_n``               in   1      7.3  synchronous reset, active low
``sample_in_valid``     in   1      5.3  one sample every ten cycles
``sample_in_frame``     in   1      5.3  with valid, frame sample 0
``sample_in_data``      in   24     5.3  I in 23:12, Q in 11:0
``body_out_valid``      out  1      5.3  one cycle per body sample
``body_out_frame``      out  1      5.3  with valid, body sample 0
``body_out_data``       out  24     5.3  I in 23:12, Q in 11:0
``pilot_in_valid``      in   1      6.0  word on offer
``pilot_in_ready``      out  1      6.0  word can be accepted
``pilot_in_tag``        in   1      6.0  0 pilot word, 1 configuration word
``pilot_in_last``       in   1      6.0  last word of a frame or packet
``pilot_in_data``       in   32     6.0  pilot: I in 31:16, Q in 15:0
``response_out_valid``  out  1      6.6  word on offer
``response_out_ready``  in   1      6.6  word can be accepted
``response_out_tag``    out  1      6.6  0 response word, 1 status word
``response_out_last``   out  1      6.6  last word of a frame or reply
``response_out_data``   out  32     6.6  response: I in 31:16, Q in 15:0
``scan_en``             in   1      5.3  scan shift enable
``scan_in``             in   8      5.3  scan chain inputs
``scan_out``            out  8      5.3  scan chain outputs
======================  ===  =====  ===  ==================================

Samples and words are two's complement. The budget in the ``ns`` column is
the share of the 13.227 ns period that the neighbouring block uses, counted
from the mean clock arrival at our registers. An input budget of 5.3 ns means
the data reaches the pin at most 5.3 ns after the clock, which leaves us
13.227 - 5.3 - 0.40 = 7.5 ns to the input register. An output budget of
6.6 ns means our data must reach the pin 6.6 ns before the next clock edge.
The minimum delay is 0 ns both ways. In scan shift every port has 16 ns of a
40 ns period. Inputs are driven by ``sky130_fd_sc_hd__buf_2`` (the clock by
``sky130_fd_sc_hd__clkbuf_4``), and outputs drive 10 fF.


Samples in
----------

The front end presents one sample every ten cycles and cannot be held back.
A frame is 4,200 samples, and ``sample_in_frame`` marks sample 0. The first
frame mark accepted after reset starts a free-running ten-cycle grid, whose
phase 0 is the cycle of that mark. After that the input follows these rules:

* A frame mark on phase 0 starts a new frame. If the frame before it is still
  open and short of 4,200 samples, a framing error is counted.
* A frame mark off the grid counts one cadence error and no framing error. It
  restarts the grid at the mark and starts a new frame there, and every body
  sample still in flight is discarded.
* While a frame is open (samples 1 to 4,199), a sample off the grid or a
  missing sample on phase 0 counts a cadence error and closes the frame. The
  input then waits for a frame mark, and that mark counts no framing error.
* After sample 4,199 the next sample must carry the mark. An unmarked sample
  on phase 0 counts a framing error, and one off the grid a cadence error.
  The sample is dropped and the input waits for a mark. A pause with no
  samples is normal.
* While the input waits for a mark, samples without one are dropped and not
  counted.

Every error is counted once. A frame closed early still publishes its delays
if its samples 0 to 511 arrived, since the correlation needs only those.


Body out
--------

Every accepted body sample leaves once, 10,240 cycles after the cycle in
which it was at the input port, with ``body_out_valid`` high for one cycle.
``body_out_frame`` marks body sample 0. Samples 0 to 255 are cleaned of the
header tail, and samples 256 to 3,779 pass unchanged. A closed frame's body
ends with its last accepted sample. An off-grid frame mark or a reset
discards the samples in flight. For an off-grid mark at the port in cycle
*m*, a body sample due in cycle *m* + 2 or earlier still leaves, and none
leaves after that. The receiver cannot hold the output back.


Valid and ready
---------------

The pilot and the response interfaces use the same handshake:

* A word is transferred at a rising edge at which valid and ready are both
  high.
* Once the sender raises valid, it holds valid, tag, last and data steady
  until the word is transferred.
* Ready may rise or fall in any cycle, with or without valid.
* Our ``pilot_in_ready`` and ``response_out_valid`` come from registers and do
  not depend on the other side's signals in the same cycle.

The receiver of the response interface may hold ``response_out_ready`` low as
long as it likes. No word is lost or repeated, and the block goes on
correlating and cancelling meanwhile. Later solves wait for the held
response, and the specification, section Cycle budgets, gives how much
back-pressure a frame can take before they do.


Pilots and configuration in
---------------------------

The pilot interface carries pilot frames (tag 0) and configuration packets
(tag 1). A frame or packet is the run of accepted words from the word after a
``last`` up to the next word with ``last`` high, and the tag of its first word
gives its type. A word with the other tag inside it makes it invalid. The
counter of the type given by the first word (``pilot_frame_errors`` or
``packet_errors``) counts one error, and the rest is discarded up to its last
word. Every bad frame or packet is counted once.

A pilot frame holds exactly 128 words, ``y_0`` to ``y_127``, with ``last`` on
``y_127``. Pilot *n* belongs to carrier 29 *n*. A frame of any other length is
discarded and counted in ``pilot_frame_errors``. The host must write the
phasor table after power-up, before the first pilot frame. A reset leaves the
table as it is.

After every reset, the power-on reset included, the decoder discards words up
to and including the next word with ``last`` high and counts none of them,
also when the sender was idle. The sender must therefore begin after every
reset with a flush packet of one word:

=====  ====  ===============  ==============================================
Tag    Last  Data             Meaning
=====  ====  ===============  ==============================================
1      1     ``1000_0000``    register write of no registers
=====  ====  ===============  ==============================================

The decoder drops it as the end of the discard. The content matters when a
sender that is not reset with us was in the middle of a packet. It finishes
that packet, which is discarded, and its flush word then arrives after the
discard has ended. As a register write with ``count`` 0 it is a valid packet
that changes nothing and counts no error. Other contents are not safe
there. A pilot word or a zero header would count an error, and a status read
would send a reply. A sender that leaves out the flush loses its first
packet without a trace. A status read sent first is never answered, and a
phasor table packet sent first is dropped whole.

The decoder takes words into a four-word buffer and handles them from its
head. Outside reset ``pilot_in_ready`` is low only in the first cycle after
reset and when that buffer is full. The buffer fills when the word at its
head has to wait, so up to four words, the head word included, are accepted
before ``pilot_in_ready`` drops. The head word waits in these cases:

* A pilot word waits for the pilot RAM while the solver reads it. This lasts
  a cycle or two.
* The first word of a pilot frame waits while both pilot banks hold complete
  frames that the solver has not released.
* A phasor table data word waits while a solve or a response holds the
  table.
* A status read waits while an earlier reply has been requested and has not
  started.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word followed by ``count`` data words. The header holds
the opcode in bits 31:28, ``count`` in bits 27:16 and the address in bits
15:0.

======  ==============  ==================================================
Opcode  Packet          Data words
======  ==============  ==================================================
1       register write  write registers ``address``, ``address`` + 1, ...,
                        and addresses do not wrap
2       table write     bits 23:0 write table entries starting at
                        ``address`` mod 1,024, wrapping at 1,024
3       status read     none, ``count`` must be 0
======  ==============  ==================================================

Every other opcode discards the packet and counts a packet error, and so
does a status read with a ``count`` other than 0, which gets no reply. A
packet whose number of data words differs from ``count`` is also a packet
error. Its register writes are dropped, because the decoder stages them and
commits them only when the packet ends correctly. Table entries already
written stay written, and data words beyond ``count`` are not written. A
register address other than 0 to 3 is ignored and is not an error. A
register write with ``count`` 0 is a valid packet that changes nothing.

Table words are written as they arrive. A table entry ``t(r)`` holds the
cosine in bits 23:12 and the sine in bits 11:0 (the specification, section
Response generator). Here are three packets, all with tag 1:

========  ====  =============  =========================================
Word      Last  Data           Meaning
========  ====  =============  =========================================
header    0     ``1002_0000``  register write, two words from address 0
data      0     ``0020_0000``  threshold
data      1     ``0000_0003``  average shift 3
header    1     ``3000_0000``  status read
header    0     ``23B1_0000``  table write of 945 entries from 0
data      0     ``007F_F000``  table entry 0, c = 2047 and s = 0
========  ====  =============  =========================================

The table packet goes on with entries 1 to 944, with ``last`` on entry 944.

Registers
~~~~~~~~~

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.
A write goes to a shadow register, and the shadow registers are copied to the
active registers at the next accepted frame mark. The frame that mark starts
uses the new values throughout. The commit to the shadow registers lands one
cycle after the decoder takes the packet's last word from its buffer. When
that word waits behind a held word (section `Pilots and configuration in`_),
this can be a whole response frame or more after its acceptance at the port.
The copy at a mark follows the mark by a few cycles, so a commit within a few
cycles of a mark may take effect at that mark or at the next one (the
specification, section Packet decoder). Test cases keep the two apart.

=======  =================  =====================================  =============
Address  Register           Bits                                   Reset
=======  =================  =====================================  =============
0        ``threshold``      31:0, tracker threshold ``T``          ``0010_0000``
1        ``average_shift``  2:0, profile average shift ``w``       2
2        ``margin_shift``   2:0, replacement margin shift ``s_m``  1
3        ``gain_scale``     15:0 mantissa, 20:16 shift             ``0008_0100``
=======  =================  =====================================  =============

The reset value of ``gain_scale`` is mantissa 256 and shift 8, a scale of
1.0. The integration notes derive the value for a given FFT block.


Response and status out
-----------------------

A response frame is 3,780 words with tag 0, for carriers 0 to 3,779 in
order, with ``last`` on carrier 3,779. The frame for a pilot frame ends
within 42,000 cycles of that pilot frame's last word when
``response_out_ready`` stays high and no earlier response is still due. A
frame whose pilots arrive while an earlier response is due waits for it. The
arithmetic is in the specification, section Response generator.

A status reply is eight words with tag 1 and ``last`` on word 7. It reports
the state at the status read, taken in the cycle after the decoder takes the
read from its buffer. If the previous reply is still being copied out, the
state is taken when that copy ends, at most seven cycles later.

====  ========================================================================
Word  Content
====  ========================================================================
0     31:24 ``5C``, 23:16 zero, 15:0 ``frames_published``
1     7:0 ``slot_valid``, 31 late pilot flag (0 in A0), others zero
2     delays of slots 3 to 0, slot 0 in 7:0
3     delays of slots 7 to 4, slot 4 in 7:0
4     31:24 ``cadence_errors``, 23:16 ``framing_errors``,
      15:8 ``pilot_frame_errors``, 7:0 ``packet_errors``
5     31:16 ``solves_done``, 15:0 ``excluded_slots``
6     15:0 ``delays_ready_cycles`` of the last publication, 31:16 zero
7     active registers: 2:0 average shift, 6:4 margin shift, 12:8 gain
      shift, 31:16 gain mantissa, others zero
====  ========================================================================

Word 6 counts the cycles from ``body_start``, two cycles after body sample 0
is at the port, to the publication of the same frame's delays. The correlator
and the tracker run fixed schedules, so at 10 lanes every publication comes
exactly 7,802 cycles after its ``body_start`` and word 6 reads 7,802 after
any publication (the specification, section Cycle budgets). The figure
follows ``LANES``. Word 6 reads 0 before the first publication after reset,
saturates at 65,535, and reads 65,535 if a publication comes with no
``body_start`` since reset.

=======================  =====  ============================================
Counter                  Width  Counts
=======================  =====  ============================================
``frames_published``     16     publications of a delay set
``cadence_errors``       8      cadence errors on the sample input
``framing_errors``       8      framing errors on the sample input
``pilot_frame_errors``   8      pilot frames discarded
``packet_errors``        8      configuration packets discarded
``solves_done``          16     completed solves
``excluded_slots``       16     slots left out of a solve for a small pivot
=======================  =====  ============================================

Counters saturate at their maximum and only a reset clears them. In the B
stepping, bit 31 of word 1 is set when the first word of a pilot frame is
taken by the decoder before the solve of the frame before has ended, whether
that solve runs or still waits for a response. It is cleared when the next
status read's words are captured, and that reply reports it. A late start is
never lost, but one that meets the capture can be reported twice (the
specification, section Change b, late pilot flag).


Reset at each interface
-----------------------

The block has one clock and one reset, and a reset of the block alone, with
its neighbours running, behaves as below. With ``rst_n`` first low in cycle
*c* and first high again in cycle *d*, the block is in reset from *c* + 3 to
*d* + 2 (the specification, section Reset).

=================  ==================================  ============================
Interface          From *c* to *d* + 2                 After reset
=================  ==================================  ============================
Samples in         samples presented in these cycles   a sample can be accepted
                   are dropped                         from *d* + 3, and samples
                                                       without a mark are dropped
                                                       up to the first frame mark,
                                                       which starts the grid
                                                       without an error
Body out           samples due up to *c* + 2 still     resumes 10,240 cycles after
                   leave. ``body_out_valid`` is low    the first body sample
                   from *c* + 3 and                    accepted
                   ``body_out_frame`` from *c* + 4,
                   and no sample that entered before
                   the reset leaves
Pilots and         ``pilot_in_ready`` is low from      ``pilot_in_ready`` is high
configuration      *c* + 3, and words still in the     from *d* + 4. Words are
                   buffer are discarded                discarded up to and
                                                       including the next word
                                                       with ``last`` high
Response and       ``response_out_valid`` is low from  a frame or reply in
status             *c* + 3, and ``response_out_tag``   progress is cut off without
                   and ``response_out_last`` from      ``last``, and a word held
                   *c* + 4                             at the reset is never
                                                       transferred
Registers,         return to their reset values by     shadow values written
counters           *c* + 4                             before the reset are lost
=================  ==================================  ============================

The sender on the pilot interface need not be reset with us. A word it holds
through our reset is accepted once ready rises and counts as part of the
discard. For example, a reset during word 300 of a table packet discards the
rest of that packet, and a reset after pilot 60 discards pilots 61 to 127,
so neither lands at the wrong address.


Where requests meet
-------------------

========================  =====================================================
Case                      Outcome
========================  =====================================================
Phasor table write        A data word is written only in a cycle in which
against solve or          neither a solve nor a response reads the table, and
response reads            the decoder holds it back meanwhile. A solve does
                          not start while a table packet is in progress. In
                          the one cycle between the end of a solve and the
                          start of its response, one word of a table packet
                          that began during the solve can be written. The
                          response then reads the new entry, while the solve
                          used the old one.
Pilot banks while solve   Frame *n* + 1 fills the other bank during solve
*n* runs                  *n*. The first word of frame *n* + 2 waits until
                          solve *n* has released its bank at its end, and
                          ``pilot_in_ready`` is low once the buffer is full.
Solve against a response  Solve *n* + 1 starts only after response *n* has
on the phasor table       made its last phasor read, also when
                          ``response_out_ready`` holds response *n* past the
                          last pilot of frame *n* + 1. The two never read
                          the table in one cycle, so every response word is
                          exact. The wait only moves the start of solve
                          *n* + 1, where it takes its snapshot of the slots.
Thresholds and weights    They take effect at the next accepted frame mark, or
written mid-frame         at the one after (section `Registers`_). A
                          correlation never sees a change, because a mark
                          aborts it, and the tracker keeps the values of the
                          frame's last result.
Gain scale written        A solve uses the active value at its start for the
mid-frame                 canceller gains. Gains already in the table are not
                          rescaled.
Status reply against      A reply starts only when the output buffer is empty
response words            and no response frame is running, so it waits for
                          the last word of a frame in progress. If a reply and
                          a frame are both waiting, the reply goes first only
                          if its state was taken before the frame's solve
                          ended. A reply whose state is taken later waits for
                          that frame's last word, so a frame waits for at
                          most one reply. Words of the two are never
                          interleaved.
Single SRAM port of each  In the header window the write wins, which matters
memory                    only when a frame mark aborts a correlation. In the
                          delay line, writes and reads fall in different
                          cycles of a slot. In the pilot RAM the solver wins
                          and the decoder buffers its write. The tracker's
                          profile reads and writes never meet. The phasor
                          table is shared as in the first row.
New frame mark during a   The correlation is aborted and nothing is published,
correlation               also for a mark whose ``frame_start`` falls in the
                          cycle of lag 255's result, that is a mark at the
                          port two cycles before it. At 10 lanes a mark at
                          the port up to cycle 11,983 of the frame aborts,
                          and from cycle 11,984 on the frame publishes.
                          The slots, the canceller's set and the gain table
                          stay as they were, and profile lags already written
                          stay written.
Publication and solve     The publication is applied first, then the solve
end in one cycle          writes the gains of slots whose delay still matches
                          its snapshot. The canceller takes the table as it
                          stands after that cycle, with the new gains.
Set and read of the late  Both come from words taken from the decoder's
pilot flag                buffer, one per cycle, and cannot meet. The set
                          would win.
========================  =====================================================

When a publication and a solve end are a few cycles apart, which comes
first depends on internal timing, and the order is free. Test cases keep
publications, solve ends and status reads at least 1,500 cycles apart, so
their expected outputs do not depend on it.
