Mutants of the top-level bench
==============================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in control logic,
and a mutant is caught when some run of the top-level bench fails or hangs. The lane is
tested inside the top by the same bench (``dut.u_lane0`` to ``u_lane3``), so its draw comes
from the lane's RTL alone. The bars are 26 of 30 over all modules and 14 of 20 in control
logic. Every run below is on the RTL of commit 52daa7e, one level at a time::

    signoff run signoff/lzc_top.toml --only lock,design,bench,mutants --out build/signoff-bench3-top-mut0
    signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants --out build/signoff-bench3-lane-mut0

The runs with the changed bench wrote to ``signoff-bench3-top-mut2`` and
``signoff-bench3-lane-mut2``. Lock, design and bench passed in all of them.

=================================== ============================= ================== =========
level and bench                     all modules (bar 26 of 30)    control (bar 14)   time
=================================== ============================= ================== =========
lzc_top, 11 runs (mut0)             23 of 30, 6 proved equal      16 of 20           1,557 s
lzc_top, 12 runs (mut2)             24 of 30, 6 proved equal      16 of 20           1,153 s
lzc_lane, 11 runs (mut0)            25 of 30, 4 proved equal      passes             397 s
lzc_lane, 12 runs (mut2)            25 of 30, 4 proved equal      passes             359 s
=================================== ============================= ================== =========

The reset rework of the top did not move the draw much. The survivors of the first runs
are those found on commit 32b66c0 at both levels, with ``lzc_regfile.sv`` line 154 now at
line 159.

Bench changes
-------------

A twelfth run (``+test=crafted``) makes its own pages and streams, and a reference encoder
in the bench, written from the encoder rules of the plan, gives the expected results. The
workload run checks that encoder against the model's streams of all 16 compress pages of
its case before any traffic. The crafted run contains:

* four pages pushed before a core reset of one ``clk_core`` cycle, which comes once write
  traffic has started and falls between two ``clk_cfg`` edges, so the bridge never
  samples it,
* compress pages of two byte values repeated, of 35 to 37-byte copies from more than
  1,535 bytes back, of runs of 270 to 299 equal bytes, and of random bytes that end in a copy
  from 2,000 bytes back, with streams of 4,073 to 4,101 bytes (two of them stored raw),
* expand pages of the encoder's streams of dense short matches, held to the 580-cycle
  limit, of streams read past their eos up to 4,095 bytes, of hand-made streams of every
  opcode kind (mostly ``med_d``), and of streams that fail at their first opcode,
* groups of four pages pushed after every earlier page has completed, so each group takes
  lanes 0 to 3 in order,
* a write response held back 40 cycles, two reads cut by one-cycle core resets (on and
  between ``clk_cfg`` edges), partial strobes on every read-write register, and staging
  that rewrites only the registers that change.

A probe in a scratch copy of the bench showed the hash unit's candidate queue full for 236
cycles of the workload run already, so no page was added for that alone.

Three checks were added for every run. A completion must come after the write response of
every burst of its page, records of one lane must come in the order of its pages, and the
queue_full run now holds the completion queue full while pages finish behind it and
reads STATUS there. A hand-made change that completes a page at its last W beat, without
its B, fails the crafted run (``completion of tag 5 before the write response of 2 of its
4 bursts``) and passes the other eleven.

The new catch is ``lzc_match_extender.sv`` line 246, ``bound[6]`` stuck at 0 in lane 3. The
lowered bound holds the hash stream back behind a long match at the page end, and the page
of random bytes ending in a copy from 2,000 bytes back hangs on lane 3 (crafted run). The
raw run's stream of 4,095 bytes hangs the same way on any lane, which is how we found it.

Survivors at the top
--------------------

Each survivor was read against the RTL. Those marked simulated were also run by hand on a
copy of the RTL with the change made in all four lanes.

