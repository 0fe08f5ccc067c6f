Corsica-LDPC design plan
========================

Corsica-LDPC is a layered min-sum decoder for unstructured LDPC codes of up to 4,096 columns, 512 rows and 16,384
ones, with 17 to 64 ones per row. Six copies sit in a hard-disk read-channel SoC. It is one flat hardened block,
``corsica_ldpc``, built in ASAP7 on a seven-layer metal stack (M1 to M7) for 850 MHz at the slow corner, and as a
second speed grade for 1 GHz (section *Speed grades*), with about 53,100 and 52,100 placed cells in release 1.4
(section *Cell count*) and 21 SRAM macros. The port-level behaviour, packet formats and arithmetic are in
:doc:`interface`. The decoding algorithm and the compressed message format follow Hosseini, Chan and Goh,
"Reconfigurable FPGA LDPC decoder for unstructured codes" (2008), Sections II and III-A.

Targets
-------

==========================================  ============================================================
target                                      value
==========================================  ============================================================
``core_clk``                                850 MHz (1.176 ns), 35 ps setup and 10 ps hold uncertainty
``det_clk``                                 625 MHz (1.6 ns), asynchronous, 48 ps setup uncertainty
analysis                                    SS 0.63 V 100 C with 5% OCV for setup, hold also at FF
modes                                       ``func``, and ``shift`` at 100 MHz with 12 scan chains
input stream                                west edge, 720 ps input delay (``det_clk``)
output stream                               east edge, 470 ps output delay
status sideband                             east edge, 650 ps output delay
outline                                     about 1.25 times as tall as wide, 47% starting utilization
metal                                       signals on M2 to M7, nothing above M7, straps within 25% of
                                            the M6 and M7 tracks
static IR drop                              3% per rail
SLVT share                                  at most 28% of cells
idle power                                  standard cells with clocks running and no codeword at most
                                            15% of full load
row latency                                 last map word of a row to its first LLR write, at most 13
                                            cycles
sustained rate                              at least 6.5 edges per cycle on a full-size code
==========================================  ============================================================

Speed grades
------------

The block comes in two speed grades from one RTL and one flow: ``corsica_ldpc`` with ``core_clk`` at 850 MHz
(1.176 ns), and ``corsica_ldpc_1ghz`` at 1 GHz (1.000 ns) for a faster SoC product. Every other target is the
same, ``det_clk`` stays at 625 MHz and scan shift at 100 MHz, and the port delays stay in picoseconds. The SoC
places six copies of either grade in the same places, so the outline (die 202.446 µm × 251.910 µm), the pin map
and the supply straps are the same in both, and the 1 GHz grade replaces the 850 MHz one for outline and pins. It
does not for the SoC's grid, which must carry more current (:doc:`integration`).

The functional period is a grade's only timing difference. The constraints derive from it the bounds on the
resets, the crossings and the scan ports in both modes (one period), and the setup uncertainty of the
falling-edge bank writes (35 ps plus 5% of the period, 94 ps at 850 MHz and 85 ps at 1 GHz). The budgets at the
slow corner with OCV:

=================================================================  =============  =============
path                                                               850 MHz        1 GHz
=================================================================  =============  =============
register to register, after 35 ps uncertainty                      1,141 ps       965 ps
bank write pins on the falling edge: half a period, less the       439 ps         360 ps
uncertainty and the macro's 55 ps setup
status sideband out (650 ps outside)                               491 ps         315 ps
output stream out, and ``m_axis_tready`` in (470 ps outside)       671 ps         495 ps
crossings, resets and scan ports                                   1.176 ns       1.0 ns
=================================================================  =============  =============

The row loop keeps its cycle count in both grades: a row's first write comes 10 cycles after its last map word,
the hazard loop is 11 cycles, and the firmware keeps 12 words between rows that share a column. A stage added to
the row loop would change that spacing rule, so it would be an architecture change. At 1 GHz the grade closed
with placement, sizing and threshold voltage alone, and the RTL is the same as the 850 MHz grade's.

Clocks, modes and resets
------------------------

The block has two clocks. ``core_clk`` enters on the south edge and clocks everything but the write side of the
input FIFO. Its falling edge clocks the LLR banks' write ports, so the paths from the write registers into the
macros have half a cycle, less 5% of the period for the clock's duty cycle (45% to 55%), which the functional SDC
adds to their setup uncertainty. Their margin rests on the macros' typical-only timing views and is an
estimate, so the macros' delays and their setup and hold times are all derated by 10%. ``det_clk`` enters on the west edge beside ``s_axis`` and clocks the FIFO's write side only. The two
are unrelated, and the only signals between them are the FIFO's Gray pointers and the reset handshakes, each
through a two-flop synchronizer.

In mode ``func``, ``scan_en`` is held at 0. In mode ``shift``, both clocks run at 10 ns and ``scan_en`` is held at 1,
which also opens every clock gate through its test enable.

