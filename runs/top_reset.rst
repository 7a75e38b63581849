Top placement after the reset and scan budget changes
=====================================================

The top missed by 179 ps after placement on ae2cd96 (``place_final.rst``). Its failing
paths started at ``rst_core_n`` and ran 19 to 20 levels through the cfg bridge's response
logic and the register file's queue logic, and at ``scan_in[15]``, which crosses the die
unregistered to lane 3. Both runs below were made on 52daa7e's flow with the lane's placed
views, ``make do-top-STAGE NUM_CORES=4`` beside the lane's routing.

Changes
-------

The core logic now takes only the registered core reset. ``rst_core_n`` itself reaches
the flops that must drop at the first edge that samples it low, at their last gate: the
NoC valid and ready flops, ``core_up`` and the acknowledge flops of the register file, the
status outputs, the lane busy flags and the cfg ready flops. The bridge learns of the core
reset through ``core_up``, which now falls at that same edge. The bench passes 11 of 11,
with the reset runs unchanged. The scan pins got a 100 ps budget in func mode, since the
chip's test controller holds them from registers beside the west edge.

First run: reset budget 360 ps
------------------------------

After repair the top stood at -58.2 ps and after detailed placement at -65.6 ps. Every
failing path was now pure wire from the west-edge reset pin to the flops named above,
about 400 ps of buffers in series before the last gate::

    Startpoint: rst_core_n (input port clocked by clk_core)
    Endpoint: cfg_wready$_SDFF_PN0_ (rising edge-triggered flip-flop clocked by clk_cfg)
      360.0 1269.0 v input external delay
       ... ten buffers, BUFx12f and BUFx16f ...
       24.9 1680.0 v place9267/Y (BUFx3_ASAP7_75t_SL)
       31.7 1711.7 v _38205_/Y (AND4x2_ASAP7_75t_SL)
                             -56.3   slack (VIOLATED)

The cfg ready flops stand at the north-east corner, about 650 um from the pin, and the
lane busy flags at the south edge (-65.6 ps). No logic change shortens that wire, and the
pin belongs on the west edge. The budget is ours to set, and the reset comes from the
chip's reset synchroniser next to that edge, so we set it to 200 ps.

Second run: reset budget 200 ps
-------------------------------

============================ ============== ============== ==============
figure                       ae2cd96        360 ps budget  200 ps budget
============================ ============== ============== ==============
worst setup, global place    -538.9 ps      -356.7 ps      -165.8 ps
worst setup, repair          -178.7 ps      -58.2 ps       +0.5 ps
worst setup, detail place    -179.0 ps      -65.6 ps       +2.2 ps
total negative, detail       -76.3 ns       -1.66 ns       0
worst hold, detail           +3.1 ps        +4.8 ps        +4.3 ps
placed cells (no taps)       38,879         not read       39,092
cell area (um2)              6,652          not read       6,660
SLVT share of cells          0.94%          not read       0.04%
============================ ============== ============== ==============

The worst paths left are the NoC read address flops behind ``noc_arready`` (+2.2 ps, eight
levels) and the cfg ready flops behind ``rst_core_n`` (+2.3 ps). Slack is at SS with 5%
derates, 27 ps of setup uncertainty and ideal clocks, against the placed lane's timing
view. The synthesised top has 38,763 cells. ``check_placement`` still flags the 1,248 end
caps at rows cut by macros, as before.
