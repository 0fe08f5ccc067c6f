Design review
=============

The plan was reviewed once before any design work, by reviewers who had no part in it and were given only the
requirements and the plan. Each looked for one kind of failure across the whole design (ordinary operation;
limits, errors and mode changes; budgets), worked concrete cases through it, and reported only faults it could
show. The plan was then fixed. The table keeps each finding, the fix and the test or run that covers it. Rows
after DR-10 are faults found later. DR-13 to DR-17 come from a second review of the plan, by reading alone, and DR-18 to
DR-21 from fresh reviews of the changes made for them. DR-22 to DR-27 were found while taking the block to
sign-off and hand-off, from the layout reports and the views, and DR-28 while settling the mutant draw. DR-29 to
DR-33 come from a review of the 1 GHz speed grade's plan by a reviewer who had no part in it, and DR-34 to DR-38
were found while building that grade. DR-39 to DR-43 come from a review of the plan for spare cells and the
metal-only ECO (releases 1.2 and 1.2.1), and DR-44 to DR-51 were found while building them. DR-52 to DR-58 were
found while building release 1.2.2, the same stepping on the lower seven masks. DR-59 to DR-62 come from a review
of the plan for the compact derivative (release 1.3), and DR-63 to DR-70 from a review of its floorplan and first
trials (runs 62 and 63) by a reviewer who had no part in them. DR-71 to DR-77 come from a review of release 1.4's
changes (the in-flight table of 18 words and the input FIFO's reset handshake) by a reviewer who had no part in
them.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - high
     - A row of 64 ones (eight words) followed by rows of 17 ones (three words). Write-back runs one word a cycle
       in issue order, so the short row's first write came 16 cycles after its last map word, and with fixed W1
       offsets the two rows' words collided and took the wrong message.
     - The sequencer holds a row's last word until the previous row's write-back will be done when this row
       reaches W1. Finished rows' messages wait in a two-entry queue. RTL assertions bound every row's latency
       at 13 cycles.
     - bench run ``test=irregular`` (rows alternating 64 and 17 ones, then 56 and 32) against the model, with the
       latency assertions on
   * - DR-2
     - high
     - With one row per map word, a legal code of 448 rows of 33 ones and 64 rows of 25 ones needs 2,496 words
       against 2,048 addresses, and a 2,497-beat map packet wrapped the address over the first rows.
     - A map word may end one row and start the next (row-end flag and lane), with two row contexts in C3. The
       loader rejects more than 2,048 words. The firmware packing is part of the reference model.
     - bench run ``test=packing`` (the 33/25 code packed across rows, and a 2,049-word map rejected with error 2);
       the workload on the bank-balanced full-size code
   * - DR-3
     - high
     - A reset of one domain alone. Two-flop synchronizers reset the FIFO halves at different times, so a
       detector reset could leave a jumped Gray pointer that delivers stale beats, a core reset let ``s_axis``
       accept beats that were then lost, and a core reset mid-packet left the rest of the packet parsed as a
       header.
     - Both raw resets feed each FIFO half's own reset synchronizer. Push, pop and ``s_axis_tready`` are gated by
       the asserted reset, and each half's release waits for the other's. A detector-side framing flag drops the
       rest of an interrupted packet up to ``tlast``.
     - bench runs ``test=reset_detector`` and ``test=reset_core`` (each reset alone in mid-packet at several phases,
       handshakes checked against the reset state, an access in the first cycle after each release)
   * - DR-4
     - high
     - Synchronous reset behind idle clock gates. At power-up with no codeword the read-out and in-flight slot
       registers got no clock edge, so ``m_axis_tvalid`` stayed unknown and random slot bits stalled the first
       word for ever. A core reset in mid-decode left slots occupied.
     - Every clock-gate enable is ORed with its domain's synchronized reset.
     - the four-state power-up simulation (no control output unknown after reset); bench run ``test=core_reset``
       (core reset in mid-decode, reload, and a codeword that reuses the columns that were in flight)
   * - DR-5
     - high
     - The write crossbar had no record of which lane went to which bank, so a word whose lanes were not in bank
       order wrote new LLRs into the wrong columns.
     - The q buffer keeps each lane's bank number with its q.
     - bench run ``test=lanes`` (map words with lanes out of bank order, compared with the model)
   * - DR-6
     - high
     - The sign-change flag needs the sign of λ as read. With only q and u_new at W1, a column going from +2 to
       -2 was not flagged, and decoding could stop as converged on a word that fails parity.
     - The q buffer keeps the sign of λ as read at R.
     - bench run ``test=sign_change`` (the directed case); in every run the bench checks that
       ``status_converged`` implies every row's parity holds on the output bits
   * - DR-7
     - medium
     - Malformed tables. A last word without a row end, or a row of 72 ones, passed the checks and hung the drain
       or overflowed the 64-bit sign pattern; a column repeated in two words of one row stalled on its own slot
       for ever.
     - The loader checks row lengths (17 to 64), the number of row ends, the last word and the map length. A
       hazard match against the head word's own row is a table error that abandons the codeword.
     - bench run ``test=malformed`` (each malformed table followed by a good codeword, expecting its error code
       and no hang)
   * - DR-8
     - medium
     - Counted from the in-flight compare of a row's last word to the compare that sees its write released, two
       separate read stages left no spare stage in the 13-cycle bound.
     - Bank read, lane select and read crossbar form one stage. The first write comes 10 cycles after the last
       issue, compare to compare 11 cycles, leaving two stages for closure.
     - placed timing of the R stage at the slow corner (runs/); the workload's ``row_latency_cycles`` figure and
       the RTL assertions
   * - DR-9
     - medium
     - The plan's rate of 7.9 edges per cycle left out the serialized load and read-out. A clean codeword that
       ends after one iteration reaches about 6.57 edges per cycle, within 1% of the target.
     - The read-out overlaps the next load, and the rate counts load and read-out over back-to-back codewords.
     - bench run ``test=workload`` (four or more back-to-back full-size codewords, some ending after one
       iteration, printing ``edges_per_cycle``)
   * - DR-10
     - high
     - A column of eight LLR banks is 224 µm tall, and message macros below it added 84 µm, 308 µm against a
       250 µm die. A macro below the check-node unit could not face it with its pins on a vertical edge.
     - The message macros stand at the south end of the channel between the bank columns, MY and R0, pins facing
       each other. The floorplan script derives positions from LEF sizes and checks the fit with halos.
     - the flow's illegal-macro check and ``scripts/check_floorplan.py`` in CI; ``signoff run --early`` on the
       placed design
   * - DR-11
     - high
     - Found in implementation. A word that ends row r and starts row r+1 holds, in a lane of row r+1, a column
       that row r also uses. The plan compares the queue head with the in-flight slots but not with itself, so the
       word waits for ever on its own row.
     - The sequencer issues such a word in two halves when only its upper lanes are held: the ending row's lanes
       as a row-end word, then the rest as the next row's first word. A fresh review of the change worked
       through the 13-cycle bound, the hold rule, the in-flight capacity, the old-message read, the check-node
       unit's row contexts, edge numbering, repeated columns in a split word and the iteration drain, and
       simulated 740 random codes of small width against the model, with no fault shown.
     - bench run ``test=packing`` (the 33/25 code, which splits words) and the random split-word codes of the
       core's review runs
   * - DR-12
     - low
     - Found in review of the message arbitration. A read that meets a waiting write on one message macro was to
       be refused, but that case cannot occur, so the refusal logic could never act and no test could reach it.
     - The refusal was removed, and an RTL assertion checks in every run that a read never meets a waiting write.
     - the assertion in ``ldpc_msg_mem``, on in every bench run
   * - DR-13
     - high
     - Columns 0 and 16 share bank 0 and address 0 in lanes 0 and 1. The in-flight compare looks at column[11:4],
       so a read of column 16 could meet the write of column 0 at one edge, and a two-port register file leaves
       the read data undefined then. The project's own macro model returned the old word, so every test passed.
     - First a one-cycle hold of the head on such a meeting, which cost 2 to 4.5% on irregular codes. Now the
       banks' write port runs on the falling edge (DR-21), half a cycle from every read. The macro model returns
       unknown data for a read and a write of one address at one instant, and the bank wrapper asserts against
       it.
     - the assertion in ``ldpc_llr_bank``, on in every bench run (it fired in ``test=dense`` before the fix); bench
       run ``test=lanes``, whose last code makes neighbouring rows read and write one bank address several
       hundred times
   * - DR-14
     - high
     - A core reset alone, just before a ``det_clk`` edge at a packet's last beat. The raw reset gated
       ``s_axis_tready`` and the push directly, so both changed inside the setup window of running ``det_clk``
       flops, and the detector and the framing flag could disagree on the transfer and drop the next packet.
       A detector reset changed the loader's pop in the same way. Zero-delay simulation passed.
     - Each half of the input FIFO takes only its own domain's reset. The other reset arrives through a two-flop
       synchronizer, and a held clear request and acknowledge decide when the detector half clears its pointer.
     - the bench's clock-edge check on every output, in every run (it failed in ``test=reset_core`` before the
       fix, ``s_axis_tready`` changing 137 ps after a ``det_clk`` edge); ``test=reset_core``, core resets 1 ps
       before the edge that takes a map, an LLR and a code packet's last beat; sign-off's crossing check with the
       raw resets reaching only their own synchronizers
   * - DR-15
     - medium
     - A detector reset in the middle of a map packet for a new code, after 100 words, while the old code is
       valid. Words of both tables would stand in the map memory, and if the old table stayed valid later
       codewords would decode against the mixed map without an error.
     - Already handled: every map header clears tables valid, which only a complete passing map packet sets
       again. The specification now says so, and that a map packet must be sent again.
     - bench run ``test=reset_detector``: the next codeword reads out as received with error 11, the one after with
       error 12, and decoding is normal after a reload
   * - DR-16
     - high
     - 512 rows alternating 17 and 47 ones, 16,384 ones. Each word that ends one row and starts the next was
       written back in two parts, and a short row after a long one was held, so such a code ran at 5.5 edges per
       cycle and a code of 33- and 25-one rows at 6.0, against 6.5. The bench measured only the regular code.
     - A shared word is written back once, with the next row, its ending-row lanes taking that row's kept
       message. A row's write-back may start one cycle late. The firmware orders rows by ascending length. The
       workload run measures an irregular full-size code too and reports the lower rate.
     - bench run ``test=workload`` (the irregular code at 6.99 edges per cycle, the regular at 7.34); the latency
       assertions on in every run. Codes whose codewords all end after one iteration stay below 6.5 (listed in
       the README).
   * - DR-17
     - medium
     - An LLR packet after a core reset, before a code is loaded, or one abandoned for a repeated column. A
       sector controller that expects one result per codeword would wait for ever if no result came.
     - Already handled for both: the first is read out as its channel hard decisions (one beat of zeros after a
       core reset) with error 12, the second as its LLRs then stand with error 10. A wrong-length LLR packet
       gave no result, and now gives one beat of zeros with error 13.
     - bench runs ``test=reset_core`` and ``test=malformed``, in which the bench checks that the results equal the
       LLR packets taken up to their ``tlast``
   * - DR-18
     - high
     - Found in the fresh review of DR-16. A later word of the next row that reads a column in the ending row's
       lanes of their shared word waits on a write that needs the next row's own last word, for ever. A row
       abandoned for a repeated column would never write those lanes at all.
     - When the shared word waits at W0 and no message is queued, arriving or due, the variable-node unit writes
       the ending row's lanes on their own and releases them, in a cycle that would be idle anyway.
     - bench runs ``test=sign_change``, ``test=mixed`` and ``test=dense``, whose maps hold this pattern; scratch
       codes for a repeated column next to a shared word and a shared word issued in halves, checked against the
       model's posterior LLRs (run once during the change, not kept in the repository)
   * - DR-19
     - high
     - Found in the fresh review of DR-16. Rows of 29 ones write back three or four words in turn, so with no
       slack in the hold rule equal rows lost 3 cycles in 8, and a 29/35 code fell to 6.37 edges per cycle at one
       iteration.
     - A row's write-back may start one cycle late, so its first write comes 10 or 11 cycles after its last word.
     - the latency assertions (13 cycles) in every run, and a scratch build with the limit at 11 that passed
       every run (run once during the change)
   * - DR-20
     - high
     - Found in the fresh review of DR-14. A detector reset that cleared the write pointer while the core half
       still ran could show the core half a half-cleared Gray pointer and pass a stale beat to the loader, and a
       core reset shorter than a ``det_clk`` cycle could be missed by the detector half.
     - The detector half clears its pointer only while it sees the core half's clear request, and the request
       is a level held until acknowledged.
     - bench runs ``test=reset_detector`` and ``test=reset_core`` at two seeds each; a scratch stress test of
       about 35,000 random resets of either domain, both and back to back, with random synchronizer delays (run once during the change, not kept in the repository)
   * - DR-21
     - medium
     - Found in the fresh review of the falling-edge bank writes that replaced the hold of DR-13. The write pins
       became half-cycle paths whose margin, 68 ps at the clock-tree stage, assumed an exact 50% duty cycle, and
       a 45/55 clock would have left 4 ps. A lane decode sat in that half cycle.
     - The write lane is registered one-hot, the functional SDC adds 5% of the period to the setup uncertainty
       of rising-to-falling paths, and the interface states a duty cycle of 45% to 55%. The project's clock check
       counts the register files' write clocks from the falling edge and no other pin.
     - sign-off's timing in both modes at SS, TT and FF with that uncertainty; ``make check-clocks`` and its bad
       case; the bench and its bank assertion
   * - DR-22
     - medium
     - Hold repair of run 8 added 7,226 buffers for 10,502 scan flops, 13% of the placed cells. The chains were
       stitched by location before the tree, so 7,607 shift hops joined flops on different clock leaves, and
       about 4,600 of them met hold by less than the 15 ps margin that the tree stage then asked for.
     - Each chain is walked anew by clock leaf after the tree (1,260 leaf changes), hold is repaired to the
       constraints alone at the tree and left from the global-route stage to the ECO, and the kit's delay cells
       are allowed for hold repair alone. 1,391 hold cells remain, most of them on the ``s_axis`` inputs of
       the FIFO.
     - run 11 (``runs/006-closure.rst``): sign-off's hold in both modes at SS, TT and FF; ``make scan-shift`` on
       the final netlist
   * - DR-23
     - medium
     - The macros' delays were derated by 10% for their typical-only views, but their setup and hold times were
       not, so every macro check, the half-cycle bank writes among them, was 5 ps easier than the rest of their
       path.
     - Both constraint files derate the macros' check times by 10% too, by the late factor for setup and the
       early one for hold, as the timer applies them.
     - sign-off's timing of run 11; the probe of run 8's layout with both constraint sets in
       ``runs/006-closure.rst``
   * - DR-24
     - medium
     - The ECO stage had never run, so a miss found on extracted wires had no scripted repair.
     - ``flow/eco.tcl`` runs in ``make`` between routing and the final DEF and writes what it changed or that
       nothing needed changing.
     - runs 10 and 11, whose ECO repaired hold of -9.4 ps and +0.4 ps (shift, FF) to +6.0 ps and +4.3 ps
   * - DR-25
     - low
     - The layout picture showed the bank channel filled with the sequencer and in-flight table, and the
       check-node unit, q buffer and variable-node unit west of the banks, unlike the plan's floorplan sketch.
     - None in the design, since timing closes. The plan now describes the placement as the placer made it.
     - the README's picture of run 11; sign-off's setup of run 11
   * - DR-26
     - high
     - Found by reading the abstract. The block's only supply pins are its 16 M7 straps per net, which end
       2.151 µm inside the die, and M1 to M7 are obstructed over the whole block. With no metal above M7 in the
       block's stack, an SoC grid on M1 to M7 cannot reach them. Fed only at their ends, a 0.544 µm strap of
       247.6 µm at about 0.4 Ω per square would drop far more than the 3% limit at the block's 0.19 A.
     - None in the block. The integration notes require the SoC to feed every strap along its length from above
       (a bump or redistribution layer over M7), which is what sign-off's drop assumes.
     - sign-off's static drop of run 11 with every strap fed; a drop with the SoC's real feed points is not
       measured
   * - DR-27
     - low
     - Found while building the SPEF views. A copy of the kit's extraction rules with M8 and M9 taken out gave
       other capacitances on this block (-0.46% in the router's extractor, +4.1% in OpenROAD's), although
       nothing lies above M7, because the rules for wires below M7 count the layers above them.
     - None: the kit describes no dielectric stack that ends at M7, so the flow, the views and sign-off all
       extract with the kit's rules, and the integration notes say so.
     - ``make views`` of run 11
   * - DR-28
     - medium
     - The sign-off mutant check could not decide its five survivors (6, 14, 16, 24 and 31). Its equivalence proof
       of each ended after 20 s of processor time, with no output, at ``patience`` 15 as at 3, although its help
       says that ``patience`` multiplies every time-out, so 25 of 30 were caught against 26. Two of the
       survivors' arguments also rested on simulation and on an RTL assertion checked only in simulation.
     - None in the design. ``make mutant-proofs`` proves in SymbiYosys that none of the five changes an
       output, from the loader's map checks to the units that read each changed signal, with a bad case that
       must fail for every proof. The front-end proof of mutant 16 first ended undecided, relating the two
       copies' carry-save sums directly; split into claims that relate each copy's carry-save parts to its own
       plain sum and the plain sums between the copies, it decides. The pending row said that the check itself
       stayed open. From release 1.2 on the draw passes, 26 of 30, since the kept nets' new text moved it off
       survivor 31; the check's proofs still end undecided, and the row has gone.
     - ``make mutant-proofs`` (``doc/verification.rst``, Mutant proofs; 51 of 51 tasks in run 16); sign-off's
       mutant check at ``patience`` 15 (``runs/007-release-1.0.1.rst``) and at version 1.6d
       (``runs/008-release-1.0.1.rst``)
   * - DR-29
     - high
     - The load is paced by ``det_clk``, so its 257 beats take 411 ``core_clk`` cycles at 1 GHz against 350. A
       code whose every codeword ends after one iteration falls under 6.5 edges per cycle (about 6.47 for the
       irregular code and 6.48 for the 33/25 code), while the workload, with three iterations, stays near 7.1, so
       the rate goal does not see it.
     - The rate goal stays on the workload. The one-iteration probes are kept as cases, measured at both periods
       and reported in edges per cycle and per nanosecond, and a probe under 6.5 is listed open. Recovering it
       needs more of the load hidden behind decoding, an architecture change.
     - ``make rate-probes``: at 1 GHz 6.579 (regular), 6.471 (irregular) and 6.481 (33/25) edges per cycle,
       against 6.741, 6.630 and 6.638 at 850 MHz; the 1 GHz workload 7.121 (sign-off's bench check of the
       1 GHz level, run 30); the two irregular probes are open in the README
   * - DR-30
     - high
     - The 1 GHz grade draws about 18% more power, so with the SoC grid built to the 850 MHz grade's share of the
       3% drop the two drops add to more than 3%. The 1 GHz limits had also kept the 850 MHz macro power figures.
     - The grade replaces the 850 MHz one for outline and pins only. Its limits scale the macro figures by 1.176,
       and the integration notes give each grade's drop, current per copy and the SoC's share.
     - sign-off's drop on the 1 GHz layout (run 27: 1.48% on VDD, 1.50% on VSS, 0.229 A a copy); the
       integration notes' table of shares for both grades
   * - DR-31
     - medium
     - ``m_axis_tready`` has 495 ps at 1 GHz (671 ps at 850 MHz) and selects every queue word in the output unit.
       The path to ``u_out.issued[6]`` had +141.3 ps in the 850 MHz trial placement, about -35 ps at 1 GHz.
     - The budget table lists the input. If the path failed, ``tready`` would be registered with one more queue
       entry as a skid slot.
     - the path class of run 18 (+84.5 ps at global route) and run 25 (+99.0 ps after the ECO), and
       sign-off's port checks of runs 27 and 30; it never failed, so the RTL is unchanged
   * - DR-32
     - low
     - Both modes' constraints held the period as fixed numbers, five bounds of 1,176 ps and a rise-to-fall
       uncertainty of 94 ps. With only the clock changed, sign-off's 1.0 ns bound would have failed in both
       modes, and the falling-edge budget would have kept the 850 MHz duty term.
     - ``CORE_PERIOD_PS`` sets the period, every bound and the duty term (35 ps plus 5% of the period) in both
       modes, and is the only timing difference between the grades.
     - sign-off's ``sdc`` and ``constrained`` checks of both grades in both modes (runs 25, 26, 29 and 30)
   * - DR-33
     - low
     - The only outline goal was the die area, so a die of 200.000 × 251.910 µm, or the outline turned by 90
       degrees, would have passed and fitted none of the SoC's six places.
     - Both limits files hold the die's width and height. The project compares the two grades' abstracts.
     - sign-off's goals on both grades; ``make compare-abstracts`` and its bad case
   * - DR-34
     - high
     - Found at the first 1 GHz floorplan. The pin placer placed the 1 GHz netlist's pins afresh, and 199 of its
       259 signal pins left their released positions, so the grade would not have been a drop-in.
     - The released pin map is placed from ``flow/pins.tcl``, generated from release 1.0.1's floorplan, in both
       grades, and the floorplan stops on a port without a pin.
     - ``make compare-abstracts``, which fails on any pin or outline that differs (run 30)
   * - DR-35
     - medium
     - Found in the data-flow trials. With the in-flight table beside the sequencer at the map macros' pin edge,
       as planned, 3,437 nets crossed the west bank column, over which only M6 runs east to west, and global
       routing ended 8,143 tracks over there, at -701.3 ps.
     - The in-flight table stands in the channel with the row loop, and the row sequencer alone at the map pins.
       The east bank column moves east, as far as a pair of M7 straps still crosses it, which widens the channel
       from 43 to 58 µm.
     - run 24 (the failing case) and run 25 (+26.0 ps at global route, 441 tracks over, no router
       violation); run 27 with the column moved for its supply (+11.1 ps at global route, no router violation)
   * - DR-36
     - medium
     - Found in the data-flow trials. The placer and legalizer keep every cell outside a group out of the
       regions, and the port and repair buffers join no group, so they were placed far from their nets
       (``status_cycles[8]`` at -432.5 ps in run 23).
     - The regions guide global placement only and are removed before buffers and repairs.
     - runs 23 and 24
   * - DR-37
     - low
     - Found while keeping the rate probes. The kit's Verilog models of the map and message macros OR each
       written word into the old one, so a simulation with them goes wrong once a word is written twice: the
       workload failed at its fourth codeword when built with them. The sign-off command corrects the model in
       its own build.
     - The probe build copies the two models with a plain write. The reset and scan shift simulations keep the
       kit's models, since by reading neither depends on a macro's contents.
     - ``make rate-probes``; the reset and scan shift simulations are not rerun with corrected models
   * - DR-38
     - medium
     - Found in the trial sign-off of run 26. With the east bank column at the core's east edge, no M7 supply
       strap crossed it, its banks drew their supply over M5 alone, and the worst static drop rose from 1.26% to
       1.76% at 850 MHz and to 2.06% at 1 GHz, which would have taken most of the SoC grid's share.
     - The east column stands as far east as a pair of M7 straps still runs over its banks, 0.5 µm inside their
       west edge. The straps stay as released. The 850 MHz grade's VSS drop stays 0.10% above release 1.0.1's,
       since the VSS strap no longer crosses the banks' middle, and the integration notes give the smaller share.
     - runs 27 and 28 (VDD 1.48% and 1.26%, VSS 1.50% and 1.28%) and the release runs
   * - DR-39
     - high
     - The first plan put *run to limit* on bit [70] of the code packet header. The locked mixed-sizes case fills
       every ignored header bit at random and sets bit 70 in its first two code packets, so codewords that
       converge after 1, 1, 6 and 4 iterations would run to 3, 10, 10 and 10, and the locked case, both gate-level
       simulations and the mutant check's clean run would fail. Any ignored bit may carry anything from released
       firmware.
     - The mode is a packet type of its own, type 5 (header alone, bit [16]), which released firmware never
       sends because it gives error 13 there. Types 0, 4 and 6 to 15 stay unknown.
     - the twenty locked cases on the patched RTL (``make eco-regression``); ``run_to_limit`` with mode packets
       with extra beats and types 4, 6, 7 and 13 still giving error 13; on both ECO'd netlists by sign-off's
       ``gatesim`` (runs 49 and 50, pass, and the release runs 52 and 54)
   * - DR-40
     - high
     - The bench takes twelve runs at most and ``design.json`` has twelve, so a thirteenth run for the new case
       would fail sign-off's ``design`` check, in CI too. An extra bench does not count at a release.
     - Each ECO level's bench list gives the place of ``+test=reset_detector +seed=2`` to ``+test=run_to_limit``
       (:doc:`verification`, *Bench list of the ECO levels*). ``make eco-regression`` still runs all thirteen on
       the patched RTL.
     - sign-off's ``design`` and ``bench`` on both ECO levels (CI, runs 49 to 54); ``make eco-regression``, 13
       of 13 at both periods (runs 49 and 50)
   * - DR-41
     - medium
     - ``converged OR last_iteration`` picks a branch of the sequencer's drain state, which synthesis may merge
       into the state register, the iteration counter and the flag clears. Each grade is synthesized for its own
       period, so the two netlists could need different edits, and a scripted cut could find no net.
     - The stop decision ``decode_stop`` and its term ``last_iteration`` in the sequencer, and ``header_go`` and
       ``header_applies`` in the loader, stay as named nets through synthesis. The ECO script stops when one is
       missing.
     - ``make hooks`` on both grades' final netlists, and ``make hooks-bad`` (runs 49 and 50); the ECO stage
       found all four in both grades (runs 47, 49 and 50)
   * - DR-42
     - medium
     - A spare gate enabled by the mode's load condition alone would leave the mode register unreset by
       ``core_rst_n``, where the RTL clears it, and sign-off's ``equiv`` and ``rtl`` would fail.
     - The spare gates' enable is the synchronized core reset from release 1.2 on (DR-44), and the ECO ORs the
       load condition into it, with D cleared in reset.
     - sign-off's ``equiv`` and ``rtl`` on both ECO levels (runs 49 to 54, pass); the core reset that clears the
       mode in ``run_to_limit``, which fails at codeword 22 when the mode register loses its reset (``make
       eco-mode-reset-bad``); the four-state reset simulation cannot see the mode register
   * - DR-43
     - medium
     - The first plan had the project write its own metal-only checker and pointed every netlist of the ECO's
       sign-off at the ECO'd one, so ``equiv`` would compare that netlist with itself and no synthesis of the new
       RTL would be simulated.
     - Each ECO level's ``files.synth`` is a fresh synthesis of the patched RTL, its layout is the ECO stage's DEF
       and GDS, and its ``[frozen]`` table starts from the grade's rebuilt release 1.2 layout and keeps
       ``base_layers``, ``pins`` and ``outline``. The project writes no checker of its own for this.
     - sign-off's ``frozen``, ``equiv``, ``rtl`` and ``gatesim`` on both ECO levels (runs 49 and 50: no cell
       added, removed, moved or resized, 26 and 31 nets rerouted, all four pass; the release runs 52 and 54)
   * - DR-44
     - medium
     - Found by sign-off's early check on the first layout with spare cells (run 37). With the spare gates'
       functional enable tied low, as planned, no mode clocks the spare flops: in functional mode the gate is
       shut, and in shift mode the timer passes no edge through it. Six scan outputs and 48 scan inputs behind
       spare flops were untimed in both modes.
     - The spare gates take the synchronized core reset as functional enable, as every gate of the design does
       beside its own condition. The flops load their tied D in reset and take no clock after it.
     - run 37 (the failing case); ``constrained`` in the release runs of both grades
   * - DR-45
     - medium
     - Found in the spare-cell trials (run 36). With group sites chosen from the cells of the first placement and
       the pins, ten repair buffers added later in the stage lay over 20 µm from every spare flop, the farthest
       44.8 µm, in a gap south of the map macros.
     - Free places on a 3 µm grid outside the macros count for the reach too, with no weight for the density.
       This takes 96 groups against 82, mostly in the empty south-west of the core.
     - run 36; ``make check-spares`` and ``check-spares-final`` on both grades
   * - DR-46
     - medium
     - ``core_clk`` skew at SS rose from 35.0 ps (release 1.0.1) to 52.3 ps (850 MHz) and 51.7 ps (1 GHz) in
       release 1.1. The tree was balanced on wire estimates from layer values, which priced the long single wires
       to the clock pins of map 0 and bank 8 (no rows beside them) about 25 ps slower than routed, and the banks'
       write-clock inverters, which join no unit region, stood up to 146 µm from their banks.
     - The clock stage estimates from the kit's extraction rules and puts each write-clock inverter back beside
       its bank before the tree is built.
     - runs 33 to 35 (52.3 to 28.5 ps and 51.7 to 35.0 ps on release 1.1's placements); ``make check-clocks`` in
       the release runs
   * - DR-47
     - low
     - Found in the spare-cell trials. Repair swapped a spare flop, left free for the tree builder, to LVT.
     - The spare flops are under ``dont_touch`` but for the clock tree stage, whose builder cannot drive a flop
       under it.
     - ``make check-spares-final``, which fails on a spare of another threshold voltage
   * - DR-48
     - low
     - Found at the first synthesis with hooks. A kept wire that only renames ``is_code`` is one net with it, and
       synthesis dropped its name (OUT-027), so ``header_applies`` would have been read by the code packet's
       wait and table logic too, and the ECO's cut would have changed them.
     - ``header_applies`` compares the type itself, and both it and ``is_code`` are under ``dont_touch``, so each
       keeps gates of its own. Its readers are the header error and the next-state choice alone.
     - the synthesized netlists; sign-off's ``equiv`` on both ECO levels (runs 49 and 50, pass)
   * - DR-49
     - low
     - The early check of an ECO level on its synthesized netlist fails, because the scan ports' exceptions match
       no path before the chains are stitched.
     - A metal-only change keeps every cell where the base put it, so an ECO level's early check runs on its
       grade's placed DEF.
     - ``make eco-early`` in CI
   * - DR-50
     - medium
     - Found by ``make eco-layers`` on the first ECO (run 47) and in the routing trials (run 48). The ECO routes
       only the nets whose pins change, but the router takes any layer from M2 to M7 for them, so the stepping
       changes all seven metal masks and the six via masks. Guides limited to M2 to M4 did not hold the router
       there, and a lower top layer on the routed block made it tear up every net above that layer.
     - Release 1.2.1 needs the full metal and via mask set. Release 1.2.2 routes the changed nets in a scratch
       design of their own, with every other net's wires held as special wiring and the router's top layer at
       M4, and splices the routes back (``doc/flow.rst``, *Metal-only ECO*); V4 to M7 are held under
       ``[frozen]`` in both ECO levels' locked limits.
     - sign-off's ``frozen`` check with V4, M5, V5, M6, V6 and M7 held, in both ECO levels (runs 56 to 61: no
       change on the six layers); ``make eco-layers``, which now fails on a change from V4 up (runs 56 and 57:
       V1 to M4 changed, 25 nets in each grade); run 48 for release 1.2.1
   * - DR-51
     - low
     - Found by reading the ECO level's mutant draw (runs 49 and 50). It leaves the same survivors as the base,
       whose proofs were written on the frozen RTL, while the patch changes the loader and the sequencer that the
       proofs of survivors 24 and 109 read. Those proofs would not speak for the patched RTL.
     - ``make eco-mutant-proofs`` runs every proof and bad case on a copy whose RTL is the patched one.
     - ``make eco-mutant-proofs``, 59 of 59 tasks as wanted on the release 1.2.1 checkout
   * - DR-52
     - medium
     - Found in run 55, trial 1. On the routed block, the router's per-net layer range (M2 to M4) and
       ``dont_touch`` on every other net do not hold a stepping to the lower masks: the router took the range
       as binding for the whole net, tore up the kept wires of the changed nets on M5 to M7, and moved four
       neighbours, two of them up to M7 (V4 to M7 changed on 29 nets).
     - The changed nets are routed in a scratch design read from the DEF, where every other net is special
       wiring that the router cannot move, and only the new routes are spliced into the ECO'd DEF.
     - sign-off's ``frozen`` check in runs 56 to 61; ``make eco-layers``
   * - DR-53
     - medium
     - Found in run 55, trial 2. Where a changed net's kept route above M4 joins pieces that lie apart below
       it, the router saw two pieces of one net and joined them on M4 across bank 3's macro, a short
       (``_02737_``).
     - The router gets only the piece nearest each new pin; the other pieces stay held with the route above
       M4 that joins them.
     - the write-back's DRC and wiring checks in every run of the stage (runs 56 and 57: 0 violations);
       sign-off's ``drc`` and ``lvs`` on both ECO levels
   * - DR-54
     - low
     - Found in run 55, trial 3. A landing pad under a kept V4 via was only wire to the router, which took it
       away as a dead end and left the route above M4 open.
     - Each landing pad is a pin of its piece in the scratch design, and the splice refuses a result that
       leaves a pad without wire on M4.
     - ``make eco-stage-bad`` (an open refused at the write-back) and ``tests/test_eco_scratch.py`` (a pad left
       open refused), in CI
   * - DR-55
     - low
     - Found in run 55, trials 4 and 5. The router met four pads away from their centres (a wire ending 11 nm
       beside the via's point), and once folded a 3 nm wire into a patch at a pad of the reset net, which left
       dead ends and a joint fault after the splice.
     - The splice joins each pad's centre to the new wiring inside the pad's own metal: it splits a wire that
       crosses the centre, takes back an end beyond it, or adds a wire from the nearest point.
     - the write-back's wiring check (``tools/wiring_check.tcl``) in every run of the stage;
       ``tests/test_eco_scratch.py``, a pad met off its centre, in CI
   * - DR-56
     - low
     - Found by reading the fallback, ``make eco-boxed-spares``. Where the router cannot finish a net on M2 to
       M4, the stage drops the whole group of spares that the net reaches and chooses again by distance as the
       crow flies, not by routed distance, so it may give up usable spares of that group and try up to three
       times (three at 850 MHz with group 28 boxed in).
     - None in release 1.2.2: its own spares route at the first try in both grades, so the fallback is not
       used. A choice by routed distance would need a global route for each candidate.
     - ``make eco-boxed-spares`` shows the fallback ending on M4 and below in both grades; the choice itself is
       listed as open in the README
   * - DR-57
     - low
     - Found by ``make eco-net-timing``. On M2 to M4, the changed nets are longer and slower than release
       1.2.1's: setup through them at SS loses up to 28.1 ps at 850 MHz and 35.1 ps at 1 GHz (``_02737_``).
     - None needed: the worst path through a changed net keeps 171.4 ps (850 MHz) and 110.9 ps (1 GHz) of setup at SS, and hold at FF
       is no worse than the block's worst.
     - ``make eco-net-timing`` with ``ECO_REFERENCE`` set to release 1.2.1's ECO database (record of runs 56
       and 57); sign-off's ``timing`` on both ECO levels
   * - DR-58
     - low
     - Found by reading the views' comparison of run 56. ``scripts/compare_models.py`` compares table values
       place by place and does not check that the two tables have the same indices. In the 850 MHz SS models
       the writer gave the delay to ``status_cycles[1]`` a load index of 11.52 fF in the ECO and 5.76 fF in the
       base, so the comparison reported 16.91 ps where the delay at equal loads moved by 1.24 ps, and a real
       change could equally be hidden by an index change.
     - From release 1.3, ``scripts/compare_models.py`` interpolates the other model's table at the base's index
       points and lists every index change.
     - ``make compare-models-bad`` (a delay 20 ps later behind a doubled load index) and
       ``tests/test_compare_models.py`` (an index change alone reads 0 ps), in CI; release 1.2.2's figure
       again in :doc:`releases`

   * - DR-59
     - high
     - The first plan's widths (map macros with halos 72.99 µm, sequencer strip 10, west bank column 12.36,
       channel 58, east bank column 12.36) add up to a core of 165.7 µm and a die 170.0 µm wide, 39,620 µm² at
       233 µm, and narrowing the channel to fit would take about 17% of the row loop's rows on top of the 19 µm
       that the lower die takes.
     - The area goal is 41,000 µm² and the width 176 µm. The die is the widest that they allow (175.932 µm),
       the east column's halo reaches the core's edge, the output unit stands in the channel, and the channel
       is 59.67 µm wide with rows east of the message macros too: 9,602 µm² of rows against 9,316, at a placed
       density of 0.639.
     - ``make GRADE=compact check-floorplan`` (the channel's density, at most 0.70); runs 62 to 64 at placement
       and global route; sign-off's goals on die area, width and height
   * - DR-60
     - high
     - The flow drops row pieces under 14 µm, so a sequencer strip of 10 µm between the halos would have no rows
       and the sequencer and the spare groups along the map macros' pin edge could not be legalized. The
       released 13 µm strip beside banks 8 to 10 has no rows for the same reason.
     - The width left over is shared between the sequencer strip and the channel's strip east of the message
       macros, 14.231 µm each, so that both keep rows after the site grid.
     - ``make GRADE=compact check-floorplan`` (rows in every region that the floorplan assigns, and below the
       map macros) with its bad case; sign-off's ``placement`` in the early checks
   * - DR-61
     - medium
     - The released rule sets the east bank column 0.77 µm west of a VSS strap. In the derivative it would cost
       the channel width that the message macros need with their pin channel.
     - The east column stands at the core's edge, and the floorplan moves the M7 grid's offset (12.24 µm, not
       its pitch) so that a supply pair lies over each bank column (DR-63).
     - ``make GRADE=compact check-floorplan`` (an M7 pair over each column, with a bad case); the floorplan's
       macro check; sign-off's ``ir`` on the east column's banks
   * - DR-62
     - high
     - A run-to-limit parameter in ``rtl/`` would edit the lines that the ECO patch changes, so neither ECO level
       would rebuild, and the released levels' mutant draw would pick mutants in logic that is constant with the
       parameter off (one survivor makes the draw 25 of 30, under the bar).
     - The derivative builds from the patched copy that ``eco/eco.mk`` makes (``make GRADE=compact
       eco-source``, in its own build folder), and ``rtl/`` stays as released.
     - the four released levels rebuilt on the release checkout, final DEFs equal by SHA-256 (record of release
       1.3); their mutant draws unchanged
   * - DR-63
     - high
     - Moving the M7 offset puts the straps 10.08 µm out of phase with the released ones, and each of the 13
       straps of a net carries about 15 mA instead of 12 mA over a shorter length. An SoC feed pattern sized
       for the released outline would leave the derivative short of its 3%.
     - The integration notes give the derivative's strap positions, the current per strap and per pair, and the
       SoC's share from the derivative's own drop.
     - :doc:`integration`, *Compact derivative*; sign-off's ``ir`` on the derivative
   * - DR-64
     - medium
     - The first pin map kept the south pins' released x, which put 17 of the 27 under the west bank column and
       the even message macro: ``core_clk`` stood below the macro, and the clock's root buffer 40 µm from its
       pin (run 62).
     - The south pins close up the gap between their clusters, in their released order and pitch, and end at
       86.94 µm, west of the west bank column.
     - ``make GRADE=compact check-floorplan`` (no west or south pin beside a macro at its edge, every pin in its
       released order; the bad case has both faults)
   * - DR-65
     - medium
     - The first remap of the west pins scaled every gap, so 81 of 132 gaps became a single M4 track although
       the released pins stand in two clusters at 0.096 µm.
     - ``scripts/pin_table.py --remap`` keeps every gap of up to 1 µm and shortens only the wide ones.
     - ``flow/pins_compact.tcl`` (every west gap 0.096 µm but the one between the clusters); the floorplan
       check's order test
   * - DR-66
     - medium
     - The step that buffers bare inputs runs in the ECO stage of every level, and it was shown inert on the
       released levels only in a working build, with an SLVT buffer on a reset input.
     - The buffer is an RVT ``BUFx2``. Every released level is rebuilt on the release checkout.
     - the released levels' final DEFs rebuilt equal by SHA-256 (record of release 1.3); sign-off's
       ``electrical`` (``port_buffers``) on the derivative
   * - DR-67
     - medium
     - CI ran no check of the derivative.
     - CI builds its patched copy and runs its function checks, flow to placement with the floorplan check and
       bad case, equivalence, early checks and the reset simulation that sees the mode register.
     - ``.ci/run`` on the release commit
   * - DR-68
     - low
     - Global routing ends with overflow on M6 along the west bank column's west edge (1,035 tracks in run 62,
       tightest gcell 109%), where the banks block M1 to M4 and only M6 runs east to west, as in run 24. The
       overflow is counted against capacity that the flow's layer adjustment lowers by a quarter, and detailed
       routing cleared it. 1,790 nets cross the column against 2,043 as released.
     - None to the floorplan. The M6 usage (27.4% against 22.2%) is listed as a worse figure with its cause.
     - the overflow and router violations (0) of every route in runs 62 to 64 and the release
   * - DR-69
     - low
     - The plan gave the loader's region as 79 µm tall (77 µm as released), did not name the run that the
       bench list gives up or the reset simulation that sees the mode register, and listed no worse figures;
       the spare scheme gave 69 groups (974 cells, 1.9%) against the 80 to 100 of release 1.2's plan; the new
       utilization ceiling of 60% outside the macros was looser than the released one.
     - The plan's text is corrected. The scheme is kept: in the smaller core fewer groups give the 2% and the
       20 µm reach (73 groups, 1,030 cells, 2.05%, every cell within 17.71 µm of a spare flop in run 64). The
       ceiling outside the macros and halos is 46%, what the released 60% leaves there.
     - :doc:`plan`, *Derivative: the compact outline*; ``make GRADE=compact check-spares``,
       ``check-layout``
   * - DR-70
     - low
     - The derivative's views keep the block's name, ``corsica_ldpc``, with another size and strap map, so a
       view could be taken for a released grade's.
     - The manifest names the level, and the integration notes list what differs.
     - ``build/compact/views/MANIFEST.txt``; :doc:`integration`, *Compact derivative*
   * - DR-71
     - high
     - The in-flight table of 18 words still stalls on a code that the firmware packs by its rules: 256 rows of
       63 ones and 4 of 64, packed edge after edge in full words. A row of 63 ones that starts in lane 2 to 7
       spans nine words, the first shared with the row before. The shared word's slot is given back at this
       row's second write-back cycle, so 18 slots are taken while the next word waits for a nineteenth: 6.476
       edges per cycle with one iteration per codeword at 850 MHz, 6.324 at 1 GHz.
     - The slot count that decides whether the head may pass leaves out the slot that write-back gives up at
       the same edge, since the head takes its own slot only at the edge after. The probe joins the others.
     - ``make rate-probes`` (``rows_63``: 6.729 at 850 MHz, 6.566 at 1 GHz); every bench case
   * - DR-72
     - medium
     - With the detector half following only a register of the core clock, a core reset asserted while
       ``core_clk`` is stopped left ``s_axis_tready`` high, and eight beats were taken that the clear then
       dropped. With the clock running, the reset has to reach that register and the register the synchronizer
       within 0.42 ns in the worst phase to close by the third ``det_clk`` edge.
     - The synchronizer of the bare core reset stays and closes the half as before. The half opens again only
       when both copies are high and the register's copy has been seen low since the bare reset, so a late copy
       from before the reset cannot open it under a pending clear.
     - ``reset_repeat``, ``reset_core`` and ``reset_detector`` at both periods; sign-off's ``crossings`` with
       both synchronizers listed. The stopped clock was seen in a review simulation only, not in the bench.
   * - DR-73
     - medium
     - The bench checks that ``s_axis_tready`` rises within ten ``det_clk`` cycles of the later release by
       reading the resets at ``det_clk`` edges, so a second reset that lies wholly between two edges is not
       seen, and the deadline stays that of the first release.
     - The bench is kept. The case ``reset_repeat`` places each short reset across a ``det_clk`` edge, so the
       bench sees it, and :doc:`verification` lists the limit.
     - ``reset_repeat``
   * - DR-74
     - medium
     - The formal proofs behind the mutant survivors set the old parameter ``ROWS_IN_FLIGHT`` and no longer
       elaborated.
     - They set ``ROW_WORDS_LIMIT`` (16) on the loader and ``IN_FLIGHT_WORDS`` (18) on the core.
     - ``make mutant-proofs`` (59 of 59)
   * - DR-75
     - medium
     - The dense case's links stop each bank at each slot only when the linked rows' word count is prime to the
       slot count. Its 57 words were prime to 16, but 57 and 18 share a factor of 3, so the case stops a bank
       at 251 of the 288 pairs of bank and slot.
     - The dense case's files are kept as written. ``reset_repeat`` ends with linked rows in 55 words, prime to
       18, and 18 codewords of each parity, which stop a bank alone at all 288 pairs. Sign-off's draw had left
       mutant 91 (slot 6's touch bit of bank 3 stuck at 0) alive, and the case now fails on it.
     - ``reset_repeat``; the mutant draw
   * - DR-76
     - medium
     - The change lands in ``rtl/``, which DR-62 held as released, so no released level rebuilds release 1.3
       any more, and the ECO levels' metal change refers to a base that is no longer built.
     - Release 1.4 lays out every level anew from the new ``rtl/``: both grades, their ECO levels (the same
       metal-only stage on the new bases) and the derivative.
     - the release 1.4 runs of :doc:`../runs/runs`
   * - DR-77
     - low
     - The block now places about 52,300 cells against the planned 48,000. The plan's cell count, the scan
       notes' counts of clock gates and scan flops and a case generator comment were stale. Nothing holds
       ``ROW_WORDS_LIMIT`` at or below ``IN_FLIGHT_WORDS``, or the slot count within the five-bit slot numbers.
     - The documents and the comment are corrected. The parameter bounds stay unchecked, and are given in the
       plan, *In-flight capacity*.
     - :doc:`plan`, :doc:`dft`
