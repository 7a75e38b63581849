Expand rate of short-record pages
=================================

On the RTL of f2a2fee the bench's workload run failed 52 of its 133 page checks
(``EXPAND_LATENCY`` 40), all on expand pages, 47 of them record and sweep pages. The decoder
ended a group at every literal opcode and took the literal bytes in a step of their own, so a
record of 4 literals and a 4-byte match took two steps for 8 bytes of output. The record pages
of ``tests/expand_rate.sh``, with the bounds of this branch::

    page tag 1 (expand records8_1) on lane 0 took 1010 cycles, bound 547
    page tag 3 (expand records20_1) on lane 2 took 624 cycles, bound 547

Two more limits showed once the decoder kept its pace. With six input words the decoder
turned away an input word every few groups on pages of 13-literal records (614 cycles in the
expand unit bench), because the bytes of the last group stay in the buffer until the next
shift. And the executor gave each distance one read of the window's 8 bytes, so a window
that held the tail of one match and two more matches at new distances needed three reads.
It ended before the third piece, and pages of matches of mixed lengths at new distances
(4 and 9 bytes in turn, for example) lost about one window in five (up to 640 cycles in the
unit bench).

Fix
---

The decoder sizes a literal opcode of up to 15 literals with its bytes, so it stays in its
group. A long run ends its group, takes the rest of the window with it and streams on at up
to 16 bytes a cycle. The input buffer holds seven words. A group writes up to three pieces,
and a literal opcode before a match without literals goes into the match's piece. With
``DECODE_OPS`` at 2, a literal opcode of more than 5 literals pairs only as the second opcode,
which keeps the group table's second-opcode select at six ways.

The executor starts each read at the first match byte of its piece in the window and keeps
it for the next window, where the cut piece takes its first bytes from it. When the piece
needs more, a spare port reads its next window's bytes at once. Only distances of 64 bytes or
more are carried, so no read meets a byte that is not yet written. A match whose source lies
within the last five windows counts no read when the window is laid out. The lane's ports
and ``DECODE_OPS`` are unchanged.

The decoder holds the input end to 127 bytes instead of 63, since a literal opcode late in
the seven-word buffer can end at byte 71. With the cap of 63 a stale table entry read such an
opcode as past the input end, and the expand unit bench's page ``mixed_4`` failed with
DECODE_ERROR until 9501d0f.

``EXPAND_LATENCY`` is now 32, from the stage budget in the plan (Throughput, Expansion), and
the cases were regenerated, which changed their page bounds only.

Results
-------

Bench runs are ``BENCH_BUILD=build/tb/bench BENCH_THREADS=3 tests/run_bench.sh`` with the
bench of f2a2fee. The RTL before is that of f2a2fee, run with the same bench and cases. The
sweep is ``tests/expand_sweep.sh`` on 9501d0f, and its pages were also run on the RTL before.

==============================================  ======================  ======================
figure                                          RTL of f2a2fee          this branch (9501d0f)
==============================================  ======================  ======================
bench runs passing                              4 of 12                 12 of 12
``expand_page_cycles`` (workload)               1,028                   543
``compress_page_cycles`` (workload)             2,099                   2,099
``expand_3byte_cycles``                         701                     700
``backpressure_expand_page_cycles``             573                     530
record pages of ``tests/expand_rate.sh``        1,010, 1,010, 624, 626  530, 530, 530, 530
sweep pages within pace + 40 and under 580      492 of 673              673 of 673
longest sweep page                              1,028                   544
largest excess over a page's pace               514                     29
==============================================  ======================  ======================

The sweep's 673 pages are a page of every record form that the encoder writes (0 to 16
literals, matches of 4 to 12 bytes, small, medium, large and previous distances, 600 pages,
the three uniform 16-literal pages other than previous being stored raw), 72 pages of
matches of mixed lengths at new distances, and the page of 3,800 random and 296 zero bytes.
On this branch 665 of them take 14 to 17 cycles more than their pace. The others are the
pages of 9 literals and 4-byte matches (29 at small, medium and previous distances, 22 at
large) and of 16 literals and 5-byte matches (23 and 24), where the executor sometimes finds
only two pieces in the queue. The random and zero page takes 544 cycles against a pace of 527.

