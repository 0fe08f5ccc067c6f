Runs 9 to 12: closure, sign-off and release 1.0
===============================================

Run 8 ended SIGNOFF OPEN with only the mutant draw open, but with 54,521 placed cells for a plan of 48,000,
macro checks that were not derated, an ECO stage that had never run and an outline that the floorplan script
recomputed in every run. These runs fix the outline, repair hold at its cause, derate the macro checks, add the ECO
stage and end with ``make signoff`` from a clean checkout (run 11) and the release run (run 12).

Outline
-------

The locked limits now hold the outline at RTL freeze as a goal, ``die_area_um2`` at most 51,000 µm². The floorplan
script takes run 8's outline as fixed figures (die 202.446 µm × 251.910 µm, core 198.126 µm × 247.590 µm) and
reports the starting utilization that the netlist gives in it, 47.02% in run 11. The floorplan check fails on any
other die, and its bad case now also shows::

    check_floorplan: FAIL die 201.852 x 251.370 um, not the outline's 202.446 x 251.910 um

Hold repair
-----------

Run 8's tree stage found 4,947 endpoints below its 15 ps hold margin and added 5,514 buffers, and the global-route
stage added 1,629 more for a margin of 5 ps although only one endpoint there missed hold at all. To find the cause,
run 8's placed database was given its tree again without repair, and the hold slack of every scan input and data
input was read at both corners of both modes:

=====================================  ========  ===========  ============  ==============
pins                                   count     below 0      below 15 ps   worst (ps)
=====================================  ========  ===========  ============  ==============
SI, chain hop within one clock leaf    2,874     0            45            +7.3
SI, chain hop between clock leaves     7,628     393          4,636         -27.4
D                                      10,499    3            93            -11.0
=====================================  ========  ===========  ============  ==============

A hop within one leaf shares the whole clock path, so common-path pessimism removes the derate, and its slack is
the flop's clock-to-output less its hold time and the 10 ps of uncertainty. A hop between leaves carries their
skew and the 5% derate of both branches (up to 30 ps at 300 ps of insertion). The chains had been stitched by
location before the tree, so 7,607 of their hops changed leaf, and the tree stage padded nearly every such hop to
15 ps.

The fixes, each tried on that database before it went into the flow:

===============================================================  ===================================
change                                                           hold buffers at the tree stage
===============================================================  ===================================
run 8's flow (location order, 15 ps margin)                      5,549
chains walked by clock leaf after the tree, no margin            482
as above, with the kit's delay cells allowed                     220
===============================================================  ===================================

The chains are now walked anew after the tree, one clock leaf at a time (1,260 to 1,342 leaf changes), hold is
repaired to the constraints alone at the tree, and the global-route stage leaves hold to the ECO. Run 9 (the
working tree before ``39d8f16``) still repaired hold on the global routes, with no margin: it added 857 buffers
there, for a single endpoint that missed hold, and its ECO 268 more. Run 10, from the same tree-stage database,
needed 727 in the ECO alone. Hold repair may use the kit's delay cells (``HB1xp67`` to ``HB4xp67``).

Run 10 (``make signoff`` on a clean checkout of ``7d808f6``) then showed that the delay cells had been freed for
every stage: placement's electrical repair used 668 of them as ordinary buffers, several on scan paths, and the
floorplan check's chain trace, which followed only buffers and inverters, found 229 of 10,502 scan flops on
chains::

    check_floorplan: FAIL scan_in[1] drives no chain
    check_floorplan: FAIL 10502 scan flops, 229 of them on chains

Sign-off itself passed every check but the mutant draw in run 10 (setup +71.8 ps, hold +5.6 ps, 47,927 cells,
among them the 668 delay cells). Since commit ``662fc99`` only hold repair may use the delay cells, and the chain
trace passes them as the scan-shift trace does. The ordinary buffers that placement now uses are faster, so the
inputs of ``s_axis`` and some chain hops need hold repair at the tree again (910 cells there in run 11).

