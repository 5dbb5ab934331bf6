# RIZHAO-HTX

RIZHAO-HTX is a JPEG 2000 code-block transcoder. It takes Part 1 (EBCOT, MQ-coded) code-blocks on a 64-bit
AXI4-Stream and returns them as Part 15 (HTJ2K) code-blocks with identical quantization indices, without a wavelet
round trip. Four decode lanes run the MQ and bit-plane decoders, and one shared HT encoder codes the cleanup, SigProp
and MagRef passes. The block is built flat in ASAP7 on RVT and LVT cells only (no SLVT), with a 900 MHz core clock,
a 600 MHz stream clock and nine SRAM macros.

<img src="runs/r04_place.png" width="420" alt="placed rizhao_htx, run R04">

The picture shows the placement of run R04: the eight lane SRAMs along the north and south edges, each lane's logic
between its byte buffer and its coefficient buffer, and the ingest, pass table, encoder and assembler in the central
band.

## Status

The block is not signed off. The RTL is complete at full size and passes every run of the top-level testbench, and
the reference model matches OpenJPEG on every stream tried. The flow reaches a placed database. The cell count is more
than twice the requirement, the lanes are 1% short of the throughput goal, and the placed timing misses the core clock.
Scan stitching, clock trees, routing, GDS and a whole `signoff run` are not done yet.

The figures below come from commit `b325e4a` (RTL of `25b3aaa`), run from a clean clone with the CI command (run
R03), apart from the rows that name another run. R04 placed the same netlist in the same clone: the re-pipelined
lanes meet both clocks before placement, but they are about 2.9 times the planned area, spread along their macros,
and lose 935 ps to wires. In R03 the unit benches failed on a Makefile fault of the clean checkout, fixed in the following commit;
`make unit` then passed in the same clone.

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Lane throughput | at least 450 MQ symbols per lane per 1,000 cycles | 445.3 (1,781.2 over four lanes) | workload run, steady-state window | open |
| Fill and drain of the workload | under 2% | 1.39% | workload run | met |
| Top-level bench | every run passes | 12 of 12 | `signoff run --only lock,design,bench,mutants` | met |
| Bench run time | all runs under 40 s | 53 s | same | open |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 16 of 20 | same | met |
| Model against OpenJPEG | sample for sample | 108 of 108 streams | `tests/check_openjpeg` | met |
| HT SigProp covers Part 1 SigProp | every sample | equal sets in 1,532 truncated blocks | model check, `--every-point` | met |
| Standard cells | about 50,000 | 117,099 synthesized | `make synth` | open |
| Core clock at SS | 900 MHz, within 5% (−56 ps) after placement | −864 ps placed, before setup repair; +71 ps before placement | runs R04, R03 | open |
| Fabric clock at SS | 600 MHz | +91 ps placed | run R04 | met |
| Utilization | 52% | 54.9% placed, without setup repair | run R04 | open |
| Outline | 1.25 to 1 | 232.2 um by 185.76 um | floorplan check | met |
| Pins, keep-outs, macro orientation | as planned | pass | `check_floorplan.tcl` on the CI placement | met |
| Constraints | no unconstrained endpoint, no unmatched name | sdc 21 of 21, constrained 19 of 19 | `signoff run --early` | met |
| SLVT cells | none | none read, none placed | cell lists and stage reports | met |
| Clock trees, routing, IR drop, DRC, LVS | per the specification | not run yet | | open |

The lane's own unit bench reaches 451.8 symbols per 1,000 cycles on the workload's blocks. In the top level the
figure is 445.3, because stripe changes in SigProp passes still cost about nine cycles each (specification, section
on throughput). The misses are listed in `signoff/pending`.

### Known weaknesses

- The scan chains are not stitched, and no clock tree, routing, GDS or whole `signoff run` exists yet.
- The reset of the clock-gated subband table's valid bits is covered by the top-level runs only: the ingest unit bench
  starts from zeroed flops.
- The control unit bench releases its reset on a falling clock edge, because a release on the rising edge reaches
  gated flops in the same edge under Verilator.
- The kit's `fakeram_256x64` model ORs written data into the word. The lane relies on plain writes, so the unit benches
  use a replacing model, as the sign-off command's own correction of that model does.
- The power grid's via cut pitches are not yet checked against the DRC deck, and the M7 to M8 connection has no cut
  pitch set.
- The reference model checks PTERM streams for decodability, not for predictable termination.
- Mutant survivors that a test could still reach are listed in `tb/README.rst`.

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
| `make test` | the test command of CI: model tests, OpenJPEG check, case check, unit benches, `signoff run --only lock,design,bench,mutants`, and beside them the flow through global placement and legalization, `signoff run --early` and the floorplan check; ends with `N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan flop swap, floorplan, power grid and timing-driven placement under `build/flow/` |
| `make signoff-function` | `signoff run` of lock, design, bench and mutants |

`build/` is a working folder. It may be a link to a cache folder, and every result in it is rebuilt from committed
files.
