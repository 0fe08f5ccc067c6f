Releases and their figures
==========================

The README gives the levels, the releases and one targets table per level for the newest release. This page
keeps what it leaves out: the figures of the earlier releases, the comparisons from release to release, the
spare-cell figures of the bases, the rate probes and the notes on how the tables' figures are read. Each figure
names the run that made it; ``runs/runs.rst`` lists the runs and their records.

How the figures are read
------------------------

The setup and hold figures are the worst of each clock's path group in sign-off's reports
(``scripts/clock_slack.py``). In shift the resets keep their one-period bound, which is the worst shift path.
``core_clk`` skew at SS by the project's clock check, over every register and SRAM clock pin, is 46.0 ps
(850 MHz), 41.0 ps (1 GHz) and 37.0 ps (derivative) in release 1.4. The block is flat, with no hardened
partition, so flat timing across a hierarchy does not apply.

Release 1.4
-----------

Release 1.4 lays out every level anew: the in-flight table holds 18 words, the input FIFO keeps
``s_axis_tready`` low through a second short core reset, the supply straps reach the die's edges as pins, and
the released core is 199.422 µm wide. Sign-off feeds the static drop at the strap ends, where the seven-layer
stack lets the SoC's grid reach the block, and every level gives SIGNOFF OPEN on it (runs 78, 80 and 81,
:doc:`../runs/015-release-1.4`). Against release 1.3:

=========================================  ==================  ==================  ==================
figure, 1.4 (1.3)                          850 MHz             1 GHz               compact
=========================================  ==================  ==================  ==================
``core_clk`` setup, SS                     +99.3 (+133.4) ps   +94.9 (+83.9) ps    +133.8 (+127.3) ps
hold, ``core_clk``, FF                     +5.1 (+5.7) ps      +5.9 (+7.4) ps      +6.2 (+7.0) ps
placed cells                               53,087 (50,428)     52,069 (51,875)     52,643 (50,199)
cell area                                  8,372 (7,930) µm²   8,311 (8,055) µm²   8,288 (7,885) µm²
starting utilization                       47.33% (47.04%)     47.44%              59.5% (58.8%)
static drop, VDD, as sign-off feeds it     13.62% (1.26%)      15.94% (1.48%)      11.58% (1.35%)
power at TT, full load                     136.9 (136.5) mW    160.3 (160.5) mW    137.0 (136.6) mW
workload rate                              7.33 (7.21)         7.24 (7.12)         7.33 (7.21)
one-iteration probes, lowest               6.639 (6.630)       6.481 (6.471)       6.639
``core_clk`` skew at SS                    46.0 (40.7) ps      41.0 (36.3) ps      37.0 (33.0) ps
wire length                                644,779 µm          567,587 µm          607,740 (577,790) µm
=========================================  ==================  ==================  ==================

Release 1.3's drop was fed along every M7 strap from above, so the two rows of drop compare two feeds, not two
layouts. The workload's rate rose with the table, which no longer makes the sequencer wait on the irregular
code's longest rows. The 850 MHz grade lost 34 ps of setup on a falling-edge write of LLR bank 1, whose mask
register drives a long wire through a repair buffer; the 1 GHz grade gained 11 ps.

Release 1.3 (commit ``ef78246``)
--------------------------------

Release 1.3 adds the compact derivative ``corsica_ldpc_compact`` (:doc:`plan`, *Derivative: the compact outline*;
:doc:`integration`, *Compact derivative*) and rebuilds the four levels of release 1.2.2 unchanged. On one clean
checkout of ``ef78246``, ``make signoff`` rebuilt the released bases with final DEF SHA-256 ``6325a8af...``
(850 MHz) and ``0e96c0f7...`` (1 GHz), as release 1.2.2, and their ECO DEFs ``2c80c1b6...`` and ``cdf283ec...``, as release 1.2.2 (runs 65 and 66); it built
the derivative (run 67, final DEF ``7605eb4e...``, as run 64 in the working build). Every level gave SIGNOFF PASS with every project check passing, and ``signoff run --release`` then gave
SIGNOFF PASS for all five (runs 68 to 72, :doc:`../runs/014-release-1.3`).

.. image:: images/layout_compact.png
   :width: 480
   :alt: routed corsica_ldpc_compact, standard cells coloured by unit, spare groups marked

