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
``mut-a``, 8003e19      25 of 30, 7 proved equal   15 of 20, passes            2,886 s
======================  =========================  ==========================  ========

The last row is a later run in a checkout with the shared lock beside it, so lock ran too::

    signoff run signoff/lzc_top.toml -j 2 --only lock,design,bench,mutants --out build/mut-top-2

Lock, design and bench passed. The row of 8003e19 is the same command with ``--out
build/mut-a``, made to read mutants 15, 20 and 33 as sign-off draws them. Its survivors are
again 0, 4, 15, 20 and 33, and ``mutants.csv`` describes the last three as follows.

====  =========================================================================================
No.   sign-off's description
====  =========================================================================================
15    ``lzc_gearbox_out.sv:101``: bit 0 of a constant inverted in ``accepting <= 1'b0;``, in the
      logic of ``g_path[3].u_gearbox_out.accepting``
20    ``lzc_skid_buffer.sv:66``: ``g_path[2].u_lane_port.u_dst.out_ready`` stuck at 1 in
      ``~main_valid | out_ready``, in the logic of ``g_path[2].u_lane_port.u_dst.g_double.main_free``
33    ``lzc_copy_executor.sv:549``: ``rst_n`` of lane 2 stuck at 1 in ``!rst_n``, in the logic of
      ``u_lane2.u_expand_engine.u_copy_executor.check_failed``
====  =========================================================================================

A run of 8be1ee0 (``build/mut-top-1``), whose dense-tail pair used seed 109, was stopped
after 46 of its mutants, once it was clear that mutant 7 had survived it (see below).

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
15     ``lzc_gearbox_out.sv:101`` path 3      proved equal (``slices.sh``, with controls)
20     ``lzc_skid_buffer.sv:66`` path 2       proved equal (``slices.sh``, with controls)
33     ``lzc_copy_executor.sv:549`` lane 2    stands, shows only in data that is not valid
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

Mutants 15 and 20
-----------------

Mutant 15 keeps path 3's output gearbox accepting after a page's last word, so its
``in_ready`` stays high until the next ``start``. Mutant 20 frees the main register of lane
2's dst port slice in every cycle, so the slice would overwrite a word that the spine slice
has not taken. Neither changes anything unless a word waits: at a gearbox that is not
accepting or is full, or in the port slice while the spine slice is not ready. We proved
that no word ever waits there on this RTL, and then that each mutated slice equals the
original once that holds.

The proofs are assume-guarantee steps on slices of the design, run by
``tests/formal/slices.sh CASE`` from a start of zeros, as sign-off's own prover starts. The
parts cut out of a slice become free inputs, so a slice can do everything that the design
can, and the signals into those parts become outputs. Every clock gate is modelled as a
load enable of the register block behind it, with ``scan_en`` low
(``tests/formal/gate_enables.py`` on the copies under ``build/formal``), so ABC reads a
single-clock model. Each step runs ``&scorr`` and then PDR.

================  ==============================  =================================  ============================  ========================
case              slice                           proves                             assumes                       control (exit 1)
================  ==============================  =================================  ============================  ========================
``lane_quiet``    ``lzc_lane`` without its two    no ``dst_valid`` from reset or     nothing                       ``dst_complete`` never
                  engines and page buffer         from the last word's handshake                                   set, fails in frame 6
                                                  to the next command's handshake
``top_paths``     ``lzc_top`` without the lanes,  on every path, a word in the       ``lane_quiet`` at every       ``gout_start`` never
                  NoC engines, cfg bridge,        spine's dst slice finds the        lane's ports                  raised, fails in frame 8
                  register file, staging macros   gearbox ready, and a word in the
                  and input gearboxes             port's dst slice finds the spine
                                                  slice ready
``gearbox_last``  ``lzc_gearbox_out`` against     outputs equal, and ``in_ready``    the original is ready for     every taken word ends
                  mutant 15 (``.sed``)            equal whenever ``in_valid``        every word (``top_paths``)    the page, frame 2
``skid_ready``    two copies of the 65-bit,       outputs equal, when ``out_ready``  nothing                       ``main_free`` is
                  two-word ``lzc_skid_buffer``    differs only while ``out_valid``                                 ``out_ready``, frame 2
                                                  is low
