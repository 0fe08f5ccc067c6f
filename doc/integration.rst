Corsica-LDPC integration notes
==============================

``corsica_ldpc`` is one flat hardened block, and the SoC places six copies of it. Each copy has two clock
inputs, two resets, an AXI4-Stream input on its west edge, an AXI4-Stream output and a status sideband on its
east edge, and twelve scan chains with their ports on the south edge. It uses every layer from M1 to M7 and
nothing above, so the SoC routes nothing over it. What the block does at its ports is specified in
:doc:`interface`. This note gives what the SoC needs to place, supply, clock, reset and test the copies, and the
views it gets.

The block comes in two speed grades, ``corsica_ldpc`` at 850 MHz and ``corsica_ldpc_1ghz`` at 1 GHz, with one
outline, one pin map and one set of supply straps. A copy of either grade fits any of the six places. What differs
for the SoC is in *Speed grades* below. Releases 1.2.1 and 1.2.2 are metal steppings of release 1.2 (commit
``d9c49c9``) that add the run-to-limit mode (*Metal stepping 1.2.1* and *Metal stepping 1.2.2* below). Release 1.3
(commit ``ef78246``) rebuilds those levels byte for byte and adds the compact derivative ``corsica_ldpc_compact``,
a smaller block for another SoC with its own outline, pins and straps (*Compact derivative* below). Every level of
those releases is signed off (:doc:`../runs/runs`, *Releases*). Release 1.4 lays out every level anew and is not
signed off (*Release 1.4* below). Each figure names the run that made it.

Release 1.4
-----------

Release 1.4 changes the RTL, the core and the supply pins of every level, so its views replace the earlier ones in
full, the compact derivative's included. For the SoC:

- The supply pins now reach the die's edges: the M7 straps the south and north edges and the M6 straps the west
  and east edges (*Supplies*). No layer above M7 exists in the product, so the SoC's grid feeds the block there.
  The static drop from those points is 13.6% at 850 MHz, 15.9% at 1 GHz and 11.6% in the derivative, against
  3%, and the block is not signed off for it (*Static IR drop*).
- The core is 199.422 µm × 247.590 µm in the released die, 1.728 µm in from the west edge, and the cells move.
  Outline, signal pins and their order are unchanged.
- ``s_axis_tready`` stays low through a second short core reset until its clear is done (:doc:`interface`,
  *Resets*), and the decoder keeps 18 words in flight, so every full-size code that the firmware packs by its rules
  runs at 6.5 edges per cycle or more with one iteration per codeword at 850 MHz (*Firmware rules*).
- The ECO levels are the same metal-only change as release 1.2.2, made on release 1.4's bases: the base layers
  and V4 to M7 are the new base's, and only the lower seven masks differ from it.
- The spare cells follow the same rule on the new placement: 100 groups and 8 gates (1,408 cells) at 850 MHz and
  92 groups (1,296 cells) at 1 GHz, every cell within 18.4 µm of a spare flop.

Outline
-------

