Corsica-LDPC interface
======================

Corsica-LDPC decodes codewords of an unstructured binary LDPC code with layered min-sum decoding and a correction
term. A host loads the code once (a code packet and a map packet) and then streams codewords (LLR packets) on
``s_axis``. Each codeword comes back as hard decisions on ``m_axis``, with one status word on the status sideband.
This document gives everything seen at the ports, fully enough to verify the block from. The design behind it is
in :doc:`plan`.

Ports
-----

All inputs are sampled and all outputs launched on the rising edge of the clock named.

=====================  ===  =====  =========  ===============================================================
port                   dir  width  clock      function
=====================  ===  =====  =========  ===============================================================
``det_clk``            in   1                 input stream clock, 625 MHz, asynchronous to ``core_clk``
``det_rst_n``          in   1                 input stream reset, active low, asserted asynchronously
``s_axis_tdata``       in   128    det_clk    packet beat
``s_axis_tvalid``      in   1      det_clk    beat valid
``s_axis_tlast``       in   1      det_clk    last beat of a packet
``s_axis_tready``      out  1      det_clk    beat accepted when high together with ``s_axis_tvalid``
``core_clk``           in   1                 decoder clock, 850 MHz, high for 45% to 55% of the period
``core_rst_n``         in   1                 decoder reset, active low, asserted asynchronously
``m_axis_tdata``       out  64     core_clk   hard decisions, bit i of beat j is column 64j + i
``m_axis_tvalid``      out  1      core_clk   beat valid
``m_axis_tlast``       out  1      core_clk   last beat of a codeword
``m_axis_tready``      in   1      core_clk   beat taken when high together with ``m_axis_tvalid``
``status_valid``       out  1      core_clk   one-cycle pulse with the first beat of each codeword
``status_converged``   out  1      core_clk   the last iteration met the stopping condition
``status_iterations``  out  6      core_clk   iterations run on this codeword
``status_error``       out  4      core_clk   first error since the previous status, 0 for none
``status_cycles``      out  20     core_clk   decoding time in ``core_clk`` cycles, saturating
``scan_en``            in   1                 scan shift enable, 0 in normal operation
``scan_in``            in   12     shift      scan chain inputs
``scan_out``           out  12     shift      scan chain outputs
=====================  ===  =====  =========  ===============================================================

Both streams follow the AXI4-Stream handshake. ``m_axis_tdata`` and ``m_axis_tlast`` hold steady while
``m_axis_tvalid`` is high and ``m_axis_tready`` is low. The scan ports have no function in normal operation, and
``scan_out`` is low there until the layout flow stitches the chains.

Packets
-------

Every packet begins with a header beat. Bits [3:0] of the header give the packet type, and the packet ends at the
beat with ``s_axis_tlast`` high. Packets are taken strictly in order.

====  ======  ====================================================================
type  name    beats
====  ======  ====================================================================
1     code    the header alone
2     map     the header, then one map word per beat
3     LLR     the header, then ceil(columns / 16) beats of channel LLRs
5     mode    the header alone (release 1.2.1 on)
====  ======  ====================================================================

Types 0, 4 and 6 to 15 are unknown, and so is type 5 before release 1.2.1.

Header fields of a code packet:

=========  ===========================  ==============
bits       field                        legal values
=========  ===========================  ==============
[3:0]      type, 1                      
[28:16]    columns, n                   1 to 4,096
[41:32]    rows, m                      1 to 512
[60:48]    map words                    1 to 2,048
[69:64]    iteration limit              1 to 63
=========  ===========================  ==============

Header fields of a mode packet:

=========  ===========================  ==============
bits       field                        legal values
=========  ===========================  ==============
[3:0]      type, 5                      
[16]       run to limit                 0 or 1
=========  ===========================  ==============

All other header bits of every packet type are ignored. A code packet replaces the code registers and marks the
tables invalid, so a map packet must follow it. A mode packet sets the run-to-limit register and nothing else, so
the code registers and tables valid keep their values and codewords can follow it at once. Both take effect at
their header, for the LLR packets that follow them.

