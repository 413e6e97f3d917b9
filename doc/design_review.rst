.. ===========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ===========================================================================

=======================
Design review findings
=======================

The implementation plan was reviewed before design work by reviewers who had
no part in it and worked concrete cases through it. A second review of the
plan and the requirements followed. Every finding that showed a fault is
listed below with its fix and the test or run that covers it. Test names are
runs of the top-level testbench (``+test=NAME``).

1. First review
===============

The findings of the first review are listed below.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R1    Window at gates 0 to 63, edge at gate 40: the   high      The last pulse's pass writes its sums back,     ``+test=edges``: edges at gates 0 to 2,
      edge search ran only after the window and                 and a read-only dump sends the window's gates   before, inside and after the window, and
      reported gate 64                                          first and gates 0 to 255 after                  no edge
R2    Scan shift clears the partitions through the    high      With test_mode high the reset root of each      Scan shift simulation through every chain;
      top's reset registers, both scan flops                    level is the raw reset pin or port, and the     sign-off crossings with a test-mode entry
                                                                top bypasses its reset registers to each
                                                                partition
R3    The access acts on a request that dropped, or   high      Address and data taken on the synchronized      ``+test=regport`` (withdrawn request,
      a core reset lets a stale request through                 request; the access is made only if it is       minimum spacing), ``+test=reset`` (reset
                                                                still high two edges later; a reset forgets     during a handshake, access in the first
                                                                the access                                      cycle after it)
R4    A straddling weight torn by a swap, or lost     medium    Whole write held in the partition; reg_ack      ``+test=weights`` (straddling and
      when a second write follows                               after the store; a store accepted up to the     back-to-back writes in a saturated stream,
                                                                swap ends before the new bank is read;          swap racing a write, active-bank write),
                                                                writes to the active bank refused               ``+test=swap`` (writes around the swap)
R5    Gate 0 of a new step formed with the old        medium    The bank marker leads the data by one vector    ``+test=weights``: distinct banks, gate 0
      step's weights                                                                                            of the first pulse of every step checked
R6    LANES = 1 overruns every partition              medium    LANES in the shared package; beat spacing,      Trial synthesis and a bench run at both
                                                                pulse length and weight reads follow it         settings (runs/); CI runs LANES = 2
R7    Map outputs timed from the clk port miss the    rejected  Budgets count from the mean arrival at the      Sign-off slack, sdc and clocks checks in
      4.3 ns budget                                             top's registers; port registers kept within     func at both corners
                                                                300 ps of that mean
R8    SRAM clock pins 0.4 ns early consume the        medium    SRAM clock pins scheduled with their flops;     Flat skew and insertion script from clk;
      0.7 ns skew limit                                         skew limit shared out as in the Rakaposhi-RAP   sign-off hold at both corners
                                                                specification, section 6; SRAM input hold met
                                                                with delay cells
====  ==============================================  ========  ==============================================  ==========================================

2. Second review
================

The second review's cases are listed below. Each held for the plan as it
then stood.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
S1    A setting written after a dwell's last beat     high      Every setting is sampled at a dwell's first     ``+test=settings``
      changes the dwell still in its pass; a window             beat and kept, in two sets by dwell parity at
      changed during a dump shifts the map                      both levels; the window is a partition
                                                                setting
S2    A reset or disable in mid-vector misaligns      high      A disable takes effect at a dwell's end; the    ``+test=disable``, ``+test=reset``
      every later vector                                        specification requires the source to restart
                                                                at element 0 of gate 0 after a reset
S3    A write to the old bank is accepted while its   medium    Both banks refused inside the swap window,      ``+test=swap``
      last vector still reads it                                which lasts until 16 cycles after the last
                                                                beat of the step's last vector
S4    The acknowledge of a withdrawn weight write     medium    A request that drops while its access is in     ``+test=regport``
      answers the next request                                  progress gets no acknowledge; the next
                                                                request is served from its beginning
S5    Scan flops in the top drive the partitions'     high      A test_mode multiplexer after the last reset    Scan shift simulation with the reset pin
      reset during shift                                        register of each partition                      high; four-state simulation
====  ==============================================  ========  ==============================================  ==========================================

3. Planted faults
=================

The top's sign-off plants thirteen faults in a copy of the project and
requires the testbench to fail on every one. Six undo a review fix, two undo
the BLANK change (section 4), three undo the port fixes of release 2.1
(section 10), and two break the datapath at its limits, which only the run
at the limits reaches.
The faults and the runs that catch them are listed below.