Macro checks
------------

The macros' delays were derated by 10% for their typical-only views, but their setup and hold times were not.
Both constraint files now derate the check times too. The timer scales a setup check by the late factor and a
hold check by the early one, so both are given as 1.10. Worst slack at the macros' data pins on run 8's routed
layout, with the router's extraction, before and after:

==================================  ================  ===========  ==========
macro pins                          check, corner     before (ps)  after (ps)
==================================  ================  ===========  ==========
LLR bank write port (half cycle)    setup, SS         157.3        152.3
LLR bank write port                 hold, FF          563.8        558.8
LLR bank read port                  setup, SS         377.6        372.6
LLR bank read port                  hold, FF          28.9         23.9
map and message macros              setup, SS         225.3        220.3
map and message macros              hold, FF          21.7         16.7
==================================  ================  ===========  ==========

Every macro check loses 5 ps, the tenth of the kit's 50 ps hold and setup times.

ECO stage
---------

``flow/eco.tcl`` now runs in ``make`` between routing and the final DEF (:doc:`../doc/flow`, section *ECO*). In
run 10 and run 11 it found hold misses on extracted wires, repaired them with delay cells and routed the touched
nets again without a router violation. From ``7_eco.rpt`` of run 10::

    before_hold_fast -1.9
    before_hold_shift_fast -9.4
    changes added 727 changed 2 removed 0 rerouted_nets 1409
    after_hold_fast 6.0
    after_hold_shift_fast 6.0
    after_setup_slow 58.8

and of run 11, after the delay cells were kept to hold repair::

    before_hold_fast 1.9
    before_hold_shift_fast 0.4
    changes added 453 changed 27 removed 0 rerouted_nets 946
    after_hold_fast 4.3
    after_hold_shift_fast 4.3
    after_setup_slow 43.7

Run 11
------

