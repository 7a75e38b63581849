Mutants of the top-level draw on 9fa4036
=========================================

.. note:: The runs below were made on a machine that was replaced before their commits
   reached main. Their files went in unchanged: the flow as b7445ed, the late change as
   ab808a5 and the mutant tests as 571ed67, so this record names those commits.

Sign-off's mutants check of ``lzc_top`` catches a mutant when some run of the top-level
bench fails or hangs. The bar is 26 of 30 over all modules and 14 of 20 in control logic.
We reproduced the draw of the local CI on the unchanged RTL::

    signoff run signoff/lzc_top.toml -j 2 --only design,bench,mutants --out build/mut0

Lock was left out because the worktree has no shared lock beside it. Design and bench
passed, and the mutants check stayed open with the figures of the CI run:

======================  =========================  ==========================  ========
run                     all modules (bar 26)       control (bar 14)            time
======================  =========================  ==========================  ========
``mut0``, old bench     23 of 30, 7 proved equal   15 of 20, passes            2,800 s
``mut1``, this bench    24 of 30, 7 proved equal   15 of 20, passes            2,685 s
``mut-top-2``, 7e70942  25 of 30, 7 proved equal   15 of 20, passes            2,730 s
======================  =========================  ==========================  ========

The last row is a later run in a checkout with the shared lock beside it, so lock ran too::

    signoff run signoff/lzc_top.toml -j 2 --only lock,design,bench,mutants --out build/mut-top-2

Lock, design and bench passed. A run of 8be1ee0 (``build/mut-top-1``), whose dense-tail pair
used seed 109, was stopped after 46 of its mutants, once it was clear that mutant 7 had
survived it (see below).

Bench change
------------

The crafted run has a fifth group of expand pages (tags 41 to 44, one on each lane). Their
streams are records of one literal and a copy of 7 or 8 bytes at distance 1, written as
``sml_d`` or ``pre_d``. Most records write 8 bytes, so the copy starts at byte 1 of an
output window and takes every byte from byte 0 of the same window, which is the case the
copy executor's ``chained`` logic handles. A record of 9 bytes now and then moves the
records across the other window bytes. The pages have no bound of their own and are checked
by their completion and the final memory image.

With the bench of 607cea7 all 12 runs pass (``tests/run_bench.sh``, 9.7 s of runs, crafted
run 1.5 s). On a scratch copy of the RTL with ``chained[1]`` forced to 0 in lane 3 alone,
the crafted run fails and the other pages stay right::

    page tag 44 (expand) on lane 3 took 529 cycles
    memory word at 0x41b60: got c7c7...eec7ee, expected c7c7...eeeeee
    BENCH FAIL crafted: 23 memory words differ from the expected image

Dense-tail twin pair
--------------------

