Hand-off of the base revision
=============================

``make handoff HANDOFF_DIR=/var/cache/w_handoff-out NUM_CORES=2`` ran on 74b76a4 with a
clean working tree, and with ``build/`` linked to the build folder of ``make signoff`` on
632f6b4 (the lane of *Lane rebuild*, the top of *Clock branch trim on the routed top*). It
took 6 min 49 s, and no session went above 2.4 GB. Both sign-off reports matched every
file they had read::

    lzc_lane    SIGNOFF PASS; 38 of 38 files that it read are unchanged (build/signoff/lzc_lane/report.json)
    lzc_top     SIGNOFF OPEN, open: mutants; 43 of 43 files that it read are unchanged (build/signoff/lzc_top/report.json)
    hand-off check of /var/cache/w_handoff-out/work-base/base: 24 files listed, present and matching
    handoff: base written to /var/cache/w_handoff-out/base in 409 s

==========================  ============  ===========
File                        ``lzc_lane``  ``lzc_top``
==========================  ============  ===========
layout                      117.8 MB      228.3 MB
DEF                         102.6 MB      109.7 MB
SPEF                        146.8 MB      92.5 MB
netlist                     13.9 MB       23.1 MB
netlist with supply pins    18.8 MB       33.5 MB
three timing views          490 kB        2.1 MB
SDC of both modes           188 kB        743 kB
abstract                    35 kB         137 kB
==========================  ============  ===========

The whole revision is 891 MB. By the times of their logs, each constraint session took 52
to 81 s. The top's three views took 2 min 17 s and 1.7 GB in a trial beforehand.

Checks of the result
--------------------

The top's ``func`` SDC as written was read back on the top's final database with its SPEF
at SS and FF, in place of the committed constraints. It read +34.7 ps of setup and +2.1 ps
of hold, the figures of the top's sign-off. The clock-to-output of ``irq`` into 1.44 fF
reads 778.8 ps in the slow view, 587.2 ps in the typical and 475.5 ps in the fast one, so
each view has its own corner.

The top's views give the clock pins these clock tree paths (rise, ps):

============  ===========  ===========  =============================
clock         min (SS)     max (SS)     registers at SS, late arrival
============  ===========  ===========  =============================
``clk_core``  405.2        225.7        459.7 to 550.8
``clk_cfg``   397.7        423.2        466.6 to 482.2
============  ===========  ===========  =============================

The register figures are those of the target check in ``make signoff`` on 632f6b4. A
session of our own on the same database read ``clk_core`` at 385.0 to 539.5 ps with
``report_clock_latency``, early and late. The view's maximum for ``clk_core`` lies below its
minimum, so neither describes the tree. Why ``write_timing_model`` gives it was not
found.

The script was also seen to stop. With ``REVISION=eco`` it found no products in
``build/eco``, and with a build folder that held only the lane's database it listed the 17
missing products. A copy of the sign-off reports with another checksum for the top's
database failed with ``lzc_top/6_final.odb is not the file that the sign-off run read``.
The manifest check failed on each of four spoilt copies (``tests/handoff/fault.sh``): a
changed byte, a missing file, a file not listed and a deliverable left out.

Not checked
-----------

The GDS, DEF and netlists are copies of the products, checked only by checksum. The
abstracts were not read into a placer, and the views into no tool but OpenSTA
(``read_liberty`` of all six). ``make handoff`` has not run with the default
``NUM_CORES``.

Hand-off of the products of 2bf919e
-----------------------------------

``make handoff REVISION=base HANDOFF_DIR=build/handoff NUM_CORES=8`` ran in the clean clone
at c01d077, with ``build/`` linked to the build folder of the lane built on 8a16380 (its
later stages again at 2bf919e) and the top of 2bf919e (run record *Rebuild with the expand
queue reservation and the scan-enable repair*), right after the sign-off runs of
``lane_signoff.txt`` and ``top_signoff.txt``. It took 5 min 25 s::

    lzc_lane    SIGNOFF PASS; 38 of 38 files that it read are unchanged (build/signoff/lzc_lane/report.json)
    lzc_top     SIGNOFF OPEN, open: mutants; 43 of 43 files that it read are unchanged (build/signoff/lzc_top/report.json)
    hand-off check of build/handoff/work-base/base: 24 files listed, present and matching
    handoff: base written to build/handoff/base in 326 s

The revision is 909 MB (423 MB for the lane, 486 MB for the top). On these products the
SDC read-back and the clock tree paths of the top's views above were not run again.