``layout_compact.png`` is the derivative's routed block (run 67), drawn by ``make picture GRADE=compact``. The units
stand as in the released grades, with the empty space taken out: the sequencer in its 14.2 µm strip along the map
macros' pin edge (its late stages and the in-flight table in the channel, drawn in the same colour), the row loop
in the 59.7 µm channel between the bank columns, the banks' and message memory's logic and part of the check-node
unit in the channel's strip east of the message macros, and the input FIFO and loader in the band below the map
macros, beside the ``s_axis`` pins. The area below that band holds spare groups only.

Every figure of the derivative beside the 850 MHz base of release 1.2.2 (rebuilt as run 65), from sign-off's
report and the project's checks:

=========================================  ================================  ================================
figure                                     compact (run 67)                  850 MHz base (run 65)
=========================================  ================================  ================================
die                                        175.932 µm × 233.010 µm           202.446 µm × 251.910 µm
die area                                   40,993.9 µm²                      50,998.2 µm²
core                                       171.612 µm × 228.690 µm           198.126 µm × 247.590 µm
starting utilization (cells and macros)    58.8%                             47.0%
cells outside macros and halos, routed     45.0%                             29.2%
row-loop channel, rows and placed density  9,602 µm², 0.639                  9,316 µm², 0.659
``core_clk`` setup, SS                     +127.3 ps                         +133.4 ps
``det_clk`` setup, SS                      +431.4 ps                         +347.1 ps
crossings, resets, scan ports, SS          +553.2 ps                         +541.9 ps
hold, ``core_clk`` and ``det_clk``, FF     +7.0 ps and +10.6 ps              +5.7 ps and +10.2 ps
``core_clk`` insertion at SS               422 ps (403 to 436)               365 ps (347 to 387)
``core_clk`` skew at SS                    33.0 ps                           40.7 ps
``det_clk`` skew at SS                     16.4 ps                           10.7 ps
placed cells                               50,199                            50,428
cell area                                  7,885 µm²                         7,930 µm²
SLVT share                                 2.0%                              4.3%
spare cells                                73 groups, 1,030, reach 17.71 µm  96 groups, 1,352, reach 17.87 µm
wire length                                577,790 µm                        616,274 µm
wire capacitance                           92.4 pF                           97.9 pF
global route overflow, M6 use              1,131 tracks, 27.6%               1,493 tracks, 22.2%
router violations, DRC, LVS                0, pass, pass                     0, pass, pass
power at TT, full load                     136.6 mW                          136.5 mW
clock power                                3.56 mW                           3.32 mW
leakage                                    2.73 mW                           2.75 mW
idle standard-cell power                   7.8% of load                      7.3% of load
static drop, VDD and VSS                   1.35% and 1.29%                   1.26% and 1.28%
M7 strap pairs                             13                                16
M6 and M7 straps, share of tracks          11.0% and 10.9%                   10.9% and 11.6%
sustained rate, row latency                7.21 edges per cycle, 10 cycles   7.21 edges per cycle, 10 cycles
mutant draw                                26 of 30, 19 of 20                26 of 30, 19 of 20
=========================================  ================================  ================================

Figures that are worse than the base's, and why:

- Setup at SS, 127.3 ps against 133.4 ps. The worst path is inside the check-node unit's final stage
  (``rest_magnitude[0]`` to ``message_mag_other[4]``), about 1 ns of logic, with 55 ps of clock skew against it:
  the launching flop's clock arrives at 419.5 ps and the capturing flop's at 364.0 ps in the flow's report. Run
  62's tree, rooted at the released ``core_clk`` position, had left the same logic 187.6 ps; the tree, not the
  denser channel, decides this path.
- ``core_clk`` insertion at SS, 422 ps (403 to 436) against 365 ps, and clock power 3.56 mW against 3.32 mW. The
  clock enters at the south edge at x = 86.8 µm and must reach the map macros in the north-west and both bank
  columns' tops; the skew is lower, 33.0 ps against 40.7 ps.
- Idle standard-cell power, 7.8% of full load against 7.3%, from the larger clock tree, which runs in idle.
- Static drop, 1.35% (VDD) and 1.29% (VSS) against 1.26% and 1.28%: the same 136.6 mW in 80% of the area. The worst
  point is LLR bank 5 in the west column.
