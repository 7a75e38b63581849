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
======================  =========================  ==========================  ========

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

Survivors
---------

=====  =====================================  ==========================================
No.    mutant                                 status
=====  =====================================  ==========================================
0      ``lzc_regfile.sv:159`` ack_error       proved equal (``prove.sh ack_error``)
1      ``lzc_copy_executor.sv:475`` lane 3    caught by the crafted run (tag 44)
4      ``lzc_boundary_decoder.sv:125``        equal by ``equiv_simple``, no control run
7      ``lzc_match_extender.sv:358`` lane 1   stands, changes page time only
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
copies do not share. A Yosys run by hand (``equiv_make`` on the two decoders, then
``equiv_simple``) proved all 7,723 ``$equiv`` cells in 1,141 s. That flow is not in the
script and has no control run, so we do not count it as a proof yet.

Mutant 7 keeps ``entry_fresh[2]`` set after its first read, so that entry's second read
goes ahead of newer first reads. Every read compares bytes that are already written, and
the parse commits in position order, so only the page time moves. No page comes near its
bound for it, and we added no check on exact cycle counts.

Mutant 15 keeps path 3's output gearbox accepting after the page's last word. A lane sends
exactly its page's words with the last one flagged, and the next word comes only after the
gearbox is started again, so its raised ready is never used. Mutant 20 lets the lane 2
port slice overwrite its main register while the spine slice is not ready. The output
gearboxes win their macro in turns, a beat waits at most one cycle for its write, and four
words take four cycles, so the spine slice is ready in every cycle after reset.

Mutant 33 removes the reset of ``source_valid``, ``check_valid`` and ``check_failed`` in
lane 2's copy executor (the brief's reading named ``check_failed`` only). After a core
reset of one cycle in mid-page, one stale window goes on through the executor. Its
page-buffer write is dropped because the lane resets to compress mode, and ``failed``,
which it may set, is cleared by the next start. We did not run the one-cycle reset on a
failed source check. The expand engine's ports do see the stale write, so a proof would
have to cover the whole lane, and we did not try it.

Open
----

- The mutants check stays open at 24 of 30 on the new bench (``signoff run
  signoff/lzc_top.toml -j 2 --only design,bench,mutants --out build/mut1``). Mutant 1 is
  caught there by ``test=crafted,seed=3``.
- Mutant 4 needs the ``equiv_simple`` flow in ``prove.sh`` together with a control that
  the same flow rejects.
- Mutants 15, 20 and 33 are not equal at any module small enough to prove, and mutant 7
  is a real timing change. The bar of 26 of 30 cannot be met by stimulus at the top's
  ports on this RTL.