Each domain has an active-low reset that is asserted asynchronously and released through a reset synchronizer.
The synchronizer's flops are the only flops with an asynchronous reset, and they stay out of the scan chains. All
other flops use a synchronous reset, because ASAP7 scan flops have none. Every clock-gate enable is ORed with its
domain's synchronized reset, so that the reset reaches flops behind idle gates.

The input FIFO is reset as a whole by either reset, but each half takes only its own domain's synchronized reset.
The other domain's reset reaches it through a two-flop synchronizer fed from that domain's reset synchronizer, so
no signal of a running domain, ``s_axis_tready`` and the loader's pop included, ever changes between its clock
edges. The core half leads a four-phase handshake. Whenever it is in reset, or sees the detector half in reset, it
raises a clear request and holds it. The detector half stops accepting beats as soon as it sees the core reset or
the request, clears its write pointer only while it sees the request, since the core half is then in reset and
reads nothing, and returns the request as its acknowledge. The core half leaves reset on the acknowledge, and the
detector half accepts beats again once the request has fallen. Clearing the write pointer only under the request
keeps the core half from reading a half-cleared pointer after a detector reset, and holding the request as a level
keeps a core reset shorter than a ``det_clk`` cycle from being missed. A framing flag on the detector side,
cleared only by ``det_rst_n``, drops the rest of a packet that was open at the clear. The FIFO entries have no
reset, and their clock gates leave the detector reset out of their enables, because the core half may still read
them for up to three cycles after a detector reset. :doc:`interface` gives what each reset alone does at the
ports.

Data flow
---------

Packets enter on ``s_axis`` and cross to ``core_clk`` in an eight-entry FIFO. The loader parses them. Code packets
set the code registers. Map packets fill the row-to-column map, held in three 2048x39 macros as one 117-bit word
per address, and are checked as they stream. LLR packets write the channel LLRs into sixteen LLR banks, one lane
of all sixteen banks per beat.

Decoding walks the map. Each map word names up to eight columns in eight different banks. The row sequencer
issues one word per cycle into the banks, and a 16-to-8 read crossbar brings the eight posterior LLRs to the
check-node unit. That unit subtracts the row's old message, finds the minimum, second minimum and position,
sums the Φ terms, and after the row's last word forms the corrected magnitudes and writes the compressed message.
The values q = λ - u wait in the q buffer. The variable-node adders then form the new LLRs, which return through
an 8-to-16 write crossbar as masked writes. Check messages are stored compressed (64 signs, position, two
magnitudes) in two 256x128 macros, even rows in one and odd rows in the other.

When decoding stops, the output unit reads one address of all sixteen banks per beat, which gives the hard
decisions of 64 columns, and sends them on ``m_axis`` with the status word. The next LLR packet loads behind the
read-out.

Units
-----

========================  ===================================================================================
module                    function
========================  ===================================================================================
``corsica_ldpc``          top: reset synchronizers, FIFO, loader, core, output unit, unit clock gates
``ldpc_in_fifo``          eight-entry asynchronous FIFO, ``det_clk`` to ``core_clk``, Gray pointers, 129 bits
``ldpc_loader``           packet parser, code registers, map writes, initial LLR writes, table checks, errors
``ldpc_core``             the row loop, holding every unit below
``ldpc_map_mem``          wrapper for the three map macros
``ldpc_row_seq``          map prefetch queue, row and iteration counters, write-back hold, drain, stop rules
``ldpc_hazard``           in-flight table and issue stall
``ldpc_llr_bank``         wrapper for one LLR macro with its lane select and write mask (16 instances)
``ldpc_read_xbar``        16-to-8 read crossbar
``ldpc_cnu``              eight-lane check-node unit, with ``ldpc_cnu_lane``, ``ldpc_min_tree``,
                          ``ldpc_phi_table`` and ``ldpc_cnu_final``
``ldpc_msg_mem``          wrapper for the two message macros, read and write arbitration
``ldpc_q_buffer``         word FIFO of q values with their banks, λ signs and edge indices
``ldpc_vnu``              eight saturating adders for the new LLRs, sign-change flags
``ldpc_write_xbar``       8-to-16 write crossbar producing masked writes
``ldpc_out``              hard-decision read-out to ``m_axis`` and the status sideband
``ldpc_clock_gate``       wrapper for the ICG cell
``ldpc_clock_inverter``   wrapper for the clock inverter of each LLR bank's write port
``ldpc_sync``             two-flop synchronizer
``ldpc_reset_sync``       reset synchronizer
========================  ===================================================================================

Memories
--------

=====================  =====  ===================  ==================================================
macro                  count  use                  organisation
=====================  =====  ===================  ==================================================
``fakeram7_2048x39``   3      row-to-column map    bits [38:0], [77:39] and [116:78] of one map word
``fakeregfile_64x64``  16     LLR banks            bank = c[3:0], address = c[11:6], lane = c[5:4]
``fakeram_256x128``    2      compressed messages  row r in macro r[0] at address r[8:1]
=====================  =====  ===================  ==================================================

