Physical flow
=============

``corsica_ldpc`` is placed and routed as one flat block on the seven-layer ASAP7
stack (M1 to M7). The flow is a short Tcl library in ``flow/``, one script for
each stage, driven by ``make``. Each layout stage reads the database of the
stage before it and leaves its own database and DEF in ``build/flow/``. The
tools behind each step, and their versions, are listed in ``tools/README.rst``.

=========================  ============================  ================================
Stage                      Script                        Result
=========================  ============================  ================================
seven-layer stack          ``flow/stack_reduction.tcl``  ``build/flow/platform/``
synthesis                  ``tools/synth.tcl``           ``build/synth/corsica_ldpc.v``
floorplan and scan swap    ``flow/floorplan.tcl``        ``2_floorplan.odb``, ``.def``
power grid                 ``flow/pdn.tcl``              ``3_pdn.odb``, ``.def``
placement and stitching    ``flow/place.tcl``            ``4_place.odb``, ``.def``, ``.v``
clock tree                 ``flow/clock.tcl``            ``5_clock.odb``
routing                    ``flow/route.tcl``            ``6_route.odb``
timing ECO                 ``flow/eco.tcl``              ``7_eco.odb``
=========================  ============================  ================================

``flow/setup.tcl`` is sourced by every layout stage. It reads the libraries of
the slow corner, applies the seven-layer settings and reads the functional
constraints. A stage is run again when the content of one of its inputs changes
(the Makefile keeps a hash of each stage's inputs), so touching a file does not
rebuild anything.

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

The core holds the synthesized cells and the 21 macros at 47% utilization and is
1.25 times as tall as wide. With 7,530 um\ :sup:`2` of cells and 16,715 um\
:sup:`2` of macros, the core is

.. math::

   A = (7530 + 16715) / 0.47 = 51590\ \mathrm{um}^2, \quad
   W = \sqrt{A / 1.25} = 203.1\ \mathrm{um}, \quad H = 1.25\,W = 254.1\ \mathrm{um}

after snapping the width to the site (0.054 um) and the height to the row
(0.270 um). The die adds a margin of 2.16 um on every side, which is a whole
number of rows and of M4 tracks (0.048 um), so that macros placed on the M4
track grid have their pins on track. The script recomputes all of this from the
netlist in every run.

Macros are found by their master and placed from their LEF sizes. Their signal
pins lie on the west edge on M4 in R0, so only R0 and MY (pins east) are used.

==================  ======================  =====  =======================================
Macro               Size (um)               Count  Place
==================  ======================  =====  =======================================
fakeram7_2048x39    20.33 x 166.6           3      side by side in the north-west corner, MY
fakeregfile_64x64   8.36 x 28.0             16     two columns of eight, west MY, east R0
fakeram_256x128     16.72 x 84.0            2      south end of the bank channel, MY and R0
==================  ======================  =====  =======================================

Each macro keeps a halo of 2 um, in which no row is left. The banks of one
column abut, so their halo is on the east and west sides only. Halos may overlap
each other, never another macro. The map macros stand 4 um apart, which leaves
room for the pin vias of the macro to the west.

The bank channel takes the two message macros with their pin channel and a halo
on either side:

.. math::

   2 \times 2 + 2 \times 16.72 + 10 = 47.4\ \mathrm{um}

The bank columns stand on the south edge and are 224 um tall. The region between
the map macros' pin edge and the west bank column holds the sequencer and the
in-flight table. It takes 65% of the width that the macros leave, and the strip
east of the east bank column holds the output unit. The south-west corner below
the map macros holds the input FIFO and the loader.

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

Pins are on M4 on the west and east edges and on M5 on the south edge.

The floorplan stage stops when a macro with its halo leaves the core, turns into
an orientation other than R0 or MY, or overlaps another macro.

Power grid
----------

==========  ==========  ==========  ==========  ================================
Layer       Direction   Width (um)  Pitch (um)  Use
==========  ==========  ==========  ==========  ================================
M1, M2      rails       0.018       0.54        follow the rows
M5          vertical    0.12        5.4         joins rails, M6 and the macros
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

Every scan flop inverts (``QN`` follows ``SI`` inverted in shift), so a chain of
n flops inverts n times. ``scan_en`` gets its buffer tree from the electrical
repair in placement, because the flow leaves it free of case analysis.

Placement
---------

Placement runs a timing-driven global placement at a target density of 0.6,
stitches the chains, places again from there, buffers the ports, repairs slew,
capacitance and fanout, and legalizes. The stage stops on an unconstrained
endpoint and writes the slack at the slow corner, before the clock tree, to
``build/flow/4_place.rpt``.

Constraints in the flow
-----------------------

The flow reads ``constraints/corsica_ldpc.func.sdc``. It sets
``scan_enable_free`` first, which leaves ``scan_en`` without its case analysis
and gives ``scan_en`` and ``scan_in`` input delays. The shift paths then get
hold repair and ``scan_en`` gets its buffer tree. Before the clock tree
``clock_tree_built`` is unset and the port budgets count from the clock pins.
The clock stage sets it and reads the file again, so that the budgets count
from the mean arrival at the registers.

Every stage stops when a constraint names an object that does not exist.

Checks
------

==============================  ===============================================
Command                         What it holds
==============================  ===============================================
``make ci-flow``                synthesis through placement, then both checks below
``make check-floorplan``        utilization, halos, pin sides, macro count and
                                orientation, 12 scan chains, layers up to M7,
                                strap share on M6 and M7
``make check-floorplan-bad``    the same check refuses the bad floorplan in
                                ``tests/cases/floorplan_bad/``
``make equivalence``            placed netlist equal to the RTL, scan held off
``make early``                  sign-off's early checks on the placed DEF
==============================  ===============================================