``port_free``     ``lzc_skid_buffer`` against     outputs equal                      the original's ``out_ready``  ``main_free`` is
                  mutant 20 (``.sed``)                                               is high while ``out_valid``   ``~main_valid``, frame 3
                                                                                     (``top_paths``)
================  ==============================  =================================  ============================  ========================

Every step and its control ran on f5e2380, one after the other::

    for step in lane_quiet top_paths gearbox_last skid_ready port_free; do
      tests/formal/slices.sh $step; tests/formal/slices.sh ${step}_control
    done

The proofs exit 0 and the controls exit 1, each in under 7 s. Some of the lines::

    Invariant F[8] : 22 clauses with 0 flops (out of 65) (cex = 0, ave = 9.00)
    lane_quiet: proved
    Invariant F[16] : 699 clauses with 0 flops (out of 215) (cex = 0, ave = 45.58)
    Property proved.  Time =     4.86 sec
    top_paths: proved
    gearbox_last: proved
    skid_ready: proved
    port_free: proved
    Output 0 of miter "build/formal/top_paths_control/model" was asserted in frame 8.  Time =     0.06 sec
    top_paths_control: fails

For mutant 15, ``top_paths`` gives the assumption of ``gearbox_last`` on path 3. The only
output of the mutated gearbox that can differ is then ``in_ready`` while ``in_valid`` is low,
and it goes only to the spine's dst slice (``dst_ready[3]``), which by ``skid_ready`` acts the
same on either value while it holds no word. For mutant 20, ``top_paths`` gives the
assumption of ``port_free`` on path 2, and the port slice's outputs are then equal in every
cycle. So both mutants leave every register outside the mutated slice, and every port of
the top, unchanged in every cycle. We also
took each assumption out once by hand: ``gearbox_last`` then fails in frame 2, ``port_free``
in frame 3 and ``top_paths`` in frame 4, so every step needs its assumption. The controls'
counterexamples meet the same assumptions, so no assumption rules out every trace.

