================
Burzil-LZC plan
================

Burzil-LZC compresses and expands 4 KB memory pages in the LZVN format for the
swap accelerator of a phone application processor. It is built in ASAP7 for
1.1 GHz as one top level, ``lzc_top``, which holds four copies of a hardened
lane partition, ``lzc_lane``, and the shared logic that moves pages between the
NoC and the lanes. The specification estimates about 120,000 cells and 44
SRAM macros in all. The lane netlist came out far larger than its share of that
estimate, as `Area`_ shows.

This is the specification of the block as we build it. Ports, registers and
formats are specified in Burzil-LZC interface.


Function
========

Data flow
---------

Software writes a descriptor (operation, source and destination address, input
length, tag) into staging registers over the AXI4-Lite port and pushes it into
an 8-entry descriptor queue. The dispatcher gives the oldest descriptor to the
lowest-numbered idle lane, and the NoC read engine fetches the input page over
the AXI4 manager into that lane's slot of the input staging buffers. Once the
whole page is in the slot, the lane is started. It
reads its slot 64 bits a cycle, compresses or expands the page, and writes the
result 64 bits a cycle into its slot of the output staging buffers. The write
engine then stores the slot to the destination. Once the final write response
has arrived, the completion record (tag, status, output length) goes into an
8-entry completion queue, which software reads and pops over AXI4-Lite. The
interrupt ``irq`` is high while that queue holds a record and the interrupt is
enabled.

Each lane owns one slot in each direction, so it takes its next page only after
its previous page has left the output slot. Completions can therefore come back
out of order across lanes, and every record carries its descriptor's tag.

A compress descriptor always has an input length of 4096 bytes. When its LZVN
stream would reach 4096 bytes, the page does not shrink. The lane then stops
writing at 4096 bytes, and the write engine stores the raw page from the input
slot instead, with status RAW. An expand descriptor has an input length of 1 to
4096 bytes. A length of 4096 means a raw page, which the write engine stores
straight from the input slot without starting a lane.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - cfg bridge
     - AXI4-Lite subordinate on ``clk_cfg``. It passes each register access to
       the core side by a request and acknowledge pair of toggles and answers
       only after the acknowledge.
   * - Registers and queues
     - Control and status registers, the descriptor queue and the completion
       queue, all on ``clk_core``.
   * - Dispatcher
     - Lane scheduling, slot bookkeeping, descriptor checks and the raw-page
       and raw-store decisions.
   * - NoC read engine
     - AR and R channels. Bursts of at most 16 beats that never cross a 4 KB
       boundary. R beats are written into input slots.
   * - NoC write engine
     - AW, W and B channels. Reads output slots, or input slots for raw pages
       over one registered 256-bit crossing, and sets the last-beat strobes.
   * - Staging control
     - Arbitration of the four single-port staging macros, and one 256-to-64
       and one 64-to-256 gearbox per lane, each holding two 256-bit words.
       At every macro the gearboxes win, and the NoC engines take the cycles
       they leave.

Lane units
----------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - ``lzc_lane_ctrl``
     - Command and response, engine start, mode multiplexing of the source,
       destination and page-buffer ports.
   * - ``lzc_page_buffer``
     - Two copies of the page. Each copy is an even bank and an odd bank of two
       128x64 macros, so an unaligned 8-byte read (even and odd word, then a
       byte rotate) and a byte-masked write each take one cycle per copy.
   * - ``lzc_hash_unit``
     - Two hashes a cycle (positions p and p+1) into a 1024-entry table in two
       128x64 banks (``u_ht0``, ``u_ht1``), four 16-bit entries a word.
   * - ``lzc_match_extender``
     - Holds the 12-entry candidate queue and the extension slot. Verifies
       issued candidates with 8-byte reads, one read a cycle, and extends the
       accepted matches. The cursor is read from copy 0 and the candidate from
       copy 1. Commits the results in position order by the parse rule.
   * - ``lzc_packer``
     - Keeps the pair bytes of the hash stream in a 96-byte literal store and
       packs literal chunks, matches and the end of stream into 64-bit words.
   * - ``lzc_cost_selector``
     - Chooses the first opcode of each accepted match and the length left
       for continuation. It sits inside the packer.
   * - ``lzc_boundary_decoder``
     - Finds up to ``DECODE_OPS`` opcodes a cycle in the input stream and turns
       them into pieces (literal runs and copies).
   * - ``lzc_expand_queue``
     - Holds the pieces between the boundary decoder and the copy executor.
   * - ``lzc_copy_executor``
     - Writes up to 8 output bytes a cycle into both copies, reads match
       sources from copy 0 and copy 1 and takes recent bytes from its own
       window registers.

Compress engine
---------------

The lane takes the page at one 64-bit word every four cycles, which is the pace
of the hash stream (two positions a cycle). Each word is written, aligned, into
both page copies, and its bytes go to the hash unit. The hash unit looks up and
inserts each pair of positions as in `Encoder rules`_ and passes the issued
candidates to the match extender's candidate queue of 12 entries.

The match extender reads only bytes that have already been written. Each read
compares 8 bytes at the cursor (copy 0) with 8 bytes at the candidate (copy 1),
and the port takes one read a cycle. A new candidate's first read goes ahead of
every other read, so its result is known 8 cycles after it arrives. A queued
candidate whose 8 bytes all match gets one more read, so it reads at most
16 bytes while it waits in the queue. The queue is committed at its head in
position order, where the parse discards the candidates that fall inside an
accepted match or match fewer than 4 bytes. A match that still runs after
16 bytes leaves the queue for the extension slot, which keeps up to three reads
in flight until the mismatch or the last written byte. Candidates behind the end
that the extension has reached so far are dropped when they arrive, or
discarded when they reach the head, one a cycle. Accepted matches go to the
packer, whose cost selector picks the opcodes.

Literal bytes travel with the hash stream to the packer, so the packer needs no
page-buffer port. Its literal store holds 96 bytes, indexed by position modulo
96. Besides the 64 pending literals of the encoder rules it must hold the
positions that the extender has not decided yet. A store of 80 bytes cost the
literal-heavy pages about 75 cycles.

The hash stream never waits for the extender. It waits only for the packer,
when the literal store has no room for the next pair or when the destination
holds the packer's output queue. Both stalls only delay the stream, so the
output never depends on timing. The issue rule of `Candidates`_ keeps the
extender's work within its read rate, as `Throughput`_ shows.

Expand engine
-------------

