#!/usr/bin/env python3
# ============================================================================
# enable_activity.py  Load enable duty of register groups in the workload
# ============================================================================
"""Binds one counter to every candidate register group, runs the workload
test of the testbench and writes each group's duty in the power window with
the clock power that a gate at that duty would remove.

Exits 1 when the run does not pass, when a counter is missing or when the
window that the run prints differs from the one counted after a rerun.
"""

import argparse
import json
import math
import pathlib
import re
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# ----------------------------------------------------------------------------
# Energy per flop and per gate
# ----------------------------------------------------------------------------
# Power of a flop whose clock ticks while it holds: median internal power of
# the equalizers' staged taps (256 flops) and the register file's settings
# (94 flops) in sign-off run 8's per-instance table, 5.04 uW on clk_core at
# the typical corner. Their data never changes in the window, so all of it
# is clock-pin energy.
FLOP_CLOCK_UW = 5.04
# Clock net charge of one flop: CLK pin of sg13g2_sdfrbpq_1, 2.94 fF, at 1.2 V
# and 117.5 MHz. The leaf wire is left out, so the saving is a lower bound.
FLOP_NET_UW = 2.94e-15 * 1.2 ** 2 * 117.5e6 * 1e6
# One gate clone: internal power of the coefficient gates (enable low) in
# run 8, 1.75 uW, and its own CLK pin, 4.98 fF.
GATE_UW = 1.75 + 4.98e-15 * 1.2 ** 2 * 117.5e6 * 1e6
# Leaf clusters of at most 8 flops, one gate clone each
CLUSTER = 8
CORE_MHZ = 117.5

# Release 1.1 in the virus window (sign-off run 8) and the release 2.0 goals
CORE_MW = 65.5
CLOCK_MW = 15.68
SEQUENTIAL_MW = 36.89
CORE_GOAL_MW = 55.0
CLOCK_GOAL_MW = 11.0

# ----------------------------------------------------------------------------
# Candidate groups
# ----------------------------------------------------------------------------
# module, group, registers, flops per instance, load condition in the
# module's own names, clock port, decision. Decision "gate" marks the groups
# that release 2.0 gates; any other text is the reason for leaving the group
# on the free clock.
GROUPS = []


def group(module, name, registers, flops, condition, clock="clk", decision="gate"):
    GROUPS.append(dict(module=module, name=name, registers=registers, flops=flops,
                       condition=condition, clock=clock, decision=decision))


# Equalizer
for tap in range(8):
    group("rx_eq", f"taps_staged_{tap}", f"taps_staged[{tap}]", 16,
          f"tap_wr_en && 32'(tap_wr_index) == {tap}")
group("rx_eq", "taps_active", "taps_active", 128, "swap")
group("rx_eq", "delay_line", "delay_line", 128, "clear || accept")
group("rx_eq", "mult", "g_mult[*].u_mult", 192, "|stage_valid[4:1]")
group("rx_eq", "group_sum", "group_sum", 34, "|stage_valid[5:3]")
group("rx_eq", "accumulator", "accumulator", 35, "stage_valid[4] || stage_valid[5] || stage_valid[6]")
group("rx_eq", "out_data", "out_data", 16, "stage_valid[7]")

# Training engine
for tap in range(8):
    group("lms_engine", f"weights_{tap}", f"weights[{tap}]", 24,
          f"(update_group[{tap % 3}] && error_nonzero) || (tap_load_en && 32'(tap_load_word) == {tap // 4})"
          f" || (tap_wr_en && 32'(tap_wr_index) == {tap})")
group("lms_engine", "window", "window", 144, "shift")
group("lms_engine", "reference", "reference", 16, "load")
group("lms_engine", "mult", "g_mult[*].u_mult", 192, "state == S_STEP && phase <= 3'd3")
group("lms_engine", "group_sum", "group_sum", 34, "state == S_STEP && phase >= 3'd2 && phase <= 3'd4")
group("lms_engine", "accumulator", "accumulator", 35,
      "state == S_STEP && (phase == 3'd3 || phase == 3'd4 || phase == 3'd5)")
group("lms_engine", "error", "error, error_nonzero", 18, "state == S_STEP && phase == 3'd6")
group("lms_engine", "error_sum", "error_sum", 28, "state == S_IDLE || state == S_PASS_END || update")
group("lms_engine", "pass_status", "pass_count, last_error", 44,
      "status_clear || (state == S_PASS_END && !clear && !stop)")
