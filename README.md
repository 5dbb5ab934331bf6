# RIZHAO-HTX

RIZHAO-HTX is a JPEG 2000 code-block transcoder. It takes Part 1 (EBCOT, MQ-coded) code-blocks on a 64-bit
AXI4-Stream and returns them as Part 15 (HTJ2K) code-blocks with identical quantization indices, without a wavelet
round trip. Four decode lanes run the MQ and bit-plane decoders, and one shared HT encoder codes the cleanup, SigProp
and MagRef passes. The block is built flat in ASAP7 on RVT and LVT cells only (no SLVT), with a 900 MHz core clock,
a 600 MHz stream clock and nine SRAM macros.

<img src="runs/r36_route.png" width="420" alt="routed rizhao_htx, run R36, router markers in red">

The picture shows the block of run R36 in the 52% outline (the route image of `flow/scripts/route_image.py` on its
final database; RTL of `3477a6a`, the placement, clock trees and wires of run R34): the eight lane SRAMs along the
north and south edges, the lanes' logic between them, the ingest, pass table SRAM, encoder and assembler in the
central band, and in red the four violations that detailed routing left. Release 1.0's block of run R27 is in
`runs/r27_route.png`.

## Status

The block is not signed off. Release 1.0 is cut from run R27 (flow of `99eba9f`, RTL frozen at `2c9a6fa`) under the
release bars, on which open items fail (section Release 1.0). The RTL has changed once since the freeze, at
`3477a6a` (section RTL changes), so release 1.0's layout holds the RTL before that change.

The current layout of the changed RTL is run R36 (runs/r36_patches_kept.rst): the build of run R34 (an empty build
folder, flow of `3a3c689`, through detailed routing; runs/r34_hold_and_skew.rst) taken on from the ECO stage with
the flow of `dc0f7c5`. Its ECO stage reads hold as sign-off does (parasitics, constraints, parasitics), gives
the hold misses RVT twins on their paths, which change no wire, and keeps the router's patches by extracting in a
session of its own; the GDS writer holds the DEF reader's wires to the database's segments (R36: none missing).
The target table's layout
figures are R36's unless a row names another run.

