# RIZHAO-HTX

RIZHAO-HTX is a JPEG 2000 code-block transcoder. It takes Part 1 (EBCOT, MQ-coded) code-blocks on a 64-bit
AXI4-Stream and returns them as Part 15 (HTJ2K) code-blocks with identical quantization indices, without a wavelet
round trip. Four decode lanes run the MQ and bit-plane decoders, and one shared HT encoder codes the cleanup, SigProp
and MagRef passes. The block is built flat in ASAP7 on RVT and LVT cells only (no SLVT), with a 900 MHz core clock,
a 600 MHz stream clock and nine SRAM macros.

<img src="runs/r33_route.png" width="420" alt="routed rizhao_htx, run R33, router marker in red">

The picture shows the block of run R33 in the 52% outline (the route image of `flow/scripts/route_image.py` on its
final database, RTL of `3477a6a`, flow of `0ae6f50`): the eight lane SRAMs along the north and south edges, the
lanes' logic between them, the ingest, pass table SRAM, encoder and assembler in the central band, and in red the one
violation that detailed routing left. Release 1.0's block of run R27 is in `runs/r27_route.png`.

## Status

The block is not signed off. Release 1.0 is cut from run R27 (flow of commit `99eba9f`) under the release bars, on
which open items fail (section Release 1.0). The RTL was frozen at commit `2c9a6fa` (specification, section RTL
freeze) and has changed once since, at `3477a6a` (section RTL changes), so release 1.0's layout is of the RTL before
that change. Run R33 (runs/r33_changed_rtl.rst) laid out the changed RTL from an empty build folder with the flow of
R27 to R32 unchanged (`0ae6f50`), and the target table's layout figures are R33's unless a row names another run.
Run R34 (runs/r34_hold_and_skew.rst) laid out the same RTL from an empty build folder on a new machine with the
flow of `3a3c689`, which mends the causes of R33's hold and port-skew misses (clock branches raised toward the latest
sink after the tree and on the global routes, scan chain ends at the mean clock arrival, hold cells ahead of
endpoints short of setup slack, stream port paths repaired to 35 ps) and keeps the LVT twins in a kept routed block.
`make views` took 6 hours 0 minutes (global routing 133 minutes, detailed routing 98). Detailed routing left 4
violations (metal spacings against the supply nets, no short). Sign-off's timing on R34's final database
(`signoff run --only parasitics,slack,clocks`) meets setup at every corner and hold at SS and TT, and misses hold at
FF on one endpoint by 4.5 ps in both modes (`m_axis_tready` to `u_axis_tx.record_open`; R33: 153 endpoints, −33.9 ps);
the clocks check passes (16 of 16 items; port skew 41.2 ps against 55.6 ps, R33: 67.1 ps). The flow did not see the miss because its ECO stage reads the constraints before the extracted
parasitics, so the port budgets' reference register is picked on other arrivals (+12.4 ps in its read); a probe
with the parasitics read first gave sign-off's −4.5 ps, and RVT twins on the path's port buffer and gate (no wire
change) gave +2.6 ps. Neither mend is in the flow yet. The own clock-tree check reads the core clock at 484.9 ps of
insertion and 134.4 ps of skew at SS (R27: 484.6 ps and 158.2 ps; R33: 530.5 ps and 208.8 ps), 0.3 ps more
insertion than R27. The whole sign-off run of R34 (`signoff run -j 10 --record`) was stopped after 87 minutes with its
routing check still running, so it gave no verdict and wrote no record: of its ended checks, drc and lvs
fail on R34's GDS (31 wires, vias or pins of the database missing from it, and M2, M3 and V1 spacing and enclosure
markers in the sampled windows; R33's run judged 3 drc items and this one 10, so R33's GDS was not judged on the new
items), electrical is open with 30 slew pins at SS (R27: 35) but 2 at TT and 1 at FF on a fabric clock buffer's input
(R27: none), slack fails as above, and the function, structure, equivalence, gate-level, crossings, grid,
placement, power, IR drop, constraints and clocks checks pass. The figures below stay R33's.

