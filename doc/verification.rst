Verification
============

The decoder is verified at its ports by one self-checking testbench, ``tb/corsica_ldpc_tb.sv`` (top module
``corsica_ldpc_tb``), written from :doc:`interface` and never from the RTL. The bench holds no knowledge of the
arithmetic. It replays a stimulus stream on ``s_axis`` and compares every ``m_axis`` beat and every status word with
an expectation that the reference model in ``model/`` computed from the same stream. Both files of a run are written
by ``tests/gen_cases.py`` into ``tests/cases/`` and committed, so the bench needs no Python at run time. After a
change to the model or to a case we run ``python3 tests/gen_cases.py`` (or name the runs to rewrite) and commit the
new files with it.

Each run is one plusargs entry, ``+test=NAME`` with an optional ``+seed=N`` for the random back-pressure and gaps,
and the sign-off command appends ``+period_ns=`` for ``core_clk``. ``det_clk`` always runs at 1.6 ns, starting
0.3 ns after ``core_clk`` so that the two drift through every phase. A run ends with ``BENCH PASS`` only when every
check held. The first failed check prints ``BENCH FAIL`` with its reason and stops the run.

Case files
----------

Each run reads ``tests/cases/NAME.stimulus.hex`` and ``tests/cases/NAME.expect.hex``, which ``$readmemh`` loads. A
line holds an 8-bit operation and 128 bits of data. The first line of each file is a header (operation ``a5``) and
the last an end mark (``00``), and the bench fails at once if either is missing.

=========  ===============  ==================================================================================
file       operation        meaning
=========  ===============  ==================================================================================
stimulus   ``a5``           header: line count [31:0], watchdog in ``core_clk`` cycles [63:32], m_axis back-
                            pressure percent [71:64], s_axis gap percent [79:72], time limit in µs [127:96]
stimulus   ``01``, ``02``   one beat, without and with ``s_axis_tlast``
stimulus   ``03``           ``s_axis_tvalid`` low for [31:0] ``det_clk`` cycles
stimulus   ``04``, ``05``   core or detector reset, asserted [31:0] ps after the last handshake and held
                            [63:32] ps
stimulus   ``06``           wait until [31:0] ``m_axis`` beats have been taken, and with [32] set hold
                            ``m_axis_tready`` low from then until the next core reset
stimulus   ``07``           wait [31:0] ps
stimulus   ``08``           the next accepted beat starts workload window [0] (0 or 1)
stimulus   ``09``           idle window: once [31:0] codewords are out, wait [63:32] ns, then stay idle for
                            [95:64] ns
stimulus   ``0a``           core reset asserted [31:0] ps before the ``det_clk`` edge at which the next beat is
                            first presented, and held [63:32] ps
expect     ``a5``           header: line count [31:0], codeword count [63:32]
expect     ``01``           status word: iterations [5:0], error [11:8], converged [16], counted in the
                            workload [17], row-latency probe [18], cut by a core reset [19], cycle count free
                            [20], workload window [21], map packet in force [31:24], beats [47:32], beats
                            taken before the cut [63:48]
expect     ``02``           ``m_axis`` beat: data [63:0], last [64]
=========  ===============  ==================================================================================

The map packet in force is counted from 1 in the order of the stream's map packets. The bench rebuilds the code from
the map words it sent, so it can check the parity of a converged codeword without the model.

Checks
------

These checks run in every run, on every cycle after the eighth ``core_clk`` cycle of the power-up reset.

==========================================  ============================================================================
check                                       rule
==========================================  ============================================================================
beat contents                               every ``m_axis`` beat equals the model's, with ``m_axis_tlast`` on the last
status word                                 ``status_converged``, ``status_iterations`` and ``status_error`` equal the
                                            model's. ``status_cycles`` is 0 when the codeword was not decoded, and
                                            otherwise at least the map word count times ``status_iterations``,
                                            because every iteration issues each map word and no more than one word
                                            issues in a cycle. It is free after a repeated column, which stops
                                            decoding before any LLR write
status timing                               ``status_valid`` is high exactly in the first cycle in which a codeword's
                                            first beat is valid, and the other status outputs change only then
stream rules                                a beat held by ``m_axis_tready`` low keeps ``m_axis_tvalid``, data and last
parity                                      with ``status_converged`` = 1, every row of the code in force has even
                                            parity on the output bits
reset state                                 ``s_axis_tready`` is low 10 ps after a detector reset is asserted and at
                                            every ``det_clk`` edge while it is low. After a core reset is asserted it
                                            does not fall at the first ``det_clk`` edge (when it was high), is low
                                            after the third and stays low while the reset is. ``m_axis_tvalid``,
                                            ``status_valid`` and every status output are 0 10 ps after a core reset is
                                            asserted and at every ``core_clk`` edge in it
clock edges                                 ``s_axis_tready`` changes only at a ``det_clk`` rising edge or as
                                            ``det_rst_n`` is asserted. Every ``m_axis`` and status output changes only
                                            at a ``core_clk`` rising edge or as ``core_rst_n`` is asserted
release                                     ``s_axis_tready`` is high within ten ``det_clk`` cycles (16 ns) after the
                                            later release, plus one ``det_clk`` edge to see it
no lost or repeated output                  a codeword that the case does not expect, or one missing at the end, fails
one result per LLR packet                   the results equal the LLR packets whose beats were all taken, up to
                                            ``tlast``, outside any reset, and no result begins before its packet's
                                            ``tlast`` is taken. A core reset drops the packets whose results had not
                                            begun
watchdog                                    no handshake on either stream for the header's number of cycles, or the
                                            time limit reached, fails
==========================================  ============================================================================

