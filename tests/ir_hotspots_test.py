#!/usr/bin/env python3
# ============================================================================
# ir_hotspots_test.py  IR hot spot report on small made-up runs
# ============================================================================

import csv
import math
import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "ir_hotspots.py"

# ----------------------------------------------------------------------------
# Made-up run
# ----------------------------------------------------------------------------
# A 400 um die with a decimator register and its gate 5 mV down at (300, 100),
# the arithmetic of both equalizers and of the training engine, and a clock
# pad driving two buffer stages.
FLOP = "sg13g2_sdfrbpq_1"
CELLS = []
NETS = []


def cell(name, master, x, y, drop_mv, watts):
    CELLS.append((name, master, x, y, drop_mv, watts))


def arithmetic(prefix, x, y, first):
    a_reg = f"{prefix}g_mult\\[0\\].u_mult.a_reg\\[0\\]$_DFFE_PP_"
    b_reg = f"{prefix}g_mult\\[0\\].u_mult.b_reg\\[0\\]$_DFFE_PP_"
    product = f"{prefix}g_mult\\[0\\].u_mult.product\\[0\\]$_DFFE_PP_"
    group_sum = f"{prefix}group_sum\\[0\\]$_DFFE_PP_"
    multiplier, adder = f"_{first:06d}_", f"_{first + 1:06d}_"
    for offset, (name, master) in enumerate(((a_reg, FLOP), (b_reg, FLOP), (multiplier, "sg13g2_nand2_1"),
                                             (product, FLOP), (adder, "sg13g2_xor2_1"), (group_sum, FLOP))):
        cell(name, master, x + 2 * offset, y, 1.0, 20e-6)
    NETS.append((f"{prefix}g_mult\\[0\\].u_mult.a_reg\\[0\\]", [(a_reg, "Q"), (multiplier, "A")]))
    NETS.append((f"{prefix}g_mult\\[0\\].u_mult.b_reg\\[0\\]", [(b_reg, "Q"), (multiplier, "B")]))
    NETS.append((f"_{first + 2:06d}_", [(multiplier, "Y"), (product, "D")]))
    NETS.append((f"{prefix}g_mult\\[0\\].u_mult.product\\[0\\]", [(product, "Q"), (adder, "A"), (adder, "B")]))
    NETS.append((f"_{first + 3:06d}_", [(adder, "Y"), (group_sum, "D")]))
    return [a_reg, b_reg, product, group_sum]


registers = []
registers += arithmetic("u_core.u_rx_eq0.", 60, 60, 100)
registers += arithmetic("u_core.u_rx_eq1.", 60, 140, 200)
registers += arithmetic("u_core.u_train.u_lms.", 60, 300, 300)

cell("u_core.u_decim0.acc_reg\\[0\\]$_DFFE_PP_", FLOP, 300, 100, 5.0, 1.0e-3)
cell("_000400_", "sg13g2_nand2_1", 305, 100, 4.5, 0.5e-3)
NETS.append(("_000401_", [("_000400_", "Y"), ("u_core.u_decim0.acc_reg\\[0\\]$_DFFE_PP_", "D")]))

cell("u_pad_clk_core", "sg13g2_IOPadIn", 200, 380, 0.1, 10e-6)
cell("clkbuf_0__000900_", "sg13g2_buf_16", 200, 340, 2.0, 30e-6)
cell("clkbuf_1_0__f__000900_", "sg13g2_buf_8", 200, 300, 2.0, 20e-6)
cell("u_core.u_clk_rst.divider_reg$_DFF_PN0_", FLOP, 380, 200, 1.5, 10e-6)
NETS.append(("_000900_", [("u_pad_clk_core", "p2c"), ("clkbuf_0__000900_", "A")]))
NETS.append(("clknet_0__000900_", [("clkbuf_0__000900_", "X"), ("clkbuf_1_0__f__000900_", "A")]))
NETS.append(("clknet_1_0__f__000900_", [("clkbuf_1_0__f__000900_", "X")]
             + [(name, "CLK") for name in registers]))

SPECIALNETS = """SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 400000 3780 )
      NEW TopMetal1 6000 + SHAPE STRIPE ( 100000 0 ) ( 100000 400000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 200000 ) ( 400000 200000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 100000 200000 ) via_top ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 6000 + SHAPE STRIPE ( 120000 0 ) ( 120000 400000 )
      NEW TopMetal2 6000 + SHAPE STRIPE ( 0 220000 ) ( 400000 220000 ) ;
END SPECIALNETS
"""

CONFIG = """[power]
sources.VDD = [["TopMetal2", 390.0, 390.0]]
sources.VSS = [["TopMetal2", 10.0, 390.0]]
"""