R36's whole sign-off run (`signoff run -j 13 --record`, pending list of `802f69c`) ended `SIGNOFF OPEN` with
25 checks passing: function (design, bench, coverage, mutants, gate-level simulation, equivalence, RTL,
structure, crossings), placement, macros, grid, power (77.5 mW at TT), IR drop (1.12% on VDD, 1.09% on VSS), LVS (7 of 7),
parasitics, corners, slack (42 of 42: setup +34.5 ps at SS; hold +2.6 ps at FF, +16.5 ps at TT and +24.2 ps at SS,
in both modes), clocks (16 of 16; the core clock's port skew 41.2 ps against 55.6 ps), constraints, exceptions and
goals. Open on their rows in `signoff/pending`: routing (the four metal spacings of signal wires against the supply nets that detailed routing left, no short), drc (one M4.S.1 marker pair at one of them, in the 114 sampled windows) and electrical (30 signal pins over 0.15 ns of slew at SS, worst 232.1 ps; at TT and FF the input of the fabric clock's slew-cut buffer, 164 ps). It wrote `runs/signoff.csv`. Own checks on R36's final
database: scan shift, four-state, Vt mix and SLVT pass; the clock trees fail (core 484.9 ps and 134.4 ps at SS) and
utilization fails on the cell count (53.8%, 166,401 cells).

Against release run R27 (the RTL before the change), R36 meets hold at every corner and the clocks check as R27 did.
Two figures stay worse than R27's, both from the clock-tree stage, which R36 shares with R34: the core clock's
insertion at SS, 484.9 ps against 484.6 ps (skew 134.4 ps against 158.2 ps), and slew at TT and FF, where the input
of the fabric clock's slew-cut buffer reads 164 ps on a 152 um net from the west edge (R27: none; at SS R36 has 30
pins over against R27's 35). Each is a listed miss (`clock_tree`, `rizhao_htx:electrical` in `signoff/pending`).

The flow's clock stages have changed since R36, so R36's layout is not that of the current flow: the clock-tree
stage and each cut round of the global-routing stage put the far loads of any root net longer than 130 um behind a
repeater halfway to them (`6ac3c3d`; R36's slew miss at TT and FF was such a net, 152 um from the west edge), the
raise of early branches skips delay-buffer names in use (`b2a61dc`), and the clock nets are dont-touch during the
resizer's repairs of both stages (`d8688e7`), whose setup repair had put three RVT buffers on the core clock's
level-1 net in run R37. R37 (runs/r37_root_repeaters.rst) built the current RTL from an empty layout folder with
the first two; its global-routing stage took the fabric root net's repeater (152.5 um split into two of 76.2 um) and
then stopped, since its script was changed in the working tree while it ran (a rerun of that stage in a clone of its
own went through), so it has no routed block. Run R38 goes on from R37's stitched database with the flow of `d8688e7`, in a clone of
that commit (after its clock-tree stage: latest core sink 491.1 ps at SS on placement parasitics, against R37's 509.1 ps). Its global-routing stage ended
(no overflow, setup +30.0 ps, hold −0.2 ps on one endpoint) with the fabric root net's repeater, but its
latest core sink there is 527.0 ps at SS against R34's 505.1 ps, so the core clock's insertion is not expected to
come under release run R27's 484.6 ps: the tree builder's delay chain ahead of the ingest entry gates runs away from
its load, and the cut rounds moved two of its buffers further out (runs/r37_root_repeaters.rst); with the
chains placed on their lines (a probe), an SRAM clock pin behind the ungated tree's delay buffers is the latest
core sink at 491.6 ps on placement parasitics, so the builder's balance sets the insertion. R38's detailed
routing was running at the commit that added this sentence. Until a layout of the current flow is signed off, the
layout figures here are R36's.

The bench has changed once since R36, at `c9e476f`, with no change to the RTL or the flow: the reload run now sends
the `visits` set after the reload set, one packet at a time, and bounds the cost of a MagRef pass by the latencies
of pairs of sparse blocks cut after the SigProp and after the MagRef pass of one plane (tb/README.rst, section Timed
pairs). It catches a MagRef pass that visits columns without a significance bit, which changes no record. R36's
sign-off ran the bench before that change. On `c9e476f`, `make signoff-function` passes (bench 16 of 16, coverage
and mutants as in R36), and `signoff run --only gatesim` passes all 12 runs on the synthesized netlist (synthesis of
this commit, four starts each) and fails its final-netlist item, since R36's final database is not on this machine;
the final netlist has not been simulated with the new run.

### RTL changes since the freeze

| Commit | Change | Reason |
|---|---|---|
| `3477a6a` | The assembler sends, at each record boundary, the record that became ready first (an encoder record on a tie): bypass records that stood in the ingest's bypass register or the bypass queue before the pending encoder record rose go first. | Error and empty records waited behind every later data record while the encoder had work (bench run `+test=zeropass +set=order +then=zeropass` fails on `2c9a6fa`: record 0x010b left before record 0x010a). |
| `3477a6a` | The bit packer's `no_overflow` assertion bounds the bits kept after a word emitted in the same cycle. | It fired on legal blocks in the VLC packer (bench run `+test=large +then=packer` and `tests/unit/packer` fail on `2c9a6fa`); a real overflow with the grant withheld still fires it. |

The clock trees miss both caps (`clock_tree` in `signoff/pending`): on R36's routed block, extracted, with the
constraints' derates, the core clock reads 484.9 ps of insertion and 134.4 ps of skew at SS. Three forms were tried
(runs/r22_clock_tree_attempts.rst), and the flow keeps the first. What limits all three is depth: the deepest core
sinks sit behind two gates about 230 um from the south clock pin, the encoder gate drives 108 nested gates and each
lane gate 24 where the specification's budget assumes four, and at 30 to 45 ps per stage at SS no form comes below
nine stages. `make clock-probe CLOCK_FORM=...` rebuilds each form.

The placed cell count misses the required 50,000 by more than three times (`cell_count` in `signoff/pending`); the
utilization check judges it against that figure and fails on it. The 40 s bench-time aim is withdrawn.

Earlier runs, and what each decided, are in the run table (runs/README.rst) and the run records. The function
figures below come from R36's sign-off run (RTL of `3477a6a`), except where a row names the function run of `c9e476f`
(`make signoff-function`, RTL of `3477a6a`, the bench with the timed pairs).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Lane throughput | at least 450 MQ symbols per lane per 1,000 cycles | 455.5 (1,821.9 over four lanes) | workload run, steady-state window | met |
| Fill and drain of the workload | under 2% | 1.4% | workload run | met |
| Top-level bench | every run passes | 16 of 16 items (RTL of `3477a6a`); in the reload run's timed pairs the MagRef passes add 26 to 45 cycles against bounds of 98 to 114 | function run of `c9e476f` (R36: 16 of 16 before the timed pairs) | met |
| Bench run time | aim of 40 s withdrawn | 41 s for the 12 runs at 12 jobs with nothing else running (function run of `c9e476f`); 77 s at 13 jobs beside the other checks (R33) | `make signoff-function`; `signoff run` of run R33 | no longer a target |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | function run of `c9e476f` (R36: the same) | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | function run of `c9e476f` (R36: the same) | met |
| Model against OpenJPEG | sample for sample | 108 of 108 streams | `tests/check_openjpeg` | met |
| HT SigProp covers Part 1 SigProp | every sample | equal sets in 1,532 truncated blocks | model check, `--every-point` | met |
| Standard cells | about 50,000 as placed, plus nine SRAM macros | 166,401 placed (R36's final database; 139,806 at synthesis), the lanes and the encoder holding far more state than planned, plus about 26,000 buffers and delay cells from placement, scan, the clock trees and hold repair; the sign-off size bar of 1.5 x 100,000 holds the synthesized netlist | `make check-utilization`, run R36 | missed (`cell_count` in `signoff/pending`) |
| Core clock at SS | 900 MHz, within 5% (−56 ps) after placement | +76.0 ps placed in the 52% outline with the placer's late-round buffers kept, 145,227 cells (clean build R21) | run R21 | met at placement |
| Fabric clock at SS | 600 MHz | +354.0 ps placed | run R14 | met |
| Timing after the clock trees | setup met at SS, hold at FF | setup met at every corner (+34.5 ps at SS); hold met at every corner in both modes (+2.6 ps at FF, +16.5 ps at TT, +24.2 ps at SS) | `signoff run` of run R36 | met |
| Utilization | 52% (the own check allows ± 2 points) | 53.8% on R36's final database (outline 1.245 to 1) | `make check-utilization`, run R36 | met (the check fails on the cell count) |
| Outline | 1.25 to 1, die 52,500 to 56,900 um² | core 256.5 um by 205.2 um, die 260.82 um by 209.52 um (54,647 um²) | floorplan of run R19 | met |
| Scan chains | 16, one on the fabric clock | 16 chains of 821 to 1,667 flops, 25,823 in all, each shifts through the routed netlist in 1,731 cycles | `make check-scan-shift`, run R36 | met |
| Clock trees | insertion at most 350 ps, skew at most 80 ps | three attempts miss. Attempt 1 on R36's routed block (R34's trees), extracted, with the constraints' derates: core 484.9 ps and 134.4 ps at SS, 380.8 ps and 109.4 ps at TT, 323.3 ps and 99.7 ps at FF; fabric 258.2 ps and 106.1 ps at SS, 180.9 ps and 83.6 ps at FF (release run R27: core 484.6 ps and 158.2 ps at SS). Attempts 2 and 3 before routing on R21's placement: 495.1 and 535.0 ps for the latest core sink against attempt 1's 487.1 ps | `make check-clock-tree` (R36), `make clock-probe` (R22) | open after three attempts |
| Global routing | no overflow | no overflow in any of R34's routes, 30.58% of the M2 to M7 resources at the last (R36 keeps R34's routes) | run R34 | met |
| Detailed routing, GDS, IR drop, DRC, LVS | per the specification | 4 router violations (metal spacings against the supply nets, no short) after eight passes and three closing passes (R34's wires; R27: 6); DRC: one M4.S.1 marker pair at one of them in 114 sampled windows; LVS 7 of 7; IR drop 1.12%; grid and power pass | `signoff run` of run R36 | open (routing, DRC) |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN` (R36, plain run): 25 checks pass; routing, drc and electrical open on their rows; release 1.0's release run (R27) `SIGNOFF FAIL` | `signoff run` of run R36 | open |
| Gate-level simulation | every bench run on the synthesized and the final netlist | R36: 24 of 24 items pass on both netlists, before the timed pairs; `c9e476f`: the 12 runs pass on the synthesized netlist, the final netlist not simulated (no final database on this machine) | `signoff run` of run R36; `signoff run --only gatesim` on `c9e476f` | met in R36; open for the final netlist with the timed pairs |
| Netlist equal to the RTL | every register proved | every register of the routed netlist matched and proved (6 of 6 items) | `signoff run` of run R36 | met |
| SLVT cells | none | none in R36's final database (RVT 13,569.6 um², LVT 32,300.5 um²) or its GDS | `make check-vt-mix`, `make check-slvt-gds`, run R36 | met |
| Four-state reset | no unknown control output after reset | none in 767 sampled edges, with the two configuration packets and four code-block packets of the directed set sent and their 4 records out, on R36's synthesized netlist (RTL of `3477a6a`, synthesis of run R34); the check fails when no record comes out | `make check-four-state`, run R36 | met |
| Pins, keep-outs, macro orientation | as planned | pass | `check_floorplan.tcl` on the CI placement | met |
| CI test command | passes, in about 20 minutes | 9 of 9 steps passed in 952 s from a clean clone of `6ac3c3d` with an empty `HOME`, package installation included (the later commits change the clock stages of the flow and documents, which CI does not run) | `.ci/run` | met |
| Constraints | no unconstrained endpoint, no unmatched name | sdc 21 of 21, constrained 19 of 19 | `signoff run --early` | met |

The misses are listed in `signoff/pending`. The block is one flat level, so no separate flat-timing script is needed.

### Known weaknesses

- The synthesis stamp hashes `design.json` whole, so a change to the bench's plusargs alone sends `make` back to
  synthesis and the whole layout (seen on run R33's build after its start).
- When the ECO stage's reroute of delay cells is stopped, the cells are lost with it: the stage keeps the routed
  block with its twins alone (LVT for slew, RVT for hold), which need no routing, so a hold miss that the twins
  could not take stands. In R35 and R36 the twins took every endpoint, and no delay cell was needed.
- The final stage's own report reads SS alone, so its hold figure is not the FF one (R36: +24.2 ps at SS against
  sign-off's +2.6 ps at FF). The ECO stage's read at SS and FF equals sign-off's (R35 and R36: the same worst
  endpoint at +2.6 ps).
- Detailed routing leaves 4 violations after its eight passes and three closing passes (run R34, whose wires R36
  keeps; R27: 6): metal spacings of signal wires against the supply nets, three on M3 and one on M4, no short. One
  of them is the M4.S.1 marker that drc finds. The closing passes took seconds each; a reroute of the violations'
  nets has not been run to the end.
- DRC samples 114 of the die's 567 windows, so other draws may find markers that this one does not.
- The flow's DRC deck, which sign-off runs, flags a V1 whose M2 reaches exactly 5 nm beyond it (its V1.M2.EN.2 term
  shrinks the 5 nm strip by 2.5 nm a side, and V1.S.3 takes such a V1 as having no end cap), though the rules'
  descriptions allow 5 nm. With the router's minimum-area patches in place no M2 pad is that small (R36: no such
  marker); without them (R35) the deck flagged every bare VIA12 on VIA23 stack.
- R36 is not a build from an empty folder: its stages up to detailed routing are run R34's (flow of `3a3c689`), and
  the stages from the ECO stage on are the flow of `dc0f7c5`. The flow of this commit has not been run to the
  views (about 6 hours on this machine from an empty build folder, then about 1 h 40 min of sign-off); R37 and R38
  (its floorplan, placement and stitch) are the builds of it so far, so equal figures from such a build are not
  shown.
- A stage reads its script as it runs: R37's global-routing stage stopped on a fragment of its script when the
  script was changed in the working tree 87 minutes in. Runs are therefore started from a clone of their commit;
  the flow does not guard against it.
- Every router session of the ECO stage on a routed block with changed cells has collapsed early in its first pass
  (runs R24, R26, R28, R30, R31, R33, R34: up to 2.2 million violations at 30%), and the stage stops such a run and
  keeps the block with its twins (a 2.5-hour limit and a divergence stop in `flow/scripts/eco_run.sh`). Until R36
  the stage routed a block that it had extracted in the same session, which drops the router's patches, so the
  router met the whole die's patches missing; whether that caused the collapses has not been tested.
- The cut of slow clock nets moves the slow net up the tree: each copy hangs on the driver's input net, so in run
  R27 the third round ended at the root (`clknet_0_core_clk` at 243.5 ps), which is now cut with both buffers beside
  the pin. A root net longer than 130 um now takes a repeater halfway to its far loads in the clock-tree stage and
  after each cut round (run R37: the fabric root net at 152.5 um); a net below the root with long wires still gets
  only the cut, and no layout with the repeaters has been extracted or signed off yet.
- A root net within the 130 um reach keeps its wire: R37's fabric root delay net (`delaynet_0_fabric_clk`, 117.7 um,
  one load) read 120.1 ps of slew at SS on the global routes, at the cut threshold; the cut leaves a net with one
  load, so only its extracted figure will show whether it holds 150 ps at every corner.
- Sign-off finds 30 signal pins over 0.15 ns of slew at SS on R36 (release run R27: 35; worst 232.1 ps on a
  lane 1 gate input driven by an LVT O2A1O1Ixp5), and at TT and FF the input of the fabric clock's slew-cut buffer
  at 164 ps, on a clock net that runs 152 um from a `BUFx24` at the west edge (R27: none). The worst signal nets are
  routed 2 to 4 times their bounding box around the lanes' congestion, and their global routes already take the
  detours, so a repair at global routing that reads the final global routes is the next step. After routing the
  ECO stage can fix only what an LVT twin fixes (R36: 5 twins, 34 pins to 30 on its read).
- The global-routing stage took 133 minutes in run R34 on a slower machine (R27: 75, R26: 107, R25: 37). A stack sample of its `repair_design`
  shows each new repeater's net routed again at once by the global router's incremental update, single-threaded,
  so the stage's time follows the number of nets that its repairs change. Repairing slew on placement parasitics before the first route takes
  only a tenth of those repairs off it (R34 probe: 16 violations against 156).
- R23's routing stage database was put back by hand from a copy after its ECO part failed (the routing part of the
  script unchanged), the one step of that run that `make` did not do.
