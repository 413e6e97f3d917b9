<!-- ========================================================================
     README.md : what Rakaposhi-RAP is and where it stands
     ======================================================================== -->

# Rakaposhi-RAP

Rakaposhi-RAP is the range-azimuth processor of an HF backscatter sounder's
receiver. It takes one array element's 16-bit I/Q sample per beat from the
downconverter, forms 16 azimuth beams over 256 range gates, compresses each
pulse against a binary phase code of up to 16 chips, integrates power over
dwells of up to 256 pulses and sends the host DMA a 16-bit log-power map
with one clutter leading edge per beam. It is built in IHP SG13G2 at
117.5 MHz as a top level `rap_top` and four copies of the hardened partition
`rap_group`, with 20 SRAM macros. The RTL is frozen at commit 8bb51f9.

![rap_top after routing](doc/images/rap_top_routed.png)

**Status: signed off.** Both levels are routed to GDS and pass the
sign-off command in full, every mode and corner: `SIGNOFF PASS rap_group`
(28 checks) and `SIGNOFF PASS rap_top` (31 checks, its `levels` check
reading the partition's run, its `faults` check catching six planted review
faults). The runs were first made at commits 4f483fe and 4f479d9 (runs 07
and 08) and again at 94db463 with the planted faults (run 10), on the RTL
of commit 8bb51f9 and the layouts built from it. Nothing is pending. The project's
own checks (flat timing, clock tree, scan shift, four-state, and a stricter
antenna deck on the merged GDS) pass on the same layouts (run 09).

## Targets and results

Each figure names the run (see `runs/`) and the commit of its sources.
"Sign-off" figures come from the whole sign-off runs of the routed layouts;
"flat" figures from the project's own flat timing and clock tree scripts
(`make checks-signoff-rc`), which read both levels' netlists with the
parasitics that sign-off extracted. `make checks` runs them on the flow's
own extraction (run 09 gives both).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV) | 8.51 ns, setup slack >= 0 | rap_group +0.323 ns, rap_top +1.335 ns (sign-off); flat across both levels +0.322 ns on sign-off's extraction | 07, 08, 09; 8bb51f9 |
| Hold, fast corner | >= 0 | rap_group +0.026 ns, rap_top +0.091 ns (sign-off); flat +0.026 ns | 07, 08, 09; 8bb51f9 |
| Scan shift, 25 MHz | setup and hold >= 0 | rap_group +25.011 / +0.026 ns, rap_top +2.554 / +0.091 ns (sign-off, mode shift) | 07, 08; 8bb51f9 |
| Throughput | one vector every 32 cycles | 32 cycles per vector (bench workload; sign-off goal at most 32) | 08; 8bb51f9 |
| Broadcast latency | at most 4 cycles, equal for the four partitions | 4 cycles to each beamformer's operand register; equality at the partition pins asserted in every run | 08 (bench); 8bb51f9 |
| Clock insertion from clk | at most 5.1 ns | 3.172 ns slow, 1.379 ns fast, deepest of 10,333 sinks (flat, sign-off's extraction) | 09; 8bb51f9 |
| Clock skew, both levels | at most 0.7 ns | 0.182 ns slow, 0.102 ns fast (flat, sign-off's extraction) | 09; 8bb51f9 |
| Sample / map port budgets | 3.4 ns / 4.3 ns from the mean arrival | met in both modes (sign-off slack; worst top path map_ready +1.335 ns) | 08; 8bb51f9 |
| Static IR drop per rail | 1.5% per level, 3% across both | rap_group 0.058%, rap_top 0.180% with the partitions' power | 07, 08; 8bb51f9 |
| Power, workload, typical corner | none | rap_group 18.22 mW, rap_top 81.73 mW in all | 07, 08; 8bb51f9 |
| Partition start utilization | 52% | 51.5% at start, 61.7% placed (floorplan check) | 07 build; 8bb51f9 |
| Channel between partitions | at most 40 um | 39.84 um | 08 build; 8bb51f9 |
| Die area | none | rap_group 1,539.84 x 876.96 um = 1,350,378 um2; rap_top 3,165.12 x 1,946.70 um = 6,161,539 um2 | 07, 08; 8bb51f9 |
| Cells | 18,500 per partition, 12,000 top (estimates) | 18,076 and 7,606 logic cells at synthesis | 07, 08; 8bb51f9 |
| Coverage and mutants | sign-off's bars | rap_group 100% lines and branches, rap_top 99.72% / 99.78%; mutants 28 of 30 and 26 of 30 caught, each survivor explained in the test plan | 07, 08; 8bb51f9 |
| DRC, LVS, antennas | clean | clean at both levels (kit deck, 862 rules); strict antenna deck on the merged GDS: no marker | 07, 08, 09; 8bb51f9 |

## Layout

The partition (1,539.84 x 876.96 um) holds its SRAMs in two columns whose
pin edges face the logic bands; its 126 pins lie on the north edge. The top
(3,165.12 x 1,946.70 um) stands the partitions in two rows facing a 140 um
spine, the north row mirrored, with a 40 um channel between west and east.
The specification, with its floorplan, clocking and budgets, is in `doc/`.

![rap_group after routing](doc/images/rap_group_routed.png)

The placed layouts are in `doc/images/rap_group_placed.png` and
`doc/images/rap_top_placed.png`.

## Building

The project needs the installed process kit (`$PDK_ROOT`, IHP SG13G2), the
open flow's platform files (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` holds every
generated file.

| Command | What it does |
|---|---|
| `make -j 3 ci` | The test command: sign-off's lock, design, bench, coverage, mutant and fault checks at both levels, the partition's flow through placement with its equivalence proof, the early sign-off of both placed levels, and the floorplan and scan rules |
| `make place-rap_group place-rap_top` | Synthesis, floorplan, power grid, scan and placement of each level |
| `make final-rap_group final-rap_top` | Clock tree, routing, fill and GDS of each level |
| `make checks` | Scan shift, four-state, flat timing, clock tree and strict antenna checks (`make test-checks` feeds them bad inputs) |
| `make checks-signoff-rc` | Flat timing and clock tree on the parasitics of the whole sign-off runs |
| `make signoff` | Every level to GDS, the sign-off of both levels and the own checks |
| `make pictures` | The placed and routed layout pictures in `doc/images/` |
| `signoff run signoff/rap_group.toml` | The sign-off of a level (`rap_top.toml` for the top) |

`python3 model/rap_model.py cases` regenerates the testbench's cases in
`tests/cases/` from the reference model.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Design, rates, memories, clocking, floorplan, power grid, budgets |
| `doc/interface.rst` | Ports, registers, formats and the outcome of every shared-resource case |
| `doc/budgets.rst` | The partition's port budgets, derived from the top floorplan |
| `doc/design_review.rst` | Review findings, their fixes and the tests that cover them |
| `tb/test_plan.rst` | The testbench's runs and what each checks |
| `runs/README.rst` | The table of flow runs, with a record of each run that decided something |
| `tools/README.rst` | Tool versions and which tool runs each step |
