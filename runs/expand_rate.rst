Expand rate of short-record pages
=================================

``tests/expand_rate.sh`` expands four pages that the model's encoder writes as runs of
short records (``model/record_pages.py``) and holds them to the 580 cycles of the
specification. On the frozen RTL (99917e8) it failed::

    page tag 3 (expand) on lane 2 took 629 cycles
    page tag 4 (expand) on lane 3 took 625 cycles
    page tag 1 (expand) on lane 0 took 1010 cycles
    page tag 2 (expand) on lane 1 took 1010 cycles
    BENCH FAIL workload: an expand page took 1010 cycles, the limit is under 580

Cause
-----

We spliced counters into a scratch copy of the expand engine (not committed) and ran the
same case. On a page of 8-byte records (``sml_l`` of 4 bytes, then one ``sml_d`` of 4) the
boundary decoder issued 484 groups that ended at a literal opcode and 504 literal-run
steps, about two steps a record. The copy executor only ever had one piece at the head of
its queue, so it laid out 958 windows of 4 bytes and 33 of 8 in 991 cycles. It can merge a
literal piece and a match piece into one window, but the decoder never gave it both in
time. A page of 20-byte records took three decoder steps a record (192 groups of two
matches, 197 groups that ended at the literal opcode, 217 run steps), and 190 of its 610
windows were 4 or 5 bytes wide.

Fix
---

The fix is on the branch ``expand-rate`` (78e1493), not on the main line. The layouts and
sign-off runs of the main line are of the frozen RTL with 88320fa, and the fix needs a
rebuild of both levels and a better test first (see below). The boundary decoder there
sizes a literal opcode of one to five bytes (``E1`` to
``E5``) with its bytes, as it already does for a match opcode with literals, so the opcode
does not end its group and its bytes leave in its own piece. Every opcode still spans at
most six bytes, so the lookahead selects keep their width and the pointer loop is
unchanged. Literal opcodes of six bytes or more still end their group and take run mode.
The copy executor is unchanged. With the fix, every window of the four pages is 8 bytes
wide (512 windows a page). On the 20-byte pages the decoder now waits on a full piece
queue for about 190 cycles a page, so the executor sets the pace.

========================================  ==============  ==============
figure                                    99917e8         78e1493
========================================  ==============  ==============
record pages, 8-byte records (cycles)     1,010 and 1,010 531 and 531
record pages, 20-byte records (cycles)    629 and 625     530 and 530
``FIGURE expand_page_cycles``             564             541
``FIGURE compress_page_cycles``           2,164           2,164
``FIGURE expand_3byte_cycles``            701             700
bench runs                                12 of 12        12 of 12
lane cells after synthesis                77,635          78,748
lane cell area after synthesis (um2)      9,201.8         9,262.0
lane flops after synthesis                9,175           9,175
========================================  ==============  ==============

Every page time of the twelve bench runs was compared between the two commits. Of the
pages that changed, all are expand pages and all got faster (by 1 to 30 cycles). The
synthesis figures come from ``make -f flow/block.mk DESIGN=lzc_lane synth`` in a build
folder of each commit's own.

Not covered
-----------

Records with a literal run of 6 to 11 bytes and one short match still take two decoder
steps. In the scratch copy, pages built by ``record_pages.py`` with 6 literals and a 4-byte
match took 819 cycles, and with 8 literals and a 4-byte match 691. Closing that needs
literal opcodes of up to 11 bytes in a group, which spreads one opcode over two pieces.

Mutants
-------

``signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants`` on the fix (the
main line of a8972bb with 78e1493 on top) catches 24 of 30, under the 26 needed. The two
boundary-decoder table survivors are back (write address bit 4 of ``one_ready`` and bit 1
of ``two_ready``). On the frozen RTL only the paced expand pages of the crafted run
caught them, through the 580-cycle limit (``mutants.rst``). The fix speeds expand pages by
up to 30 cycles, so those pages likely stay under the limit with either mutant now; we
have not traced it. So the fix needs a new page that the table entries decide before it can go on the main line, or
the lane's CI run fails.

Layout
------

The lane was built with the fix from an empty build folder of its own by ``make lane``
(placement at 4 threads, the rest at 10, on the main line of a8972bb with 78e1493 on top,
beside other runs). Only the flow's own timing was read, no sign-off run was made, and
the top was not built around it.

===================== ====================== ======================
stage                 lane of 5ddd8b2        lane with the fix
===================== ====================== ======================
global route, setup   -0.25 ps (repaired)    -0.05 ps (repaired)
detailed route        0 violations           0 violations
ECO (in place)        12 swaps, +0.03 ps     14 swaps, +1.4 ps
final setup at SS     +0.03 ps               +1.42 ps
final hold at FF      +1.16 ps               +4.01 ps
===================== ====================== ======================

So the decoder change does not cost the lane its timing, as far as the flow's final timing
reads it.