The boundary decoder collects input words in a buffer of seven words. Two table
stages ahead of the opcode pointer work out, at every buffer byte taken as an
opcode, the length of that opcode and of the group of up to ``DECODE_OPS``
opcodes that starts there and fits in the 16 bytes from it. A literal opcode of
up to 15 literals (``sml_l``) counts with its literal bytes, so it stays in its
group like any other opcode. A long run (``lrg_l``) ends its group and takes the
rest of the group's 16 bytes with it, and its other bytes stream on at up to 16
a cycle. The pointer loop then only selects its own group among 24 positions,
for any ``DECODE_OPS`` from 2 to 6. The decode stage turns a group into at most
``DECODE_OPS`` + 1 pieces, each a run of up to 8 literals followed by a copy,
which wait in the expand queue of 8 pieces. A literal opcode right before a match
opcode that has no literals of its own goes into that match's piece, and more
than 8 literals are cut into two halves.

The buffer needs its seventh word because the bytes of the group just taken
stay in it until the next cycle's shift, while a group of 16 bytes needs two
more words behind it for the table stages. With six words the decoder turned
away an input word every few groups on pages of 13-literal records.

The copy executor takes up to three pieces from the head of the queue and lays
out one output window of up to 8 bytes a cycle, across piece and group
boundaries. Far match sources are read from both copies, one 8-byte read for
each distance in the window, and each read starts at the first match byte of
its piece in the window. When the window end cuts a piece, the read therefore
already holds the piece's first bytes of the next window, and it is kept for
that window. When the piece needs more than the read holds and a port is spare,
the spare port reads the piece's bytes of the next window at once. Only
distances of 64 bytes or more are carried to the next window, so a read never
meets bytes that are not yet written. Source bytes that are still in the last
five windows are taken from the executor's own registers, and such a match
needs no read when the window is laid out. The output stream to the top is
taken from the write data, which leaves both read ports free for match sources.

Two loops are fixed by the architecture and cannot be pipelined away. The
overlap forward loop (byte rotate, literal merge and write enable back into the
staging register) is one cycle, and the copy loop from a page-buffer read to
its write-back is at most 5 cycles without contention. The third loop is the
boundary decoder's opcode pointer described above.


Encoder rules
=============

These rules are normative. The reference model in ``model/`` and the lane RTL
are bit-exact to them, so two encoders that follow them give the same stream
for every page. The page bytes are B[0] to B[4095].

Hash
----

A position p of at most 4092 has the 32-bit window
W(p) = B[p] | B[p+1] << 8 | B[p+2] << 16 | B[p+3] << 24. Positions 4093 to 4095
have no window. A position with a window is called live.

The hash is h = (W(p) * 0x9E3779B1) mod 2^32, and its fields are:

==========  ===============  ================================
Field       Bits             Use
==========  ===============  ================================
bank        h[31]            hash bank (``u_ht0`` or ``u_ht1``)
word        h[30:24]         macro address in the bank
entry       h[23:22]         16-bit entry in the 64-bit word
==========  ===============  ================================

The 4-bit check is taken from the window itself, not from h. With
x = B[p] ^ B[p+1] ^ B[p+2] ^ B[p+3], the check is x[3:0] ^ x[7:4]. The window
is registered beside the table's write port, where the check is formed, so the
late change finds the same bytes there.

An entry is {check[3:0], position[11:0]} and entry e occupies bits
[16e+15:16e] of its bank word. The empty entry is 16'hFFFF, which never gives a
candidate because position 4095 is never below a live position.

Pairs and table
---------------

Positions are handled in pairs k = 0 to 2047, p = 2k and p+1, one pair a cycle
when the hash stream is not waiting. Position p+1 is skipped, that is neither
looked up nor inserted, if it is not live, or if p is live and
bank(p) = bank(p+1) and word(p) differs from word(p+1). A position p that is
not live is never looked up or inserted. The pair 2046 is therefore only p =
4092, and pair 2047 does nothing.

The lookups of pair k see every insert of pairs 0 to k-1 and none of pair k.
Each of the 256 bank words has a valid flag, and all flags are cleared at page
start. A lookup of a word whose flag is clear reads four empty entries.

Every position of pair k that is live and not skipped inserts {check,
position}. Two inserts into one bank word go into a single write. When they hit
the same entry, the value of p+1 is kept. When the word's valid flag is clear,
the write fills the other entries with 16'hFFFF and sets the flag.

Candidates
----------

A looked-up position q whose entry is {c, pos} has a candidate when
c = check(q) and pos < q. Its distance is d = q - pos, which lies between 1 and
4092.

The chosen candidate of pair k is the candidate of p when p has one, else that
of p+1 when it has one, else there is none.

Continuation rule. The chosen candidate of pair k is dropped, and never
verified, when pair k-1 had a chosen candidate with the same distance. Pair
k-1's chosen candidate counts here even if it was itself dropped by this rule.
Inside a long match every pair tends to find the same distance again, and this
rule keeps those candidates away from the match extender.

Issue rule. A chosen candidate that the continuation rule keeps is issued only
when no candidate was issued in pairs k-2 and k-1. Otherwise it is dropped and
never verified. Candidates are therefore issued at least three pairs apart, and
the extender has three read cycles for each one (see `Throughput`_). The rule
depends on the page bytes alone, so the stream is the same however the lane is
paced.

The chosen candidates that remain are the issued candidates, in position order.

Parse
-----

The parse keeps a cursor ``cur``, initially 0, and the previous distance P,
initially none. The issued candidates (q, d) are taken in position order:

#. When q < cur the candidate is discarded.
#. The match length n is the largest n for which B[q+i] = B[q-d+i] for every
   i below n and q + n <= 4096. Source and destination may overlap.
#. When n < 4 the candidate is discarded.
#. Otherwise the match is accepted. The literals B[cur] to B[q-1] and then the
   match (d, n) are emitted as below, P becomes d, and cur becomes q + n.

After the last candidate, the literals B[cur] to B[4095] (if any) are emitted,
then the end-of-stream opcode.

Literals
--------

At most 64 literals are ever pending. Whenever 64 are pending they are
emitted at once as ``lrg_l`` with L = 64 (bytes E0 30, then the 64 literal
bytes), which can happen any number of times in one run of literals. At a match
there are therefore r pending literals, with r from 0 to 63:

* For r of 3 or less, the literals go into the match's first opcode (l = r).
* For r of 4 or more, they are emitted first as one literal opcode, and the
  match gets l = 0. The literal opcode is ``sml_l`` (E0 | r) for r up to 15,
  else ``lrg_l`` (E0, r - 16).

At page end, r pending literals (1 to 63) are emitted as one literal opcode
with the same rule, also when r is 3 or less. The end-of-stream opcode follows
as the bytes 06 00 00 00 00 00 00 00.

Match opcodes
-------------

A match (l, d, M) with M of at least 4 is emitted with the previous distance P.
The longest match that a first opcode can carry depends on l, because some codes
are undefined or belong to other opcodes:

=========================  =====  =====  =====  =====
First opcode               l = 0  l = 1  l = 2  l = 3
=========================  =====  =====  =====  =====
``pre_d`` (d = P)          none   8      6      4
``sml_d`` (d <= 1535)      10     8      6      4
``med_d`` (any d)          34     34     34     34
=========================  =====  =====  =====  =====

Every distance in a page is below 16384, so ``med_d`` can always be used. A
first opcode with maximum Mk carries M1 = M when M <= Mk. Otherwise it carries
M1 = min(Mk, M - 4), which is allowed only when M1 >= 3, so that the
continuation is never shorter than 4 bytes.

The first rule that applies chooses the opcodes:

#. d = P and l = 0. There is no first opcode, and all M bytes go as
   continuation.
#. d = P and ``pre_d`` can carry the match (l of at least 1, and M1 as above is
   allowed). ``pre_d`` with M1, then continuation if M1 < M.
#. d <= 1535 and M is at most the ``sml_d`` maximum for l. One ``sml_d``.
#. M <= 34. One ``med_d``.
#. d <= 1535 (M is then above 34). ``sml_d`` with M1 equal to its maximum for
   l, then continuation.
#. Otherwise ``med_d`` with M1 = min(34, M - 4), then continuation.

The l literal bytes follow the first opcode's bytes. After the match, P = d.

Continuation
------------

The r remaining match bytes (r of at least 4) use the previous distance, which
is now d. While r > 0:

* r <= 15: ``sml_m`` (F0 | r), and r becomes 0.
* r <= 271: ``lrg_m`` (F0, r - 16), and r becomes 0.
* otherwise a piece of 271 bytes when r - 271 >= 4, else a piece of r - 4
  bytes, is emitted as ``lrg_m`` (F0, piece - 16) and r is reduced by the piece.

Encodings
---------

==========  =================================  ===================================
Opcode      Byte 0                             Further bytes
==========  =================================  ===================================
``sml_d``   l << 6 | (M1-3) << 3 | d >> 8      d & FF
``med_d``   A0 | l << 3 | (M1-3) >> 2          w & FF, w >> 8, with w = d << 2 | (M1-3) & 3
``pre_d``   l << 6 | (M1-3) << 3 | 6           none
``sml_m``   F0 | r                             none
``lrg_m``   F0                                 r - 16
``sml_l``   E0 | r                             then r literal bytes
``lrg_l``   E0                                 r - 16, then r literal bytes
==========  =================================  ===================================

Output
------

The stream is packed little-endian into 64-bit words, and the last word is
padded with zero bytes. When the stream reaches 4096 bytes the page is RAW. The
lane then stops writing after 512 words and still takes the rest of its input.

Examples
--------

Some single matches, with the literals shown as 41 42 43:

=====  =====  =====  =====  ====  ========================
l      d      M      P      Rule  Bytes
=====  =====  =====  =====  ====  ========================
0      100    7      none   3     20 64
2      2000   12     none   4     B2 41 1F 41 42
1      100    5      100    2     56 41
0      100    20     100    1     F0 04
1      7      9      7      2     56 41 F4
3      100    6      100    4     B8 93 01 41 42 43
0      7      284    none   5     38 07 F0 FE F4
0      3000   300    none   6     A7 E3 2E F0 FA
=====  =====  =====  =====  ====  ========================

In the fifth row ``pre_d`` with l = 1 carries at most 8 bytes, so it takes
M1 = min(8, 9 - 4) = 5 and leaves 4 for ``sml_m``. In the sixth row ``pre_d``
with l = 3 could only take min(4, 2) = 2 bytes, which is not allowed, and
``sml_d`` with l = 3 carries at most 4, so the match goes to ``med_d``. In the
seventh row the continuation of 274 bytes is cut into 270 and 4, because a
piece of 271 would leave 3.

A whole page, with B[0] = 01 and every other byte zero, works out as follows.
The windows are W(0) = 00000001, with bank 1, word 30, entry 0 and check 1,
and W(q) = 0 for q >= 1, with bank 0, word 0, entry 0 and check 0.

* Pair 0 (positions 0 and 1). The banks differ, so both positions are looked
  up. Both words are invalid, so there is no candidate. Both positions are
  inserted, and word 0 of bank 0 now holds entry 0 = 0001.
* Pair 1 (positions 2 and 3). Position 3 is in the same word, so it is not
  skipped. Position 2 finds {0, 1}, a candidate at distance 1, which is chosen
  and issued. Both inserts hit the same entry and position 3 is kept (0003).
* Pairs 2 to 2046. Position p finds {0, p-1}, so every pair chooses distance
  1 again and the continuation rule drops it.
* Parse. The one issued candidate (2, 1) extends to the page end, n = 4094.
  Literals 01 00 are pending (r = 2), so l = 2. No P exists, M is above 34 and
  d <= 1535, so rule 5 gives ``sml_d`` with M1 = 6 (98 01), the literals
  01 00, and 4088 bytes of continuation: fifteen ``lrg_m`` of 271 (F0 FF) and
  one of 23 (F0 07).
* The stream ends with 06 00 00 00 00 00 00 00 and is 44 bytes long.

A page of random bytes shows the literal rule. No candidate survives the parse,
so the packer writes 64 chunks of E0 30 and 64 literals. The stream reaches
4096 bytes in the 63rd chunk, and the page is stored RAW.


Throughput
==========

Compression runs at the pace of the hash stream, one pair a cycle and 2048
cycles for a page, because the stream never waits for the match extender. It
does wait for the packer's literal store, one cycle at the end of a long match
(see `Bound of the page time`_). These stalls and the stages after the last
pair must fit in the 152 cycles left of the specification's 2200-cycle target.

The extender's service
----------------------

