.. ===========================================================================
.. 26_release_check.rst : make signoff and make handoff of release 1.3.1
.. ===========================================================================

===============================================
Run 26: release 1.3.1 from a clean checkout
===============================================

``make signoff THREADS=8`` and then ``make handoff THREADS=8`` were run in a
fresh clone of commit 4e8b6b1 with an empty build folder. The one ``make
signoff`` rebuilt the partition from the packed RTL, the top around it and
the BLANK ECO on that routed top. It then ran the three sign-offs one after
the other and the own checks after them. Both targets passed.

.. code-block:: text

   SIGNOFF PASS rap_group: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rap_top: 31 passed; not applicable: lock, frozen, rebuilt
   SIGNOFF PASS rap_top_eco: 32 passed; not applicable: lock, rebuilt
   READBACK PASS rap_top rap_top_func.sdc: slow setup 1.091 hold 0.271, typ setup 2.544 hold 0.125, fast setup 3.029 hold 0.044 ns, as from the source
   MANIFEST PASS build/handoff: 76 files, 181936478 bytes, top rap_top from build/rap_top_eco, commit 4e8b6b130ae1, tree clean

All 25 own checks passed. ``make signoff`` took 4,644 s (77 min) and ``make
handoff`` 33 s. The three sign-off runs took 736, 894 and 1,055 s. The
partition's rtl check took 434 s beside the run's other checks (1,097 s in
run 24) and paired all 2,173 registers on its first reading. The partition's,
the top's and the ECO's GDS have the SHA-256 of run 25's layouts
(``3e1e6b6f``, ``cdfece8e``, ``775e5c38``), and the record check of each run
held its figures to ``runs/signoff.csv``.

The load average, sampled every 20 s, stayed at 12.5 or less during the
partition's run and 10.3 or less during the top's. It reached 18.6 during
the ECO's run, while a helper's layout runs and the spare-island layouts of
release 1.4 shared the machine. Run 25 saw 30.4 with two sign-off runs side
by side.

1. Figures against release 1.3
==============================

Sign-off figures come from the three runs; flat figures are from the own
checks on sign-off's extraction (``make checks-signoff-rc``).

=========================================================  ====================  ====================
Figure                                                     Release 1.3 (run 24)  Release 1.3.1
=========================================================  ====================  ====================
Partition synthesized cells / cell area at sign-off        17,583 / 321,483 um2  17,680 / 323,449 um2
Setup, slow, rap_group / rap_top / released top            +0.371 / +1.232 /     +0.409 / +1.703 /
                                                           +0.784 ns             +1.091 ns
Hold, fast, rap_group / rap_top / released top             +0.050 / +0.110 /     +0.050 / +0.039 /
                                                           +0.043 ns             +0.041 ns
Flat setup, slow / hold, fast (released top)               +0.370 / +0.038 ns    +0.408 / +0.061 ns
Scan shift setup, rap_group / top                          +20.066 / +3.096 ns   +20.279 / +3.168 ns
Clock insertion / skew, slow, 10,365 sinks (flat)          3.241 / 0.228 ns      3.292 / 0.238 ns
Clock insertion / skew, fast (flat)                        1.435 / 0.142 ns      1.417 / 0.109 ns
Power, rap_group / rap_top / released top                  15.83 / 72.29 /       15.93 / 72.73 /
                                                           72.47 mW              72.91 mW
IR drop, rap_group / released top (worst rail)             0.054% / 0.189%       0.053% / 0.191%
Budgets: worst setup margin, top / partition side          +0.166 / +0.950 ns    +0.200 / +0.887 ns
Budgets: worst hold margin, top / partition side           +0.134 / +0.114 ns    +0.127 / +0.050 ns
Least pin slew margin / worst pin load                     +0.007 ns / 0.011 pF  +0.007 ns / 0.012 pF
ECO cells added / removed / moved, nets rerouted           353 / 183 / 0, 1,052  362 / 179 / 0, 1,145
Mutants, rap_group / rap_top / released top                29, 26, 27 of 30      29, 26, 27 of 30
=========================================================  ====================  ====================

The top's worst hold is now a scan input path (``scan_in[17]`` into a
register-port flop's scan data pin, +0.039 ns at the fast corner in
function mode); the released top has +0.041 ns on the same path. The
partition's side of the ``cfg_*`` hold budget fell to +0.050 ns, which is
the partition's own worst hold path (``cfg_data[15]``).

The CI command (``.ci/run``) was run on the commit that records this run;
see the README.
