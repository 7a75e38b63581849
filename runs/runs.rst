Run table
=========

The placement runs were made with ``NUM_CORES`` = 4, beside one other run, and the
later stages with 4 to 10 threads, as each record says. Setup slack is at the slow corner
with 5% derates and 27 ps of setup uncertainty, with placement parasitics up to the clock
tree and global-route parasitics after it. Hold is at the slow corner up to placement and
at the fast corner from the clock tree on. Overflow is the global placer's final weighted
routing congestion at placement and the global router's overflow after it. After
detailed routing, checks gives the router's and the antenna checker's violations, and WNS
and hold come from the final stage's extracted parasitics. Before it, the placement checks
of the flow (``check_placement``, ``check_macros``) and the floorplan check stand in. Area
is the standard-cell area after the scan swap, taps excluded. At global placement it is
the floorplan's figure, and after detailed placement that of the placed netlist. The
netlist column names the commit of the flow that made the run.

=========== ============= ============ ========== =========== ========== ========== ============ ========== ===========================
level       netlist       stage        WNS (ps)   TNS (ns)    hold (ps)  overflow   checks       area (um2) record
=========== ============= ============ ========== =========== ========== ========== ============ ========== ===========================
lzc_lane    16:25 RTL     global place -370.3     -1,247.3    not read   1.061      not run      13,947     lane_place_first.rst
lzc_lane    17:41 RTL     global place -366.8     -476.4      not read   1.105      halo failed  11,089     lane_place_first.rst
lzc_lane    17:58 RTL     global place -24,246    -67,586     not read   0.958      not run      10,905     lane_place_first.rst
lzc_lane    17:58 RTL     repair       -1,506     -3,386      not read   n/a        stopped      not read   lane_place_first.rst
lzc_lane    19:04 RTL     global place -132.9     -3.71       not read   1.058      13 of 13     9,195      lane_place.rst
lzc_lane    19:04 RTL     repair       +0.9       0           not read   n/a        not run      not read   lane_place.rst
lzc_lane    19:04 RTL     detail place +1.4       0           +7.4       n/a        see record   9,645      lane_place.rst
lzc_top     19:04 RTL     global place -531.6     -323.8      not read   1.007      13 of 13     6,310      top_place.rst
lzc_top     19:04 RTL     repair       -167.3     -112.9      not read   n/a        not run      not read   top_place.rst
lzc_top     19:04 RTL     detail place -167.3     -112.3      +3.3       n/a        see record   6,647      top_place.rst
lzc_lane    ae2cd96       global place -46.6      -0.60       not read   0.098      13 of 13     not read   place_final.rst
lzc_lane    ae2cd96       repair       +1.0       0           not read   n/a        not run      not read   place_final.rst
lzc_lane    ae2cd96       detail place -2.0       -0.003      +7.5       n/a        see record   9,657      place_final.rst
lzc_top     ae2cd96       global place -538.9     -250.5      not read   0.100      not run      not read   place_final.rst
lzc_top     ae2cd96       repair       -178.7     -76.8       not read   n/a        not run      not read   place_final.rst
lzc_top     ae2cd96       detail place -179.0     -76.3       +3.1       n/a        see record   6,652      place_final.rst
lzc_top     52daa7e (1)   global place -356.7     -39.3       not read   not read   not run      not read   top_reset.rst
lzc_top     52daa7e (1)   repair       -58.2      -1.65       not read   n/a        not run      not read   top_reset.rst
lzc_top     52daa7e (1)   detail place -65.6      -1.66       +4.8       n/a        see record   not read   top_reset.rst
lzc_top     52daa7e (2)   global place -165.8     -8.10       not read   not read   not run      not read   top_reset.rst
lzc_top     52daa7e (2)   repair       +0.5       0           not read   n/a        not run      not read   top_reset.rst
lzc_top     52daa7e (2)   detail place +2.2       0           +4.3       n/a        see record   6,660      top_reset.rst
lzc_lane    52daa7e       clock tree   +0.1       0           +9.9       n/a        see record   not read   lane_clock_route.rst
lzc_lane    52daa7e       global route -1.4       -0.003      +10.0      0          see record   not read   lane_clock_route.rst
lzc_lane    52daa7e       detail route stopped    n/a         n/a        n/a        4,590 open   not read   lane_clock_route.rst
lzc_top     778f8a9 (1)   clock tree   -387.5     -17.1       -95.1      n/a        stopped      not read   top_clock.rst
lzc_top     778f8a9 (2)   clock tree   -72.1      -0.63       -17.8      n/a        see record   not read   top_clock.rst
lzc_top     778f8a9       global route stopped    n/a         n/a        not read   n/a          not read   lane_clock_route.rst
lzc_lane    c8f5868       detail place +1.6       0           +25.9      n/a        see record   not read   lane_clock_route.rst
lzc_lane    c8f5868       clock tree   +0.3       0           +10.0      n/a        see record   not read   lane_clock_route.rst
lzc_top     c8f5868       detail place +1.6       0           +21.3      n/a        see record   not read   top_clock.rst
lzc_lane    a232c5a       clock tree   +0.0       0           +10.0      n/a        see record   not read   lane_clock_route.rst
lzc_lane    a232c5a       global route -0.2       -0.0002     +9.4       0          no DRV miss  not read   lane_clock_route.rst
lzc_top     a232c5a (1)   clock tree   stopped    n/a         n/a        n/a        RSZ-0060     not read   top_clock.rst
lzc_top     a232c5a (2)   clock tree   -88.4      -0.24       +8.7       n/a        see record   not read   top_clock.rst
lzc_top     a232c5a (2)   global route -178.9     -17.3       -13.0      0          stopped      not read   top_clock.rst
lzc_top     dad8831       global route -178.9     -14.0       +10.0      0          no DRV miss  not read   top_route.rst
lzc_lane    dad8831       detail route -18.6      -0.062      +4.5       n/a        0 DRC, 0 ant not read   lane_route.rst
lzc_top     dad8831       detail route stopped    n/a         n/a        n/a        17,501 DRC   not read   top_route.rst
lzc_top     289740f       global place -316.0     -40.75      not read   not read   not run      not read   top_route.rst
lzc_top     289740f       repair       +0.4       0           not read   n/a        not run      not read   top_route.rst
lzc_top     289740f       detail place +1.8       0           +11.2      n/a        see record   not read   top_route.rst
lzc_top     289740f       clock tree   +1.4       0           -32.5      n/a        see record   not read   top_route.rst
lzc_top     289740f       global route -3.5       -0.003      +10.0      0          72 slew      not read   top_route.rst
lzc_lane    5bf1e85       final        -18.6      -0.062      +4.5       n/a        see record   not read   lane_route.rst
lzc_top     9abc02c       clock tree   +0.04      0           -32.5      n/a        see record   not read   top_route.rst
lzc_top     9abc02c       global route -4.65      -0.009      +9.4       0          72 slew      not read   top_route.rst
lzc_top     9abc02c       final        +30.1      0           -8.0       n/a        0 DRC, 0 ant not read   top_route.rst
lzc_top     32b6110       detail place +8.1       0           +11.2      n/a        see record   not read   top_rebuild.rst
lzc_top     32b6110       clock tree   +0.19      0           -14.1      n/a        see record   not read   top_rebuild.rst
lzc_top     32b6110       global route -16.3      -0.016      +6.7       0          13 slew      not read   top_rebuild.rst
lzc_top     32b6110       final        +18.5      0           -19.2      n/a        0 DRC, 0 ant not read   top_rebuild.rst
lzc_lane    5ddd8b2       clock tree   -0.49      -0.0005     +10.0      n/a        see record   not read   lane_rebuild.rst
lzc_lane    5ddd8b2       global route -0.25      -0.0004     +10.02     0          no DRV miss  not read   lane_rebuild.rst
lzc_lane    5ddd8b2       final        +0.03      0           +1.16      n/a        0 DRC, 0 ant not read   lane_rebuild.rst
lzc_top     5ddd8b2       clock tree   -8.29      -0.048      -25.1      n/a        see record   not read   top_relane.rst
lzc_top     5ddd8b2       global route +1.05      0           +8.98      0          no DRV miss  not read   top_relane.rst
lzc_top     5ddd8b2       final        +35.1      0           -3.2       n/a        0 DRC, 0 ant not read   top_relane.rst
lzc_top     4915d3a       final trim   +35.0      0           +2.1       n/a        see record   not read   top_trim.rst
lzc_top     9cd7863       clock tree   -4.29      -0.009      +9.83      n/a        see record   not read   top_tree.rst
lzc_top     9cd7863       global route +15.3      0           +8.95      0          no DRV miss  not read   top_tree.rst
lzc_top     f2a2fee       clock tree   -4.29      -0.009      +3.92      n/a        see record   not read   top_tree.rst
lzc_top     f2a2fee       global route +14.26     0           +4.80      0          no DRV miss  not read   top_tree.rst
lzc_lane    ab691fd       detail place +0.16      0           not read   n/a        see record   not read   lane_compress.rst
lzc_lane    ab691fd       clock tree   -0.42      -0.0004     +9.96      n/a        see record   not read   lane_compress.rst
lzc_lane    ab691fd       global route -0.99      -0.0024     +10.01     0          94 slew rep. not read   lane_compress.rst
lzc_lane    ab691fd       final        -1.42      not read    +4.55      n/a        0 DRC, 0 ant not read   lane_compress.rst
lzc_lane    81bda48       detail place -14.35     not read    not read   n/a        see record   not read   lane_area.rst
lzc_lane    81bda48       clock tree   -2.01      -0.015      +10.01     n/a        see record   not read   lane_area.rst
lzc_lane    81bda48       global route -4.51      -0.111      +10.00     0          81 slew rep. not read   lane_area.rst
lzc_lane    571ed67       global route +2.70      0           +10.00     0          see record   not read   rebuild.rst
lzc_lane    571ed67       final        +0.35      0           +5.33      n/a        0 DRC, 0 ant not read   rebuild.rst
lzc_top     a25db3b       clock tree   -19.12     -0.019      +4.73      n/a        see record   not read   rebuild.rst
lzc_top     a25db3b       global route +5.62      0           +4.23      0          see record   not read   rebuild.rst
lzc_top     a25db3b       final        -26.15     -0.029      -1.43      n/a        46 slew pins not read   rebuild.rst
lzc_lane    8003e19       clock tree   -2.01      -0.015      +10.01     n/a        see record   not read   top_split.rst
lzc_lane    8003e19       global route +2.70      0           +10.00     0          see record   not read   top_split.rst
lzc_lane    8003e19       final        +1.35      0           +4.98      n/a        0 DRC, 0 ant not read   top_split.rst
lzc_top     84d0969       place repair +5.70      0           not read   n/a        see record   not read   top_split.rst
lzc_top     84d0969       clock tree   -3.33      -0.003      +4.70      n/a        see record   not read   top_split.rst
lzc_top     84d0969       global route +6.94      0           +5.00      0          see record   not read   top_split.rst
lzc_top     00798ac       final        +2.97      0           +0.55      n/a        0 DRC, 0 ant not read   top_split.rst
lzc_top     412751e       clock tree   -19.82     -0.029      +3.61      n/a        see record   not read   top_leaves.rst
lzc_top     412751e       global route +9.78      0           +4.21      0          see record   not read   top_leaves.rst
lzc_top     2ae93e0       final        +3.4       0           +3.8       n/a        0 DRC, 0 ant not read   top_leaves.rst
lzc_lane    8a16380       global route +2.70      0           +10.00     0          see record   not read   queue_rebuild.rst
lzc_lane    8a16380       final        +1.35      0           +4.98      n/a        0 DRC, 0 ant not read   queue_rebuild.rst
lzc_top     8a16380       clock tree   -19.82     -0.029      +3.61      n/a        see record   not read   queue_rebuild.rst
lzc_top     8a16380       global route +9.78      0           +4.21      0          see record   not read   queue_rebuild.rst
lzc_top     8a16380       final        +3.4       0           +3.8       n/a        0 DRC, 0 ant not read   queue_rebuild.rst
lzc_top     6574add       final        +3.6       0           +3.7       n/a        0 DRC, 0 ant not read   queue_rebuild.rst
lzc_top     a7500a8       final        +2.2       0           +3.5       n/a        0 DRC, 0 ant not read   queue_rebuild.rst
lzc_top     2bf919e       final        +5.5       0           +2.0       n/a        0 DRC, 0 ant not read   queue_rebuild.rst
=========== ============= ============ ========== =========== ========== ========== ============ ========== ===========================