The extender's page-buffer port compares 8 bytes a cycle. The issue rule lets
at most one candidate in every three pairs, that is every three cycles, and a
candidate takes at most two reads while it is queued. So the queue needs at
most two of every three read cycles, and the extension slot gets at least the
third. At 8 bytes a read that is 2.7 bytes a cycle for the extension, more than
the 2 bytes a cycle at which the page is written, so the extension always keeps
up with the last written byte.

The cycles of one candidate, from the hash unit's output register:

==========================================  ======  ==========
Step                                        Cycles  Running
==========================================  ======  ==========
queue entry written                         1       1
read chosen (first reads go first)          1       2
read issued to both copies                  1       3
page-buffer read and byte rotate            3       6
compare                                     1       7
result in the entry                         1       8
second read, when all 8 bytes match         7       15
head view and commit                        2       17
==========================================  ======  ==========

A candidate therefore waits at most about 17 cycles, in which at most 6 more
arrive, so the queue holds at most 7 waiting candidates of its 12 entries. A
match that still runs after 16 bytes goes to the extension slot, which keeps
three reads in flight and moves 24 bytes every 7 cycles (3.4 bytes a cycle)
until it reaches the last written byte. The stream is then about 30 bytes
ahead of the match's known end, so the slot catches it within about 21 cycles.
The candidates that arrive in that time lie inside the match, unless it ends,
and are dropped on arrival or discarded at the head, one a cycle, once the
extension has passed them. Their own reads may wait behind the extension
without harm, because their results are not needed. After the catch-up the
slot reads one word every four cycles, as the page is written.

A page of 8-byte values from a set of eight shows why the rule is needed.
Nearly every pair finds a candidate at a new distance whose first 8 bytes
match, so without the rule each pair asks for two reads. With one candidate in
every two pairs the queue alone may ask for every read cycle, and nothing is
left for the extension. When such a rule also let candidates come in bursts,
the queue overflowed on these pages in the compress unit testbench.

Bound of the page time
----------------------

The page time is counted in the top-level testbench from the first input word
at the lane's port to the response at that port. Compared with the compress
engine alone, the lane's port flop and source buffer add two cycles at the
start, and its output register adds one at the end.

==========================================  ==========  ========
Stage                                       Worst case  Measured
==========================================  ==========  ========
first pair taken after the first word       4           4
last pair taken, 2047 pairs later           2047        2047
store stalls, one per match of 64 bytes     64          13
hash pipeline to the output register        7           7
last candidate committed, parse finished    19          17
packer: opcode, compose, pack, dst word     8           8
response after the last word                3           3
==========================================  ==========  ========

The worst cases add up to 2152 cycles, so ``COMPRESS_LATENCY`` in
``model/bounds.py`` is 104. The measured column is the crafted run's page tag 7
on lane 2 (``+test=crafted +seed=3`` of ``tests/run_bench.sh``), a page of
runs of 270 to 299 equal bytes. It took 2099 cycles, the longest compress page
of the crafted and workload runs. The split into stages comes from handshake
traces of both runs in a scratch copy of the testbench (not committed).

The store stalls come from the packer's store protection. While the packer
waits for the end of a match, it keeps the store from the extender's match
bound. Once the end is buffered, it keeps it from the match start instead,
because the extender may already be working on the next match. When the stream
is then 93 bytes or more past the match start, the store reads as full for one
cycle and the stream waits. Every match that is still open when the stream is
that far along costs one cycle, also a match that runs to the end of the page
when its end is found before the last pair. Page tag 7 has 13 such matches and
loses 13 cycles, and each of the four far-tail pages of the crafted run (one
match of 132 to 160 bytes to the page end) loses one.

A match shorter than 64 bytes never stalls. Its first 16 bytes are decided
within 17 cycles of its candidate, and the extension slot covers the other 48
bytes at no less than 2.7 bytes a cycle plus one read of 7 cycles. The end is
thus buffered within about 42 cycles, while the stream is at most 84 bytes past
the match start. Matches do not overlap, so a page holds at most 64 matches of
64 bytes or more, and we budget 64 cycles.

The tail from the last pair to the response was at most 29 cycles on every
compress page of the crafted and workload runs. On page tag 7 it is 28 cycles,
because its last match (18 bytes from byte 4078) goes to the extension slot and
is committed 17 cycles after the last pair. The drain of a long final match (15
continuation pieces, one a cycle) or of a last literal chunk (64 bytes, 8
words) overlaps the last candidate's verification and stayed within the
packer's share in every page measured.

Neither staging macro delays a compress page. The top fetches the whole page
into the input slot before it starts the lane. Each input gearbox holds two
beats of four words, a beat arrives within four cycles of its request, and the
lane takes one word every four cycles. The output gearbox takes a word every
cycle into its assembly and holding buffers, and its macro write waits at most
one cycle for the other lane of the pair. In both runs the hash stream never
waited for input, and dst was never held.

The compress unit testbench (``tests/unit/compress/run.py`` and
``--adversarial``, with dst always ready) counts from the engine's first word
to its done flag, without the lane's three cycles, and measured every page
between 2067 and 2082 cycles.

Expansion
---------

The testbench measures each page from the lane's first input word to its
response (``sts_lane_busy``). Every page that this encoder writes is held to
the target and to a bound of its own, which the case generator takes from the
model and writes into the case. A stream is cut into records, each starting at
an opcode that carries literals and holding the opcodes without literals that
follow it, so a literal run and its matches make one record. The pace of a page
is the sum over its records of the larger of input and output bytes, divided by
8 and rounded up. The expand bound is the pace plus ``EXPAND_LATENCY``, and the
compress bound is the 2048 position pairs plus ``COMPRESS_LATENCY``. Both
latencies are named at the top of ``model/bounds.py`` and come from the stage
budgets. For example, a page of 6-literal records with 4-byte ``sml_d``
matches has records of 9 input and 10 output bytes, so it must come near 10/8
cycles a record, about 513 cycles of pace in all.

Each unit of the expand engine keeps the pace of this encoder's records:

* The lane takes one input word a cycle, and the decoder's seven-word buffer
  stays open behind a group of 16 bytes.
* The decoder takes one group a cycle. Each opcode of this encoder writes at
  least 4 bytes (the last literal opcode and end of stream aside), so a group of
  two opcodes writes at least 8. A record with up to 3 literals is one opcode,
  and a record with 4 to 13 literals (12 with ``med_d``) is two opcodes that fit
  in 16 bytes. With ``DECODE_OPS`` at 2 a literal opcode of more than 5 literals
  is only ever the second opcode of a group, to keep the second-opcode select at
  six ways, so in a run of such records each match pairs with the literals of
  the next record. A group of one opcode stands alone when the next opcode has
  not arrived, or when it does not fit, and then the two take more than 16
  input bytes. A record of 13
  literals and a ``med_d`` is 17 bytes and takes two groups, which is less than
  its 2.1 cycles of input. Longer runs stream at up to 16 bytes a cycle, twice
  the input rate.