Mode packet
~~~~~~~~~~~

The mode packet exists from release 1.2.1 on. With run to limit at 0, its reset value, decoding ends as `Decoding`_
describes. With run to limit at 1, every codeword runs to the iteration limit, which is useful for error-rate
measurements and for tests that need a fixed number of iterations. A typical sequence is a mode packet with bit 16
set, the code and map packets, the LLR packets to be measured, and a mode packet with bit 16 clear to return to
normal decoding.

Firmware note: release 1.2 and earlier take type 5 as an unknown type and record error 13, so released firmware
never sends it. The block has no register that gives its release, so firmware must know the stepping from the
SoC before it sends a mode packet. On an earlier stepping the packet records error 13, which comes out with the
next codeword's status, and decoding still ends at convergence.

Map words
~~~~~~~~~

A map packet writes its words into the map memory from address 0. Each beat carries one 117-bit map word in bits
[116:0]; bits [127:117] are ignored.

=============  ============  ============================================
bits           field         meaning
=============  ============  ============================================
[12k+11:12k]   column k      column index of lane k, for k = 0 to 7
[103:96]       lane valid    bit k set when lane k holds an edge
[104]          row end       a row ends in this word
[107:105]      row-end lane  the last lane of the ending row
[116:108]      reserved      written as zero
=============  ============  ============================================

Rows are given in order, row 0 first. A row's edges are its valid lanes taken in order of word and then lane, and
that order numbers them 0, 1, 2 and so on within the row. When a word has its row-end flag set, lanes 0 up to the
row-end lane belong to the ending row and the higher lanes to the next row, so one word can end one row and start
the next. The row-end lane must hold an edge. The lanes of one word must address columns in eight different banks, where the bank of column c is
c mod 16. A word may hold fewer than eight valid lanes.

LLR beats
~~~~~~~~~

Beat k of an LLR packet (counting from 0 after the header) carries columns 16k to 16k + 15. Column 16k + i is in
bits [6i + 5:6i] as a 6-bit two's-complement LLR, where a negative value favours a 1. Bits [127:96] are ignored,
and lanes beyond the code's last column are ignored.

Code registers
--------------

The code registers are set only by packets and read only by the decoder.

===================  ===========  ==================================================================
register             reset value  set by
===================  ===========  ==================================================================
columns              0            code packet
rows                 0            code packet
map words            0            code packet
iteration limit      10           code packet
tables valid         0            cleared by the header of every code or map packet and by a repeated
                                  column, set only at the last word of a map packet that passes
                                  every check
run to limit         0            mode packet (release 1.2.1 on)
===================  ===========  ==================================================================

Table checks
~~~~~~~~~~~~

A map packet passes when the map words arrive and none of the checks below fails. Its words are written to the
map memory as they arrive, so tables valid is cleared at its header and set again only after its last word has
passed every check. A map packet that fails, or that a reset cuts off, therefore leaves tables valid at 0, even
though the map memory may hold words of both the old and the new table, and a map packet must be sent again. A failure
records its error code, and the rest of the packet is still read and dropped up to its ``tlast``.

====  ================  ================================================================================
code  name              cause
====  ================  ================================================================================
1     code range        a code packet field is outside its legal values
2     map too long      a map packet of more than 2,048 words (the words past 2,048 are not written)
3     map length        the number of map words differs from the code packet's count
4     bank conflict     two valid lanes of one word in the same bank
5     column range      a valid lane's column is not below the code's column count
6     row length        a row of fewer than 17 or more than 64 edges
7     row count         the number of row ends differs from the code's row count
8     last word         the last map word does not end a row
9     row words         a row spans more than 16 map words (``ROW_WORDS_LIMIT``, two fewer than the 18 words
                        that the in-flight table holds)
10    repeated column   one column appears twice in one row, found during decoding
11    truncated         a packet cut off by a reset of the ``det_clk`` domain
12    no tables         an LLR packet arrived while tables valid was 0
13    packet            an unknown packet type, a code or mode packet of more than one beat, or an LLR
                        packet whose length is not ceil(columns / 16) beats