Every macro sits behind a wrapper and is disabled whenever it is not accessed. The LLR banks' write port runs on
the falling edge, from an inverter on the bank's gated clock. For a real register file in their place this
assumes an edge-triggered write, and that a read and a write of one address about half a cycle apart (520 ps less
skew) do not collide. The kit's model of
``fakeregfile_64x64`` has other ports than its LEF, so the project keeps its own behavioural model
(``models/fakeregfile_64x64.v``), used by the bench and by sign-off. All macro timing rests on typical-only
Liberty views with a 10% derate, so every figure that depends on them is an estimate.

Pipeline and the row latency
----------------------------

Unstalled, one map word issues per cycle. Stages count ``core_clk`` edges after the edge at which a word's bank
read addresses enter the macros (issue, edge 0).

=======  ========  ================================================================================
edge     stage     work
=======  ========  ================================================================================
-2, -1   prefetch  map word into a four-entry queue, then the queue head compared with the in-flight
         hazard    table
0        issue     read address and lane select registered into eight banks, in-flight slot taken
1        R         macro data, lane select, read crossbar, registered at the check-node unit
2        C1        subtract the old message, split sign and magnitude, q to the q buffer
3        C2        Φ lookup per lane, lane minimum tree
4        C3        merge into the row's minimum, second minimum, position, sign product, Φ sum, parity
5 to 7   F1 to F3  after the row's last word: R = S - Φ(zmin) - Φ(zmin2), Z = Θ(R), corrected
                   magnitudes, compressed message
8        W1        new LLR = sat(q + u_new), sign-change flags
9        W2        write crossbar, registered beside each bank; the word's in-flight slot is released
9.5      write     masked write, on the falling edge (the first rising edge that sees it is 10)
=======  ========  ================================================================================

A row's first LLR write is therefore seen 10 cycles after its last map word issues, against the limit of 13. Seen
from the hazard compare, the loop runs from the compare of a row's last word (edge -1) to the first compare that
can pass a word reading a column that row wrote (edge 10), 11 cycles. Two of the 13 cycles are kept for timing
closure. Bank read, lane select and read crossbar form one stage because every bank lies within about 120 µm of
the check-node unit.

Write-back takes one word per cycle in issue order. A word that ends one row and starts the next (a shared word)
is issued once and written back once, as the first word of the next row's write-back. Its lanes of the ending row
take the ending row's message, which the variable-node unit keeps for that one word, and its other lanes take the
new row's message. The ending row's own write-back is one word shorter, so write-back needs exactly one cycle for
each issued word and keeps pace with issue. Were a shared word written back in two parts, one with each row, a
full-size code whose rows do not fill whole words would need up to 2,559 write-back cycles for 2,048 issued words.

A short row that follows a long one would otherwise have to wait behind it. A row's write-back may start one
cycle late, so its first write comes 10 or 11 cycles after its last word issues, and beyond that the sequencer
holds the row's last word until the previous row's write-back will have finished by the time this row reaches W1.
Rows of equal length, whose write-back lengths differ by at most one word, lose nothing, and each further step down
in row length costs one idle cycle per word. The firmware therefore orders the rows by ascending length, which
leaves one step down per iteration. The new messages of finished rows wait in a two-entry queue until their
write-back starts.

The ending row's lanes of a shared word stay in flight until the next row is written back. Were the next row
itself to read such a column, its word would wait on a write that needs the row's own last word, for ever, and an
abandoned row (error 10) would never write them at all. So whenever the shared word waits at W0, no message is
queued or arriving and no issued row end still waits for its message, the variable-node unit writes the ending
row's lanes on their own and releases them. That cycle would be idle anyway, so the early write costs nothing, and
the shared word's later write then carries only the next row's lanes.

A column is free for a later read 11 cycles after the last word of the row that writes it, plus the column's
place in that row's write-back. The firmware keeps at least 12 words between the last word of a row and the first
word of a later row that shares a column with it, counted around the end of the map too, so that a read can wait
only for a column late in a long row's write-back.

The LLR banks are two-port register files whose read data is undefined when a read and a write of the same
address meet at one instant, even in different lanes. Reads are taken at the rising edge of ``core_clk``, and the
write port is clocked from the inverted output of the bank's clock gate, so the macro writes at the falling edge
after its write register loads, half a cycle before the rising edge that the table gives for the write. A read and
a write therefore never meet, and two columns that share a bank and column[11:6] but not the lane (columns 0 and
16 in bank 0) pass each other without a hold. A word that passes the compare right after its column's release
reads two edges after the release, one and a half cycles after the write. The write pins are half-cycle paths from
the write register beside each bank. The project's model of the macro returns unknown
data for a read and a write of one address at the same time on any edges, and the bank wrapper asserts in every
simulation that no write edge falls on a read edge. RTL
assertions check in every simulation that each row's first write comes at most 13 cycles after its last map word.