Resets are asserted and released at odd picosecond times, so they never meet a clock edge. The bench presents the
next beat (``s_axis_tvalid`` high) one ``det_clk`` cycle after a detector reset is asserted, and after the third
``det_clk`` edge that follows a core reset, because the ``det_clk`` side may take beats until the core reset reaches
it, and those beats would be lost. It keeps ``m_axis_tready`` high around each release, so both streams see an
access in the first cycle after every release. Operation ``0a`` asserts a core reset 1 ps before the edge that
takes a packet's last beat, which the ``det_clk`` side still takes, so the packet is complete there and the next
one must be taken whole. The log gives, for each reset, its time after the last edge of either clock.

Runs
----

==============  ============================================================================  ============
run             content                                                                       covers
==============  ============================================================================  ============
workload        the bank-balanced full-size code and an irregular one (rows of 17 to 47       DR-8, DR-9,
                ones), six codewords of each back to back (three end after one iteration),    figures
                an idle window, and the row-latency probe
irregular       rows alternating 64 and 17 ones, then 56 and 32, on 1,024 columns and 192     DR-1
                rows, and four weak codewords (below) at limits 2 and 3
packing         the 33/25 code packed across row ends into 2,048 words, a 2,049-word map      DR-2
                rejected with error 2, and the same code loaded again
lanes           lanes in reverse and in shuffled bank order, with limit 1 (hard decisions     DR-5
                after the first iteration) and limit 8, a weak codeword at limit 1 in each
                order, and a code whose neighbouring rows read and write one bank address
                in other bank lanes
sign_change     three small dense codes in which an LLR changes sign while every row's        DR-6
                parity as read is even, in iterations 2, 4 and 5, so decoding must go on
malformed       error codes 1 and 3 to 14, several causes each, every one followed by a good  DR-7
                codeword; the lower code on one beat, the first error kept, a failed code
                packet that keeps the column count, a code packet with an extra beat that
                still takes effect, unknown packets that keep the tables, a repeated column
                in row 0 and in row 5 (once behind an unknown packet), LLR packets short,
                long and of a header alone (one beat of zeros each, once with a
                truncation waiting), and a row of exactly 16 map words, the row limit,
                that still decodes
reset_detector  detector resets in map packets (beats 9 to 130, once in a map packet with no   DR-3
                code packet before it, which leaves no tables) and LLR packets (beats 8 to
                64), with a code packet and with part of a map packet waiting behind a
                decode (both lost without an error), between packets during decoding, and
                during read-out
reset_core      core resets in map and LLR packets with the rest dropped, between packets     DR-3, DR-4
                (once with an error waiting, which is cleared), in decoding (then the same
                codeword on the same columns), in read-out after 7 and 15 beats, and 1 ps
                before the edge that takes the last beat of a map, an LLR and a code
                packet; LLR packets of no beats and of a whole codeword after a reset
reset_repeat    a second core reset of 0.1 to 3 ns, 2 to 7 ``det_clk`` cycles after the       DR-72, DR-73
                release of a core reset (13 times) or a detector reset (6 times), each
                followed at once by one-beat packets back to back (an unknown type, then
                LLR headers with no tables), a table load and a decoded codeword; then
                linked rows as in ``dense`` in 55 words, which stop each bank alone at
                each of the 18 in-flight slots (DR-75)
mixed           the smallest code (one row of 17 ones), rows of 17 to 64 ones on 1,000        limits
                columns, every ignored bit set at random, a limit met with even parity, the
                limit of 63 on a codeword that never settles, four weak codewords at limits
                1 and 2, 50% back-pressure
dense           small codes whose neighbouring rows share columns: a stall on each bank       DR-1, DR-12
                alone at 251 of the 288 pairs of bank and in-flight slot (DR-75), long and
                short rows alternating on codewords that never settle, long rows in words
                with holes and with weak wrong bits at edge 32 and later in every lane,
                random signs read out again with no tables, limits of 1 to 63
==============  ============================================================================  ============

The ``dense`` run is built for faults that strong, quickly converging codewords hide. Codewords of low
magnitude do not serve, because rows of 17 or more weak edges give messages of magnitude 0 after the
correction, so the decode never moves. The run uses strong codewords instead, whose few weak bits decide the
outcome:

- In a chain of 17 rows, row i and row i + 1 share one column, in bank i mod 16, and rows two apart share none.
  The shared column and a column of row i + 1 alone are weak and wrong. Row i fixes the shared column in the
  first iteration, so a read that does not wait for that write leaves row i + 1 with two wrong bits, and both
  stay wrong. The code takes 57 words, and 32 codewords at limit 1 stopped each bank alone at each of the 16
  in-flight slots of releases 1.0 to 1.3. With 18 slots, which share a factor of 3 with 57, they stop a bank
  alone at 251 of the 288 pairs of bank and slot, and ``reset_repeat`` covers all 288 (DR-75).
- Rows of 32 to 48 ones alternate with rows of 17, so that a long row's new message arrives as the row after
  the short one reads its old message from the same macro. Codewords that the model finds still changing signs
  at the limit keep every message in use.
- Long rows (48 to 64 ones) are packed into words with holes, a row end on any lane, lanes of both rows on
  either side of it, random column fields in invalid lanes, and rows of 64 that start after a row end with lane
  7 empty. A weak wrong bit counts for its edge number and lane once the model shows that losing its sign from
  the new message changes the outcome, and codewords are added until nearly every pair of edge 32 or later and
  lane has counted.

Ten weak codewords test the magnitudes that strong ones leave alone. Their LLRs come from a Gaussian channel
with the all-zero codeword sent as +1, scaled by 24, rounded and clamped to 6 bits (``codes.gaussian_llrs`` in
the model), which gives about 7% wrong signs and values over the whole range. Each stops unconverged at its
limit, so its hard decisions and status are compared bit for bit with the model, and the generator keeps one only
if the model's outcome changes when bit 2 of every row's minimum position is inverted. Across each run's set,
inverting any of the six position bits changes some outcome. A smaller scale does not serve, since rows of 17 or
more weak edges then give messages of magnitude 0.

