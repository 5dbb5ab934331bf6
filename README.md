# RIZHAO-HTX

RIZHAO-HTX is a JPEG 2000 code-block transcoder. It takes Part 1 (EBCOT, MQ-coded) code-blocks on a 64-bit
AXI4-Stream and returns them as Part 15 (HTJ2K) code-blocks with identical quantization indices, without a wavelet
round trip. Four decode lanes run the MQ and bit-plane decoders, and one shared HT encoder codes the cleanup, SigProp
and MagRef passes. The block is built flat in ASAP7 on RVT and LVT cells only (no SLVT), with a 900 MHz core clock,
a 600 MHz stream clock and nine SRAM macros.

<img src="runs/r11_route.png" width="420" alt="routed rizhao_htx, run R11, router markers in red">

The picture shows the routed block of run R11: the eight lane SRAMs along the north and south edges, the lanes' logic
between them, the ingest, pass table, encoder and assembler in the central band, and in red the 16,781 violations
that two detailed-routing passes left, spread over every dense region.

## Status

The block is not signed off. The RTL is frozen at commit `2c9a6fa` (specification, section RTL freeze): it passes
every run of the top-level testbench, meets the lane throughput goal and meets both clocks after placement at the slow
corner without setup repair. For the first time the flow has run from global routing to a GDS and a whole `signoff
run` in both modes (run R11, on the netlist of commit `524df4c`): detailed routing ran two passes in 2 h 35 min
and left 16,781 violations, three fifths of them end-of-line rules on M2, where the reserve that global routing kept
is too small for the pin density. Fill, the final database with extraction and the GDS followed (core_clk −75.6 ps
and hold −7.1 ps at SS on the shorted wires' parasitics). In the whole sign-off run of that layout, 17 checks pass (size,
design, bench, structure, crossings, coverage, equivalence, grid, placement, mutants, macros, parasitics, corners,
exceptions, constraints, SDC and goals). Gate-level simulation, power and IR drop fail or cannot run on the signed
byte offset that the frozen RTL fixes, the RTL comparison on the stock synthesis steps that `6d87a44` replaces, DRC,
LVS and routing (29 of 32 rule items) on the unfinished routing, slack on hold repaired at SS only and a setup miss
of 76 ps into the ingest, electrical on the scan-enable tree's slew and two unbuffered ports, and clocks on 39 clock
pins over the slew limit at TT. The run ended `SIGNOFF FAIL` after 102 minutes, since its pending list did
not yet name these checks; each miss now stands in `signoff/pending` with its figure and cause, and the run's figures
are in `runs/signoff.csv`.

Two faults that only the sign-off command's netlist checks could see were found on the way and fixed. The ingest
and the assembler selected bytes with a signed offset that synthesis reads as X, so every record of the synthesized
netlist carried a wrong status (fixed in `2c9a6fa`, which is why the RTL is frozen there and not at `524df4c`). And the
stock synthesis steps renamed, re-encoded or merged 3,768 registers, so that the netlist could not be proved equal to
the RTL (fixed in the synthesis script of `6d87a44`). Both fixes were checked on netlists made in scratch clones; the
flow has not yet been run through routing with them.

