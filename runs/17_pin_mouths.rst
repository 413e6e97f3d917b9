.. ===========================================================================
.. 17_pin_mouths.rst : buffers at the partition pins, both levels recorded
.. ===========================================================================

=================================================
Run 17: buffers at the partition pins of the top
=================================================

The partition was signed off alone with an ``sg13g2_buf_4`` driving each
input and fixed loads on its outputs, but the routed top of release 1.0
gave some pins more load and every input a slower slew. The pin check that
``make budgets`` gained in d66e7e6 measures every signal pin of the four
copies on sign-off's extraction, and on release 1.0's layouts it failed in
nine groups. Its worst pins are listed below, against what the partition
is timed with, at the slow corner in function.

==========  =====  ====================  ==================  ==================
Group       Kind   Worst pin             Release 1.0 top     Partition
==========  =====  ====================  ==================  ==================
clk         slew   ``u_group2/clk``      0.205 ns            0.173 ns
rst_n       slew   ``u_group0/rst_n``    0.420 ns            0.052 ns
bc_*        slew   148 of 148 pins       0.235 ns            0.035 ns
cfg_*       slew   132 of 132 pins       0.233 ns            0.034 ns
pw_ready    slew   ``u_group0``          0.690 ns            0.033 ns
scan_in     slew   16 of 16 pins         0.736 ns            0.033 ns
pw_valid    load   ``u_group3``          0.210 pF            0.150 pF
pw_data     load   2 of 128 pins         0.109 pF            0.100 pF
scan_out    load   1 of 16 pins          0.222 pF            0.180 pF
==========  =====  ====================  ==================  ==================

1. Fix
======

The top now places a buffer at the mouth of every partition signal pin,
in the first row past the partition's halo (3da0e3e): an ``sg13g2_buf_8``
drives each input and one ``sg13g2_buf_4`` takes each output, 148 output and
312 input buffers in all, the 32 tied inputs aside. Buffers and stubs are
``dont_touch``. A buffer's own input can still be slow after a long wire, so
the partition's constraints now drive late paths through an
``sg13g2_buf_4`` with a 1.0 ns input slew and early paths through a sharp
one. The clock pins kept failing, because one ``sg13g2_buf_8`` between two
partitions drove both pins over 70 um. Each pin now has an arm end of its
own at its mouth (4ebd352).

The two extra stages cost the top's side of ``pw_ready`` 0.18 ns and of
``rst_n`` 0.12 ns, which the old budgets no longer covered. Their budgets
moved to 2.8 ns and 1.5 ns, where the partition's side keeps over 1 ns.

The first top sign-off on the new layout failed ``parasitics``, ``power``
and ``ir``. The mouth buffers had names such as
``mouth_u_group0_pw_data[1]2547``, which the extraction read as bus bits,
and 832 nets were left without parasitics. The names lost their brackets
in 2077600 and the second run passed.

2. Results
==========

``signoff run --record`` on the layouts of commit 2077600 gave these
verdicts and rewrote ``runs/signoff.csv`` (160b544).

.. code-block:: text

   SIGNOFF PASS rap_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL rap_top (not signed off): 28 passed; failed: power, ir, parasitics
   SIGNOFF PASS rap_top: 31 passed; not applicable: frozen, rebuilt, record

The pin check then passed over all 1,824 compared figures, and both sides
met every budget (``make budgets``, run 17).

.. code-block:: text

   budgets: PASS loads and slews: every one of 1824 pin figures within the partition's
   slow  max  top +0.465 (bc_*, func), partition +0.923 (scan_out, func)
   fast  min  top +0.122 (scan_in, func), partition +0.066 (scan_in, func)

The main figures before and after are listed below. Release 1.0's come
from run 15.

=====================================  ===============  ===============
Figure                                 Run 15           Run 17
=====================================  ===============  ===============
Partition setup, slow                  +0.402 ns        +0.400 ns
Partition hold, fast                   +0.077 ns        +0.026 ns
Top setup, slow                        +1.136 ns        +1.077 ns
Top hold, fast                         +0.096 ns        +0.082 ns
Flat setup, slow / hold, fast          +0.401 / +0.030  +0.399 / +0.026
Clock insertion, slow / fast           3.228 / 1.395    3.046 / 1.343
Clock skew, slow / fast                0.236 / 0.113    0.256 / 0.146
Worst pin load                         0.210 pF         0.013 pF
Worst input slew over the partition's  +0.703 ns        -0.011 ns
Top cell area                          180,458 um2      190,360 um2
Power, top with partitions             80.74 mW         80.39 mW
IR drop, partition / top               0.060% / 0.185%  0.056% / 0.197%
=====================================  ===============  ===============

The partition's hold at the fast corner fell to +0.026 ns with the sharper
early drive of its inputs, and the top's hold to +0.082 ns. Flat hold
(+0.026 ns) is the same path inside the partition. The own checks passed
on the layouts of 3da0e3e, before the names changed, and ``make handoff``
built the set with the new shift-mode views from the final ones (74 files).
Run 18 repeats all of it from a clean checkout.
