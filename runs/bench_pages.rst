Every page judged
=================

The bench used to print the longest page of the workload run and judge nothing else, so
the short-record pages of ``tests/expand_rate.sh`` and the crafted compress page of 2,215
cycles stood outside it. Now every page that this encoder writes is held to the page-time
limit and to a bound of its own, which ``model/bounds.py`` computes and ``model/gen_cases.py``
writes into the case (``page_bound TAG CYCLES`` in the ``.info`` file). The crafted run
makes its pages itself, so the model lays out the same pages (``model/crafted_pages.py``)
and writes ``tests/cases/crafted.info``, and the bench checks each page's stream length
against it. A page over its bound or the limit is a ``BENCH FAIL`` line with the tag, the
page's name, its cycles and its bound, and the run goes on so that every slow page is listed.

The workload run now holds 135 pages in a 2 MB memory window: the 30 workload pages, the
four record pages of ``model/record_pages.py``, 84 sweep pages of ``model/record_sweep.py``,
the page of 3,800 random and 296 zero bytes, and the crafted run's compress and expand pages.
A mixed sweep page has one literal count (0 to 16) and takes match lengths 4 to 12 and the
four distance classes in turn. A uniform page repeats one form with a 4-byte match, so no
longer record makes up for time lost on short ones. All 603 forms that the encoder can
write occur (17 x 9 x 4, less the 9 with no literals at the previous distance, which the
encoder writes as one longer match). The uniform pages of 16 literals at small, medium
and large distances encode to 4,096 bytes or more and are stored raw, so they are not
expanded.

All figures below are from ``BENCH_BUILD=build/tb/bench BENCH_THREADS=3
tests/run_bench.sh`` with the bench of 8c9bdb4 on the RTL of 0756b39, with
``EXPAND_LATENCY`` 40 and ``COMPRESS_LATENCY`` 120.

Runs
----

===========================  =======  ==========================================================
run                          seconds  result
===========================  =======  ==========================================================
``test=workload``            3.7      fails, 48 of 135 pages over (first: tag 28, 564 against 553)
``test=lengths``             0.7      passes
``test=short_matches``       0.2      passes, ``expand_3byte_cycles`` 701
``test=decode_errors``       0.5      fails, tag 1 takes 555 against 554
``test=bus_errors``          0.5      fails, tag 13 takes 554 against 553
``test=queue_full``          1.7      fails, tag 11 takes 554 against 553
``test=raw``                 0.4      passes
``test=reset_core``          0.9      passes
``test=reset_cfg``           0.8      passes
``test=backpressure,seed=1`` 0.6      fails, compress tag 7 takes 2,169 against 2,168
``test=backpressure,seed=2`` 0.7      fails, as seed 1
``test=crafted,seed=3``      1.8      fails, compress tags 5 and 8 (2,185 and 2,215), expand 14 and 16
===========================  =======  ==========================================================

