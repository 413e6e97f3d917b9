.. ===========================================================================
.. 18_release_check.rst : make signoff and make handoff of release 1.0.1
.. ===========================================================================

===============================================
Run 18: release 1.0.1 from a clean checkout
===============================================

``make -j 2 signoff THREADS=6`` and then ``make handoff THREADS=6`` were run
in a fresh clone of commit 50912b7 with an empty build folder. Both passed,
with the figures of run 17.

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   PASS checks-signoff-rc
   PASS budgets
   PASS test-budgets-check
   MANIFEST PASS build/handoff: 74 files, 183211183 bytes, commit 50912b73f7a3, tree clean

``make signoff`` took 32 min 17 s on a machine that other runs were
loading, and ``make handoff`` 20 s after it. The partition's sign-off took
961 s and the top's 906 s, and the strict antenna deck 577 s. Every own
check passed, sign-off's ``record`` check held both levels to run 17's
figures, and both merged GDS files had the SHA-256 of run 17's. The figures
were those of run 17: setup +0.400 and +1.077 ns, hold +0.026 and +0.082 ns,
power 17.86 and 80.39 mW, IR drop 0.056% and 0.197%, flat timing +0.399 ns
setup and +0.026 ns hold, clock insertion 3.046 and 1.343 ns with skew 0.256
and 0.146 ns, and every one of 1,824 pin loads and slews within the
partition's.

The hand-off set gained the top's shift-mode views beside the functional
ones, and their read-back lines:

.. code-block:: text

   rap_top/    rap_top_shift_slow.lib  rap_top_shift_typ.lib  rap_top_shift_fast.lib
   READBACK PASS rap_top rap_top_shift_slow.lib: 196 ports as in the netlist, 88 outputs with clock-to-output, 55 inputs with setup and hold and 42 asynchronous inputs