The last code of the ``lanes`` run keeps the LLR banks busy with reads and writes of one address in different bank
lanes, which the register files cannot serve at the same instant. Its 24 rows of 24 ones lie in banks 0 to 7, in three
full words each. The first word of a row reads the bank address that the row before writes in its last two words,
one bank lane (16 columns) above the first of them and one below the second, and it also holds one column of the
row before's first word, which keeps it waiting until that row's write-back starts. So at every row boundary the
word is ready to read just as the row before writes that address, several hundred times in the run. The banks
write on the falling edge, so such a read comes half a cycle after the write, and the macro model returns unknown
data if a write ever lands on a read edge. Each codeword has one weak wrong bit, read first by such a word, and
needs two iterations, so a read that returns the wrong word shows in the iteration count.

All runs but ``workload`` use random back-pressure on ``m_axis`` and random gaps on ``s_axis``. The two reset runs
also run with ``+seed=2``, which shifts every reset to other phases of both clocks. Cases are built so that the
outcome never depends on the decoder's timing: a detector reset cuts a packet only after its header has passed the
FIFO with no decoding in progress, a core reset in decoding comes at least twice as early as the fastest possible
end of the codeword, and a cut in read-out waits for its beat count with ``m_axis`` held.

Figures
-------

The workload decodes the regular full-size code and then an irregular one, each with the same six codewords. The
irregular code has 512 rows of 17 to 47 ones, none a multiple of 8, so most rows share a word with the next. It is
packed by ``firmware_pack`` in ``model/packing.py``, which follows the drive firmware's rules: rows in ascending
length, eight lanes in eight banks in every word, and rows that share a column at least 12 words apart, counted
from the earlier row's last word to the later row's first and around from the end of the map to its start.

The workload run prints the lines below, which the sign-off command and the power script read.

``edges_per_cycle``
    For each of the two codes, the edges of its codewords (the map's valid lanes, 16,384, times each codeword's
    ``status_iterations``, summed) over the ``core_clk`` cycles from the acceptance of its first codeword's LLR
    header beat to the last output beat of its last codeword. Load and read-out are inside the window. The
    figure is the lower of the two rates, and the run prints each code's rate on a line of its own.

``row_latency_cycles``
    A code of one row of 24 ones packed into exactly W = 3 full map words is decoded with an iteration limit of 1.
    The three words issue back to back and are written back one a cycle, so ``status_cycles`` spans 2(W - 1)
    cycles of issue and write-back besides the latency from the last word's issue to the first LLR write. The
    figure is ``status_cycles`` - 4.

``load_start_ns``, ``load_end_ns``
    The regular code's window, in simulation time, for full-load power.

``idle_start_ns``, ``idle_end_ns``
    A 2 µs window that starts 200 ns after the last workload codeword, with both clocks running and no packet.

Results
-------

These are the runs on the RTL of commit ``d2f8744`` (the falling-edge bank writes), in Verilator 5.046
(``--binary --timing``) on one thread, as sign-off's bench check ran them, with the cases of commit
``b6ee479``. Together they take about 22 s. The weak codewords added 0.6 s to ``irregular`` and less than
0.2 s to each of ``lanes`` and ``mixed``, and the other runs are unchanged.

=======================  =========  ========  =========================================================
run                      codewords  time (s)  figures or notes
=======================  =========  ========  =========================================================
workload                 13         2.5       regular code 7.340 and irregular code 7.209 edges per cycle,
                                              edges_per_cycle 7.209, row_latency_cycles 10
irregular                10         1.8       1 to 8 iterations
packing                  4          0.7
lanes                    19         0.5
sign_change              3          0.2       12 iterations each
malformed                46         0.3       3 detector resets
reset_detector           23         1.3       12 detector resets
reset_core               20         2.0       14 core resets
mixed                    15         1.1       up to 63 iterations
dense                    198        3.7       1 to 56 iterations
reset_detector, seed 2   23         1.4
reset_core, seed 2       20         1.7
=======================  =========  ========  =========================================================

Release 1.4 adds ``reset_repeat`` (112 results, about 0.5 s) to the bench list in place of ``reset_detector`` at seed 2,
since the bench takes twelve runs at most, and ``make eco-regression`` still runs that seed on the patched RTL.
With the in-flight table of 18 words the workload gives 7.341 edges per cycle on the regular code and 7.331 on
the irregular one at 850 MHz (run 80).

At 1 GHz the sign-off command runs the same bench with ``+period_ns=1.0`` (the 1 GHz level's design
description). Every run passed there, the workload at 7.241 edges per cycle with a row latency of 10 cycles in
release 1.4 (run 81), and the mutant draw was the same as at 850 MHz, with the same five survivors.

Rate probes
~~~~~~~~~~~

The workload's codewords take three iterations. Codes whose every codeword ends after one iteration spend a
larger share of their time in the load, which ``det_clk`` paces in both grades, so three probe cases measure them:
the regular code, the irregular code of 17 to 47 ones and a code of 33 and 25 ones, both packed by the firmware's
rules, and two codes packed edge after edge into full words, one of 192 rows of 17 ones, 160 of 18 and 160 of
64, and one of 256 rows of 63 ones and 4 of 64, each with six clean codewords after the tables.
``tests/gen_probes.py`` writes them to ``tests/cases/probes/``, and ``make rate-probes`` builds the bench in
Verilator from the grade's RTL and runs each probe at the grade's period (``scripts/rate_probes.py``). A probe
fails unless its run ends with ``BENCH PASS``, prints one rate that agrees with its edge and cycle counts, and
that rate is at least 6.5 edges per cycle. ``make rate-probes-bad`` runs three bad cases in
``tests/cases/rate_probes_bad/``, one whose last codeword is expected an iteration later, one that prints no
figure and a small code that passes at 1.3 edges per cycle, and passes only if the script refuses each for its
reason. At 1 GHz the 33/25 probe fails at 6.481, a miss listed in ``signoff/pending``. The figures are in :doc:`plan`
(*Throughput*). Note that the kit's Verilog models of the map and message macros OR each written word into the
old one. The sign-off command corrects this in its own build, and the probe build copies the two models with a
plain write. The reset and scan shift simulations (``make reset-x``, ``make scan-shift``) still use the kit's
models. By reading, neither depends on a macro's contents: the reset simulation loads no code, and in shift every
flop takes its scan input. This was not shown by a run with corrected models.