===============================  =====================================================
item                             value
===============================  =====================================================
die (the abstract's SIZE)        202.446 µm × 251.910 µm, 50,998 µm²
core, inside the die             199.422 µm × 247.590 µm, with its lower-left corner at
                                 (1.728, 2.160)
layers used                      M1 to M7, all of them over the whole die
supply pins                      VDD and VSS, 16 straps each on M7 and 29 on M6, reaching the
                                 die's edges
===============================  =====================================================

Orientations
~~~~~~~~~~~~

Copies may be placed in R0, MX, MY or R180. A quarter turn is not allowed, because the edge pins on M4
(horizontal) and M5 (vertical) and the M7 straps (vertical) would then run across the preferred direction of their
layer.

In R0 every signal pin lies on a track of its layer when the copy's origin is on a multiple of 0.048 µm, the
pitch of M4 and M5 (tracks at 0.012 µm plus a multiple of the pitch). The die is not a whole number of pitches:
202.446 µm is 4,217.625 M5 pitches and 251.910 µm is 5,248.125 M4 pitches. A mirrored copy therefore needs its
origin moved off the grid to keep its pins on track:

============  ===============================================
orientation   origin, past a multiple of 0.048 µm
============  ===============================================
R0            x + 0, y + 0
MY            x + 0.042
MX            y + 0.018
R180          x + 0.042, y + 0.018
============  ===============================================

For example, ``core_clk`` lies at x = 112.044 µm in R0. In MY at an origin x of 0.042 µm it lands at
0.042 + 202.446 - 112.044 = 90.444 µm, which is track 1,884 of M5.

Pin map
-------

Positions are the centres of the pin shapes, in µm from the lower-left corner of the die in R0: y on the west and
east edges, x on the south edge. No pin lies on the north edge. Each pin is a 0.024 µm wide shape on its layer,
0.084 µm deep, at the die edge. The table was generated by ``scripts/pin_map.py`` from the abstract of run 11
(``make views``), which reads the final routed layout.

=====  =====  ======================================================================  ======  ==================
side   layer  port                                                                    dir     position (µm)
=====  =====  ======================================================================  ======  ==================
west   M4     ``s_axis_tdata[127:117]``                                               input   4.236 to 5.196
west   M4     ``s_axis_tvalid``                                                       input   67.500
west   M4     ``s_axis_tready``                                                       output  67.596
west   M4     ``s_axis_tlast``                                                        input   67.692
west   M4     ``s_axis_tdata[116:0]``                                                 input   67.788 to 78.924
west   M4     ``det_rst_n``                                                           input   79.020
west   M4     ``det_clk``                                                             input   79.116
south  M5     ``scan_in[11:10, 7:0]``                                                 input   4.236 to 5.100
south  M5     ``core_rst_n``                                                          input   92.460
south  M5     ``scan_in[9:8]``                                                        input   109.548 to 109.644
south  M5     ``scan_out[11:0]``                                                      output  110.124 to 111.180
south  M5     ``core_clk``                                                            input   112.044
south  M5     ``scan_en``                                                             input   112.140
east   M4     ``m_axis_tdata[59:56, 51:48, 42:40, 35:33, 26:24, 19:16, 10:8, 3:0]``   output  96.780 to 106.188
east   M4     ``m_axis_tdata[63:60, 55:52, 47:43, 39:36, 32:27, 23:20, 15:11, 7:4]``  output  116.268 to 147.756
east   M4     ``status_cycles[19:0]``                                                 output  128.940 to 136.620
east   M4     ``status_iterations[5:0]``                                              output  149.196 to 151.788
east   M4     ``m_axis_tready``                                                       input   155.820
east   M4     ``m_axis_tvalid``                                                       output  155.916
east   M4     ``status_converged``                                                    output  156.492
east   M4     ``m_axis_tlast``                                                        output  156.588
east   M4     ``status_valid``                                                        output  156.684
east   M4     ``status_error[3:0]``                                                   output  157.164 to 157.644
=====  =====  ======================================================================  ======  ==================

The bits of a bus are not in index order along the edge, and on the east edge ``m_axis_tdata`` and
``status_cycles`` interleave. The abstract gives each bit's position. Note that eleven bits of ``s_axis_tdata``
sit near the south-west corner, 62 µm away from the rest of the bus, so the SoC's route to them must be placed
accordingly.

Supplies
--------

=======  =====  ======  ==========  ==================  ================
pin      layer  straps  width (µm)  centres (µm)        extent (µm)
=======  =====  ======  ==========  ==================  ================
``VDD``  M7     16      0.544       x 4.528 to 198.928  y 0 to 251.910
``VSS``  M7     16      0.544       x 3.888 to 198.288  y 0 to 251.910
``VDD``  M6     29      0.288       y 3.624 to 245.544  x 0 to 202.446
``VSS``  M6     29      0.288       y 3.240 to 245.160  x 0 to 202.446
=======  =====  ======  ==========  ==================  ================

The M7 straps of each net stand 12.96 µm apart, VSS 0.64 µm west of VDD, and the M6 straps 8.64 µm apart, VSS
0.384 µm below VDD. The block's own grid runs from them down through M5 to the rails on M1 and M2, and the SRAM
macros join it on M5 (:doc:`plan`, section *Power grid*). The product's stack ends at M7, and the block obstructs
M1 to M7 over the whole die, so the SoC's grid can meet the block only at its edges: its M7 straps at the south
and north edges, in line with the block's, and its M6 straps at the west and east edges. Every strap runs to the
die's edge for that, and all of them are pins.

Static IR drop
~~~~~~~~~~~~~~

The specification allows a static drop of 3% on each rail, counted from the supply to the cell, for the SoC's
grid and the block together. Sign-off feeds each net with an ideal supply at its strap ends on the four edges
(``signoff/feed_released.toml``, 90 points a net), the most that the stack allows:

=====  ===========  ==================  =============================================
rail   block        left for the SoC    worst point in the block
=====  ===========  ==================  =============================================
VDD    13.62%       none                LLR bank 4 (``u_core.u_bank_4``)
VSS    13.37%       none                LLR bank 4 (``u_core.u_bank_4``)
=====  ===========  ==================  =============================================

The target is therefore missed, and ``signoff/pending`` lists it. Percentages are of the typical corner's 0.7 V,
and the worst point lies in the middle of the die, about 100 µm from the nearest edge, so the drop is set by the
mesh between the edges rather than by the feed. The block draws 136.9 mW at the typical corner over the
workload's full-load window (about 0.196 A), of which 120.9 mW is in the SRAM macros as their Liberty views
state. These are the 850 MHz grade's figures, and *Speed grades* gives the 1 GHz grade's. Both are estimates,
since the macros' views are typical-only models. Fed along every M7 strap from a layer above M7, which the
product lacks, the same block dropped 1.26% and 1.28% (release 1.3). A drop within 3% needs such a feed inside
the die.

Clocks
------

==========  ======================  =====================================================================
clock       frequency               requirement
==========  ======================  =====================================================================
core_clk    850 MHz (1.176 ns)      high for 45% to 55% of the period
det_clk     625 MHz (1.6 ns)        asynchronous to core_clk, any phase
both        100 MHz in shift        driven in phase from the tester's shift clock
==========  ======================  =====================================================================

The duty cycle matters because the LLR banks write on the falling edge of ``core_clk``. The paths into their
write pins have half a period, and the functional constraints take 5% of the period (94 ps) off them for the
duty cycle (:doc:`plan`, section *Clocks, modes and resets*). A ``core_clk`` outside 45% to 55% is not covered by
sign-off. Either clock may be held low for any time.

Each clock has its own tree from its pin. Insertion delay is measured from the clock pin to every register and
SRAM clock pin, clock gates aside, on extracted wires (``make check-clocks``, 850 MHz grade, release 1.4, run 80):

======  ===========================  ===========  ===========================  ===========
corner  core_clk insertion (ps)      skew (ps)    det_clk insertion (ps)       skew (ps)
======  ===========================  ===========  ===========================  ===========
SS      367.2 to 413.2, mean 393.4   46.0         206.9 to 212.9, mean 209.6   6.0
TT      259.9 to 297.2, mean 279.1   37.3         142.2 to 147.8, mean 145.2   5.7
FF      197.6 to 233.1, mean 213.8   35.5         105.6 to 111.9, mean 108.9   6.3
======  ===========================  ===========  ===========================  ===========

The timing models carry the same trees as their clock-tree arcs, so an SoC tree balanced to the models allows for
them. The port budgets of the constraints count from the mean arrival at the registers, not from the clock pin.

Resets
------

``core_rst_n`` and ``det_rst_n`` are active low and asserted asynchronously, and each is released through a
synchronizer in its own domain. What each does alone is specified in :doc:`interface`, section *Resets*. In
short:

- ``core_rst_n`` alone clears the code registers, the decoding and the output stream, empties the input FIFO and
  loses every packet not yet answered. The code must be loaded again.
- ``det_rst_n`` alone empties the input FIFO and drops a packet in progress (error 11 with the next status).
  Decoding and read-out go on, and the code stays loaded unless a map packet was cut.

The SoC should reset a copy as follows:

1. Run both clocks.
2. Assert both resets, in either order, and hold them for at least three cycles of each clock, because a reset
   reaches the other domain at its second or third edge.
3. Release both, in either order.
4. Wait for ``s_axis_tready``, which rises at most ten ``det_clk`` cycles after the later release.
5. Send a code packet and a map packet before the first LLR packet.

Either reset may also be used alone in operation, with the results above.

Scan
----

Every flop except the four of the reset synchronizers is in one of twelve chains, from ``scan_in[i]`` to
``scan_out[i]`` (:doc:`dft`, section *Chains*). From release 1.2 on, the 96 spare flops are in the ``core_clk``
chains too, so chains 0 to 10 hold 876 flops each, 870 in chain 10, and chain 11 in the ``det_clk`` domain holds
968. Every scan flop inverts and every chain now has an even length, so each chain shows its input uninverted
(in release 1.1 chains 0 to 9 had 867 flops and showed its inverse). ``scan_en`` at 1 selects shift and also
opens every clock gate, the spare gates included.

=============  ===================================================================================
mode           SoC drives
=============  ===================================================================================
functional     ``scan_en`` at 0. ``scan_in`` is ignored, and ``scan_out`` toggles with the last flop
               of each chain and must not be used.
shift          ``scan_en`` at 1, both clocks in phase at up to 100 MHz, both resets released
=============  ===================================================================================

Shift is timed at 100 MHz, with 3 ns of each period given to the SoC outside the block on every port. Capture
has not been simulated, and no ATPG has been run.

Spare cells (release 1.2)
-------------------------

From release 1.2 on, each grade carries 96 groups of spare cells and eight spare clock gates, 1,352 cells, for
metal-only changes (:doc:`flow`, *Spare cells*). Nothing at the block's boundary changes: outline, pins, straps,
ports and function are those of release 1.1, and ``make compare-abstracts`` finds the 1 GHz abstract equal to the
850 MHz one. The spare logic has its inputs tied low and its outputs open, so it draws leakage alone. The spare
flops are in the scan chains (see *Scan*) and load their tied input while ``core_rst_n`` is asserted, like the
design's gated registers, and take no clock after it. The views of release 1.2 replace those of release 1.1 in
full, since the netlist, the trees and the wires changed.

Metal stepping 1.2.1
--------------------

Release 1.2.1 adds the run-to-limit mode to both grades as a metal-only change of release 1.2
(:doc:`interface`, *Mode packet*). Every cell stays where it was, with its size and threshold voltage, so the
base layers are release 1.2's, and the outline, pins and supply straps do not change: sign-off's ``frozen``
check found no cell added, removed, moved or resized, and no change on the base layers, pins or outline, in both
grades (runs 49 and 50). The change is made from spare cells: a spare flop holds the mode, and eleven spare gates
decode the mode packet and change the stop decision, from three spare groups by the loader and the sequencer,
with one spare clock gate (:doc:`flow`, *Metal-only ECO*).

Masks. The ECO routes only the nets whose pins change, but the router puts them on every metal. Against the
rebuilt release 1.2 layout (``make eco-layers``):

=====================  ============================  ============================
item                   850 MHz (run 49)              1 GHz (run 50)
=====================  ============================  ============================
nets with new routing  26                            31
layers changed         M1 to M7, V1 to V6            M1 to M7, V1 to V6
shapes on M7           27 (4 nets)                   66 (5 nets)
shapes on M5 and M6    191 and 77                    185 and 115
M1                     86 via pads of new V1 vias    104 via pads of new V1 vias
=====================  ============================  ============================

So the stepping needs new masks for all seven metals and the six via layers between them, and none for the base
layers. M1 changes only where the new V1 vias land on cell pins. Holding M5 to M7 would save six masks; the
router did not keep to lower layers when asked to (:doc:`../runs/012-release-1.2.1`, run 48), and a stepping that
keeps them is not offered.

Mode packet and firmware. Type 5 is a packet of the header alone; bit [16] sets *run to limit* and every other bit
is ignored. The mode resets to 0 with ``core_rst_n`` and applies to the LLR packets after it; the code, map and
tables are untouched. With the mode set, a codeword always runs to the iteration limit, ``status_iterations``
gives the limit, and ``status_converged`` still says whether the last iteration met the stopping condition.
Released firmware never sends type 5, which release 1.2 and earlier take as an unknown type (error 13, and
decoding still ends at convergence). The block has no register that gives its stepping, so firmware must learn
it from the SoC before it sends a mode packet.

Timing models and other views. The ECO level's views come from the ECO'd database (``make views`` writes them
into ``build/eco/views/`` and ``build/1ghz/eco/views/``) and replace the release 1.2 views in full, since the
netlist, the SPEF and the GDS change. The abstract is equal to release 1.2's (``make eco-compare-views``). The
new logic is internal, from the loader's registers to the mode flop and from the mode flop to the stop decision,
so no arc is added or removed, and the arcs move only where a rerouted net runs beside a port's path:

======  ===========================================  ===========================================
corner  850 MHz, largest arc change (run 49)         1 GHz, largest arc change (run 50)
======  ===========================================  ===========================================
SS      0.2 ps, delay to ``status_valid``            5.3 ps, setup of ``s_axis_tdata[94]``
TT      0.1 ps, delay to ``status_valid``            3.5 ps, setup of ``s_axis_tdata[94]``
FF      0.1 ps, delay to ``status_cycles[1]``        2.2 ps, setup of ``s_axis_tdata[94]``
======  ===========================================  ===========================================

Pin capacitances do not change at the models' precision, and the clock-tree arcs move by 0.2 ps at most. An SoC
timed with the release 1.2 models therefore needs only a timing run with the new ones, not a new clock balance.
Power and IR drop are those of release 1.2 within 0.01 mW and 0.001%. The spare flops behind the used spare clock
gate now load their tied input whenever a mode packet arrives, as well as in reset.

Metal stepping 1.2.2
--------------------

Release 1.2.2 is the same functional change as release 1.2.1, on the same spare cells, with the same mode packet
and firmware rules (*Metal stepping 1.2.1* above), made on the lower seven masks alone. Every cell, the base
layers, pins, outline and supply straps are release 1.2's, as in 1.2.1, and V4, M5, V5, M6, V6 and M7 are
release 1.2's too: sign-off's ``frozen`` check, with those six layers held, found no change on them and no cell
added, removed, moved or resized in either grade (runs 56 to 61 of :doc:`../runs/runs`).

Masks. Against the rebuilt release 1.2 layout (``make eco-layers``, runs 56 and 57):

=====================  ============================  ============================
item                   850 MHz (run 56)              1 GHz (run 57)
=====================  ============================  ============================
nets with new routing  25                            25
masks that change      V1, M1, V2, M2, V3, M3, M4    V1, M1, V2, M2, V3, M3, M4
shapes on M2, M3, M4   166, 346, 258                 233, 417, 280
V4 to M7               unchanged                     unchanged
=====================  ============================  ============================

So the stepping needs seven new masks, M1 to M4 and the vias V1 to V3 between them, against thirteen for
release 1.2.1; M5, M6 and M7 and the vias V4 to V6 are release 1.2's. A chip that has taken release 1.2.1 goes
to release 1.2.2 only by new lower masks as well, since the two route the changed nets differently.

Timing models and other views. The views of release 1.2.2's ECO levels come from its ECO'd databases and replace
release 1.2.1's in full (``build/eco/views/``, ``build/1ghz/eco/views/``). The abstract equals release 1.2's
(outline, 261 pins, 291 shapes). Against the base's models, no arc or pin is added or removed and no pin
capacitance changes; arc values move by at most 1.28 ps at SS, 0.82 at TT and 0.57 at FF at 850 MHz (the output
delays from ``core_clk``, such as ``status_valid`` and ``status_cycles[1]``), and by 0.42, 0.27 and 0.17 ps at
1 GHz (setup of ``core_rst_n``), with the clock-tree arcs within 0.52 ps (``make eco-compare-views`` of release 1.3, which interpolates where a table's indices
changed; release 1.2.2's comparison had read 16.91 ps for ``status_cycles[1]``, whose load index changed from 5.76
to 11.52 fF, see :doc:`design_review`, DR-58). Release 1.2.1's models differed from the base's by up to 0.23 ps (850 MHz)
and 5.30 ps (1 GHz, setup of ``s_axis_tdata[94]``) at SS; the two releases' models were not compared directly. The new routes are on the lower, slower metals, so paths through the changed nets,
all inside the block, have up to 28.1 ps (850 MHz) and 35.1 ps (1 GHz) less setup slack at SS than in release
1.2.1, with 171.4 and 110.9 ps left (:doc:`releases`, *Release 1.2.2*). An SoC timed with release 1.2.1's or
1.2's models needs a timing run with the new ones, not a new clock balance. Power and IR drop are release 1.2's
within 0.01 mW and 0.001%.

Speed grades
------------

The 1 GHz grade has the same RTL, ports, modes, reset and scan behaviour and firmware rules as the 850 MHz grade,
and the same abstract: ``make compare-abstracts`` finds every pin, layer, shape and the outline equal, supply
straps included. Its netlist, timing models, SPEF and GDS are its own, since it is synthesized, placed and routed
for its own period. Build it with ``make GRADE=1ghz views``, which writes the same file names into
``build/1ghz/views/``.

==============================  =======================  =======================
item                            850 MHz                  1 GHz
==============================  =======================  =======================
``core_clk`` period             1.176 ns                 1.000 ns
``core_clk`` insertion at SS    393 ps (367 to 413)      396 ps (375 to 416)
``core_clk`` skew at SS         46.0 ps                  41.0 ps
power at TT, full load          136.9 mW                 160.3 mW
current per copy                0.196 A                  0.229 A
block's static drop, VDD        13.62% (95.3 mV)         15.94% (112 mV)
block's static drop, VSS        13.37% (93.6 mV)         15.65% (110 mV)
SoC grid's share                none left                none left
==============================  =======================  =======================

The timing models of each grade carry that grade's clock trees and arcs, so an SoC timed with the 850 MHz models
must be timed again with the 1 GHz ones, and its clock tree balanced to their insertion. Power and current are
sign-off's estimates over the workload's full-load window, with the macro figures of the specification scaled by
1.176 at 1 GHz. The six copies together draw about 1.37 A at 1 GHz. The 1 GHz block drops 2.3 points more than the
850 MHz one from the same feed points, so it misses the drop target by more. The figures come from runs 80
(850 MHz) and 81 (1 GHz) of :doc:`../runs/runs`, on the layouts of release 1.4.

Compact derivative
------------------

``corsica_ldpc_compact`` (release 1.3) is the 850 MHz block in a smaller slot, for an SoC that carries the six
copies in less area. It is the same module, ``corsica_ldpc``, with the same ports, clocks, modes, resets, scan and
constraints, and it takes the run-to-limit mode of release 1.2.1 in its RTL, so firmware may send mode packets to it
as to the ECO levels (:doc:`interface`, *Mode packet*). Its outline, pin positions, supply straps, netlist,
timing models, SPEF and GDS are its own, so a copy of it fits none of the released grades' places, nor they its
own. Build it with ``make GRADE=compact views``, which writes the usual file names into ``build/compact/views/``;
the manifest's first line names the level. The figures below are those of run 67 (``make GRADE=compact
signoff`` of release 1.3), equal to run 64's on the same layout, unless a line says otherwise.

