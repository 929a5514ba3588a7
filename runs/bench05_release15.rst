=======================================================
Bench 05: the function on release 1.5's plain sources
=======================================================

1. Run
======

Release 1.5 carries release 1.4's frame reset (240 by 135 blocks) in
``rtl/mcf_pkg.sv``, the model, the bench and the hint unit bench (commit
6074bf0), where release 1.4 applied two patches to a copy of release 1.3's
sources. The bench and model are locked as release 1.4's. The function's
verification was run again on a clone of commit 697ea90, whose ``rtl/``,
``model/``, ``tb/`` and ``tests/`` are those of commit 6074bf0, with an
empty ``build/``. The RTL was not changed.

The folded files were first compared with release 1.4's: commit 8a0792a
with ``eco/frame_reset.patch`` and ``eco/frame_reset_bench.patch`` applied
gives ``rtl/``, ``model/``, ``tb/`` and ``tests/unit/`` equal to commit
6074bf0's byte for byte. Only ``tests/bench.mk`` differs, in the rule that
pointed the bench at the patched copy.

The runs below were made in this order, with at most four threads at a
time. The 40-start sweep is the command that release 1.2 and 1.4 recorded
(Verification, sections 3 and 6), and the second mutant draw is the first
one's configuration with ``--seed 2``, as recorded for release 1.4
(Verification, section 6).

.. code-block:: text

   make bench-poppy-random BENCH_RANDOM_STARTS="$(seq -s' ' 1 40)"
   signoff run signoff/bluebottle_mcf.toml --only lock,design,bench,coverage,mutants \
     -j 3 --out build/signoff/function
   signoff run signoff/bluebottle_mcf.toml --only design,bench,coverage,mutants \
     --seed 2 -j 4 --out build/signoff/mutants_seed2
   make units
   make bench
   make bench-lanes2
   make bench-poppy
   signoff run signoff/bluebottle_mcf.toml --only design,bench -j 2 --out build/signoff/fault_bench
     (in two copies, each with one planted frame fault)
   signoff run signoff/bluebottle_mcf_1600.toml --only mutants -j 4 --out build/signoff/mutants_1600

2. Results
==========

Every run passed on the plain sources. The figures are given in the table
below against release 1.4's on the patched copy (Verification, section 6,
and sign-off 08 for the 1.6 GHz configuration). The source names the make
target, the 40-start sweep or the sign-off run's ``--out`` folder of
section 1.

==========================================  ===========================  ===========================  ==============
Run                                         Release 1.4, patched copy    Release 1.5, plain sources   Source
==========================================  ===========================  ===========================  ==============
Unit benches, ten units, L = 4 and 2        20 of 20 pass                20 of 20 pass                units
Bench in Verilator, L = 4                   12 of 12 pass, 64.00         12 of 12 pass, 64.00         bench
                                            cycles a block               cycles a block
Bench in Verilator, L = 2                   12 of 12 pass, 128.00        12 of 12 pass, 128.00        bench-lanes2
                                            cycles a block               cycles a block
12 runs in four states                      12 of 12 pass                12 of 12 pass                bench-poppy
Starts 1 to 40, three runs each             120 of 120 exit 0            120 of 120 exit 0            random sweep
Sign-off bench                              15 of 15 items               15 of 15 items               function
Coverage, lines and branches                913 of 913, 265 of 265       913 of 913, 265 of 265       function
Mutants, first draw, all and control        27 of 30, 18 of 20           27 of 30, 18 of 20           function
Replaced as equivalent, first draw          not recorded                 1 and 3                      function
Mutants, second draw, all and control       29 of 30, 18 of 20           29 of 30, 18 of 20           mutants_seed2
Replaced as equivalent, second draw         not recorded                 1 and 1                      mutants_seed2
1.6 GHz configuration, all and control      27 of 30, 18 of 20           27 of 30, 18 of 20           mutants_1600
Planted ``frame_width_reset_120``           bench fails                  bench fails                  fault_bench
Planted ``frame_height_reset_68``           bench fails                  bench fails                  fault_bench
==========================================  ===========================  ===========================  ==============

The latency runs printed 64.00 cycles a block at 750 cycles and 71.21 at
900 cycles (L = 4), and 128.00 at 1,500 and 138.05 at 1,800 (L = 2). The
sign-off runs printed these lines:

