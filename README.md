# RIZHAO-HTX

RIZHAO-HTX is a JPEG 2000 code-block transcoder. It takes Part 1 (EBCOT, MQ-coded) code-blocks on a 64-bit
AXI4-Stream and returns them as Part 15 (HTJ2K) code-blocks with identical quantization indices, without a wavelet
round trip. Four decode lanes run the MQ and bit-plane decoders, and one shared HT encoder codes the cleanup, SigProp
and MagRef passes. The block is closed flat in ASAP7 on RVT and LVT cells only (no SLVT), with a 900 MHz core clock,
a 600 MHz stream clock and nine SRAM macros.

STATUS_PICTURE

## Status

STATUS_TABLE

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | the plan: units, budgets, memories, clocks, resets, timing, throughput, floorplan |
| [doc/interface.rst](doc/interface.rst) | ports, packets, records, status codes, resets, arbitration outcomes |
| [doc/ht_encoding.rst](doc/ht_encoding.rst) | every free choice of the HT encoder, and the slot region sizes |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | run table and records of the runs that decided something |

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only a `SIGNOFF PASS` from it signs the
block off. It also needs OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus Verilog, Python 3 with NumPy, the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and OpenJPEG's command-line tools (Debian package
`libopenjp2-tools`) for the model's independent check.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, OpenJPEG check, case check, unit benches, `signoff run --only lock,design,bench,mutants`, the flow through global placement, `signoff run --early` and the floorplan check |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan flop swap, floorplan, power grid and placement under `build/flow/` |
| `make signoff-function` | `signoff run` of the function group on RTL |

`build/` is a working folder. It may be a link to a cache folder, and every result in it is rebuilt from committed
files.
