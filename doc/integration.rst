======================
Burzil-LZC integration
======================

``lzc_top`` goes into the SoC as one hard block. It holds four hardened ``lzc_lane``
partitions along its south edge, four 256x256 staging SRAMs and the logic that moves pages
between the NoC and the lanes, and it is built in ASAP7 for 1.1 GHz. This note gives the
SoC team what it needs to place the block, clock it, power it, reach its scan chains and
time it. Function, ports and registers are specified in *Burzil-LZC interface*, and the
design in *Burzil-LZC plan*.

The figures below come from the base revision as delivered, which is the lane of the
final stage of 5ddd8b2 and the top of the final stage and clock branch trim of 4915d3a.
``make signoff`` on a clean checkout of 632f6b4 judged exactly these layouts. The lane ends
SIGNOFF PASS and the top SIGNOFF OPEN, with only its mutant count open (run record *make
signoff from a clean checkout*). Both levels will be built again with a new fixed outline,
so each layout figure here names its run, and the hand-off is written again from the new
products.


Hand-off
========

``make handoff`` writes one folder a level, ``lzc_top/`` and ``lzc_lane/``, into
``HANDOFF_DIR/REVISION`` (``REVISION`` is ``base`` or ``eco``). It builds nothing. It takes
the products from the revision's build folder and stops when any of them is missing, when
a database, layout or lane view is not the one that the level's sign-off run read, or when
the checkout has uncommitted changes. ``MANIFEST`` names the commit and the sign-off
verdicts and gives the SHA-256 checksum and size of every file. The folder is checked
against it before it is put in place.

=================================  ==========================================================
File                               Content
=================================  ==========================================================
``LEVEL.gds``                      layout of the final stage
``LEVEL.lef``                      abstract, written from the final database
``LEVEL_slow.lib``                 timing view at SS (0.63 V, 100 C)
``LEVEL_typical.lib``              timing view at TT (0.70 V, 25 C)
``LEVEL_fast.lib``                 timing view at FF (0.77 V, 0 C)
``LEVEL.v``, ``LEVEL_pg.v``        final netlist, without and with supply pins
``LEVEL.spef``                     extracted parasitics, for every corner
``LEVEL_func.sdc``                 constraints of mode ``func``, as timed on the final database
``LEVEL_shift.sdc``                constraints of mode ``shift``, likewise
``LEVEL.def``                      placed and routed design
``pin_order.txt``                  pin order of both levels
=================================  ==========================================================

Each timing view is written by ``write_timing_model`` in a session with its corner alone,
because with several corners loaded every view gets the slow clock-to-output. The lane's
views and abstract are the ones that the top was built and signed off with. The top's are
written from its final database and SPEF with those lane views loaded. The SDC files are
the committed constraints as OpenSTA holds them after extraction, in ps and fF. Read back
on the top's database, the ``func`` file gives the top's sign-off slack (run record
*Hand-off of the base revision*).

The top's GDS already holds the lanes' layout. The lane's folder serves flat timing of
both levels, for which both netlists are read and the top linked, then the top's SPEF is
read, then the lane's SPEF once for each lane instance with ``read_spef -path``. In that
order every net across a lane's edge gets both halves of its parasitics.


Outline and pins
================

=============  ======================  ===========  ========================================
Level          Die (um)                Core inset   Pins
=============  ======================  ===========  ========================================
``lzc_top``    498.420 x 439.560       1.08 um      845 signal pins, ``VDD`` and ``VSS`` on M9
``lzc_lane``   111.564 x 222.210       0.54 um      195 signal pins, ``VDD`` and ``VSS`` on M6
=============  ======================  ===========  ========================================

The sizes are those of the delivered abstracts. The outlines fixed for the coming rebuild
(commit 01a0ed0) are 502.740 x 444.420 um for the top and 112.644 x 225.180 um for the
lane. Pin ranges are given as fractions of the edge, so the pin order stays as it is.