The first form of ``top_paths`` kept the lanes' control and output stage in the slice and
modelled the clock gates with ``clk2fflogic`` (4,218 latches, 685 in the property's cone).
PDR was still at frame 40 after 6 minutes and was stopped. With the gates as load enables
the same slice had 344 registers in its cone and was still at frame 17 after 3 minutes.
Splitting the lane's part off as ``lane_quiet`` and assuming it at the lanes' ports closed
both steps in seconds.

This also settles the stimulus ideas. Holding the NoC write channel back reaches neither
mutant, because the write engine stores a lane's slot only once the lane has sent its last
word and its response, and the gearbox never waits for the write engine, since its macro
writes win over the engine's reads. Output pages of any length and pages back to back on
one lane reach neither, because ``top_paths`` holds for every input at the top's ports.

Mutant 33
---------

Sign-off changes the net ``rst_n`` of the ``!rst_n`` in ``if (!rst_n || start)`` at line 549,
and Yosys keeps that condition as one net for the three registers of the block. So
``source_valid``, ``check_valid`` and ``check_failed`` all lose their reset and keep their
clear at ``start`` (``549s/if (!rst_n || start) begin/if (start) begin/`` makes the same
change). After a core reset during an expand page on lane 2, the window that was in the
layout stage goes on through the source, hold, delay, older and write stages. In the fifth
cycle after the lane's internal reset, ``pb_write_enable`` is raised once, and the window may be
pushed into entry 0 of the dst queue. If that window failed its range check,
``check_failed`` and then ``failed`` are set too, and ``failed`` stays set until the next
``start``.

=====================  ==========================================================================
signal                 where it goes while lane 2 is idle after the reset
=====================  ==========================================================================
``decode_error``,      the expand engine's completion, which acts only while ``busy``. ``busy`` is
``output_done``        clear from the reset to the next ``start``, and ``start`` clears ``failed``.
``stop_decode``        the boundary decoder, which is held stopped from the reset to ``start``
``pb_write_enable``    the lane's page buffer multiplexer, which selects the compress engine from
                       the reset until the lane takes a command. The lane raises ``cmd_ready``
                       first in the second cycle after its internal reset and then every other
                       cycle, so the expand engine gets the page buffer in the fourth cycle at
                       the earliest, together with ``start``, which clears the write stage a
                       cycle before the window would reach it (by the RTL, not proved).
``dst_data``           ``failed ? 0 : dst_queue[dst_read]`` in every cycle. The lane's mode
                       multiplexer and output register pass it to the lane's ``dst_data`` with
                       ``dst_valid`` low, from the next expand start on lane 2 until that page's
                       first word is pushed.
=====================  ==========================================================================

So no status register, interrupt or completion record can show the flag. A run with a
one-cycle core reset right after a window that fails its range check, followed by reads of
the status registers and a clean page on lane 2, would pass on the mutant as on the design
by this table, and we did not add it to the bench.

We tried to prove the page buffer row as a property of the mutated lane alone (a write of
the expand engine in expand mode comes at least seven cycles after its start), in a slice
with the compress engine, page buffer, boundary decoder and piece queue cut out. It failed
in frame 12 on the original lane as well. With the queue's outputs free, an expand start in
the lane's reset cycle leaves the copy executor running with pieces that the real queue,
emptied by the same reset, would not hold. Keeping the decoder and queue would have brought
their data paths into the proof, and we dropped the attempt.

We checked the lane's part with bounded runs on a miter of the lane, the original against
the sed copy, built with ``miter -equiv`` from both copies with their compress engine and
page buffer cut out and shared, and the clock gates as enables. Its outputs were split with
ABC's ``cone`` into the lane's ``dst_data`` compared in every cycle, and the other lane ports
together with ``dst_data`` compared while ``dst_valid`` is high. These are scratch runs under
``build/m33`` and are not committed.

=====================================  ============================  ====================================
miter of the lane                      ``dst_data`` in every cycle   other ports, and ``dst_data`` while
                                                                     ``dst_valid``
=====================================  ============================  ====================================
boundary decoder and queue kept        differs in frame 18 (55 s)    no difference in frames 0 to 13,
(9,196 registers)                                                    frame 14 open after 1,400 s
boundary decoder and queue cut         differs in frame 13 (2.5 s)   no difference in frames 0 to 13,
as well (4,125 registers)                                            frame 14 open after 1,200 s
=====================================  ============================  ====================================

In the second miter the difference of frame 13 therefore comes with ``dst_valid`` low, but
that miter's cut queue can deliver pieces that the real one would not hold (as in the
attempt above), so its traces cover more than the design can do. A
proof was not tried, because ``&scorr`` merged only 110 of the first miter's 9,196 registers
(46 of the second's 4,125): the extra window makes most of the copy executor's registers
differ for a few cycles, which no register-by-register induction can carry.

The top takes the lane's ``dst_data`` only with ``dst_valid``, with one exception. Every data
register on the way (the port slice, the spine slice, the gearbox's quarters and holding
buffer) also loads during a core reset, since each clock gate's enable includes its reset.
A core reset while the lane shows the differing word copies it into the port slice. Two
further resets, with nothing sent between them, carry it through the spine slice into all
four quarters of the gearbox, and a compressed page of 1 to 3 words on lane 2 then writes
those quarters into its only beat. A scratch Verilator bench of the RTL's dst path (two
copies of port slice, spine slice and gearbox, ``build/carry``) shows that part, with the two
lane words different only during the first of three one-cycle resets and a one-word page
after them::

    beat A 111111111111111111111111111111111111111111111111000000000000aaaa
    beat B 222222222222222222222222222222222222222222222222000000000000aaaa

The write engine sends the whole beat, so the word would show on ``noc_wdata`` in bytes
whose strobes are low. The interface gives no value for those bytes, so no test written
from it can check them. The whole sequence at the top's ports was not run, and its other
steps rest on reading the RTL. Mutant 33 is therefore not proved equal at the top's ports,
and by this reading it is not equal there, but differs only in bytes that the interface
leaves open.

Open
----

- The mutants check stays open at 25 of 30 (``build/mut-a`` on 8003e19), against the bar of
  26. Its control figure is 15 of 20, and the survivors are 0, 4, 15, 20 and 33.
- Mutants 0, 4, 15 and 20 are proved equal by our own runs (``prove.sh ack_error``,
  ``equal.sh``, ``slices.sh``), each with a control that the same run rejects. Sign-off
  counts none of these proofs.
- Mutant 33 stands. By the reading above it changes only the bytes of ``noc_wdata`` whose
  strobes are low, after a run of core resets. The bounded checks cover the lane's ports
  for 14 cycles from a start of zeros, and no proof covers them. The bar of 26 of 30 cannot
  be met by a test written from the specification on this draw.