===============================  =====================================================
item                             value
===============================  =====================================================
die                              175.932 µm × 233.010 µm (40,993.9 µm², 80.4% of the released die)
core                             171.612 µm × 228.690 µm, 2.16 µm inside the die all round
supply pins                      VDD and VSS, 13 straps each on M7
layers                           M1 to M7, nothing above
orientations                     as for the released grades (*Orientations*)
===============================  =====================================================

Pin map
~~~~~~~

Every pin is on its released edge in its released order, and each is the same 0.024 µm × 0.084 µm shape on the same
layer. The east pins keep their released heights at the new east edge. The west and south pins keep the spacing
inside each cluster and close up the gaps between clusters, so that the west pins stand below the map macros and the
south pins west of the west bank column. Positions are in µm from the die's lower-left corner in R0, generated by
``scripts/pin_map.py`` from the derivative's abstract (run 64):

=====  =====  ======================================================================  ======  ==================
side   layer  port                                                                    dir     position (µm)
=====  =====  ======================================================================  ======  ==================
west   M4     ``s_axis_tdata[127:117]``                                               input   4.236 to 5.196
west   M4     ``s_axis_tvalid``                                                       input   44.364
west   M4     ``s_axis_tready``                                                       output  44.460
west   M4     ``s_axis_tlast``                                                        input   44.556
west   M4     ``s_axis_tdata[116:0]``                                                 input   44.652 to 55.788
west   M4     ``det_rst_n``                                                           input   55.884
west   M4     ``det_clk``                                                             input   55.980
south  M5     ``scan_in[11:10, 7:0]``                                                 input   4.236 to 5.100
south  M5     ``core_rst_n``                                                          input   71.388
south  M5     ``scan_in[9:8]``                                                        input   84.348 to 84.444
south  M5     ``scan_out[11:0]``                                                      output  84.924 to 85.980
south  M5     ``core_clk``                                                            input   86.844
south  M5     ``scan_en``                                                             input   86.940
east   M4     ``m_axis_tdata[59:56, 51:48, 42:40, 35:33, 26:24, 19:16, 10:8, 3:0]``   output  96.780 to 106.188
east   M4     ``m_axis_tdata[63:60, 55:52, 47:43, 39:36, 32:27, 23:20, 15:11, 7:4]``  output  116.268 to 147.756
east   M4     ``status_cycles[19:0]``                                                 output  128.940 to 136.620
east   M4     ``status_iterations[5:0]``                                              output  149.196 to 151.788
east   M4     ``m_axis_tready``                                                       input   155.820
east   M4     ``m_axis_tvalid``                                                       output  155.916
east   M4     ``status_converged``                                                    output  156.492
east   M4     ``m_axis_tlast``                                                        output  156.588
east   M4     ``status_valid``                                                        output  156.684
east   M4     ``status_error[3:0]``                                                   output  157.164 to 157.644
=====  =====  ======================================================================  ======  ==================

