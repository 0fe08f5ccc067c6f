Run 1 and 2: sizing the in-flight table
=======================================

The first synthesis of the whole block, at ``ROWS_IN_FLIGHT`` = 3, gave 48,273 cells and 24,012 µm² with macros.
After the floorplan, scan swap, placement and repair, 54,236 cells were placed, 6,236 above the planned 48,000.
The in-flight table and the q buffer are most of the difference, since each holds N × 8 words of wide registers.

We then built the same tree at N = 2. Synthesis gave 41,388 cells and placement 46,481, 1,519 below the plan, so
N = 2 comes nearest to 48,000 and was taken. The cost is the longest row the block accepts: 16 map words instead of
24 (error 9 above that). A row of 64 ones needs eight words, so only rows whose columns crowd a few banks are
affected. The row loop itself loses nothing: the full-size code keeps at most 14 words in flight, and the core's
own runs gave the same cycle counts at N = 2, 3 and 4 on every code tried (the full-size code, the 64/17 and 56/32
mixes and the 33/25 code).

=====================  ============  ============
figure                 N = 3         N = 2
=====================  ============  ============
synthesized cells      48,273        41,388
placed cells           54,236        46,481
cell area (µm²)        8,915         7,407
setup WNS (ps)         +97.2         -13.4
hold WNS (ps)          +18.4         +12.6
=====================  ============  ============

Both runs were made on working trees ahead of commit ``1a95791``, whose loader still changed afterwards. The worst
path of run 2 (``u_core.u_cnu.u_final.message_mag_min[6]``, 13 ps short) is the F3 correction stage, and it met by
98 ps in run 3 on the committed RTL. Placement is sensitive to small netlist changes here, so a single run's
slack in that range is not read as a trend.