==============================  ====  ==============================================  ==========================
Fault                           Case  Change                                          Caught by
==============================  ====  ==============================================  ==========================
``dropped_request_acts``        R3    The access is made after the request dropped    ``+test=regport``
``write_into_new_bank``         R4    Inside the swap window a write to the bank      ``+test=weights``,
                                      that the swap made active is accepted and one   ``+test=swap``
                                      to the old bank refused
``marker_not_leading``          R5    The bank marker no longer leads the data by     ``+test=weights``,
                                      one vector                                      ``+test=workload``
``live_floor_window``           S1    The edge search takes the floor window as       ``+test=settings``,
                                      written, not as sampled for its dwell           ``+test=edges``
``swap_window_open``            S3    Old-bank writes are accepted inside the swap    ``+test=swap``
                                      window
``withdrawn_write_acked``       S4    A weight write withdrawn while it is stored is  ``+test=regport``
                                      still acknowledged
``long_step_cut_short``         none  Bit 7 of the dwell counter stuck at 0, so a     ``+test=limits``
                                      step of more than 128 dwells never ends
``sum_bit31_lost``              none  Bit 31 of the integrator's new sum stuck at 0   ``+test=limits``
``blank_next_dwell``            E5    BLANK compared as the dump parity selects it    ``+test=edges``
``blank_off_by_one``            E5    An edge accepted one gate below BLANK           ``+test=edges``
``step_taken_every_dwell``      F1    STEP reloaded at every dwell's first beat       ``+test=settings``
``weight_write_holds_input``    F2    The step's last vector held for a weight write  ``+test=swap``
``dump_step_three_cycles``      F4    ``pw_ready`` rises only from low, 3 cycles a    ``+test=disable``
                                      dump step
==============================  ====  ==============================================  ==========================

4. ECO review (release 1.1)
===========================

The BLANK change of release 1.1 is made as an ECO on the routed top
(Rakaposhi-RAP specification, section 1.2). Its plan was reviewed in the
same way before the patch was written. The cases that showed a fault are
listed below.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
E1    The 32 new flops are placed without a clock     high      Each new flop joins an existing leaf net of     Flat clock report from ``clk`` over every
      tree, so their clock pins hang on the                     the top's tree next to the logic it joins,      sink of the ECO'd top, the new flops
      ``clk`` port net or miss the skew limit                   with room under the fanout limit of 8, and      included; sign-off's clocks and frozen
                                                                never the port net; the edge search's copy      checks of the ECO; ``test-eco-port-net``
                                                                takes the gated dump clock
E2    The new flops are not in any chain, so scan     medium    Each new flop is the scan twin of its cell,     Scan shift simulation through every chain
      no longer reaches every flop                              stitched into the top's own chain nearest       of the ECO'd top, with the stage's chain
                                                                to it                                           list
E3    The registers run probes 0x000A as an           low       The probe moves to 0x000B, and 0x800A is        ``+test=registers``
      unlisted address and reads 0, which BLANK                 probed as well
      now answers
E4    The top's bench already holds sign-off's 12     medium    The cases are folded into the edges,            All 12 runs of the ECO's sign-off bench,
      runs, so the change's cases have no run of                settings, reset and registers runs; the         within sign-off's time limit
      their own                                                 edges run doubles in length
E5    BLANK changed between two dwells is taken       high      The edge search keeps its own copy of BLANK,    ``+test=edges`` (254 then 0 and 0 then
      from the next dwell for the last beam of a                loaded at each beam's floor, since the dump     254 at a dump's end, a beam above level
      dump, because the dump parity flips while                 parity flips before the last gates leave        only at gates 253 to 255); planted fault
      gates 253 to 255 are still in the converter               the converter                                   ``eco_blank_next_dwell``
====  ==============================================  ========  ==============================================  ==========================================

The stage stops when a new flop would join a net on a port or when
legalization moves a cell that it locked, and the ECO's own checks show each
guard refusing a bad input. ``make test-eco-port-net`` gives the stage a cone
patch whose first new flop has one clock peer, clocked from the net of the
``map_valid`` output, and ``make test-eco-locked-cells`` leaves the locked
cells free to move (``ECO_UNLOCKED=1``), and each passes only when the stage
stops with that guard's own message.

The ECO's sign-off plants two faults of its own in the patched copy, and
requires the testbench to fail on both. They are listed below.