``make signoff`` on a clean checkout of ``662fc99`` gave SIGNOFF OPEN with 26 checks passed and only the mutant
draw open, and every check of ``make checks`` passed, the floorplan check's chains among them::

    OPEN  mutants      1 of 2 items passed, 2392 s
    SIGNOFF OPEN corsica_ldpc (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record
    check_floorplan: PASS
    SCAN SHIFT PASS: 12 chains, 1273 shifts
    idle_power_pct 7.3 (limit 15)

``lock`` is not applicable only because a clean checkout outside the working folder has no locked files beside
it; ``signoff lock`` in the working checkout passes. Worst slack of each clock (``scripts/clock_slack.py``), in
ps:

======  ======  =====  ==========  =========  ============
mode    corner  check  core_clk    det_clk    path delay
======  ======  =====  ==========  =========  ============
func    SS      setup  +63.8       +474.7     +578.0
func    FF      hold   +4.3        +5.8
shift   SS      setup  +4,610.0    +6,607.7   +942.7
shift   FF      hold   +4.3        +5.8
======  ======  =====  ==========  =========  ============

The worst setup path runs inside the check-node unit's final stage, from ``rest_magnitude`` through the
correction's adders to ``message_mag_min``, all under one clock gate. Setup repair on the global routes found it at
+34.7 ps, above its 10 ps margin, and changed no cell. In run 8 the same command, starting from +42.5 ps, resized
342 cells (99 up, 229 to another threshold voltage) and left +128.9 ps; its worst path at sign-off was then a cycle
counter of the sequencer at +158.8 ps. Why the repair stopped at once this time was not found. The slack meets
the specification, and no setup margin beyond it was asked for.

Mutants
-------

Ten weak codewords from a quantized Gaussian channel, with iteration limits of 1 to 3, went into the runs
``irregular``, ``lanes`` and ``mixed`` (:doc:`../doc/verification`), and the same draw ran again: 25 of 30 caught,
against 26, with the same five survivors. Each weak codeword ends unconverged at its limit and changes its outcome
when a bit of the minimum position is inverted, so a wrong position at the load is now caught by every run tried,
but mutant 14 is right in every cycle in which the position is read. ``make table-check`` now shows over every
input that survivors 6, 31 and 16 change no corrected magnitude, and fails on a patched Ψ entry.
``signoff/pending`` says for each survivor why no test reaches it. The draw has stood at 25 since run 5, and the
weak codewords, made for mutant 14, did not move it.

Before and after
----------------

==================================  ====================  ====================
figure                              run 8 (``0b9e576``)   run 11 (``662fc99``)
==================================  ====================  ====================
setup WNS, SS (``core_clk``)        +158.8 ps             +63.8 ps
setup WNS, SS (``det_clk``)         +377.3 ps             +474.7 ps
hold WNS, FF                        +9.7 ps               +4.3 ps
placed cells                        54,521                48,687
hold cells                          7,226                 1,391
repair buffers                      4,720                 4,803
logic and registers                 41,759                41,693
cell area                           8,216 µm²             7,712 µm²
SLVT share                          3.7%                  4.6%
clock skew at SS (project's check)  50.9 ps               35.0 ps
port skew                           11.9 ps               16.9 ps
static IR drop, VDD                 1.26%                 1.26%
idle standard-cell power            7.1%                  7.3%
global-route overflow               6                     1
router violations, DRC              0, pass               0, pass
mutants, all draw                   25 of 30              25 of 30
==================================  ====================  ====================

Release 1.0 (run 12)
--------------------

The release run used the checkout of run 11, brought forward to commit ``a52e0e5``, which adds to ``662fc99`` only
documents and the figures that run 11 recorded in ``runs/signoff.csv``, so the database, views and checks of run
11 stand for it. ``signoff run signoff/corsica_ldpc.toml --release`` judged every check again, with nothing
allowed open::

    FAIL  mutants      1 of 2 items passed, 2163 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL corsica_ldpc (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

Every figure equals run 11's (setup +63.8 ps, hold +4.3 ps, 48,687 cells, IR 1.26%), and ``record`` now passes
against the committed figures. The verdict is SIGNOFF FAIL on the mutant draw alone, so release 1.0 (commit
``a52e0e5``) goes to chip integration as not signed off, with the views of run 11 (``make views``):

==========================  =============  ==========================================
file in ``build/views/``    size (bytes)   view
==========================  =============  ==========================================
``corsica_ldpc.gds``        86,910,462     merged GDS, no shape above M7
``corsica_ldpc.lef``        44,089         abstract
``corsica_ldpc_SS.lib``     591,375        timing model, SS (an estimate)
``corsica_ldpc_TT.lib``     581,024        timing model, TT
``corsica_ldpc_FF.lib``     599,163        timing model, FF (an estimate)
``corsica_ldpc_SS.spef``    71,948,954     parasitics, SS
``corsica_ldpc_TT.spef``    71,949,052     parasitics, TT
``corsica_ldpc_FF.spef``    71,949,048     parasitics, FF
``corsica_ldpc.v``          6,482,337      final netlist
``corsica_ldpc_pg.v``       15,504,167     final netlist with supply pins
``corsica_ldpc.func.sdc``   113,851        constraints, mode ``func``
``corsica_ldpc.shift.sdc``  1,582,552      constraints, mode ``shift``
``MANIFEST.txt``            2,654          generators and caveats
==========================  =============  ==========================================

Not checked
-----------

The release bars need the mutant draw, which stays open. Hold at FF is thin: it meets by 4.3 ps
after the ECO's 2 ps margin and the constraints' 10 ps of uncertainty. The SPEF views and the flow's own timing
use the kit's nine-metal extraction rules (DR-27). The drop assumes every M7 strap fed along its length (DR-26).
The DRC deck ran on 110 of 546 windows, as sign-off runs it.
