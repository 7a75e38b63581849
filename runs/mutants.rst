Mutants of the top-level bench
==============================

Sign-off's mutants check was run on commit 32b66c0 from a clean clone, one level at a
time::

    signoff run signoff/lzc_top.toml --only lock,design,bench,mutants --out build/s-top
    signoff run signoff/lzc_lane.toml --only lock,design,bench,mutants --out build/s-lane

CI repeated both on commit ae2cd96 from a clean clone, with the same figures. The lane is
tested inside the top by the same bench (``dut.u_lane0`` to ``u_lane3``), so its
draw comes from the lane's RTL alone. Lock, design and bench passed at both levels.

====================== ================================ ================================
level                  all modules (bar 85%)            control logic (bar 70%)
====================== ================================ ================================
lzc_top (1,181 s)      23 of 30 (76.7%), 6 proved equal 16 of 20, passes
lzc_lane (336 s)       25 of 30 (83.3%), 4 proved equal passes
====================== ================================ ================================

An earlier run on commit eda250a caught 21 of 30 at the top. Its survivors led to the
bench changes of commit d64c230: the completion queue is now filled across its wrap point
with STATUS and CMPL_HEAD compared after every access (this catches a completion-queue
pointer bit stuck at 1, ``lzc_regfile.sv`` line 252), and a chain of dependent pages was
added to the lengths run.

Survivors
---------

Each survivor of the top's draw was simulated by hand on a copy of the RTL with the one
line changed. What we found:

- ``lzc_regfile.sv:154``, ``ack_error`` stuck at 1 between accesses. The bridge samples the
  error at the next ``clk_cfg`` edge, one ``clk_core`` cycle after the core has set it for
  the access in hand, so a value left over between accesses is never read with the clocks
  as specified. No run can see it.
- ``lzc_gearbox_out.sv:101``, ``accepting`` reset to 1. The gearbox is started in the same
  cycle as its lane, and the wrong reset value is overwritten before the lane's first word.
- ``lzc_skid_buffer.sv:66``, the lane 2 dst skid treating its output as always ready. The
  output gearbox never holds a lane back (one beat in four cycles a lane, two lanes a
  macro), so back-pressure into a lane does not occur in the assembled top.
- ``lzc_match_extender.sv:246``, ``bound[6]`` stuck at 0. The lower bound only queues extra
  candidates that are dropped later. The output is unchanged, and one page of the
  backpressure run went from 2,089 to 2,164 cycles, inside the limit.
- ``lzc_copy_executor.sv:447``, ``check_failed`` not cleared by reset. It matters only for
  a core reset of one cycle, which no run applies and the documents do not rule out.
- ``lzc_boundary_decoder.sv:114`` and ``:429``, in the expand engine reworked in commit
  32b66c0. Not yet analysed.

The lane's survivors are ``lzc_compress_engine.sv:95`` (``read_limit[4]`` stuck at 0, which
makes the extender wait longer), ``lzc_lane_ctrl.sv:201`` (``rsp_ready`` inverted),
``lzc_hash_unit.sv:337`` (the lookup stage loading while the hash stream waits, which needs
a page that fills the candidate queue) and two address bits of the boundary decoder's
tables. They are not yet analysed beyond these readings.

Both levels stay listed in ``tb/pending``. The next step is a page that fills the candidate
queue, a core reset of one cycle, and a check of the lane's response handshake, each run
against the mutant it is meant to catch.