The bench measures the row latency at the ports. It decodes a one-row code of W = 3 full map words (24 edges) for
one iteration. ``status_cycles`` then counts W - 1 cycles of issue, the latency, and W - 1 cycles of write-back,
so the latency is ``status_cycles - 2(W - 1)``, 10 by the table above.

The old message of a row is read from the message macro when the row's first word reaches the head of the prefetch
queue, and it is taken as zero in the first iteration. When a new message meets a read on the same macro, the
read goes first and the write waits one cycle in a holding register. The next read of that macro comes at least
one row start later, so a read never meets a waiting write, and an RTL assertion checks this.

A word that ends one row and starts the next can hold, in a lane of the next row, a column of the row it ends. The
in-flight compare would then hold the word on its own slot for ever. When only the upper lanes of such a word are
held, the sequencer issues it in two halves: the ending row's lanes first as a row-end word, then the other lanes
as the next row's first word. The split costs one issue cycle and one slot, and never occurs on the regular
full-size code,
whose rows fill whole words.

In-flight capacity
------------------

The in-flight table and the q buffer hold ``IN_FLIGHT_WORDS`` = 18 words, two and a quarter rows of eight words
(planned 3 rows, accepted 2 to 4). A word stays in flight for 10 cycles plus the words that follow it in its row.
On the full-size code (32 ones per row, four words), the first word of a row is in flight for 13 cycles, so 14
words are in flight at once. The worst of the firmware's codes is a row of 63 ones that starts in lane 2 to 7 of a
word shared with the row before, so that it spans nine words. The shared word's slot is given back only at this
row's second write-back cycle, 9 cycles after the row's last word, and 18 slots are taken when the next word
wants one. The head takes its slot two edges after it passes, so the slot count that lets it pass leaves out the
slot that write-back gives up at the next edge, and 18 words then suffice. A row that needs more map words than
the table holds can never issue its last word, so the loader rejects a row of more than ``ROW_WORDS_LIMIT`` = 16
map words (error 9). That limit is the one released with 16 words of table, so the firmware's rules and error 9
are unchanged. Nothing checks the parameters: ``ROW_WORDS_LIMIT`` must not exceed ``IN_FLIGHT_WORDS``, and
``IN_FLIGHT_WORDS`` must not exceed 32, the reach of the five-bit slot numbers.

The size moves the area most. At 16 words the sequencer waited for a slot on every row of 64 ones, about one
cycle a row, and a full-size code of 192 rows of 17 ones, 160 of 18 and 160 of 64 ran at 6.32 edges per cycle
with one iteration per codeword, under the required 6.5. One-iteration probes and synthesis at four sizes, with
the slot count then in use, which did not yet leave out the slot given back:

========  ==================  ==========  ==============  ==========  =================
words     synthesized cells   regular     17 to 47 ones   33 and 25   17, 18 and 64 ones
========  ==================  ==========  ==============  ==========  =================
16        42,318              6.741       6.630           6.638       6.319
18        44,639              6.741       6.734           6.638       6.730
20        45,981              6.741       6.734           6.638       6.730
24        49,864              6.741       6.734           6.638       6.730
========  ==================  ==========  ==============  ==========  =================

Rates are edges per cycle at 850 MHz, six codewords back to back. 18 words were taken, for 2,321 cells (5.5%)
more than 16 and 5,225 fewer than 24. The code of 256 rows of 63 ones and 4 of 64 then ran at 6.476, and with the
slot given back left out of the count at 6.729, with every other probe unchanged.

Throughput
----------

The sustained rate is counted over back-to-back full-size codewords, from the first LLR beat to the last output
beat, so it includes the load and the read-out. The read-out overlaps the next load, but the load cannot overlap
decoding.

=====================================  ========================================================
quantity                               full-size code (16,384 ones, 2,048 map words)
=====================================  ========================================================
load, 257 beats at 625 MHz             411 ns, 350 ``core_clk`` cycles
one iteration                          2,048 issue cycles and a drain of about 14, 2,062 cycles
one iteration per codeword             16,384 / (350 + 2,062) = 6.8 edges per cycle
three iterations per codeword          49,152 / (350 + 6,186) = 7.5 edges per cycle
=====================================  ========================================================

Every codeword needs at least one iteration, so the worst case is 6.8 edges per cycle, 4% above the required 6.5.
Any stall costs directly. The bench's regular full-size code has two ones of each row in every bank, four ones per
column, and no column shared by rows less than four apart, so each map word holds eight lanes in eight banks and a
row's columns are written back before any later row reads them.