- M6 at global route, 27.6% used against 22.2%, with 1,131 tracks of overflow along the west bank column against
  1,493: the same crossings of the bank columns over a smaller die. Detailed routing leaves no violation (DR-68).

Release 1.2.2's views compared again (DR-58)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3, ``scripts/compare_models.py`` interpolates the other model's table at the base's index points
and lists every index change (DR-58). On release 1.2.2's views, rebuilt byte for byte in runs 65 and 66, ``make
eco-compare-views`` now gives:

======  ===========================================  =========================================
corner  850 MHz, largest change (tables re-indexed)  1 GHz, largest change (tables re-indexed)
======  ===========================================  =========================================
SS      1.28 ps, ``status_cycles[1]`` (1)            0.42 ps (0)
TT      0.82 ps (0)                                  0.27 ps (0)
FF      0.57 ps, ``status_cycles[1]`` (1)            0.17 ps (0)
======  ===========================================  =========================================

The 16.91 ps reported for release 1.2.2 at 850 MHz SS is 1.28 ps: the writer moved the load index of the
``cell_rise`` table of ``status_cycles[1]`` from 5.76 fF to 11.52 fF, and the old comparison set values at
different loads against each other. The hand reading at equal indices had given 1.24 ps; the 0.04 ps between them is
the interpolation between the ECO table's points. At FF one table of ``status_cycles[6]`` lost its 5.76 fF and
23.04 fF points, which hid no change. The abstracts are equal in both grades, as before.

Release 1.2.2 (commit ``59eda88``)
----------------------------------

Release 1.2.2 is release 1.2.1's metal-only ECO made on the lower seven masks alone: the same patch, spares and
logic, with the changed nets routed on M4 and below in a scratch design where every other net is held, and spliced
back (``doc/flow.rst``, *Metal-only ECO*). On one clean checkout of ``59eda88``, ``make signoff`` rebuilt each
grade's release 1.2 layout (final DEF SHA-256 ``6325a8af...`` at 850 MHz and ``0e96c0f7...`` at 1 GHz, as release
1.2; GDS equal to release 1.2's but for date stamps, by ``scripts/gds_digest.py``), and gave SIGNOFF PASS for all
four levels with every project check passing (runs 56 and 57); ``signoff run --release`` then gave SIGNOFF PASS for
all four (runs 58 to 61). The README's tables hold the figures of runs 56 and 57.

Sign-off's ``frozen`` check, with V4, M5, V5, M6, V6 and M7 held by the locked limits, passed 9 of 9 items in both
ECO levels, in runs 56 to 61: no cell added, removed, resized or moved, 25 nets rerouted in each grade, and no
change on any held layer. ``make eco-layers`` against the rebuilt base:

=========  =====================  =====================
layer      850 MHz shapes (nets)  1 GHz shapes (nets)
=========  =====================  =====================
V1         57 (25)                59 (25)
M1         57 (25)                59 (25)
V2         56 (23)                75 (25)
M2         166 (25)               233 (25)
V3         164 (21)               184 (20)
M3         346 (23)               417 (25)
M4         258 (21)               280 (20)
V4 to M7   0                      0
=========  =====================  =====================

Wire length of the 25 changed nets by metal, base against ECO, in µm (``make eco-layers``, runs 56 and 57):

=========  =====================  =====================
metal      850 MHz                1 GHz
=========  =====================  =====================
M2         35.0 / 36.0            32.9 / 34.5
M3         45.0 / 161.7           41.3 / 216.4
M4         129.1 / 310.1          49.6 / 185.9
M5         21.6 / 21.6            21.6 / 21.6
M6         36.7 / 36.7            49.6 / 49.6
M7         30.1 / 30.1            0.0 / 0.0
=========  =====================  =====================

The spares are release 1.2.1's: at 850 MHz the flop and five gates of group 28, four gates of group 29, two of
group 47 and spare clock gate 1; at 1 GHz the flop and six gates of group 28, three of group 25, two of group 54
and spare clock gate 2 (``make eco-spares``). The stage took them at the first try in both grades, and repeats
its ECO'd DEF byte for byte (850 MHz ``2c80c1b6d68f5ecd...``, 1 GHz ``cdf283ecd8276e14...``, as in run 55).