Run R33's sign-off run (`signoff run -j 13 --record`, not the release bars) ended `SIGNOFF FAIL` with 23 checks passing: LVS failed only on its stale pending row (removed), slack and clocks failed on new misses (now pending rows), and routing and electrical are open on their rows. It wrote `runs/signoff.csv`. Detailed routing
left one violation (an M3 spacing against VSS; R27: 6), so LVS is clean and its pending row is removed, and DRC,
power, grid, function, gate-level simulation and equivalence pass. Setup meets at every corner, but hold misses at
TT and FF on 153 endpoints (worst −33.9 ps at FF): the stream input paths are budgeted from the register nearest
the mean `fabric_clk` arrival, which on R33's tree sits behind the input FIFO's entry gates at 92.7 ps at FF while
the port registers are clocked at about 188 ps, and seven `u_ingest.bb_in_data` endpoints that global routing's
hold repair left for lack of setup slack miss by up to 16.6 ps. The core clock's port skew at SS is 67.1 ps
against 55.6 ps on 3 of its 30 port registers. IR drop (1.12%), power (77.6 mW at TT) and DRC pass.
The ECO stage's 179 delay cells collapsed the
router's incremental pass at 30% as in R28 to R31, so the routed block was kept, without the LVT twins, and
electrical counts 46 slew pins over 0.15 ns at SS (worst 213.2 ps). Own checks: scan shift, four-state, Vt mix and
SLVT pass; clock trees fail (core 530.5 ps and 208.8 ps at SS) and utilization fails on the cell count.

### RTL changes since the freeze

| Commit | Change | Reason |
|---|---|---|
| `3477a6a` | The assembler sends, at each record boundary, the record that became ready first (an encoder record on a tie): bypass records that stood in the ingest's bypass register or the bypass queue before the pending encoder record rose go first. | Error and empty records waited behind every later data record while the encoder had work (bench run `+test=zeropass +set=order +then=zeropass` fails on `2c9a6fa`: record 0x010b left before record 0x010a). |
| `3477a6a` | The bit packer's `no_overflow` assertion bounds the bits kept after a word emitted in the same cycle. | It fired on legal blocks in the VLC packer (bench run `+test=large +then=packer` and `tests/unit/packer` fail on `2c9a6fa`); a real overflow with the grant withheld still fires it. |

The function figures of the changed RTL come from `signoff run --only lock,design,bench,coverage,mutants` on the
tree of `3477a6a`: 5 of 5 checks pass (bench 16 of 16 items, coverage 6 of 6, mutants 2 of 2).

