#!/usr/bin/env python3
# ============================================================================
# sram_model_compare.py  Bench SRAM models against the kit's models
# ============================================================================

import argparse
import collections
import pathlib
import random
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH_MODEL = ROOT / "tb" / "tdfe_sram_models.sv"
PACKAGES = [ROOT / "rtl" / "tdfe_pkg.sv", ROOT / "tb" / "tdfe_tb_pkg.sv"]
TESTBENCH = ROOT / "tests" / "sram_model_compare_tb.sv"
TOP = "sram_model_compare_tb"

SIZES = {"512x64": 9, "64x64": 6}
KIT_MODULES = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "SRAM_1P_behavioral_bm_bist"]
ALL_ONES = (1 << 64) - 1
HOT_ADDRESSES = 6

# The mbist controller keeps two idle cycles on each side of every
# A_BIST_EN edge, one more than the kit's datasheet asks for.
IDLE_CYCLES = 2

# ----------------------------------------------------------------------------
# What the comparison leaves out
# ----------------------------------------------------------------------------
# Accesses near an A_BIST_EN change are not generated. The datasheet forbids
# any access in the cycle before and after the change, so the kit's model is
# no reference for silicon there, and mbist_ctrl keeps two idle cycles around
# both edges while the collars hold the functional port off (bist_hold).
#
# A_CLK and A_BIST_CLK are one net, as in both collars. With separate clocks
# either model's clock multiplexer can only add an edge when A_BIST_EN
# changes, which falls in the window above.
#
# X is driven only on inputs the macro ignores in that cycle (data and mask
# without a write, the address without an access, every field of the port
# that A_BIST_EN does not select). The enables and A_BIST_EN come from reset
# registers in the design, and the reset check covers the time before reset.
#
# A_DLY stays at 1, as the collars tie it, and neither model reads it.
#
# Inputs change half a period away from the clock edge. Zero-delay races
# between a netlist's flops and the macro clock are not a model property.
#
# Output delays are not compared, only the value half a cycle after each edge.
LEFT_OUT = [
    f"accesses within {IDLE_CYCLES} cycles of an A_BIST_EN change (forbidden by the datasheet, never made by mbist_ctrl)",
    "separate A_CLK and A_BIST_CLK (one net in both collars)",
    "X on enables or A_BIST_EN (reset registers in the design)",
    "A_DLY at 0 (tied to 1 in the collars, read by neither model)",
    "inputs changing at the clock edge (stimulus is applied half a period away)",
    "output delays (values are compared half a cycle after each edge)",
]

# Altered copies of the bench model
MUTANTS = {
    "write_through": (r"\n[ \t]*if \(read\) read_reg <= (?:cell_read\(merged\)|merged);", "\n"),
    "bit_mask":      (r"merged\s*=\s*\(words\[address\] & ~mask\) \| \(data & mask\);", "merged = data;"),
    "read_enable":   (r"else if \(enable && read\)", "else if (read)"),
    "bist_mask":     (r"mask\s*=\s*A_BIST_EN \? A_BIST_BM\s*: A_BM;", "mask = A_BM;"),
}

SUMMARY = re.compile(r"summary (\S+) cycles=(\d+) known_cycles=(\d+) known_bits=(\d+) unknown_bits=(\d+) "
                     r"differing_cycles=(\d+) differing_bits=(\d+)$")


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def random_mask(rng):
    kind = rng.choices(["ones", "zeros", "random", "bytes", "bit"], [30, 5, 30, 20, 15])[0]
    if kind == "ones":
        return ALL_ONES
    if kind == "zeros":
        return 0
    if kind == "random":
        return rng.getrandbits(64)
    if kind == "bytes":
        return sum(0xFF << (8 * lane) for lane in range(8) if rng.random() < 0.5)
    return 1 << rng.randrange(64)


def maybe_unknown(rng, value):
    return None if rng.random() < 0.5 else value


def port_fields(rng, operation, address_width, hot):
    """Enables, address, data and mask of one port for an operation."""
    enable = int(operation != "off")
    if enable:
        write = int(operation in ("write", "write_through"))
        read = int(operation in ("read", "write_through"))
    else:
        write = rng.randint(0, 1)
        read = rng.randint(0, 1)

    if operation in ("read", "write", "write_through"):
        address = rng.choice(hot) if rng.random() < 0.7 else rng.randrange(1 << address_width)
    else:
        address = maybe_unknown(rng, rng.randrange(1 << address_width))

    if write and enable:
        data = rng.getrandbits(64)
        mask = random_mask(rng)
    else:
        data = maybe_unknown(rng, rng.getrandbits(64))
        mask = maybe_unknown(rng, random_mask(rng))
    return [enable, write, read, address, data, mask]


