Physical flow
=============

``corsica_ldpc`` is placed and routed as one flat block on the seven-layer ASAP7
stack (M1 to M7). The flow is a short Tcl library in ``flow/``, one script for
each stage, driven by ``make``. Each layout stage reads the database of the
stage before it and leaves its own database and DEF in ``build/flow/``.
The tools behind each step, and their versions, are listed in
``tools/README.rst``.

Both speed grades come from the same scripts. ``make`` builds the 850 MHz grade
into ``build/``, and ``make GRADE=1ghz`` the 1 GHz grade into ``build/1ghz/``,
with the same stage names below that folder. The grade sets only the functional
``core_clk`` period (``CORE_PERIOD_PS``, 1176 or 1000), which the constraints
read, and the sign-off level (``corsica_ldpc`` or ``corsica_ldpc_1ghz``), so
each grade is synthesized, placed and routed for its own period.

=========================  ==============  ==========================================  ==========================================
Stage                      ``make``        Script                                      Result in ``build/``
=========================  ==============  ==========================================  ==========================================
seven-layer stack          ``platform``    ``flow/stack_reduction.tcl``                ``flow/platform/``
synthesis                  ``synth``       ``tools/synth.tcl``                         ``synth/corsica_ldpc.v``
floorplan and scan swap    ``floorplan``   ``flow/floorplan.tcl``, ``flow/scan.tcl``   ``flow/2_floorplan.odb``, ``.def``
power grid                 ``pdn``         ``flow/pdn.tcl``                            ``flow/3_pdn.odb``, ``.def``
placement and stitching    ``place``       ``flow/place.tcl``, ``flow/scan.tcl``       ``flow/4_place.odb``, ``.def``, ``.v``
clock tree                 ``cts``         ``flow/clock.tcl``                          ``flow/5_clock.odb``, ``.def``
routing                    ``route``       ``flow/route.tcl``                          ``flow/6_route.odb``, ``.def``
ECO                        ``eco``         ``flow/eco.tcl``                            ``flow/7_eco.odb``, ``.def``, ``.rpt``
finish                     ``final``       ``flow/finish.tcl``,                        ``flow/6_final.def``, ``.v``, ``.odb``,
                                                                                       ``.gds``
                                           ``scripts/merge_gds.py``
integration views          ``views``       ``flow/views.tcl``,                         ``views/`` (see below)
                                           ``scripts/check_layout.py``
=========================  ==============  ==========================================  ==========================================

``make`` alone stops after placement. ``make final`` runs every stage to the
GDS, the ECO stage included.