Timing through the changed nets (``make eco-net-timing`` with ``ECO_REFERENCE`` set to release 1.2.1's ECO
database, rebuilt by its own stage on a checkout of ``defe5d2`` from the same base), worst over the changed nets
in mode ``func``, in ps; the largest loss on any one net is beside it:

=============  ===================================  ===================================
check          850 MHz: 1.2.2 / 1.2.1, worst loss   1 GHz: 1.2.2 / 1.2.1, worst loss
=============  ===================================  ===================================
setup SS       171.4 / 169.9, -28.1 (``_02737_``)   110.9 / 146.0, -35.1 (``_02737_``)
setup TT       490.7 / 489.8, -17.4 (``_02737_``)   399.3 / 422.9, -23.9 (``_02734_``)
setup FF       665.2 / 664.7, -12.5                 559.3 / 569.4, -16.9 (``_02734_``)
hold SS        78.1 / 76.2, -16.4                   40.1 / 39.6, -4.3
hold TT        48.5 / 47.4, -12.2                   26.2 / 25.8, -2.8
hold FF        29.3 / 28.4, -9.0                    15.1 / 14.8, -2.1
=============  ===================================  ===================================

In mode ``shift`` the same nets keep at least 8,995 ps of setup and the same hold. No repair was needed, and the ECO
levels' worst setup and hold equal their bases' (README). The views of each ECO level were rebuilt; its abstract equals the base's (outline, 261 pins, 291
shapes), and its timing models differ from the base's by at most 1.24 ps at SS, 0.82 at TT and 0.57 at FF at
850 MHz, and 0.42, 0.27 and 0.17 ps at 1 GHz (``make eco-compare-views``). The comparison's own figure at 850 MHz
SS is 16.91 ps, on the delay to ``status_cycles[1]``: the writer gave that table a load index of 11.52 fF in place
of 5.76 fF, and the comparison, which reads tables place by place, set values at different loads against each
other (DR-58). Release 1.3's comparison gives 1.28 ps there (*Release 1.3* above).

Pictures
--------

``doc/images/layout_1ghz.png`` (in the README) and ``layout_850mhz.png`` are the routed bases of release 1.4
(runs 81 and 80), drawn by ``make picture``. The units
stand by the data flow: the row sequencer along the map macros' pin edge in the north-west, and the in-flight
table, crossbars, check-node unit, q buffer, variable-node unit and output unit in the channel between the two
bank columns, above the message macros. The loader and input FIFO lie along the west edge below the map macros.
Each black mark is a group of spare cells (small) or a spare clock gate (large). Fill, taps and power straps are
not drawn. ``layout_eco_850mhz.png`` and ``layout_eco_1ghz.png`` are the ECO levels of release 1.4 (runs 80 and
81), drawn by ``make eco-picture``, with the spares in use ringed.

Release 1.2.1 (commit ``defe5d2``)
----------------------------------

Release 1.2.1 adds the run-to-limit mode (``doc/interface.rst``, *Mode packet*) as a metal-only change made from
spare cells: a spare flop holds the mode, eleven spare gates from three groups decode the mode packet and change
the stop decision, and a spare clock gate loads the mode (``doc/flow.rst``, *Metal-only ECO*). Sign-off's
``frozen`` check found no cell added, removed, moved or resized and no change on the base layers, pins or
outline; the router changed shapes on every metal from M1 to M7, so its stepping needs all seven metal masks and
the six via masks (``doc/integration.rst``, *Metal stepping 1.2.1*; ``runs/012-release-1.2.1.rst``).

The tables give each grade's targets against the measured figures of both its levels, from ``make signoff`` on the
clean checkout of ``defe5d2`` (runs 49 and 50) and the project's checks of the same runs.

850 MHz grade, ``corsica_ldpc`` and ``corsica_ldpc_eco1``:

=======================================  =====================  ==========================  ==========================
target                                   limit                  base (run 49)               ECO (run 49)
=======================================  =====================  ==========================  ==========================
``core_clk`` setup, SS with OCV          1.176 ns               +133.4 ps                   +133.4 ps
``det_clk`` setup, SS with OCV           1.6 ns                 +347.1 ps                   +347.1 ps
clock crossings, resets, scan ports      bounded to 1.176 ns    +541.9 ps                   +541.8 ps
hold, both modes, ``core_clk`` (FF)      0                      +5.7 ps                     +5.7 ps
hold, ``det_clk`` (FF)                   0                      +10.2 ps                    +10.2 ps
scan shift at 100 MHz                    10 ns                  +4,604 ps                   +4,604 ps
port-register skew, func and shift       5% of period or 30 ps  6.4 and 23.6 ps             6.4 and 23.6 ps
``core_clk`` skew at SS (own check)      none set               40.7 ps                     40.7 ps
sustained rate, full-size code           at least 6.5 edges     7.21 edges per cycle        7.21 edges per cycle
                                         per cycle
row latency                              at most 13 cycles      10 cycles                   10 cycles
placed cells                             about 48,000           50,428                      50,428
spare cells                              within about 20 µm     1,352, farthest cell        13 in use, 1,339 free;
                                         of a spare flop        17.87 µm from a spare flop  19.04 µm from a free one
cells added, removed, moved, resized     none (ECO)             -                           0, 0, 0, 0; 26 nets
                                                                                            rerouted
outline                                  die as released        202.446 µm × 251.910 µm     unchanged
signals on M2 to M7, nothing above M7    none above M7          none in the DEF or GDS      none in the DEF or GDS
M6 and M7 straps                         at most 25% of tracks  10.9% and 11.6%             unchanged
static IR drop, VDD and VSS              3%                     1.26% and 1.28%             1.26% and 1.28%
power at TT, full load                   none set               136.5 mW                    136.5 mW
SLVT share                               at most 28% of cells   4.3%                        4.3%
idle standard-cell power                 at most 15% of load    7.3%                        7.3%
scan                                     12 chains              12 chains, shift passes     12 chains, shift passes
mutant draw                              85%, control 70%       26 of 30, 19 of 20          26 of 30, 19 of 20
DRC, LVS, routing                        clean                  pass, pass, 0 violations    pass, pass, 0 violations
=======================================  =====================  ==========================  ==========================

1 GHz grade, ``corsica_ldpc_1ghz`` and ``corsica_ldpc_1ghz_eco1``:

=======================================  =====================  ==========================  ==========================
target                                   limit                  base (run 50)               ECO (run 50)
=======================================  =====================  ==========================  ==========================
``core_clk`` setup, SS with OCV          1.000 ns               +83.9 ps                    +83.9 ps
``det_clk`` setup, SS with OCV           1.6 ns                 +301.1 ps                   +301.1 ps
clock crossings, resets, scan ports      bounded to 1.0 ns      +434.5 ps                   +434.5 ps
hold, both modes, ``core_clk`` (FF)      0                      +7.4 ps                     +7.4 ps
hold, ``det_clk`` (FF)                   0                      +10.2 ps                    +10.2 ps
scan shift at 100 MHz                    10 ns                  +4,665 ps                   +4,665 ps
port-register skew, func and shift       5% of period or 30 ps  10.8 and 16.5 ps            10.8 and 16.4 ps
``core_clk`` skew at SS (own check)      none set               36.3 ps                     36.2 ps
sustained rate, full-size code           at least 6.5 edges     7.12 edges per cycle; one-  7.12 edges per cycle
                                         per cycle              iteration probes below
row latency                              at most 13 cycles      10 cycles                   10 cycles
placed cells                             about 48,000           51,875                      51,875
spare cells                              within about 20 µm     1,352, farthest cell        13 in use, 1,339 free;
                                         of a spare flop        18.98 µm from a spare flop  19.74 µm from a free one
cells added, removed, moved, resized     none (ECO)             -                           0, 0, 0, 0; 31 nets
                                                                                            rerouted
outline                                  as released            the 850 MHz grade's, pin    unchanged
                                                                for pin
signals on M2 to M7, nothing above M7    none above M7          none in the DEF or GDS      none in the DEF or GDS
M6 and M7 straps                         at most 25% of tracks  10.9% and 11.6%             unchanged
static IR drop, VDD and VSS              3%                     1.48% and 1.50%             1.48% and 1.50%
power at TT, full load                   none set               160.5 mW                    160.5 mW
SLVT share                               at most 28% of cells   9.1%                        9.1%
idle standard-cell power                 at most 15% of load    7.8%                        7.8%
scan                                     12 chains              12 chains, shift passes     12 chains, shift passes
mutant draw                              85%, control 70%       26 of 30, 19 of 20          26 of 30, 19 of 20
DRC, LVS, routing                        clean                  pass, pass, 0 violations    pass, pass, 0 violations
=======================================  =====================  ==========================  ==========================