The top's pins keep the mesh stop's bit order, byte lanes ascending west to east on the
north edge, and alternate between the two layers of their group (*Burzil-LZC plan*,
Floorplan):

==========================  ======  ======================  ======
Pin group                   Pins    Span (share of edge)    Layers
==========================  ======  ======================  ======
NoC AR and R                319     0.079 to 0.410 north    M5, M7
NoC AW, W and B             353     0.590 to 0.898 north    M5, M7
AXI4-Lite, irq, sts         119     0.904 to 0.994 north    M5, M7
Clocks, resets, test        54      0.610 to 0.915 west     M4, M6
==========================  ======  ======================  ======

The target check in ``make signoff`` on 632f6b4 found all 845 pins of the delivered top on
their listed edge and stretch and in the listed order.


Layers and power
================

==============  ==================  ============================================
Level           Signals             Power
==============  ==================  ============================================
``lzc_lane``    M1 to M6            grid up to M6, supply pins on the M6 straps
``lzc_top``     M1 to M7            M8 and M9 straps, supply pins on M9
==============  ==================  ============================================

The abstracts obstruct every layer up to the block's supply pins across the block, so no
SoC wire may cross the top, M8 and M9 included. The SoC grid connects to the top's ``VDD``
and ``VSS`` pins, which are its M9 straps (25 each), 1.6 um wide at a 20 um pitch and
running north to south. Below them the M8 straps, also 1.6 um at 20 um, join M9 with via
arrays at a cut pitch of 0.114 um and join the M7 stripes (0.544 um at 10.8 um) below. M7
meets the top's M6 stripes and each lane's M6 supply pins at a cut pitch of 0.078 um. The
staging SRAMs connect from their M4 bars to the M5 stripes above them.

The 3% static IR drop a rail is shared, 2.4% from the bumps to the lanes' supply pins and
0.6% inside a lane. The top's sign-off run of 4915d3a passes ``ir`` with ideal supplies at
its M9 pins, and puts the top at 334.1 mW in the bench's workload, with each lane counted at
the 69.6 mW of its own run. The staging SRAMs' share of power and drop is an estimate,
because their views carry only the kit's figures.


Clocks
======

==============  ===========  ==========  ============================  ====================
Clock           ``func``     ``shift``   Source                        Uncertainty
==============  ===========  ==========  ============================  ====================
``clk_core``    909 ps       10 ns       SoC clock, port ``clk_core``  27 ps setup, 8 ps hold
``clk_cfg``     1,818 ps     10 ns       ``clk_core`` divided by 2     27 ps setup, 8 ps hold
==============  ===========  ==========  ============================  ====================

``clk_cfg`` is divided by two from ``clk_core`` in the SoC, with its rising edges on every
other rising edge of ``clk_core``. The two are timed as related clocks, so the paths
between them, the cfg bridge's request and acknowledge toggles among them, are ordinary
synchronous paths without a synchroniser. The constraints start both clocks at 0 at their
own pins, and the SoC must bring them to the block edge-aligned. There is no other
clock. Timing uses 5% derates on cells and nets, early and late, and 10% on the staging
SRAMs, whose views are typical only.

Inside the block the clock arrives late, as below (late arrivals at SS from the target
checks in ``make signoff`` on 632f6b4):

===================================  ==========================  =========
Sinks                                Latency from the pin        Mean
===================================  ==========================  =========
``clk_core``, 12,218 top registers   459.7 to 550.8 ps           508.4 ps
``clk_cfg``, 108 registers           466.6 to 482.2 ps           473.8 ps
``clk_core``, the four lane pins     231.1 to 248.3 ps
inside a lane, 9,175 registers       321.8 to 347.3 ps           333.3 ps
===================================  ==========================  =========

Every port budget counts from the mean clock arrival at the registers of its clock (the
SDC names the register nearest that mean as its reference pin). The budgets hold only if
the SoC's registers on the other side of a port see their clock at that same time, so the
SoC's tree should reach ``clk_core`` about 508 ps and ``clk_cfg`` about 474 ps (at SS)
ahead of those registers. The arcs of the top's timing views include the insertion.

