Lane clock tree, global routing and the first detailed routing
==============================================================

The lane placed on ae2cd96 (``place_final.rst``) was taken through the new clock tree and
global routing stages on the flow of 52daa7e, ``make lane-cts`` and ``make lane-grt`` with
``NUM_CORES=8``, with setup at SS and hold at FF in one session. The clock tree stage
has since gained the per-block clock hooks, which do nothing at the lane but report the
insertion, so its database stands for the committed flow.

Clock tree
----------

The tree builder made 538 buffers (``BUFx12_ASAP7_75t_L``, root ``BUFx24``) over 9,050
sinks, five to six levels deep. The mean insertion at SS with placement parasitics is
398 ps, and the flops lie between 415 and 441 ps (26 ps of skew). The clock gates sit
higher in the tree, about 210 ps from the root, so their enable paths lost up to 200 ps::

    after the tree
    worst slack max -195.86      (u_page_buffer.u_pb1_e0.u_read_gate/ENA)
    worst slack min -65.20

Repair of the worst 20% of the 285 failing endpoints (153 resized, 57 buffers) and 980
hold buffers brought it to +0.1 ps setup and +9.9 ps hold.

Global routing
--------------

No overflow on any layer, with a 0.25 adjustment on M2 to M6. M2 is the busiest layer
(54% of its tracks), M6 the emptiest (3%), so the lane has room above M4::

    Layer   Resource   Demand   Usage (%)
    M2      540999     293813   54.31%
    M3      712894     347964   48.81%
    M4      560691     143969   25.68%
    M5      544931      77875   14.29%
    M6      394878      11779    2.98%

=========================== ================ ================
figure                      after the tree   after global route
=========================== ================ ================
worst setup (SS)            +0.1 ps          -1.4 ps
total negative setup        0                -2.6 ps
worst hold (FF)             +9.9 ps          +10.0 ps
hold buffers added          980              116
=========================== ================ ================

Detailed routing
----------------

The first detailed routing ran with 8 threads. Its first pass took 55 minutes and left
31,896 violations, the second 5,621, and the third had reached 4,590 at 60% when the
kernel's out-of-memory killer stopped it, together with the top's global routing. The
router held about 25 GB, and two Verilator builds of the scan simulation were running
beside it on the 48 GB machine. It was restarted from the global-route database with 10
threads, and the scan simulation builds were given the higher kill priority.

Unbuffered ports and scan enable
--------------------------------

The global router warned about the scan enable at both levels::

    [WARNING GRT-0281] Net scan_en has a large fanout of 9028 terminals.   (lane)
    [WARNING GRT-0281] Net scan_en has a large fanout of 11878 terminals.  (top)

The flow had never buffered its ports, and ``repair_design`` leaves alone a net that case
analysis holds constant, which ``scan_en`` is in both modes. On the lane's global-placement
database a trial gave the slew at the scan enable pins as 62.9 ns against the 320 ps
limit. The placement repair stage now runs ``buffer_ports``, gives ``scan_en`` and
``test_mode`` a buffer each, and lifts their case analysis while ``repair_design`` runs.
In the trial that built 143 buffers on six nets and left one slew miss on a data pin.
Since every database after placement carried the fault, both levels were restarted from
placement repair, and the detailed routing above was stopped unfinished.

Second pass from placement repair
---------------------------------

With the port buffers and the scan enable trees, the lane was placed again from its
global placement (c8f5868's flow, 8 threads):

=========================== ============ ============ ================
figure                      detail place after tree   after global route
=========================== ============ ============ ================
worst setup (SS)            +1.6 ps      +0.3 ps      -0.2 ps
total negative setup        0            0            -0.2 ps
worst hold                  +25.9 ps SS  +10.0 ps FF  +10.0 ps FF
overflow                    n/a          n/a          0
=========================== ============ ============ ================

The clock insertion is unchanged (398.6 ps mean at SS). The global-route stage's
electrical report (``reports/grt_drv.rpt``) then showed 20 slew misses, all at the
clock gates in front of the register files' clock pins, up to 403 ps against 320 ps::

    u_page_buffer.u_pb0_e1.u_write_gate/GCLK  320.00  402.85  -82.85 (VIOLATED)
    u_compress_engine.u_hash_unit.u_ht0.u_read_gate/GCLK  320.00  400.05  -80.05 (VIOLATED)

A gate that drives a macro's clock pin has no tree below it, and every gate was the
smallest ``ICGx1``. The clock tree stage now gives those 20 gates ``ICGx5`` before the tree
is built, and the lane was run again from its clock tree.

After the second pass the placed lane holds 74,534 cells (taps excluded) of 9,716 um2,
153 of them SLVT (0.21%).

Third pass from the clock tree
------------------------------

With the 20 macro clock gates at ``ICGx5`` (a232c5a's flow, 8 threads), the lane's mean
insertion fell from 398.6 to 346.6 ps at SS, and the enables of those gates gained slack:

=========================== ============ ================
figure                      after tree   after global route
=========================== ============ ================
worst setup (SS)            +0.0 ps      -0.2 ps
total negative setup        0            -0.2 ps
worst hold (FF)             +10.0 ps     +9.4 ps
hold buffers added          993          123
overflow                    n/a          0
slew, capacitance, fanout   not read     no miss
=========================== ============ ================

The lane's view after this tree gives the top a clock insertion of 321.6 ps at its clock
pin (``max_clock_tree_path`` at SS). Detailed routing of this database is the next step.