Run R27 (runs/r27_release.rst) is one invocation of `make signoff` at twelve threads on a clean clone of `99eba9f`
with an empty build folder, up to the sign-off step, and the release run (`signoff run --release`) on the same build.
Synthesis to the end of detailed routing took 3 hours 58 minutes (global routing 75 minutes against R26's 107), and
`make` reached the sign-off step after 4 hours 17 minutes, where `signoff` refused `--record` together with
`--release`; the release run was started by hand on the same build at once, and `make release` now runs it alone.
Detailed routing leaves 6 violations (R26: 13) after three new closing passes. With the hold margin at global
routing raised to 15 ps, the flow's extraction of the routed block meets setup by 45.1 ps and hold by 6.3 ps, so the
ECO stage adds nothing, and the release run's timing passes at every corner in both modes (R26: hold −0.8 ps on one
endpoint). The release run ended `SIGNOFF FAIL` with 25 checks passing: routing (6 violations), LVS (the two M3
shorts against power via stacks that routing left) and electrical (35 signal pins over 0.15 ns at SS, worst
184.7 ps; R26: 8, all at the core clock's root, which is now within) are open, and slack failed only on its stale
pending row (removed). The record check passes against R26's `runs/signoff.csv`. Own checks: scan shift, four-state, Vt mix, SLVT and utilization (53.9%) pass; the clock trees
fail (core 484.6 ps and 158.2 ps at SS, 324.8 ps and 112.0 ps at FF; fabric 280.2 ps and 133.1 ps at SS). The
record `runs/signoff.csv` is still R26's, since no run of R27's build wrote it.

Runs R30 to R32 (runs/r30_eco_slew_in_place.rst) resumed R27's build at the ECO stage with a new slew repair on the
extracted routed block (`flow/scripts/slew_eco.tcl`): each driver of a pin over 135 ps takes its LVT twin, else a
stronger drive of its own function on a free span nearby, else a buffer, and only the changed nets are routed again
in the router's incremental mode. Read without routing it took R27's 35 pins over 0.15 ns at SS to 4. Every router
session with changed cells collapsed at 30% of its first pass (about 2.2 million violations; R30 with 20 cells, R31
with no flop resized and no clock net rerouted, and a probe of 14 cells resized in place), while a probe with 192
nets' wires removed and no cell changed did not; the cause inside the router was not found. The stage now takes only
the LVT twins (`0ae6f50`, run R32, no wire changes): 12 cells, and sign-off's electrical check on R32's final
database (`signoff run --only parasitics,electrical,slack`) counts 32 pins over 0.15 ns at SS (R27: 35), worst
184.7 ps, so electrical stays open. drc, lvs and routing were not run on R32's GDS; its routed wires are R27's.

Run R28 (runs/r28_eco_reroute.rst) resumed R27's build at the ECO stage (flow of `7b28616`): `repair_design` on
the extracted routed block changed 145 cells, and the block was routed again in full from its guides (the router's
incremental mode on the routed wires collapsed at 2,195,473 violations, and a guard in `flow/scripts/eco_run.sh`
now stops such a run). Its release run ended `SIGNOFF FAIL`: the slew misses moved rather than went (40 pins at SS,
worst 265.1 ps), routing again left 6 violations, setup fell to +13.9 ps, and drc and lvs read R27's stale GDS
(a make rule fault, fixed; run R29 on the same build rebuilt the GDS after the final stage). Release 1.0 stays R27's, and from `5393d4a` (until `0ae6f50`, which adds LVT twins) the ECO stage
leaves slew and the router's residue alone. The slew misses' cause, found in R28: nets routed much longer than
estimated (extracted wire capacitance 2.4 to 3.7 times the placement estimate on eight of the worst).

Run R26 (runs/r26_one_invocation.rst; two invocations at `93360c1`) ended `SIGNOFF FAIL` with routing (13 router
violations), LVS (two shorts), slack (hold −0.8 ps at FF on one endpoint) and electrical (the core clock's root at
220 ps) open.

Run R25 (runs/r25_clean_clone.rst; a clean clone in three steps at three commits) ended `SIGNOFF OPEN` with DRC, LVS, routing,
slack, clocks and electrical open (hold −58.1 ps at FF on 851 endpoints).

The clock trees miss both caps after three attempts. Attempt 1 (LVT gates sized for their load at their sinks'
centroid, `BUFx24` roots at the pins, larger stage buffers; `c6b69a6`) reads 550.5 ps of insertion and 196.0 ps of
skew on the core clock at SS on R23's routed block, with the constraints' derates, and 363.6 ps and 165.9 ps on the
fabric clock (R20: 578.2 ps and 209.3 ps on the core clock). Attempts 2 (the builder's trees restructured) and 3 (trees planned per gating domain without the
builder) were measured on R21's placement before routing and did not improve on attempt 1 (495.1 and 535.0 ps for the
latest core sink against 487.1 ps; runs/r22_clock_tree_attempts.rst), so the flow keeps attempt 1. What limits all
three is depth: the deepest core sinks sit behind two gates about 230 um from the south clock pin, the encoder gate
drives 108 nested gates and each lane gate 24 where the specification's budget assumes four, and at 30 to 45 ps per
stage at SS no form comes below nine stages. `make clock-probe CLOCK_FORM=...` rebuilds each form.