The firmware packs every code by three rules: every word in eight banks, rows by ascending length, and rows that
share a column at least 12 words apart (above). Irregular codes then differ from the regular one by
their shared words, which cost nothing, by the one step down in row length at the end of each iteration, and by
reads that still wait where the spacing falls short. The workload run therefore measures an irregular full-size
code (rows of 17 to 47 ones, packed by the firmware's function in the reference model) as well as the regular
one, and the rate reported is the lower of the two: 7.21 against 7.34 edges per cycle in run 8. Every full-size
code that the firmware packs by its three rules is covered by the rate, codewords that end after one iteration
included. Rows in another order are decoded just the same, but each step down in length costs issue cycles, and a
code whose rows alternate between 17 and 47 ones ran at about 6.0.

The load is paced by ``det_clk``, whatever the grade, so at 1 GHz the same 411 ns take 411 ``core_clk`` cycles
and the rate in edges per cycle falls where the load is a large share of a codeword. The probes are kept in
``tests/cases/probes/``, and ``make rate-probes`` runs them at the grade's period and fails under 6.5 edges per
cycle:

==========================================  ====================  ====================
code, every codeword after one iteration    850 MHz               1 GHz
==========================================  ====================  ====================
regular                                     6.741 (5.73 per ns)   6.579 (6.58 per ns)
irregular, 17 to 47 ones                    6.734 (5.73 per ns)   6.571 (6.57 per ns)
33 and 25 ones                              6.639 (5.65 per ns)   6.481 (6.48 per ns)
17, 18 and 64 ones, packed edge after edge  6.731 (5.72 per ns)   6.568 (6.57 per ns)
==========================================  ====================  ====================

The 33/25 probe falls under 6.5 edges per cycle at 1 GHz, although it decodes more edges per nanosecond than at
850 MHz, so the 1 GHz grade misses the rate with one iteration per codeword. The code takes 38 cycles a codeword
more than the regular one at either period, and at 1 GHz that is 7 cycles a codeword more than 6.5 edges per
cycle allows. Recovering it needs more of the next codeword's load hidden behind the last
iteration, which is an architecture change.

Clock gating and idle power
---------------------------

Clock gates sit high in the tree, one per unit group: the loader's map and LLR paths, the sequencer and hazard
logic, the check-node unit, the write-back path and the output unit. Each slot register of the in-flight table and
of the q buffer has its own gate. With no codeword, only the FIFO control, the loader's header decode and the
status logic are clocked, and every macro is disabled. The idle limit is checked by the project's own script from
two windows of the workload run, one while decoding and one with the clocks running and no codeword.

Cell count
----------

The specification asks for about 48,000 placed cells, and the plan counted that many until run 11. It now counts
48,700, from the breakdown that run 11 measured without taps, fill and macros:

==============================  ======  ==================================================================
kind                            cells   what
==============================  ======  ==================================================================
logic                           31,187  synthesized gates, and cells that setup repair rebuilt
registers                       10,506  scan flops, and the four flops of the reset synchronizers
repair buffers                  4,803   buffers and inverters of setup, slew and load repair, port buffers
hold cells                      1,391   938 at the tree and 453 in the ECO, all but 46 of them the kit's
                                        delay cells (``HB1xp67`` to ``HB4xp67``)
clock tree                      788     clock buffers and the RTL's clock gates
scan output buffers             12      one behind each chain's last flop
total                           48,687
==============================  ======  ==================================================================

Release 1.1 places 48,237 cells in the 850 MHz grade and 48,856 in the 1 GHz grade (runs 29 and 30), whose
netlist synthesizes to 42,336 cells against 41,553, since synthesis maps against the shorter period. Release 1.2
adds 1,352 spare cells (section *Spare cells and the metal stepping*) and places 50,428 and 51,875 (runs 43 and
44). At 1 GHz about 1,250 more repair buffers stay after the tree than in release 1.1, since the clock stage's
repairs now see the extraction estimates (:doc:`../runs/011-release-1.2`, run 38). Release 1.4's in-flight table
of 18 words synthesizes to 43,450 cells at 850 MHz and 44,230 at 1 GHz, and the blocks place 53,087 and 52,069
with 1,408 and 1,296 spare cells (runs 80 and 81), about 10% over the specification's 48,000.

Run 8 placed 54,521 cells, of which 7,226 were hold buffers, most of them on shift hops between flops on
different clock leaves. Those hops now follow the tree (section *Scan*), and hold is repaired without margin
beyond the constraints until the ECO. At the tree, 874 of the 881 data inputs that missed hold were entries of
the input FIFO fed from ``s_axis``, which the constraints allow to change at the mean clock arrival, and the
other hold cells sit on chain hops between clock leaves. The logic and
registers make up 86% of the cells, and the count is 1.4% above the specification's figure.

Spare cells and the metal stepping
----------------------------------

From release 1.2 on, each grade carries spare cells so that a late change of function can be made in metal
alone: 96 groups of 14 cells (two inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21, an XOR2, an AOI22
and OAI22 pair for a multiplexer, a scan flop and a tie), spread by logic density and for reach, so that every
standard cell lies within 20 µm of a spare flop, and eight spare clock gates (:doc:`flow`, *Spare cells*). The
spare flops are in the scan chains and the clock tree, and their gates take the synchronized core reset as
functional enable, so they load their tied D in reset and take no clock after it.

Synthesis keeps four nets by name for the first stepping, in both grades: the row sequencer's end-of-decoding
decision ``decode_stop`` (``converged OR last_iteration``) and its iteration term ``last_iteration``, and the
loader's header start ``header_go`` and ``header_applies``, the term of the packet types that take effect at their
header and allow no second beat (the code packet until release 1.2.1). ``header_applies`` compares the type itself
and has gates of its own apart from ``is_code``, whose other readers the stepping must not change.

Release 1.2.1 is that stepping: the mode packet (:doc:`interface`, *Mode packet*), made from spares by
``eco/run_to_limit.tcl`` on each grade's release 1.2 layout (:doc:`flow`, *Metal-only ECO*). The mode register
is a spare flop in the loader; the type-5 decode joins ``header_applies``; and the stop decision becomes
``(converged AND NOT run_to_limit) OR last_iteration``, made from ``decode_stop`` and ``last_iteration``.
Release 1.2.2 is the same stepping on the lower seven masks: the same patch, spares and logic, with the changed
nets routed on M4 and below by ``eco/stage.sh`` while V4 to M7 stay as release 1.2 drew them (:doc:`flow`,
*Metal-only ECO*).

Floorplan
---------

The outline was fixed at RTL freeze for chip integration: a die of 202.446 µm × 251.910 µm (50,998 µm²), whose
core of 198.126 µm × 247.590 µm (49,054 µm²), 2.16 µm inside the die all round, held the synthesized cells and
the macros at 47%, about 1.25 times as tall as wide. The macros take 16,715 µm² (3 × 20.33 × 166.6, 16 × 8.36 ×
28 and 2 × 16.72 × 84), and the frozen RTL synthesized to about 6,350 µm² of cells, 47.0% of the core. The
in-flight table of 18 words (release 1.4) brings the cells to 6,654 µm², so the core is now 199.422 µm wide,
1.728 µm inside the die on the west (a whole number of sites and of every vertical layer's track pitch, since
that edge and the south one set the macros' grid) and 1.296 µm on the east, which gives 47.33% (47.44% with the
1 GHz grade's netlist). The floorplan script takes the outline as fixed figures and reports
the starting utilization that the netlist gives in it, and the floorplan check fails on any other die.

::

     north
  +--------------------------------------------------+
  | MAP0 MAP1 MAP2 | row |B| hazard table,     |B|   |
  | (3 x 20x167)   | se- |A| q buffer, write   |A|   | east:
  | pins east      | quen|N| xbar, read xbar,  |N|   | m_axis,
  |----------------+ cer |K| VNU, CNU, out     |K|   | status
  | FIFO, loader         |S| MSG0  MSG1  CNU   |S|   |
  |                      | | (facing)    msg   | |   |
  +--------------------------------------------------+
  west: s_axis, det_clk      south: core_clk, resets, scan

The map macros stand side by side along the west edge with their pins facing east. The sixteen LLR banks stand
in two columns of eight (224 µm tall) facing each other across a channel of about 58 µm, with the two message
macros at its south end, mirrored (MY) and unmirrored (R0), their pins facing each other across a pin channel of
about 10 µm. Every macro keeps orientation R0 or MY, since its pins lie on one vertical edge on M4. The floorplan
script places every macro from its LEF size and the core outline, and checks that each macro with its halo lies
inside the core and overlaps nothing.

Units are placed by the data flow (``flow/floorplan.tcl``). The row sequencer stands along the map macros' pin
edge, where map words arrive. The row loop (the read crossbar, check-node unit, q buffer, variable-node unit and
write crossbar, with the in-flight table, the banks' own registers, the message memory's logic and the output
unit) stands in the channel between the bank columns, where every bank and both message macros face it. The east
bank column stands as far east as it can with a pair of M7 supply straps over it, so the channel is 58 µm wide above the message macros and the output
unit reaches its pins over the east banks. The in-flight table is read at issue and at write-back, and beside the
sequencer it sent 3,437 nets across the west bank column, where only M6 crosses, and global routing overflowed
there (run 24). Until run 17 the placer placed freely and filled the channel with the sequencer and the in-flight
table, with the check-node unit in the south-west corner, up to about 200 µm from banks 8 to 15 (DR-25).

Derivative: the compact outline
-------------------------------

``corsica_ldpc_compact`` is the same decoder at 850 MHz in a smaller slot, for the next SoC, which carries six
copies in less area. It is a new full-mask design, so it takes the run-to-limit mode (release 1.2.1) into its RTL,
and it is a sign-off level of its own with the outline goals of die area at most 41,000 µm², width at most 176 µm
and height at most 240 µm. Every other target is the 850 MHz grade's. Its RTL is the patched copy that make builds
for the ECO levels (``eco/run_to_limit.patch`` on ``rtl/``), and ``rtl/`` stays as released, so the four released
levels rebuild byte for byte (DR-62). The floorplan is ``flow/floorplan_compact.tcl`` and the pin map
``flow/pins_compact.tcl``; the released levels keep ``flow/floorplan.tcl`` and ``flow/pins.tcl``.

Release 1.0's outline came from 47% starting utilization, and much of its core holds no logic: the south-west
corner below the map macros, and the strip of about 37 µm between the map macros and the west bank column, where
the row sequencer's 660 µm² of cells were spread over 6,233 µm² of rows. The derivative keeps the data-flow
floorplan and takes that space out.

Height. The bank columns set it. Eight banks at the pitch of 28.080 µm stand 224.56 µm tall, and with a halo above
and below that is 228.56 µm, so the core is 847 rows (228.690 µm) and the die 233.010 µm tall.

Width. At that height 41,000 µm² allows a die 175.96 µm wide, so the core is 3,178 sites (171.612 µm) and the die
175.932 µm × 233.010 µm, 40,993.9 µm². From west to east the core holds:

=====================================================  ===========  ===================================
part                                                   width (µm)   x in the core (µm)
=====================================================  ===========  ===================================
map macros, three of 20.33 µm, each with its halos     72.990       2.160 to 75.150
sequencer strip, between the halos                     14.231       75.150 to 89.381
west bank column with its halos                        12.360       89.381 to 101.741
row-loop channel, between the bank columns' halos      59.671       101.741 to 161.412
east bank column with its halos                        12.360       161.412 to 173.772
=====================================================  ===========  ===================================

The flow drops row pieces under 14 µm, which would leave a narrower sequencer strip without rows (DR-60), and the
same holds for the strip of the channel east of the message macros. The message macros with their pin channel
take 45.44 µm of the channel, so the script shares what the map macros, the columns and the message macros leave
(28.46 µm) equally between those two strips. Each is 14.231 µm wide, and after the site grid each keeps rows of at
least 14.15 µm. The east column's halo reaches the core's east edge, and the output unit stands in the channel.

::

     north
  +---------------------------------------------+
  | MAP0 MAP1 MAP2 |se|B| hazard table, CNU, |B| |
  | (3 x 20x167)   |qu|A| q buffer, xbars,   |A| | east:
  | pins east      |en|N| VNU, out          |N| | m_axis,
  |                |ce|K|                   |K| | status
  |----------------+r |S| MSG0  MSG1  bank  |S| |
  | FIFO, loader      | | (facing)    logic | | |
  +---------------------------------------------+
  west: s_axis, det_clk   south: core_clk, resets, scan

Starting utilization is 58.77% (6,350.2 µm² of cells and 16,715.2 µm² of macros over 39,245.9 µm² of core), up
from 47.04%. Counted outside the macros and their halos (17,781 µm² here, 27,589 µm² as released), the standard
cells take 35.7% of the core at the floorplan and 43.6% once placed (run 64), against 23.0% and 28.1% in release
1.2. The flow's placed-utilization ceiling of 60% counts the
macros, which take 43% of this core, so for the derivative the layout check applies it to the core outside the
macros and halos. The floorplan check reports the channel's density and the density outside the macros on their
own (``make GRADE=compact check-floorplan``).

Channel. As released, the row loop stands on 9,316 µm² of rows above the message macros (58.44 µm × 159.57 µm),
and the 13 µm east of the message macros has no rows. The derivative's channel is 19 µm shorter above the message
macros but 1.2 µm wider, and its east strip has rows:

==================================  =======================  =====================
row-loop channel                    release 1.2 (850 MHz)    derivative (run 64)
==================================  =======================  =====================
above the message macros, rows      9,316 µm²                8,386 µm²
east of the message macros, rows    none (13.0 µm wide)      1,216 µm² (14.2 µm)
total rows                          9,316 µm²                9,602 µm²
placed cells in the channel         6,142 µm²                6,139 µm²
placed density                      0.659                    0.639
==================================  =======================  =====================

The plan had feared about 8,200 µm² and a density near 0.68, for a channel of 58 µm without the east strip. The
floorplan check holds the channel's placed density to 0.70.

Units. As released, the unit regions hold each unit's registers, clock gates and the logic in their fan-in for
the first placement. The row sequencer stands in its strip along the map macros' pin edge (566 µm² of cells on
2,393 µm² of rows). The row loop (crossbars, check-node unit, q buffer, variable-node unit, the in-flight table,
the banks' and message memory's logic and the output unit) stands in the channel and its east strip, the in-flight
table among it, since beside the sequencer it sent 3,437 nets across the west bank column (run 24). The input FIFO
and loader stand below the map macros beside the ``s_axis`` pins, in a region 58 µm tall instead of 77 µm.

Spare cells follow release 1.2's scheme (section *Spare cells and the metal stepping*), spread by logic density
and for reach. In the smaller core fewer groups give the same share and reach: 73 groups and 8 gates, 1,030 cells
or 2.05% of the placed cells, with every cell within 17.71 µm of a spare flop (run 64), against 96 groups and
1,352 cells as released.

Supply straps. The grid keeps its layers, widths and pitches. A bank draws its supply through the M5 straps over
it, and each column needs a pair of M7 straps over its banks (run 26, DR-61). The released grid starts its M7
pairs 2.16 µm into the core, which would leave the east column, now at the core's edge, without a pair, so the
floorplan script moves the M7 offset, never the pitch, to the first that puts a pair over each column with 0.5 µm
to spare (12.24 µm). The block then has 13 M7 pairs instead of 16, with VSS at x = 14.40 µm + k × 12.96 µm; the
pairs at 92.16 µm and 169.92 µm lie over the west and east columns. The M6 and M7 straps take 11.0% and 10.9% of
their tracks.

Pins. Every pin stays on its released edge in its released order. ``scripts/pin_table.py --remap`` derives the
map from the released one (``make pins-compact``). The east pins move with the east edge to x = 175.890 µm at
their released heights (96.78 µm to 157.64 µm). The west and south pins keep the spacing inside each of their
clusters (0.096 µm) and close up the gaps between them, so that the west pins end at 55.98 µm, below the map
macros' halo, and the south pins at 86.94 µm, west of the west bank column's halo. As first derived (run 62) the
south pins kept their released x, which put ``core_clk``, ``scan_en`` and the scan outputs below the even message
macro and the clock's root buffer 40 µm from its pin (DR-64). The floorplan check holds every pin to its released
edge and order.

Budgets. The row loop keeps the bank columns, so its paths should stay near those of release 1.2. The same
136.5 mW in 80% of the area raises the power density by a quarter, which raises the block's own static drop:
sign-off feeds every M7 strap along its length, so the number of straps does not enter that figure (1.35% in run
64, against 1.26% as released). The SoC feeds 13 pairs instead of 16, about 23% more current a pair (15.0 mA
against 12.2 mA), over a length of 228.7 µm instead of 247.6 µm, so its grid above the block takes the larger
share of the change. The integration notes give the strap map, the currents and the SoC's share for this outline
(:doc:`integration`, *Compact derivative*).

Function. The bench list keeps twelve runs: it gives the second seed of ``reset_detector`` to ``run_to_limit``,
as the ECO levels do, and ``make GRADE=compact eco-regression`` still runs that seed on the patched RTL. The
four-state reset simulation runs no codeword, so it cannot see the mode register, and ``make GRADE=compact
reset-mode-x`` adds one that decodes a small code after each reset and checks the stop decision for unknowns.

Power grid
----------

The grid uses M1 and M2 rails under the cell rows, vertical M5 straps, horizontal M6 straps and vertical M7
straps. The product's stack has no metal above M7, so the SoC's grid on M1 to M7 can meet the block only at its
edges. The M6 straps therefore run to the west and east edges and the M7 straps to the south and north edges,
and both are the block's supply pins (:doc:`integration`, section *Supplies*). The M6 and M7 straps take at most
25% of those layers' tracks (pitch 64 nm), which leaves the rest to the crossbar buses that cross the bank
columns. Macros join the grid through M5 straps over their M4 supply pins.

The static drop is limited to 3% per rail, 21 mV at the typical corner's 0.7 V, for the SoC's grid and the block
together. Sign-off counts each map macro at 3 mW, each message macro at 2.5 mW and each LLR bank at 1.2 mW,
33.2 mW together, on top of the standard cells' power from the workload run, and feeds each net at its strap
ends on the four edges. Fed so, the block alone drops 13.5% on VDD and 13.1% on VSS at 850 MHz (run 73), so the
target is missed with nothing left for the SoC's grid. The drop is set by the mesh rather than by the feed
points, since the block's 0.2 A must cross up to 100 µm of straps from the nearest edge. Straps on the whole 25%
of the M6 and M7 tracks, about 2.3 times today's 11%, would by a scaling of the mesh's conductance still leave
about 7%. A drop within 3% needs a feed inside the die, which only a layer above M7 can bring, so the miss stands
in ``signoff/pending``.

Scan
----

Every flop except those of the reset synchronizers is a scan flop, stitched by location into 12 chains after the
first global placement. Once the clock tree stands, each chain is walked anew one clock leaf at a time, so that
consecutive flops share a leaf buffer wherever they can and a shift hop carries little skew. Each chain stays within one clock domain, so no lockup latch is needed, and the chains
are balanced as far as the split between the domains allows: the ``det_clk`` domain holds the FIFO storage and
its write pointer, about 1,100 flops, and gets one chain, and the ``core_clk`` domain shares the other eleven. No
chain ends on a synchronizer's first stage. ``scan_en`` drives every ICG's test enable through a buffer tree, so
every clock runs in shift.