==========================  ====  ==============================================  ==========================
Fault                       Case  Change                                          Caught by
==========================  ====  ==============================================  ==========================
``eco_blank_next_dwell``    E5    The edge search takes BLANK as the dump         ``+test=edges``
                                  parity selects it, not its own copy
``eco_blank_off_by_one``    none  An edge one gate below BLANK is accepted        ``+test=edges``,
                                                                                  ``+test=settings``,
                                                                                  ``+test=reset``
==========================  ====  ==============================================  ==========================

5. Power review (release 1.2)
=============================

Release 1.2 gates the partition's clocks to recover workload power
(Rakaposhi-RAP specification, section 6.1). Its plan was reviewed against
the measured power of release 1.1 before the RTL was changed. The cases that
showed a fault are listed below.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
P1    The savings were estimated for the beamformer   high      Each group's saving is judged from its load     Run 21: power by register group, unit and
      accumulators as held flops on the free clock,             rate in the workload and measured from          class from sign-off's per-instance table,
      but they already sit on the datapath gate                 sign-off's per-instance table; one gate per     before and after
                                                                beam pair
P2    The power goals were not shown reachable from   high      Goals set from the groups' bound: 16.3 mW for   Sign-off's ``goals`` check on
      the groups that meet the gating rule                      the partition and 74.6 mW for the released      ``power_mw`` at ``rap_group`` and
                                                                top, as ``[[goal]]`` entries                    ``rap_top_eco`` (run 21)
P3    Counters cleared in every idle cycle lose       medium    The integrator's index and dump counters        ``+test=workload`` (second dwell),
      their clearing edge when gated by their own               stay on the free clock; on the pass clock       ``+test=limits`` (128 dwells of one pulse
      pass or dump state, and the next dump ends                they saw no edge in reset and failed the        back to back); sign-off's gate-level
      at once                                                   top's gate-level runs (run 21)                  runs at both levels
P4    Hold into the corner-turn macros is 26 ps at    medium    The SRAM clock pins keep their delay buffers    Hold at the fast corner in sign-off and
      the fast corner, and a new gate level on                  and offsets, ``bf_data`` gets a gate from the   in flat timing, with the worst path into
      ``bf_data`` could make it negative                        free clock, and post-route repair counts its    each SRAM listed before and after (run 21)
                                                                hold cells in the power
====  ==============================================  ========  ==============================================  ==========================================

The weight store's ``pending_words_q`` also loads on a macro write, so it
stays on the free clock outside the pending write's gate; ``+test=weights``
and ``+test=swap`` cover it. Every partition pin of release 1.2 is compared
with release 1.1's partition RTL on every clock edge over every bench run
(test plan, section 8), so a gate that loses a load shows at the pins even
where the bench's model would not.

6. Outline review (release 1.3)
===============================

Release 1.3 sizes the partition's outline again from release 1.2's netlist
at the start utilization of 52% and rebuilds the top around it, with the
function unchanged (Rakaposhi-RAP specification, section 7). Its plan was
reviewed before the floorplan was changed. The cases that showed a fault
are listed below; run 23 holds the figures.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
A1    Four rows out leave only about 10,000 um2       medium    Keep-outs and band heights are decided from a   The trial global route's overflow by area
      for keep-outs within the check's 1 point, so              trial global route first; the outline is then   (``grt_overflow.txt``) and the floorplan
      a congestion fix found later would not fit                derived at 52% with them in place. The trial    check on the final outline: 51.9% at the
                                                                route was within the limit everywhere, so no    start; release 1.2's taller core (49.5%)
                                                                keep-out beyond the halos was added             is refused (``test-floorplan-check``)
A2    The cut falls on the pin-edge band, while       medium    The global-route stage reports overflow for     ``grt_overflow.txt`` of each build, after
      congestion was watched beside the east                    each band, the column channel and beside both   the first route and after repair; release
      column only                                               SRAM columns, after the first route and after   1.2's report binned in the same areas
                                                                repair, and stops when any is over its limit    (run 23)
A3    The clock trunk to each partition shortens      low       The plan gives 15.12 um for all four copies     Flat clock report over every sink on
      by 15.12 um, not 30 um                                                                                    sign-off's extraction, before and after
                                                                                                                (run 23)
A4    The released top's die area was tied to the     low       The ECO's configuration includes the top's      Sign-off of ``rap_top_eco`` with the new
      ECO's goals, so a top left at release 1.2's               locked limits, whose die-area goal is now at    goal (run 23)
      height would pass its sign-off                            most 6,114,000 um2