Lane balance
------------

The tree builder sees neither lane. Each lane's clock pin gets a feed buffer of its own
from the ``clk_core`` pin, delay buffers bring the four lane pins to the latest one's
arrival, and the top's register trees are delayed until their mean equals the lane pins'
arrival plus the lane's insertion. That insertion is the middle of the clock tree paths
of the lane's slow view, 260.9 and 295.5 ps in the delivered lane. ``clk_cfg``'s mean is
brought to ``clk_core``'s. The final stage then steps three gated branches and the 44
command registers of lane ports 2 and 3 one threshold voltage slower (run record *Clock
branch trim on the routed top*).

Flat timing of both levels on the delivered netlists and SPEF (``make signoff`` on
632f6b4) puts the lanes' registers 4.5 ps (lanes 0 and 1) to 32.2 ps (lane 3) after the
top's mean at FF, and up to 38.6 ps after it at SS. Every path across a lane's edge meets
setup and hold.


Resets
======

==============  ============  =========  ==================================================
Reset           Clock         Budget     Effect
==============  ============  =========  ==================================================
``rst_core_n``  ``clk_core``  200 ps     queues emptied, lanes reset, NoC handshakes idle
``rst_cfg_n``   ``clk_cfg``   910 ps     cfg bridge reset, no transfer accepted
==============  ============  =========  ==================================================

Both resets are active low and synchronous to their clock. They act through the data
path, because the kit's scan flops have no reset pin, so the clocks must run while a reset
is low. ``rst_core_n`` is also the ARESETn of the NoC link and ``rst_cfg_n`` that of the
AXI4-Lite link, so each is the reset of its link partner as well. Either domain can be
reset on its own, in the middle of traffic, and *Burzil-LZC interface* (Resets) defines
what the other domain sees meanwhile, so the two need no order. An access presented in
the first cycle after either reset ends is performed and answered normally.

The four-state reset check holds both resets low for 12 ``clk_core`` cycles from power-up
with both clocks running, releases them together, and finds the control outputs and the
lanes' handshakes known from the third edge on (CI on a clean clone of 4915d3a). The
200 ps of ``rst_core_n`` assume the chip's reset synchroniser beside the west edge,
because the pin itself reaches flops up to 650 um away at the first edge that samples it
low (run record *Top placement after the reset and scan budget changes*).


Port budgets
============

Delays are in ps, counted from the mean register clock arrival of the port's clock. Every
input is driven by ``BUFx2_ASAP7_75t_R`` and every output sees 4 fF.

==========================================  ===========  ========  ========  ==============
Ports                                       Clock        Input     Output    Set by
==========================================  ===========  ========  ========  ==============
``noc_*``                                   clk_core     360       360       specification
``cfg_*``                                   clk_cfg      910       910       specification
``irq``, ``sts_*``                          clk_core               410       specification
``rst_core_n``                              clk_core     200                 project
``rst_cfg_n``                               clk_cfg      910                 project
``scan_in[22:0]``, ``scan_out[22:0]``       clk_core     100       100       project
``scan_in[23]``, ``scan_out[23]``           clk_cfg      900       900       project
every port, mode ``shift``                  both         5,000     5,000     project
==========================================  ===========  ========  ========  ==============

The minimum delay is 0 on every port. ``test_mode`` and ``scan_en`` are held low in
``func`` and high in ``shift``. The specification's budgets come from the mesh stop, which
abuts the block, and from the distant configuration fabric. The project's assume the
chip's reset synchronisers and test controller drive those pins from registers beside
the west edge (*Burzil-LZC plan*, Timing budget). Inside the block, every NoC input goes
straight into a flop and every output leaves one.


Scan
====

Every flop is a scan flop, and every clock gate takes ``scan_en`` as its test enable. In
``shift`` both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high, and
``test_mode`` holds every macro write enable low. No chain mixes the two clocks.