Release 1.2.1's ECO levels match their bases within 0.1 ps of setup at SS and hold at FF (at 1 GHz, setup at TT
and FF moved by 0.9 and 0.8 ps), 0.01 mW of power and 0.1 ps of skew; the farthest cell from a free spare flop moved from 17.87 to
19.04 µm (850 MHz) and from 18.98 to 19.74 µm (1 GHz), since the mode flop is no longer free, and the wire grew by
270 and 308 µm. Release 1.2 against release 1.1 got worse in these figures (``runs/011-release-1.2.rst`` has the
full comparison):

- placed cells, by 2,191 at 850 MHz and 3,019 at 1 GHz: the 1,352 spare cells, and at 1 GHz about 1,250 more repair
  buffers after the tree, kept because the clock stage's repairs now see the extraction estimates (run 38 shows
  the trade: back on layer values it saved 1,290 cells but lost 5.9 ps of skew and 2.0 ps of hold);
- ``core_clk`` setup at 1 GHz, +83.9 against +116.8 ps, with the same cause, and the ``det_clk`` and bounded paths
  by 20 to 100 ps in both grades, all far inside their limits;
- wire length, 616,274 µm against 556,297 at 850 MHz and 645,186 against 548,692 at 1 GHz: the scan chains and
  the tree reach the spare flops, many in the empty south-west, and the ties reach 28 pins a group;
- ``core_clk`` hold at FF at 850 MHz, +5.7 against +8.1 ps;
- port-register skew in shift at 850 MHz, 23.6 against 9.7 ps: a register of bank 8, whose write registers the
  legalizer scatters from the 13 µm strip beside it, ends a chain 23 ps after the mean;
- sign-off's register-only clock skew, 39.9 against 24.8 ps at 850 MHz and 32.4 against 30.0 ps at 1 GHz, since it
  now counts the spare flops, which come early.

Drop, power and the rate are as in release 1.1.

Release 1.2 (commit ``d9c49c9``)
--------------------------------

Release 1.2 added to release 1.1 the spare cells (96 groups of 14 cells and eight spare clock gates, 1,352 cells,
every standard cell within 20 µm of a spare flop; ``doc/flow.rst``, *Spare cells*), four nets kept through
synthesis for the stepping (``make hooks``), and a clock tree built on estimates from the extraction rules, which
took ``core_clk`` skew at SS from 52.3 to 40.7 ps (850 MHz) and from 51.7 to 36.3 ps (1 GHz).

Spare cells of the base levels (``make check-spares-final`` on each grade's final DEF; the ECO levels' figures,
with the spares in use, are in the tables above):

==============================  ================================  ================================
figure                          850 MHz                           1 GHz
==============================  ================================  ================================
groups, cells                   96 groups, 1,352 cells            96 groups, 1,352 cells
share of placed cells           2.68%                             2.61%
area                            158 µm², 2.0% of the cell area    158 µm²
farthest cell to a spare flop   17.87 µm (mean 7.16 µm)           18.98 µm (mean 7.52 µm)
==============================  ================================  ================================

Rate probes
-----------

Rate beside the workload's, for codes whose every codeword ends after one iteration (``make rate-probes`` at
each grade's period, release 1.4):

================================  ==============================  ====================================
probe                             850 MHz                         1 GHz
================================  ==============================  ====================================
workload, three iterations        7.33 per cycle, 6.23 per ns     7.24 per cycle, 7.24 per ns
regular                           6.741 per cycle, 5.73 per ns    6.579 per cycle, 6.58 per ns
irregular, 17 to 47 ones          6.734 per cycle, 5.73 per ns    6.571 per cycle, 6.57 per ns
33 and 25 ones                    6.639 per cycle, 5.65 per ns    6.481 per cycle, 6.48 per ns (missed)
17, 18 and 64 ones                6.731 per cycle, 5.72 per ns    6.568 per cycle, 6.57 per ns
63 and 64 ones                    6.729 per cycle, 5.72 per ns    6.566 per cycle, 6.57 per ns
================================  ==============================  ====================================