Supplies
~~~~~~~~

=======  =====  ======  ==========  ===================  ================
pin      layer  straps  width (µm)  centres (µm)         extent (µm)
=======  =====  ======  ==========  ===================  ================
``VDD``  M7     13      0.544       x 15.040 to 170.560  y 0 to 233.010
``VSS``  M7     13      0.544       x 14.400 to 169.920  y 0 to 233.010
``VDD``  M6     27      0.288       y 3.624 to 228.264   x 0 to 175.932
``VSS``  M6     27      0.288       y 3.240 to 227.880   x 0 to 175.932
=======  =====  ======  ==========  ===================  ================

The straps keep the released width, pitch and pairing, but the M7 grid's offset moves by 10.08 µm so that a pair
runs over each bank column (:doc:`plan`, *Derivative: the compact outline*). As in the released grades, every
strap runs to the die's edge and is a pin, and the SoC's grid can meet them only there (*Supplies*).

================================  =======================  =======================
item                              850 MHz (run 80)         compact (run 78)
================================  =======================  =======================
power at TT, full load            136.9 mW                 136.95 mW
current per copy                  0.196 A                  0.196 A
feed points a net                 90                       80
block's static drop, VDD          13.62% (95.3 mV)         11.58% (81.0 mV)
block's static drop, VSS          13.37% (93.6 mV)         11.13% (77.9 mV)
worst point in the block          LLR bank 4               LLR bank 4 (``u_core.u_bank_4``)
SoC grid's share                  none left                none left
================================  =======================  =======================