- ``lzc_regfile.sv:159``, ``ack_error`` written in every cycle. The core performs an
  access at the ``clk_core`` edge after ``req`` toggles, and the bridge samples
  ``ack_error`` at the next ``clk_cfg`` edge, so it always reads the value of the access
  edge. With ``clk_cfg`` at half ``clk_core`` and edge-aligned, no run can see it.
- ``lzc_boundary_decoder.sv:114``, lane 3, byte 45, ``code[6]`` stuck at 1 in the ``med_d``
  compare, in the logic of ``known`` only. A ``med_d`` code (0xA0 to 0xBF) that misses this
  branch falls to the branches for opc & 7 = 7, for opc & 7 = 6 at or above 0x40, or to the
  last one, and all of them leave ``known`` at 1. So ``known`` is the same for every code.
  The prover did not finish on the whole top.
- ``lzc_copy_executor.sv:447``, lane 2, ``check_failed`` without its reset. ``check_valid``
  resets with it, so ``check_failed`` is 0 from the second reset cycle on. After a reset of
  one cycle it can stay 1 for one cycle only if the reset falls on a failed source check,
  and then it sets ``failed`` in an idle engine, which the next start clears. The crafted
  run's one-cycle reset does not fall on such a cycle.
- ``lzc_gearbox_out.sv:101``, path 3, ``accepting`` reset to 1. The lane takes
  ``rst_core_n`` a cycle before the top logic, and the gearbox is started with its lane, so
  no word reaches it while the wrong value stands.
- ``lzc_skid_buffer.sv:66``, the lane 2 dst slice treating its output as always ready. The
  output gearbox takes a word in every cycle its lane can send one (one beat in four cycles
  a lane, two lanes a macro), so the slice's main register is always free.
- ``lzc_boundary_decoder.sv:429``, lane 1, the room check counting at least 2 for the group
  (simulated). The decoder only waits for more queue room. The slowest expand page of dense
  short matches took 567 cycles against 564, under the 580-cycle limit, and nothing else
  changed.

The four control survivors leave the control bar met. ``lzc_boundary_decoder.sv:437``
(``!stopped`` stuck at 1) lets the decoder issue groups after an error or eos, which the
copy executor has already stopped taking. ``lzc_compress_engine.sv:63``
(``words_accepted_next[9]`` stuck at 0) keeps ``src_ready`` up after the 512th word, and the
top never offers a word past a page's count. ``lzc_hash_unit.sv:50`` and
``lzc_boundary_decoder.sv:211`` are not analysed.

Survivors at the lane
---------------------

- ``lzc_compress_engine.sv:95``, ``read_limit[4]`` stuck at 0. The extender waits for bytes
  that are already written, which delays pages only, and every workload page stayed under
  2,200 cycles with it.
- ``lzc_lane_ctrl.sv:201``, ``rsp_ready`` inverted in RESPOND. The top's response slice takes
  a response in the cycle it is offered and is not ready in the next, so the lane stays one
  extra cycle in RESPOND, gives one response and returns to IDLE. Its next command comes
  after the page's completion, hundreds of cycles later.
- ``lzc_hash_unit.sv:337``, ``entry_look0`` loaded while the hash stream waits (simulated).
  ``look0`` differs between neighbouring pairs only at pair 2047 (position 4094 has no
  window), so the output changes only if the stream waits with pair 2046 in the entry stage
  and position 4092 has an accepted candidate. We traced where the stream waits at the page
  end over 132 pages, 28 of them random bytes ending in two byte values with an accepted
  4-byte match at 4092 (checked with the model), the others ending in long matches at
  distances of 1 to 2,000. It waited at pair 2044 or 2047 or not at all, never at 2046.
- ``lzc_boundary_decoder``, a write address bit of the ``one_ready`` table (bit 4) and of the
  ``two_ready`` table (bit 1) inverted. The report does not name the table entry, and the
  hand-made streams of every opcode kind on all four lanes do not reach it. Not analysed
  further.

The control survivors are ``lzc_lane.sv:77`` (``cmd_ready`` held for a second cycle, while
the top sends one command a page) and ``lzc_page_buffer.sv:127`` (an extra read of a copy-1
macro whose data no unit takes). The control bar is met.

