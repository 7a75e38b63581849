Function of the late change
===========================

.. note:: The runs below were made on a machine that was replaced before their commits
   reached main. Their files went in unchanged: the flow as b7445ed, the late change as
   ab808a5 and the mutant tests as 571ed67, so this record names those commits.

The late change stops the hash table from inserting most positions whose 4-byte window is
one repeated byte (the plan, Late change). We built its function as a second revision
beside the base. The RTL change is ``eco/lane.patch``, which ``make eco-rtl`` applies to a
copy of ``rtl/`` in ``build/eco/rtl``, so ``rtl/`` and every base build stay as they were.
The model, the cases and the bench take the revision as an option. The runs below were made
on commit 6334fe8 unless a row names another. The layout of the revision is not started.

Patch
-----

The change sits in ``lzc_hash_unit`` at the table stage, where the registered windows
``index_window0`` and ``index_window1`` already feed the check bits. Lookups keep the
ungated enable, so only the writes change.

========================  ====================================================================
Signal                    Function
========================  ====================================================================
``byte_equal[3:0]``       neighbouring bytes of the five window bytes are equal
``run0``, ``run1``        the window of p (bytes 0 to 3) or of p+1 (bytes 1 to 4) is a run
``run_flag0``, ``1``      one flop a port, cleared with ``start``, loaded with the run value
                          when the port's insert is written
``suppress0``, ``1``      the position is a run and its port's flag is set
``write0``, ``write1``    a bank's use by each port, gated by that port's suppress
``table_write_enable``    macro write enable and valid-flag update, from the gated writes
========================  ====================================================================

Both hits of an entry are gated before the merge, so when p+1 is suppressed the data mux
and the mask take p, and a word whose inserts are both suppressed is neither written nor
marked valid. The first version (21cdbb9) compared each window with its own first byte, six
byte compares in all. Window 1 is window 0 one byte on, so the two now share their middle
compares and need four.

``eco/hash_unit_cells.sh`` synthesises the hash unit alone, once with the lane's flow script
and settings (ASAP7 at SS, delay-driven mapping) and once in generic two-input gates:

========  =====  =====  ======  =========
Revision  Cells  Flops  um2     Two-input
                                gates
========  =====  =====  ======  =========
base      6,196  931    821.38  4,919
eco       6,724  933    849.69  4,977
change    +528   +2     +28.31  +58
========  =====  =====  ======  =========

The two flops are the run flags, and the 58 gates agree with the plan's estimate of about
70. The flow's mapping rebuilds the whole unit for delay, and its difference is noise of
that mapping rather than the size of the change. The same script on the six-compare patch
gave -61 cells and -7.63 um2 against the base (and +116 two-input gates), and a scratch run
with the flow's area script gave -113 cells on the patch above. The ECO itself adds only
the changed cones to the routed database, so none of these whole-unit figures is its cost.

Model and cases
---------------

``lzvn.encode(page, revision="eco")`` (and ``--revision eco`` on the command line) applies
the run flags to the inserts, and the trace marks each suppressed insert. Without the
option nothing changes, and ``tests/cases`` regenerates byte for byte. ``model/gen_cases.py
--revision eco`` writes the cases of all twelve runs into ``tests/cases_eco``, and
``tests/model/test_cases.py`` checks both folders against a regeneration. Against the base
cases, 21 of the workload's completions change length, and 1 to 3 in each of lengths,
bus_errors, queue_full, both reset runs and backpressure. The ECO workload ends with the pages below. The last two wait for every page
before them, so both run on lane 0 in a row, and the bench checks that they did.

====================  ===========  ===========  =========  ===========  ========
Page                  Base stream  ECO stream   Issued     ECO cycles   Base RTL
                      (bytes)      (bytes)      (ECO)
====================  ===========  ===========  =========  ===========  ========
zero                  44           44           682        2,080        passes
one_zero              44           44           682        2,080        passes
one_zero_break100     4,134 (RAW)  57           682        2,080        fails
one_zero_break1000    3,212        55           682        2,074        fails
runs_text1 to 4       1,892-2,524  1,295-1,761  560-596    2,078-2,095  fails
zero_tail, then zero  2,201, 44    2,201, 44    547, 682   2,072-2,080  passes
====================  ===========  ===========  =========  ===========  ========

