<!-- ========================================================================
     README.md : what Rakaposhi-RAP is and where it stands
     ======================================================================== -->

# Rakaposhi-RAP

Rakaposhi-RAP is the range-azimuth processor of an HF backscatter sounder's
receiver. It takes one array element's 16-bit I/Q sample per beat from the
downconverter, forms 16 azimuth beams over 256 range gates, compresses each
pulse against a binary phase code of up to 16 chips, integrates power over
dwells of up to 256 pulses and sends the host DMA a 16-bit log-power map
with one clutter leading edge per beam. It is built in IHP SG13G2 as a top
level `rap_top` and four copies of the hardened partition `rap_group`, with
20 SRAM macros. It runs at 125 MHz (8.000 ns) from release 2.0, a faster
speed grade of the receiver; release 1.4 remains the signed-off design at
117.5 MHz (8.51 ns), built from its own commit. The RTL was frozen at commit
8bb51f9; release 1.1 adds the BLANK register as an ECO on the routed top,
release 1.2 gates the partition's clocks to cut its workload power,
release 1.3 sizes the partition's outline again from its cells at 52%,
release 1.3.1 makes the partition's RTL check pair every register whatever
the machine's load, release 1.4 puts islands of spare cells into both
levels and adds a single-dwell mode as a metal-only change on the released
top, release 2.0 is the 125 MHz grade of the same RTL, release 2.1
mends five faults at the top's ports and lays out both levels from one RTL
that holds the BLANK and single-dwell changes, release 2.2 lets a reset
reach a weight write on its way to a partition only at a clock edge, and
release 2.3 makes those registers take every reset, however short, in
function and in test mode.

<img src="doc/images/rap_top_routed.png" alt="rap_top after routing" width="450">

*The routed top of release 2.3, drawn by `make pictures` from run 37's layouts.*

**Status: release 2.3 (commit 29c78e4) is signed off at 125 MHz.** A clean
checkout of that commit passed `make signoff THREADS=8` and then `make
handoff THREADS=8` in run 38: `SIGNOFF PASS` for `rap_group` and `rap_top`
at 8.000 ns, each with the lock check, all 18 own checks, and the hand-off
set of 76 files. Run 37 laid out both levels again and recorded the figures
below, and run 38 rebuilt them byte for byte. Release 2.2 (commit 26179fc,
run 36), release 2.1 (commit 72483c9, run 34) and release 2.0 (commit
199ca4a) remain signed off, each built from its own commit. The open items
follow the table.

## Targets and results

Every figure below is release 2.3's at 8.000 ns, made by run 37 and rebuilt
by run 38, the clean `make signoff` of commit 29c78e4. "Sign-off" figures come from the whole sign-off runs, recorded in
`runs/signoff.csv`; "flat" figures from the project's flat timing and clock
tree scripts, which read both levels' netlists with the parasitics that
sign-off extracted.

