Runs 18 to 28: the 1 GHz speed grade and the data-flow floorplan
=================================================================

The 1 GHz grade (``corsica_ldpc_1ghz``) keeps the RTL, the bench, the outline and the pin map of release 1.0.1
and changes only the functional ``core_clk`` period, to 1.000 ns (:doc:`../doc/plan`, *Speed grades*). This record
covers where today's flow stood at 1 GHz (run 18), the trials of a floorplan by the data flow (runs 19 to 24), the
cause of the global-route repair that changed nothing in run 11, and the closure runs of both grades (runs 25 to
28). No RTL was changed, since no path needed it.

Run 18: today's flow at 1 GHz
-----------------------------

Run 18 is the flow of commit ``2baf326`` (the speed grades, with the free placement of release 1.0.1) at 1 GHz,
to global route, with two changes: the released pin map from ``flow/pins.tcl``, and the path-class report of
``flow/path_classes.tcl`` written at global route. The first 1 GHz floorplan had placed its pins afresh, and 199
of the 259 signal pins had moved from the released map, so every 1 GHz run since places them from that table.

The report gives, at SS with OCV and the router's global-route parasitics, the worst functional setup slack of
each class and its failing endpoints::

    class                                      slack (ps)    failing  worst endpoint
    CNU final stage (F1 to F3)                       43.2          0  u_core.u_cnu.u_final.message_mag_other[6]
    W1 (VNU, q buffer)                               30.0          0  u_core.u_vnu.w1_sign_change[6]
    W2 (bank write registers)                        82.1          0  u_core.u_bank_5.write_row[0]
    sequencer and prefetch                           34.1          0  u_core.u_row_seq.running_edges[2]
    hazard compare                                   43.0          0  u_core.u_hazard.repeat_detect
    map reads                                       629.2          0  u_core.u_row_seq.raw[2].data[71]
    bank reads into the CNU                         136.3          0  u_core.u_cnu.lanes[4].u_lane.lambda[2]
    falling-edge bank writes                         74.1          0  u_core.u_bank_6.u_ram/wmask_in[63]
    bank read ports                                  80.6          0  u_core.u_bank_8.u_ram/ren_in
    s_axis inputs                                   346.9          0  u_in_fifo.g_entry[7].u_entry_clock_gate
    s_axis_tready output                            351.9          0  s_axis_tready
    m_axis_tready input                              84.5          0  u_out.issued[6]
    m_axis outputs                                  201.5          0  m_axis_tlast
    status outputs                                   76.8          0  status_cycles[13]
    crossings, det_clk to core_clk                   67.5          0  u_core.u_cnu.closed_min[5]/SE
    reset bound                                     640.9          0  u_core_reset.release_stages[1]/RESETN
    every path                                       30.0          0  u_core.u_vnu.w1_sign_change[6]

No class fails. The plan had scaled the 850 MHz layout's slack (the check-node unit's final stage at +63.8 ps,
about -112 ps at 1 GHz), but synthesis maps against the grade's own period, and at 1.0 ns it builds that stage
and the row loop's other paths faster. The 1 GHz netlist has 42,357 cells after synthesis against 41,574 at
850 MHz. The closest classes are W1 (+30.0 ps), the sequencer's counters (+34.1 ps), the in-flight compare and
the check-node unit (+43 ps), all register to register and limited by logic depth, and ``m_axis_tready`` stays
at +84.5 ps, so the skid slot of DR-31 was not needed. Global routing ended 10 tracks over on 10 gcell edges,
with 48,235 cells, 7,701 µm², 4.1% SLVT and hold at -9.5 ps (FF), which the ECO repairs. The crossing class
``det_clk`` to ``core_clk`` holds ``scan_en``'s paths to the scan enables, which the flow times in func so that
repair buffers the net.

Runs 19 to 24: placement by the data flow
-----------------------------------------

In run 18, as in release 1.0.1, the sequencer and the in-flight table fill the channel between the bank columns,
and the check-node unit and read crossbar sit in the south-west corner, up to about 200 µm from banks 8 to 15
(DR-25). The floorplan script now finds the units by name and gives each group a placement region. The trials ran
at 1 GHz in a scratch build folder, each from the floorplan to placement, some to global route:

===  =============================================================  ==============  =======  ====================  ================
run  regions                                                        placement WNS   cells    global route          cause
===  =============================================================  ==============  =======  ====================  ================
19   registers only; sequencer and in-flight table at the map       -108.5 ps       53,747   not run               logic kept out
     pins, row loop in the 43 µm channel
20   and the logic in each unit's register fan-in                   -513.2 ps       49,244   not run               bank registers
                                                                                                                   left outside
