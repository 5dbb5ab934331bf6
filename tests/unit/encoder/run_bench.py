#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_bench.py - builds, runs and checks the ht_encoder unit testbench
# ----------------------------------------------------------------------------
"""Run the ht_encoder unit testbench against the reference model.

Cases are made here from model/htx, the bench (tb_ht_encoder.sv) runs them
through the RTL with lane and assembler models, and the captured MagSgn bytes
and slot regions are spliced and compared with the model's HT encoder output.
The spliced segments are also decoded with the model's HT decoder.
"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from htx import ht, ht_tables, t1                     # noqa: E402
from htx.transcode import make_source, transcode      # noqa: E402

BUILD = ROOT / "build" / "encoder"
BENCH = pathlib.Path(__file__).resolve().parent
CUP_ENTRIES = 80
DENSE_CYCLE_LIMIT = 256 + 40

RTL_FILES = [
    "ht_encoder.sv", "ht_quad_scanner.sv", "ht_quad_context.sv", "ht_quad_coder.sv",
    "ht_cxt_vlc_table.sv", "ht_mel_coder.sv", "ht_bit_packer.sv", "ht_magsgn_packer.sv",
    "ht_refine_coder.sv", "ht_slot_writer.sv", "clock_gate.sv",
]

LAST_TYPE = {t1.PASS_CLEANUP: 0, t1.PASS_SIGPROP: 1, t1.PASS_MAGREF: 2}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, values, cleanup_plane, pass_count, causal, mb=12, exact=None):
        self.name = name
        self.values = values
        self.height = len(values)
        self.width = len(values[0])
        self.cleanup_plane = cleanup_plane
        self.pass_count = pass_count
        self.causal = causal
        self.mb = mb
        self.exact = exact          # values an HT decode must give, when known
        self.lane = 0
        self.slot = 0
        self.mode = 0
        self.scribble = 1
        self.tag = 0
        self.status = 0

    @property
    def last_type(self):
        return self.pass_count - 1

    @property
    def last_plane(self):
        return self.cleanup_plane if self.pass_count == 1 else self.cleanup_plane - 1


def random_values(rng, width, height, planes, density=1.0):
    top = (1 << planes) - 1
    values = []
    for _ in range(height):
        row = []
        for _ in range(width):
            if rng.random() < density:
                value = rng.randint(0, top)
                row.append(-value if rng.random() < 0.5 else value)
            else:
                row.append(0)
        values.append(row)
    return values


def truncated(values, plane):
    return [[(abs(v) >> plane << plane) * (-1 if v < 0 else 1) for v in row] for row in values]


def source_cases(rng, count, styles):
    """Blocks coded as Part 1, cut after cleanup, SigProp and MagRef passes."""
    cases = []
    for index in range(count):
        style = styles[index % len(styles)]
        width = rng.choice([32, 32, 13, 5])
        height = rng.choice([32, 32, 11, 6])
        values = random_values(rng, width, height, rng.randint(3, 11), density=rng.choice([1.0, 0.3]))
        full = t1.encode_block(values, 12, "HL", style)
        ends = {}
        for passes in range(1, full.pass_count + 1):
            ends.setdefault(passes % 3, []).append(passes)
        for kind in sorted(ends):
            passes = rng.choice(ends[kind])
            source = make_source(values, 12, "HL", style, passes)
            block = transcode(source)
            case = Case(f"source{index}_p{passes}", block.values, block.cleanup_plane,
                        block.ht_pass_count, bool(style & t1.STYLE_VCAUSAL), exact=block.values)
            assert case.last_type == LAST_TYPE[block.last_pass]
            assert case.last_plane == block.last_plane
            cases.append(case)
    return cases


def make_cases(seed, quick):
    rng = random.Random(seed)
    cases = []

    dense = random_values(rng, 32, 32, 12)
    cases.append(Case("dense32_planes12", dense, 0, 1, False, exact=dense))
    cases.append(Case("all2048", [[2048] * 32 for _ in range(32)], 0, 1, False,
                      exact=[[2048] * 32 for _ in range(32)]))
    cases.append(Case("all_minus4095", [[-4095] * 32 for _ in range(32)], 0, 1, False,
                      exact=[[-4095] * 32 for _ in range(32)]))
    zero = [[0] * 32 for _ in range(32)]
    cases.append(Case("zero32", zero, 3, 1, False, exact=zero))

    for index in range(4 if quick else 10):
        values = random_values(rng, 32, 32, rng.randint(2, 12), density=rng.choice([0.01, 0.03, 0.1]))
        plane = rng.randint(0, 2)
        cases.append(Case(f"sparse{index}", values, plane, 1, False, exact=truncated(values, plane)))

    for x, y in [(0, 0), (31, 31), (17, 5), (1, 0), (0, 3), (30, 28)]:
        values = [[0] * 32 for _ in range(32)]
        values[y][x] = rng.choice([1, -1, 7, -2048, 4095])
        cases.append(Case(f"single_{x}_{y}", values, 0, 1, False, exact=values))

    sizes = [(1, 1), (3, 5), (32, 7), (7, 32), (2, 2), (5, 3), (31, 31), (1, 32), (32, 1),
             (2, 3), (4, 4), (6, 9), (17, 13), (3, 1), (1, 4)]
    for width, height in sizes:
        values = random_values(rng, width, height, 9)
        plane = rng.randint(0, 3)
        cases.append(Case(f"size{width}x{height}", values, plane, 1, False,
                          exact=truncated(values, plane)))

    for index in range(4 if quick else 10):
        width = rng.choice([32, 32, 9, 4, 1])
        height = rng.choice([32, 32, 10, 3, 4])
        values = random_values(rng, width, height, 10, density=rng.choice([1.0, 0.4, 0.1]))
        plane = rng.randint(1, 6)
        passes = rng.choice([2, 3])
        cases.append(Case(f"refine{index}_n{passes}", values, plane, passes, bool(index % 2)))

    cases += source_cases(rng, 3 if quick else 8, [0, t1.STYLE_VCAUSAL])

    for index, case in enumerate(cases):
        case.lane = rng.randrange(4)
        case.slot = rng.randrange(2)
        case.tag = rng.randrange(1 << 16)
        case.status = rng.choice([0x00, 0x00, 0x10])
        case.mode = 0 if case.name == "dense32_planes12" else rng.choice([0, 0, 1, 2])
        case.scribble = 0 if case.name == "dense32_planes12" else 1
        case.mb = max(case.mb, case.cleanup_plane + 1)
    cases.append(Case("dense32_backpressure", dense, 0, 1, False, exact=dense))
    cases[-1].mode = 2
    cases[-1].lane = 3
    cases[-1].slot = 1
    return cases


# ----------------------------------------------------------------------------
# Lane contents
# ----------------------------------------------------------------------------

def entries_of(case, rng):
    """Coefficient buffer entries and map rows, with junk where no data belongs."""
    stripes = (case.height + 3) // 4
    entries = []
    maps = [0] * 8
    for stripe in range(8):
        for column in range(32):
            junk = rng.getrandbits(64) | 0x0008000800080008
            if stripe >= stripes or column >= case.width:
                entries.append(junk)
                continue
            word = 0
            significant = False
            for row in range(4):
                y = 4 * stripe + row
                if y >= case.height:
                    continue
                value = case.values[y][column]
                magnitude = abs(value)
                assert magnitude < 4096
                significant |= magnitude != 0
                field = (1 << 15 if value < 0 else 0) | magnitude << 3 | rng.getrandbits(3)
                word |= field << (16 * row)
            if significant:
                maps[stripe] |= 1 << column
                entries.append(word)
            else:
                entries.append(junk)
    return entries, maps


def write_cases(cases, path, seed):
    rng = random.Random(seed + 1)
    with open(path, "w") as handle:
        handle.write(f"{len(cases)}\n")
        for index, case in enumerate(cases):
            entries, maps = entries_of(case, rng)
            handle.write(f"{index} {case.lane} {case.slot} {case.width} {case.height} {case.mb} "
                         f"{int(case.causal)} {case.last_type} {case.last_plane} {case.status} "
                         f"{case.tag} {case.mode} {case.scribble}\n")
            handle.write(" ".join(f"{word:08x}" for word in maps) + "\n")
            for start in range(0, 256, 8):
                handle.write(" ".join(f"{word:016x}" for word in entries[start:start + 8]) + "\n")


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(threads, rtl_dir):
    sources = [str(rtl_dir / name) for name in RTL_FILES]
    sources += [str(BENCH / "icg_model.sv"), str(BENCH / "tb_ht_encoder.sv")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(threads),
               "--timescale", "1ns/1ps", "--top-module", "tb_ht_encoder", "-Mdir", str(BUILD / "obj"),
               "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC", "-Wno-DECLFILENAME", "-Wno-PINCONNECTEMPTY",
               "-Wno-UNUSEDSIGNAL", "-o", "tb_ht_encoder"] + sources
    subprocess.run(command, check=True, cwd=BUILD, stdout=subprocess.DEVNULL)


def simulate(case_path, result_path):
    binary = BUILD / "obj" / "tb_ht_encoder"
    completed = subprocess.run([str(binary), f"+cases={case_path}", f"+results={result_path}"],
                               cwd=BUILD, capture_output=True, text=True, timeout=1200)
    if completed.returncode != 0:
        sys.stdout.write(completed.stdout[-4000:])
        sys.stdout.write(completed.stderr[-4000:])
        raise RuntimeError("simulation failed")
    return completed.stdout


def parse_results(path):
    results = {}
    summary = None
    current = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "case":
            current = dict(index=int(fields[1]), cycles=int(fields[3]),
                           lengths=[int(value) for value in fields[5:10]],
                           passes=int(fields[11]), zero_planes=int(fields[13]))
            results[current["index"]] = current
        elif fields[0] == "magsgn":
            current["magsgn"] = bytes(int(value, 16) for value in fields[1:])
        elif fields[0] == "slot":
            current["slot"] = bytes(int(value, 16) for value in fields[1:])
        elif fields[0] == "summary":
            summary = dict(reads=int(fields[2]), takes=int(fields[4]), violations=int(fields[6]))
    return results, summary


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_case(case, result):
    errors = []
    expected = ht.encode_block(case.values, case.cleanup_plane, case.pass_count, case.causal)
    magsgn_len, mel_len, vlc_len, sp_len, mr_len = result["lengths"]
    wanted = (expected.magsgn_bytes, expected.mel_bytes, expected.vlc_bytes,
              expected.sigprop_bytes, expected.magref_bytes)
    if (magsgn_len, mel_len, vlc_len, sp_len, mr_len) != wanted:
        errors.append(f"lengths {result['lengths']} expected {list(wanted)}")
    if result["passes"] != case.pass_count:
        errors.append(f"passes {result['passes']} expected {case.pass_count}")
    if result["zero_planes"] != case.mb - 1 - case.cleanup_plane:
        errors.append(f"zero planes {result['zero_planes']}")
    slot = result["slot"]
    cup_end = 8 * CUP_ENTRIES
    magsgn = result["magsgn"]
    mel = slot[:mel_len]
    vlc = slot[cup_end - vlc_len:cup_end]
    sigprop = slot[cup_end:cup_end + sp_len]
    magref = slot[1024 - mr_len:]
    cleanup = magsgn + mel + vlc
    refinement = sigprop + magref
    if len(magsgn) != magsgn_len:
        errors.append(f"{len(magsgn)} MagSgn bytes seen, length field {magsgn_len}")
    if cleanup != expected.cleanup:
        errors.append("cleanup segment differs" + first_difference(cleanup, expected.cleanup))
    if refinement != expected.refinement:
        errors.append("refinement segment differs" + first_difference(refinement, expected.refinement))
    # unused bytes of partly written entries
    pads = [slot[mel_len:(mel_len + 7) // 8 * 8],
            slot[(cup_end - vlc_len) // 8 * 8:cup_end - vlc_len],
            slot[cup_end + sp_len:cup_end + (sp_len + 7) // 8 * 8],
            slot[(1024 - mr_len) // 8 * 8:1024 - mr_len]]
    if any(any(pad) for pad in pads):
        errors.append("unused bytes of a partly written entry are not 0")
    if not errors and case.exact is not None:
        decoded = ht.decode_block(cleanup, refinement, case.pass_count, case.cleanup_plane,
                                  case.causal, case.width, case.height)
        if decoded != case.exact:
            errors.append("HT decode of the RTL output differs from the coefficients")
    return errors


def check_table():
    """The generated CxtVLC ROM is current and picks the model's row everywhere."""
    script = ROOT / "scripts" / "gen_cxt_vlc_table.py"
    completed = subprocess.run([sys.executable, str(script), "--check"], capture_output=True, text=True)
    if completed.returncode != 0:
        return ["rtl/ht_cxt_vlc_table.sv is not what scripts/gen_cxt_vlc_table.py writes"]
    rom = {}
    for line in open(ROOT / "rtl" / "ht_cxt_vlc_table.sv"):
        fields = line.split()
        if len(fields) == 4 and fields[0].startswith("12'h") and fields[1] == "entry":
            rom[int(fields[0][4:-1], 16)] = int(fields[3][4:-1], 16)
    errors = []
    for initial in (True, False):
        for context in range(8):
            for rho in range(16):
                for eps in range(16):
                    if (eps & ~rho) or (context == 0 and rho == 0):
                        continue
                    row = ht_tables.select_row(initial, context, rho, 1 if eps else 0, eps)
                    index = (0 if initial else 1) << 11 | context << 8 | rho << 4 | eps
                    wanted = row[5] << 7 | row[6] << 4 | row[3]
                    if rom.get(index) != wanted:
                        errors.append(f"ROM entry {index:03x}")
    return errors[:5]