The derivative's worst point lies nearer the edges than the released block's, so it drops less for the same
power, and still far above 3%. Power and drop are sign-off's estimates, since the macros' views are typical-only
models.

What differs
~~~~~~~~~~~~

================================  ====================================  ====================================
item                              850 MHz grade, release 1.2.2           compact, release 1.3
================================  ====================================  ====================================
RTL                               ``rtl/``, mode by metal ECO (eco1)    patched copy, mode in the RTL
die                               202.446 µm × 251.910 µm                175.932 µm × 233.010 µm
pin positions                     released map                          released edges and order, moved
M7 straps                         16 pairs from x = 4.32 µm              13 pairs from x = 14.40 µm
spare cells                       96 groups, 1,352 cells                 73 groups, 1,030 cells
``core_clk`` insertion at SS      365 ps (347 to 387)                    422 ps (403 to 436)
``core_clk`` skew at SS           40.7 ps                                33.0 ps
setup at SS, hold at FF           133.4 ps, 5.7 ps                       127.3 ps, 7.0 ps
================================  ====================================  ====================================

The derivative's clock arrives about 57 ps later than the 850 MHz grade's, so an SoC that balances its own tree to
the block's insertion must take the derivative's timing models. The firmware rules are those of the ECO levels,
which accept the mode packet.

