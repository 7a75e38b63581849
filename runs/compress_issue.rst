Compress issue rule
===================

On the frozen RTL the hash stream waited whenever the match extender's
candidate queue was full, so a page's compress time depended on its bytes
without a bound. In the crafted bench run a page of the byte values 0 and 1,
repeated with a period of 494 bytes, took 2,215 cycles against the 2,200 of the
specification.

Fix
---

The stream no longer waits for the extender (commit 38303da). A chosen
candidate is issued only when no candidate was issued in the two pairs before
it, in the model (``ISSUE_SPACING`` in ``model/lzvn.py``) and in the hash unit.
The extender was reworked so that its read port covers every issued candidate:

* a candidate's first read goes ahead of every other read,
* a queued candidate reads at most 16 bytes, one read at a time,
* a match still running after 16 bytes moves to an extension slot with three
  reads in flight, and the candidates behind its end are discarded at the head
  one a cycle instead of waiting for a flush.

The stream still waits for the packer, when the literal store is full or dst
holds the output queue. The read accounting and the page-time bound are in the
plan (Throughput). The compress unit testbench reports a candidate that meets a
full queue as an error (``candidate at position ... meets a full queue``). In
scratch settings that were not committed, a rule of one candidate in every two
pairs with a credit of 8 pairs for bursts made it fail on 7 of 102 pages
(workload, adversarial and mixed pages). Strictly one candidate in every two
pairs passed them all with up to 9 of the 12 entries held, but then the queue
alone may use every read cycle and the plan's accounting leaves nothing for the
extension, so the rule keeps three pairs.

Page times
----------

``tests/unit/compress/run.py`` and ``run.py --adversarial`` on 38303da, dst
always ready, against a scratch copy of the unit testbench on the frozen RTL
for the same pages (page time from the first input word to done, longest page
of each group):

======================================  =====  ==========  ==========  ==========
Pages                                   count  frozen RTL  issue rule  queue peak
======================================  =====  ==========  ==========  ==========
zero page                               7      2079        2076        1
two byte values, random                 3      2188        2078        6
two byte values, periods 494 and 947    6      2204        2079        6
two byte values, periods 1 to 16        16     2091        2076        5
random bytes, periods 1 to 16           16     2092        2076        5
alphabets of 3, 4 and 8 letters         3      2125        2078        6
values from small sets (2 to 16)        8      2315        2082        7
random page                             1      2079        2079        3
workload kinds, 6 pages each            42     2160        2082        6
mixed pages                             12     2085        2081        6
======================================  =====  ==========  ==========  ==========

The longest page took 2,082 cycles, 34 after the 2,048 pairs. The stages of
that page (8-byte values from a set of eight) were 2 cycles to the first pair,
2,047 to the last, 7 through the hash pipeline, 15 to the last commit, 2 to the
end of the parse, 7 to the last dst word and 2 to done. The stream waited for
the packer for 1 to 3 cycles on 42 of the 114 pages. The queue never held more than 7 of its 12 entries.

Top-level bench, ``tests/run_bench.sh`` on 38303da with the cases regenerated:

======================  ============================================  ==============================
Bench                   Result                                        Compress pages
======================  ============================================  ==============================
bench as committed      9 of 12 pass                                  workload and crafted fail at
                                                                      the bench's own encoder,
                                                                      queue_full passes after the
                                                                      case fix below
bench encoder with the  11 of 12 pass, workload fails: an expand      longest 2,099 (crafted, tag 7),
rule, scratch copy      page took 622 cycles                          2,080 in the workload,
                                                                      2,085 in the reset runs
======================  ============================================  ==============================

The bench checks its own encoder, written from the encoder rules, against the
model's streams, and computes the crafted run's expected streams with it. That
encoder has no issue rule, so the workload and crafted runs fail until it gets
the three lines of the rule (``p / 2 - last_issue >= 3``, ``last_issue`` taking
the pair of every issued candidate). The scratch copy had them, and the change
is given with the handover. The
``FIGURE compress_page_cycles`` line is not printed, because the workload run
stops at the expand page. The longest compress page of that run is given
instead.

Output size
-----------

``python3 model/issue_cost.py`` (10 pages of each kind, raw pages counted at
4,096 bytes):

================  =======  =========  =======
Kind              no rule  with rule  change
================  =======  =========  =======
zero              44       44         0.0%
text              2374     2770       +16.7%
pointers          2091     2210       +5.7%
literal_heavy     4087     4095       +0.2%
short_matches     3021     3130       +3.6%
incompressible    4096     4096       0.0%
codes16           2031     2586       +27.4%
values8           1284     2218       +72.8%
all kinds         19028    21149      +11.2%
================  =======  =========  =======

The rule drops a candidate two pairs after an issued one, and on the 4-byte
codes and 8-byte values the candidate that would have started the next match
is often the one dropped. Rules of a higher rate cost less in the model:
strictly one candidate in every two pairs +7.5% (the same run with
``ISSUE_SPACING`` set to 2), and one in every two with a credit of 8 pairs
+0.6% (a scratch script on 6 pages of each kind). Their reads do not fit
the port by the plan's accounting, because pages of values from small sets
issue a candidate whose first 8 bytes match at nearly every allowed pair, and
each of those needs two reads.

Lane size
---------

``make lane-synth NUM_CORES=3`` on 38303da: 78,521 cells (9,241 flops), against
77,625 for the signed-off lane, that is 896 cells more (+1.2%).

Open
----

* The codes16 pages of the workload now expand slowly on the frozen expand
  engine: 605 to 618 cycles in ``tests/unit/expand/run.sh 2`` and 622 in the
  bench's workload run, against 580. Their streams hold about 170 literal
  opcodes of 1 to 3 bytes each, the short records of the expand-rate record.
  The decoder fix described there has not been tried on them.
* The lane's mutants check could not run. ``signoff run signoff/lzc_lane.toml
  --only lock,design,bench,mutants --out build/so-mut`` ended SIGNOFF FAIL
  (bench 13 of 15 items), and the mutants check stopped because the workload
  run fails with no mutant on (the bench's encoder).
* The queue bound of the plan is an accounting argument checked by the
  measurements above, not a proof over every page.