A5    The top's 0.3 mW repair allowance assumed       low       The allowance is measured on the rebuilt top:   Sign-off's power check on the rebuilt and
      unchanged budgets and mouth buffers                       the power of the top's own cells, its repair    the changed top, with
                                                                and hold buffers apart, before and after        ``scripts/power_breakdown.py`` (run 23)
====  ==============================================  ========  ==============================================  ==========================================

Two faults were met while the top was rebuilt, and each has its own test.
The ECO's cone patch had let a new gate read the ``sample_valid`` port's net
ahead of its buffer, which sign-off's port buffer rule refused; the patch
now reads an input port through its own buffer, and the stage refuses any
new or rewired input on an input port's net (``test-eco-port-input``). A
top scan chain had ended on a broadcast copy register, whose hop to the scan
output port at the die's west edge put 108 fF on it and left the top short
of the ``cfg_*`` budget; no chain now ends on a flop that drives a
partition pin, and ``make budgets`` holds both sides of every budget.


7. RTL check review (release 1.3.1)
===================================

A clean build of release 1.3's record failed the partition's rtl check on a
loaded machine, with its design unchanged. The case is listed below; run 25
holds its diagnosis and figures.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
R1    When the rtl check's first comparison runs      high      The partition's register arrays are packed,     The rtl check at patience 1 and 0.2, and
      out of time, its second reading flattens                  so that every reading and the netlist name      two whole partition sign-offs side by
      the unpacked register arrays, which the                   each flop alike, and synthesis leaves out the   side at a load of 30 (run 25); the clean
      netlist names by element, and 1,108 flops                 rewrites hardest to prove. The check's first    run of release 1.3.1 (run 26);
      of each side find no partner, so the                      comparison fell from 913 s to 188 s, so it no   ``make compare`` with release 1.1's
      verdict followed the machine's load                       longer nears its time; sign-off runs go one     partition RTL
                                                                at a time
====  ==============================================  ========  ==============================================  ==========================================

8. Spare cell review (release 1.4)
==================================

Release 1.4 puts spare islands into both levels and makes the single-dwell
mode as a metal-only change (Rakaposhi-RAP specification, section 1.4). The
plan's review gave the cases below. Runs 27 and 28 hold the working builds
and run 29 the release run.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
S1    The router moves neighbouring wires and the     high      The touched nets are routed in a scratch        The changed top's frozen check (base
      clock trunk when it routes a change                       session with every other net special, and       layers, clock tree, TopMetal2), its
                                                                their wiring is spliced back                    nets-rerouted goal of 19, and the flat
                                                                                                                clock report of both tops (runs 28, 29)
S2    A dont_touch spare cannot be rewired, and a     medium    The stage clears dont_touch on each spare and   The stage's log, one line a spare
      spare left free may be sized away                         its tie nets just before it rewires them        (``metal_eco.log``, runs 28, 29)
S3    Islands that are short or mis-tied give the     medium    15 cells an island, 12 in the partition and 8   The spare report of each level and the
      ECO fewer gates than planned                              in the top, checked by the floorplan rules      floorplan rules, with a broken island
                                                                                                                refused (``test-floorplan-check``)
S4    A metal-only change that moves a cell or        high      The changed top's frozen table holds the base   The planted cell move, caught by the
      touches TopMetal2 needs more masks                        layers and TopMetal2; a mask report lists the   frozen check, and ``mask_report.txt``
                                                                masks that differ                               (runs 28, 29)
====  ==============================================  ========  ==============================================  ==========================================

9. Speed grade review (release 2.0)
===================================

Release 2.0 closes the same design at 125 MHz (Rakaposhi-RAP specification,
section 1.5). Its plan was reviewed before the trial, in a draft at 130 MHz
(7.692 ns), by recomputing the SRAM read margins, the area and power goals,
the skew shares and the broadcast over the spine. The cases that showed a
fault are listed below. Run 30 holds the trial and the flow's closure, and
run 32 is the release run of the grade.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
G1    At a 0.19 ns clock slew, a 5 fF load and the    high      Margins recomputed at that slew, load and       Each macro's read slack at both corners in
      capture register's 0.30 ns setup, an                      setup (Rakaposhi-RAP specification, section     the release run's record
      integrator read keeps 0.19 ns at 7.692 ns, not            4); the grade set at 125 MHz, where an          (``scripts/records/sram_reads.py`` on
      the 0.45 ns that the sharpest slew and a 0.1              integrator read keeps 0.50 ns and a             sign-off's timing); sign-off's timing
      ns setup gave                                             corner-turn read 0.65 ns                        check
G2    A grade missed after three attempts would be    high      Every configuration keeps 8.000 ns, a tighter   The release run's sign-off verdicts and
      signed off at the period reached (7.9 ns),                ``[[timing.clock]]`` entry for ``clk`` in mode  the README
      while the hand-off states the grade's period,             ``func`` after the locked limits, with the
      which the layout fails                                    grade's energy and area goals; a miss stays in
                                                                ``signoff/pending`` and release 1.4 stays the
                                                                signed-off design
G3    Release 1.4's partition die is 263 um2 under    high      Die-area goals at release 1.4's dies plus 3%    Sign-off's goals in every configuration
      its goal, so the grade's first added row                  (1,378,000 and 6,297,000 um2) with the 52%      (``energy_pj = power_mw * period_ns``,
      breaks it, and a power goal raised in mW                  start rule kept; power held as energy a cycle,  ``die_area_um2``) and the floorplan
      leaves nothing checking release 1.2's goal                at most 142.9 and 653.9 pJ                      check's 52% rule
