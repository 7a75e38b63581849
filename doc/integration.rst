======================
Burzil-LZC integration
======================

``lzc_top`` goes into the SoC as one hard block. It holds four hardened ``lzc_lane``
partitions along its south edge, four 256x256 staging SRAMs and the logic that moves pages
between the NoC and the lanes, and it is built in ASAP7 for 1.1 GHz. This note gives the
SoC team what it needs to place the block, clock it, power it, reach its scan chains and
time it. Function, ports and registers are specified in *Burzil-LZC interface*, and the
design in *Burzil-LZC plan*.

The figures below come from the products of one build of both levels on a clean clone:
the lane and the top up to its detailed route were built from an empty build folder with
the flow and RTL of 8a16380 (``make lane NUM_CORES=10``, ``make top NUM_CORES=11``), and
the top's ECO stage and everything after it ran again with the flow of 2bf919e, which
splits the nets of many loads before the ECO's reroute. The lane's products are the same
with either flow. The lane's sign-off run on them ends SIGNOFF PASS, and the top's
SIGNOFF OPEN, open only on its mutant count (Open items). Each figure names the run that
made it, and the run record *Rebuild with the expand queue reservation and the
scan-enable repair* (its section *Top of 2bf919e* for the top) holds them all.
``make handoff REVISION=base NUM_CORES=8`` wrote the hand-off of these products at
c01d077 (run record *Hand-off of the base revision*, section *Hand-off of the products of
2bf919e*).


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
the committed constraints as OpenSTA holds them after extraction, in ps and fF. On the
earlier layout, the ``func`` file read back on the top's database gave the top's sign-off
slack (run record *Hand-off of the base revision*).

The top's GDS already holds the lanes' layout. The lane's folder serves flat timing of
both levels, for which both netlists are read and the top linked, then the top's SPEF is
read, then the lane's SPEF once for each lane instance with ``read_spef -path``. In that
order every net across a lane's edge gets both halves of its parasitics.


Outline and pins
================

=============  ======================  ===========  ========================================
Level          Die (um)                Core inset   Pins
=============  ======================  ===========  ========================================
``lzc_top``    502.740 x 444.420       1.08 um      845 signal pins, ``VDD`` and ``VSS`` on M9
``lzc_lane``   112.644 x 225.180       0.54 um      195 signal pins, ``VDD`` and ``VSS`` on M6
=============  ======================  ===========  ========================================

The outlines are fixed in the flow (``flow/LEVEL/outline.tcl``). Pin ranges are given as
fractions of the edge.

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

The target checks of the rebuild found all 845 pins of the top and all 195 of the lane on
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
0.6% inside a lane. Both sign-off runs on these products pass ``ir`` with ideal supplies at
the level's supply pins. The lane's run puts a lane at 68.8 mW in the bench's workload, and
the top's run puts the top at 337.7 mW, with each lane counted at those 68.8 mW. The
staging SRAMs' share of power and drop is an estimate, because their views carry only the
kit's figures.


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

Inside the block the clock arrives late, as below (late arrivals at SS with extracted
parasitics, from the target checks on the products of 2bf919e):

===================================  ==========================  =========
Sinks                                Latency from the pin        Mean
===================================  ==========================  =========
``clk_core``, 12,218 top registers   672.1 to 720.4 ps           700.9 ps
``clk_cfg``, 108 registers           702.5 to 717.6 ps           709.7 ps
``clk_core``, the four lane pins     382.9 to 406.3 ps
inside a lane, 9,022 registers       326.5 to 357.2 ps           339.1 ps
===================================  ==========================  =========

Every port budget counts from the mean clock arrival at the registers of its clock (the
SDC names the register nearest that mean as its reference pin). The budgets hold only if
the SoC's registers on the other side of a port see their clock at that same time, so the
SoC's tree should reach ``clk_core`` about 700 ps and ``clk_cfg`` about 710 ps (at SS)
ahead of those registers. The arcs of the top's timing views include the insertion.

Lane balance
------------

The tree builder takes each lane's clock pin as a sink with the insertion of the lane's
slow view. After it, the top's flow adds delay only: each leaf net of ``clk_core`` that is
early against a common target (the latest leaf but for the last 2% of the registers) gets
buffers ahead of its driver, again at global route; branches below clock gates and the
lane pins get buffers up to the registers' mean; ``clk_cfg``'s tree gets a delay chain up
to ``clk_core``'s mean. The staging SRAMs are left out of the leaf balance (``flow/lzc_top/clock.tcl``).

Flat timing of both levels on the final netlists and SPEF of 2bf919e puts the lanes'
register means at most 13.7 ps after the top's at SS and 27.7 ps at FF, and every path
across a lane's edge meets setup and hold (into the lanes +3.6 ps of hold at FF, out of
them +9.3 ps). The target check's own lane figure adds the lane's insertion from the lane's
own session to the pin's arrival, which puts the lanes 21.2 to 44.5 ps after the top's
mean; flat timing is the one that times them together.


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
lanes' handshakes known from the third edge on (CI, step ``xcheck``). The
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
lane i (four each)      ``[4i+3:4i]``       ``clk_core``  2,255 to 2,256    ``[4i]``, ``[4i+2]``
top core logic          ``[22:16]``         ``clk_core``  1,745 to 1,746    16, 17, 19, 21
cfg bridge              ``[23]``            ``clk_cfg``   108               none
======================  ==================  ============  ================  ================

The figures come from the scan shift simulation of the rebuild, which passed all 24 chains
of the final netlists. A load of the longest chain takes 2,256 cycles, 22.56 us at 10 ns.
Only the shift is a timed mode. No mode times capture with ``test_mode`` high.


Limits of the views
===================

- **The lane's timing view.** It has one table per output arc for early and late alike,
  so the top's own timing read about 7 ps more hold slack out of the lanes than flat
  timing did (run record *Top global routing and its failing paths*). Into the lanes it was
  optimistic too: before the command-branch trim the top met hold on paths into lanes 2
  and 3 where flat timing read -4.8 ps. Flat timing of both levels' netlists and SPEF
  covers these paths. On the products of 2bf919e it reads +2.0 ps of hold at FF in
  ``func``, +3.6 ps into the lanes and +9.3 ps out of them, and +1.4 ps of setup at SS.
- **The top's timing view.** Its ports meet the top's own registers, except
  ``scan_in[15:0]`` and ``scan_out[15:0]``, which reach the lanes' chains directly, so the
  lane view's limit touches only those. Its clock tree paths do not describe the
  registers' spread: at SS the view of the hand-off of an earlier layout gave ``clk_core``
  405.2 ps as the minimum and 225.7 ps as the maximum, against register latencies of 459.7
  to 550.8 ps (run record *Hand-off of the base revision*). A tool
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

- **Mutants.** The top's bench catches 25 of 30 mutants against 26 needed (run record
  *Mutants of the top-level bench*).
- **Thin margins.** The lane meets setup by +1.35 ps at SS, the top by +5.5 ps and hold
  at FF by +2.0 ps, and flat timing meets setup by +1.4 ps and hold by +2.0 ps. The
  slowest load of the top reads 289.5 ps at SS against the slew limit of 320 ps.
- **ECO revision.** The late change of *Burzil-LZC plan* has its function built and its
  layout open. It is delivered as revision ``eco`` with its own products and sign-off.