Tags 53 and 54 of the crafted run are one page twice, pushed after every earlier page has
completed, so they run on lanes 0 and 1 and must take the same time (the twin rule of the
lane's record). The page (kind 10, seed 262) is made of literal runs of 1 to 5 bytes and
copies of 4 to 39 bytes from up to 3000 bytes back. Over its last 37 to 396 bytes the copies
are 4 to 23 bytes long and literal runs come half as often, so near the page end several
queued candidates match all of their first 8 bytes and want a second read while newer
candidates want their first. The order of those reads then sets the page's last cycles.
Both pages take 2083 cycles on the unmutated RTL.

The seed was chosen on the compress unit bench with entry 2's ``entry_fresh`` changed by hand
as sign-off draws it. One seed in 200 (262) moved the page time there, by one cycle. On
sign-off's own ``mutated.v`` of ``build/mut-top-1`` the crafted run with this pair fails::

    BENCH FAIL crafted: twin pages tag 53 and 54 took 2083 cycles on lane 0 and 2084 on lane 1 (time 32319.140 ns, core cycle 35555)

Survivors
---------

=====  =====================================  ==========================================
No.    mutant                                 status
=====  =====================================  ==========================================
0      ``lzc_regfile.sv:159`` ack_error       proved equal (``prove.sh ack_error``)
1      ``lzc_copy_executor.sv:475`` lane 3    caught by the crafted run (tag 44)
4      ``lzc_boundary_decoder.sv:125``        proved equal (``equal.sh``, with control)
7      ``lzc_match_extender.sv:358`` lane 1   caught by the crafted run (tags 53 and 54)
15     ``lzc_gearbox_out.sv:101`` path 3      stands, no word follows a page's last
20     ``lzc_skid_buffer.sv:66`` path 2       stands, the output gearbox is always ready
33     ``lzc_copy_executor.sv:549`` lane 2    stands, hidden by the lane's mode multiplexer
=====  =====================================  ==========================================

Mutant 0 sets ``ack_error`` to 1 in every core cycle without an access. It is not the
"written in every cycle" change read before. The bridge samples ``ack_error`` at the
``clk_cfg`` edge right after the access edge, and the access edge always writes it. The
plan (Clocks and resets) fixes the phase: the rising edges of ``clk_cfg`` coincide with
every other rising edge of ``clk_core``, and there is no asynchronous clock. So no run can
give ``clk_cfg`` another phase. ``tests/formal/prove.sh ack_error`` builds the cfg bridge
and register file wired as in the top (``cfg_slice.sv``), once as written and once with
``ack_error.patch``, drives both clocks from one global clock in that phase
(``cfg_miter.v``) and proves every slice output equal from a start of zeros. ABC's
induction merges all but 120 of the 3,076 registers, and PDR closes in under a second::

    Property proved.  Time =     0.04 sec
    ack_error: equal

The control (``ack_error_control.patch``, ``ack_error`` taken in the cycles between
accesses instead of at the access) is found different in frame 37 with exit 1. We also
ran the mutant by hand with ``clk_cfg`` rising half a ``clk_core`` period late, which the
plan does not allow, and it came out different in frame 22. So the proof rests on the
phase rule.

Mutant 4 only changes ``known`` of byte 45, and ``known`` is 1 for every ``med_d`` code
either way. The AIGER miter of ``prove.sh decoder_known`` did not close in 900 s, because
the out-of-range reads of the decoder's tables leave about 700 free inputs that the two
copies do not share. ``tests/formal/equal.sh`` (described in the lane's record) closes it
from sed scripts that make the same change as the patches, on
``rtl/lane/lzc_boundary_decoder.sv``:

===================================  ======================================================  =====
sed script                           result                                                  time
===================================  ======================================================  =====
``tests/formal/decoder_known.sed``   ``FORMAL PASS``, all 7,427 matched bits proved          77 s
``decoder_known_control.sed``        ``FORMAL FAIL``, 1 unproven (``g_first[45].known``),    87 s
                                     exit 1
===================================  ======================================================  =====

The control also clears ``known`` of byte 45 for the 5x codes, which are ``sml_d`` or
``pre_d`` opcodes. As for mutant 24 of the lane, its failure means unproven and not a
counterexample. Sign-off still lists mutant 4 as a survivor, since its own prover did not
settle it.

Mutant 7 was read before as ``entry_fresh[2]`` kept set after its first read. Sign-off
gives it as ``the value after 'if (issued) begin' inverted`` in lane 1, and in ``mutated.v``
the next value of the flag is ``allocate | ~(issued ? 0 : fresh)``. The flag of entry 2 is
therefore set by each of its reads and toggles in every other cycle, so its reads win or
lose against the other entries' reads every other cycle. Only the page time moves, by a
cycle either way. A dense-tail pair with seed 109, found for the first reading, took 2082
cycles on both lanes with the drawn mutant, and seed 262 was then found for the drawn one.

Mutant 15 keeps path 3's output gearbox accepting after the page's last word. A lane sends
exactly its page's words with the last one flagged, and the next word comes only after the
gearbox is started again, so its raised ready is never used. Mutant 20 lets the lane 2
port slice overwrite its main register while the spine slice is not ready. The output
gearboxes win their macro in turns, a beat waits at most one cycle for its write, and four
words take four cycles, so the spine slice is ready in every cycle after reset.

Holding the NoC write channel back reaches neither of them. The write engine stores a
lane's slot only once the lane has sent its last word and its response (the dispatcher
moves the lane to its write state only then), and the lane takes its next page only after
that page's completion. The gearbox never waits for the write engine, since its macro
writes win over the engine's reads. A next page's first word right behind a page's last
word does not occur either, because the lane's next command follows the completion and a
whole page fetch.

Mutant 33 removes the ``!rst_n`` term from the reset of ``check_failed`` in lane 2's copy
executor, and keeps its clear at ``start``. A core reset of one cycle right after a window
that fails its range check leaves ``check_failed`` set for one cycle, and ``failed`` is set
in the cycle after the reset. ``failed`` is cleared by the next ``start`` of the expand
engine, and before that the lane is idle in compress mode, with ``running`` and the engine's
``busy`` clear. The lane takes a command only two cycles after its reset at the earliest, and
the top gives one only after the descriptor registers are written again, a push, a dispatch
and a fetch. A clean page on lane 2 right after such a reset therefore starts with ``failed``
clear, and we did not add that run to the bench. The copy executor's ``decode_error`` and
``stop_decode`` outputs do show the flag while the lane is idle, and only the lane's command
timing keeps it unseen, so a proof would have to cover at least the whole lane. We did not
try it.

Open
----

- The mutants check stays open at 25 of 30 (``build/mut-top-2`` on 7e70942), against the
  bar of 26. Its control figure is 15 of 20, and the survivors are 0, 4, 15, 20 and 33.
- Mutants 0 and 4 are proved equal by ``tests/formal/prove.sh ack_error`` and
  ``tests/formal/equal.sh`` with the sed scripts above, each with a control that the same
  run rejects. Sign-off does not count either proof.
- Mutants 15, 20 and 33 change no behaviour that the top's ports can reach, by the
  arguments above, but none of them is equal at a module small enough to prove, and no
  proof on the whole top was attempted. The bar of 26 of 30 cannot be met by stimulus at
  the top's ports on this RTL.
