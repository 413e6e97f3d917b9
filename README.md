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
`rap_group`, with 20 SRAM macros. The RTL is not frozen yet.

![rap_top after placement](doc/images/rap_top_placed.png)

**Status: not signed off.** Both levels are routed to GDS. The
partition's first whole sign-off run failed only gate simulation (a bench
reset fault, since fixed), one structure allowance (since added), two
Metal1 spacing markers (since cleared by a keep-out ring, run 06) and the
record; no whole run of the top has been made yet. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names the run (see `runs/`) and the commit of its sources.
"Sign-off" figures come from the sign-off command's slack, electrical,
clocks, routing and antenna checks on the routed layouts; "flat" figures
from the project's own flat timing and clock tree scripts (`make checks`),
which read the flow's nominal extraction at both corners.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C, 5% OCV) | 8.51 ns, setup slack >= 0 | rap_group +0.323 ns, rap_top +1.335 ns (sign-off); flat across both levels +0.397 ns | 06, 45c7af6; 12e0616 |
| Hold, fast corner | >= 0 | rap_group +0.026 ns, rap_top +0.091 ns (sign-off); flat +0.052 ns | 06, 45c7af6; 12e0616 |
| Throughput | one vector every 32 cycles | 32 cycles per vector (bench workload) | bench, 12e0616 |
| Broadcast latency | at most 4 cycles, equal for the four partitions | 4 cycles to each beamformer's operand register; equality at the partition pins asserted in every run | bench |
| Clock insertion from clk | at most 5.1 ns | 3.027 ns slow, 1.309 ns fast, deepest of 10,333 sinks (flat) | 05, 12e0616 |
| Clock skew, both levels | at most 0.7 ns | 0.155 ns slow, 0.063 ns fast (flat) | 05, 12e0616 |
| Sample / map port budgets | 3.4 ns / 4.3 ns from the mean arrival | met (sign-off slack, both modes) | 05 |
| Partition start utilization | 52% | 51.5% | 02 |
| Channel between partitions | at most 40 um | 39.84 um | 03 |
| Static IR drop per rail | 3% across both levels (1.5% each) | rap_group 0.06% (first whole run, before run 06); rap_top 0.19% with each partition at 17.7 mW | 05 |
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
| `make -j 3 ci` | The test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition's flow through placement with its equivalence proof, the early sign-off of both placed levels, and the floorplan and scan rules |
| `make place-rap_group place-rap_top` | Synthesis, floorplan, power grid, scan and placement of each level |
| `make final-rap_group final-rap_top` | Clock tree, routing, fill and GDS of each level |
| `make checks` | Scan shift, four-state, flat timing and clock tree checks (`make test-checks` feeds them bad inputs) |
| `make signoff` | Every level to GDS, the sign-off of both levels and the own checks |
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
