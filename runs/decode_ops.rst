Lane size against DECODE_OPS
============================

We synthesised the full lane once for each value of ``DECODE_OPS`` with the project's
synthesis script, setting the parameter on the command line of the run and leaving the
RTL default (4) as it is::

    make -f flow/block.mk DESIGN=lzc_lane --eval 'opsrun: ; SYNTH_PARAMS="DECODE_OPS N" BLOCK_DIR=build/flow/decode_ops/opsN yosys -c flow/scripts/synth.tcl' opsrun

``SYNTH_PARAMS`` becomes ``read_slang -G DECODE_OPS=N``. The RTL was the working tree on top
of commit b9060d7, before it was committed. Cells are counted after technology mapping
(Yosys ``stat``), ties and buffers included, at the slow corner with LVT and RVT cells.

=========== ========= ============ ========== =====================
DECODE_OPS  cells     area (um2)   flops      run
=========== ========= ============ ========== =====================
2           93,061    10,906       10,703     complete
3           109,632   12,509       10,803     complete
4           125,905   14,162       10,928     complete (flow netlist)
5           153,919   16,904       11,028     complete
6           not measured                      killed by the kernel when memory ran out (9.9 GB)
=========== ========= ============ ========== =====================

The plan sizes a lane at about 26,000 cells and 3,250 um2 of cells. Even at
``DECODE_OPS = 2`` the lane is 3.6 times that count and 3.4 times that area, so the
parameter alone cannot bring the lane to its planned size. The flops alone (10,700 to
10,900, about 3,900 um2 once they become scan flops) exceed the whole cell budget. At
``DECODE_OPS = 3`` the flops split as follows: boundary decoder 2,313, copy executor
1,674, expand queue 1,624, packer 1,458, match extender 1,206, hash unit 784.

Choice
------

The count grows with ``DECODE_OPS`` in every run above, and in the expand engine's own
synthesis of the committed RTL (commit 851f47e, ``yosys synth -top lzc_expand_engine``
with ``read_slang -G``: 46,866 cells at 2, 59,443 at 4 and 75,701 at 6). The value nearest
26,000 cells is therefore 2, and the RTL default is set to 2. The workload's expand pages
keep the target at that value (worst 540 cycles in the expand engine's unit bench, against
580), and the 3-byte-match stream takes 696 cycles there.