The twelve runs take 12.5 s together, and the build takes about 5 minutes at 3 threads.
Every failing run fails on page times alone. Sign-off's bench check reads the same
(``signoff run signoff/lzc_top.toml --only lock,design,bench --out build/so-bench`` on
7161d4b: 9 of 16 items, the failing runs' items fail) and keeps no figure from a failing
run, so only ``bench_expand_3byte_cycles`` came out.

=======================================  =================  ====================
figure                                   bench of 0756b39   this bench
=======================================  =================  ====================
``compress_page_cycles`` (workload)      2,164              2,215
``expand_page_cycles`` (workload)        564                1,028
``shared_macro_expand_cycles``           none               1,028
``backpressure_expand_page_cycles``      none               553
``crafted_compress_page_cycles``         none               2,215
=======================================  =================  ====================

Sign-off takes a figure from the run named workload, else from the first run that prints
it, and gives the minimum and maximum over runs as ``bench_min_`` and ``bench_max_``
figures. The goals read ``bench_expand_page_cycles`` and ``bench_compress_page_cycles``, so
only the workload run prints those two names.

On the RTL of 0756b39 the sweep shows where the decoder sets the pace. The uniform pages
take 1,028 cycles at 4 literals, 917 at 5, 829 at 6, 757 at 7, 696 at 8, 645 at 9, 601 at
10 and 564 at 11, whatever the distance, and 530 at 0, 2, 3 and 12 to 16 literals. The mixed
pages take 697, 646, 603 and 565 cycles at 4 to 7 literals. The page of 3,800 random and
296 zero bytes (3,935 bytes with 64-byte chunks) expands in 544 cycles against its bound
of 567.

Output staging priority
-----------------------

``lzc_staging_ctrl`` grants each output macro to a gearbox first, the two gearboxes of a
macro taking turns, and to the write engine's burst reads only in cycles that no gearbox
asks for. An expanding lane therefore keeps its pace while the lane that shares its output
macro is written out. The workload run now counts, for every expand page, the W beats that
the write engine reads from the partner lane's output slot meanwhile, and fails unless some
page ran beside at least 64 such beats. It prints the longest of those pages as
``shared_macro_expand_cycles``.

Pages of one form take the same time with and without a write-out beside them, for
example 829 cycles for the uniform 6-literal pages beside 128, 2, 118 and 128 beats, and
530 for the 12-literal pages beside 128 and 0 beats. In a scratch copy whose write engine
won the output macros instead (``build/fault_staging``, not committed), the workload run
failed 91 page checks, and pages that take 530 cycles beside a write-out took 654 to 659::

    page tag 112 (expand sweep_l12_m4_small) on lane 2 took 656 cycles, bound 554, 128 write beats of lane 0 meanwhile
    BENCH FAIL workload: page tag 112 (expand sweep_l12_m4_small) took 656 cycles, its bound is 554 and the limit under 580

Stimulus for mutants
--------------------

The backpressure runs now shake every NoC channel: stalls come in gaps of 1 to 12 cycles,
W beats are taken before their address, and each write response is held up to 48 cycles.
The AXI4-Lite manager waits up to 4 cycles before each valid, between AW and W, and holds
bready and rready up to 9 cycles. The crafted run's one-cycle core reset comes at a point
of its lost pages drawn from the seed.

The queue_full run aims pushes at a dispatch from the full queue. The memory model holds
the last write response of each page until the bench releases it, and the page's lane then
completes and takes the head of the queue a fixed time later. The release is moved from 8
cycles before to 8 cycles after the push is offered, one cycle at a time. A push that is
taken must see ``sts_desc_level`` below 8 during its access, and the run fails unless the
pushes straddle the dispatch::

    push offered 4 cycles after the release of a page's last write response: taken
    push offered 3 cycles after the release of a page's last write response: refused

In a scratch copy of ``lzc_regfile`` whose queue counts a dispatch before a push of the
same cycle (``build/fault_push``), the push offered 3 cycles after the release is taken
and the run fails with ``push of tag 30 taken while sts_desc_level stayed at 8``. So that
push is performed in the cycle of the dispatch. A first attempt that pushed 0 to 3
``clk_cfg`` cycles after a pop failed its own guard (``no refused push met a dispatch from
the full queue``), since a pop's dispatch always came before the next access.

Every cfg access now goes through one driver thread. Verilator had copied the access tasks
into each caller, and with the new waits the bench took about 20 minutes to build.

Open
----

- The RTL of 0756b39 fails seven runs on page times, so sign-off's mutants check cannot
  run: it needs every run to pass with no mutant. No mutant run was made with this bench.
- ``lzc_copy_executor`` ``check_failed`` without its reset was read again. After a one-cycle
  reset on a failed source check it sets ``failed`` in an idle engine, and the next
  ``start`` clears ``failed`` and ``stopped`` in the same edge, so no port shows it. No
  reset aimed at a failed source check was added.
- ``ack_error`` between accesses, the output gearbox's ``accepting`` reset value and the dst
  slice's back-pressure path stay out of reach of the ports, as read before. The decoder's
  room check was not simulated with the page bounds.
- The bounds use the starting latencies. The expand and compress pages of the other runs
  miss them by 1 to 11 cycles on today's RTL.