Firmware rules
--------------

The specified rate of 6.5 edges per cycle on a full-size code holds only for codes that the drive firmware packs
by its three rules: every map word in eight banks, rows in ascending order of length, and rows that share a
column at least 12 words apart (:doc:`plan`, section *Throughput*). The bench measured 7.21 edges per cycle on an
irregular full-size code packed this way and 7.34 on the regular one at 850 MHz, and 7.12 at 1 GHz. The rate
covers every full-size code that the firmware packs by these rules, codewords that end after one iteration
included: such codes run at 6.64 to 6.74 edges per cycle at 850 MHz, rows of 64 ones included. At 1 GHz they
run at 6.48 to 6.58, and the 33/25 code at 6.481 misses the rate (:doc:`plan`, *Throughput*). Rows in another order decode correctly but
more slowly, and a code whose rows alternate between 17 and 47 ones ran at about 6.0.

Views
-----

``make views`` writes every view into ``build/views/`` from the final routed database
(``build/flow/6_final.odb``). Each corner runs in a session of its own, because with several corners loaded the
fast model takes the slow corner's delays. Each file names its generator in its header where the format allows,
and ``build/views/MANIFEST.txt`` lists them.

==========================  =============================  ====================================================
file                        generator                      caveats
==========================  =============================  ====================================================
``corsica_ldpc.gds``        finish stage, KLayout merge    copy of ``build/flow/6_final.gds``; the SRAMs are
                                                           empty abstracts; checked for shapes above M7 by
                                                           ``scripts/check_layout.py``