Abstract comparison
~~~~~~~~~~~~~~~~~~~

The two grades must have one outline and one pin map. ``make compare-abstracts`` builds both grades' views and
compares their abstracts (``scripts/compare_abstracts.py``): the macro name, size and origin, and for every pin
its direction, use, layers and every rectangle, supply pins included. Any difference fails, and so does a line of
a pin that the script cannot read. ``make compare-abstracts-bad`` writes a copy of the 850 MHz abstract with one
signal pin moved by a track, one pin on another layer, one VDD strap moved and the outline a site wider
(``tests/cases/abstract_bad/write_bad.py``), and passes only if the comparison reports each of the four.

Each check was seen to fail on a hand-made fault in a copy of the RTL:

=======================================================  ==========================================================
fault                                                    first failure
=======================================================  ==========================================================
sign change taken from q instead of λ as read            sign_change: status_iterations 2, expected 12
every output word's bit 0 inverted (expectation to       workload: codeword 1 converged but row 5 fails its parity
match)
core reset reaching the FIFO's ``det_clk`` side two      reset_core: ``s_axis_tready`` still high three
edges late                                               ``det_clk`` edges after a core reset was asserted
core reset reaching the FIFO's ``det_clk`` side through  reset_core: ``s_axis_tready`` fell at the first ``det_clk``
one flop                                                 edge after a core reset was asserted
``s_axis_tready`` gated by the core reset directly, as   reset_core: ``s_axis_tready`` changed 137 ps after a
it was before the FIFO took the core reset through a     ``det_clk`` edge
synchronizer
``s_axis_tready`` not gated by reset                     workload (power-up reset): ``s_axis_tready`` high while a
                                                         reset is asserted
``m_axis_tvalid`` gated by ``det_rst_n``                 reset_detector: ``m_axis_tvalid`` or ``status_valid``
                                                         changed 45 ps after a ``core_clk`` edge
``m_axis_tvalid`` not gated by the core reset            reset_core: m_axis or status not cleared at core reset
``det_clk`` side taking no packet end while a core       reset_core: codeword 18, status_iterations 0, expected 3
reset is asserted (the next code packet is dropped)
bank writes on the rising edge with nothing to keep a    lanes: codeword 9, status_iterations 4, expected 2
read of the same address apart (the RTL before the
change, with the macro model that returns unknown
data)
no result for an LLR packet of the wrong length          malformed: codeword 37, status_iterations 5, expected 0
case files written under that rule, on the RTL that      malformed: 41 complete LLR packets gave 39 results
follows it
``status_valid`` stuck low                               mixed: first beat of a codeword without status_valid
decoding never started                                   sign_change: watchdog, no progress in 20,000 cycles
``status_cycles`` reported as a quarter of the decoding  workload: codeword 1, status_cycles 515 below its 2048
time                                                     word issues
=======================================================  ==========================================================

Mutants
-------

From release 1.2 on, the sign-off mutant check catches 26 of the 30 mutants drawn over all modules and 19 of the
20 drawn in control logic, which meets both bars, in both grades (runs 39 to 42). The draw follows each
expression's text, and release 1.2's kept nets (:doc:`plan`, *Spare cells and the metal stepping*) gave the
sequencer and loader new expressions, so the draw moved: mutant 31 is no longer drawn, and its place went to a
mutant that the bench catches. The design was not changed for the draw. The four survivors over all modules, 6,
14, 16 and 24, change no output, as the proofs below show, but the check cannot see that: its own equivalence
proof of each survivor ends after 20 seconds of processor time, undecided, and the ``patience`` setting does not
lengthen it (DR-28; tried again with sign-off 1.6d in this release, with the same result). Until release 1.1 the
draw held 31 as well, gave 25 of 30 against 26, and ``signoff/pending`` held the item open. The control survivor
109, ``state == DRAIN`` stuck at 1 in the sequencer's ``fetching`` term, has been in the control draw since
release 1.1. It keeps map reads going outside the run and drain states, but it changes no output either, so no
run can catch it, and ``m109_sequencer`` below proves it.

=======  =============================================  =======================================================
mutant   change                                         why no output changes
=======  =============================================  =======================================================
6, 31    Ψ(a + Z) index bit 0 lost, or f bit 0          Both only move Ψ(2) and Ψ(3) to 0. With a + Z of 2 or 3
         inverted, for a leading one at bit 1           the correct m(a) is already 0, and a smaller Ψ(a + Z)
         (``ldpc_psi_table``, one correction each)      only lowers a value that is clamped to 0.
16       Φ(2) read as Φ(3) in lane 3                    Where lane 3 holds one of the two smallest magnitudes,
         (``ldpc_phi_table``)                           its Φ is added and taken off again. Otherwise zmin and
                                                        zmin2 are 2 or less and R is at least 432, so Z is at
                                                        most 3, and m(a) is 0 for every such a and Z.