def write_run(folder, voltage_header="Instance,Terminal,Layer,X location,Y location,Voltage",
              voltage_rows=True, specialnets=True):
    folder.mkdir()
    (folder / "ir").mkdir()
    (folder / "power").mkdir()
    lines = ["VERSION 5.8 ;", "DESIGN made_up ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 400000 ) ;", f"COMPONENTS {len(CELLS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x * 1000} {y * 1000} ) N ;" for name, master, x, y, _, _ in CELLS]
    lines.append("END COMPONENTS")
    if specialnets:
        lines.append(SPECIALNETS.rstrip())
    lines.append(f"NETS {len(NETS)} ;")
    for net, pins in NETS:
        lines.append(f"    - {net} " + " ".join(f"( {name} {pin} )" for name, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    (folder / "ovada_tdfe.def").write_text("\n".join(lines) + "\n")

    for rail, terminal in (("VDD", "VDD"), ("VSS", "VSS")):
        rows = [voltage_header]
        if voltage_rows:
            for name, _, x, y, drop_mv, _ in CELLS:
                volts = drop_mv / 1000.0 if rail == "VSS" else 1.2 - drop_mv / 1000.0
                rows.append(f"{name},{terminal},Metal1,{x:.4f},{y:.4f},{volts:.6f}")
        (folder / "ir" / f"{rail}.voltage.csv").write_text("\n".join(rows) + "\n")

    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{master}\t0\t0\t0\t{watts}" for name, master, _, _, _, watts in CELLS]
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")
    (folder / "ovada_tdfe.toml").write_text(CONFIG)
    return folder


def run(folder, *extra):
    command = [sys.executable, str(SCRIPT), "--run", str(folder), "--config", str(folder / "ovada_tdfe.toml"),
               "--worst", "2", *extra]
    return subprocess.run(command, capture_output=True, text=True)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def expect_failure(work, name, message, **run_options):
    result = run(write_run(work / name, **run_options))
    if result.returncode != 0 and message in result.stderr:
        return True, f"{name}: fails as it must ({result.stderr.strip()})"
    return False, f"{name}: exit {result.returncode}, expected a failure naming '{message}'\n{result.stderr}"


def expect_report(work):
    folder = write_run(work / "good")
    result = run(folder, "--csv", str(folder / "places.csv"))
    if result.returncode != 0:
        return False, f"good: exit {result.returncode}\n{result.stderr}"
    with open(folder / "places.csv", newline="") as handle:
        places = {(row["rail"], row["place"]): row for row in csv.DictReader(handle)}
    expected_places = ["hot spot 1", "rx_eq0 multipliers and adder trees", "rx_eq1 multipliers and adder trees",
                       "training multipliers and adder tree", "clock root", "clock and reset unit"]
    missing = [f"{rail} {place}" for rail in ("VDD", "VSS") for place in expected_places
               if (rail, place) not in places]
    if missing:
        return False, f"good: no row for {', '.join(missing)}"

    spot = places[("VDD", "hot spot 1")]
    checks = [
        ("tile x", spot["x_um"], "280-320"),
        ("tile y", spot["y_um"], "80-120"),
        ("units", spot["units"], "u_core.u_decim0 100%"),
        ("worst drop", float(spot["worst_mv"]), 5.0),
        ("power density", float(spot["power_density_mw_mm2"]), 1.5 / 0.0016),
        ("current density", float(spot["current_density_ma_mm2"]), 1.5 / 1.2 / 0.0016),
        ("feed point", float(spot["feed_um"]), math.hypot(90, 290)),
        ("TopMetal1", float(spot["TopMetal1"]), 197.0),
        ("TopMetal2", float(spot["TopMetal2"]), 97.0),
        ("VSS rise", float(places[("VSS", "hot spot 1")]["worst_mv"]), 5.0),
        ("VSS TopMetal1", float(places[("VSS", "hot spot 1")]["TopMetal1"]), 177.0),
        ("clock root cells", places[("VDD", "clock root")]["own_cells"], "3"),
        ("clock root drop", float(places[("VDD", "clock root")]["worst_mv"]), 2.0),
        ("rx_eq1 cells", places[("VDD", "rx_eq1 multipliers and adder trees")]["own_cells"], "6"),
    ]
    wrong = []
    for label, found, wanted in checks:
        same = math.isclose(found, wanted, rel_tol=2e-3) if isinstance(wanted, float) else found == wanted
        if not same:
            wrong.append(f"{label} {found}, expected {wanted}")
    if wrong:
        return False, "good: " + "; ".join(wrong)
    if "| hot spot 1" not in result.stdout or "Cells that draw the current on VSS" not in result.stdout:
        return False, "good: the tables are not printed"
    return True, "good: hot spot, densities, distances and named places as made up"


def main():
    with tempfile.TemporaryDirectory() as temporary:
        work = pathlib.Path(temporary)
        outcomes = [
            expect_failure(work, "no_voltage_column", "has no column Voltage",
                           voltage_header="Instance,Terminal,Layer,X location,Y location"),
            expect_failure(work, "no_voltage_rows", "holds no instance voltage", voltage_rows=False),
            expect_failure(work, "no_specialnets", "has no SPECIALNETS section", specialnets=False),
            expect_report(work),
        ]
    for passed, text in outcomes:
        print(("PASS " if passed else "FAIL ") + text)
    failed = sum(1 for passed, _ in outcomes if not passed)
    print(f"{len(outcomes) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
