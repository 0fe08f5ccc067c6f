Runs 33 to 47: spare cells and clock skew (release 1.2)
=======================================================

Release 1.2 is the base of a metal-only stepping: both grades gain spare cells, the nets that the stepping will
cut stay named through synthesis, and the clock skew that rose in release 1.1 is mended. The function, outline,
pins and straps stay as released. This record covers the skew trials (runs 33 to 35), the spare-cell trials (runs
36 and 37) and the release runs (38 to 41).

Runs 33 to 35: clock skew
-------------------------

The skew of release 1.1 is the project's own figure (``make check-clocks``, ``scripts/check_clocks.tcl`` on
``6_final.def`` at SS), which spans all 9,573 ``core_clk`` register and SRAM clock pins, counts the bank write
clocks from the falling edge and leaves out the clock gates' own pins. Sign-off's ``clock_skew_ns`` (24.8 ps at
850 MHz, 30.0 ps at 1 GHz in release 1.1) spans the registers alone, which is why it never showed the rise. On the
registers alone, release 1.1's routed spread is 28.4 ps at 850 MHz. The whole rise lies at the 37 SRAM clock pins.

Run 33 rebuilt release 1.0.1's clock and routing stages on release 1.1's placement: 35.1 ps routed, as in release
1.0.1. The routed SS arrivals by group at 850 MHz, release 1.1 against run 33::

    group                   release 1.1 (ps)    run 33 (ps)
    bank write clocks       334.1 to 386.3      354.0 to 368.9
    map clocks              334.0 to 357.8      350.3 to 356.0
    bank read clocks        340.1 to 373.5      346.2 to 374.0
    registers               345.8 to 374.2      348.5 to 381.2

Two causes showed in the tree's report and the cells' places:

- The clock pins of map 0 (in the 4 µm slot between two map macros) and of bank 8 (beside a strip 13.0 µm wide,
  which has no rows since the tap rule drops rows under 14 µm) are reached by single wires of 36 to 65 µm. The
  tree was built on estimates from layer values, which priced these last wires slower than the routes on M6 and
  M7 (map 0: 93.3 ps estimated, 70.7 ps routed; bank 8's read clock 104.8 against 78.2 ps). The builder balanced
  on that error, so once routed these pins came 21.8 to 27.9 ps under the mean at 850 MHz and 40.4 ps at 1 GHz.
  ``set_wire_rc -clock`` changes nothing in the router (M2, M5 and M7 gave the same arrivals, EST-0326), but
  estimates from the kit's extraction rules foretold the routed skew within 1 ps (51.5 against 52.3 ps).
- The banks' write-clock inverters join no unit region, so global placement kept them out of the regions' rows:
  at placement they stood a median 51 µm from their banks (146 µm for bank 5), against 3 µm in run 33. The
  builder then placed and sized them as its own cells, and the write clocks came late, bank 5's at 386.3 ps.

Run 34 put the inverters back beside their banks alone, and run 35 also built the tree on the extraction
estimates. Each went from release 1.1's placement of each grade through clock, routing, ECO and finish:

========================================  =========  =========  =========  =========  =========  =========
figure                                    850, 1.1   850, r34   850, r35   1 GHz 1.1  1 GHz r34  1 GHz r35
========================================  =========  =========  =========  =========  =========  =========
``core_clk`` skew SS, routed              52.3 ps    48.7 ps    28.5 ps    51.7 ps    58.4 ps    35.0 ps
skew FF, routed                           24.8 ps    20.6 ps    35.4 ps    38.9 ps    31.0 ps    28.1 ps
hold FF after the ECO stage               +6.0 ps    +6.1 ps    +9.3 ps    +5.1 ps    +6.8 ps    +7.1 ps
setup SS after the ECO stage              +103.4 ps  +97.2 ps   +127.8 ps  +86.1 ps   +70.1 ps   +71.5 ps
clock buffers                             695        696        667        741        724        641
final cells                               48,237     48,206     48,504     48,856     48,865     48,724
========================================  =========  =========  =========  =========  =========  =========

The inverters alone are not enough: at 1 GHz skew rose, bank 2's read clock ending 30 ps late. With both changes
every SRAM clock pin lies inside the registers' spread at SS in both grades, and both went into
``flow/clock.tcl``. The costs: FF skew at 850 MHz rose to 35.4 ps (bank 0's write clock 23 ps late at FF), mean
insertion at 850 MHz rose by 34 ps, and port registers lie within 10.9 ps of the mean against 4.5 ps. The strip
beside banks 8 to 10 stays as it is, since it is set by the floorplan, which release 1.2 keeps: at 1 GHz bank 8's
write registers still set the low end. The thin hold at FF (about +5 ps in release 1.1) does not come from
``core_clk`` skew: at 850 MHz it lies on the ``det_clk`` inputs (``s_axis_tdata`` into the FIFO), and at 1 GHz on a
scan hop within one clock leaf. Sign-off was not run on these trials, and each was built once.

Run 36: spare cells at placement
--------------------------------

The spare cells (``doc/flow.rst``, *Spare cells*) were tried at 850 MHz from the floorplan to placement, with
``make check-spares`` on the placed DEF:

=====  ==============================================================  ======  ========================================
trial  group sites                                                     groups  ``make check-spares``
=====  ==============================================================  ======  ========================================
a      68 by density from the cells, more until every cell is within   89      28 cells over 20 µm, the farthest a port
       16 µm                                                                   buffer (``input8307``) at 70.7 µm
b      56 by density, with the pins standing in for the port buffers   82      10 cells over 20 µm, the farthest a
                                                                               repair buffer at 44.8 µm, in a gap
                                                                               south of the map macros
c      56 by density, and every free place within 16 µm                100     a spare flop in LVT, and a repair
                                                                       (the    buffer at 20.9 µm
                                                                       most)
d      32 by density, and every free place within 18 µm                96      passes: 1,360 cells (with the gates'
                                                                               ties), 2.75%, farthest cell 18.84 µm
=====  ==============================================================  ======  ========================================

Repair had swapped the spare flop of trial c to LVT, since the flops were left free for the tree builder. They are
now under ``dont_touch`` in every stage but the tree's (DR-47). Trial d is the stage as it stands, but for the
gates' enable (run 37). In the picture (``doc/images/layout_850mhz.png``) most of the groups that the reach adds
stand in the empty south-west of the core, and the density groups in the row-loop channel, along the map macros'
pin edge and around the loader.

Run 37: the spare gates' enable
-------------------------------

Sign-off's early check on trial d's placement (``make early``) failed ``constrained``::

    input_delay/func   3 inputs have no set_input_delay: scan_in[0], scan_in[1], scan_in[9]
    output_delay/func  6 outputs have no set_output_delay: scan_out[0], scan_out[10], scan_out[2], ...
    endpoints/func     54 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[2], ...
    endpoints/shift    54 endpoints are unconstrained: scan_out[0], scan_out[10], scan_out[2], ...
    note: 48 register inputs are timed in no mode, by exceptions or case analysis: u_core.check1_slot[3]$_DFF_P_/SI, ...

Chain 0 ends on ``spare_g14_flop``. The other ports in the list were not traced one by one. With the gates'
functional enable tied low, as planned, no mode clocks the spare flops: in func the gate is shut, and in shift,
with ``scan_en`` held at 1, the timer passes no edge through a gate whose enable is held. So every path that starts
or ends at a spare flop was untimed. The gates now take the synchronized core reset as their functional enable,
as every gate of the design does beside its own condition (DR-44): the flops load their tied D in reset, take no
clock after it, and are timed in func. The same check failed on the ECO level's synthesized netlist for another
reason, the scan ports' exceptions matching no path before stitching, so the ECO levels' early check runs on the
grade's placed DEF (DR-49).

Run 38: the clock stage's repair on layer values
------------------------------------------------

The clock stage sets the extraction estimates before the tree and keeps them for its repairs. On the release
candidate's placement at 1 GHz (commit ``0b30b94``) that kept 1,256 more repair buffers after the tree than
release 1.1 had, whose repair on layer values had taken about 1,050 out. Run 38 went back to the layer values
right after the tree, for the repairs alone, and ran clock, routing, ECO and finish:

===============================  ==================  ==========================
figure (1 GHz)                   release candidate   run 38
===============================  ==================  ==========================
``core_clk`` skew SS, routed     36.3 ps             42.2 ps
setup SS after the ECO stage     +63.2 ps            +72.9 ps
hold FF after the ECO stage      +7.6 ps             +5.6 ps
SLVT share at routing            9.2%                10.9%
final cells                      51,875              50,585
===============================  ==================  ==========================

Run 38 saves 1,290 cells and 9.7 ps of setup but loses 5.9 ps of skew and 2.0 ps of hold, the thinnest margin of
the block, so the stage stays as it was and the cell count is listed as worse than release 1.1's (below).

Runs 39 to 42: two release candidates
-------------------------------------

Runs 39 and 40 were ``make signoff`` for both grades on a clean checkout of ``0b30b94``, side by side. The flow took
8 minutes a grade to the GDS. The sign-off command gave SIGNOFF PASS for both levels, the mutant draw included::

    PASS  mutants      2 of 2 items passed, 3099 s          (850 MHz; 3123 s at 1 GHz)
          all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
          control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS corsica_ldpc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS corsica_ldpc_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The draw moved with the RTL's new text, the kept nets' expressions: survivor 31 of release 1.1 is no longer drawn,
and 6, 14, 16 and 24 remain, each proved by ``make mutant-proofs``. The design was not changed for the draw, and
the control survivor 109 (``state == DRAIN`` stuck at 1 in the sequencer's ``fetching``) had no test or proof; a
proof that it changes no output (``m109_sequencer``, 8 of 8 tasks as wanted, run on its own) was added after the
release runs.

``make check-spares-final`` failed in both grades: the tree builder had sized and swapped every spare gate, ICGx4
to ICGx8DC and mostly SLVT, where the check asked for ICGx2 at regular threshold voltage. The gates are cells of
the tree like the design's own, so the check now takes any clock gate (``f0c58fc``). The runs were stopped in the
project's checks.

Runs 41 and 42 repeated them on ``bcfa5e3``. The first start of run 41 was killed by the kernel when memory ran
out, with two trial sign-offs of the ECO levels beside it (run 47), and was started again alone in its checkout.
Both gave SIGNOFF PASS again, and run 42 showed a fault that runs 39 and 40 had already shown and that was missed
there: ``make check-floorplan`` failed at 1 GHz, since its trace of chain 0 stopped after 404 of 876 flops::

    check_floorplan: 12 scan chains of 404 to 968 flops
    check_floorplan: FAIL chain 0 does not end on scan_out[0]
    check_floorplan: FAIL 10598 scan flops, 10126 of them on chains

Repair had put a clock inverter (CKINVDCx20) on a long scan hop of that chain, and the check's trace passed
buffers, inverters and delay cells but not clock inverters. The scan shift simulation, whose trace passes them,
had found every chain whole. The trace now passes clock inverters too (``d9c49c9``), and the check passes both
grades' placements. The runs were stopped, the 1 GHz release run with them.

Runs 43 to 46: release 1.2
--------------------------

Release 1.2 is ``d9c49c9``. Runs 43 and 44 are ``make signoff`` for each grade on one clean checkout of it, with an
empty build folder, and runs 45 and 46 the release runs on the same checkout. Each grade's final DEF equals those
of runs 39 to 42 byte for byte, since nothing that the flow reads changed, so the figures of those runs apply.

Both ``make signoff`` runs gave SIGNOFF PASS (27 checks passed, the same lines as runs 39 and 40), and every
project check passed with its bad case refused, in both grades: the floorplan (chains of 870 to 968 flops), layout
(SLVT 4.3% and 9.1%, nothing above M7), clock (skew at SS 40.7 and 36.3 ps) and spare-cell checks (96 groups, the
farthest cell 17.87 and 18.98 µm from a spare flop), the hook nets in both final netlists, the scan shift
(12 chains, 1,273 shifts) and four-state reset simulations, idle power (7.3% and 7.8%), the table check, and at
850 MHz the mutant proofs (51 of 51 tasks as wanted) and the rate probes, at 1 GHz the abstract comparison (261
pins and 291 shapes equal to the 850 MHz grade's). The views were built in both. Each release run started once its
grade's sign-off command had ended, beside the project's checks (eight jobs each)::

    PASS  mutants      2 of 2 items passed, 2175 s            (850 MHz; 2223 s at 1 GHz)
          all: 86.667 % (at least 85), 26 of 30 caught; control: 95 % (at least 70), 19 of 20 caught
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS corsica_ldpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS corsica_ldpc_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore signed off in both grades, the first release of the block to be so. The ``lock`` check
had nothing to compare in the checkout, which has no copy of the locked files beside it, and the working copy
passes ``signoff lock``. Sign-off's DRC deck ran on 110 of the die's 546 windows, as before. ``runs/signoff.csv`` holds
the figures that runs 43 and 44 recorded.

Against release 1.1 (runs 29 and 30), from sign-off and the project's checks of release 1.2:

=======================================  ==================  ==================  ==================  ==================
figure                                   850 MHz, 1.1        850 MHz, 1.2        1 GHz, 1.1          1 GHz, 1.2
=======================================  ==================  ==================  ==================  ==================
``core_clk`` setup, SS                   +120.0 ps           +133.4 ps           +116.8 ps           +83.9 ps
``det_clk`` setup, SS                    +400.3 ps           +347.1 ps           +321.2 ps           +301.1 ps
bounded paths                            +642.6 ps           +541.9 ps           +505.5 ps           +434.5 ps
hold FF, ``core_clk``                    +8.1 ps             +5.7 ps             +5.1 ps             +7.4 ps
hold FF, ``det_clk``                     +5.4 ps             +10.2 ps            +9.4 ps             +10.2 ps
``core_clk`` skew SS (project's)         52.3 ps             40.7 ps             51.7 ps             36.3 ps
clock skew (sign-off, registers)         24.8 ps             39.9 ps             30.0 ps             32.4 ps
port-register skew, worst                9.7 ps (shift)      23.6 ps (shift)     15.8 ps             16.5 ps (shift)
static drop VDD, VSS                     1.26%, 1.28%        1.26%, 1.28%        1.48%, 1.50%        1.48%, 1.50%
power, full load (TT)                    136.2 mW            136.5 mW            160.1 mW            160.5 mW
placed cells                             48,237              50,428              48,856              51,875
cell area                                7,727 µm²           7,930 µm²           7,790 µm²           8,055 µm²
wire length                              556,297 µm          616,274 µm          548,692 µm          645,186 µm
SLVT share                               2.7%                4.3%                10.9%               9.1%
idle standard-cell power                 7.1%                7.3%                7.3%                7.8%
global-route overflow                    1,288               1,493               1,054               1,189
=======================================  ==================  ==================  ==================  ==================

Worse, with the cause:

- Cells and area: the 1,352 spare cells (158 µm²), and at 1 GHz about 1,250 more repair buffers after the tree,
  kept because the clock stage's repairs now see the extraction estimates (run 38).
- ``core_clk`` setup at 1 GHz: the same repairs (run 38 gained 9.7 ps back on layer values). The ``det_clk`` and
  bounded paths in both grades lost 20 to 100 ps, which was not analysed path by path; all stay far inside their
  limits.
- Hold at FF on ``core_clk`` at 850 MHz: the new tree, with the flow's timing ECO repairing hold to a margin of
  2 ps; the margin is thin in both releases.
- Sign-off's register skew: it counts the spare flops, which hang on short branches behind their gates and come
  7.8 ps before the design's earliest register at 850 MHz (346.6 against 354.5 ps); the design's registers alone
  span 30.8 ps. At 1 GHz the low end is bank 8's registers, behind the strip of 13 µm that has no rows.
- Port-register skew in shift at 850 MHz: a write register of bank 8 ends a chain 23.6 ps after the mean, for the
  same strip. In functional mode the worst is 6.4 ps.
- Wire length: the scan chains and the tree reach the spare flops, many of them in the empty south-west, and each
  group's tie reaches 28 pins. The length of these nets was not measured apart.
- SLVT share at 850 MHz, 4.3% against 2.7%: repair after the new tree.
- Idle standard-cell power, 7.3% against 7.1% at 850 MHz and 7.8% against 7.3% at 1 GHz: the spare cells'
  leakage and the other added cells (1.15 against 1.09 mW and 1.47 against 1.35 mW idle).
- Global-route overflow before repair, 1,493 and 1,189 tracks against 1,288 and 1,054: the spare groups in the
  channel. Detailed routing ended with no violation in both grades.

Run 47: the ECO stage on release 1.2
------------------------------------

``eco/run_to_limit.tcl`` (commit ``a1c0e14``) ran on a copy of each grade's release 1.2 database, outside the
make flow, on the databases of runs 39 (850 MHz) and 42 (1 GHz), which equal release 1.2's byte for byte. At 850 MHz it took ``spare_g28_nor0``, ``nor1``, ``nand1``, ``inv0``, ``inv1`` and the flop,
``spare_g29_nor0``, ``nor1``, ``aoi21`` and ``inv1``, ``spare_g47_oai21`` and ``inv1`` and the gate
``spare_gate1``, 7 µm or so from the loader's hooks and 6.4 to 6.9 µm from the stop decision, touched 25 nets and
routed them in about 1.5 minutes; the flow's slack did not move (setup +112.4 ps, hold +5.9 ps at FF). At 1 GHz it
took groups 28, 25 and 54 and ``spare_gate2``, with setup +63.2 ps and hold +7.6 ps as before.

A first run stopped at the first connection, since the spares are under ``dont_touch``, which bars a new
connection; the stage now frees each spare while it connects it. A second run stopped on the flop's gate, whose
enable net the script did not find in the core reset's tree, because repair had built that tree of buffers and
pairs of inverters; the trace now follows both.

Sign-off on the 850 MHz ECO (a copy of ``signoff/corsica_ldpc_eco1.toml`` pointing at these files, without
``--record``)::

    PASS  frozen       3 of 3 items passed        base_layers 0 changes, pins 0 changes, outline 0 changes
          cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 26
    PASS  equiv        6 of 6 items passed        (against the patched RTL's synthesis at 1.176 ns)
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed

and lock, placement, size, structure, grid, design, crossings, lvs, electrical, parasitics, slack, corners, bench,
routing, macros, coverage, power, exceptions, clocks, constrained, sdc and ir passed as well. DRC, mutants and the
goals had not run when the trial was stopped to give run 41 memory (above). The changed nets have wires
on every metal from M1 to M7 (M1 in 23 of the 26, M7 in 4), so the stepping changes all seven metal masks and
their vias. The 1 GHz ECO's sign-off was stopped with the 850 MHz one, before any check ended.