def first_difference(actual, expected):
    for index, (a, b) in enumerate(zip(actual, expected)):
        if a != b:
            return f" at byte {index} ({a:02x} != {b:02x}), lengths {len(actual)} {len(expected)}"
    return f", lengths {len(actual)} {len(expected)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl",
                        help="directory of the RTL under test")
    arguments = parser.parse_args()

    BUILD.mkdir(parents=True, exist_ok=True)
    cases = make_cases(arguments.seed, arguments.quick)
    case_path = BUILD / "cases.txt"
    result_path = BUILD / "results.txt"
    write_cases(cases, case_path, arguments.seed)
    if not arguments.no_build:
        build(arguments.threads, arguments.rtl.resolve())
    log = simulate(case_path, result_path)
    results, summary = parse_results(result_path)

    passed = failed = 0
    table_errors = check_table()
    if table_errors:
        failed += 1
        print("FAIL CxtVLC ROM: " + "; ".join(table_errors))
    else:
        passed += 1
        print("ok   CxtVLC ROM equals the model's row choice for every quad")
    for index, case in enumerate(cases):
        result = results.get(index)
        errors = ["no result"] if result is None else check_case(case, result)
        if case.name == "dense32_planes12" and result is not None:
            print(f"FIGURE dense32_busy_cycles {result['cycles']}")
            if result["cycles"] > DENSE_CYCLE_LIMIT:
                errors.append(f"{result['cycles']} busy cycles, limit {DENSE_CYCLE_LIMIT}")
        label = (f"{case.name:24s} {case.width:2d}x{case.height:<2d} c={case.cleanup_plane:<2d} "
                 f"N={case.pass_count} causal={int(case.causal)} mode={case.mode}")
        if errors:
            failed += 1
            print(f"FAIL {label}: " + "; ".join(errors))
        else:
            passed += 1
            print(f"ok   {label} cycles={result['cycles']}")
    if summary is None:
        failed += 1
        print("FAIL no summary from the bench")
    else:
        if summary["violations"]:
            failed += 1
            print(f"FAIL {summary['violations']} protocol violations")
            print("\n".join(line for line in log.splitlines() if "VIOLATION" in line)[:4000])
        if summary["takes"] != len(cases):
            failed += 1
            print(f"FAIL {summary['takes']} enc_take pulses for {len(cases)} blocks")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