======================  ==================  ============  ================  ================
Chains                  Ports               Clock         Flops a chain     Inverting
======================  ==================  ============  ================  ================
lane i (four each)      ``[4i+3:4i]``       ``clk_core``  2,293 to 2,294    ``[4i]``
top core logic          ``[22:16]``         ``clk_core``  1,745 to 1,746    16, 17, 19, 21
cfg bridge              ``[23]``            ``clk_cfg``   108               none
======================  ==================  ============  ================  ================

The figures come from the scan shift simulation of ``make signoff`` on 632f6b4, which
passed all 24 chains of the delivered netlists. A load of the longest chain takes
2,294 cycles, 22.94 us at 10 ns. Only the shift is a timed mode. No mode times capture
with ``test_mode`` high.


Limits of the views
===================

- **The lane's timing view.** It has one table per output arc for early and late alike,
  so the top's own timing read about 7 ps more hold slack out of the lanes than flat
  timing did (run record *Top global routing and its failing paths*). Into the lanes it was
  optimistic too: before the command-branch trim the top met hold on paths into lanes 2
  and 3 where flat timing read -4.8 ps. Flat timing of both levels' netlists and SPEF
  covers these paths. On the delivered products it reads +1.2 ps of hold at FF in
  ``func``, +6.4 ps into the lanes and +34.6 ps out of them, and setup met at SS, the
  lane's own +0.026 ps being the worst (``make signoff`` on 632f6b4).
- **The top's timing view.** Its ports meet the top's own registers, except
  ``scan_in[15:0]`` and ``scan_out[15:0]``, which reach the lanes' chains directly, so the
  lane view's limit touches only those. Its clock tree paths do not describe the
  registers' spread. At SS the view of the base hand-off gives ``clk_core`` 405.2 ps as
  the minimum and 225.7 ps as the maximum, against the register latencies above (run
  record *Hand-off of the base revision*). A tool
  that balances the block by these attributes must be given the latencies of the clock
  table instead.
- **Staging SRAMs and register files.** The kit's macros have typical views only, so
  paths through them are estimates with 10% derates. The kit has no layout for them,
  and their cells are empty in both GDS files. The SoC must merge the real memories.
  The top's LVS traced metal and vias to the cells' pins, since ASAP7 has no LVS deck.
- **One RC corner.** The kit's RC rules hold one corner, so one SPEF serves SS, TT and FF.
- **Shift timing in OpenSTA.** With ``scan_en`` held high, OpenSTA passes no rising edge
  through the kit's clock gate. In ``shift`` the registers behind each gate (10,527 clock
  pins in flat timing) are then untimed in OpenSTA, and sign-off times them.
- **SDC reference pins.** The port delays name an internal register clock pin as their
  reference, so the SDC files serve the block's netlist with its SPEF and not the timing
  views.


Open items
==========

- **Rebuild.** Both levels will be built again in the outlines of 01a0ed0, which were
  sized for the netlist with the fixes of both page-time misses below. Every layout
  figure above, the clock latencies, chain lengths and power will change with it.
- **Mutants.** The top's bench catches 24 of 30 mutants against 26 needed, the only
  check that keeps the top from SIGNOFF PASS. No run has shown any of the six survivors
  (run record *Mutants of the top-level bench*).
- **Page times.** Pages that the encoder writes as runs of short records take up to
  1,010 cycles to expand (580 allowed), and one crafted compress page takes 2,215 cycles
  (2,200 allowed). Neither occurs in the workload, and both need RTL changes.
- **Thin margins.** The lane meets setup by +0.026 ps at SS and the top hold by +2.1 ps
  at FF (sign-off runs of a8972bb and 4915d3a), and flat timing meets hold by +1.2 ps.
- **ECO revision.** The late change of *Burzil-LZC plan* is not built yet. It is
  delivered as revision ``eco`` with its own products and sign-off.