14    row-end lane      a word with its row-end flag set whose row-end lane holds no edge
====  ================  ================================================================================

Only the first error after the previous status word is kept, and it is reported in ``status_error`` with the
next codeword's status, then cleared. Where one beat shows several errors, the lowest code is kept. After the
first failing beat, the rest of the map packet is dropped.

Each check fires on the first beat at which it is certain:

- 2 on word 2,049, and 3 on the word past the code's count, or at ``tlast`` when there are fewer words.
- 4, 5 and 14 on the word itself.
- 6 on the word at which the row passes 64 edges, or at which it ends with fewer than 17.
- 7 on the row end past the code's row count, or at ``tlast`` when there are fewer.
- 8 at ``tlast``, also for a map packet with no words. Valid lanes above the row-end lane of the last word count
  as a row that never ends.
- 9 on the word at which the row's span passes the limit. A row starts in the previous row's end word when that
  word has valid lanes above its row-end lane, and in the next word otherwise. Every word up to its end word
  counts, empty ones included.

Other packet errors behave as follows. A code packet with a field out of range changes no code register, clears
tables valid and records error 1. A code or mode packet with extra beats takes effect at its header and records
13 at the first extra beat, which is dropped with the rest. A packet of unknown type records 13 and changes
nothing else, whatever its bit 16 holds.
An LLR packet of the wrong length records 13 at its first extra beat or at an early ``tlast``, and is not decoded.
A codeword's ``status_error`` takes the errors recorded up to and including its own LLR packet and its
decoding, never one from a later packet.

Every LLR packet whose ``tlast`` the loader takes gives exactly one result on ``m_axis`` with one status word,
in the order the packets arrived, whether it was decoded or not (see `Results that are not decoded`_). The only
LLR packets without a result are those a reset loses, as `Resets`_ lists.

Decoding
--------

An LLR packet with tables valid starts decoding once its last beat is written and the previous codeword's
hard decisions have all been taken from ``m_axis``. Each column's posterior LLR is first set to its channel LLR.
One iteration then processes the rows in order 0 to m - 1, and each row reads the posterior LLRs as left by the
rows before it (layered decoding). The result is exactly that of the sequential description below, whatever
stalls the hardware takes.

Decoding stops at the end of an iteration in which no posterior LLR changed sign and every row's parity was
even (``status_converged`` = 1), or when the iteration limit is reached (``status_converged`` = 0). An iteration
that meets the limit and the parity condition together reports ``status_converged`` = 1.

With run to limit at 1, the stopping condition does not end decoding, and every codeword runs until the iteration
limit is reached, so ``status_iterations`` equals the limit. ``status_converged`` still tells whether the last
iteration met the stopping condition. A clean codeword at a limit of 10 therefore reports 10 iterations and
``status_converged`` = 1, and one that never settles reports 10 and 0, as it would with the mode at 0. A repeated
column still stops decoding (see `Results that are not decoded`_). The mode in force when a codeword starts
decoding holds for its whole decoding, since no packet is taken in that time.

Arithmetic
~~~~~~~~~~

Every value is an integer. One unit is 1/8 of a natural log-likelihood unit for LLRs and messages, and 1/256 for
values in the φ domain. sat(x, b) clamps x to the b-bit two's-complement range.

For row r with edges e = 0 to d - 1 on columns c(e):

1. The old message u(e) comes from the row's stored message (below), and is 0 in the first iteration of a
   codeword. λ(e) is the posterior LLR of column c(e) as read.
2. q(e) = λ(e) - u(e), an exact 11-bit value. s(e) = 1 when q(e) < 0. z(e) = min(\|q(e)\|, 255).
3. zmin and zmin2 are the smallest and second smallest of the z(e), counted with repeats, so that zmin2 =
   zmin when the smallest value occurs twice. pos is the lowest edge index with z(pos) = zmin.
4. S = Σ Φ(z(e)) over the row, and R = S - Φ(zmin) - Φ(zmin2).
5. Z = Θ(R), the magnitude equivalent of the sum of the other edges.
6. For a in {zmin, zmin2}: m(a) = min(255, max(0, min(a, Z) + Ψ(a + Z) - Ψ(\|a - Z\|))).
   mag_other = m(zmin) and mag_min = m(zmin2).
