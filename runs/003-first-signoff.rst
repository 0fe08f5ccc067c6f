Runs 4 and 5: first routed layout and full sign-off
===================================================

Run 4 took the trial netlist through the clock trees, routing, the final DEF and the merged GDS, and ran the whole
sign-off command on it in both modes at the slow, typical and fast corners. Run 5 repeated it after the fixes below,
on commit ``25beb7d``. Slack is sign-off's, on extracted parasitics with 5% OCV (10% on the macros).

Run 4 failed six checks:

::

    FAIL  structure  unread_input: 11 unread inputs ... s_axis_tdata[117] ... and 6 more
    FAIL  crossings  unlisted/func: 1023 crossings with no [[crossing]] entry
    FAIL  ir         drop/VSS: 3.0407 % (at most 3), 21.3 mV at u_core.u_bank_13.u_ram
    FAIL  slack      hold/shift/SS: -0.075963 ns, scan_in[6] to u_core.u_msg_mem.old_signs[0][4]/SI;
                     124 of 23167 endpoints miss
    FAIL  electrical slew/func/SS: 1 pins over; worst hold15433/Y 0.3487 ns (at most 0.32)
    FAIL  mutants    all: 76.667 % (at least 85), 23 of 30 caught

Causes and fixes:

- Input bits [127:117] carry nothing in any packet (:doc:`../doc/interface`), so they are listed under
  ``[[allow]]`` with that reason.
- The crossings are all in the input FIFO. The Gray pointers and peer-release flags are listed as synchronisers,
  the storage as qualified by the synchronized pointers, and the two raw resets as reset chains.
- The M5 straps stood every 5.4 µm, so some LLR banks (8.36 µm wide) met a single VSS strap and were fed through
  one cut. At a 2.7 µm pitch every bank meets at least three pairs, and the drop fell to 1.29%.
- The flow had timed and repaired only the functional mode, so hold from ``scan_in`` was never repaired. It now
  times and repairs func and shift, each at the slow and fast corners. Paths from registers of one clock to
  registers of the other also missed hold in shift mode; they end on D inputs that ``scan_en`` deselects, so the
  shift SDC cuts their hold, with that reason written beside it. A first version cut clock to clock, which also
  removed the hold checks of ``scan_in[11]`` and ``scan_out[11]`` and failed ``constrained``.
- The slew miss was on a hold buffer. ``repair_design`` now runs again after hold repair, with a 10% margin.
- The bench gained the ``dense`` run for the mutants; see below.

==================================  =============  =============
figure                              run 4          run 5
==================================  =============  =============
setup slack, func SS                +102.0 ps      +72.8 ps
hold slack, worst mode and corner   -76.0 ps       +9.4 ps (func FF)
setup slack, shift SS               +804 ps        +880 ps
static IR drop, worst rail          3.04%          1.29%
clock skew                          39.0 ps        28.6 ps
placed cells                        54,850         54,095
utilization                         51.2%          51.2%
total power (workload, TT)          135.6 mW       135.6 mW
router violations, DRC, LVS         0, pass, pass  0, pass, pass
mutants caught, all and control     23/30, 15/20   25/30, 18/20
==================================  =============  =============

The verdict of run 5 is SIGNOFF OPEN: every check passes but the mutant draw over all modules (25 of 30 against
26), whose five survivors change no output and are listed in ``signoff/pending``, and ``record`` until
``runs/signoff.csv`` was written.

Before run 4 the router found no pin access on five of the eight banks of each column (DRT-0073), because the
banks stood 28.0 µm apart, which is not a whole number of M4 tracks. At 28.032 µm neighbours broke M4 spacing, and
the banks now stand 28.080 µm apart. Fill first stopped for want of LVT fillers and now uses filler and decap cells
of all three flavours.

Growth from placement to routing is mostly hold buffers: about 5,800 at the clock-tree stage, mostly on the scan
paths, and about 1,080 at global route. So 54,095 cells are placed against the planned 48,000, 13% over. Hold at
the fast corner (+9.4 ps) rests on that padding.

Not covered: IR is fed over every M7 pin of the block, since the SoC's bump map is not known, and the DRC deck
ran on 110 of the die's 546 windows, as sign-off samples them. Power and IR drop rest on typical-only macro views and on the fixed macro figures of the specification, so they
are estimates. Note that sign-off counts 121 mW for the macros (their Liberty power and the fixed figures), against
14.5 mW for the standard cells.

The project's own checks on run 5 (``make checks``):

=========================================  ==================================  ======
check                                      figure                              limit
=========================================  ==================================  ======
idle against full-load cell power          1.36 mW against 14.55 mW, 9.4%      15%
SLVT share                                 1.7% of cells                       28%
M6 and M7 strap share                      10.9% and 11.6% of tracks           25%
core_clk insertion and skew, SS            333 to 384 ps, 50.9 ps              none
det_clk insertion and skew, SS             230 to 235 ps, 4.5 ps               none
port registers from the mean, SS           within 10.0 ps (core), 2.6 (det)    30 ps
scan shift through all 12 chains           pass (10,421 flops)
four-state reset, no unknown output        pass
nothing above M7 in DEF and GDS            pass
=========================================  ==================================  ======
