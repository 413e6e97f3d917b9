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
`rap_group`, with 20 SRAM macros.

![rap_top after placement](doc/images/rap_top_placed.png)

**Status: not signed off.** Both levels are placed; the partition is routed
to GDS; the top's clock tree and routing and the whole sign-off runs are
still to come. Open items stand in `signoff/pending`.

## Targets and results

Each figure names the run (see `runs/`) and the commit of its sources.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV) | 8.51 ns, WNS >= 0 | rap_group routed: setup +0.089 ns (sign-off slack check); rap_top placed: +1.960 ns, ideal clocks | 04, 37df4b3; 03, e581f1a |
| Hold, fast corner | >= 0 | rap_group routed: +0.034 ns (sign-off slack check) | 04, 37df4b3 |
| Throughput | one vector every 32 cycles | 32.0 cycles per vector (bench workload) | bench, 00e9a14 |
| Broadcast latency | at most 4 cycles, equal for the four partitions | 4 cycles to each beamformer's operand register; equality at the partition pins asserted in every run | bench, 00e9a14 |
| Clock insertion from clk | at most 5.1 ns | partition alone: 1.25 ns; top tree not built | 04 |
| Clock skew, both levels | at most 0.7 ns | partition alone: 0.22 ns; top tree not built | 04 |
| Sample / map port budgets | 3.4 ns / 4.3 ns from the mean arrival | constrained; met at placement | 03 |
| Partition start utilization | 52% | 51.5% | 02, 830fc3d |
| Channel between partitions | at most 40 um | 39.84 um | 03, 264748d |
| Static IR drop per rail | 3% across both levels (1.5% each) | not yet run | - |
| Cells | 18,500 per partition, 12,000 top (estimates) | 18,119 and 7,620 logic cells at synthesis | 01 |

## Layout

The partition (1,539.84 x 876.96 um) holds its SRAMs in two columns whose
pin edges face the logic bands; its 125 pins lie on the north edge. The top
(3,165.12 x 1,924.02 um) stands the partitions in two rows facing a 140 um
spine, the north row mirrored, with a 40 um channel between west and east.
The specification, with its floorplan, clocking and budgets, is in `doc/`.

## Building

The project needs the installed process kit (`$PDK_ROOT`, IHP SG13G2), the
open flow's platform files (`$FLOW_HOME`), OpenROAD, KLayout, Verilator, the
sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`. `build/` holds every
generated file.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench and mutant checks at both levels, the partition's flow through placement with its equivalence proof, the early sign-off of both placed levels, and the floorplan and scan rules |
| `make place-rap_group place-rap_top` | Synthesis, floorplan, power grid, scan and placement of each level |
| `make final-rap_group` | Clock tree, routing, fill and GDS of the partition |
| `make pictures` | The layout pictures in `doc/images/` |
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