def unselected_fields(rng, address_width, hot):
    """A port that A_BIST_EN does not select, or an idle one."""
    operation = rng.choice(["off", "none", "read", "write", "write_through"])
    fields = port_fields(rng, operation, address_width, hot)
    if rng.random() < 0.3:
        fields[3:6] = [None, None, None]
    return fields


def operation_choice(rng):
    return rng.choices(["off", "none", "read", "write", "write_through"], [10, 5, 35, 35, 15])[0]


def make_stimulus(rng, address_width, cycles):
    """Rows of pin values, one a clock edge, and counts of what they hold."""
    hot = rng.sample(range(1 << address_width), HOT_ADDRESSES)
    rows = []
    counts = collections.Counter()
    bist_en = 0
    until_switch = rng.randint(40, 400)

    def idle_row():
        functional = unselected_fields(rng, address_width, hot)
        bist = unselected_fields(rng, address_width, hot)
        functional[0] = 0
        bist[0] = 0
        return [bist_en] + functional + bist

    while len(rows) < cycles:
        if until_switch == 0:
            rows.extend(idle_row() for _ in range(IDLE_CYCLES))
            bist_en ^= 1
            counts["A_BIST_EN changes"] += 1
            rows.extend(idle_row() for _ in range(IDLE_CYCLES))
            until_switch = rng.randint(40, 400)
            continue

        operation = operation_choice(rng)
        active = port_fields(rng, operation, address_width, hot)
        other = unselected_fields(rng, address_width, hot)
        if bist_en:
            rows.append([1] + other + active)
        else:
            rows.append([0] + active + other)

        port = "BIST" if bist_en else "functional"
        enable, write, read, _, _, mask = active
        if enable and write and read:
            counts[f"{port} write-through"] += 1
        elif enable and write:
            counts[f"{port} write"] += 1
        elif enable and read:
            counts[f"{port} read"] += 1
        elif read:
            counts[f"{port} read without enable"] += 1
        if enable and write and mask != ALL_ONES:
            counts[f"{port} masked write"] += 1
        if other[0] and (other[1] or other[2]):
            counts["accesses on the unselected port"] += 1
        until_switch -= 1

    rows = rows[:cycles]
    counts["rows with X on an unused input"] = sum(None in row for row in rows)
    return rows, counts


def format_row(row, address_width):
    digits = [1, 1, 1, 1, (address_width + 3) // 4, 16, 16, 1, 1, 1, (address_width + 3) // 4, 16, 16]
    return " ".join("x" * width if value is None else f"{value:0{width}x}" for value, width in zip(row, digits))


# ----------------------------------------------------------------------------
# Model copies
# ----------------------------------------------------------------------------
def copy_kit_models(paths, work):
    """Copies of the kit's files with every module renamed to kit_*."""
    pattern = re.compile(r"\b(" + "|".join(KIT_MODULES) + r")\b")
    copies = []
    defined = set()
    for path in paths:
        source = pathlib.Path(path)
        if not source.is_file():
            raise CannotRun(f"kit model {source} not found")
        text = pattern.sub(r"kit_\1", source.read_text())
        defined.update(re.findall(r"^\s*module\s+(kit_\w+)", text, re.MULTILINE))
        copy = work / ("kit_" + source.name)
        copy.write_text(text)
        copies.append(copy)
    missing = [name for name in KIT_MODULES if "kit_" + name not in defined]
    if missing:
        raise CannotRun(f"kit models lack {', '.join(missing)}")
    return copies


def mutate_bench_model(source, mutant, work):
    pattern, replacement = MUTANTS[mutant]
    text, count = re.subn(pattern, replacement, source.read_text())
    if count != 1:
        raise CannotRun(f"mutant {mutant} matched {count} places in {source}")
    copy = work / f"tdfe_sram_models_{mutant}.sv"
    copy.write_text(text)
    return copy


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(arguments, sources, work):
    files = work / "files.f"
    files.write_text("".join(f"{path}\n" for path in sources))
    command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", TOP]
    log = work / "simulation.log"
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=arguments.timeout)
    except FileNotFoundError as error:
        raise CannotRun(f"simulator not found: {error}")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"simulation took over {arguments.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).splitlines()[-15:]
        raise CannotRun("\n".join([f"simulator exit {result.returncode}, see {log}"] + tail))
    return result.stdout