| Target | Specification | Measured (runs 37 and 38, commit 29c78e4) |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV) | 8.000 ns (125 MHz), setup slack >= 0 | rap_group +0.229 ns, rap_top +0.979 ns (sign-off); flat +0.228 ns |
| Hold, fast corner | >= 0 | rap_group +0.071 ns, rap_top +0.062 ns (sign-off; `scan_in[17]` into the first flop of its chain, in both modes); flat +0.071 ns |
| Scan shift, 25 MHz | setup and hold >= 0 | setup rap_group +18.217 ns, rap_top +2.460 ns; hold rap_group +0.071 ns, rap_top +0.062 ns at the fast corner (sign-off, mode shift); shifted through every chain in simulation |
| Throughput | one vector every 32 cycles | 32 cycles per vector (sign-off goal at most 32); every beat that the source offers in time is taken 2 cycles after the one before it within a pulse, with or without register traffic |
| Dump | 4 x (2^WLOG + 256) gate steps, one every 2 cycles | one step every 2 cycles; map ends 3,176 and 4,192 cycles after the dwell's last beat at WLOG 0 and 7 (limits 3,256 and 4,272) |
| Broadcast latency | at most 4 cycles, equal for the four partitions | 4 cycles; equality at the partition pins asserted in every run |
| Capture bank against its macro | clocked at or after it, by at most 0.15 ns | every bank +0.037 to +0.117 ns after its macro at the slow corner and at least +0.011 ns at the fast, by the mean of its registers, on sign-off's extraction (flat clock report); every single register after its macro (earliest +0.003 ns, fast) |
| Clock insertion from clk | at most 5.1 ns | 3.128 ns slow, 1.375 ns fast, latest of 10,488 sinks (flat, sign-off's extraction) |
| Clock skew, both levels | at most 0.7 ns | 0.270 ns slow, 0.136 ns fast (flat, sign-off's extraction) |
| Sample / map port budgets | 3.4 ns / 4.3 ns from the mean arrival | met in both modes at every corner (sign-off) |
| Partition port budgets | met by both sides | 64 of 64 rows met by both sides; worst setup margin +0.318 ns on the top's side (`bc_*`) and +0.748 ns on the partition's (`scan_out`), worst hold margin +0.096 ns (`scan_in`) and +0.136 ns (`scan_in`) (`make budgets`) |
| Partition pin loads and slews | within what the partition is timed with | every one of 1,824 pin figures within; least slew margin +0.004 ns (`clk` at the fast corner) |
| Static IR drop per rail | 1.5% per level, 3% across both | rap_group 0.055% (VDD) and 0.064% (VSS), rap_top 0.187% and 0.185% with the partitions' power |
| Energy a cycle, workload, typical corner | grade's goals 142.9 pJ and 653.9 pJ | rap_group 136.8 pJ (17.10 mW), rap_top 625.2 pJ (78.15 mW) in all; the spare islands 0.87 mW of it (`make spare-power`) |
| Die area | goals 1,378,000 and 6,297,000 um2 | rap_group 1,539.84 x 869.40 um = 1,338,737 um2; top 3,165.12 x 1,931.58 um = 6,113,682 um2 |
| Cells | 18,500 per partition, 12,000 top (estimates) | 17,382 and 7,826 logic cells at synthesis, without buffers and ties |
| Coverage and mutants | sign-off's bars | rap_group 100% lines and branches, rap_top 99.83% / 99.79%; mutants 29 of 30 at rap_group and 26 of 30 at rap_top |
| Planted faults | every one fails the bench | 13 of 13 at the top (sign-off's faults check) |
| DRC, LVS, antennas | clean | clean at both levels (sign-off); strict antenna deck on the merged GDS of the top: no marker |

## Releases

Releases are named by their commit, and each is built from its own commit.
The ECO and metal-only targets that the notes of releases 1.1 to 2.0 name
(`make eco`, `make metal-eco`, `make single-budgets`, `make mask-report`)
exist at those commits; from release 2.1 the build has neither change. Release 1.0 is commit 36cf790, at which
a clean checkout passed `make signoff` and `make handoff` (run 16).

Release 1.0.1 is commit 50912b7, at which a clean checkout passed `make
signoff` and `make handoff` (run 18). It fixes two defects of the hand-off. First, the partition was
signed off in an environment that the routed top did not give it: some
outputs carried more load than its constraints (`pw_valid` 0.210 pF
against 0.150 pF) and every input a slower slew than the `sg13g2_buf_4`
that it was timed with. The top now puts a buffer at the mouth of every
partition pin, the clock pins included, and the partition's constraints
bound the slow input of those buffers; `make budgets` measures every pin's
load and slew and fails on any excess (partition budgets, section 5;
integration notes, section 4). Second, the hand-off set now holds the top's
shift-mode timing views at the slow, typical and fast corners beside the
functional ones (integration notes, section 3). Its RTL is that of 1.0. Its figures are listed in runs/17 and in the
first column of the release 1.1 table below.

Release 1.1 is commit f04a379, at which a clean checkout passed `make
signoff` and `make handoff` (run 20); the commits since then change only
documents, run records and the picture of the ECO's cells. It is the first
functional change, made as an ECO under the
specification's ECO rules (specification, section 1.2). The sounder's
transmitter leaks into the first range gates, so the host can now keep the
edge search from reporting them. Its one new register is listed below.

| Address | Name | Bits | Reset | Access |
|---|---|---|---|---|
| 0x000A | BLANK | [7:0] first gate that the edge search may report; other bits read 0 | 0 | RW |

BLANK is sampled with the other dwell settings at a dwell's first accepted
beat and stays with that dwell until its map's last edge. The edge is the
smallest gate `g` from BLANK to 253 whose gates `g` to `g+2` all exceed the
floor plus THRESHOLD; BLANK at 254 or 255 gives 0xFFFF. With BLANK at 0
every result is that of release 1.0.1 (interface datasheet, sections 4.2,
4.4 and 6.5). The RTL, bench and flow of 1.0.1 stay as they are, so that
make still rebuilds its database and its sign-off still passes. The change
is two patches in `eco/`, which `make eco` applies to a copy of the sources,
and a scripted stage (`flow/eco/`) on the routed top of 1.0.1: it brings
the changed registers' cones into the database, removes the dead gates,
places and legalizes only the new cells, stitches the 32 new scan flops
into the top's chains on leaves of the existing clock tree, reroutes
incrementally, repairs, fills and writes the GDS. The partitions are
untouched. `make signoff` runs it and signs it off with
`signoff/rap_top_eco.toml` (same locked limits, a `[frozen]` table against
the start database, and goals for cells added, moved and nets rerouted),
and `make handoff` builds the set from the changed top.

![the ECO's new cells on the top](doc/images/rap_top_eco_cells.png)

*The ECO's new gates (yellow) and BLANK flops (red) in the top's spine,
drawn by `make pictures` from the stage of run 23 (commit 903c4b3).*

The ECO's figures, from run 19 and equal in run 20, are listed below.

| Figure | Release 1.0.1 (run 17) | Release 1.1 (run 19) |
|---|---|---|
| Setup, slow (sign-off) | +1.077 ns | +0.721 ns |
| Hold, fast (sign-off) | +0.082 ns | +0.084 ns |
| Flat setup / hold on sign-off's extraction | +0.399 / +0.026 ns | +0.399 / +0.026 ns |
| Clock insertion and skew from clk, slow | 3.046 / 0.256 ns over 10,333 sinks | 3.062 / 0.269 ns over 10,365 sinks |
| Cells added / removed / resized / moved (goals) | | 351 / 181 / 0 / 0 (700 / 500 / - / 0) |
| Nets rerouted (goal) | | 1,024 (1,400) |
| Power, IR drop | 80.39 mW, 0.197% | 80.56 mW, 0.203% |
| Bench, faults, mutants on the patched RTL | | 12 runs pass; 2 of 2 planted faults caught; 26 of 30 mutants killed, 19 of 20 in control logic (run 20) |

Release 1.2 is commit 81349f0, at which a clean checkout passed `make
signoff` and `make handoff` (run 22). It recovers workload power in the
partition, whose four copies drew 89% of release 1.1's power, with the
function at every port of both levels unchanged cycle for cycle and every
other target held. Thirteen new clock gates, each through `rap_clock_gate`
with `scan_en` as its test enable, clock the register groups that hold for
most cycles only when they load: the pin registers' payload, the pending
settings and both dwell parity sets, the weight store's pending write, the
pass control's step and beam, the beamformer's accumulators (one gate per
beam pair), its sample, output data and output gate. The input payload and
the beamformer's output beam numbers now hold while their valid bit is low
(specification, section 6.1). The partition's clock leaves are clustered
over 100 um instead of 60 um, and the post-route repair runs in rounds with
15% of each limit in hand. The outline, pins, pin order and SRAM places
are release 1.1's, so the top's floorplan, mouth buffers and budgets stay;
the top's RTL is release 1.0.1's, rebuilt on the new partition views, and
the BLANK ECO is made again on it. Besides the locked bench, `make compare`
compares every pin of the four partitions with release 1.1's partition RTL,
taken from commit f04a379 at build time, on every clock edge of all 25
runs of the three benches, and `make test-compare-slip` shows it refusing
a dump delayed by one cycle. Its figures against release 1.1's are listed
below.

| Figure | Release 1.1 (run 20) | Release 1.2 (run 21) |
|---|---|---|
| Power, rap_group (goal 16.3 mW) | 17.86 mW | 15.81 mW |
| Power, released top with its partitions (goal 74.6 mW) | 80.56 mW | 72.39 mW |
| Setup, slow (sign-off), rap_group / top | +0.400 / +0.721 ns | +0.425 / +1.116 ns |
| Hold, fast (sign-off), rap_group / top | +0.026 / +0.084 ns | +0.071 / +0.078 ns |
| Flat setup, slow / hold, fast | +0.399 / +0.026 ns | +0.422 / +0.021 ns |
| Worst hold into an SRAM, flat, fast | +0.026 ns (corner turn) | +0.072 ns (weight SRAM) |
| Partition clock latency in its slow view | 0.907 to 1.081 ns | 1.032 to 1.235 ns |
| Clock insertion / skew from clk, slow (flat) | 3.062 / 0.269 ns | 3.163 / 0.240 ns |
| ECO cells added / removed / moved, nets rerouted | 351 / 181 / 0, 1,024 | 370 / 174 / 0, 1,049 |
| IR drop, rap_group / top | 0.056% / 0.203% | 0.056% / 0.191% |

The power by cell class, unit and register group before and after, and
what was tried and dropped, are in runs/21. The integrator's index and dump
counters stay on the free clock: on the pass clock they saw no clock edge
in reset, and sign-off's gate-level runs left them at random values.

Release 1.3 is commit fd1f352, at which a clean checkout passed `make
signoff` and `make handoff` (run 24). Release 1.2's partition started at
49.5% utilization in the outline that release 1.1 froze, under the
specification's 52%. Release 1.3 takes the fixed outline out of the
floorplan, which sizes the core's height, the pin-edge band and the SRAM
places from the synthesized cells at 52% again, and the floorplan check is
back to its one rule of 52% within 1 point (specification, section 7). The
partition is four rows (15.12 um) lower and the top 30.24 um lower; pins
keep their names, layers, x and order, and only their y follows the north
edge. A trial global route, now reported for each band, the column channel
and beside both SRAM columns (`grt_overflow.txt`), was within the limit in
every area, so no keep-out was added. Each SRAM's read capture registers are
placed across the halo from its data-out pins, which takes the corner-turn
reads from +0.479 to +1.041 ns. The partition budgets, mouth buffers and
power grid feeds follow the new top, and the BLANK ECO is made again on it.
The RTL is release 1.2's. Its figures against release 1.2's (run 23) are
listed below.

| Figure | Release 1.2 (run 21) | Release 1.3 (run 23) |
|---|---|---|
| Partition die, start / placed utilization | 1,539.84 x 876.96 um, 49.5% / 60.1% | 1,539.84 x 861.84 um, 51.9% / 62.8% |
| Top die | 3,165.12 x 1,946.70 um | 3,165.12 x 1,916.46 um |
| Setup, slow (sign-off), rap_group / released top | +0.425 / +1.116 ns | +0.371 / +0.784 ns |
| Hold, fast (sign-off), rap_group / released top | +0.071 / +0.078 ns | +0.050 / +0.043 ns |
| Flat setup, slow / hold, fast | +0.422 / +0.021 ns | +0.370 / +0.038 ns |
| Worst setup into the corner-turn capture registers (flow) | +0.479 ns | +1.041 ns |
| Global-route overflow after repair, whole / beside east column | 7 / 6 tracks | 7 / 5 tracks |
| Partition clock latency in its slow view | 1.033 to 1.235 ns | 1.119 to 1.301 ns |
| Clock insertion / skew from clk, slow (flat) | 3.163 / 0.240 ns | 3.241 / 0.228 ns |
| Power, rap_group / released top | 15.81 / 72.39 mW | 15.83 / 72.47 mW |
| IR drop, rap_group / released top | 0.056% / 0.191% | 0.054% / 0.189% |
| ECO cells added / removed / moved, nets rerouted | 370 / 174 / 0, 1,049 | 353 / 183 / 0, 1,052 |

Sign-off's `rtl` check at the partition now pairs all 2,175 registers, and
the `[[retimed]]` entry that release 1.2 gave its unpacked arrays is gone.
Its first RTL read names them as the netlist does; the pairing had failed
only when that read's solver step ran out of time on a loaded machine and
the check fell back to a second read that flattens the arrays. The
partition's configuration now gives sign-off patience 4 (runs/23, section
4). Two faults met on the rebuilt top have fixes and tests: the ECO's cone
patch had read an input port ahead of its buffer (`make
test-eco-port-input`), and a top scan chain had ended on a broadcast copy
register, 0.113 ns over the `cfg_*` budget; no chain now ends on a flop that
drives a partition pin.

Release 1.3.1 is commit 4e8b6b1, at which a clean checkout passed `make
signoff` and `make handoff` (run 26). A clean build of release 1.3's record
had failed the partition's rtl check when the machine was loaded: the first
comparison ran out of time, and the check's second reading of the RTL
flattens unpacked arrays, which the netlist names by element, so 1,108 flops
of each side found no partner. The partition's register arrays are now
packed, so that every reading and the netlist name each flop alike, and
synthesis leaves out the rewrites that are hardest to prove. The check's
first comparison fell from 913 s to 188 s on an idle machine, with one round
of the solver in place of three, and it paired all 2,173 registers at
patience 1 and 0.2 and in two sign-off runs side by side at a load of 30
(runs/25). `make signoff` now runs the sign-offs one at a time, each on the
machine's cores, and the own checks after them. Its figures against release
1.3's are below (runs/26).

| Figure | Release 1.3 (run 24) | Release 1.3.1 (run 26) |
|---|---|---|
| Partition rtl check, alone on an idle machine | 913 s, 3 solver rounds | 188 s, 1 round |
| Partition rtl check within its sign-off run | 1,097 s | 434 s |
| Setup, slow (sign-off), rap_group / rap_top / released top | +0.371 / +1.232 / +0.784 ns | +0.409 / +1.703 / +1.091 ns |
| Hold, fast (sign-off), rap_group / rap_top / released top | +0.050 / +0.110 / +0.043 ns | +0.050 / +0.039 / +0.041 ns |
| Flat setup, slow / hold, fast | +0.370 / +0.038 ns | +0.408 / +0.061 ns |
| Global-route overflow after repair, partition | 7 tracks | 1 track |
| Power, rap_group / released top | 15.83 / 72.47 mW | 15.93 / 72.91 mW |
| ECO cells added / removed / moved, nets rerouted | 353 / 183 / 0, 1,052 | 362 / 179 / 0, 1,145 |

Release 1.4 is commit 9518e0f, at which a clean checkout passed `make
signoff` and `make handoff` (run 29); the commits since then change only
documents and run records. It puts islands of spare cells into both levels, so that a later
functional change can be made in metal alone, and makes one such change,
the single-dwell mode, on the released top. An island is 15 cells (two
scan flops, eleven gates and two ties, 283 um2) placed after global
placement and counted by the floorplan and scan rules: 12 in the
partition's two bands and 8 beside the top's units (specification,
section 7.3). The outline, derived at 52% with them, is two rows taller:
the partition is 1,539.84 x 869.40 um and the top 3,165.12 x 1,931.58 um,
within their goals by 263 and 318 um2. With single set (CONTROL bit 1,
interface datasheet, sections 4.2 and 4.5) the sequencer clears enable at
the first beat of each dwell that it starts, so it maps that dwell and
stops. The change is a patch of the RTL and of the bench in `eco/single/`
and a scripted stage on the BLANK ECO's routed top (`make metal-eco`), which
rewires eight spares of the register port's island from a written edit list
(`flow/eco/single_edits.txt`), routes their 18 nets in a scratch session
with every other net held, and splices that wiring back. The equivalence
checker proves the changed netlist equal to the patched RTL's synthesized
netlist, and the changed top has its own sign-off configuration
(`signoff/rap_top_single.toml`) with a frozen table on the base layers,
clock tree, pins and TopMetal2 and a planted cell move that it catches. The
masks that differ from the BLANK ECO's top are Metal1 to Metal5 and Via1 to
Via4 (`make mask-report`). The hand-off is now built from the changed top.

Run 28 found the top's side of the `scan_in` budget 0.384 ns short on the
top with islands: the placement's setup repair had left `sg13g2_buf_1`
repeaters with 1 ns slews on the 2.6 mm from the west edge to the east
partitions, since it timed the path through the partition's view. The top's
flow now swaps such repeaters between scan ports and partition pins to
`sg13g2_buf_4`, and `make budgets`, which had passed because it judged only
pin loads and slews, now fails on any short budget (`make
test-budgets-check`). The metal-only change was made again on the rebuilt
top, where a held clock wire over the island's multiplexer made it load
`single_q` through two NAND2 and an o21ai. The budgets document's tables
are now generated from a `make budgets` folder (`make budgets-doc`). Its
figures against release 1.3.1's are below (runs/28).

| Figure | Release 1.3.1 (run 26) | Release 1.4 (run 28) |
|---|---|---|
| Partition die / top die | 1,539.84 x 861.84 / 3,165.12 x 1,916.46 um | 1,539.84 x 869.40 / 3,165.12 x 1,931.58 um |
| Partition start / placed utilization | 51.9% / 62.8% | 51.5% / 62.3% |
| Setup, slow (sign-off), rap_group / top handed off | +0.409 / +1.091 ns | +0.142 / +0.854 ns |
| Hold, fast (sign-off), rap_group / top handed off | +0.050 / +0.041 ns | +0.063 / +0.102 ns |
| Flat setup, slow / hold, fast | +0.408 / +0.061 ns | +0.142 / +0.064 ns |
| Clock insertion / skew from clk, slow (flat) | 3.292 / 0.238 ns | 3.252 / 0.334 ns |
| Power, rap_group / top handed off | 15.93 / 72.91 mW | 15.91 / 72.89 mW |
| Spare islands' power (flops and their share of the clock leaves) | | 0.180 mW a partition, 0.102 mW top, 0.82 mW in all |
| IR drop, rap_group / top handed off | 0.053% / 0.191% | 0.048% / 0.189% |
| Budgets: top side's worst setup / hold margin | +0.200 / +0.127 ns | +0.244 / +0.100 ns |
| BLANK ECO cells added / removed / moved | 362 / 179 / 0 | 365 / 197 / 0 |
| Metal-only change: cells added / removed / moved, nets rerouted | | 0 / 0 / 0, 19 |

Release 1.4's targets table at 8.51 ns, from run 28, whose layouts run 29
rebuilt byte for byte from a clean checkout of commit 9518e0f, was:

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV) | 8.51 ns, setup slack >= 0 | rap_group +0.142 ns, top +0.854 ns (sign-off); flat +0.142 ns |
| Hold, fast corner | >= 0 | rap_group +0.063 ns, top +0.102 ns (sign-off); flat +0.064 ns |
| Scan shift, 25 MHz | setup and hold >= 0 | setup rap_group +18.815 ns, top +1.792 ns; hold as in function (sign-off, mode shift); shifted through every chain in simulation |
| Throughput | one vector every 32 cycles | 32 cycles per vector in the workload and in the full-rate run at the limits (sign-off goal at most 32) |
| Broadcast latency | at most 4 cycles, equal for the four partitions | 4 cycles to each beamformer's operand register; equality at the partition pins asserted in every run |
| Clock insertion from clk | at most 5.1 ns | 3.252 ns slow, 1.411 ns fast, latest of 10,477 sinks (flat) |
| Clock skew, both levels | at most 0.7 ns | 0.334 ns slow, 0.154 ns fast (flat) |
| Sample / map port budgets | 3.4 ns / 4.3 ns from the mean arrival | met in both modes at every corner (sign-off) |
| Partition port budgets | met by both sides | met by both sides at both corners; worst setup margin +0.244 ns on the top's side and +0.966 ns on the partition's, worst hold margin +0.100 ns and +0.109 ns (`make single-budgets`) |
| Partition pin loads and slews | within what the partition is timed with | every one of 1,824 pin figures within; worst load 0.010 pF, least slew margin +0.007 ns (`make single-budgets`) |
| Static IR drop per rail | 1.5% per level, 3% across both | rap_group 0.048%, top 0.189% with the partitions' power |
| Power, workload, typical corner | goals 16.3 mW and 74.6 mW (release 1.2) | rap_group 15.91 mW, top 72.89 mW in all; the spare islands 0.82 mW of it (`make spare-power`) |
| Partition start utilization | 52% | 51.5% at the start with the islands (pin-edge band 51.0%, middle band 51.9%), 62.3% placed (floorplan check) |
| Channel between partitions | at most 40 um | 39.84 um |
| Die area | goals 1,339,000 and 6,114,000 um2 | rap_group 1,539.84 x 869.40 um = 1,338,737 um2; top 3,165.12 x 1,931.58 um = 6,113,682 um2 |
| Cells | 18,500 per partition, 12,000 top (estimates) | 17,247 and 7,728 logic cells at synthesis, without buffers and ties (sign-off's count) |
| Coverage and mutants | sign-off's bars | rap_group 100% lines and branches, top 99.74% / 99.79%; mutants 29 of 30 at rap_group, 26 of 30 at rap_top, 27 of 30 at the BLANK ECO's top and 26 of 30 at the changed top, each survivor explained in the test plan; the planted cell move caught at the changed top |
| DRC, LVS, antennas | clean | clean at both levels (kit deck); strict antenna deck on the merged GDS: no marker |
| Metal-only change | 0 cells added, removed or moved; only its own nets rerouted | 0 / 0 / 0; 19 nets rerouted (the 18 touched and the renamed Q net, goal 19); base layers, clock tree, ports, pins and TopMetal2 unchanged (sign-off's frozen check) |

Release 1.4 is built from its own commit: `git checkout 9518e0f`, then
`make signoff THREADS=8` and `make handoff THREADS=8` in a clean checkout
(runs/29). One later clean run of that commit rebuilt every layout byte for
byte and gave `SIGNOFF PASS` at all four levels, but `make signoff` exited
with an error at the metal-only change's equivalence test: the checker
refused the released top, as it should, at `reg_rdata[0]`, while the test
looked only for `reg_rdata[1]`. Single set also clears the enable bit, and
which differing output the checker reports first is not fixed from run to
run. Release 1.4's recorded run passed; the later clean run failed on this
test alone. The test now takes any output bit in the change's own cone and
fails on a checker that does not finish (commits 65752db and 489cefd, in
release 2.0's work); release 1.4's commit keeps the old form.

Release 2.0, the 125 MHz grade, is commit 199ca4a, at which a clean
checkout passed `make signoff` and `make handoff` (run 32, runs/32); the
commits since then change only documents and run records. It changes no
RTL and no patch (runs/30 and 31).
The constraints and designs run `clk` at 8.000 ns, and every sign-off
configuration adds that period as a tighter clock entry for `clk` in mode
`func` and holds power as energy a cycle, 142.9 pJ for `rap_group` and
653.9 pJ for the top with its partitions, in place of release 1.2's mW
goals. The locked limits carry the grade's die-area goals. The partition's
flow keeps 0.30 ns of setup in hand, its pin-edge band's islands stand a
tenth of the band's height above its floor, and its SRAM read ports no
longer take a clock delay buffer; after global route a read port whose
capture bank lies out of its window moves to another clock net. The top
repairs its data nets to a 0.75 ns slew. The BLANK ECO and the metal-only
change were made again on the rebuilt top. The timing views of each corner
are written from their own copy of the constraints, which a CI run had
shown sharing one. Run 30's layouts passed sign-off at 8.000 ns but missed
the capture-bank rule on sign-off's extraction: the flow had timed the
slow corner on nominal wires, where sign-off reads 12% more capacitance.
From run 31 each routed stage is timed on its corner's own scale of the
extraction, and the post-route repair sets a bank again when it stands
less than 0.02 ns inside its window. On run 31's layouts all four
configurations pass sign-off at 8.000 ns and every own check passes, and
run 32 rebuilt those layouts from a clean checkout and passed again.
Release 1.4 remains the signed-off 117.5 MHz design, built from its own
commit as above.

Release 2.1 is commit 72483c9, at which a clean checkout passed `make
signoff` and `make handoff` (run 34); the commits since then change only
documents and run records. It mends five faults of release 2.0 at
the top's ports, each of which broke a rule of the interface datasheet, the
specification or the requirements on legal input (specification, section
1.6; design review, section 10):

| Fault in release 2.0 | Mend | Test that failed before and passes now |
|---|---|---|
| STEP written during a frequency step changed that step's length | STEP is taken only at a step's first dwell | `+test=settings`: three STEP cases, STATUS.bank in every dwell |
| A weight write held the first beat of a step's last vector for up to 23 edges | no hold; a store accepted up to the swap ends before the new bank is read | `+test=swap`: writes from 20 edges before to 3 after the swap, every beat on time; the rate check without its excuse after register traffic |
| The assertion `swap_without_write` fired on legal input | removed with the hold | `+test=weights`: the race of the datasheet's case |
| A dump took 3 cycles per gate step | `pw_ready` held from a taken step to the next | `+test=disable`: timed dumps at WLOG 0 and 7 |
| A reset during a weight write could change the weight SRAM's inputs between edges | the weight store takes the reset at a clock edge | unit bench `rap_weight_reset`; `make reset-check` on the partition's netlist |

`rtl/` now holds the BLANK and single-dwell changes as well, so both levels
are laid out from one RTL and the design has no ECO stage and no metal-only
change. Their patches, scripts, edit list and sign-off configurations
(`eco/`, `flow/eco/`, `flow/eco.mk`, `flow/metal_eco.mk`,
`signoff/rap_top_eco.toml` and `signoff/rap_top_single.toml`) stay in the
tree outside the build and CI, and run at commit 199ca4a. The released
bench, model and cases stay as they are; both levels' sign-off runs read a
copy that takes the BLANK, single-dwell and port-fix bench patches
(`tb/port_fixes.patch`, `make bench-source`). Sign-off allows a bench
twelve runs, so the new cases run inside four of the existing runs. The
top's planted faults are now thirteen: `write_into_new_bank` replaces the
swap during a store, which the mended RTL cannot have, and five more undo
the BLANK change and port fixes 1, 2 and 4. Its figures against release
2.0's are listed below (runs/33).

| Figure | Release 2.0 (runs 31, 32) | Release 2.1 (runs 33, 34) |
|---|---|---|
| Setup, slow (sign-off), rap_group / top handed off | +0.180 / +0.501 ns | +0.206 / +0.711 ns |
| Hold, fast (sign-off), rap_group / top handed off | +0.023 / +0.033 ns | +0.052 / +0.109 ns |
| Flat setup, slow / hold, fast, sign-off's extraction | +0.179 / +0.023 ns | +0.205 / +0.041 ns |
| Clock insertion / skew, slow (flat) | 3.459 / 0.355 ns over 10,477 sinks | 3.241 / 0.263 ns over 10,486 sinks |
| Energy a cycle, rap_group / top with partitions | 135.5 / 622.8 pJ | 134.7 / 616.8 pJ |
| Dump, last map beat after the dwell's last beat, WLOG 0 / 7 | 4,203 / 5,727 cycles | 3,176 / 4,192 cycles |
| Longest wait of a beat offered in time inside a pulse | 23 edges over its spacing | none |
| Partition flip-flops | 2,173 | 2,175 (the store's reset synchronizer) |

Release 2.2 is commit 26179fc, at which a clean checkout passed `make
signoff` and `make handoff` (run 36); the commits since then change only
documents and run records. It mends one fault of release 2.1: a reset asserted while a
weight write crossed a partition's configuration pins could be taken in
part, because the top cleared the registers on those pins, its
configuration stage and the register port's access between clock edges
(specification, sections 1.7 and 6; design review, section 11). The top's
configuration path now takes `cfg_rst_n`, the synchronized reset through
two more flops, asserted and released at a clock edge; the register port's
request synchronizer has no reset, and the sequencer's running, bank and
swap-window registers, which decide whether a weight write is refused, take
the reset at the first clock edge. `reg_ack` and `reg_rdata` still clear
asynchronously. The partition's RTL, layout and views are release 2.1's,
byte for byte (GDS SHA-256 `94fd2b9d`), and only the top is laid out again.

`make reset-check` now checks the top as well, three register stages back
from the partitions' configuration pins: no register of the path may be
cleared by `rst_n` between edges, and no data or enable input of the first
two stages may move with it. It passes release 2.2's top (219 registers)
and refuses release 2.1's, which `make test-reset-check` synthesizes from
commit 72483c9 (233 faults, 217 of 217 registers). No simulation covers
the fault, since without delays a clear lands either before an edge or
after it. The top's post-route repair now calls the design repair only in
a round that a broken limit or a net inside the margin needs: on the new
top it buffered the reset tree against coupling in every round without end
(runs/35). Its figures against release 2.1's are listed below.

| Figure | Release 2.1 (runs 33, 34) | Release 2.2 (runs 35, 36) |
|---|---|---|
| Setup, slow (sign-off), rap_group / top | +0.206 / +0.711 ns | +0.206 / +0.893 ns |
| Hold, fast (sign-off), rap_group / top | +0.052 / +0.109 ns | +0.052 / +0.074 ns |
| Flat setup, slow / hold, fast, sign-off's extraction | +0.205 / +0.041 ns | +0.205 / +0.052 ns |
| Clock insertion / skew, slow (flat) | 3.241 / 0.263 ns over 10,486 sinks | 3.243 / 0.258 ns over 10,488 sinks |
| Energy a cycle, top with partitions | 616.8 pJ | 616.7 pJ |
| Top flip-flops / logic cells at synthesis | 1,646 / 7,800 | 1,648 / 7,824 |
| Top flops with RESET_B tied high (beside the spares) | 0 | 231 |

Release 2.3 is commit 29c78e4, at which a clean checkout passed `make
signoff` and `make handoff` (run 38); the commits since then change only
documents and run records. It mends three faults of release 2.2, in which the registers that
take the reset at a clock edge lagged or missed a reset that the rest of
the block took at once (specification, sections 1.8 and 6; design review,
section 12). A reset shorter than a period ended the register file's reset
before the access state's, so a read of ID loaded `reg_rdata` without
`reg_ack` and a CONTROL write set enable while the partitions were still in
reset; in test mode a pin reset shorter than a period left STATUS.bank, the
swap window and each weight store's slots as they were; and
`broadcast_equal` fired when `cfg_rst_n` dropped a setting write. Each
reset synchronizer now also gives its own flops' output, the held reset,
which covers a clock edge for a reset of any width in both modes. The
sequencer's running, bank and swap-window registers and each weight store
take it, the register port's access state clears on its first edge and
stays clear until `cfg_rst_n` is released, and the register file,
`reg_ack` and `reg_rdata` load nothing while it is asserted. In test mode
the partition drops a configuration write that reaches its pins while its
held reset or `store_rst_n` is asserted, since the top can still send a
setting that the pin reset has already cleared in the partition. Both
levels are laid out again. The top's placement legalizes its cells before
the placed repair, since global placement had left the map queue's counter
over a partition and legalization split its logic 880 um apart (placed
setup -7.9 ns), and a read port's clock is moved only to a net that sets
its bank inside the window (runs/37).

The unit bench `rap_reset_pulse` (test plan, section 12) gives 155 short
and one-edge resets against register accesses, the bank, the swap window
and setting writes in both modes. It fails on release 2.2 (182 checks) and
on the first version of the mend (16 checks, in which the partitions kept a
setting that the top read as 0), and passes on release 2.3, also with
`LANES` set to 1 in a copy of the package. Its figures against release
2.2's are listed below.

| Figure | Release 2.2 (runs 35, 36) | Release 2.3 (run 37) |
|---|---|---|
| Setup, slow (sign-off), rap_group / top | +0.206 / +0.893 ns | +0.229 / +0.979 ns |
| Hold, fast (sign-off), rap_group / top | +0.052 / +0.074 ns | +0.071 / +0.062 ns |
| Energy a cycle, rap_group / top with partitions | 134.7 / 616.7 pJ | 136.8 / 625.2 pJ |
| Cell area, rap_group / top | 326,570 / 208,061 um2 | 328,991 / 205,475 um2 |
| IR drop on VDD, rap_group / top | 0.052% / 0.193% | 0.055% / 0.187% |
| Register port unit bench, reset case | access state idle by the third edge | idle on the first edge |

What stays open is listed in the documents and summarized here:

- Surviving mutants: two in the partition's draws and five in the top's
  (sign-off's mutant check, run 37). Survivor 19 of the top is new: the
  first stage of `cfg_rst_n`'s synchronizer stuck at 1, which only moves the
  first access after a reset two edges earlier, a latency that the
  datasheet leaves free. Survivor 15, the partition's reset synchronizer
  stuck at 1, is killed by the unit bench `rap_reset_pulse`, which
  sign-off's count does not read (test plan, section 6.1). The broadcast's
  valid bit without reset, a survivor of release 2.2's draw, is now killed
  by the bench's test-mode reset pulse.
- The top's twelve bench runs took 41 s in sign-off's own count in run 37,
  against the 40 s that sign-off asks for, so its gate-level and mutant
  checks run slower. `+test=limits` takes 24 to 26 s of that.
- The router's repair estimates that coupling could move a few of the
  top's reset nets by up to 0.8 of the supply (0.70 to 0.80 on the north
  branch of the reset tree in run 35; 0.71 to 0.81 on release 2.1's top).
  No sign-off check measures crosstalk, and the post-route repair no longer
  buffers against it at the top, so these nets are neither checked nor
  mended.
- Short resets that no test gives: one during a weight write that the
  top's register port issues, or during a dump or map output, with
  `scan_en` high, narrower than 1 ns or within 0.5 ns of an edge, and a
  short reset in function mode in the sign-off bench (test plan, sections 5
  and 12).
- Runs that the bench does not make (test plan, section 5): sums above
  about 2^29.1 in the partition's own sign-off, the second backpressure seed
  in the top's bench, frequency steps of more than 129 dwells and STEP bits
  2 to 6 at the end of a step, and LANES = 1 outside a separate copy. The
  port-fix cases were not run at LANES = 1; the unit bench
  `rap_reset_pulse` was, in a copy of the package (run 37).
- The margin between a store accepted at the swap (at most 17 cycles) and
  the first read of the new bank (at least 28 cycles) comes from the
  design's timing and is checked by the maps of `+test=swap`, not by an
  assertion. A probe that is not kept measured 33 and 12 cycles on three
  runs (runs/34, section 2).
- The top's Liberty views leave the register port's asynchronous bounds to
  the chip, and no view is written for scan capture (integration notes,
  section 3). The shift views count the partitions' reset paths only as far
  as their `rst_n` pins.
- The partition's setup at 8.000 ns is +0.229 ns, on a MAC lane path whose
  weight and sample registers fan out to the partial products; the margin
  comes from the flow's 0.30 ns in hand before routing, not from the RTL.
- The spare islands draw 0.87 mW on the workload at 8.000 ns, against about
  0.45 mW in the plan; both energy goals hold. The figure attributes each
  clock leaf's power to its pins by count, which is an estimate.
- The thinnest hold margins at 8.000 ns are +0.062 ns in the top's
  sign-off (`scan_in[17]` into `u_register_port.addr_q[1]`, the first flop
  of its chain, fast corner), +0.071 ns in the partition's
  (`u_integrator.read_index_q[9]` into `u_power_ram0`) and +0.071 ns in the
  flat timing. The top's side of the `scan_in` hold budget keeps +0.096 ns.
  The least slew margin at a partition pin is +0.004 ns (`clk` at the fast
  corner).
- The partition's post-route repair added 345 cells, most for hold, where
  release 2.1's added 30; its routed layout keeps +0.122 ns of setup and
  +0.074 ns of hold on the flow's extraction (runs/37).
- The rtl check's second reading could not be forced: at patience 1 and 0.2
  the check cut its solver step at about 150 s and passed on its first
  reading, so that reading has not been run on the packed RTL (runs/25,
  section 3). Its first reading leaves 125 of 8,028 compare points of the
  partition on 20,000 random cycles (runs 33 and 35).
- The packed RTL with release 1.3's synthesis overflowed global route by
  154 tracks, where the same RTL with the new setting overflows by 1: the
  partition's routability moves far with small netlist changes (runs/25).
- The partition's clock gates also open while its reset is asserted, and
  its assertions are armed only after its first reset, in code that
  synthesis does not read. Both answer sign-off's gate-level runs, which
  start every register at random and apply an asynchronous reset only on an
  edge.
- The comparison with release 1.1 covers the partitions' pins, not their
  internal state, and the released copy takes the current partitions'
  `pw_ready`, so a slip that the handshake absorbs shows only until the
  two copies line up (test plan, section 8).
- The post-route repair margins (0.10 ns setup, 0.03 ns hold, 15% of a
  limit) come from comparing the flow's and sign-off's extraction on these
  layouts, not from a model of the difference.
- The hand-off read-back checks that each timing arc exists, not that both
  edges of it do.

The hand-off set is built by `make signoff` followed by `make handoff`,
into `build/handoff/` with a manifest of every file's checksum and the
commit; the integration notes list its files. Release 2.3's set was built
in run 38 from commit 29c78e4, with the views and budgets at 8.000 ns.

## Layout

The partition (1,539.84 x 869.40 um) holds its SRAMs in two columns whose
pin edges face the logic bands; its 126 pins lie on the north edge. The top
(3,165.12 x 1,931.58 um) stands the partitions in two rows facing a 140 um
spine, the north row mirrored, with a 40 um channel between west and east.
The specification, with its floorplan, clocking and budgets, is in `doc/`.

![rap_group after routing](doc/images/rap_group_routed.png)

*The routed partition of release 2.3, drawn by `make pictures` from run 37; the rows of read capture registers stand across the halo from each SRAM's pin edge, the middle band's spare islands at its mid-height and the pin-edge band's a tenth of its height above its floor.*

Release 2.0's metal-only change on its top is drawn in
`doc/images/rap_top_single_change.png` (run 31, commit 5b376a2).

The placed layouts of the same run are in `doc/images/rap_group_placed.png`
and `doc/images/rap_top_placed.png`.

## Building

The project needs the installed process kit (`$PDK_ROOT`, IHP SG13G2), the
open flow's platform files (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` holds every
generated file.

| Command | What it does |
|---|---|
| `make -j 3 ci` | The test command: sign-off's lock, design, bench, coverage, mutant and fault checks at both levels, the partition's flow through placement with its equivalence proof, the early sign-off of both placed levels, the floorplan and scan rules, the comparison of the partition's pins with release 1.1, the unit benches, and the reset check of the weight write's path at both levels with the netlists that it must refuse |
| `make unit-tests` | Every unit bench in `tests/unit/` (test plan, section 9); `make test-unit-pending-gate` shows the front-end bench refusing the partition's surviving mutant 108 |
| `make bench-source` | The patched copy of the bench, model and cases in `build/bench/src`, which both levels' sign-off runs read |
| `make reset-check` | Fails when a register on a weight write's path can be cleared by `rst_n` between clock edges, or an input of one that loads the write moves with it: in front of the partition's weight SRAM, and three register stages back from the partitions' configuration pins in the top, in each level's synthesized netlist; `make test-reset-check` shows it refusing four bad inputs at each level and release 2.1's top, synthesized from commit 72483c9 |
| `make place-rap_group place-rap_top` | Synthesis, floorplan, power grid, scan and placement of each level |
| `make final-rap_group final-rap_top` | Clock tree, routing, post-route repair, fill and GDS of each level; the repair stage (`make eco-<level>`) reports in `build/<level>/eco_report.txt` |
| `make compare` | Every bench run of both levels, with release 1.1's partition RTL beside each partition and compared at its pins on every clock edge (test plan, section 8); `make test-compare-slip` shows it refusing a one-cycle slip |
| `make checks` | Scan shift, four-state, flat timing, clock tree and strict antenna checks (`make test-checks` feeds them bad inputs) |
| `make checks-signoff-rc` | Flat timing and clock tree on the parasitics of the whole sign-off runs |
| `make signoff` | Every level to GDS, the sign-off of both levels and the own checks, with each step's wall time in `build/stage_times.txt` and the own checks' results in `build/own_checks.txt` (`make signoff THREADS=8` took 42 minutes in run 38; it runs one sign-off run or one own check at a time, each run on `SIGNOFF_CORES`, by default all cores) |
| `make spare-power` | The spare islands' power from sign-off's instance tables, in `build/spare_power.txt` |
| `make budgets-doc BUDGETS_DOC_FROM=build/budgets BUDGETS_DOC_RUN='run N'` | Writes `doc/budgets.rst` from a budgets folder and `doc/budgets_template.rst` |
| `make test-chain-end-check` | Shows the scan rules refusing a top chain that ends on a flop driving a partition pin |
| `make capture-paths-rap_group` | The worst setup into each SRAM's read capture registers and their distance from its pins, in `build/rap_group/capture_paths.txt` |
| `make band-utilization` | The placed utilization of the partition's two bands (`BAND_DEF=` another placed DEF) |
| `make check-feed-points` | Fails when the top's sign-off configurations name other feed points than its power grid stage writes (`scripts/feed_points.py` copies them in) |
| `make budgets` | The partition's port budgets measured on the routed top, both sides' slack, and every partition pin's load and slew against the partition's own; fails on a short budget on either side or an excess |
| `make handoff` | The hand-off set in `build/handoff/`, after `make signoff` |
| `make pictures` | The placed and routed layout pictures in `doc/images/` |
| `signoff run signoff/rap_group.toml` | The sign-off of a level (`rap_top.toml` for the top) |

`python3 model/rap_model.py cases` regenerates the testbench's cases in
`tests/cases/` from the reference model.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Design, rates, memories, clocking, floorplan, power grid, budgets |
| `doc/interface.rst` | Ports, registers, formats and the outcome of every shared-resource case |
| `doc/budgets.rst` | The partition's port budgets, derived from the routed top, with both sides' slack |
| `doc/integration.rst` | The hand-off set and what the chip must give the block |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `tb/test_plan.rst` | The testbench's runs and what each checks |
| `runs/README.rst` | The table of flow runs, with a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |
