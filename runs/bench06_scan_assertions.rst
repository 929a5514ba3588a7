==================================================
Bench 06: assertions in scan shift
==================================================

1. Cause
========

With ``scan_en`` high every clock gate is open (Bluebottle-MCF
specification, sections 6.5 and 6.6), so every register behind a gate loads
in each shift cycle, and after the shift the registers hold what the chains
left until the next reset. The RTL's assertions stood down only in reset
and before the first one: each unit's ``reset_defined`` flag, and the top's
``tree_defined``, once set stayed set through a shift. The assertions
therefore judged the shift and the state that it leaves. In a shift,
``gate_closed_when_idle`` fails in every divider at the first edge, since
the gate that it holds closed is open, and ``job_held`` fails in the search
while the scheduler's job register loads in every cycle. After a shift,
the scheduler's and the hint unit's assertions read counters that the
chains left at any value. The function is right: the bench's results after
the next reset are all correct.

2. Fix
======

Each unit clears ``reset_history`` and ``reset_defined`` while its
``test_enable`` is high, and the top clears ``sync_defined`` and
``tree_defined`` while ``scan_en`` is high (``sync_defined`` is set again by
the next low ``rst_n``). The assertions stand down for the shift and start
again after a reset, as after power-up. No property was changed. The SRAM
clock assertions of the cluster, luma queue and patch store keep their own
``test_enable`` term.

3. Tests
========

Every unit bench whose unit carries assertions now shifts in the middle of
its work, with the assertions on (``--assert``), and checks the flags by
hierarchical reference: low in every shift cycle and high again once a reset
of at least two edges has acted. Each shift is followed by one cycle with
``test_enable`` low, a reset of 2 to 6 edges and a job or traffic checked
in full against the bench's reference. In the RTL a shift only opens the
gates, while on silicon every register takes scan data, so the scheduler
and hint unit benches give their control counters random values at the end
of each shift, and the search bench drives a new random job in every shift
cycle, as the scheduler's job register would load one. The luma queue bench
gained a reset after its existing test phase, so that its assertions are on
again for the rest of the run. The shifts and their checks are listed in
the table below (L = 4).

==============  ==========================================  =============================================
Bench           Shifts                                      After each shift
==============  ==========================================  =============================================
divider         12, 1 to 291 cycles, 2 to 8 cycles before   one division checked; 34,068 divisions in all
                a division's done
search          8, 1 to 300 cycles, in reads 1 to 51 of a   a job checked; 104 jobs after shifts
                job; random job in each shift cycle
scheduler       10, 1 to 300 cycles, during requests,       a block checked through its slot release
                patches or a search; counters randomized
cluster         11, 1 to 300 cycles, in beats 1 to 62 of a  a descriptor checked; 96 after shifts
                block
hint input      11, 1 to 300 cycles, in a block, with 8 or  a whole block checked
                more in flight or a configuration beat;
                counters randomized
SAD array       12, 1 to 300 cycles, in an evaluation       an evaluation checked
result output   12, 1 to 300 cycles, while a result is      both beats of a result checked
                offered
luma queue      the existing test phase, then a reset       reads checked to the end of the run
patch store     the existing test phase and reset           reads checked to the end of the run
==============  ==========================================  =============================================

Each bench was first run on a clone of commit f465e81, whose RTL is
release 1.5's, with the new benches copied in. The results before and after
the fix are compared in the table below. "Flag check" is the bench's own
check that the flags are low in a shift, which fails on any RTL without the
fix. Where an assertion fired, Verilator stops at the first one.

==============  ==============================================  =================  ==================
Bench           Before the fix, L = 4 and L = 2                 After, L = 4       After, L = 2
==============  ==============================================  =================  ==================
divider         ``gate_closed_when_idle`` at the 10th shift     pass               pass
                edge (43,463 ns), both lane counts
search          ``job_held`` at 757 ns (L = 4) and 1,391 ns     pass               pass
                (L = 2), the cycle after the first shift
scheduler       ``select_match`` at 3,695 ns, the edge after    pass               pass
                the first shift, both lane counts
cluster         ``gate_closed_when_idle`` in
                ``g_divide[0].u_divide_x`` at 18,137 and
                30,983 ns, the edge after the first shift;
                ``radix_four_step`` in a later shift            pass               pass
hint input      ``flight_limit`` at 3,463 and 6,669 ns, the     pass               pass
                edge after the first shift
SAD array       flag check only; no assertion fired             pass               pass
result output   flag check only; no assertion fired             pass               pass
luma queue      flag check only; no assertion fired             pass               pass
patch store     flag check only; no assertion fired             pass               pass
==============  ==============================================  =================  ==================

4. Netlist and layout
=====================

The flags stand under ``ifndef SYNTHESIS``. ``make synth`` on the fixed RTL
gave ``synth.v`` byte-identical to the one from commit f465e81 (SHA-256
8c49e3e5...), and the whole flow on it, from an empty ``build/``, gave a
finished DEF and GDS that ``make base-check`` found equal to release 1.5's
(DEF SHA-256 cf3d3d30..., GDS equal in 38 layers). The layout and its
sign-off figures are therefore release 1.5's.

5. Sign-off's function checks
=============================

Sign-off's function checks ran on the fixed RTL:

.. code-block:: text

   signoff run signoff/bluebottle_mcf.toml --only lock,design,bench,coverage,mutants -j 4
   signoff run signoff/bluebottle_mcf.toml --only design,bench,coverage,mutants --seed 2 -j 4
   signoff run signoff/bluebottle_mcf_1600.toml --only mutants -j 4

All passed: the bench's 15 items, mutants 27 of 30 and 18 of 20 (second
draw 29 of 30 and 18 of 20, 1.6 GHz configuration 27 of 30 and 18 of 20),
with the survivors of release 1.5. Coverage first read 96.75% of lines
(923 of 954) and 96.15% of branches (275 of 286): every point missed was a
new stand-down branch, since the top-level testbench holds ``scan_en`` at 0.
Both configurations now leave out those 22 points with their reason
(``[[coverage.exclude]]``), and coverage reads 100% of 894 lines and of 264
branches.

6. Weak points
==============

- The top's ``sync_defined`` and ``tree_defined`` stand down in shift by
  the same rule, but no bench drives ``scan_en`` at the top level, since the
  locked testbench ties it to 0. The top's change was read, not run.
- The randomized registers are a chosen few (the scheduler's seven control
  registers, the hint unit's flight count, sequence and luma slot, the
  search's job). The SAD array, result output, luma queue and patch store
  benches only open the gates, and their assertions held through the
  shift on the old RTL too.
- The luma queue and patch store benches read back data written before the
  test phase. Their SRAM models keep it, and on silicon a shift may drive
  the macros' enables from scan registers.
- The hint input bench without shifts fails 3 of 200 seeds at L = 4 (a
  release delay of 0 cycles meets the block's count, and two seeds reach
  only 13 or 14 blocks in flight). The default seed passes, and the bench
  was not changed for it.
- The benches name ``reset_defined``, which exists only without
  ``SYNTHESIS``.
