Mutants of the lane
===================

.. note:: The runs below were made on a machine that was replaced before their commits
   reached main. Their files went in unchanged: the flow as b7445ed, the late change as
   ab808a5 and the mutant tests as 571ed67, so this record names those commits.

The lane is tested inside ``lzc_top`` by the top-level bench, so its mutants check runs the
twelve runs of ``tb/lzc_tb.sv`` on a netlist of ``lzc_lane`` with one mutant switched on. The
bar is 26 of 30 drawn mutants over all modules and 14 of 20 in control logic. Sign-off puts
the mutated netlist in place of every ``lzc_lane``, so all four lanes carry the mutant and no
lane of the bench can serve as a reference for another. We found this when a mutant of the
compress engine moved the page times of lanes 0 and 1 alike in a bench built from sign-off's
``mutated.v``.

The RTL is that of 9fa4036 and has not changed since. Both sign-off runs below used::

    signoff run signoff/lzc_lane.toml -j 2 --only design,bench,mutants --out build/NAME

The lock check was left out because the shared lock folder does not sit beside this checkout.
The later runs, on 5eead16 (the bench as merged), on 9c0dd6f (one more twin pair for the
lane) and on 7e70942 (the top's dense-tail pair moved to seed 262), had the lock beside them
and ran it as well::

    signoff run signoff/lzc_lane.toml -j 2 --only lock,design,bench,mutants --out build/mut-lane-N

Lock, design and bench passed in all three.

Bench changes
-------------

All changes are in the crafted run (``+test=crafted +seed=3``), appended after its paced
pages as tags 41 to 46. The model's copy of the crafted pages (``model/crafted_pages.py``)
has the three new page kinds, and ``tests/cases/crafted.info`` gives their bounds.

Streams of far 3-byte matches (tags 45 and 46, both on lane 0). Each record is an ``sml_d``
of 3 bytes at a distance of 41 to 1535 with 0 or 1 literals, with a literal run of 1 to 7
bytes before three records in ten. Two reads a window serve two such matches, so the copy
executor often ends a window before its third piece, at any byte of a word. Each stream has
windows of 4 bytes or less that start at byte 3 of a word. Those windows leave the word's
first three bytes to the assembly register, which is where mutant 1 writes a wrong byte. The
pages take 600 and 602 cycles and are held to no limit, since this encoder never writes
3-byte matches.

Twin compress pages (tags 41 to 44). A pair is two pages pushed one after the other after
every earlier page has completed, so they run on lanes 0 and 1. A compress page keeps its
own pace, and its time follows from its issued candidates and their match lengths, since the
literal bytes only pass through the literal store and the packer. So both pages of a pair
must take the same number of cycles. The first pair is one page twice (random bytes up to a
cut at 1000 to 1199, then the last byte repeated to the page end). The second pair is a page
of random bytes and the same page with the window at 4040 set to bytes 4094, 4095, 4072 and
4073. The bench checks with its own copy of the hash stream that both pages of a pair issue
the same candidates with the same lengths before it uses them. The first pair only catches
a fault in one lane, and sign-off's mutants are in all four (see below).

Twin pages on the last word lookup (tags 51 and 52, seed 108). The second pair above only
catches a lookup of position 4094 that reads the table. The third pair is again a page of
random bytes and the same page with the window at 4040 planted, but bytes 4072 and 4073 are
now chosen so that the planted window falls in the bank word of W(4092), in another entry.
Pair 2046 reads that word for position 4092, and pair 2047 makes no read of its own, so the
macro output that pair 2047 sees is that word with position 4040 in it. A stale lookup of
position 4094 therefore finds a candidate at distance 54 with any entry stage that keeps
looking up. The bench searches the two bytes itself, in order from 0, and the model's copy
does the same. Both pages of the pair issue the same candidates, which the bench checks, and
take 2082 cycles each on the unmutated RTL. Tags 53 and 54 are a twin pair for a fault of the
top's lane 1 and are described in the top's record.

All twelve runs pass with each new bench (sign-off's bench check in ``build/mut2`` and
``build/mut-lane-1``, and ``tests/run_bench.sh`` below).

Survivors
---------

======  ==============================================  =====================================================
mutant  place and change                                status
======  ==============================================  =====================================================
1       ``lzc_copy_executor.sv:796``, ``3'(j)`` of      caught by the crafted run, ``8 memory words differ
        byte 2 compared as 3 in ``assembly_next``       from the expected image``
30      ``lzc_hash_unit.sv:81``, ``window_live0``       caught by the crafted run, ``twin pages tag 43 and
        always set                                      44 took 2078 cycles on lane 0 and 2087 on lane 1``
24      ``lzc_boundary_decoder.sv:731``, E0 compare     proved equal at the decoder's ports
        stuck at 0 for the match literal count
7       ``lzc_compress_engine.sv:95``,                  stands, one cycle on some pages
        ``read_limit[4]`` stuck at 0
26      ``lzc_match_extender.sv:109``, entry 2 of the   stands, no page found that it changes
        fallback choice read as entry 0
16      ``lzc_hash_unit.sv:337``, ``entry_look0``       caught by the crafted run, ``twin pages tag 51 and
        never loaded                                    52 took 2082 cycles on lane 0 and 2087 on lane 1``
11      ``lzc_lane_ctrl.sv:201``, ``rsp_ready``         stands, no stimulus at the top's ports
        inverted in RESPOND
======  ==============================================  =====================================================

Mutant 1 was identified in ``mutated.v`` as byte 2 (``{1'h1, x} >= fill``). With the window
at byte 3, byte 2 of the assembly takes window byte 7. For literal pieces that byte is the
literal just before the window, which is the right value, so the streams of long literal runs
that we tried first never showed it. Match pieces give a different byte.

Mutant 30 looks up position 4094 from bytes 4094 and 4095 and two bytes left in the hash
unit's word queue, which are bytes 4072 and 4073 of the page. The planted window gives that
lookup a candidate at position 4040. The match extender then reads it, finds at most 2 bytes
before the page end and discards it, so the stream is right but the page ends 9 cycles later.

Mutant 24 makes an E0 code take the literal count of the last branch, which only the match
branch of the decode stage reads. ``tests/formal/equal.sh`` compares a module with a copy
changed by a sed script, both under ``build/formal/``, using Yosys's ``equiv_make``,
``equiv_simple`` and ``equiv_induct``. Registers are matched by name and start equal, so the
proof covers every state reached from reset. It exits non-zero when any signal is left
unproven or when it runs out of time (1,800 s unless given).

The script was run on ``rtl/lane/lzc_boundary_decoder.sv`` with each sed script, for
example ``tests/formal/equal.sh rtl/lane/lzc_boundary_decoder.sv tests/formal/mutant24.sed``.

==============================  =====================================================  =======
sed script                      result                                                 time
==============================  =====================================================  =======
``tests/formal/mutant24.sed``   ``FORMAL PASS``, all 7,427 matched bits proved             54 s
``tests/formal/control24.sed``  ``FORMAL FAIL``, 30 unproven (``part_literals``,       86 s
                                ``part_start``, ``part_valid``), exit 1
==============================  =====================================================  =======

The control gives a long run one literal less from its group's window. Its failure means
unproven, not a counterexample, and we did not run a bounded search for one.

Mutant 7 delays the extender's reads by up to 16 bytes. On the compress unit bench it added
one cycle to each page we tried whose last match runs from early in the page to its end, and
to none of the others. The identical twin pair shows it when only lane 0 carries it. In a scratch build
of the bench of e227b87 whose ``lzc_top`` had lanes 1 to 3 unmutated, the crafted run failed with ``twin pages tag 41
and 42 took 2076 cycles on lane 0 and 2075 on lane 1``. With the mutant in all four lanes the
pair agrees, and one cycle stays far inside the page bound of 2152.

Mutant 26 turns a read choice of entry 2 into entry 0 when the fallback choice decides, that
is when the queue has wrapped and no entry from the head on, no fresh entry and no extension
may read. Entry 0 then lies before entry 2 in position order, so its extra read covers bytes
that are already written, and the result at worst lands on an entry that is already done.
We expect a delay at most. It changed no page time on 62 unit-bench pages (the adversarial
set and the workload pages) nor on the crafted run.

Mutant 16 was read before as an entry stage that keeps loading ``entry_look0`` while the
stream waits. In ``mutated.v`` the stuck term is the hold condition, so the flop is never
loaded and keeps its power-up value. Sign-off's runs start from all ones
(``+verilator+rand+reset+1`` in ``mutants/runs/16.log.cmd``), so ``look0`` reads 1 for every
pair. Every position 2k up to 4092 has a window, so the only pair that changes is 2047, whose
position 4094 is looked up from the bytes left in the word queue. Unlike mutant 30 it makes no
table read, and it sees the macro output left by pair 2046. The pages of tags 43 and 44 did
not put position 4040 in that word, and the pair of tags 51 and 52 does. On the compress unit
bench with ``entry_look0`` tied to 1, 9 of the 12 pages of this kind with seeds 101 to 112
took 2083 cycles against 2074 to 2080 unmutated, and the other three kept their time. Sign-off's run of the crafted run on this mutant gives::

    BENCH FAIL crafted: twin pages tag 51 and 52 took 2082 cycles on lane 0 and 2087 on lane 1 (time 32326.412 ns, core cycle 35563)

Mutant 11 keeps the lane one more cycle in RESPOND. The response slice of ``lzc_lane_port``
is always ready when the lane raises its response, since the dispatcher takes each response
at once and the lane gives one a page. The lane's next command comes only after the page's
output, completion and the next fetch, at least about 20 cycles later by our count of the
stages. It is not equal at the ports of ``lzc_lane_ctrl``
or ``lzc_lane``, and a proof on the whole top was not attempted.

The explorations above used scratch copies of the RTL outside the repository with each change
made by hand, driven by the compress and expand unit benches. They are not committed.

Results
-------

================================================  =================  ========  ============
run                                               all modules        control   mutants step
================================================  =================  ========  ============
``build/mut0``, bench of b7445ed                  23 of 30, 1 equal  18 of 20  698 s
``build/mut2``, lane-test bench (now in 571ed67)  25 of 30, 1 equal  18 of 20  663 s
``build/mut-lane-0``, 5eead16                     25 of 30, 1 equal  18 of 20  1,028 s
``build/mut-lane-1``, 9c0dd6f                     26 of 30, 1 equal  18 of 20  832 s
``build/mut-lane-2``, 7e70942                     26 of 30, 1 equal  18 of 20  840 s
================================================  =================  ========  ============

Sign-off's own prover settled one mutant as equal in every run, and mutant 24 is not among
them. The new catches in ``build/mut2`` come from the crafted run::

    BENCH FAIL crafted: 8 memory words differ from the expected image (time 26016.134 ns, core cycle 28621)
    BENCH FAIL crafted: twin pages tag 43 and 44 took 2078 cycles on lane 0 and 2087 on lane 1 (time 26016.134 ns, core cycle 28621)

``BENCH_BUILD=build/tb/bench_lane BENCH_THREADS=1 tests/run_bench.sh`` on the lane-test branch (now in 571ed67) passes all
twelve runs in 9.8 s together. The crafted run takes 1.9 s of them. The model's tests
(``python3 -m unittest discover -s tests/model``) pass, 58 tests, on the model of the lane-test branch (now in 571ed67).

``build/mut-lane-1`` is the first run at the bar. Its mutants check reports ``86.667 % (at
least 85), 26 of 30 caught (1 others proved equivalent)`` and ``18 of 20 caught`` in control
logic, and it failed only on the pending row, which asked to be removed. ``build/mut-lane-2``
gives the same figures, and its mutants check passes with the row gone. The survivors of
both are 7, 11, 24 and 26.

On 7e70942 the twelve runs of ``BENCH_BUILD=build/tb/bench_m BENCH_THREADS=2
tests/run_bench.sh`` pass in 8.3 s together (crafted run 1.6 s), and
``BENCH_REVISION=eco tests/run_bench.sh`` after ``make eco-rtl`` passes all twelve in 8.1 s.
The model's tests pass, 72 tests in 324 s. The cases regenerated by ``model/gen_cases.py``
and ``model/gen_cases.py --revision eco`` into a scratch folder are equal to ``tests/cases``
and ``tests/cases_eco``.

Open
----

The lane meets the bar and its row in ``tb/pending`` is gone. Mutants 7, 11 and 26 still
survive. Mutant 7 changes page times only, and 26 is expected to do no more. Either acts
alike in all four lanes, so the twin pairs cannot show it. Mutant 11 needs a lane response that the top does not
take at once. None of the three is equal at the ports of ``lzc_lane`` or of a smaller module,
and no proof on the whole top was attempted.

Input-end count of the boundary decoder
---------------------------------------

A one-line fault in ``rtl/lane/lzc_boundary_decoder.sv`` passed every CI test at 44c24aa:
at start, the decoder's input-end count ``buffer_end`` takes ``length[5:0]`` in place of
``length[6:0]`` (the count is held to 127 bytes). It is not among sign-off's drawn
mutants. Read from the RTL, it shows only for a stream of exactly 64 bytes:

- ``buffer_end`` is loaded from the descriptor length only in the start cycle. Every later
  cycle loads it again from the bytes left, so the fault lives for one cycle, in which the
  buffer holds no word of the new page.
- In that cycle every byte at or past ``buffer_end`` reads as an opcode past the input end
  (a decode error), and the bytes before it wait for input. The pointer is at byte 0 until
  a group issues, so only an error at byte 0 reaches the pointer loop, two cycles later.
- The faulty count is 0 for a length of 64 and 1 to 63 for lengths of 65 to 127, and
  lengths under 64 or over 127 load the same count as before.

So a valid stream of 64 bytes ends ``DECODE_ERROR`` with nothing written. No page of the
bench or of the expand unit bench had a stream of that length.

Tests added in 36b1979: the bench's lengths run (``+test=lengths``) expands valid streams of
63, 64 and 128 bytes (tags 21 to 23, pages of random bytes and then zeros found by
``stream_of_length`` in ``model/gen_cases.py``), in both revisions, and the expand unit
bench has the same three streams (``length_63``, ``length_64``, ``length_128``). The
results, all on this machine at 36b1979:

==========================================================  ==========================================
run                                                         result
==========================================================  ==========================================
``tests/run_bench.sh`` on the RTL                           12 of 12 pass
``tests/run_bench.sh lengths`` with the fault in a copy     fails: ``completion of tag 22: status 2
of the RTL (``BENCH_DESIGN``)                               length 0, expected status 0 length 4096``
``BENCH_REVISION=eco tests/run_bench.sh lengths``           passes
``tests/unit/expand/run.sh`` 2, 3 and 6 on the RTL          0 failing
the same with the fault, in a copy of the repository       ``length_64`` fails at 2, 3 and 6, no
                                                            other page fails
the same with the fault at ``DECODE_OPS`` 2, streams of     only ``length_64`` fails
63, 64, 66, 68, 72, 80, 96, 100, 111, 124, 126 and 128
bytes (a scratch copy of the unit bench's case list)
``signoff run signoff/lzc_lane.toml --only                  lock, design, bench pass; mutants 26 of 30
lock,design,bench,mutants -j 6``                            (pass), survivors 7, 11, 24, 26 as before
``signoff run signoff/lzc_top.toml --only                   lock, design, bench pass; mutants 25 of 30
lock,design,bench,mutants -j 6``                            (open, listed), survivors 0, 4, 15, 20, 33
                                                            as before
==========================================================  ==========================================

The new expands catch no drawn mutant that the bench missed before, so both counts are
unchanged. The whole sign-off runs of both levels were made at c01d077, with the bench
before these expands, and were not made again: the build folder of c01d077 is not on the
machine of these runs.