group("lms_engine", "step_index", "step_index", 12,
      "!clear && !stop && ((state == S_IDLE && start) || update)")
group("sample_fetch", "rd_word", "rd_word", 10, "restart || rd_req")
group("store_port", "request", "mem_addr, mem_we", 10, "req_en")
group("store_port", "mem_wdata", "mem_wdata", 64, "req_en && req_we")
group("store_port", "rd_data", "rd_data", 64, "read_stage[2]")
group("tap_store_ctrl", "mem_wdata", "mem_wdata", 64, "state == S_SAVE")
group("tap_store_ctrl", "load", "load_data, load_word", 66, "read_stage[2]")
group("tap_store_ctrl", "apply", "eq_tap_wr_data, eq_tap_wr_index", 20, "state == S_APPLY")
group("averager", "pending_sample", "pending_sample", 16, "sample")
group("averager", "write_word", "write_word", 10, "word_end")
for lane in range(3):
    group("averager", f"results_{lane}", f"results[{lane}]", 16,
          f"sample && in_index[1:0] != 2'd0 && compute_lane == 2'd{lane}")
group("averager", "symbol_count", "symbol_count", 8,
      "!clear && !stop && ((state == S_IDLE && start) || (state == S_RUN && symbol_end))")
for word in range(4):
    group("train", f"ref_pack_{word}", f"ref_pack[{word}]", 16, f"ref_accept && ref_address[1:0] == 2'd{word}")
group("train", "ref_write_word", "ref_write_word", 10, "ref_accept && ref_address[1:0] == 2'd3")
group("train", "ref_address", "ref_address", 12, "clear || cmd_ref_restart || ref_accept")

# Transmit extension
group("tx_ext", "word_a", "word_a", 64, "access_3.load_a")
group("tx_ext", "word_b", "word_b", 64, "access_3.load_b")
group("tx_ext", "mult", "u_window_mult", 68, "multiply_enable")
group("tx_ext", "base_5", "base_5", 16, "job_4.valid")
group("tx_ext", "base_6", "base_6", 16, "valid_5")
group("tx_ext", "mem_addr", "mem_addr", 9, "read_grant || write_grant")
for entry in range(4):
    group("tx_ext", f"fifo_data_{entry}", f"fifo_data[{entry}]", 16, f"valid_6 && fifo_write == 2'd{entry}")
for lane, condition in enumerate(("pack_count == 2'd0", "pack_count == 2'd1",
                                  "pack_count != 2'd0 && pack_count != 2'd1")):
    group("tx_ring_writer", f"pack_data_{lane}", f"pack_data[{16 * lane + 15}:{16 * lane}]", 16,
          f"accept && {condition}")
group("tx_ring_writer", "pending", "pending_data, pending_ring_word, pending_head_word, "
      "pending_head_needed, pending_last", 88, "claim")
group("tx_ring_writer", "sample_index", "sample_index, pack_count", 14, "clear || accept")
group("tx_ring_writer", "ring_word", "ring_word", 11, "clear || claim")
group("tx_ring_reader", "tag_a", "tag_a", 11, "load_a")
group("tx_ring_reader", "tag_b", "tag_b", 11, "load_b")
group("tx_ring_reader", "base", "base", 11, "clear || (segment == BOUNDARY && start_symbol && started)")

# Resamplers
group("interp", "history", "history_reg", 128, "clear || (start && shift_in)")
group("interp", "acc", "acc_reg", 35, "product_valid_reg")
group("interp", "head_data", "head_data_reg", 16, "!clear && (pop || !head_valid_reg)")
group("interp", "spare_data", "spare_data_reg", 16,
      "!clear && ((pop && spare_valid_reg) || (!pop && head_valid_reg && result_valid_reg))")
group("decim", "history", "history_reg", 128, "clear || accept")
group("decim", "acc", "acc_reg", 35, "product_valid_reg")
group("decim", "out_data", "out_data_reg", 16, "result_valid_reg")
group("rx_align", "output", "out_data, out_keep, out_first, out_index", 30, "in_valid")
group("rx_align", "position", "position", 13, "clear || in_valid")