- CI's flow steps run at four threads beside the sign-off function checks at eight, on fifteen cores.
- Most hold buffers sit on scan inputs even with the chains ordered by clock arrival (12,205 in run R16), since a
  single clock-to-output delay does not cover the hold time, the 10 ps hold uncertainty and the repair margin.
- On run R38's tree database the latest core sinks (about 491 ps at SS on placement parasitics) sit behind six or
  eight of the tree builder's delay buffers shared with sinks 45 to 66 ps earlier, 53 ps after the latest sink with
  no delay buffer on its path (438.1 ps); the trim cannot take such shared delay off, and no step moves it onto the
  early sub-branches (runs/r37_root_repeaters.rst).
- The clock trees miss both targets after three attempts (runs R19, R20, R22). The nested gating of the encoder (108
  second-level gates under one gate) and of the lanes (24 each) sets the depth; a change to it in the RTL, with the
  tree reports as its reason, is the lever that remains.
- The cut of slow clock nets, the SRAM clock buffers and the leaf-cut fix (`a9d2ffb`, `e413a87`) change the trees'
  latencies by a few ps where they act, after the hold repair of the clock-tree stage has run; R15's electrical and
  clocks misses, and R23's electrical miss, stand until a routed block with them is signed off.
- CI runs no gate-level simulation. The signed byte offset fixed in `2c9a6fa` passed every RTL run under Verilator and
  was found only by `signoff run`'s gate-level simulation, which `make signoff` runs.