Open
----

Both levels stay below 26 of 30 and stay listed in ``tb/pending``. For none of the eleven
survivors over all modules did we find a legal stimulus at the top's ports that shows it.
The two ``lzc_boundary_decoder`` table addresses and the hash unit's wait at pair 2046 are
the ones not ruled out. Reaching 26 of 30 needs those, or RTL without the logic that no run
can reach (the ``ack_error`` update between accesses, the ``accepting`` reset value, the
back-pressure path of the dst slice).

Frozen RTL
----------

The CI run on a clean clone of 2ea7824, whose NoC engines register every NoC input,
drew the same mutants and left the same survivors: 24 of 30 and 16 of 20 at the top,
25 of 30 and 18 of 20 in the lane (``build/signoff-ci-top`` and ``build/signoff-ci-lane``).

Paced expand streams
--------------------

The two ``lzc_boundary_decoder`` survivors of the lane turned out to cost cycles only.
With the ``one_ready`` address bit 4 inverted, the entry for buffer byte 13 never reads
ready, so a literal opcode that forms a group of its own there waits one or two cycles and
then issues. With the ``two_ready`` address bit 1 inverted, a pair of opcodes that starts at
byte 9 is split in two when the buffer did not shift in the cycle before. Output bytes,
status and length stay right, and the existing streams never let the decoder set the pace.

The crafted run therefore has eight more expand pages (tags 33 to 40), each held to the
580-cycle target. They are built from 8-byte records that each write 24 bytes, exactly
three cycles of output, and need three decoder steps each. Every opcode writes at least
4 bytes. One kind puts an ``E5`` literal run at byte 5 of an input word after a pair of
``sml_m`` matches, the other a pair of ``sml_m`` matches from byte 1 after an ``E4`` run.
Both kinds run on all four lanes, and the expected pages come from the bench's own stream
builder.

=================================== ====================== ============ =============
run                                 paced pages (cycles)   mutant 18    mutant 20
=================================== ====================== ============ =============
frozen RTL                          530, pass              692, fails   693, fails
=================================== ====================== ============ =============

Those figures come from bench runs on scratch copies of the RTL, each with one of the
changes. Sign-off then ran on the committed RTL with the new bench::

    signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants --out build/mut-helper-lane
    signoff run signoff/lzc_top.toml --only lock,design,bench,mutants --out build/mut-helper-top

The lane now catches 27 of 30 (4 others proved equal) and 18 of 20 in control logic, so
its row in ``tb/pending`` is gone. The top still catches 24 of 30 and 16 of 20, and its
bench passes all runs with the new pages. The crafted run takes 18 us of simulated time
instead of 15 (1.6 s on one core).

These pages also show a limit of the plan's throughput rule. The same records cut to
20 bytes (a literal run of 4 or 5 bytes and matches of 7 to 10) took 629 cycles on the
frozen RTL, although every opcode writes at least 4 bytes. The plan holds such pages to
8 bytes a cycle. Whether the project's own encoder ever writes that pattern has not been
checked; its workload pages stay under 564 cycles. Each kind runs at one byte position
only, since the bench's memory window has no room for all eight.

Lane survivor after 88320fa
---------------------------

The lane's draw on the RTL after 88320fa left ``lzc_hash_unit.sv`` line 81 alive
(``front_position <= LAST_WINDOW`` stuck at 1, in the logic of ``window_live0``). We read
it against the RTL and did not simulate it. The condition is false only for the last pair
of a page (positions 4094 and 4095), whose 4-byte window runs past the page end. With the
mutant, position 4094 is hashed from stale bytes and may look up or insert a candidate.
A match that starts there has at most 2 bytes before the end of the page, and the match
extender drops a finished candidate under 4 bytes (``lzc_match_extender.sv`` line 230).
An entry written at 4094 is never read again in that page. We expect no output change; no run was made to show it.