# Interfaces
group("dsp_if", "tx_data", "tx_data_reg", 16, "strobe")
group("dsp_if", "stage", "stage_data_reg, stage_port_reg, last_port_reg", 18, "strobe && (pop[0] || pop[1])")
for port in range(2):
    for entry in range(4):
        group("dsp_if", f"fifo_mem_{port}_{entry}", f"fifo_mem[{port}][{entry}]", 16,
              f"push[{port}] && !fifo_full[{port}] && wr_ptr_reg[{port}][1:0] == 2'd{entry}")
for port in range(2):
    group("afe_if", f"rx{port}_data", f"rx{port}_data_reg", 16, f"!(core_stop || port_reset[{port}]) && rx_pop")
group("afe_if", "rx_first", "rx_first_reg", 14, "!line_hold && !rx_capture_sel_reg", clock="line_clk",
      decision="line clock at half duty, under 15 uW")
group("afe_if", "tx_second", "tx_second_reg", 14, "line_hold || !tx_slot_reg", clock="line_clk",
      decision="line clock at half duty, under 15 uW")

# Control
for register, address, flops in (("lcp0_reg", "REG_TX_LCP0", 9), ("lcs0_reg", "REG_TX_LCS0", 9),
                                 ("lcp1_reg", "REG_TX_LCP1", 9), ("lcs1_reg", "REG_TX_LCS1", 9),
                                 ("rx_start0_reg", "REG_RX_START0", 13), ("rx_start1_reg", "REG_RX_START1", 13),
                                 ("avg_symbols_reg", "REG_TRAIN_AVG_SYMBOLS", 8),
                                 ("passes_reg", "REG_TRAIN_PASSES", 16), ("thresh_reg", "REG_TRAIN_THRESH", 16)):
    group("reg_file", register.removesuffix("_reg"), register, flops, f"wr_en && addr == {address}")
group("reg_file", "rd_data", "rd_data_reg", 16, "rd_en")
group("spi_slave", "core_request", "addr_reg, core_wdata_reg, write_reg", 24, "req_core ^ req_seen_reg")
group("spi_slave", "shift", "bit_count_reg, shift_reg", 21, "bit_count_reg != 6'd32", clock="spi_clk",
      decision="loads on every spi_sck edge of a frame")
group("spi_slave", "header", "header_reg", 8, "header_bit", clock="spi_clk",
      decision="spi_sck runs only inside frames, saving under 15 uW")
group("spi_slave", "wdata", "wdata_reg", 16, "last_bit && header_reg[7]", clock="spi_clk",
      decision="spi_sck runs only inside frames, saving under 15 uW")
group("mbist_ctrl", "diag", "diag_valid_reg, diag_memory_reg, diag_element_reg, diag_addr_reg", 17,
      "clear_reg || (any_fail && !diag_valid_reg)")
group("mbist_ctrl", "addr", "addr_reg", 9,
      "(state_reg == ENABLE_IN && wait_done) || (state_reg == RUN && !(two_ops && !second_reg)"
      " && (!addr_last || element_reg != 3'd5))",
      decision="load condition spans four sequencer states")

# Registers behind the clock gates of release 1.x
ALREADY_GATED = (
    ("u_core.u_coef_bank", "g_coef[0..71].value_reg", 1152, "wr_en && wr_index == i"),
    ("u_core.u_afe_if.u_rx_fifo", "entry[0..15]", 448, "write side, one gate an entry"),
    ("u_core.u_afe_if.u_tx_fifo", "entry[0..15]", 448, "write side, one gate an entry"),
)

# ----------------------------------------------------------------------------
# Probe and binds
# ----------------------------------------------------------------------------
PROBE = """`timescale 1ns/1ps
module enable_activity_probe (
  input logic clk,
  input logic condition
);
  real    from_ns;
  real    to_ns;
  longint cycles = 0;
  longint loads = 0;
  longint unknown = 0;
  bit     reported = 1'b0;

  initial begin
    if (!$value$plusargs("activity_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("activity_to_ns=%f", to_ns)) to_ns = 0.0;
  end

  always @(posedge clk) begin
    if ($realtime >= from_ns && $realtime < to_ns) begin
      cycles++;
      if (condition === 1'b1) loads++;
      else if (condition !== 1'b0) unknown++;
    end else if ($realtime >= to_ns && !reported) begin
      reported = 1'b1;
      $display("ACTIVITY %m %0d %0d %0d", loads, cycles, unknown);
    end
  end

  final begin
    if (!reported) $display("ACTIVITY %m %0d %0d %0d", loads, cycles, unknown);
  end
endmodule
"""