7. The new message has sign(e) = P xor s(e), where P is the xor of all s(e), and magnitude mag_min for
   e = pos and mag_other for every other edge. u_new(e) = -magnitude when sign(e) = 1, else +magnitude.
8. The new posterior LLR is sat(q(e) + u_new(e), 10). The column's sign changed when the sign bit of the new
   value differs from that of λ(e).
9. The row's parity is the xor of the sign bits of λ(e) as read.

The stored message of row r is (sign(0..d-1), pos, mag_min, mag_other), and the old message of edge e in the next
iteration is rebuilt from it as in step 7.

The tables are indexed by the position of the leading one. For an unsigned x, let p be the index of its highest
set bit and f the two bits just below it (missing bits read as 0). The index is 0 for x = 0 and 1 + 4p + f
otherwise. Each table entry is the function taken at the middle of the range of x that shares the index, and
the range of an index i > 0 is from lo = 2^p + f·2^p/4 to hi = lo + max(1, 2^p/4) - 1, with the middle
(lo + hi) / 2, a real number (8.5 for 8 to 9). Index 0 takes x = 1/2.

- Φ(x), x of 8 bits: round(256 · φ(x_mid / 8)), limited to 1,023, where φ(y) = ln((e^y + 1) / (e^y - 1)).
- Θ(x), x of 16 bits: round(8 · φ(x_mid / 256)), limited to 255. Θ(0) = 255.
- Ψ(x), x of 9 bits: round(8 · ln(1 + e^(-x_mid / 8))). Ψ(0) uses x = 0 and is round(8 · ln 2) = 6.

Rounding is half away from zero. The tables are generated by ``model/tables.py`` and used by both the model and
the RTL.

Hard decisions and status
-------------------------

When decoding stops, the codeword is read out on ``m_axis`` in max(1, ceil(n / 64)) beats. Bit i of beat j is 1
when the posterior LLR of column 64j + i is negative, and 0 for columns at or beyond n. ``m_axis_tlast`` marks the
last beat. ``status_valid`` is high for one cycle, the first cycle in which the first beat is valid. The other
status outputs change only in that cycle and hold until the next codeword's.

=====================  ==========================================================================
status output          value
=====================  ==========================================================================
``status_converged``   1 when the last iteration met the stopping condition (no sign change, every parity
                       even), which ended decoding unless run to limit is 1
``status_iterations``  iterations run, 0 when the codeword was not decoded
``status_error``       first error since the previous status word, 0 for none
``status_cycles``      core_clk cycles from the first map-word issue of the codeword to its last LLR
                       write, saturating at 1,048,575, 0 when the codeword was not decoded
=====================  ==========================================================================

Results that are not decoded
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sector controller can count on one result for every LLR packet that ends with ``tlast``. Where the packet
cannot be decoded, or its decoding is abandoned, the result still comes, in its turn, as follows.

==============================  ==================================================================================
LLR packet                      result
==============================  ==================================================================================
tables valid low (error 12)     written to the LLR memory and read out as its channel hard decisions in
                                max(1, ceil(n / 64)) beats, ``status_converged`` = 0, ``status_iterations`` = 0,
                                ``status_cycles`` = 0. After a core reset n is 0, so this is a single beat of
                                zeros.
wrong length (error 13)         one beat of zeros with ``m_axis_tlast``, ``status_converged`` = 0,
                                ``status_iterations`` = 0 and ``status_cycles`` = 0, given once the packet's
                                ``tlast`` has been taken. The LLR memory may hold some of its beats.
repeated column (error 10)      decoding stops when the second occurrence reaches issue. The rows before the
                                repeating row are written back, and nothing of the repeating row is. The codeword
                                is read out as its posterior LLRs then stand, with ``status_converged`` = 0,
                                ``status_iterations`` counting the iteration in progress, and ``status_cycles``
                                counting to the last LLR write of the rows before, 0 when none was written.
