Design review
=============

The plan was reviewed once before any design work, by reviewers who had no part in it and were given only the
requirements and the plan. Each looked for one kind of failure across the whole design (ordinary operation;
limits, errors and mode changes; budgets), worked concrete cases through it, and reported only faults it could
show. The plan was then fixed. The table keeps each finding, the fix and the test or run that covers it. Rows
after DR-10 are faults found later.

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
     - bench runs ``test=det_reset`` and ``test=core_reset`` (each reset alone in mid-packet at several phases,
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
     - bench run ``test=lane_order`` (map words with lanes out of bank order, compared with the model)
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