21   and the banks' registers and message logic in the row loop     -182.4 ps       48,378   not run               clock gates
                                                                                                                   left outside
22   and each unit's clock gates                                    -233.0 ps       48,074   42,758 tracks over    channel full
                                                                                             at first, -897.6 ps
23   east bank column at the core's edge (channel 63 µm), output    -432.5 ps       49,009   not run               port buffers
     unit in the row loop                                                                                          kept outside
24   regions removed after global placement                         -82.5 ps        49,009   8,143 tracks over,    west column
                                                                                             -701.3 ps             crossed
===  =============================================================  ==============  =======  ====================  ================

The causes, from the paths and the pictures:

- Run 19. The placer keeps every cell outside a group out of the regions, and synthesis leaves logic cells
  unnamed, so the sequencer's compare logic landed south of its region, below the map macros, and the worst path
  ran from an in-flight slot through 126 ps and 117 ps of wire on INVx1 cells to the sequencer's edge counter.
  Each group now also takes the cells in the fan-in of its registers.
- Run 20. The banks' write registers had stayed outside any group, so they had to go outside both regions, far
  from their banks: ``u_core.u_bank_5.write_lanes[0]`` at -513.2 ps. They join the row loop, with the message
  memory's logic, since every bank and both message macros face the channel.
- Run 21. The in-flight table's clock gates were outside the groups too: their enables failed at -182.4 ps.
  Clock gates join the group of their names.
- Run 22. At placement the failing endpoints were mostly scan enables, but global routing began 42,758 tracks
  over and still had about 14,700 after ten rounds, with -897.6 ps: the 43 µm channel could not carry the row
  loop's wires. The run was stopped.
- Run 23. Moving the east bank column to the core's east edge widens the channel to 63 µm and adds 18 µm east of
  the message macros. The output unit, east of the old column before, joins the row loop. Now the port and repair
  buffers, which are added after the groups are formed, were kept out of the regions: ``status_cycles[8]`` at
  -432.5 ps through a buffer north of bank 15.