``flow/setup.tcl`` is sourced by every layout stage. It reads the libraries of
the slow and fast corners, applies the seven-layer settings and reads the
constraints of both modes. A stage is run again when the content of one of its
inputs changes (the Makefile keeps a hash of each stage's inputs), so touching a
file does not rebuild anything.

Seven-layer stack
-----------------

The product drops M8 and M9, so no tool may see them. At build time
``flow/stack_reduction.tcl`` writes copies of the kit's files into
``build/flow/platform/``:

* the technology LEF without the layers V7, M8, V8, M9, V9 and Pad, and without
  every via and via rule that reaches them (VIA78, VIA89, VIA9Pad, M8_M7, M9_M8,
  Pad_M9);
* the RC settings (``setRC.tcl``) without V7 and V8;
* the routing tracks without M8, M9 and Pad;
* the KLayout technology for the GDS merge, which reads the reduced LEF by its
  absolute path, and its layer properties.

The kit's rule decks stay as they are. ``flow/setup.tcl`` then gives the router
M2 to M7 for signals and M4 to M7 for clock nets. The script is part of the
hand-off and runs alone as ``tclsh flow/stack_reduction.tcl OUT_DIR``.

Synthesis
---------

Synthesis maps to the slow corner (0.63 V, 100 C) of the RVT, LVT and SLVT
flavours, against the functional constraints. Registers keep their RTL names
and polarity. Only flops that have a scan twin are used, since every flop but
the reset synchronizers becomes a scan flop after the floorplan.

Floorplan
---------

The outline is fixed: the die is 202.446 by 251.910 um, and
``scripts/check_floorplan.py`` fails on any other die. The core is
199.422 by 247.590 um from release 1.4 (198.126 by 247.590 um before). It was
derived at RTL freeze so that the core held the synthesized cells and the 21
macros at 47% utilization and was 1.25 times as tall as wide. With the netlist
of run 5, at which the RTL was frozen (6,298 um\ :sup:`2` of cells and 16,715 um\ :sup:`2` of macros), the
core is

.. math::

   A = (6298 + 16715) / 0.47 = 48964\ \mathrm{um}^2, \quad
   W = \sqrt{A / 1.25} = 197.9\ \mathrm{um}, \quad H = 1.25\,W = 247.4\ \mathrm{um}

and 197.910 by 247.320 um after snapping the width to the site (0.054 um) and
the height to the row (0.270 um), which gives a starting utilization of 47.02%
(the outline at freeze in :doc:`../runs/runs`). The die adds a margin of
2.16 um on every side, which is a whole number of rows and of M4 tracks
(0.048 um), so that macros placed on the M4 track grid have their pins on
track. The floorplan of run 8 took the same steps on its netlist and gave the
outline that is now fixed. The script writes the starting utilization of the
current netlist in it to ``2_floorplan.rpt`` (47.02% in run 11). Release 1.4's
in-flight table of 18 words took that to 47.64% in the same core. The west
margin, which with the south margin sets the macros' grid, became 1.728 um, a
whole number of sites and of the M1, M3, M5 and M7 track pitches (0.036, 0.048
and 0.064 um), and the east margin 1.296 um, a whole number of sites. The
wider core gives 47.33%, and 47.44% with the 1 GHz grade's netlist.

Macros are found by their master and placed from their LEF sizes. Their signal
pins lie on the west edge on M4 in R0, so only R0 and MY (pins east) are used.
The map macros' read data pins lie on the lower 68 um of that edge, their write
data above, and address and controls at the top.

==================  ======================  =====  =======================================
Macro               Size (um)               Count  Place
==================  ======================  =====  =======================================
fakeram7_2048x39    20.33 x 166.6           3      side by side in the north-west corner, MY
fakeregfile_64x64   8.36 x 28.0             16     two columns of eight, west MY, east R0
fakeram_256x128     16.72 x 84.0            2      south end of the bank channel, MY and R0
==================  ======================  =====  =======================================

Each macro keeps a halo of 2 um, in which no row is left. The banks of one
column stand 0.08 um apart, so their halo is on the east and west sides only. Halos may overlap
each other, never another macro. The map macros stand 4 um apart, which leaves
room for the pin vias of the macro to the west.

The bank channel takes the two message macros with their pin channel and a halo
on either side:

.. math::

   2 \times 2 + 2 \times 16.72 + 10 = 47.4\ \mathrm{um}

The banks of a column are stacked 28.080 um apart, which is a whole number of
M4 tracks (585) and leaves the wide-metal spacing of M4 (0.072 um) between the
supply pins of neighbours. Every bank then has its pins on track. Before run 4
the banks abutted at 28.0 um, and the router found no pin access on five of the
eight banks of each column. At 28.032 um, the next whole number of tracks,
neighbours broke the M4 spacing (:doc:`../runs/003-first-signoff`).

The bank columns stand on the south edge and are 224.56 um tall. The west
column takes 65% of the width that the map macros and the bank block leave, for
the band between it and the map macros' pin edge. The east column stands as far
east as it can while a pair of M7 supply straps still runs over its banks, at
x = 184.988 um, so the channel between the columns is 58.4 um wide above the
message macros and 13 um east of them. In run 26 the column stood at the core's
east edge, where no M7 strap crossed it, the banks drew their supply over M5
alone, and the worst drop on VDD rose from 1.26% to 1.76%. Until run 17 the
east column stood 20 um further west, with the output unit east of it.

Units are placed by the data flow, with one placement region for each group of
units, found by query. A unit's registers and clock gates are found by their
names, and its logic cells, which synthesis leaves unnamed, as the cells in the
fan-in of its registers that no earlier group took.

============  =========================================  =====================================================
Region        Box                                        Units
============  =========================================  =====================================================
row loop      the channel above the message macros, and  in-flight table, read crossbar, check-node unit, q
              the channel east of them                   buffer, variable-node unit, write crossbar, the banks'
                                                         own registers, message memory logic, output unit
sequencer     between the map macros' pin edge and the   row sequencer
              west bank column, from the map macros'
              south end up
============  =========================================  =====================================================

The in-flight table was first placed with the sequencer, as the plan drew it.
It is read at issue and at write-back, and the two units then sent 3,437 nets
across the west bank column, over which only M6 runs east to west. Global
routing ended 8,143 tracks over capacity, nearly all on M6 over that column
(run 24, :doc:`../runs/009-speed-grade`). In the channel, beside the write-back
it serves, 441 tracks stayed over on the global routes, which detailed routing
cleared. The south-west corner
below the map macros holds the input FIFO and the loader, which place
themselves by the input pins.

Note that the three lowest banks of each column face the back of a message macro
across 2 um. Their pins are reached from M5 and above, which the message macros
leave free.

Rows are cut around the halos, and pieces under 14 um (such as those in the
message pin channel) are dropped, since they would get no tap. Taps and end caps
are TAPCELL_ASAP7_75t_R, 25 um apart.

=======================================================  ======  =================================
Ports                                                    Edge    Stretch
=======================================================  ======  =================================
``s_axis_*``, ``det_clk``, ``det_rst_n``                 west    south of the map macros
``m_axis_*``, ``status_*``                               east    whole edge
``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_*``    south   west of the bank columns
=======================================================  ======  =================================

Pins are on M4 on the west and east edges and on M5 on the south edge. The pin
placer chose the positions within these stretches for release 1.0.1, and since
then they are frozen for the SoC. The placer gives another netlist other
positions (199 of 259 pins moved for the 1 GHz netlist), so the floorplan places
the released map from ``flow/pins.tcl``, which ``scripts/pin_table.py`` wrote
from the 850 MHz floorplan of release 1.0.1, and stops if a port has no pin.
``make compare-abstracts`` holds the 1 GHz grade's abstract to the 850 MHz
grade's, pin by pin and shape by shape, supply pins and outline included.

The floorplan stage stops when a macro with its halo leaves the core, turns into
an orientation other than R0 or MY, or overlaps another macro.

Power grid
----------

==========  ==========  ==========  ==========  ================================
Layer       Direction   Width (um)  Pitch (um)  Use
==========  ==========  ==========  ==========  ================================
M1, M2      rails       0.018       0.54        follow the rows
M5          vertical    0.12        2.7         joins rails, M6 and the macros
M6          horizontal  0.288       8.64        joins M5 and M7
M7          vertical    0.544       12.96       block supply pins
==========  ==========  ==========  ==========  ================================

A strap blocks the tracks within its half width, the wide spacing (0.072 um) and
half a wire of its centre line. A pair of M6 straps so takes about 15 of the
0.064 um tracks, and a pair of M7 straps about 23, which is 11% of either layer
at these pitches. That leaves more than the required three quarters of M6 and
M7 to the crossbar buses. The vias between M6 and M7 use a cut pitch of
0.078 um, since the grid generator otherwise puts the cuts 34 nm apart and the
rule deck wants 45 nm.

The macros' supply pins run across them on M4. The macros block M1 to M4 only,
so the M5 straps pass over them, and vias from M4 to M5 join them to the grid.
The M5 pairs stand 2.7 um apart, so that every LLR bank (8.36 um wide) meets at
least three of them. At 5.4 um some banks met a single VSS strap, and the static
drop on VSS reached 3.04% against the limit of 3%. At 2.7 um the worst rail
drops 1.29% (runs 4 and 5, :doc:`../runs/003-first-signoff`).

The stage stops when a supply pin of any cell is on no net, or on the wrong
one, or when either supply net fails the grid's connectivity check.

Scan
----

``flow/scan.tcl`` holds the two database steps, since the router has no scan
commands.

* After the floorplan every ``DFFHQNxN`` becomes the ``SDFHxN`` of the same
  drive and flavour, which stores the same ``QN``. Its ``SE`` pin and the
  ``SE`` pin of every clock gate go to ``scan_en``. The reset synchronizers'
  flops have an asynchronous reset and no scan twin, and stay out of the chains.
* After the first global placement, the scan flops are sorted by clock domain
  (their clock traced back through buffers and clock gates to ``core_clk`` or
  ``det_clk``), and the 12 chains are shared out between the domains by flop
  count, at least one each. Each domain is cut into strips by x, one a chain,
  and a chain runs up the west half of its strip and back down the east half,
  so that both its ends lie near the scan ports on the south edge.
* No chain ends on a register that samples another domain (the first stages of
  the synchronizers among them). Such a register's output must feed only its
  second stage in functional mode, and a chain's end feeds the scan output.
* The chain output leaves through a buffer beside the last flop.
* After the clock tree, each chain keeps its flops and ports but is walked anew
  one clock leaf at a time: the leaves in nearest-neighbour order from the
  chain's first flop, and the flops of each leaf likewise, with the same rule
  for the chain's end. A shift hop between two flops on one leaf shares the
  whole clock path, and a hop between leaves carries their skew and the derate
  of both branches. Stitched by location alone, the chains changed leaf 7,607
  times and about 4,600 hops missed hold by less than the 15 ps margin then in
  use; walked by leaf they change 1,260 times (:doc:`../runs/006-closure`).

Every scan flop inverts (``QN`` follows ``SI`` inverted in shift), so a chain of
n flops inverts n times. ``scan_en`` gets its buffer tree from the electrical
repair in placement, because the flow leaves it free of case analysis.

Placement
---------

Placement runs a timing-driven global placement at a target density of 0.6,
stitches the chains and places again from there, both within the unit regions.
The regions then come out of the database: the placer and the legalizer keep
every cell outside a group out of a region, and the buffers that repair adds
join no group, so in trials port and repair buffers were taken far from their
nets (a status output at -432 ps in run 23). The later stages move cells only a little,
so the units stay where global placement put them. The stage then buffers the
ports, repairs slew, capacitance and fanout, and legalizes. The stage stops on an unconstrained
endpoint or a loose supply pin. It writes the cell count, area, flavour shares,
utilization and the slack of both modes at both corners, with ideal clocks, to
``build/flow/4_place.rpt``, and the placed netlist without taps to
``4_place.v``, which the equivalence check reads.

Spare cells
-----------

From release 1.2 on, each grade carries spare cells, so that a late change of
function can be made in metal alone. ``flow/spares.tcl`` adds them in the
placement stage, right after the first global placement: the scan chains, the
second placement, legalization, the tree and routing then all see them.

A group holds the cells that a small change of control logic needs, all of
regular threshold voltage at the smallest drive that the flow allows:

===============  =====  ==========================================================
cell             count  use
===============  =====  ==========================================================
INVx1            2      inversions, and the last stage of a rebuilt net
BUFx2            1      a longer wire
NAND2x1          2      decodes
NOR2x1           2      decodes, and a flop's D with a clear
AOI21x1          1      a gate enable with its reset term
OAI21x1          1      an AND-OR term such as a stop condition
XOR2x1           1      a compare or a parity
AOI22x1          1      with the OAI22, the stand-in for a two-input multiplexer
OAI22x1          1
SDFHx1           1      the design's scan flop, stitched into a chain
TIELOx1          1      ties every input of the group, and the flop's D
===============  =====  ==========================================================

A group's logic inputs and its flop's D all sit on the group's tie cell, and
every output is left open. The logic cells and ties are placed, legalized and
then locked, and they are under ``dont_touch``, so no repair resizes, moves or
removes them. The flops are stitched into the chains by location like any other
register, and hang on eight spare clock gates (ICGx2). A gate's test enable is
``scan_en`` and its functional enable the synchronized core reset, as in every
gate of the design, where the reset is ORed with the gate's own condition. The
flops therefore shift with the chains, load their tied D in reset, and take no
clock in functional mode after it. The plan tied the functional enable low, but
then no mode clocks the flops: sign-off's early check on the first layout with
spares found 54 scan outputs and scan inputs behind spare flops untimed in both
modes. The tree builder cannot drive a flop under ``dont_touch``, so the flops
are free during the clock tree stage alone, and kept under ``dont_touch``
before and after it (in a first trial repair had swapped one flop to LVT). The
gates are placed as ICGx2 at regular threshold voltage, and the tree builder
sizes them and picks their flavour like every other gate of the tree: in the
release candidates of runs 39 to 42 they ended as ICGx4 to ICGx8DC, most of them SLVT.

Groups are placed by ``scripts/spare_sites.py`` from the cell centres of the
first placement, with the pins standing in for the port buffers that come
later. It first places 32 groups by logic density (weighted k-means with a
fixed seed, on bins of 2 µm), so that they gather in the row-loop channel, along
the map macros' pin edge and around the loader, where a fix of control logic
is most likely. It then adds groups where a place is still out of reach, each on
the far place that reaches the most others, until no place lies more than
18 µm from a group. The free places of the core, on a 3 µm grid outside the
macros, count for that reach as well as the cells do: in a trial that counted
cells and pins alone, ten repair buffers that came later lay over 20 µm from a
group, up to 44.8 µm (in a gap south of the map macros). The eight gates sit
at the centres of the groups that they clock (k-means on the group sites).

The sizes follow from the reach. A circle of 18 µm covers about 840 µm² when
the circles are packed without gaps, and the core has about 32,600 µm² of
free places outside the macros, so at least 39 groups are needed for the reach
alone. The greedy cover above needs more, and the result in both grades is
about 96 groups, so the flop nearest any cell is under 20 µm away. At 14 cells a
group that is 1,344 cells, and 1,352 with the gates, about 2.7%
of the placed cells, against about 2% in the plan. Their area is 158 µm², 2.0%
of the cell area, and their leakage counts in the idle figure.

``scripts/check_spares.py`` (``make check-spares``, and ``check-spares-final``
on the routed design) counts the spares and their share, checks each group's
cells, masters, ties, locking and the gates' pins, and measures the largest
distance from any other standard cell to the nearest spare flop, which must be
20 µm at most. ``make check-spares-bad`` shows it refusing a group without one
of its cells, an open spare input and a cell 40 µm from every spare flop.

Clock tree
----------

``flow/clock.tcl`` builds one tree for each clock from its port, with BUFx4,
BUFx8 and BUFx12 (RVT) and a BUFx12 at the root. The RTL's clock gates stay in
the trees. The builder gets a skew bound of 40 ps, which keeps it from spending
skew on timing, and a slew aim of 60 ps, which is sign-off's limit for a clock
pin at the typical corner.

The tree is built on wire estimates from the kit's extraction rules, set by the
router's own command in ``tools/estimate_from_extraction.tcl``. From the layer
values alone, which ignore a clock wire setting, the long single wires to the
clock pins of map 0 and bank 8 (which have no rows beside them) came out about
25 ps slower than routed, so the builder balanced those pins early, and
``core_clk`` skew at SS was 52.3 ps (850 MHz) and 51.7 ps (1 GHz) in release
1.1, against 35.0 ps in release 1.0.1 (DR-46).

The 21 SRAM read clock pins (one on each map and message macro, and the read
clock of each LLR bank) stay ordinary leaves of the ``core_clk`` tree. In the
layout of run 5 they arrived at 333 to 370 ps at SS, inside the 333 to 384 ps
spread of all ``core_clk`` sinks, so they were not balanced by hand. The 16 LLR
bank write clocks hang behind a clock inverter on each bank's clock-gate output.
The builder takes the inverter's input as a sink and builds nothing after it,
so the inverter sits one buffer level above the bank's write registers and the
write clock comes early against them, which the half-cycle write paths absorb.
The inverters join no unit region, so global placement left them up to 146 µm
from their banks (release 1.1), and the stage puts each back beside its bank's
write clock pin before the tree is built. Repair may resize the inverter.

Once the trees stand, the constraints are read again with propagated clocks
(see below), and timing is repaired in both modes (func and shift) at the slow
and fast corners. Routing repeats the repair on its global routes.

=================  ===============================  ============  ===========
Stage              Slew, capacitance, fanout        Setup margin  Hold margin
=================  ===============================  ============  ===========
clock tree         before setup repair, and again   20 ps         0
                   after hold repair with 10%
routing            before and after setup repair,   5% of the     no repair
                   both with 10%                    period
ECO                on extracted wires               0             2 ps
=================  ===============================  ============  ===========

Slew and capacitance are repaired again after hold repair because a hold buffer
can be too weak for the wire it drives. In run 4 one such buffer missed the
slew limit (0.349 ns against 0.32 ns). Hold is repaired to the constraints
alone at the tree, whose 10 ps of hold uncertainty is the margin, and then only
once the wires are extracted, in the ECO. Hold repair uses the kit's delay cells
(``HB1xp67`` to ``HB4xp67``), which the platform's rule against fractional-drive
cells would bar, so that one cell takes the place of a string of buffers. Only
hold repair may use them (``repair_hold`` in ``flow/setup.tcl``): left free in
every stage, they were taken by placement as ordinary buffers, 668 of them in
run 10. With
a 15 ps margin at the tree and 5 ps on the global routes, and the chains in
location order, run 8 had 7,226 hold buffers; run 11 has 1,391 hold cells. The
stage then
legalizes, checks supplies and endpoints, and writes ``5_clock.rpt`` and the
latency and skew of both clocks to ``5_clock_latency.rpt``.

Routing
-------

``flow/route.tcl`` routes signals on M2 to M7 and clock nets on M4 to M7. It
repairs setup, slew and load on the global routes, and leaves hold to the ECO.
Setup repair there aims at 5% of the period (50 ps at 1 GHz, 58.8 ps at
850 MHz). Its first step sizes every cell at once and is taken back whole if the
worst endpoint gets worse, and only endpoints under the margin get the later
steps. With the 10 ps margin used until run 17, a layout that already met by
more than that kept no change: run 11 started at +34.7 ps, and the first step
took it to +29.7 ps at a bank write pin and was taken back, while in run 8 the
same step gained (+42.5 ps to +128.9 ps, 342 cells resized) and was kept.
Hold is left to the ECO:
repaired here, hold was padded against wires that detailed routing did not
bring: run 9 added 857 buffers there for one endpoint that missed hold, and
its ECO 268 more, where run 10, from the same tree-stage database, needed 727
in the ECO alone. Global
routing writes its congestion to ``6_route_congestion.rpt``. In run 5 one gcell
edge on M6 stayed one track over, and detailed routing ended without a
violation.

Fill goes in after the repair on the global routes and before detailed routing,
so that the router sees every cell. The fill cells are DECAPx10, DECAPx4,
DECAPx2, DECAPx1, FILLER and FILLERxp5 in all three flavours, because a gap is
filled in the flavour of the cells beside it. In run 4 fill first stopped for
want of LVT fillers.

Before and after the repair, the stage writes the worst setup slack and the
failing endpoints of each path class of the row loop, the ports, the crossings
and the reset bound (``flow/path_classes.tcl``) to
``6_global_route_classes.rpt`` and ``6_global_route_repaired_classes.rpt``, and
saves the repaired global-route database (``6_global_route.odb``). The ECO
stage writes the same table on extracted wires to ``7_eco_classes.rpt``.

Detailed routing writes its violations to ``6_route_drc.rpt``. Antennas and
supplies are checked, and the database and DEF are saved before extraction. The
stage then extracts parasitics with the kit's rules and writes the slack of both
modes at both corners, the router's violation count and the wire length of each
layer to ``6_route.rpt``.

ECO
---

``flow/eco.tcl`` runs on the routed database. It extracts the wires with the
kit's rules and reads setup and hold slack in both modes at both corners, and
the slew, capacitance and fanout violations. If everything meets, with hold
slack of at least 2 ps, it saves the database unchanged and writes ``changes
none``. Otherwise it takes the fill out, repairs slew and load, setup and then
hold (2 ps margin), legalizes, removes the wires of every net that touches an
added, moved or resized cell, routes again incrementally, fills and extracts
again. ``7_eco.rpt`` gives the figures before and after and the cells added,
changed and removed. The 2 ps margin covers the difference between the flow's
extraction and sign-off's, which read hold 1.1 ps apart on run 8's layout.

In run 11 the ECO found hold at +0.4 ps in shift and +1.9 ps in func at FF,
below its margin, added 453 delay cells, changed 27, rerouted 946 nets without
a router violation, and left hold at +4.3 ps at FF with setup unchanged
(+43.7 ps at SS on the flow's extraction). In runs 27 and 28 it added 780 and
530 cells and left hold at +5.1 ps and +6.0 ps at FF on the flow's extraction.
When nothing needs repair the stage saves the database as it is; in the first
1 GHz layout that branch ended the script with an error, since a script
cannot return outside a procedure, and it now exits cleanly.

Finish
------

``flow/finish.tcl`` writes the final DEF (``6_final.def``), the netlist without
taps, fill and decap (``6_final.v``) and the final database (``6_final.odb``)
from the ECO's database. The scan shift simulation reads that netlist, whose
chain order the clock-tree stage set.
``scripts/merge_gds.py`` then builds ``6_final.gds`` in KLayout. It reads the
DEF with the seven-layer technology that the stack reduction wrote, and takes
the layout of every standard cell from the kit's GDS of its flavour. The three
SRAM masters have no GDS in the kit and stay empty abstracts. Any other cell
without a layout, or a second top cell, stops the merge. Pins are written on
datatype 251 of their metal (the M4 pins on 40/251, for example), which is the
kit's pin datatype and the one that sign-off reads.

Metal-only ECO (releases 1.2.1 and 1.2.2)
-----------------------------------------

Release 1.2.1 adds the run-to-limit mode (:doc:`interface`, *Mode packet*) in
metal alone, and release 1.2.2 makes the same change on the lower seven masks:
V1, M1, V2, M2, V3, M3 and M4 change, and V4, M5, V5, M6, V6 and M7 stay as the
base drew them. The frozen design's RTL and scripts stay as they are, so ``make
final`` rebuilds each grade's release 1.2 database, and ``make eco-layout`` runs
the stage, ``eco/stage.sh``, on ``build/flow/6_final.odb`` (``build/1ghz/`` for
the 1 GHz grade) and writes ``build/eco/flow/eco.odb``, ``.def``, ``.v`` and
``eco.rpt``; ``make eco-final`` adds the merged GDS. The RTL change is
``eco/run_to_limit.patch`` on a copy (:doc:`verification`, *Run-to-limit
stepping*), and ``make eco-synth`` synthesizes that copy for the grade's period.
That netlist is the ECO level's ``files.synth``, which sign-off's ``equiv`` and
``gatesim`` compare with the ECO'd layout.

The logic
~~~~~~~~~

The stage finds the four hook nets by name (``make hooks``) and the registers
``beat_data[0..3]``, ``beat_data[16]`` and the core reset synchronizer by their
RTL names, and stops if one is missing. It then builds, from the nearest free
spares (a spare is free while its inputs sit on its group's tie and its output
drives nothing):

=======================  ======================================================  ===============
net                      logic (QN is a register's complement)                   spares
=======================  ======================================================  ===============
type 5 decode            NOR2(QN0, QN2), INV, NAND2(QN1, QN3), NOR2 of the two   NOR2, INV,
                                                                                 NAND2, NOR2
``header_applies``       the old term moves to a net of its own;                 NOR2, INV
                         INV(NOR2(old term, type 5)) drives the hook net
mode register            a spare flop; D = NOR2(reset, QN16)                     flop, NOR2
its gate's enable        INV(AOI21(``header_go``, type 5, reset)), in place of   AOI21, INV
                         the reset alone
``decode_stop``          the old decision moves to a net of its own;             OAI21, INV
                         INV(OAI21(mode QN, ``last_iteration``, old decision))
                         drives the hook net
=======================  ======================================================  ===============

So the stop decision becomes ``(converged OR last) AND (NOT mode OR last)``,
which is ``(converged AND NOT mode) OR last``. The mode register resets as the
RTL's does, since its gate opens in reset and its D is then 0 (DR-42). The
gate's other spare flops load their tied D with it. The reset comes from the
buffer of the core reset's tree nearest the loader, traced through repair's
buffers and inverter pairs.

Release 1.2.2 takes the same spares as release 1.2.1, the nearest free one of
each kind as the crow flies, so that the two steppings differ in their wires
alone.

Routing on M4 and below (release 1.2.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2.1 destroyed the changed nets' wires and let the router route them
again on the whole block; the router took any layer from M2 to M7, moved some
neighbours, and every metal and via mask changed (run 48 and DR-50). Run 48's
trials showed that neither guides nor a lower top layer hold it there: the
router's repair passes leave a net's guides, and a lower top layer on a routed
block tears up every net that has wire above it. Release 1.2.2 therefore routes
the changed nets in a design of their own, in which nothing else can move and
nothing lies above M4. ``eco/stage.sh`` runs five steps:

1. ``eco/run_to_limit.tcl`` makes the edits on the final database, as in
   release 1.2.1, and writes them as ``eco_edit.def`` with every net's wires as
   the base drew them. It lists the changed nets (every net that gains or loses
   a pin, and the new nets) with the boxes of their pins, and the pins that
   each one lost, in ``eco_nets.txt``.
2. ``scripts/eco_scratch.py scratch`` writes the scratch design,
   ``eco_scratch.def``. Every net that is not changed becomes special wiring
   with exactly its shapes, which the router sees as fixed metal of that net:
   it neither routes nor moves it, and keeps its spacing to it. A changed net
   keeps its wires, less those that served a pin it lost: the cut is made at
   the lowest level, the via or pad on that pin, and each piece of wire on M4
   or below that then ends in the open is pruned, one piece after another.
   What the net has above M4 (its V4 vias and everything on M5 to M7) leaves
   the scratch design; each V4 via stands there as its M4 landing pad, and
   each landing pad is a pin of the net, so that the router joins the new
   wiring to the old route there and keeps it joined. Where the route above M4
   joins pieces of the net that are apart on M4 and below, only the piece
   nearest each new pin is given to the router, as a net of its own, and the
   other pieces are held with the rest, so that the router does not join
   pieces that the route above M4 already joins. A piece that has no pin left
   but lands wires from above M4 is what the cut left of a route to a pin that
   went: it takes the nearest new pin first, so that the route joins the held
   wires again. A net that only lost pins is held whole.
3. ``eco/route_lower.tcl`` routes the scratch design globally and in detail
   with M2 as the lowest and M4 as the highest routing layer. Nothing of the
   scratch design's own wiring lies above M4, so the router has no net to tear
   up, and its repair passes have no layer above M4 to go to. A changed net
   that keeps a violation, or a wiring fault (an open, a dead end, a ring), is
   one that does not route on M4 and below: the stage stops there and does not
   let it climb.
4. ``scripts/eco_scratch.py splice`` writes each changed net's new wiring into
   ``eco_edit.def`` (as ``eco_spliced.def``), together with its pieces that
   were held and its own wires above M4, unchanged; the landing pads go, since
   the V4 vias draw them again. Where the router met a pad away from its
   centre, or passed across it, a short M4 wire inside the pad's own metal
   joins the via's point. The splice fails if a changed net has any shape above
   M4, or a pad that no new wire meets.
5. ``eco/write_back.tcl`` reads the spliced DEF, checks the rules as the router
   checks them, antennas, the wiring (opens, dead ends, rings), supplies and
   placement, and writes ``eco.odb``, ``eco.def`` and ``eco.v`` with the slack
   of every scene in ``eco.rpt``. It routes and moves nothing, and stops on any
   fault.

A net cut by the ECO (``header_applies`` and ``decode_stop``, whose old driver
moves to a net of its own) keeps its route to its loads: the cut is at the old
driver's pin, the bottom of its via stack, and the new driver joins the old
route on M4 or below. The nets that only gain a pin keep their wires and gain a
branch; the router splits a wire where the branch joins it, and may move a few
short pieces on M4 and below to make way. The core reset's net loses the spare
gate's enable: the stack down to that pin goes, and the rest stays. Where the
held wires above M4 reached that pin, they would end in the open, so such a
spare is avoided in the next try.

Where the changed nets do not route on M4 and below, for instance because the
spares sit where M2 to M4 are full, the stage runs again without the groups of
the spares that the stage took on those nets, and takes the next free spares
of other groups. A violation on a held piece of a changed net, and a dead end
that the write-back finds where a spare's pin left a net, send the stage round
again without that spare. It makes five tries at most and never lets a net
climb. On release 1.4's bases the 850 MHz grade's ECO took one try and the
1 GHz grade's two, without ``spare_gate2``. ``make
eco-boxed-spares`` shows it: with M2 to M4 barred over the cells of group 28 in
the scratch design, the stage takes spares of other groups and keeps to M4.
A whole group goes out on one violation, which can drop spares that would have
served; the choice of the next spare is by straight distance, not by the
length of its route.

No cell is added, removed, moved, resized or swapped, which sign-off's
``frozen`` check judges against the release 1.2 DEF with ``base_layers``,
``pins`` and ``outline`` kept (``signoff/corsica_ldpc_eco1.toml``) and, from
release 1.2.2, V4 to M7 held (the locked limits' ``[frozen]`` layers). Timing
after the ECO is mended only with other spares and routing, so the stage runs no
repair. ``make eco-layers`` (``scripts/eco_layers.py --expect
M1,V1,M2,V2,M3,V3,M4 --lengths``) compares the ECO'd DEF with the rebuilt base
shape by shape, fails when a layer from V4 up changes, and gives each changed
net's wire length on each metal. ``make eco-stage-bad`` shows the stage's own
checks refusing a changed net with a wire on M5 and a result with an open.

The ECO level's own checks, after sign-off (``make signoff-eco``): the new case
and the regression on the patched RTL, ``make hooks``, the spares in use and the
reach of the free ones (``make eco-spares``, ``scripts/check_spares.py --eco``,
which fails on a design with no spare in use), the changed layers, the clock
check on the ECO'd DEF, idle power, scan shift through every chain of the ECO'd
netlist, the four-state reset simulation of the patched RTL, and the views
compared with the base's (``make eco-compare-views``: the abstract must be
equal, and the timing models are compared arc by arc). The mutant proofs run on
the patched RTL with ``make eco-mutant-proofs``.

Integration views
-----------------

``make views`` builds every hand-off view into ``build/views/`` from the final
database, and :doc:`integration` describes each one for the SoC. The merged
GDS is copied there and held to the seven-layer stack by
``scripts/check_layout.py``. Each of SS, TT and FF then runs in a session of its
own, because with several corners loaded the fast model takes the slow corner's
delays. Each session extracts its own SPEF with the kit's rules and writes its
timing model from the functional constraints without the input drivers, since
the model would otherwise count the driver of the clock port into every arc.
The SS session also writes the abstract LEF, the netlist with and without
supply pins, the constraints of both modes as the timer resolved them, and
``MANIFEST.txt``, which lists every view with its generator and caveats and
names the stack-reduction script.

Constraints in the flow
-----------------------

Every layout stage times both modes, as sign-off does. The functional mode
comes from ``constraints/corsica_ldpc.func.sdc`` and is timed at the slow and
fast corners. The shift mode comes from ``constraints/corsica_ldpc.shift.sdc``
and has two scenes of its own (``shift_slow``, ``shift_fast``), so that hold
from the scan inputs and along the chains is repaired too. Run 4 had timed the
functional mode only, and missed hold in shift by 76 ps from ``scan_in[6]``.

For the functional mode the flow sets ``scan_enable_free``, which leaves
``scan_en`` without its case analysis and gives ``scan_en`` and ``scan_in``
input delays, so that ``scan_en`` gets its buffer tree from the electrical
repair. Before the clock tree ``clock_tree_built`` is unset and the port
budgets count from the clock pins. The clock stage sets it and reads both files
again, so that clocks are propagated and the budgets count from the mean
arrival at the registers. Routing and finish set it before they open their
database.

Every stage stops when a constraint names an object that does not exist.

Checks
------

Sign-off does not measure every target of the plan, so the project holds the
rest with checks of its own. They read the files of the last build.

The figures are the 850 MHz grade's on the layout of commit ``9a6eda3`` (run 28), with the 1 GHz grade's
(run 27) where they differ.

==========================  ======================  ==========================================  ==============================
Command                     Reads                   Holds                                       Run 28 (run 27)
==========================  ======================  ==========================================  ==============================
``make check-floorplan``    ``4_place.def``,        the fixed die, starting utilization 47%     pass
                            floorplan report        and aspect 1.25, 21 macros in R0 or MY
                                                    with their pins towards the sequencer,
                                                    halos clear and in the core, port sides,
                                                    routing layers up to M7, straps within 25%
                                                    of M6 and M7, 12 chains, each in one clock
                                                    domain
``make check-layout``       ``6_final.def``,        nothing above M7 in the DEF and the GDS,    SLVT 2.7% (10.9%),
                            ``6_final.gds``         SLVT at most 28% of cells, placed           utilization 50.1% (50.2%)
                                                    utilization at most 60%
``make check-clocks``       ``6_final.def`` at SS,  for each clock, skew at most 10% and        SS: ``core_clk`` 334 to 386 ps,
                            TT and FF               latest arrival at most 50% of the period    skew 52.3 ps (368 to 420 ps,
                                                                                                51.7 ps); ``det_clk`` skew
                                                                                                5.8 ps (5.0 ps)
``make scan-shift``         ``6_final.v``           a pattern shifts through each of the 12     pass, 10,502 flops
                                                    chains
``make reset-x``            RTL                     no control output unknown after reset, in   pass
                                                    four states
``make idle-power``         sign-off's power over   idle standard-cell power at most 15% of     1.09 against 15.33 mW, 7.1%
                                                                                                (1.35 against 18.46 mW, 7.3%;
                                                                                                runs 29 and 30)
                            two workload windows    full load
``make table-check``        the Φ, Ψ and Θ tables   mutants 6, 31 and 16 change no corrected    pass
                            in the RTL              magnitude
``make rate-probes``        the bench at the        the one-iteration probes pass, each at      6.741, 6.734, 6.639, 6.731,
                            grade's period          least 6.5 edges per cycle                   6.729 at 850 MHz; at 1 GHz
                                                                                                6.579, 6.571, 6.481 (missed),
                                                                                                6.568, 6.566
``make compare-abstracts``  both grades'            outline and every pin, layer and shape      equal, 261 pins, 529 shapes
                            abstracts               equal (1 GHz grade only)
``make feed-points-check``  ``6_final.def``,        sign-off's feed points of the static drop   pass, 90 points a net (80 in
                            ``signoff/feed_*``      are the strap ends on the die's edges       the derivative; runs 78 and 80)
==========================  ======================  ==========================================  ==============================

Note that the 60% placed utilization of ``check-layout`` is the flow's own
budget, not a target of the specification, and so are the skew and insertion
budgets of ``check-clocks``. The utilization counts cells, taps and macros over
the core. The clock check measures the rising edge at every register and SRAM
clock pin, clock gates aside, on extracted wires. It also reports how far the
port registers lie from the mean arrival, which sign-off holds to 5% of the
period or 30 ps (run 28 at SS: 4.5 ps on ``core_clk``, 3.5 ps on ``det_clk``; run 27: 22.4 ps and 2.7 ps).
The scan shift simulation runs the final netlist with the kit's cell models. The
idle check runs sign-off's power check again over the workload's idle window
(``idle_start_ns`` to ``idle_end_ns``) and compares it with the full-load window
of the last full sign-off run in ``build/signoff/full``. Standard-cell power is
the total less the macros' share. Figures of run 11 are from
:doc:`../runs/006-closure`.

Each check has a ``-bad`` target (``make check-floorplan-bad`` and so on), which
runs it on a bad case and passes only when the check refuses that case:

==========================  ======================================================
Target                      Bad case
==========================  ======================================================
``check-floorplan-bad``     ``tests/cases/floorplan_bad/``: wrong die and utilization,
                            turned and misplaced macros, M8, mixed chains
``check-layout-bad``        ``tests/cases/layout_bad/``: M8 in DEF and GDS, 75%
                            SLVT, an overfull core
``check-clocks-bad``        ``tests/cases/clock_bad/``: a tree with 303 ps skew
``scan-shift-bad``          ``tests/cases/scan_chain_break.txt``: chain 4 skips a
                            flop, and the simulation must name chain 4 alone
``reset-x-bad``             ``tests/cases/reset_x_bad.patch``: the register
                            behind ``status_converged`` loses its reset
``idle-power-bad``          ``tests/cases/idle_power_bad/``: an idle window at
                            31% of full load
``table-check-bad``         ``tests/cases/table_check_bad.patch``: one Ψ entry
                            changed, which makes all three mutants visible
==========================  ======================================================

``make checks`` runs all twelve.

Continuous integration
----------------------

==============================  ===============================================
Command                         What it holds
==============================  ===============================================
``make ci``                     the model's tests and the tests of the ECO's
                                scratch design and splice
                                (``tests/test_eco_scratch.py``), ``table-check``
                                and its bad case, then for each grade sign-off's
                                function checks (the mutant draw and coverage on
                                the 850 MHz level), ``ci-flow``, ``equivalence``
                                and ``early``, and for each ECO level
                                ``eco-source``, ``eco-cases`` and its bad case,
                                ``eco-regression``, sign-off's function checks
                                and ``eco-early``
``make ci-flow``                synthesis through placement, then
                                ``check-floorplan`` and ``check-floorplan-bad``
``make equivalence``            placed netlist equal to the RTL, scan held off
``make early``                  sign-off's early checks on the placed DEF
==============================  ===============================================

Sign-off
--------

``make signoff`` builds every stage that is out of date up to the merged GDS
(from a clean checkout, all of them), runs the sign-off command on
``signoff/corsica_ldpc.toml`` with ``--record`` into ``build/signoff/full``,
then ``make checks`` and ``make views``. ``make signoff GRADE=1ghz`` does the
same for the 1 GHz grade, on ``signoff/corsica_ldpc_1ghz.toml`` into
``build/1ghz/signoff/full``, and its checks also compare its abstract with the
850 MHz grade's (``compare-abstracts`` and its bad case, which build the
850 MHz views if they are missing). Both levels record their figures in
``runs/signoff.csv``, by level name. It goes on after a failure, so that
every check gives its figure, and fails if any of them failed. The power check
of the sign-off run uses the workload's full-load window (``load_start_ns`` to
``load_end_ns``), which the idle check compares against.

Targets
-------

Every target builds the 850 MHz grade, with ``GRADE=1ghz`` the 1 GHz grade, and with ``GRADE=compact`` the
compact derivative of release 1.3, from the same scripts. Each grade keeps its patched copy and ECO runs in its own
folder (``build/eco/``, ``build/1ghz/eco/``, ``build/compact/eco/``), so the grades can run side by side. The
derivative synthesizes its own patched copy, takes ``flow/floorplan_compact.tcl`` and ``flow/pins_compact.tcl``
(made by ``make pins-compact``) in place of the released floorplan and pin map, and has no ECO level: its
``make signoff`` stops after the base level's checks and views. Its checks add ``eco-regression``,
``eco-mutant-proofs`` and ``reset-mode-x`` to the base's, and leave out the hooks.

- Stages: ``make synth``, ``floorplan``, ``pdn``, ``place``, ``cts``, ``route``, ``eco`` (the timing ECO of the
  base), ``final`` (the merged GDS), and for the ECO level ``eco-source`` (the patched copy), ``eco-synth`` (the
  patched RTL for the grade's period), ``eco-layout`` (the metal-only ECO stage on the grade's final database) and
  ``eco-final`` (with the GDS).
- Sign-off: ``make signoff`` (base level, its checks and views, then ``signoff-eco``), ``signoff-eco``, ``early``,
  ``eco-early``, ``equivalence``.
- The base's checks (``make checks``): ``check-floorplan``, ``check-layout``, ``check-clocks``, ``check-spares``,
  ``check-spares-final``, ``feed-points-check``, ``hooks``, ``scan-shift``, ``reset-x``, ``idle-power``,
  ``table-check``, each with its bad case, ``rate-probes`` at the grade's period, and with the 850 MHz grade
  ``mutant-proofs``, with the 1 GHz grade ``compare-abstracts``.
- The ECO level's checks (``ECO_CHECKS`` in the Makefile): ``eco-cases``, ``eco-model-tests``,
  ``eco-regression``, ``eco-spares``, ``eco-layers``, ``eco-stage-bad``, ``eco-boxed-spares``, ``eco-net-timing``
  (with ``ECO_REFERENCE=`` another ECO database to compare with), ``eco-clocks``, ``eco-idle-power``,
  ``eco-scan-shift``, ``eco-reset-x``, ``eco-mode-reset-bad`` and, after its views, ``eco-compare-views``, each
  with its bad case where it compares; ``eco-mutant-proofs`` runs by hand, since the proofs take far more than
  five minutes.
- Views and pictures: ``make views`` (both levels), ``base-views``, ``eco-views``, ``picture``, ``eco-picture``,
  ``stage-report``.