``corsica_ldpc.lef``        abstract, SS session           pins, and obstructions over the whole die on M1 to
                                                           M7 and the implant layers; no antenna data
``corsica_ldpc_SS.lib``     timing model, SS session       estimate, SRAM views typical-only
``corsica_ldpc_TT.lib``     timing model, TT session       SRAM views at their own corner
``corsica_ldpc_FF.lib``     timing model, FF session       estimate, SRAM views typical-only
``corsica_ldpc_SS.spef``    extraction, SS session         RC of the kit's one rules set (below)
``corsica_ldpc_TT.spef``    extraction, TT session         as SS
``corsica_ldpc_FF.spef``    extraction, FF session         as SS
``corsica_ldpc.v``          final netlist, SS session      no taps, fill or decap
``corsica_ldpc_pg.v``       netlist with supplies          every cell of the GDS, for LVS at the SoC
``corsica_ldpc.func.sdc``   constraints, SS session        mode ``func``, names leaf pins of the netlist
``corsica_ldpc.shift.sdc``  constraints, SS session        mode ``shift``, names leaf pins of the netlist
==========================  =============================  ====================================================

The stack-reduction script, ``flow/stack_reduction.tcl``, goes with the views. It writes the seven-layer technology
LEF, RC settings, routing tracks and KLayout technology from the kit's files.

