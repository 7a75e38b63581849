=========================
Burzil-LZC design review
=========================

The plan was reviewed before design work by reviewers who had no part in it and
had only the specification and the plan. They worked concrete cases through it
and reported only faults they could show. Findings R1 to R12 come from that
review. Cases C1 to C4 come from a second reading of the plan, in which nothing
was run. Findings R13 to R16 were raised later against the built design's page
times, figures and outline. The plan was changed as stated, and no requirement
was eased.

Bench runs are the ``+test=`` runs of the top-level testbench, and figures are
the ``FIGURE`` lines it prints. Flow runs are recorded in ``runs/``. A row is
marked covered only when its run exists and passes. The bench rows were run
with ``tests/run_bench.sh`` on commit 1e78402 with the expand engine of commit
851f47e, where all eleven runs pass.

Rows R13 to R15 name the bench of commit 7161d4b and later, in which every page
of this encoder is held to its own bound (sum over its records of the larger of
input and output bytes, at 8 bytes a cycle, plus a fixed latency) and to the
page-time limit. A page over either is a ``BENCH FAIL`` line of its run. Their
status is that of ``tests/run_bench.sh`` on commit 9501d0f, with the expand-rate
and issue-rule changes and ``EXPAND_LATENCY`` 32.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Lanes 0 and 1 shared one input staging macro. With lane 1 expanding
       while lane 0's next page arrives in back-to-back bursts, the macro is
       asked for 1.25 accesses a cycle, the gearbox starves 8 to 12 cycles a
       burst, and the page takes up to 608 cycles.
     - serious
     - Lanes 0 and 2 share macro 0 and lanes 1 and 3 macro 1. Gearbox accesses
       win, R beats wait in a two-beat skid, and each gearbox holds two words.
     - ``+test=workload`` (the first four pages expand on all four lanes,
       the NoC model never stalls), ``expand_page_cycles`` 544
     - covered
   * - R2
     - A compress descriptor shorter than a page was legal. Its stream ends
       early and fails to expand, and a 4000-byte input that grows to 4023
       bytes escapes the raw fallback.
     - serious
     - A compress descriptor must have a length of exactly 4096, otherwise it
       completes DESC_ERROR and moves no data.
     - ``+test=lengths`` (compress lengths 1000, 4095, 4097)
     - covered
   * - R3
     - A legal stream of 3-byte matches (1366 ``sml_d``) needs 1366 source
       reads, at least 683 cycles with two reads a cycle.
     - serious
     - Our encoder's matches are at least 4 bytes and are never split into a
       short previous-distance opcode, so its pages keep 8 bytes a cycle. The
       3-byte case is measured and reported.
     - ``+test=short_matches``, ``expand_3byte_cycles`` 700
     - covered
   * - R4
     - The extender waited four cycles for a match's end before taking the next
       candidate. A page of 16 random 32-bit codes gives about 1000 4-byte
       matches and about 4050 cycles.
     - serious
     - Issued candidates are verified speculatively, one a cycle in position
       order, and results inside an accepted match are discarded. The model has
       the same rule.
     - ``+test=workload`` (16-code page), ``compress_page_cycles`` 2164
     - covered
   * - R5
     - The logic budget of 780 ps was overstated, and a boundary decoder that
       chains four length decodes needs about 880 ps in a loop that cannot be
       pipelined.
     - serious
     - Budget restated at about 720 ps. Lengths and their successors two and
       four opcodes on are computed a stage ahead, so the pointer loop is one
       16-way selection for any ``DECODE_OPS``.
     - placed timing at SS, ``runs/place_final.rst``: the boundary decoder's
       pointer loop is the lane's worst path, -2.0 ps at 18 levels, within
       the target
     - covered
   * - R6
     - The IR split of 0.8% and 2.2% rested on 3 mW per 128x64 macro, but the
       kit's Liberty gives about 6 mW, so the drops would be about 1.3% and
       3.1%.
     - serious
     - Split moved to 0.6% and 2.4%. Grids are sized for the larger figure,
       idle macro port clocks are gated, and drop is checked early.
     - drop analysis on the first placed database of each level, then IR at
       sign-off
     - planned
   * - R7
     - A reset of the cfg domain alone returns the request toggle to 0 while the
       core still compares it, so the last access (a push) is replayed. A
       completion popped by a read is lost when the read response is lost.
     - serious
     - The other side copies the toggle during the reset and one cycle after.
       Completions are popped by a write to ``CMPL_POP``.
     - ``+test=reset_cfg``, ``+test=reset_core``
     - covered
   * - R8
     - The first wording of the late change suppressed every run window, so a
       zero page grew to 4136 bytes and was stored RAW. Gating only the word
       enable left the valid flag set over stale entries, and the base window
       register had no load.
     - serious
     - A run flag lets the first window of a run in. The entry's mask bits are
       gated, the valid flag follows the gated enable, the flag follows only
       written inserts (one that the other port's insert to the same entry
       replaces counts as written), and the base design uses the window register for
       the check bits.
     - ECO bench case on zero and mixed pages against the model's ECO rule
       (``+revision=eco``, run record Function of the late change), ECO
       sign-off at both levels
     - bench covered: 12 of 12 on the patched copy, and its zero page takes
       2,080 cycles against the bound of 2,152. ECO layout and sign-off
       planned
   * - R9
     - A literal opcode gives its count before its bytes, so a 271-byte run
       needs a 271-byte store, about 790 um2 and 24% of the lane's cell area.
     - minor
     - Runs are emitted in chunks of at most 64 literals, in the RTL and the
       model alike.
     - ``+test=workload`` and ``+test=raw`` (literal-heavy pages, bit-exact to
       the model)
     - covered
   * - R10
     - RAW compress and raw expand need a 256-bit path from the input pair in
       the west to the write engine in the east, which the floorplan lacked.
     - minor
     - One registered 256-bit crossing across the middle of the spine.
     - ``+test=raw``, and the crossing in the placed top
     - bench covered, placement planned
   * - R11
     - A clock gate with its enable low blocks a reset that acts through the
       data path, so a queue pointer behind it stays unknown.
     - minor
     - Every gate's functional enable includes its domain's reset.
     - four-state Icarus simulation with no control output unknown after
       reset
     - planned
   * - R12
     - Lane 3 to the input gearboxes and lane 0 to the output gearboxes are
       about 290 um, not 200 um.
     - minor
     - Distance restated, and the spine register stage sits midway on the
       longest path.
     - placed top timing on the lane paths, ``runs/top_place.rst`` (worst
       register path -24.8 ps); the top still misses on its reset and scan
       ports (``runs/place_final.rst``)
     - partly covered
   * - R13
     - The decoder rule assumed a full 16-byte window every cycle, but
       ``src_`` brings 8 bytes a cycle. Pages of 6-literal records settle near
       6.2 output bytes a cycle (about 666 cycles). A record of 13 literals
       with a ``med_d`` match is 17 bytes, so it never lies in the window.
     - serious
     - An input queue holds two words ahead of the window, a literal opcode
       that does not fit starts streaming in its group, and the executor fills
       8-byte writes across groups. A page is bounded by the sum over its
       records of max(input, output) bytes / 8, plus a budgeted latency.
     - ``+test=workload``, page bound check on the record pages and the sweep
       pages of 5 to 13 literals: ``sweep_l5`` to ``sweep_l13`` (match lengths
       and distances in turn) and ``sweep_lN_m4_small``, ``_medium`` (``sml_d``),
       ``_large`` (``med_d``) and ``_previous``, each held to its bound and to
       580 cycles
     - covered: every sweep and record page within its bound, longest 543
       cycles, and ``tests/expand_sweep.sh`` on all 600 record forms and 72
       pages of mixed match lengths at new distances, longest 544
   * - R14
     - The 67-cycle expand allowance ignored the bytes of literal opcodes. A
       page of 3,800 random bytes and 296 zero bytes compresses to about 4,052
       bytes with 32-byte literal chunks, and its input alone sets a floor of
       542 cycles.
     - moderate
     - Latency is budgeted stage by stage, and the literal chunk size and the
       budget keep the page under 580 cycles.
     - page bound check on ``random3800_zero296``, compressed in
       ``+test=workload`` and expanded in ``tests/expand_sweep.sh``, held to
       its bound and to 580 cycles
     - covered: the stage budget of the plan (Throughput, Expansion) gives
       ``EXPAND_LATENCY`` 32. With today's 64-byte chunks the page (3,935 bytes)
       expands in 544 cycles against a bound of 559 in ``tests/expand_sweep.sh``,
       and the workload run compresses it
   * - R15
     - The figures were redefined as the longest page that any run took, which
       took in the 3-byte stream and the runs that hold handshakes back, so
       the 579-cycle goal could never pass.
     - serious
     - ``expand_page_cycles`` and ``compress_page_cycles`` are the longest
       pages over every page of this encoder, all in the workload run, where
       the NoC model and software serve at full rate. The 3-byte stream prints
       ``expand_3byte_cycles``, and the backpressure and crafted runs print
       figures of their own names.
     - the ``FIGURE`` lines of ``+test=workload`` and the top's goals
       ``bench_expand_page_cycles`` and ``bench_compress_page_cycles`` in a
       whole sign-off run
     - bench covered: the workload run passes (543 and 2,099 cycles). The
       goals wait for a whole sign-off run
   * - R16
     - The outline was too small for the lane with the fixes at 50%
       utilisation.
     - serious
     - The lane die is at most 25,400 um2 and the top die at most 223,500 um2,
       set once as goals.
     - the floorplan's use check (``scripts/outline.py --fixed``), the target
       check's utilisation and die figures (``scripts/check_targets.sh``) and
       sign-off's goals check
     - use check covered: the lane of 81bda48 fills 49.9% of the fixed core
       after synthesis. The target check and the goals wait for the rebuilt
       levels
   * - C1
     - A page of 8-byte values drawn from eight, each value followed by a
       different one than last time, gives matches of exactly 8 bytes. The hash
       stream sends four candidates per match, verifying takes three cycles or
       more and the extension read adds a fifth slot in four cycles, so the page
       takes about 2500 cycles and the candidate queue overflows.
     - serious
     - Continuation rule: a chosen candidate with the previous pair's distance
       is not issued. A full candidate queue (12 entries) makes the hash stream
       wait, so the output never depends on timing.
     - compress unit testbench, 8-value page in 2,088 cycles, and
       ``+test=workload`` (8-value pages), ``compress_page_cycles`` 2164
     - covered
   * - C2
     - With B[0] = 1 and the rest zero, the two ports' inserts to one entry were
       merged before suppression. Gating the merged mask also blocked the
       unsuppressed insert while the enable marked the word valid over old
       contents, and no run flag was cleared at page start.
     - serious
     - Each port's mask is gated before the merge, so an unsuppressed insert to
       the same entry still writes, and both run flags are cleared at page
       start.
     - ECO bench case with this page, and with pages whose zeros are broken
       by one byte, where the kept entry changes the stream. The rules stand
       under Late change in the Burzil-LZC plan
     - bench covered: the ECO workload passes, and a copy with the merged
       mask gated fails it (run record Function of the late change). ECO
       sign-off planned
   * - C3
     - A reset of one domain alone after an odd number of accesses leaves the
       other side's toggle and stored copy at 1, so an access is replayed or
       answered early.
     - serious
     - While a domain is in reset and for one cycle after, the other side loads
       its stored copy from the toggle.
     - ``+test=reset_core`` and ``+test=reset_cfg``, each resetting after odd
       and even access counts
     - covered
   * - C4
     - Queued descriptors that use the same memory have no defined order, so an
       expand to X followed by a compress of X on another lane reads the old X.
     - minor
     - No hardware change. The interface states that memory order is free, that
       a completion follows the final write response, and that software waits
       for it before pushing a dependent descriptor.
     - stated in the interface document (ordering and shared resources). No
       bench case has dependent descriptors
     - stated, no test