def parse_results(output, expected_cycles):
    results = {}
    mismatches = []
    finished = False
    for line in output.splitlines():
        line = line.strip()
        if line.startswith("summary"):
            match = SUMMARY.match(line)
            if match is None:
                raise CannotRun(f"unparsed line: {line}")
            numbers = [int(value) for value in match.groups()[1:]]
            results[match.group(1)] = dict(zip(["cycles", "known_cycles", "known_bits", "unknown_bits",
                                                "differing_cycles", "differing_bits"], numbers))
        elif line.startswith("mismatch"):
            mismatches.append(line)
        elif line == "sram_model_compare done":
            finished = True
    if not finished:
        raise CannotRun("the simulation did not reach its end")
    for size, cycles in expected_cycles.items():
        if size not in results:
            raise CannotRun(f"no summary for {size}")
        if results[size]["cycles"] != cycles:
            raise CannotRun(f"{size}: {results[size]['cycles']} cycles compared of {cycles} applied")
        if results[size]["known_cycles"] == 0:
            raise CannotRun(f"{size}: no cycle with known read data")
    return results, mismatches


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def run(arguments):
    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    packages = [pathlib.Path(path).resolve() for path in arguments.packages]
    for path in packages + [arguments.bench_model, TESTBENCH]:
        if not pathlib.Path(path).is_file():
            raise CannotRun(f"{path} not found")

    kit_copies = copy_kit_models(arguments.kit_models, work)
    bench_model = pathlib.Path(arguments.bench_model).resolve()
    if arguments.mutate:
        bench_model = mutate_bench_model(bench_model, arguments.mutate, work)
        print(f"bench model altered: {arguments.mutate}")

    rng = random.Random(arguments.seed)
    expected = {}
    coverage = {}
    for size, address_width in SIZES.items():
        rows, counts = make_stimulus(rng, address_width, arguments.cycles)
        (work / f"stimulus_{size}.txt").write_text("".join(format_row(row, address_width) + "\n" for row in rows))
        expected[size] = len(rows)
        coverage[size] = counts

    required = [f"{port} {kind}" for port in ("functional", "BIST")
                for kind in ("read", "write", "write-through", "masked write", "read without enable")]
    required += ["A_BIST_EN changes", "accesses on the unselected port", "rows with X on an unused input"]
    for size, counts in coverage.items():
        absent = [name for name in required if counts[name] == 0]
        if absent:
            raise CannotRun(f"{size}: stimulus holds no {', '.join(absent)}; raise --cycles")

    output = simulate(arguments, packages + [bench_model] + kit_copies + [TESTBENCH], work)
    results, mismatches = parse_results(output, expected)

    # Report
    print(f"seed {arguments.seed}, {arguments.cycles} cycles a size")
    print()
    names = sorted({name for counts in coverage.values() for name in counts})
    print(f"{'Stimulus':<40}" + "".join(f"{size:>10}" for size in SIZES))
    for name in names:
        print(f"{name:<40}" + "".join(f"{coverage[size][name]:>10}" for size in SIZES))
    print()
    lines = [("cycles compared", "cycles"), ("cycles with known read data", "known_cycles"),
            ("bits known in the kit's model", "known_bits"), ("bits X in the kit's model", "unknown_bits"),
            ("differing cycles", "differing_cycles"), ("differing bits", "differing_bits")]
    print(f"{'Result':<40}" + "".join(f"{size:>10}" for size in SIZES))
    for label, key in lines:
        print(f"{label:<40}" + "".join(f"{results[size][key]:>10}" for size in SIZES))
    print()
    print("Bits that are X in the kit's model must be X in the bench's model too.")
    print("Left out:")
    for item in LEFT_OUT:
        print(f"  {item}")
    print()
    for line in mismatches:
        print(line)

    differing = sum(result["differing_cycles"] for result in results.values())
    compared = sum(result["cycles"] for result in results.values())
    if differing:
        print(f"sram_model_compare: FAIL, {differing} of {compared} cycles differ")
        return 1
    print(f"sram_model_compare: PASS, {compared} cycles compared, none differ")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="simulator command; the file list is appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--kit-models", nargs="+", required=True,
                        help="the kit's 512x64 and 64x64 wrappers and its behavioural core")
    parser.add_argument("--bench-model", default=str(BENCH_MODEL))
    parser.add_argument("--packages", nargs="+", default=[str(path) for path in PACKAGES],
                        help="packages that the bench's model imports")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000, help="clock edges a size")
    parser.add_argument("--mutate", choices=sorted(MUTANTS), help="compare an altered copy of the bench model")
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except CannotRun as error:
        print(f"sram_model_compare: CANNOT RUN, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
