Lane area of the expand path
============================

The expand-rate change (546f79f) took the lane from 78,521 cells and 9,243 um2 after
synthesis to 86,367 cells and 10,043 um2, which filled 52.0% of the fixed core
(``scripts/outline.py --fixed``), over the 50% of the plan. The lane's die is held at
25,400 um2 by the limits, so the area had to come out of the logic. We synthesised the
decoder and the executor alone with the flow's script and stripped parts out to see what
they cost. The decoder had grown by 517 um2 (2,093 to 2,610) and the executor by 134 um2
(2,574 to 2,708). Three things stood out: the 16-way byte shift that built each piece's
data (252 um2), the second-opcode logic of the group stage (about 600 um2) and the
executor's match logic, repeated for each of a window's three pieces.

Cuts
----

Each cut keeps the function. After each, the bench passed 12 of 12 and
``tests/expand_sweep.sh`` passed 673 of 673 pages (longest 544 cycles, largest excess over
a page's pace 29 of 32 cycles, the same as before the cuts).

==========================================================  ========  ========  =======  =====
cut                                                         commit    cells     synth    use
                                                                                um2
==========================================================  ========  ========  =======  =====
expand-rate change                                          546f79f   86,367    10,043   52.0%
piece bytes rotated by their start within a word            e805963   84,837    9,891    51.5%
match flag in place of the match length, word count-down    ccaae63   84,565    9,877    51.4%
extra piece worked out ahead of the count                   0babc75   84,251    9,788    51.0%
queue gives literal bytes a cycle late (192 flops fewer)    274a86f   84,305    9,785    51.0%
executor works out each byte's piece once                   05a742d   81,704    9,497    49.9%
3 bits of the second opcode's offset                        f94cbbf   80,735    9,407    49.6%
range checks in one stage (97 flops fewer)                  8fe2011   80,990    9,414    49.55%
with the decoder's input-end fix of 9501d0f (main)          81bda48   81,735    9,490    49.9%
==========================================================  ========  ========  =======  =====

The synthesised area moves by about 50 um2 either way with small changes of the logic, so
single steps read less exactly than the whole. The input-end fix keeps each group's slots
in the group table, which costs about 75 um2 against the cut branch alone. On 81bda48 the
expand unit bench passes at ``DECODE_OPS`` 2 and the bench and the sweep pass as above.

Lane of 81bda48 to global route
-------------------------------

The lane of 81bda48 was built from synthesis to global route in the fixed outline
(``make lane-grt NUM_CORES=8``, beside other runs). Placement ended at -14.35 ps setup at
SS. Its worst paths are in the decoder's table stage (``buffer`` into ``one_size`` and
``one_ready``, -13.3 ps, 19 levels), its group stage (``table_select`` into
``group_next``, -12.9 ps), the hash unit's multiplier into the bank select (-12.2 ps) and
the extender's head position into the packer's finish (-12.2 ps), none in the opcode
pointer loop or the executor. The clock tree stage ended at -2.01 ps (TNS -0.015 ns) and
+10.0 ps hold, and global routing at -4.51 ps (TNS -0.111 ns) and +10.0 ps hold with no
overflow. Detailed routing, the ECO stage and extraction were not run.

Not checked
-----------

The paths of the global-route stage were not read. The lane's 49.9% leaves about 30 um2 of
the core for the late change (about 70 gates).