The zero page chooses 2,046 candidates, one a pair from pair 1 on, each at a new distance,
and the issue rule lets one in three through (682, against one in the base). All but the
first lie inside the accepted match and are discarded at the head. It takes 2,080 cycles,
within the bound of 2,152 of ``model/bounds.py`` and under the limit of 2,200, and every
ECO page is held to that bound. The longest is 2,095 cycles
(``FIGURE eco_compress_page_cycles``).

The zero and one-zero pages keep their 44-byte stream, as the plan says, so on the base RTL
they pass. The pages with one byte of 7 in the zeros show the kept entry at the output.
After the break the first zero window (position 102) finds position 2 at distance 100,
where a lost write of position 2 would leave position 1. In the base the continuation rule
drops every distance-1 candidate after the break, so the page with the break at 100 is
stored raw.

Results
-------

====================================================  ===========================================
Run                                                   Result
====================================================  ===========================================
``tests/run_bench.sh`` (base bench on ``rtl/``)       12 passed, 0 failed, 9.9 s of runs
                                                      (on 14f3f91)
``BENCH_REVISION=eco tests/run_bench.sh``             12 passed, 0 failed, 10.1 s of runs
ECO bench on ``rtl/`` (``BENCH_DESIGN``)              3 passed, 9 failed (on 14f3f91)
``signoff run signoff/lzc_lane.toml -D variant=eco``  design 14 of 14, bench 15 of 15 items,
``--only design,bench --out build/so-eco-lane2``      SIGNOFF PARTIAL, reads ``build/eco/rtl``
the same for ``signoff/lzc_top.toml``                 design 14 of 14, bench 16 of 16 items,
(``build/so-eco-top2``)                               SIGNOFF PARTIAL, reads ``build/eco/rtl``
both configurations without ``-D``                    design and bench pass with the base runs and
(``build/so-base-lane``, ``build/so-base-top``)       figures (on f871cbb)
``python3 -m unittest discover -s tests/model``       72 tests, OK (on 2c6f477)
====================================================  ===========================================

The first failure of the ECO workload on the base RTL is a base page whose stream changes::

  BENCH FAIL workload: completion of tag 8: status 0 length 2279, expected status 0 length 2164

Run alone, each in a scratch case of its own (``+test=raw``), the ECO pages on the base RTL
fail as the table shows, for example::

  BENCH FAIL raw: completion of tag 1: status 1 length 4096, expected status 0 length 57

Two wrong copies of the patch, kept in scratch folders, show that the ECO bench sees the
rules it is meant to check:

========================================  ===============  ===================================
Wrong copy                                ECO bench        Scratch case of the ECO pages
========================================  ===============  ===================================
run flags cleared by reset only, not at   11 of 12, the    zero page after zero_tail: RAW
page start                                workload fails   4096 bytes, expected 44
hits merged before suppression, merged    5 of 12          one_zero_break100: 54 bytes,
mask gated, enable and valid flag                          expected 57, and every runs_text
ungated (review finding C2)                                page fails
========================================  ===============  ===================================

In the workload the first copy fails on ``one_zero_break100`` (60 bytes, expected 57), whose
lane carried a set flag over from an earlier page.

Not checked
-----------

The valid flag's rule is not seen at the output of these pages. With both flags cleared at
page start, a word whose inserts are both suppressed already holds the run's first window,
so setting its flag again changes nothing. Only a run whose first odd window is skipped can
leave port 1's flag set into a new run in the other bank, and the effect then depends on
stale macro contents. The rule is in the patch, the model and the bench's encoder, but no
page here shows a fault in it.

The layout of the revision and its checks past ``design`` and ``bench`` (coverage, mutants,
gate simulation, equivalence, frozen, timing and layout) were not run. CI runs the base
alone, and the model's tests now regenerate both case folders (72 tests in about four
minutes).