``tests/expand_latency.sh`` expands five pages through one lane and prints when each stage
first and last acts. On the zero page the first input word enters the decoder at cycle 2, the
first group issues at 5, the first window is laid out at 7 and written at 13, the first output
word leaves the lane at 15, the last window is laid out at 518 and the response comes at 529.
The random and zero page, the 4-literal and 13-literal record pages and the page of 4- and
9-byte matches take 544, 530, 530 and 530 cycles there, as in the bench.

The expand unit bench (``tests/unit/expand/run.sh``) passes all 62 cases at ``DECODE_OPS`` 2,
3 and 4, and at 2 and 4 with stalls of 25 and 20 percent on both streams.

Size
----

``make lane-synth NUM_CORES=3`` on 9501d0f, and the same synthesis with the expand engine
of f2a2fee in a build folder of its own (``make -f flow/block.mk DESIGN=lzc_lane
BLOCK_DIR=build/flow/lane_main RTL_FILES=... do-synth``):

==============================  ============  ============
figure                          f2a2fee       9501d0f
==============================  ============  ============
cells after synthesis           78,521        87,617
cell area (um2)                 9,243.4       10,224.1
==============================  ============  ============

The lane grows by 11.6% of its cells, to 7,617 cells over the plan's 80,000, and its cell
area by 981 um2 inside the fixed die. The README's 77,625 predates the compress issue rule.
A generic synthesis of the expand modules alone in a scratch folder (Yosys ``synth`` and
``abc -g``, not the flow, not committed) puts the growth in the piece queue's third write
port (5,001 to 7,084 cells), the executor's reads (19,715 to 21,656) and the decoder (22,025
to 25,109).

Mutants
-------

``signoff run signoff/lzc_lane.toml -j 3 --only lock,design,bench,mutants --out
build/so-mut2`` on 9501d0f took 9 minutes. The bench check passed, and the mutants check
caught 24 of 30 over all modules (bar 26, now listed in ``tb/pending``) and passed in control
logic. The same draw on 546f79f gave the same verdicts. The survivors:

======  ==========================================  =================================================
number  place                                       change
======  ==========================================  =================================================
7       ``lzc_compress_engine.sv:95``               ``read_limit[4]`` stuck at 0
11      ``lzc_lane_ctrl.sv:201``                    ``rsp_ready`` inverted as the condition of ``if``
16      ``lzc_copy_executor.sv:803``                bit 0 of the constant in ``3'(j) >= fill`` inverted
17      ``lzc_hash_unit.sv:337``                    ``output_valid & (store_block | output_hold)``
                                                    stuck at 1
25      ``lzc_boundary_decoder.sv:724``             ``code == 8'hE0`` stuck at 0, in the logic of
                                                    ``part_literals``
27      ``lzc_match_extender.sv:109``               bit 1 of the constant in ``choose_index``
                                                    inverted
91      ``lzc_lane.sv:77`` (control)                ``~cmd_ready`` stuck at 1
93      ``lzc_page_buffer.sv:127`` (control)        ``read1_enable`` stuck at 1 in ``read1_enable_o0``
======  ==========================================  =================================================

Two survivors are in the expand engine. Mutant 25 only changes the literal count of a match
opcode (``literals``) for the code E0, and the decode stage never reads that count for E0,
since E0 is a literal run. So no stimulus shows it, and the proof did not settle it within its
minute. Mutant 16 changes which bytes of a partial output word are kept when a window neither
starts nor ends the word. The executor now writes full windows, so such windows come only when
the piece queue runs dry in the middle of a word, and no page of the bench does that twice in
one word. Pages whose input comes in gaps during long literal runs would. The other six are in
the compress engine and the lane's port logic, which this change leaves alone.

Not covered
-----------

- Timing. The pointer loop is unchanged, but the decode stage now packs up to three pieces and
  shifts their literal data, and the executor's layout adds a compare of each distance against
  the last five windows' bytes. No timing was run after synthesis.
- Only the lane was synthesised. Neither level was placed, and the top was not rebuilt.
- The lane's die is fixed at 25,365 um2 (01a0ed0), and its utilisation grows with the cell
  area above. No floorplan was run on the larger netlist.