==============================  ==================================================================================

An LLR packet of the wrong length that also arrives with tables valid low gives the wrong-length result, one beat
of zeros, with ``status_error`` = 12, the first error recorded. In each case ``status_error`` carries an earlier
error instead, when one is waiting to be reported.

Requests that meet
------------------

==========================================  ================================================================
case                                        outcome
==========================================  ================================================================
a packet arrives during decoding            it waits in the input FIFO; ``s_axis_tready`` falls once the
                                            eight entries are full
an LLR packet arrives during read-out       its beats are written only behind the read-out: LLR beat k
                                            waits until read-out beat floor(k / 4) has been read from the
                                            LLR memory, which the output unit reads up to three beats ahead
                                            of ``m_axis``, or the read-out has ended
a code or map packet arrives during         it waits until the last beat of the read-out has been taken
read-out
a mode packet arrives during decoding       it waits in the input FIFO like any packet, and applies from
                                            the next LLR packet on; the codeword being decoded keeps the
                                            mode it started with
a mode packet arrives during read-out       it takes effect at once, since the read-out does not use it
``m_axis_tready`` low                       the beat holds and the read-out waits. A load behind it waits
                                            once the output unit has read three beats ahead, so with the
                                            sink stalled before the first beat the loader takes LLR beats 0
                                            to 11. The next codeword does not start decoding.
a row reads a column still being            the read waits until that column's new value is written, so
updated by an earlier row                   the result is the sequential one
a repeated column within one row            error 10, as above
==========================================  ================================================================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in its own domain. It reaches the
other domain only through a two-flop synchronizer of that domain, so every signal of a running domain, the
handshake outputs included, changes only at its own clock's rising edge. The input FIFO is reset by either reset:

- ``det_rst_n`` takes ``s_axis_tready`` low from its assertion. The loader sees the reset at a ``core_clk`` edge,
  two to three cycles later, and may take beats already in the FIFO until then.
- ``core_rst_n`` reaches the ``det_clk`` side at the second or third ``det_clk`` edge after its assertion, and
  ``s_axis_tready`` is low from that edge. The side sees the core half through one register, which is low from
  the first ``core_clk`` edge of the reset until the FIFO's clear handshake has ended, so a reset shorter than a
  ``det_clk`` cycle is seen too. The beats accepted before that edge are lost with the reset, together with
  everything else the core holds.

The ``det_clk`` side of the FIFO is not in reset during those few edges, which is why it may still accept beats
then. ``s_axis_tready`` stays low until both sides of the FIFO have left reset and the clear handshake has ended,
at most ten ``det_clk`` cycles after the later release.

``core_rst_n`` alone
    clears the code registers (to the values above, run to limit included), the decode state and the output stream.
    ``m_axis_tvalid``, ``status_valid`` and every status output are 0 from assertion. The input FIFO is emptied. If
    a packet was open on the ``det_clk`` side when it stopped, the rest of it is accepted after the release and
    dropped up to its ``tlast``. A packet whose last beat was accepted before that edge is lost with the reset, like
    every packet in the FIFO, being decoded or waiting for read-out, and none of them gives a result. The next
    packet is taken whole. The memories keep their contents, but tables valid is 0 and the columns register is 0, so
    the code must be loaded again. An error waiting to be reported is cleared.

``det_rst_n`` alone
    empties the input FIFO. A packet in progress on either side is lost. If the loader was in the middle of that
    packet it drops it and records error 11, which comes out with the next codeword's status. A map packet so cut
    off leaves tables valid at 0; an LLR packet so cut off produces no codeword. Decoding and read-out go on
    undisturbed. The next beat accepted after the release is taken as a header. The loader goes on taking beats from
    the FIFO until it sees the reset, two to three ``core_clk`` cycles after the assertion, so a packet whose last
    beat it takes in that time is complete and is acted on, a one-beat code or mode packet included. The rest of the
    FIFO is lost, and a packet that lay wholly in it, with its header not yet taken, is lost without an error.

The first codeword after a reset needs a code packet and a map packet ahead of it.