14       ``message_pos[2]`` inverted at the register    The register holds its value through its own output,
         output (``ldpc_cnu_final``)                    so the inverted bit toggles on every clock. Rows close
                                                        at least two cycles apart, so exactly one edge lies
                                                        between the load and ``message_valid``, the only cycle
                                                        in which the position is used.
24       loader clock-gate enable stuck at 1            Every loader register that the enable keeps idle holds
         (``corsica_ldpc``)                             its value anyway or is loaded again before it is read.
                                                        The write buses do change, but only while unwritten.
109      ``state == DRAIN`` stuck at 1 in the fetch     Map reads go on in the abort, flush, finish and idle
         term (``ldpc_row_seq``)                        states while the read queue has room. The extra words
                                                        queue up behind the original's. In those states the
                                                        original holds a head word or one on its way, except
                                                        after a reset, when the sequencer's clock stays off
                                                        until a start, so the head register loads the same
                                                        words at the same edges. A start clears the queue,
                                                        and the map macros are written as before.
=======  =============================================  =======================================================

Mutant proofs
~~~~~~~~~~~~~

``make mutant-proofs`` proves each of these claims in SymbiYosys. ``scripts/mutant_proofs.py`` first writes the
variants listed in ``tests/cases/mutant_proofs/``: copies of RTL modules with one text change each (the mutant,
an observation port that changes no behaviour, or a bad case), renamed so that they can sit beside the
original. Then it runs every task of every ``tests/formal/*.sby``. A task named ``proof_*`` must end PASS and
one named ``bad_*`` must end FAIL. An error, a time-out or an undecided engine fails the run, as does a proof
that a bad case does not break. Each bad case is a variant that does change an output, or an assumption
dropped, and it is judged at the outputs alone, without the auxiliary invariants.

Most proofs compare two copies of a unit in one model, the original and the mutant, fed the same inputs in
every cycle. Registers start at zero, as the sign-off check starts them. Units with a clock gate run under
``tests/formal/formal_clock.sv``, which toggles the clock at every solver step, with the gate cell modelled in
``tests/formal/clock_gate_cell.sv`` (the enable of the low step passes while the clock is high). The RTL's own
simulation assertions are left to the bench. Proofs by k-induction assert invariants between the copies, which
the observation ports bring out, and those invariants are proved with the claim. Scan enable is held at 0, so
none of this covers scan mode.

=========================  =============================================================  ==========  =========
proof                      claim                                                          engine      run time
=========================  =============================================================  ==========  =========
``m06_m31_final``          mutants 6 and 31: every output of the correction stages is     PDR         7 s
                           the same in every cycle, for every input
``m16_front``              mutant 16: the check-node unit's front end, up to the          induction   207 s
                           closed-row registers, gives the same q values, and closed
                           rows whose Φ terms differ only by 534 against 432 on an edge
                           of magnitude 2, and whose R differs only with both
                           candidates at most 2 and R at least 432 in both. 21 tasks,
                           one claim each, a reachability task and a bad case (below)
``m16_final``              mutant 16: closed rows so related give the same outputs, the   induction   5 s
                           magnitudes whenever a message is valid
``m14_final``              mutant 14: with rows closing two cycles apart, the position    PDR         2 s
                           is right whenever a message is valid and every other output
                           is the same in every cycle
``m14_cnu``                row ends two cycles apart at the check-node unit's inputs      PDR         3 s
                           keep its closed rows two cycles apart (its own assertion),
                           through its clock gate
``m14_rows``               row ends reach the check-node unit two cycles apart, from the  induction   23 s
                           loader's map checks (map proof), the decode interlock (decode
                           proof) and the row loop (issue proof)
``readers_msg_mem``        mutants 14 and 16: the message memory uses the position and    induction   4 s
                           magnitudes only with a valid message, at its outputs and at
                           every macro pin in the cycles the macro uses it
``readers_vnu``            the same for the variable-node unit and its write crossbar     PDR         314 s
``m24_loader``             mutant 24: with the gate enable at 1, every loader output is   induction   39 s
                           the same in every cycle, its write buses whenever written
``m24_readers``            the map memory and the LLR banks take those buses only when    induction   3 s
                           written
``m109_sequencer``         mutant 109: every sequencer output but the two map read pins   induction   323 s
                           is the same in every cycle, and those pins are the same in
                           the run and drain states. Two more claims back it: the loader
                           raises ``decode_start`` only with ``tables_valid``
                           (``proof_start``, PDR, 3 s), and the map macros are written
                           the same whatever the read pins do (``proof_map``, 1 s)
=========================  =============================================================  ==========  =========

Run times are those of run 16's ``make checks`` (release 1.0.1), four tasks at a time, for the longest task of
each proof. The 51 tasks took 11 minutes there. ``m109_sequencer`` came later and was timed on its own, two
tasks at a time on a loaded machine (``python3 scripts/mutant_proofs.py --jobs 2 m109_sequencer``), where its
eight tasks took 5 minutes.

``m109_sequencer`` proves its claim by k-induction over invariants between the copies. Every register outside the
read queue is equal. While fetching, the queues are equal too. In the other states the mutant's queue holds the
original's entries and its read in flight, in the same places, with its own extra reads behind them, and the
original always has a head word, a queued entry or a read in flight, except in the idle state after a reset, where
both queues are empty and the sequencer's clock stays off until a start. Without a head word a queue holds at most
one entry, because any edge that finds one loads it. The invariants are inductive over two solver steps.
``proof_reach`` still reaches a mutant that has read ahead of the original and, with no reset in between, a later
codeword whose words issue. The task keeps the cells at word level. On gate-level cells, as the other clock-gated
proofs have them, the same induction took 19 minutes, and PDR, with or without the invariants, was still undecided
after 20.

``m16_front`` follows each word and row beside the unit's pipeline with the number n of lane-3 edges of
magnitude 2 in it (the only edges whose Φ differs, by 102), the number d of the two chosen Φ values that differ,
and each copy's plain Φ sum G. Then G differs between the copies by 102 n and R by 102 (n − d). Where n > d an
edge of magnitude 2 was not chosen, so both chosen magnitudes are at most 2, and that edge puts at least 432 into
the mutated R. The proof is split into claims, each proved by k-induction in a task of its own that assumes only
claims proved by other tasks, in this order:

* ``proof_agree``: every register that carries no Φ value is equal in the two copies (the lanes' input
  registers, the masks, edges, magnitudes, signs, minima and positions, through a second observation port),
  lane 3's Φ values at C2 are equal or 534 against 432, the unit clocks' enables are equal, row ends stay two
  cycles apart through the pipeline, and closed rows hold between loads outside reset;
* ``proof_word_*`` (sums, chosen, second, rest; low and high word): at the C3 registers, the plain sums differ by
  102 n and stay under 887 an edge, the chosen Φ values are related, the second magnitude is at most 2 where n > d,
  and the mutated sum holds the chosen values and 432 more where n > d;
* ``proof_trees``: each carry-save level adds up, and the bits that C3 drops are zero;
* ``proof_carry_*``: the carry-save parts at C3, of each copy and word, and of the open and the closed row
  (``proof_carry_rows``) equal the plain sums;
* ``proof_row_*`` and ``proof_closed_rest``: the four relations of the word for the open and the closed row;
* ``proof_closed``: the closed row as ``m16_final`` takes it, and the same q values.

``proof_reach`` assumes every claim and still reaches a closed row whose R values differ, so the claims do not
rule out the case they are about. An earlier form of the proof, with three tasks relating the two copies'
carry-save parts directly, ended undecided at 1,200 s (run 13); relating each copy's parts to its own plain sum,
and the plain sums between the copies, decides in minutes.

Assumptions, besides those common to all:

* ``m16_front`` and ``m16_final``: row ends reach the unit at least two cycles apart (proved by ``m14_rows``),
  and a row holds at most 64 edges, stated where the unit adds a word to its open row. The loader's row-length
  check refuses a longer row, but no proof carries that check to the unit, so this one assumption rests on
  reading the loader and sequencer. The correction stages' busy flag is free in ``m16_front``, which covers
  every pattern of the unit's clock gate. The mutated copy runs on the original's unit clock, and the proof
  shows that its own gate would see the same enable in every step. ``m16_final`` takes exactly what
  ``m16_front`` proves of the closed-row registers, which hold between loads outside reset.
* ``m14_final``: rows close at least two cycles apart, which ``m14_cnu`` proves from the inputs' row ends, which
  ``m14_rows`` proves from the map checks.
* ``m14_rows``: the map memory returns what was last written. The map proof tracks one free pair of adjacent
  addresses, and the issue proof reads the guarantee of the other two. Signals into the sequencer from the rest
  of the row loop are free, which only widens what is covered.
* ``readers_msg_mem`` and ``readers_vnu``: the second copy gets any position and magnitudes in cycles without a
  valid message. The message macros' read data is a free input shared by both copies, and a macro's outputs
  are taken as equal in both when its pins were equal in every cycle it used them.
* ``m24_loader`` and ``m24_readers``: reset and every input free in every step. The map macros and register
  files are black boxes judged at their pins (enables always, address while enabled, data while written). That
  ``map_write_data`` reaches only the map memory and ``load_write_data`` only the banks' load ports rests on
  reading ``ldpc_core``.
* ``m109_sequencer``: reset and every input free in every step, except that ``decode_start`` comes only with
  ``tables_valid``, which ``proof_start`` proves of the loader with all of its inputs free. Without it a start
  that the idle sequencer refuses still opens its clock gate, and the mutant loads a map word into the idle head
  register. The signals from the rest of the row loop are shared by both copies, which is what that logic gives
  them for as long as the sequencer's outputs agree. Each copy has its own map read data, equal in both when
  both copies read one address at the edge before. ``proof_map`` shows that the extra reads leave the macros'
  write strobes, and the address and data of every write, as they were, with the macros as black boxes. That
  the map pins and read data join only the map memory and the sequencer rests on reading ``ldpc_core``.

With the claims of the check-node unit and its readers together, every output of the block is unchanged: the
row sequencer reads the message parity only with a valid message, which is visible at its one use, and the
CNU's other outputs are the same in every cycle.

For mutant 109, the sequencer drives the rest of the core exactly as before, the map macros hold the same words,
and the extra read data goes back only into the sequencer's queue, so no output of the block changes. The mutant
does change the map macros' read enable and address outside the run and drain states. After a reset, for
example, the macros read in every cycle until the first codeword starts, which costs only macro power.

Bad cases: a Ψ index bit lost at the step of bit 3 (``m06_m31_final``); the same Φ change at the step of bit 2,
which moves Φ(4) to Φ(5) (``m16_front``); the magnitudes compared in every cycle, and a floor of 306 instead of
432 (``m16_final``); ``message_pos[2]`` inverted without the hold path, and rows allowed to close in consecutive
cycles (``m14_final``, ``m14_cnu``); a row check that accepts 9 edges, a read past the map and a doubled row end
(``m14_rows``); a message memory that writes without a valid message, and a variable-node unit that takes the
arriving message without one (readers); a gate enable without the FIFO's valid, a bank write register that also
loads on decode writes, and a map write strobe that also follows reads (``m24``); the fetch term's DRAIN compare
stuck at 0, which stops the reads ahead of the next iteration, the mutant with a start that the idle sequencer
refuses, a loader that decodes without valid tables, and that map write strobe again (``m109_sequencer``).

``make table-check`` keeps the older exhaustive check of the table mutants over every (a, Z) pair and every R,
with ``make table-check-bad`` as its bad case.

Outputs that the interface says hold are checked at every ``core_clk`` edge: a waiting ``m_axis`` beat, and the
status outputs outside ``status_valid``. The interface says nothing of ``m_axis_tdata`` while ``m_axis_tvalid`` is
low, so that is not checked.

Run-to-limit stepping (release 1.2.1)
-------------------------------------

Release 1.2.1 adds the mode packet (:doc:`interface`, *Mode packet*) as a metal-only ECO. The frozen RTL, model
and case generator stay as they are, and ``eco/run_to_limit.patch`` changes a copy of them. ``make eco-source``
copies ``rtl/``, ``model/`` and ``tests/*.py`` into ``build/eco/src`` (``build/1ghz/eco/src`` with
``GRADE=1ghz``, so that both grades can run side by side) and applies the patch, again whenever the
patch or a copied file changes. The two ECO levels, ``designs/corsica_ldpc_eco1.json`` and
``designs/corsica_ldpc_1ghz_eco1.json``, take their RTL and model from that copy and keep everything else of
their grade's description.

The patched generator writes one new case, ``run_to_limit``, into ``tests/cases/``, and it writes the other ten
cases exactly as before. After a change to the patch we run ``make eco-source``, then
``python3 build/eco/src/tests/gen_cases.py run_to_limit --folder tests/cases``, and commit the two files with the
patch. The case decodes a code of 12 rows of 17 ones on 64 columns, on which a clean codeword converges in its
first iteration:

- with the mode at its reset value, a clean codeword (1 iteration), one that converges after 10 and one that
  never settles, at a limit of 10;
- header-only packets of types 4, 6, 7 and 13 with bit 16 set, each giving error 13 and leaving the mode at 0,
  and of types 4 and 6 with bit 16 clear at mode 1, which stays;
- the mode set by a header whose every ignored bit is random, with no code or map packet after it, so the
  same three codewords run to 10 iterations (converged, converged and not);
- limits of 1 and 63 loaded with the mode set, which outlasts the code and map packets;
- a mode packet that clears the mode while a clean codeword runs to 63, and one that sets it while a codeword
  converges after 10 iterations with the mode at 0. Each is sent well inside the shortest decoding time of the
  codeword before it, so it waits in the input FIFO and applies only to the next codeword;
- mode packets with two extra beats and with one, each giving error 13 at the first extra beat with the mode
  applied;
- a core reset between packets with the mode at 1, and one while a clean codeword runs to 63, each followed by
  codewords that stop at convergence again.

Types 0, 4 and 15 (as map packets of three words) and 6 and 7 (as one-beat packets) already give error 13 in the
locked ``malformed`` case, which runs on the patched RTL too. The bench cannot see when the loader takes a packet,
so the wait of the mode packets sent during decoding rests on the case's timing. One simulation of a copy of the
patched RTL with display statements showed both mode packets accepted on ``s_axis`` while the codeword before them
was being decoded and taken only after it, at 1.176 ns and 1.0 ns and at seeds 1 and 2.

Bench list of the ECO levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench takes twelve runs at most, and both grades use twelve, so each ECO level gives the place of
``+test=reset_core +seed=2`` to ``+test=run_to_limit``, and the base levels give ``+test=reset_detector
+seed=2`` to ``+test=reset_repeat``. Each is the second seed of a case that stays in the list, and the ECO
touches nothing that the detector case tests: the mode register and the end-of-decoding gate are
``core_clk`` logic, reset by the core reset, and neither the ``det_clk`` side nor the input FIFO changes. The core
reset's second seed was the one kept in releases 1.2.1 to 1.3, because the new register is cleared by that reset;
``make eco-regression`` now runs both second seeds, with every run of the base list and ``run_to_limit``, on the
patched RTL (14 runs).

Regression of the ECO
~~~~~~~~~~~~~~~~~~~~~

These targets (``eco/eco.mk``) work in ``build/eco/``, and with ``GRADE=1ghz`` in ``build/1ghz/eco/`` at 1.0 ns:

=======================  ==========================================================================================
target                   what it does and when it passes
=======================  ==========================================================================================
``eco-source``           the patched copy in ``build/eco/src``, with the patch applied without fuzz
``eco-cases``            the patched generator writes every case into ``build/eco/cases``, and each file equals
                         the one in ``tests/cases/`` byte for byte, with none missing on either side
``eco-cases-bad``        the same comparison against ``tests/cases/`` with ``tests/cases/eco_cases_bad/`` laid
                         over it (``sign_change.expect.hex`` expecting its first codeword an iteration early), which
                         must fail on that file alone
``eco-model-tests``      the patched model's own tests (pytest)
``eco-regression``       the bench built with Verilator (``--binary --timing``) on the patched RTL, the kit's RAM
                         models with their write corrected and ``models/fakeregfile_64x64.v``, as sign-off builds
                         it, and run from the project's root on the twelve runs of ``design.json`` and
                         ``+test=run_to_limit``, each passing when its last line before the simulator's summary is
                         ``BENCH PASS``
``eco-regression-bad``   ``run_to_limit`` on the frozen RTL, which must fail at codeword 8, the first after the mode
                         is set, with 1 iteration against 10
=======================  ==========================================================================================

All six passed on the patch as committed. The run times below are wall-clock seconds of one
``make eco-regression`` at each period, one run at a time. The sign-off bench check's own build ran the twelve
runs of the 850 MHz ECO level in 18.8 s of processor time, ``run_to_limit`` taking 1.3 s of it.

=========================  ========  ========  =================================================================
run                        1.176 ns  1.0 ns    notes
=========================  ========  ========  =================================================================
workload                   2.4       2.4
irregular                  1.9       1.9
packing                    0.8       0.9
lanes                      1.0       0.9
sign_change                0.1       0.1
malformed                  0.5       0.3
reset_detector             1.3       1.7
reset_core                 2.1       2.4
mixed                      1.3       1.4
dense                      4.2       4.7
reset_detector, seed 2     1.6       1.5       left out of the ECO levels' bench list
reset_core, seed 2         2.3       2.2
run_to_limit               1.1       1.2       24 codewords, 1, 10 and 63 iterations, 2 core resets
=========================  ========  ========  =================================================================

``eco-cases`` compared 22 files (the 20 locked ones and the new case's two), ``eco-model-tests`` passed 54 tests,
and on the frozen RTL ``run_to_limit`` failed with ``codeword 8: status_iterations 1, expected 10``. In ``make
signoff`` of release 1.2.1 (runs 49 and 50) all six passed again at both periods, and sign-off's design, bench,
coverage and mutant checks passed on both ECO levels: 97.99% of lines and 95.79% of branches, and 26 of 30 mutants
caught over all modules and 19 of 20 in control logic.

Each ECO level drew the same 54 mutants as its base level, at lines that the patch shifts, with the same
verdicts but for the run that caught mutant 20. One of them lies on a hook net (26, ``decode_stop`` stuck at 1,
caught by ``malformed``). The survivors are those of release 1.2 (*Mutants* above): 6, 14, 16, 24 and 109. Their
proofs were written on the frozen RTL, and the patch changes the loader and the sequencer that the proofs of 24
and 109 read, so ``make eco-mutant-proofs`` runs every proof and bad case again on a copy whose RTL is the
patched one. It gave 59 of 59 tasks as wanted on the patched copy of the release 1.2.1 checkout (after runs 51
to 54).

Beside sign-off, ``make signoff-eco`` runs the ECO level's own checks on the ECO'd layout (:doc:`flow`,
*Metal-only ECO*): scan shift through every chain of the ECO'd netlist (``make eco-scan-shift``), the four-state
reset simulation of the patched RTL (``make eco-reset-x``), the spares in use, the layers changed, the clock check,
idle power and the views against the base's. The reset simulation runs no codeword, and the mode register reaches
no control output without one, so it cannot see whether the core reset clears the mode: a copy of the patched RTL
whose mode register keeps its value in reset passed it. The bench sees it: ``make eco-mode-reset-bad`` applies
``tests/cases/eco_mode_reset_bad.patch`` to the patched copy, and ``run_to_limit`` must fail on it at codeword 22,
the first after a core reset that comes with the mode at 1, with 10 iterations against 1 (it did, at 1.176 ns and 1.0 ns). The
scan shift, reset, mode-reset and view comparisons joined ``make signoff-eco`` after the release runs, which ran
without them; they were run on the same checkout after those runs (:doc:`../runs/012-release-1.2.1`).

Release 1.2.2 has the same patch and RTL as release 1.2.1 and changes only the layout stage. In ``make signoff``
of release 1.2.2 (runs 56 and 57) every check above passed again at both periods, with the ECO levels' own
checks, and three more on the stage: ``make eco-stage-bad`` (the splice refuses a changed net with a wire on M5,
and the write-back refuses an open), ``make eco-boxed-spares`` (with M2 to M4 barred over a spare group, the stage
takes other groups and keeps to M4) and ``make eco-net-timing`` (setup and hold through every changed net at SS,
TT and FF in both modes). ``tests/test_eco_scratch.py`` tests the scratch design and the splice on a small case
in CI (6 tests). ``make eco-mutant-proofs`` was not run again for release 1.2.2, since its RTL is release 1.2.1's.

Compact derivative (release 1.3)
--------------------------------

``corsica_ldpc_compact`` runs the patched RTL in its own build folder (``build/compact/eco/src``), and its
design description takes the ECO levels' bench list: twelve runs, with ``run_to_limit`` in place of
``reset_core +seed=2``. ``make GRADE=compact eco-regression`` runs all fourteen on the derivative's copy (14 of 14
passed in run 78), and ``eco-regression-bad`` shows the new case failing on the frozen RTL. Sign-off's mutant
draw on the derivative leaves the ECO levels' survivors (6, 14, 16, 24 and 109, 26 of 30 over all modules), and
``make GRADE=compact eco-mutant-proofs`` gave 59 of 59 tasks as wanted (run 64).

The derivative's reset simulation sees the mode register. ``make reset-mode-x`` (``tests/reset/reset_mode_x_tb.v``)
releases both resets, decodes a small code (one row of 17 columns that converges in its first iteration), resets
the core alone and decodes it again, all in four states. It checks every control output and ``m_axis`` for
unknowns on each falling edge, the decisions, iteration count and error of each codeword, and the stop decision
``decode_stop`` while a codeword decodes. The last is needed because an unknown mode register reaches no port: the
sequencer reads the stop decision only in an ``if``, which the simulator takes as false on an unknown, so decoding
runs to the limit and every output stays known. ``make reset-mode-x-bad`` applies
``tests/cases/eco_mode_reset_bad.patch`` to the patched copy, and the simulation must report the stop decision
unknown (it reported 294 unknown values and two codewords with 10 iterations against 1). On the frozen RTL the
same bench passes, since the stop decision there has no mode term. Both run in CI for the derivative.

What is not checked
-------------------

A detector reset loses, without a result, an LLR packet that lay wholly in the input FIFO. The bench cannot see
how far the loader has read, so it counts every such packet as complete, and no case leaves one there. Posterior
LLRs are seen only through their signs at read-out. ``scan_out`` is not checked, because it carries the
chains once they are stitched. The reset value of the iteration limit cannot be seen, since every code packet sets
it. ``status_cycles`` is held only to its lower bound, since the interface gives no exact figure for it, and it
never reaches its saturation value in these runs. The case generator takes the row limit of error 9 from
``ROW_WORDS_LIMIT`` at its top, which must match the RTL's parameter.