- Run 24. The regions now guide global placement only and come out before the port buffers and repairs, since
  later stages move cells only a little. Placement came to -82.5 ps with six failing endpoints (message memory
  write data and the check-node unit's final stage, both repaired at the tree) and +39.4 ps after the clock
  tree. Global routing, though, ended 8,143 tracks over, nearly all horizontal on M6 over the west bank column
  (x 110 to 130 µm, every row from the south edge to y = 200 µm), at -701.3 ps. A count of the placed nets found
  3,437 with pins on both sides of that column, 1,557 of them on in-flight table registers: the table is read at
  issue and again at write-back, in the channel, and over the banks only M6 runs east to west.

So the in-flight table joined the row loop in the channel, and the row sequencer alone stays at the map macros'
pin edge. That is run 25 below: -98.3 ps at placement, +18.6 ps after the tree, and +26.0 ps at global route with
no failing endpoint and 441 tracks over at the end, which detailed routing cleared with no violation. Its
picture is the README's. Against run 18 the global-route slack is 4 ps lower (+26.0 against +30.0 ps) and the
wire 12% longer (680 against 607 mm), while the units now stand by the data flow.

The repair on the global routes
-------------------------------

Run 11's setup repair on the global routes changed no cell at +34.7 ps, where run 8's resized 342. Both were
repeated on this machine, run 11 by the flow of release 1.0.1 and run 8 from its commit (``0b9e576``), and both
gave their recorded slacks. The two logs of the repair, whose lines stand in ``tools/README.rst`` (*Setup
repair on global routes*), show the cause. In run 11 the first step took the worst endpoint from +34.730 ps to
+29.687 ps, at ``u_core.u_bank_9.u_ram/wmask_in[33]``, and was taken back with no cell changed. In run 8 it took
the worst endpoint from +42.469 ps to +128.880 ps, with 342 cells resized, and was kept.

So the repair's first step, which sizes every cell at once, is kept only if the worst endpoint does not get
worse, and in run 11 it made a falling-edge bank write pin worse. The later steps work only on endpoints under
the setup margin, and with a margin of 10 ps there were none, so nothing changed. The margin is now 5% of the period
(50 ps at 1 GHz, 58.8 ps at 850 MHz), so the later steps work on every path near the limit. In run 25 the repair
took the global routes from +26.0 ps to +55.1 ps, and the 850 MHz grade in run 26 from -9.2 ps to +100.7 ps.

It costs SLVT cells: in run 25 their share rose from 5.4% to 8.8% in this step, against the 28% allowed, and in
run 26 from 2.1% to 4.6%. Idle power is measured on the sign-off layouts only (below).

Runs 25 and 26: both grades, and the east column's drop
-------------------------------------------------------

Runs 25 and 26 are ``make GRADE=1ghz final`` and ``make final`` on commit ``e98b25c``, each followed by the
sign-off command with every check but lock, coverage and mutants, both at once with four jobs each. The 1 GHz
level had run lock, design, bench, coverage and mutants on the same RTL: every bench run passed at 1.0 ns (the
workload at 7.121 edges per cycle, row latency 10 cycles), and the draw caught 25 of 30 with the five survivors
of release 1.0.1 (6, 14, 16, 24 and 31), each proof stopped at 20 s of processor time as before. The control
draw passed.

=========================  ===================  ===================  ===========================
figure                     run 25, 1 GHz        run 26, 850 MHz      run 16, 850 MHz (1.0.1)
=========================  ===================  ===================  ===========================
``core_clk`` setup, SS     +83.9 ps             +149.3 ps            +63.8 ps
hold, FF                   +4.5 ps              +6.1 ps              +4.3 ps
crossings and bounds       +494.9 ps            +642.7 ps            +578.0 ps
placed cells               48,918               48,267               48,687
SLVT                       8.7%                 4.5%                 4.6%
static drop, VDD           2.06%                1.76%                1.26%
static drop, VSS           1.91%                1.63%                1.18%
power, full load           160 mW               136 mW               135.6 mW
=========================  ===================  ===================  ===========================

Slack, the clocks, the constraint checks, equivalence, crossings, LVS, routing and the drop passed in both. The
drop, though, rose by half in the 850 MHz grade. Its worst points were all in the east bank column, 12.3 mV at
bank 13 against 8.8 mV in the west column::

    VDD  u_core.u_bank_13.u_ram  194.106  158.496  0.687683
    VDD  u_core.u_bank_9.u_ram   194.106   46.176  0.687749

At the core's east edge the column (x = 189.926 to 198.286 µm) lay between two M7 straps of each net, 186.4 and
199.4 µm for VDD, so its banks drew their supply over the M5 straps alone. In release 1.0.1 and in the west
column a strap pair runs over every bank. The floorplan now puts the east column as far east as a pair still
runs over it with 0.5 µm to spare (x = 184.988 µm, commit ``9a6eda3``), which narrows the channel from 63.4 to
58.4 µm. The straps themselves stay as released. Runs 25 and 26 were stopped before DRC and the gate-level
simulations had ended, since their layouts were being replaced.

Runs 27 and 28: the layouts of release 1.1
------------------------------------------

Runs 27 and 28 are ``make GRADE=1ghz final`` and ``make final`` on commit ``9a6eda3``, with sign-off's power,
drop and slack checks and the project's layout and clock checks:

=========================  ===================  ===================  ===========================
figure                     run 27, 1 GHz        run 28, 850 MHz      run 16, 850 MHz (1.0.1)
=========================  ===================  ===================  ===========================
``core_clk`` setup, SS     +116.8 ps            +120.0 ps            +63.8 ps
hold, FF                   +5.1 ps              +5.4 ps              +4.3 ps
crossings and bounds       +505.5 ps            +642.6 ps            +578.0 ps
placed cells               48,856               48,237               48,687
SLVT                       10.9%                2.7%                 4.6%
static drop, VDD           1.48%                1.26%                1.26%
static drop, VSS           1.50%                1.28%                1.18%
power, full load           160.1 mW             136.2 mW             135.6 mW
``core_clk`` skew, SS      51.7 ps              52.3 ps              35.0 ps
=========================  ===================  ===================  ===========================

Both grades meet every figure that was measured. The 1 GHz grade's drop is the plan's estimate (1.49% on VDD),
and with an M7 strap pair over the east column again the 850 MHz grade's VDD drop is release 1.0.1's. Its VSS
drop is 0.10% higher than before: the worst VSS points are now the east column's banks (9.0 mV at bank 13), whose
VSS strap runs 0.5 µm inside their west edge, where in release 1.0.1 it crossed their middle. That is listed in
the README, with the SoC's smaller VSS share in the integration notes. Clock skew at SS rose from 35.0 ps to
52 ps in both grades, within the clock check's 10% of the period and with the port registers within 4.5 ps
(850 MHz) and 22.4 ps (1 GHz) of their mean. The 1 GHz grade's SLVT share, 10.9%, comes mostly from the
global-route repair (6.4% before it); the 850 MHz grade's fell to 2.7%, since its paths meet by a wide margin.

Port skew, DRC, LVS, the gate-level simulations, idle power and the remaining checks are judged by the release
runs of both grades (:doc:`010-release-1.1`).