- The flow's own clock report of each stage loads SS and FF together, so its earliest sink is read at FF and its
  latest at SS; that, and another database, is why it disagreed with the own clock-tree check in R07. The check reads
  one corner and must agree with the timer's report in the same session.
- The reset of the clock-gated subband table's valid bits is covered by the top-level runs only: the ingest unit bench
  starts from zeroed flops.
- The control unit bench releases its reset on a falling clock edge, because a release on the rising edge reaches
  gated flops in the same edge under Verilator.
- The kit's `fakeram_256x64` model ORs written data into the word. The lane relies on plain writes, so the unit benches
  use a replacing model, as the sign-off command's own correction of that model does.
- The power grid's via cut pitches are set from the DRC deck's spacing rules (V6 and V7 at 0.078 um, V8 at
  0.114 um); on R36's GDS the deck found no V6 to V8 spacing marker in its 114 sampled windows.
- The reference model checks PTERM streams for decodability, not for predictable termination.
- Mutant survivors that a test could still reach, and one believed equivalent without proof, are listed in
  `tb/README.rst`.
- Only the MagRef pass's column visits are timed at the ports (the reload run's timed pairs). The SigProp pass's and
  the cleanup pass's visits, which the significance and full maps bound, also show in time alone, and no run bounds
  them; a fault there that keeps the records exact is caught only if it lowers the workload figure, which the
  sign-off's goals check judges and CI does not run.