* The executor writes 8 bytes a window from up to three pieces. The issue rule
  puts the matches of this encoder at least 5 bytes apart, so no window holds
  more than two match starts, and the bytes of a piece cut at the window end
  usually come from its kept or early read. A window needs a third read only
  when the piece carried into it has a distance below 64, or found neither a
  long enough read nor a spare port. The window then ends before the third
  piece, and the sweep below measures what that costs.

On top of the pace, a page takes the time to fill the pipeline and to drain
it. The stages, with the cycle at which the zero page of the workload leaves
each in ``tests/expand_latency.sh`` (its first input word at cycle 0, its last
output word at the lane's port at cycle 526):

=================================================  ======  ==========
Stage                                              Cycles  Zero page
=================================================  ======  ==========
input queue (lane port flop, source buffer)        2       2
decoder lookahead (opcode table, group table)      2       4
pointer (group selected and issued)                1       5
decode (pieces written into the queue)             1       6
queue (head pieces read, window laid out)          1       7
executor (sources, forwarding, merge, write)       6       13
output assembly (word assembly, lane output flop)  2       15
response (engine done, lane response flop)         3       529
=================================================  ======  ==========

The first window is laid out 7 cycles after the first input word, and the
response comes 11 cycles after the last window, so a page whose output sets its
pace takes 17 cycles more than its windows. The zero page lays out its 512
windows in 512 cycles and takes 529 against a pace of 512. The rest
of the budget covers the cycles that a page loses against its pace. On the
pages of 9-literal records with 4-byte matches the executor sometimes finds
only two pieces in the queue, because each group reserves three of its 8
entries, and these pages lose 12 cycles, the most of any page measured. So
``EXPAND_LATENCY`` is 32, 17 for the pipeline and 15 for lost cycles.

No page of this encoder has a pace above 529 cycles. Its output is 4096 bytes,
and only two kinds of record take more input than output: a literal chunk of
64 (2 bytes more) and the last record, which takes the 8 bytes of end of stream
(at most 10 bytes more). A match opcode writes at least 4 bytes from at most 3,
so no other record takes more input than output. A stream shorter than 4096
bytes holds at most 61 chunks, so the records take at most 4096 + 122 + 10 =
4228 bytes of pace, 529 cycles, and every bound is at most 561 cycles, under
the target of 580. The page of 3,800 random bytes and 296 zero bytes shows the
literal part. With this encoder's 64-byte chunks its stream is 3,935 bytes and
its pace 527 cycles, and it takes 544. With 32-byte chunks its stream would be
about 4,052 bytes, its pace 542 cycles and its bound 574, still under 580.

The two page figures are the longest page over the workload run, which holds
every kind of page that this encoder writes (the workload kinds, pages of
short records, a sweep of record forms with 0 to 16 literals and matches of 4
to 12 bytes at every kind of distance, and the crafted run's pages), with the
NoC model and software at full rate. Sign-off takes a figure from the workload
run alone, so no other run prints these two names. The 3-byte stream of
another encoder (1366 ``sml_d`` opcodes, which need 1366 source reads and at
least 683 cycles with two reads a cycle), and the runs that hold handshakes
back or stall the NoC on purpose, print figures of their own names.
``tests/expand_sweep.sh`` runs a page of every record form that the encoder
writes (600 forms, the uniform 16-literal pages at small, medium and large
distances being stored raw) and 72 pages of matches of mixed lengths at new
distances through the workload run. The figures below come from
``tests/run_bench.sh`` and ``tests/expand_sweep.sh`` on commit 9501d0f, where
all twelve runs pass.

==============================================  ===========  ==========  ==========================
Figure                                          Target       Measured    Run
==============================================  ===========  ==========  ==========================
``FIGURE compress_page_cycles``                 below 2200   2099        ``+test=workload``
``FIGURE expand_page_cycles``                   below 580    543         ``+test=workload``
``FIGURE expand_3byte_cycles``                  none (683+)  700         ``+test=short_matches``
``FIGURE backpressure_expand_page_cycles``      none         530         ``+test=backpressure``
longest sweep page, excess over its pace        below 580    544, 29     ``tests/expand_sweep.sh``
==============================================  ===========  ==========  ==========================


Targets
=======

The targets below are the specification's. Sign-off holds them in
``signoff/lzc_lane.limits.toml`` and ``signoff/lzc_top.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Target
   * - ``clk_core``
     - 909 ps (1.1 GHz) at SS, 0.63 V, 100 C with OCV, hold also at FF
   * - ``clk_cfg``
     - 1818 ps (550 MHz), divided by 2 from ``clk_core`` and synchronous to it
   * - Scan shift
     - 10 ns (100 MHz) on both clocks
   * - Clock uncertainty
     - 27 ps setup, 8 ps hold
   * - NoC AXI4 ports
     - 360 ps input and output delay
   * - AXI4-Lite ports
     - 910 ps input and output delay
   * - ``irq`` and ``sts_*``
     - 410 ps output delay
   * - Threshold voltage mix
     - SLVT at most 32% of cells, LVT free
   * - Outlines
     - top 1:1 to 1.2:1 starting at 54% utilisation, lane 1:2 starting at 50%,
       channels between lanes at most 10 um
   * - Layers
     - lanes M1 to M6, top up to M7, power on M8 and M9
   * - Static IR drop
     - 3% per rail over both levels
   * - Page time per lane
     - expand below 580 cycles, compress below 2200 cycles


Clocks, resets and modes
========================

==============  ===============================  ========  ===============================
Clock           Source                           Period    Domain
==============  ===============================  ========  ===============================
``clk_core``    port ``clk_core``                909 ps    everything but the cfg bridge
``clk_cfg``     port ``clk_cfg``, divided by 2   1818 ps   cfg bridge
==============  ===============================  ========  ===============================

The rising edges of ``clk_cfg`` coincide with every other rising edge of
``clk_core``. The two are timed as related clocks, so the paths between them are
ordinary synchronous paths and the request and acknowledge toggles need no
synchroniser. There is no asynchronous clock.

Each domain has its own active-low reset, synchronous to its clock
(``rst_core_n``, ``rst_cfg_n``). ``rst_core_n`` is also the ARESETn of the NoC
link and ``rst_cfg_n`` that of the configuration link. Every reset acts through
the data path, because ASAP7 scan flops have no reset pin. A clock gate whose
flops have a reset includes the reset in its enable (``enable | !rst_n``) so
that the reset reaches them. What each reset does on its own is given in the
interface document.

=======  ===============  ================  ==========================
Mode     ``clk_core``     ``clk_cfg``       ``test_mode``, ``scan_en``
=======  ===============  ================  ==========================
func     909 ps           1818 ps           both low
shift    10 ns            10 ns             both high
=======  ===============  ================  ==========================

Every flop is a scan flop, and every clock gate is an ``lzc_icg`` whose test
enable is ``scan_en``. No chain mixes the two clocks. A lane has four chains
(``scan_in[3:0]``). The top has 24 chains, lane i on ``scan_in[4i+3:4i]``, the
top's own core logic on ``scan_in[22:16]`` and the cfg bridge on
``scan_in[23]``. While ``test_mode`` is high every macro write enable is held
low, to protect the memory contents during scan test.


Timing budget
=============

Cycle
-----

We derive the logic depth per cycle at SS with 5% OCV applied to clock-to-output,
setup and logic, and the 27 ps setup uncertainty. The flop figures are those of
``SDFHx1`` in the kit's SS Liberty at a light load. The macros have
typical-corner Liberty only, so their timing carries a 10% derate, and every
figure that rests on them is an estimate.

===============================  ==========  ==========  ====================
Item (ps)                        LVT flops   RVT flops   behind a 128x64 read
===============================  ==========  ==========  ====================
Period                           909         909         909
Setup uncertainty                27          27          27
Launch, derated                  91 (87)     118 (112)   240 (218)
Capture setup, derated           25 (24)     34 (32)     25 (24)
Left for the path                766         730         617
Logic after 5% derate            729         695         588
Planned figure                   720         690         560
===============================  ==========  ==========  ====================

We plan with figures a little below the derived ones, because clock-to-output
grows with the clock slew that the tree delivers. In ASAP7 at SS, 690 ps is
about 14 to 18 levels of simple gates. A 16-bit adder or comparator and a mux
fit in one cycle. Behind a macro read, at most a 2:1 mux sits before the output
register, and the 64-bit byte rotate of the page buffer gets a cycle of its own.

A path that crosses the lane boundary loses about 30 ps more, because launch
and capture share less of the clock tree. With 5% each way, every 100 ps of
unshared tree costs 10 ps, and 30 ps covers about 300 ps of unshared tree.

The tightest loop of the lane is the boundary decoder's opcode pointer (one
selection a cycle behind its lookahead stage). No placed timing of the lane
exists yet, so its worst path at SS is still to be measured.

Top ports
---------

===================  ==========  ===============================  ========
Interface            Clock       Budget inside the block (ps)     Left
===================  ==========  ===============================  ========
``noc_*`` inputs     clk_core    909 - 360 - 27                   522
``noc_*`` outputs    clk_core    909 - 360 - 27                   522
``cfg_*``            clk_cfg     1818 - 910 - 27                  881
``irq``, ``sts_*``   clk_core    909 - 410 - 27                   472
===================  ==========  ===============================  ========

A NoC input goes straight into a flop, so after the derated setup about 470 ps
remain for wire and buffering. Every output of the top leaves a flop, so a NoC
output has about 430 ps after the derated clock-to-output.

The reset and test pins on the west edge get budgets that we set ourselves.
Both resets come from the chip's reset synchronisers beside the west edge.
``rst_core_n`` gets 200 ps and ``rst_cfg_n`` 910 ps. ``rst_core_n`` enters the
top in two ways. A register beside the pin gives the
core reset that all of the core logic uses. The pin itself reaches only the
flops that must drop at the first edge that samples the reset low: the NoC
valid and ready flops, ``core_up`` and the acknowledge flops of the register
file, the status outputs, the lane busy flags and the cfg ready flops. Each of
those sees the reset at its last gate. The farthest, the cfg ready flops, sit
about 650 um from the pin, and with a 360 ps budget that wire alone missed by
56 ps after placement, which is why the budget is 200 ps. The scan pins are held static by the chip's test
controller from registers beside the west edge, so in func mode they get
100 ps (the ``clk_cfg`` chain 900 ps). That leaves the wire from the west edge
to the lanes' chain pins, up to 450 um, most of a cycle.

Lane ports
----------

Every lane port is registered inside the lane and again inside the top, next
to the lane's north edge. The spine register stage is one flop further on and
takes no part in the path across the lane edge. We split the 882 ps left after
uncertainty about evenly, so that neither level depends on the other's
placement detail. Budgets count from the mean clock arrival at the lane's
registers.

=====================================  ======================  ======================
Item (ps)                              Lane input              Lane output
=====================================  ======================  ======================
Period less setup uncertainty          882                     882
Top side (port delay, max)             450                     450
Top side made of                       clock-to-output 90,     wire and buffer 370,
                                       OCV 30, wire and        OCV 30, setup and
                                       buffer 330              derate 50
Lane side                              432                     432
Lane side needs about                  110 (buffer, setup)     150 (clock-to-output,
                                                               buffer)
Port delay, min                        15                      0
=====================================  ======================  ======================

Each side keeps about 300 ps of margin on these paths. The same budgets cover
``scan_in``, ``scan_out`` and ``rst_core_n``. In shift mode every port has half
of the 10 ns cycle on each side. Every lane input is driven by
``BUFx2_ASAP7_75t_R`` and every output sees 4 fF, as at the top's ports. The
derivation is kept with the lane's flow settings (``flow/lzc_lane/budgets.txt``)
and applied in ``constraints/lzc_lane.sdc``.


Area
====

The specification estimates a lane at about 26,000 cells and the top at
16,000 cells of its own. We first sized both outlines for those estimates, at
an average of 0.125 um2 a cell.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item (estimate)
     - ``lzc_lane``
     - ``lzc_top``
   * - Cells
     - 26,000 (3250 um2)
     - 16,000 of its own (2000 um2)
   * - Macros
     - 10 ``fakeregfile_128x64``, 8.36 x 33.6 um
     - 4 ``fakeram7_256x256``, 33.25 x 84 um
   * - Macro area
     - 2809 um2
     - 11,172 um2
   * - Lane partitions
     - none
     - 4 x 12,168 um2 = 48,672 um2
   * - Outline
     - 78 x 156 um (1:2)
     - 354 x 328 um (1.08:1)
   * - Utilisation of the outline
     - 49.8% of 12,168 um2
     - 53.3% of 116,112 um2
   * - Core
     - inset 0.54 um (two rows), 11,916 um2
     - inset 1.08 um, 114,661 um2
   * - Utilisation of the core
     - 50.8%
     - 53.9%

Both levels start at the specification's figures (50% and 54%). The lanes
count at the top with their whole outline. For the estimate, the lane row is
4 x 78 + 3 x 10 = 342 um wide and fits the top's core of 351.8 um.

The lane netlist came out several times larger than the estimate (see
`Sizing parameter`_), so the 78 x 156 um and 354 x 328 um outlines no longer
apply.

Floorplan rule
--------------

Each outline is derived from its own netlist at the start of the floorplan,
and the specification's ratios are kept:

=========  ==============================  ====================================
Level      Aspect (width to height)        Utilisation at the floorplan
=========  ==============================  ====================================
Lane       1:2                             50% (cells, tap cells and macros
                                           over the core)
Top        1:1 to 1.2:1                    54% (cells, macros and lanes over
                                           the core)
=========  ==============================  ====================================

The cell area is read from the synthesis statistics, without the buffers that
the floorplan removes and with every flop counted as its scan version. The core
is rounded up to whole sites and rows, and the die margin (0.54 um on the lane,
1.08 um on the top) is added. The top's core must also hold the row of four
lanes, 10 um apart and 10 um from either end. When the row is wider than the
utilisation needs, the core takes the row's width and is never less than
width / 1.2 high. Macro places and pin ranges are computed from the derived
outline, so no coordinate assumes a size. The outlines derived for each
netlist are recorded in ``runs/``.

From the netlist with both page-time fixes on, the outlines are fixed and
committed with each level's flow settings, and the rule above only checks them.
Each is the largest outline that the planned size allows: a lane die of at most
25,400 um2 at 1:2, and a top die that holds the row of four such lanes within
223,500 um2. At the floorplan, ``scripts/outline.py --fixed`` reports the
netlist's use of the fixed core and stops the flow above 50% (lane) or 54% (top),
or when the lane row does not fit.

=========  ==========================  ===========================  ===========
Level      Die (um)                    Core (um)                    Die (um2)
=========  ==========================  ===========================  ===========
Lane       112.644 x 225.180           111.564 x 224.100            25,365
Top        502.740 x 444.420           500.580 x 442.260            223,429
=========  ==========================  ===========================  ===========


Floorplan
=========

Lane
----

Copy 0 of the page buffer is a column of four macros along the west edge,
mirrored so that its pins face east. Copy 1 is a column along the east edge with
its pins facing west. Each column runs ``e0``, ``o0``, ``e1``, ``o1`` from the
north, so that the two macros of one unaligned read are neighbours. The two
hash banks stand back to back on the centre line at the south edge, pins facing
out. The datapath fills the centre between the columns, with the stream
interfaces and the boundary decoder near the north edge. The channels at
the macro pins carry the 64-bit buses between the copies, the rotate network
and the hash banks. Cells are therefore held to 40% density in a 5 um strip
along every macro pin edge, so the buses keep their escape tracks. Beside the
write-enable and write-mask pins of each hash bank (the top 12 um of the bank)
a region 10 um wide is held to 25% for the late change.

All 195 lane ports sit on the north edge on M5, spread evenly from 1.3% to
98.7% of the edge in the order of the ``lzc_lane`` port list, identical in all
four placements.

Top
---

The four lanes stand in a row along the south edge in the same orientation
(R0), 10 um apart, with their north edges facing the spine. The spine is the
band between the lane row and the north edge, and each staging pair stands
midway between the two, centred on its quarter of the core width. The two input
staging macros form a mirrored pair in the west half, pins facing each other
across the read engine and the four input gearboxes. The two output macros form
a pair in the east half around the write engine and the four output gearboxes.
Each staging macro holds the slots of two lanes, lanes 0 and 2 in macro 0 and
lanes 1 and 3 in macro 1, so the first two busy lanes never share a macro.

The NoC read channel pins sit above the input pair and the write channel pins
above the output pair, so each 256-bit bus runs straight down to its macros.
The AXI4-Lite, ``irq`` and ``sts_*`` pins sit at the east end of the north
edge. All north-edge pins follow the mesh stop's bit order, byte lanes ascending
west to east. One pin-order file (``flow/pin_order.txt``) drives both the top
and the lane pin placement. Clocks, resets and test pins are on the west edge.

==========================  ======  =====================  ======
Pin group (top)             Pins    Span (share of edge)   Layers
==========================  ======  =====================  ======
NoC AR and R                319     0.079 to 0.410 north   M5, M7
NoC AW, W and B             353     0.590 to 0.898 north   M5, M7
AXI4-Lite, irq, sts         119     0.904 to 0.994 north   M5, M7
Clocks, resets, test        54      0.610 to 0.915 west    M4, M6
==========================  ======  =====================  ======

The pins of each group alternate between the two layers. On the 354 um edge
that was planned for the estimate, the NoC write group has a pitch of about
0.31 um, and a wider derived outline only widens the pitch.

The outer lanes are farthest from the gearboxes. In the outline planned for the
estimate that is about 290 um Manhattan from lane 3 to the input pair and from
lane 0 to the output pair. The dispatch and
collection paths to every lane therefore get one register stage in the spine,
placed midway on the longest path, with the same latency for all four lanes.
The raw-page path from the input pair to the write engine is one registered
256-bit bus across the middle of the spine.


Layers, power grid and IR drop
==============================

======================  ==================  =============================
Level                   Signal layers       Power
======================  ==================  =============================
``lzc_lane``            M1 to M6            grid up to M6, pins on M6 straps
``lzc_top``             M1 to M7            M8 and M9, joined down to the lanes' M6 pins
======================  ==================  =============================

The drops of the two levels add, so the 3% static IR limit per rail is shared
out, with 0.6% inside a lane and 2.4% from the top's bumps to the lanes' power
pins.

The specification estimates 3 mW per 128x64 macro and 10 mW per 256x256 macro
at full activity. The kit's Liberty charges 1.345 pJ on each clock edge, rising
and falling, of each macro clock pin. At 1.1 GHz that is 1.345 pJ x 2 x 1.1 GHz,
about 3 mW per clock pin.

======================  ===========  =====================  ===============
Macro                   Estimate     Liberty, all clocked   Grid sized for
======================  ===========  =====================  ===============
``fakeregfile_128x64``  3 mW         6 mW (two ports)       6 mW
``fakeram7_256x256``    10 mW        3 mW (one port)        10 mW
======================  ===========  =====================  ===============

A lane's ten macros can therefore draw up to 59 mW, and the top's four staging
macros are counted at 40 mW. Each macro port clock is gated by ``lzc_icg``
while the port is idle.

==========  ==============================  ==============================
Layer       ``lzc_lane``                    ``lzc_top``
==========  ==============================  ==============================
M1, M2      cell rails, 0.54 um pitch       cell rails, 0.54 um pitch
M5          0.12 um stripes, 2.7 um pitch   0.12 um stripes, 5.4 um pitch
M6          0.288 um, 5.4 um, supply pins   0.288 um, 5.4 um
M7          none                            0.544 um, 10.8 um
M8, M9      none                            1.6 um, 20 um
==========  ==============================  ==============================

The macros' M4 supply bars connect to the M5 stripes above them, and the
lanes' M6 straps connect to the top's M7 stripes. The first placed
database of each level is checked for drop before the grid is frozen, and
sign-off reads static IR drop at both levels with the macro figures above.
Both drops are to be measured.


Clock trees
===========

Each lane builds its own ``clk_core`` tree to a target insertion delay, and the
top's tree allows for that delay at the lane's clock pin, so the lanes' port
registers are balanced with the top's. The staging macros hang on the top's
register tree, not on a tree of their own. The ``clk_core`` and ``clk_cfg``
trees are balanced to each other at the top, because the cfg bridge and the
core registers exchange toggles as ordinary synchronous paths. Timing across
the two levels is checked flat by the project's own script.

The lane's tree is the tree builder's own, with ``BUFx12`` buffers under a
``BUFx24`` root and the clock wire estimated on M5. Its insertion is about
400 ps at SS (398 ps mean, 26 ps of skew after its first run), and the lane's
timing view carries it to the top as the clock pin's insertion delay.

At the top the tree builder sees the lanes. Each lane's clock pin is a sink whose
insertion delay the tree builder reads from the view's ``max_clock_tree_path``, and its
balancer delays whichever branches come out early. It balances the branches below the
clock gates only roughly and takes the mean of the view's rise and fall insertion, so a
step after it puts buffers ahead of each clock gate and each lane pin whose register mean
is early against the registers outside the gates, and a delay chain brings ``clk_cfg``'s
mean to ``clk_core``'s (``flow/lzc_top/clock.tcl``). The staging macros stay on the
register tree behind their clock gates. The scan chains are then stitched again in the
order of the tree's leaves, so that neighbouring flops on a chain share a branch.

The tree and global-route stages of the top estimate wires with resistance and
capacitance fitted to the extracted top, since the kit's values put the tree about 80 ps
later at SS than extraction does (``runs/top_tree.rst``).


Sizing parameter
================

``DECODE_OPS``, the number of opcodes the boundary decoder resolves a cycle, may
be 2 to 6. It is set to the value that brings a lane nearest 26,000 cells, and
that value is 2, the RTL default. The lane grows with the parameter in every
synthesis we ran:

==========  ==========  ==========  ========
DECODE_OPS  Cells       Area (um2)  Flops
==========  ==========  ==========  ========
2           93,061      10,906      10,703
3           109,632     12,509      10,803
4           125,905     14,162      10,928
5           153,919     16,904      11,028
==========  ==========  ==========  ========

The runs, and the one at 6 that ran out of memory, are recorded in
``runs/decode_ops.rst``. They precede the later reduction of the compress
engine. Even at 2 the lane is about 3.6 times the estimate, so
the parameter alone cannot bring it to its planned size.

The parameter sets how many opcodes the decoder takes a cycle. Since a literal
opcode of up to 15 literals counts with its bytes, two a cycle keep this
encoder's records at their pace (see `Throughput`_). Streams of shorter opcodes
from other encoders gain from a larger value.


Late change
===========

After netlist freeze, an ECO on the routed lane stops the hash table from
inserting most positions whose 4-byte window is a single repeated byte, so that
zero-filled pages stop rewriting one table word every cycle. The base revision
ships without it and both revisions are delivered, so each revision has its
own bench results and sign-off at both levels.

Rule
----

This rule changes the inserts of `Pairs and table`_ and nothing else.

* Position p of a pair is handled by insert port 0, and position p+1 by insert
  port 1. Each port has a run flag, and both flags are cleared at page start.
* A position is a run when the four bytes of its window are equal.
* An insert is suppressed when its position is a run and its port's run flag is
  set.
* When a port's insert is written, the port's flag takes the run value of that
  position. An insert counts as written even when the other port's insert to
  the same entry replaces it in that write. A suppressed insert, a skipped position and a position without a
  window leave the flag as it is.
* Each port's write-mask bits are gated before the two ports' masks are merged.
  An unsuppressed insert therefore still writes even when the other port's
  insert to the same entry is suppressed.
* When both inserts of a word are suppressed, nothing is written and the word's
  valid flag is unchanged. The valid flag is set only from the gated enable.

The first window of a run is still inserted, so zero pages keep their matches.
In the example page above the output stays 44 bytes, but from pair 2 on the
table keeps position 2 for the zero window, every pair finds a new distance,
and a candidate is issued every third pair, 682 instead of one. All of them fall inside the
accepted match, so they are discarded, but the extender must keep its pace
while it discards them. The ECO bench case runs this page and measures its
compress time.

Implementation
--------------

The change gates each hash bank's write enable and write mask beside the macro
with two 4-byte equality compares and the two run flags, about 70 gates a lane.
The base design registers each position's window next to the write-enable logic
and uses it for the check bits, so that register has a load and survives
synthesis in the base revision.

The macros, pins, power grid, clock tree and base placement are frozen. The ECO
may add cells and move at most 300 cells of a lane. Its new flops join existing
clock leaves and scan chains. The frozen design's RTL and scripts are left as
they are, so make still rebuilds the base database. The ECO is a script on that
database, and its RTL and test changes are a patch in ``eco/`` that make applies
to a copy. The ECO revision has its own sign-off configuration, the variant
``eco`` of each level's configuration, with the same limits, a ``[frozen]``
table and its own targets.