Timing models
~~~~~~~~~~~~~

The models time the functional mode. They are written without the input drivers of the functional constraints,
because the model would otherwise count the driver of the clock port into every arc. The writer leaves out path
exceptions with ``-to``, among them the bounds on ``scan_out``, so the model may be tighter than the block there. For the shift
mode, the SoC times the netlist with the SPEF and ``corsica_ldpc.shift.sdc``. Everything at SS and FF rests on
typical-only SRAM views with a 10% derate, and is an estimate.

Parasitics
~~~~~~~~~~

The SPEF files come from the router's own extraction with the kit's rules, not from sign-off's. The kit has one
rules set, so the three files hold the same capacitance, 81.48 pF in all on run 11 against sign-off's 72.18 pF.
On run 8, where every net was compared, they agreed within 0.01 fF on every net and differed only in the corner
named in their header and on nine nets of the ``scan_en`` tree, whose resistance the extractor splits at slightly
different points depending on the corner's libraries (at most 0.03 Ω on a net). Timing with them at SS or FF
rests on the typical-only SRAM views and is an estimate.

The kit's rules describe its nine-metal stack. A copy with M8 and M9 taken out was tried on run 8's layout, and
both extractors then gave other capacitances on it, although it has no shape above M7:

==================================  ===================  ===================  =========================
extractor                           kit's rules          seven-metal copy     nets changed
==================================  ===================  ===================  =========================
the router's                        79.487 pF            79.123 pF (-0.46%)   55,628 of 55,905
sign-off's (OpenROAD)               70.440 pF            73.340 pF (+4.1%)    50,643 of 55,894
==================================  ===================  ===================  =========================

Both read the tables of M8 and M9 neighbours for wires below M7. Tripling the values of only those tables that
name M8 as the layer above raised the total by 9% in OpenROAD's extractor and 2.5 times in the router's.
Resistance was the same in every case. A true seven-layer rules set needs the product's stack above M7, which the kit does not describe, so
the views use the kit's file, as the flow and sign-off do.

Constraints
~~~~~~~~~~~

The committed constraints call a helper of the sign-off installation, which sets each port budget against the
mean clock arrival of the built tree. The SDC views are therefore the constraints as the timer resolved them
after the tree, at SS, as plain SDC with each budget's reference pin written out. They keep the input drivers
and output loads of the committed files.

Not checked
-----------

- No SoC tool has read the views. The timing models have not been compared with flat timing of the netlist and
  SPEF in an SoC context, and the abstract has not been placed or routed to.
- The static drop with the SoC's real feed points on the straps, and the dynamic drop.
- Antenna effects on the SoC's wires to the pins, since the abstract carries no antenna data.
- A ``core_clk`` duty cycle outside 45% to 55%.
- Capture mode, ATPG and any test compression.
- The GDS with real memories in place of the empty SRAM abstracts, and DRC and LVS of the SoC around the copies.