- The timed pairs are 32x32 blocks, where a pass over every column adds about 250 cycles against margins of 65 to 72
  cycles. A fault that added visits only in narrow or short blocks, or fewer than about 65 in a pass, would pass
  them.

## Release 1.0

Release 1.0 is the block that run R27 built with the flow of commit `99eba9f` from the frozen RTL (`2c9a6fa`), and
its release run is `signoff run --release` on that build (runs/r27_release.rst). The block is not signed off: the
release bars fail every open item.

- Verdict: `SIGNOFF FAIL` (release run R27): 25 checks pass; routing, LVS and electrical fail on open items, and
  slack fails only because its pending row was still listed (timing passes at every corner; the row is removed).
- Closed in the release run: function (design, bench, coverage, mutants, gate-level simulation, equivalence, RTL,
  structure, crossings), placement, macros, grid, power (77.5 mW at TT), IR drop (1.12% on VDD, 1.09% on VSS), DRC,
  parasitics, corners, clocks, constraints, exceptions, goals (die 54,647 um²), the record (within tolerance of
  R26's), and timing at every corner in both modes (setup +45.1 ps at SS, hold +6.3 ps at FF).
- Open: LVS (two M3 shorts against power via stacks), electrical (35 signal pins over 0.15 ns of slew at SS), the
  router's 6 violations, and the own clock-tree check (insertion and skew over their caps at SS, skew at FF), each
  with its row in `signoff/pending` at the release.
- Hand-off views: as listed below, built by `make signoff` or `make views` from a clean checkout of the release
  commit; the integration notes (doc/integration.rst) now give the clock insertion of run R36, the layout of the
  changed RTL (release run R27 read 484.6 ps of core insertion at SS on the same report).
- Reproduction: `make signoff` and then `make release` on a clean clone of the release commit rebuild the block and
  both runs; a second build of the release commit has not been made, so equal figures within the record tolerance
  are not shown.

## Hand-off views

`make signoff` builds every view from a clean checkout before it runs the sign-off; each can also be made alone.
Paths are under `build/flow/` unless given in full.

| View | Make target | Path |
|---|---|---|
| GDS (standard cells merged from the kit; the SRAM macros stay abstract) | `make gds` | `final/rizhao_htx.gds` |
| LEF abstract with pins, obstructions and the M8/M9 grid | `make lef` | `views/rizhao_htx.lef` |
| Liberty timing models at SS, TT and FF (func mode) | `make liberty` | `views/rizhao_htx_ss.lib`, `_tt.lib`, `_ff.lib` |
| Routed netlist (without fill and taps) | `make netlist` | `final/rizhao_htx.v` |
| SPEF of the routed block | `make spef` | `final/rizhao_htx.spef` |
| SDC of each mode | `make sdc` | `views/rizhao_htx.func.sdc`, `views/rizhao_htx.shift.sdc` |
| Cell lists (RVT and LVT only, SLVT refused) | `make setup` | `setup/cells.tcl`, from `flow/scripts/cell_lists.tcl` |
| Vt mix, clock-tree and SLVT reports | `make own-checks` | `build/checks/vt_mix.rpt`, `build/checks/clock_tree_SS.rpt` (and `_TT`, `_FF`), `build/checks/slvt-gds.log` |
| Clock insertion per corner for the chip's clock budget | `make clock-latency` | `build/checks/clock_latency_*.rpt` |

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
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout with its Python module (the GDS writer, the route image and the
SLVT check), and OpenJPEG's command-line tools (Debian package `libopenjp2-tools`, which
`.ci/run` installs) for the model's independent check.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, OpenJPEG check, case check, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the own checks' bad-input tests and the ECO guard's test (`tests/flow/eco_run_test.sh`), and beside them the flow through global placement and legalization, `signoff run --early` and the floorplan check; ends with `N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan flop swap, floorplan, power grid and timing-driven placement under `build/flow/` |
| `make global-route` | scan stitching, clock trees with hold repair, and global routing after `make place` |
| `make views` | detailed routing, antennas, fill, final database, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make eco` | slew and hold on the extracted routed block: LVT twins for slew, RVT twins on hold paths, then delay cells in front of the endpoints still under 2 ps with only the changed nets routed again (up to 400 cells, within 2.5 hours; otherwise the routed block is kept with its twins, see Known weaknesses) |
| `make signoff` | every stage and view, then the whole `signoff run` in both modes and the own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | every stage and view, then `signoff run --release` (the release bars: an open item fails) into `build/signoff/release`; the record of `runs/signoff.csv` comes from a plain `make signoff SIGNOFF_FLAGS=--record`, since signoff refuses both flags in one run |
| `make route-image` | picture of the routed block with the detailed router's markers |
| `make clock-latency` | clock arrival at every sink, at the stream port registers and at the scan chain ends, per corner, for the integration notes |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT and Vt mix, clock trees, utilization and outline |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |

`build/` is a working folder. It may be a link to a cache folder, and every result in it is rebuilt from committed
files.