G4    A register stage that moves ``pw_valid`` by a   high      Changes that do not show at the pins come       ``make compare`` in CI and in
      cycle at the partition's pins makes                       first, and a stage there must be named in the   ``make signoff``, against release 1.1's
      ``make compare`` against release 1.1's                    specification with the comparison aligned to    partition RTL
      partition RTL fail in every run with a dump,              it; release 2.0 changes no RTL, so no stage
      while the top's bench still passes                        was added
G5    The skew shares (Rakaposhi-RAP specification,   medium    An offset of at most 0.15 ns from the           The flat clock report's skew over every
      section 6) already add up to 0.7 ns, so a                 partition's 0.35 ns share and no bank earlier   sink and each bank's mean offset against
      capture bank clocked 0.5 ns late exceeds the              than its macro; read ports take no delay        its macro (it refuses run 30's layouts,
      limit and adds shift-mode hold on the scan                buffer, and the flow sets a bank again when     where the flow had read nominal wires at
      link into it                                              it stands less than 0.02 ns after its macro,    the slow corner; runs 31 and 32 pass, the
                                                                timing each corner on sign-off's scale of the   thinnest bank +0.010 ns with one register
                                                                extraction                                      0.001 ns early); sign-off's shift-mode
                                                                                                                hold (runs 30 to 32)
====  ==============================================  ========  ==============================================  ==========================================

10. Port faults (release 2.1)
=============================

Release 2.0's ports were checked against the ports, registers and formats
document, the specification and the requirements on legal input at LANES = 2
and 1. Five faults were found, all in the RTL, and release 2.1 mends them
together (Rakaposhi-RAP specification, section 1.6). They are listed below.

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
F1    STEP written in a frequency step's first        high      STEP is taken only at the first dwell of a      ``+test=settings``: STEP 3 written 1, 1
      dwell changes that step's length, so the                  step                                            written 3 and 3 written 0, STATUS.bank
      swap comes early and dwells are formed with                                                               read in every dwell and the maps checked;
      the other bank's weights                                                                                  fault ``step_taken_every_dwell``
F2    A weight write near a step's end holds the      high      The hold is removed: a store accepted up to     ``+test=swap``: writes to the inactive
      first beat of its last vector for up to 23                the swap edge ends within 17 cycles, and the    bank from 20 edges before to 3 after the
      edges, so a source at the required rate                   new bank is first read at least 28 cycles       swap at the full rate, each beat 2 edges
      falls behind                                              after the swap                                  after the one before; the rate check with
                                                                                                                no excuse after register traffic; fault
                                                                                                                ``weight_write_holds_input``
F3    The assertion ``swap_without_write`` fires      medium    Removed with the hold                           ``+test=weights``: request sampled on S,
      when a first beat of a step's last vector is                                                              beat taken on S+3, write refused and no
      taken on the edge after a weight write's                                                                  assertion
      capture
F4    A dump takes 3 cycles per gate step, up to      high      ``pw_ready`` stays high from a taken step to    ``+test=disable``: single dwells at WLOG 0
      5,727 edges after the dwell's last beat                   the next, so a step takes 2 cycles              and 7, each beam's log beats within 512
                                                                                                                cycles and the map's end within 1,200 +
                                                                                                                8 x (2^WLOG + 256) cycles; fault
                                                                                                                ``dump_step_three_cycles``