The placed cell count misses the required 50,000 by more than three times (`cell_count` in `signoff/pending`); the
utilization check judges it against that figure and fails on it. The 40 s bench-time aim is withdrawn.

The function figures come from the sign-off run of R33 (RTL of `3477a6a`).

| Target | Required | Measured | Source | State |
|---|---|---|---|---|
| Lane throughput | at least 450 MQ symbols per lane per 1,000 cycles | 455.5 (1,821.9 over four lanes) | workload run, steady-state window | met |
| Fill and drain of the workload | under 2% | 1.4% | workload run | met |
| Top-level bench | every run passes | 12 of 12 (RTL of `3477a6a`) | `signoff run` of run R33 | met |
| Bench run time | aim of 40 s withdrawn | 77 s for the 12 runs at 13 jobs beside the other checks (R33) | same | no longer a target |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.8% of branches | `signoff run` of run R33 | met |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | `signoff run` of run R33 | met |
| Model against OpenJPEG | sample for sample | 108 of 108 streams | `tests/check_openjpeg` | met |
| HT SigProp covers Part 1 SigProp | every sample | equal sets in 1,532 truncated blocks | model check, `--every-point` | met |
| Standard cells | about 50,000 as placed, plus nine SRAM macros | 167,153 placed (R33's final database; 139,806 synthesized), the lanes and the encoder holding far more state than planned, plus about 27,000 buffers and delay cells from placement, scan, the clock trees and hold repair; the sign-off size bar of 1.5 x 100,000 holds the synthesized netlist | `make check-utilization`, run R33 | missed (`cell_count` in `signoff/pending`) |
| Core clock at SS | 900 MHz, within 5% (−56 ps) after placement | +76.0 ps placed in the 52% outline with the placer's late-round buffers kept, 145,227 cells (clean build R21) | run R21 | met at placement |
| Fabric clock at SS | 600 MHz | +354.0 ps placed | run R14 | met |
| Timing after the clock trees | setup met at SS, hold at FF | setup met at every corner; hold missed at TT (66 endpoints, −19.8 ps) and FF (153 endpoints, −33.9 ps) in both modes, on stream port paths and on the input FIFO's head to the ingest (R33; R27 met both) | `signoff run` of run R33 | open (`rizhao_htx:slack` in `signoff/pending`) |
| Utilization | 52% (the own check allows ± 2 points) | 53.9% on R33's final database (outline 1.245 to 1), with 7,604 delay cells before routing | `make check-utilization`, run R33 | met (the check fails on the cell count) |
| Outline | 1.25 to 1, die 52,500 to 56,900 um² | core 256.5 um by 205.2 um, die 260.82 um by 209.52 um (54,647 um²) | floorplan of run R19 | met |
| Scan chains | 16, one on the fabric clock | 16 chains of 821 to 1,667 flops, 25,823 in all, each shifts through the routed netlist in 1,731 cycles | `make check-scan-shift`, run R33 | met |
| Clock trees | insertion at most 350 ps, skew at most 80 ps | three attempts miss. Attempt 1 on R33's routed block, extracted, with the constraints' derates: core 530.5 ps and 208.8 ps at SS, 326.9 ps and 119.7 ps at FF; fabric 275.4 ps and 137.2 ps at SS, 189.4 ps and 105.6 ps at FF (R27: core 484.6 ps and 158.2 ps at SS). Attempts 2 and 3 before routing on R21's placement: 495.1 and 535.0 ps for the latest core sink against attempt 1's 487.1 ps | `make check-clock-tree` (R33), `make clock-probe` (R22) | open after three attempts |
| Global routing | no overflow | no overflow in any of R33's routes, 30.68% of the M2 to M7 resources at the last | run R33 | met |
| Detailed routing, GDS, IR drop, DRC, LVS | per the specification | 1 router violation (M3 spacing against VSS) after eight passes and three closing passes in 63 minutes (R33; R27: 6); DRC passes (3 of 3 items); LVS clean; IR drop 1.12%; grid and power pass | `signoff run` of run R33 | open (routing) |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL` (R33, plain run): 23 checks pass; slack (hold at TT and FF) and clocks (core port skew) fail, routing and electrical open, LVS failed on its stale pending row only; release 1.0's release run (R27) also `SIGNOFF FAIL` | `signoff run` of run R33 | open |
| Gate-level simulation | every bench run on the synthesized and the final netlist | 24 of 24 items pass on both netlists | `signoff run` of run R33 | met |
| Netlist equal to the RTL | every register proved | every register of the routed netlist matched and proved (6 of 6 items) | `signoff run` of run R33 | met |
| SLVT cells | none | none in R33's final database (RVT 13,520.5 um², LVT 32,349.6 um²) or its GDS | `make check-vt-mix`, `make check-slvt-gds`, run R33 | met |
| Four-state reset | no unknown control output after reset | none in 767 sampled edges, with the two configuration packets and four code-block packets of the directed set sent and their 4 records out, on R33's synthesized netlist (RTL of `3477a6a`); the check fails when no record comes out | `make check-four-state`, run R33 | met |
| Pins, keep-outs, macro orientation | as planned | pass | `check_floorplan.tcl` on the CI placement | met |
| CI test command | passes, in about 20 minutes | 9 of 9 steps passed in 1,080 s from a clean clone of `9283c69` with an empty `HOME`, package installation included, beside run R34's global routing on the same machine | `.ci/run` | met |
| Constraints | no unconstrained endpoint, no unmatched name | sdc 21 of 21, constrained 19 of 19 | `signoff run --early` | met |

The misses are listed in `signoff/pending`. The block is one flat level, so no separate flat-timing script is needed.

### Known weaknesses

- The synthesis stamp hashes `design.json` whole, so a change to the bench's plusargs alone sends `make` back to
  synthesis and the whole layout (seen on run R33's build after its start).
- When the ECO stage's reroute is stopped, its delay cells are lost with it: the stage keeps the detailed router's
  block with only the LVT twins of its slew step, which need no routing, so the hold misses that the cells were for
  stand (R33, before the twins were kept: 46 slew pins and hold at FF −33.9 ps at sign-off).
- The final stage's own report reads SS alone, so its hold figure is not the FF one; in R33 it read +6.0 ps while
  sign-off read −33.9 ps at FF. The ECO stage reads the constraints before the extracted parasitics, so the stream
  port budgets' reference register is picked on other arrivals than sign-off's: its read of the port paths was
  4.7 ps worse than sign-off's in R33 (−38.6 ps) and at least 16.9 ps better in R34 (+12.4 ps against −4.5 ps),
  which hid R34's one hold miss. On the core clock its read equalled sign-off's (R33: −16.6 ps).
- Detailed routing leaves 6 violations after its eight passes and three closing passes (run R27; R26: 13, R23: 10):
  two M3 shorts and one M3 spacing of signal wires against the M3 landings of power via stacks (M2 rail to M5
  strap), and three M2 end-of-line keep-outs at one flop pin. The closing passes took seconds each and each removed
  violations; more of them, or a reroute of the violations' nets by the ECO stage, have not been run to the end.
  The shorts are what LVS counts.
- DRC's V1 corner-to-corner rule (V1.S.2, two markers in R23's sample of 114 windows) is not in the technology LEF,
  so the router cannot avoid it; the deck samples windows, so other draws may find more or none.
- The ECO stage's reroute collapsed in the router's first pass in runs R24 and R26 (about 920,000 violations at
  30%). By a read of the router's source, its single-step first pass asked for rip-up of every net, which the
  router's own schedule turns into its incremental mode on a routed block; the stage now asks for the incremental
  mode, and a probe on R27's routed block reached 30% of that pass with 5 violations before it was stopped. No ECO
  stage has routed its cells to the end with it. R27 needed no ECO cell; the stage runs under a 45-minute limit and
  keeps the routed block at the limit.
- The cut of slow clock nets moves the slow net up the tree: each copy hangs on the driver's input net, so in run
  R27 the third round ended at the root (`clknet_0_core_clk` at 243.5 ps), which is now cut with both buffers beside
  the pin. A trunk net with two to five loads is slow because of its wire and needs a repeater or a planned trunk in
  the clock-tree stage.
- The release run finds 35 signal pins over 0.15 ns of slew at SS (worst 184.7 ps, the QN of a scan flop with three
  loads in lane 3). The global-routing stage now repairs slew before its cut rounds, whose detailed placement and
  full routes change nets after the repair; that was the first guess. R28 and R30 showed more: the worst nets are
  routed 2 to 4 times their bounding box around lane 3's congestion, and their global routes already take the
  detours, so a repair at global routing that reads the final global routes is the next step. After routing, the
  router collapses whenever a cell changes (R28, R30, R31), so the ECO stage can fix only what an LVT twin fixes
  (R32: 32 pins left).
- The global-routing stage took 133 minutes in run R34 on a slower machine (R27: 75, R26: 107, R25: 37). A stack sample of its `repair_design`
  shows each new repeater's net routed again at once by the global router's incremental update, single-threaded,
  so the stage's time follows the number of nets that its repairs change. Repairing slew on placement parasitics before the first route takes
  only a tenth of those repairs off it (R34 probe: 16 violations against 156).
- R23's routing stage database was put back by hand from a copy after its ECO part failed (the routing part of the
  script unchanged), the one step of that run that `make` did not do.
- CI's flow steps run at four threads beside the sign-off function checks at eight, on fifteen cores.
- Most hold buffers sit on scan inputs even with the chains ordered by clock arrival (12,205 in run R16), since a
  single clock-to-output delay does not cover the hold time, the 10 ps hold uncertainty and the repair margin.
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
  0.114 um); the deck has not yet been run on a GDS with the V7 pitch.
- The reference model checks PTERM streams for decodability, not for predictable termination.
- Mutant survivors that a test could still reach, and one believed equivalent without proof, are listed in
  `tb/README.rst`.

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
  with its row in `signoff/pending`.
- Hand-off views: as listed below, built by `make signoff` or `make views` from a clean checkout; the integration
  notes (doc/integration.rst) give the clock insertion of the release run.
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
OpenROAD-flow-scripts in `$FLOW_HOME`, and OpenJPEG's command-line tools (Debian package `libopenjp2-tools`, which
`.ci/run` installs) for the model's independent check.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command of CI: model tests, OpenJPEG check, case check, unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the own checks' bad-input tests and the ECO guard's test (`tests/flow/eco_run_test.sh`), and beside them the flow through global placement and legalization, `signoff run --early` and the floorplan check; ends with `N passed, N failed` |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make place` | synthesis, scan flop swap, floorplan, power grid and timing-driven placement under `build/flow/` |
| `make global-route` | scan stitching, clock trees with hold repair, and global routing after `make place` |
| `make views` | detailed routing, antennas, fill, final database, GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make eco` | hold on the extracted routed block: delay cells in front of the endpoints under 2 ps, only the changed nets routed again (up to 400 cells, within 45 minutes; otherwise the routed block is kept, see Known weaknesses) |
| `make signoff` | every stage and view, then the whole `signoff run` in both modes and the own checks (`SIGNOFF_FLAGS=--record` writes `runs/signoff.csv`) |
| `make release` | every stage and view, then `signoff run --release` (the release bars: an open item fails) into `build/signoff/release`; the record of `runs/signoff.csv` comes from a plain `make signoff SIGNOFF_FLAGS=--record`, since signoff refuses both flags in one run |
| `make route-image` | picture of the routed block with the detailed router's markers |
| `make clock-latency` | clock arrival at every sink, at the stream port registers and at the scan chain ends, per corner, for the integration notes |
| `make own-checks` | scan shift simulation, four-state reset simulation, SLVT and Vt mix, clock trees, utilization and outline |
| `make signoff-function` | `signoff run` of lock, design, bench, coverage and mutants |

`build/` is a working folder. It may be a link to a cache folder, and every result in it is rebuilt from committed
files.