.. code-block:: text

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 31 s
   PASS  coverage     3 of 3 items passed, 33 s
   PASS  mutants      2 of 2 items passed, 276 s
   all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (3 others proved equivalent)

   PASS  mutants      2 of 2 items passed, 178 s            (--seed 2)
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

3. Mutant survivors
===================

The survivors are those of release 1.2's draws at the same lines
(Verification, section 4), since the RTL differs from release 1.2's in the
two reset constants alone. They are listed in the table below with the
reason that no bench run fails on them.

==========================================  =======  =========================================
Survivor                                    Draw     Reason
==========================================  =======  =========================================
``u_patch_store.read_pending_q`` reset      first,   caught by ``idle_after_reset``, which the
value, bit 0 inverted (line 63)             all      mutants check does not count
``u_luma_queue.g_bank[3]`` read gate        first,   changes only the macro's clock while
enable stuck at 1 (line 31)                 all      idle; caught by ``read_gate_enable``
``u_cluster.header_sequence[16]`` stuck at  first,   no test can show it: entry 1 always
1 (line 949)                                all      holds an odd sequence number
``u_search.read_valid_next`` loses its      first,   caught by ``read_announced`` in the runs
reset term (line 145)                       control  with a reset during a search
``u_cluster.pass2_f_valid`` reset value     first,   caught by ``empty_after_reset``
inverted (line 776)                         control
``u_cluster.g_tile[1]`` gate enable stuck   second,  changes only the tile's clock while idle;
at 1 (line 27)                              all      caught by ``tile_gate_enable``
``u_cluster.g_divide[3].u_divide_y.busy``   second,  holds the divider's gate open;
stuck at 1 in the gate enable (line 113)    control  caught by ``gate_closed_when_idle``
``u_luma_queue.g_bank[3]`` write gate set   second,  changes only the bank's clock while idle;
by every bank's write (line 57)             control  caught by ``write_gate_enable``
==========================================  =======  =========================================

Sign-off reports the lost reset term of ``read_valid_next`` as
``u_result_out.reset stuck at 0 in '!reset'``, naming the net
``reset_search`` after another unit that it feeds. The 1.6 GHz configuration drew the same 50 mutants as
the first draw, with the same five survivors, because the draw follows the
RTL's text. It is therefore no second draw, and the ``--seed 2`` run stands
as the second.

4. Planted frame faults
=======================

Each fault was planted with its ``build`` line from the sign-off
configuration in its own clone of the branch, and sign-off's bench check
was run there. Both failed the check in two runs of twelve:

.. code-block:: text

   frame_width_reset_120
   FAIL  bench        13 of 15 items passed, 22 s
     fail run/test=directed,seed=1: BENCH FAIL: 23 errors
     fail run/test=reset_traffic,seed=11: BENCH FAIL: 12 errors
   ERROR cycle 1434: block 16 at (0, 0) block_x: expected 0, seen f0
   ERROR cycle 1627: block 19 at (0, 41) block_x: expected 0, seen f0

   frame_height_reset_68
   FAIL  bench        13 of 15 items passed, 22 s
     fail run/test=directed,seed=1: BENCH FAIL: 11 errors
     fail run/test=reset_traffic,seed=11: BENCH FAIL: 10 errors
   ERROR cycle 1434: block 16 at (0, 0) block_y: expected 0, seen 87

With the width at 120, the block after (239, 134) comes at (240, 134) and
the one after (239, 40) at (240, 40), where (0, 0) and (0, 41) are due.
With the height at 68, the block after (239, 134) comes at (0, 135). The
first error of each run is the patch request of that block, whose position
is wrong before its result is. In reset_traffic the wrong block is the
second after the mid-traffic reset (cycle 9,921).

5. Not run or weak
==================

- The lock item is N/A, as the clone has no locked copy beside it. The lock
  itself was not checked in this run.
- The hint unit bench passes on both planted faults, at both lane counts,
  because it reaches no wrap of the reset frame. Only the top-level bench
  holds the reset constants.
- The survivors were not planted by hand again, and the fault in which the
  frame registers keep their written bits through a reset was not planted
  again. Both were run on release 1.4's patched copy with the same RTL.
- The gate-level runs, the cache latency sweep (763 cycles at L = 4) and
  every layout check were not run. They need release 1.5's layout.
- The simulator marks its random start mode as a trial in this release.
- No run failed on the plain sources, so no test is listed as a miss.