F5    A reset asserted during a weight write moves    high      The weight store's registers take the reset     Unit bench ``rap_weight_reset`` (36 resets
      the weight SRAM's inputs between clock edges              at a clock edge (``store_rst_n``), the          inside and around write cycles, inputs
      and can write a kept weight                               configuration payload clears at an edge and     changing only at edges, every other weight
                                                                ``in_cfg_valid`` has no reset                   kept); ``make reset-check`` on the
                                                                                                                partition's netlist with its refusals
====  ==============================================  ========  ==============================================  ==========================================

Each test failed on release 2.0's RTL with BLANK and single-dwell folded in
and passes on release 2.1's (runs/33). F5's cause one stage earlier, at the
partition's configuration pins, is F6 of section 11.

11. Reset of the configuration path (release 2.2)
=================================================

Release 2.1's partition takes a weight write whole or not at all from its
pins to the weight SRAM, but the top drove those pins from registers that
the synchronized reset cleared asynchronously. Release 2.2 mends it in the
top alone (Rakaposhi-RAP specification, section 1.7).

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
F6    ``rst_n`` falls while a weight write crosses    high      The register port's access, the configuration   ``make reset-check`` on the top's
      the partition's configuration pins: the                   stage and the registers on the configuration    netlist, three register stages back from
      top's registers clear between edges, the                  pins take ``cfg_rst_n``, asserted and           the pins (clears never moved by the
      partition's pin registers take the write in               released at a clock edge; the request           reset, inputs of the first two stages
      part and the weight store writes it to a                  synchronizer has no reset; the sequencer's      never moving); ``make
      weight that the host did not write                        running, bank and swap-window registers take    test-reset-check`` shows it refusing
                                                                the reset at the first clock edge               release 2.1's synthesized top
====  ==============================================  ========  ==============================================  ==========================================

The check refuses release 2.1's top, synthesized from commit 72483c9, on
every register of the three stages, and passes release 2.2's. No simulation
covers F6: without delays a clear lands either before an edge or after it,
so the partial write cannot arise in the bench.

12. Short resets (release 2.3)
==============================

Releases 2.1 and 2.2 moved the weight store and the top's configuration
path onto resets taken at a clock edge, through synchronizers behind the
reset that the rest of the block takes at once. A reset shorter than a
period then ended before those registers saw it, or, in test mode, never
reached them. Release 2.3 mends it at both levels (Rakaposhi-RAP
specification, section 1.8).

====  ==============================================  ========  ==============================================  ==========================================
Case  Failing case                                    Severity  Fix                                             Covered by
====  ==============================================  ========  ==============================================  ==========================================
F7    A reset shorter than a period during a          high      The access state clears on the first edge of    Unit bench ``rap_reset_pulse``, rules 1
      register access: the access is made after the             any reset from the held reset and stays clear   and 2c (a reset before every edge of an
      register file has left reset, ID reads                    until ``cfg_rst_n`` is released; the register   ID read and of a CONTROL write, in
      0x52415001 without ``reg_ack``, CONTROL sets              file, ``reg_ack`` and ``reg_rdata`` load        function and test mode)
      enable while the partitions are in reset;                 nothing while the held reset is asserted
      in test mode ``reg_ack`` rises with
      ``reg_rdata`` 0
F8    In test mode a pin reset shorter than a         high      The sequencer's running, bank and swap-window   Unit bench ``rap_reset_pulse``, rules 2a
      period leaves STATUS.bank at 1, keeps the                 registers and each weight store take the held   and 2b
      swap window open so weight writes are                     reset, which covers an edge for a reset of
      refused, and leaves each weight store's slots             any width
      behind the beamformer
F9    ``broadcast_equal`` fires when ``cfg_rst_n``    medium    The assertion expects every partition's pin     Unit bench ``rap_reset_pulse``, rule 3
      drops a setting write in the configuration                registers cleared after an edge at which
      stage                                                     ``cfg_rst_n`` was low
F10   In test mode a setting written just before a    high      The partition drops a configuration write that  Unit bench ``rap_reset_pulse``, rule 3
      short pin reset, or issued by an access that              reaches its pins while its held reset or        with the request withdrawn during the
      the reset ended, reaches all four partitions,             ``store_rst_n`` is asserted, in test mode       reset
      which keep it while the top reads 0
====  ==============================================  ========  ==============================================  ==========================================

F10 was found by the new bench on the first version of the mend, which left
the partition's configuration bit on the pin. ``make reset-check`` still
passes at both levels: the held reset drives data inputs of the third
register stage of the top's configuration path only, and ``make
test-reset-check`` still refuses release 2.1's top.