def probe_name(entry):
    return f"u_activity_{entry['module']}_{entry['name']}"


def binds():
    lines = []
    for entry in GROUPS:
        lines.append(f"bind {entry['module']} enable_activity_probe {probe_name(entry)} "
                     f"(.clk({entry['clock']}), .condition({entry['condition']}));")
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
def simulate(arguments, work, window):
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    sources = [str(pathlib.Path(name).resolve()) for name in arguments.models]
    sources += [str(ROOT / name) for name in design["files"]]
    sources += [str(ROOT / name) for name in design["bench"]["files"]]
    sources += [str(work / "enable_activity_probe.sv"), str(work / "enable_activity_binds.sv")]
    files = work / "files.f"
    files.write_text(f"+incdir+{ROOT}\n" + "\n".join(sources) + "\n")
    command = shlex.split(arguments.simulator) + ["-f", str(files), "--top", design["bench"]["top"],
                                                  "+test=workload", f"+activity_from_ns={window[0]}",
                                                  f"+activity_to_ns={window[1]}", f"+period_ns={period}"]
    (work / "run.cmd").write_text(shlex.join(command) + "\n")
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = result.stdout + result.stderr
    (work / "enable_activity.log").write_text(log)
    return result.returncode, log


def parse(log, window):
    """Counts by instance path, the printed window and a list of faults."""
    faults = []
    lines = [line for line in log.splitlines() if line.strip()]
    bench = [line for line in lines if line.startswith("BENCH ")]
    if not bench or bench[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        faults.append("the workload run did not end with BENCH PASS")
    printed = []
    for key in ("power_start_ns", "power_end_ns"):
        found = re.findall(rf"^FIGURE {key} (\S+)", log, re.M)
        if len(found) != 1:
            faults.append(f"FIGURE {key} printed {len(found)} times")
        else:
            printed.append(float(found[0]))
    counts = {}
    for path, loads, cycles, unknown in re.findall(r"^ACTIVITY (\S+) (\d+) (\d+) (\d+)", log, re.M):
        instance, _, probe = path.rpartition(".")
        instance = re.sub(r"^[^.]+\.dut\.", "", instance)
        counts[(instance, probe)] = (int(loads), int(cycles), int(unknown))
    if len(printed) == 2 and (abs(printed[0] - window[0]) > 0.05 or abs(printed[1] - window[1]) > 0.05):
        faults.append(f"counted {window[0]} to {window[1]} ns, the run printed {printed[0]} to {printed[1]} ns")
    return counts, printed, faults


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def rows_of(counts, window, faults):
    rows = []
    seen = set()
    for entry in GROUPS:
        instances = sorted(key[0] for key in counts if key[1] == probe_name(entry))
        if not instances:
            faults.append(f"no counter reported for {entry['module']} {entry['name']}")
        for instance in instances:
            seen.add((instance, probe_name(entry)))
            loads, cycles, unknown = counts[(instance, probe_name(entry))]
            if entry["clock"] != "spi_clk" and cycles == 0:
                faults.append(f"{instance} {entry['name']}: no clock edge in the window")
            if unknown:
                faults.append(f"{instance} {entry['name']}: condition unknown in {unknown} cycles")
            duty = loads / cycles if cycles else 0.0
            scale = cycles / ((window[1] - window[0]) * CORE_MHZ / 1000)
            flops = entry["flops"]
            sequential = flops * (1 - duty) * FLOP_CLOCK_UW * scale
            network = flops * (1 - duty) * FLOP_NET_UW * scale
            gates = math.ceil(flops / CLUSTER)
            gate_cost = gates * GATE_UW * scale
            rows.append(dict(entry, instance=instance, loads=loads, cycles=cycles, duty=duty,
                             sequential_uw=sequential, network_uw=network, gates=gates, gate_uw=gate_cost,
                             saving_uw=sequential + network - gate_cost))
    for key in counts:
        if key not in seen:
            faults.append(f"counter {key[0]}.{key[1]} belongs to no group")
    return rows


def write_table(rows, window, path):
    chosen = [row for row in rows if row["decision"] == "gate"]
    out = []
    out.append("# enable_activity.txt  Load enable duty of register groups in the workload")
    out.append(f"# scripts/enable_activity.py, test=workload, power window {window[0]:.1f} to {window[1]:.1f} ns")
    out.append(f"# flop clock {FLOP_CLOCK_UW:.2f} uW, flop clock net {FLOP_NET_UW:.3f} uW, "
               f"gate clone {GATE_UW:.2f} uW per {CLUSTER} flops, all at {CORE_MHZ} MHz")
    out.append("")
    header = f"{'instance':<34} {'group':<22} {'flops':>5} {'duty':>7} {'saving_uw':>9}  {'decision':<8} condition"
    out.append(header)
    for row in rows:
        decision = "gate" if row["decision"] == "gate" else "keep"
        reason = "" if row["decision"] == "gate" else f"  ({row['decision']})"
        out.append(f"{row['instance']:<34} {row['name']:<22} {row['flops']:>5} {row['duty']:>7.4f} "
                   f"{row['saving_uw']:>9.1f}  {decision:<8} {row['condition']}{reason}")
    out.append("")
    for instance, registers, flops, condition in ALREADY_GATED:
        out.append(f"{instance:<34} {registers:<22} {flops:>5} {'':>7} {'':>9}  {'gated':<8} {condition}")
    out.append("")
    flops = sum(row["flops"] for row in chosen)
    gates = sum(row["gates"] for row in chosen)
    sequential = sum(row["sequential_uw"] for row in chosen) / 1000
    network = sum(row["network_uw"] for row in chosen) / 1000
    gate_cost = sum(row["gate_uw"] for row in chosen) / 1000
    saving = sequential + network - gate_cost
    weighted = sum(row["flops"] * row["duty"] for row in chosen) / flops if flops else 0.0
    clock_after = CLOCK_MW - network + gate_cost
    out.append(f"summary groups_gated {len(chosen)}")
    out.append(f"summary flops_gated {flops}")
    out.append(f"summary gate_clones {gates}")
    out.append(f"summary mean_duty {weighted:.4f}")
    out.append(f"summary sequential_saving_mw {sequential:.2f}")
    out.append(f"summary clock_pin_net_saving_mw {network:.2f}")
    out.append(f"summary gate_cost_mw {gate_cost:.2f}")
    out.append(f"summary core_after_mw {CORE_MW - saving:.2f} goal {CORE_GOAL_MW:.1f}")
    out.append(f"summary clock_after_mw {clock_after:.2f} goal {CLOCK_GOAL_MW:.1f}")
    out.append(f"summary clock_distribution_must_cut_mw {max(0.0, clock_after - CLOCK_GOAL_MW):.2f}")
    out.append(f"summary sequential_after_mw {SEQUENTIAL_MW - sequential:.2f}")
    path.write_text("\n".join(out) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", help="simulator command; the file list, top and plusargs are appended")
    parser.add_argument("--models", nargs="*", default=[], help="cell and SRAM models, read first")
    parser.add_argument("--work", required=True, help="folder for the probes, the file list and the log")
    parser.add_argument("--window", nargs=2, type=float, default=[780325.0, 950525.0],
                        help="power window in ns to count first; a run that prints another is repeated")
    parser.add_argument("--log", help="read this log instead of simulating")
    parser.add_argument("--output", default=str(ROOT / "runs" / "enable_activity.txt"))
    arguments = parser.parse_args()

    work = pathlib.Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "enable_activity_probe.sv").write_text(PROBE)
    (work / "enable_activity_binds.sv").write_text(binds())
    window = list(arguments.window)

    if arguments.log:
        status, log = 0, pathlib.Path(arguments.log).read_text()
    else:
        if not arguments.simulator:
            parser.error("--simulator or --log is needed")
        status, log = simulate(arguments, work, window)
        counts, printed, faults = parse(log, window)
        if len(printed) == 2 and printed != window and status == 0:
            print(f"window {window[0]} to {window[1]} ns differs from the run's, repeating with "
                  f"{printed[0]} to {printed[1]} ns")
            window = printed
            status, log = simulate(arguments, work, window)

    counts, printed, faults = parse(log, window)
    if status != 0:
        faults.append(f"simulator exit {status}")
    rows = rows_of(counts, window, faults)
    if faults:
        for fault in faults:
            print(f"enable activity: {fault}")
        print(f"enable activity FAILED, see {work / 'enable_activity.log'}")
        return 1
    for line in write_table(rows, window, pathlib.Path(arguments.output)):
        if line.startswith("summary"):
            print(line)
    print(f"enable activity: {len(rows)} groups written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