The function figures come from the frozen RTL at commit `28bcfde` (`signoff run --only
lock,design,bench,coverage,mutants` on a clean clone, where the lock was not compared) and the placement, clock-tree and global-routing figures from run R14, a clean clone of `6d87a44` through `make global-route`.
The detailed-routing, GDS and sign-off figures come from run R11 (R09's global-routing database, scripts of
`b85da9a`), with the own checks on its final database.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Lane throughput | at least 450 MQ symbols per lane per 1,000 cycles | 455.5 (1,821.9 over four lanes) | workload run, steady-state window | met |
| Fill and drain of the workload | under 2% | 1.4% | workload run | met |
| Top-level bench | every run passes | 12 of 12 | `signoff run --only bench` | met |
| Bench run time | all runs under 40 s | 45 s | same | open |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | `signoff run --only coverage` | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff run --only mutants` | met |
| Model against OpenJPEG | sample for sample | 108 of 108 streams | `tests/check_openjpeg` | met |
| HT SigProp covers Part 1 SigProp | every sample | equal sets in 1,532 truncated blocks | model check, `--every-point` | met |
| Standard cells | about 50,000 | 139,852 synthesized, 143,849 placed, 161,524 with clock trees and 14,537 hold buffers | run R14 | open |
| Core clock at SS | 900 MHz, within 5% (−56 ps) after placement | +56.4 ps placed, without setup repair | run R14 | met |
| Fabric clock at SS | 600 MHz | +354.0 ps placed | run R14 | met |
| Timing after the clock trees | setup met at SS, hold at FF | after global routing core −15.8 ps (5 endpoints), fabric +143.5 ps; hold at FF −42.5 ps on 340 endpoints | run R14 | open |
| Utilization | 52% | 58.4% placed, 63.6% with clock trees | run R14 | open |
| Outline | 1.25 to 1 | 232.2 um by 185.76 um | floorplan check | met |
| Scan chains | 16, one on the fabric clock | 16 chains of 819 to 1,650 flops, 25,567 in all, each shifts through the routed netlist in 1,714 cycles | `make check-scan-shift`, run R11 | met |
| Clock trees | insertion at most 350 ps, skew at most 80 ps | core 608 ps and 87 ps at SS, 372 ps and 66 ps at FF; fabric 328 ps and 45 ps at SS; extracted parasitics | `make check-clock-tree`, run R11 | open |
| Global routing | no overflow | no overflow, 27% of the M2 to M7 resources | run R14 | met |
| Detailed routing, GDS, IR drop, DRC, LVS | per the specification | two routing passes of R09's database leave 16,781 violations, 60% on M2; GDS written; DRC 14 of 17 rule groups and LVS (937 shorts) fail; IR drop not computed (power needs the workload, which fails on the pre-freeze netlist) | run R11 | open |
| Gate-level simulation | every bench run on the synthesized and the final netlist | the synthesized netlist of the frozen RTL passes 12 of 12 runs from all four starts; every run failed before the fix of `2c9a6fa` | `signoff run --only bench,gatesim`, scratch clone | met on the synthesized netlist, final netlist open |
| Netlist equal to the RTL | every register proved | 25,684 of 25,684 with the synthesis of `6d87a44`, on the RTL before the freeze fix; 3,768 unmatched with the stock steps | `signoff run --only rtl`, scratch clone | open until run on the frozen RTL's layout |
| SLVT cells | none | none in the routed database or the GDS | `make check-vt-mix`, `make check-slvt-gds`, run R11 | met |
| Four-state reset | no unknown control output after reset | none in 3,212 sampled edges, on the synthesized netlist of R11 | `make check-four-state`, run R11 | met |
| Pins, keep-outs, macro orientation | as planned | pass | `check_floorplan.tcl` on the CI placement | met |
| CI test command | passes, in about 20 minutes | 9 of 9 steps passed in 25.5 minutes, from a clean clone of `868449a` with an empty `HOME`; 9 of 9 again on a clean clone of `bfbe07c` (`make test`, three sign-off cores beside other runs, so not timed) | `.ci/run` | met, time open |
| Constraints | no unconstrained endpoint, no unmatched name | sdc 21 of 21, constrained 19 of 19 | `signoff run --early` | met |

The misses are listed in `signoff/pending`. The block is one flat level, so no separate flat-timing script is needed.

### Known weaknesses

- Detailed routing of the flat block is the slowest stage by far: each pass takes over an hour at eleven threads, and
  two passes leave 16,781 violations, 60% of them on M2 and spread over every dense region (run R11). No pass count
  that would clear them fits a working session, so M2 must get more resource first.
- The scan-enable buffer tree drives groups of 24 flops and reaches 0.186 ns of slew at SS against 0.15 ns, and two
  inputs (core_rst_n, m_axis_tready) reach logic without a port buffer (run R11).
- The clock trees miss both targets, the core tree's insertion by about 250 ps at SS. The clock gates' clock pins sit
  early in the tree, which also shortens every path into a gate's enable. The core tree's 99 ps of skew is the likely
  driver of hold repair: 13,485 buffers at SS and FF still left 418 endpoints short at FF (run R12).
- Hold is repaired in the clock-tree stage only. The global-routing stage's hold repair was too slow to keep, and the
  flow has no repair after detailed routing yet.
- The chains are stitched by location before the trees are built, so neighbouring scan flops sit on different tree
  leaves. Of the 13,484 hold buffers of run R12, 11,558 end on scan inputs: a chain order that follows the tree's
  leaves is the largest single saving of cells left in the flow.
- CI runs no gate-level simulation. The signed byte offset fixed in `2c9a6fa` passed every RTL run under Verilator and
  was found only by `signoff run`'s gate-level simulation, which `make signoff` runs.
- The floorplan's scan flop swap also turns the first stage of the core reset synchronizer into a scan flop. The
  stitching stage turns it back and keeps it out of every chain, but the swap itself should leave it alone.
- The own clock tree check and the tree builder's latency report differ on the fabric skew (47 ps against 87 ps in
  run R07), and the difference is not yet explained.
- The reset of the clock-gated subband table's valid bits is covered by the top-level runs only: the ingest unit bench
  starts from zeroed flops.
- The control unit bench releases its reset on a falling clock edge, because a release on the rising edge reaches
  gated flops in the same edge under Verilator.
- The kit's `fakeram_256x64` model ORs written data into the word. The lane relies on plain writes, so the unit benches
  use a replacing model, as the sign-off command's own correction of that model does.
- The power grid's via cut pitches are not yet checked against the DRC deck, and the M7 to M8 connection has no cut
  pitch set.
- The reference model checks PTERM streams for decodability, not for predictable termination.
- Mutant survivors that a test could still reach, and one believed equivalent without proof, are listed in
  `tb/README.rst`.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, budgets, memories, clocks, resets, timing, throughput, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, packets, records, status codes, resets, arbitration outcomes |
| [doc/ht_encoding.rst](doc/ht_encoding.rst) | every free choice of the HT encoder, and the slot region sizes |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [flow/README.rst](flow/README.rst) | the implementation flow |
| [tb/README.rst](tb/README.rst) | the top-level testbench and its runs |
| [runs/](runs/README.rst) | run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs the
block off. It also needs OpenROAD, Yosys with `read_slang`, Verilator 5, Python 3 with NumPy, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and OpenJPEG's command-line tools (Debian package `libopenjp2-tools`, which
`.ci/run` installs) for the model's independent check.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, OpenJPEG check, case check, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the own checks' bad-input tests, and beside them the flow through global placement and legalization, `signoff run --early` and the floorplan check; ends with `N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan flop swap, floorplan, power grid and timing-driven placement under `build/flow/` |
| `make global-route` | scan stitching, clock trees with hold repair, and global routing after `make place` |
| `make views` | detailed routing, antennas, fill, final database, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | every stage and view, then the whole `signoff run` in both modes and the own checks |
| `make route-image` | picture of the routed block with the detailed router's markers |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT and Vt mix, clock trees, utilization and outline |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |

`build/` is a working folder. It may be a link to a cache folder, and every result in it is rebuilt from committed
files.
