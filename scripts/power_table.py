#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

TOLERANCE_MW = 0.1
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_WORK = os.path.join(REPO, "build/power_table")

CORE_REGIONS = ["channel0", "channel1", "channel2", "channel3", "channel4", "readout", "output", "clk_core_ungated"]
FE_REGIONS = ["fe_channel0", "fe_channel1", "fe_channel2", "fe_channel3", "fe_channel4", "clk_fe_ungated"]
REGION_ORDER = CORE_REGIONS + FE_REGIONS + ["hclk", "none"]
REGION_CLOCK = {**{r: "clk_core" for r in CORE_REGIONS}, **{r: "clk_fe" for r in FE_REGIONS}, "hclk": "hclk", "none": "-"}


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def read_tsv(path, columns, numeric=()):
    """Rows of a tab-separated file whose header is exactly `columns`."""
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line ({len(fields)} fields, {len(header)} expected): {line.strip()[:120]}")
            row = dict(zip(header, fields))
            for name in numeric:
                if row[name] == "-":
                    row[name] = None
                    continue
                try:
                    row[name] = float(row[name])
                except ValueError:
                    fail(f"{path}:{number}: unparsed number {name}={row[name]!r}")
                if not math.isfinite(row[name]):
                    fail(f"{path}:{number}: {name} is not finite")
            rows.append(row)
    if not rows:
        fail(f"{path} has no rows")
    return rows


# NAMES
STEM_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")   # Yosys cell naming: $_SDFFE_PP0P_ and the like
BIT_INDEX = re.compile(r"(\[\d+\])+$")
SPARE = re.compile(r"^(spare_\w+?_flop)\d+$")


def bank_of(instance):
    name = STEM_SUFFIX.sub("", instance)
    match = SPARE.match(name)
    if match:
        return match.group(1)
    return BIT_INDEX.sub("", name)


# SIGN-OFF FIGURES AND STATED MACRO POWER
def read_report(path):
    with open(need(path)) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            fail(f"{path}: unparsed ({error})")
    for key in ("power_mw", "bench_load_start_ns", "bench_load_end_ns", "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return figures


def read_stated(path):
    with open(need(path), "rb") as handle:
        try:
            config = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: unparsed ({error})")
    return {master: float(mw) for master, mw in config.get("power", {}).get("macro_mw", {}).items()}


# OPENROAD SIDE
def run_openroad(run, work, log):
    env = dict(os.environ, POWER_TABLE_RUN=run, POWER_TABLE_WORK=work, FLOW_THREADS="3",
               BUILD_DIR=os.path.join(work, "flow"))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "scripts/power_table.tcl"]
    with open(log, "w") as handle:
        status = subprocess.run(command, cwd=REPO, env=env, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        text = handle.read()
    if status or "POWER_TABLE DONE" not in text:
        errors = [line for line in text.splitlines() if "ERROR" in line or line.startswith("Error")]
        fail(f"scripts/power_table.tcl failed (status {status}, log {log}): {' / '.join(errors[-3:])}")


# COMBINATIONAL REGIONS
def combinational_regions(cells, nets_path):
    """A combinational cell takes the region of the registers and SRAMs it
    drives: breadth first backwards from their inputs, each cell takes the
    most common region among the cells it loads that were labelled one level
    earlier (ties: alphabetical). A cell that reaches no register (clock gate
    enables, dangling cells) takes the region of the labelled cells that drive
    it, the same way forwards."""
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    with open(need(nets_path)) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 2 or not fields[1].isdigit():
                fail(f"{nets_path}:{number}: unparsed line")
            driver, loads = fields[0], fields[2:]
            for load in loads:
                fanout[driver].add(load)
                fanin[load].add(driver)
    region = {name: cell["region"] for name, cell in cells.items() if cell["kind"] in ("register", "sram", "clock_net")}
    anchors = {name for name, cell in cells.items() if cell["kind"] in ("register", "sram")}
    open_cells = {name for name, cell in cells.items() if cell["kind"] == "other"}

    def sweep(edges_out, edges_in, start):
        frontier = set(start)
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in edges_in.get(name, ()):
                    if other in open_cells and other not in region:
                        votes[other][region[name]] += 1
            frontier = set()
            for other, counter in votes.items():
                best = max(counter.values())
                region[other] = sorted(r for r, n in counter.items() if n == best)[0]
                frontier.add(other)

    sweep(fanout, fanin, anchors)      # backwards: from a register to the cells that drive it
    sweep(fanin, fanout, [n for n in region if cells[n]["kind"] != "clock_net"])   # forwards, for what drives no register
    return region


# RTL WORKLOAD
def rtl_sources(src, wrapper):
    """The bench's files as tb/run.sh lists them, from the source tree SRC."""
    with open(need(os.path.join(src, "design.json"))) as handle:
        files = json.load(handle)["files"]
    models = sorted(f"rtl/models/cells/{f}" for f in os.listdir(os.path.join(src, "rtl/models/cells")) if f.endswith(".sv"))
    models += sorted(f"rtl/models/{f}" for f in os.listdir(os.path.join(src, "rtl/models")) if f.endswith(".sv"))
    for name in models + files:
        need(os.path.join(src, name))
    return models + files + ["tb/quadrille_hist_tb.sv", wrapper]


def run_source(run):
    """The source tree that the run's own workload ran in (its bench command's cd), else this repository."""
    cmd = os.path.join(run, "bench", "run.test=workload.log.cmd")
    if os.path.exists(cmd):
        match = re.match(r"cd (\S+) &&", open(cmd).read())
        if match and os.path.isdir(match.group(1)):
            return match.group(1)
    return REPO


def rtl_counts(work, src, figures, bank_names, log_lines):
    """Build the bench with a trace into WORK/rtl, run +test=workload
    +period_ns=1, and count for each bank the distinct times within the
    workload window at which any of its bits changed."""
    rtl_dir = os.path.join(work, "rtl")
    os.makedirs(rtl_dir, exist_ok=True)
    start, end = figures["bench_load_start_ns"], figures["bench_load_end_ns"]
    wrapper = os.path.join(rtl_dir, "power_table_dump.sv")
    wrapper_text = """`timescale 1ns/1ps
module power_table_dump;
  quadrille_hist_tb tb();
  real from_ns = 0.0;
  real to_ns = 0.0;
  string path = "dump.vcd";
  initial begin
    void'($value$plusargs("dump_from_ns=%f", from_ns));
    void'($value$plusargs("dump_to_ns=%f", to_ns));
    void'($value$plusargs("dump_file=%s", path));
    #(from_ns);
    $dumpfile(path);
    $dumpvars(0, tb.dut);
    $display("DUMP ON %0.3f", $realtime);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("DUMP OFF %0.3f", $realtime);
  end
endmodule
"""
    if not os.path.exists(wrapper) or open(wrapper).read() != wrapper_text:
        with open(wrapper, "w") as handle:
            handle.write(wrapper_text)
    sources = rtl_sources(src, wrapper)
    binary = os.path.join(rtl_dir, "obj", "Vpower_table_dump")
    stamp = os.path.join(rtl_dir, "sources.txt")
    listing = "\n".join(f"{s} {os.path.getmtime(os.path.join(src, s))}" for s in sources)
    if not (os.path.exists(binary) and os.path.exists(stamp) and open(stamp).read() == listing):
        command = ["verilator", "--binary", "--timing", "--trace", "-j", "4", "-Wno-fatal", "--top-module", "power_table_dump",
                   "-Mdir", os.path.join(rtl_dir, "obj")] + sources
        with open(os.path.join(rtl_dir, "build.log"), "w") as handle:
            if subprocess.run(command, cwd=src, stdout=handle, stderr=subprocess.STDOUT).returncode:
                fail(f"Verilator build failed, see {rtl_dir}/build.log")
        with open(stamp, "w") as handle:
            handle.write(listing)
    vcd = os.path.join(rtl_dir, "workload.vcd")
    run_log = os.path.join(rtl_dir, "run.log")
    with open(run_log, "w") as handle:
        subprocess.run([binary, "+test=workload", "+period_ns=1", f"+dump_from_ns={start - 2.0:.3f}",
                        f"+dump_to_ns={end + 2.0:.3f}", f"+dump_file={vcd}"], cwd=src, stdout=handle, stderr=subprocess.STDOUT)
    text = open(run_log).read()
    printed = {k: float(v) for k, v in re.findall(r"FIGURE (load_start_ns|load_end_ns) ([0-9.]+)", text)}
    if set(printed) != {"load_start_ns", "load_end_ns"}:
        fail(f"RTL workload printed no load window, see {run_log}")
    if abs(printed["load_start_ns"] - start) > 0.01 or abs(printed["load_end_ns"] - end) > 0.01:
        fail(f"RTL workload window {printed} is not sign-off's {start}..{end}")
    log_lines.append(f"RTL workload of {src}: load window {printed['load_start_ns']:.3f}..{printed['load_end_ns']:.3f} ns, as sign-off's")

    # VCD: scope path below tb.dut, generate blocks as NAME[N]
    lookup = set(bank_names)
    ids = collections.defaultdict(set)
    scopes = []
    timescale_ns = None
    counts = collections.Counter()
    last = {}
    now = None
    with open(need(vcd)) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "$timescale":
                spec = " ".join(parts[1:]).replace("$end", "").strip() or handle.readline().strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", spec)
                if not match:
                    fail(f"{vcd}: unparsed timescale {spec!r}")
                timescale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            elif parts[0] == "$scope":
                scopes.append(re.sub(r"\((\d+)\)", r"[\1]", parts[2]))
            elif parts[0] == "$upscope":
                scopes.pop()
            elif parts[0] == "$var":
                code, name = parts[3], parts[4]
                if scopes[:3] != ["power_table_dump", "tb", "dut"]:
                    continue
                path = ".".join(scopes[3:] + [name])      # below power_table_dump.tb.dut
                stem = BIT_INDEX.sub("", re.sub(r"\((\d+)\)", r"[\1]", path))
                if stem in lookup:
                    ids[code].add(stem)
        if timescale_ns is None:
            fail(f"{vcd}: no timescale")
        for line in handle:
            head = line[0:1]
            if head == "#":
                now = int(line[1:]) * timescale_ns
                continue
            if head in "01xzXZ":
                code = line[1:].strip()
            elif head in "bBrR":
                code = line.split()[1]
            else:
                continue
            if now is None or not (start < now <= end + 1e-6):
                continue
            for stem in ids.get(code, ()):
                if last.get(stem) != now:
                    last[stem] = now
                    counts[stem] += 1
    found = {stem for stems in ids.values() for stem in stems}
    os.remove(vcd)
    return counts, found


# REPORT TABLES
def table(headers, rows, total=None):
    """reStructuredText simple table; the first column left, the rest right."""
    cells = [headers] + rows + ([total] if total else [])
    widths = [max(len(str(row[i])) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(str(v).ljust(w) if i == 0 else str(v).rjust(w) for i, (v, w) in enumerate(zip(row, widths))).rstrip()

    out = [rule, line(headers), rule] + [line(r) for r in rows]
    if total:
        out += [rule, line(total)]
    return out + [rule]


def mw(value):
    return f"{value * 1e3:.3f}"


def pct(value, total):
    return f"{100.0 * value / total:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--instances", help="per-instance power table (default RUN/power/instances.tsv)")
    parser.add_argument("--report-json", help="the run's report.json (default RUN/report.json)")
    parser.add_argument("--limits", default=os.path.join(REPO, "signoff/quadrille_hist.limits.toml"),
                        help="sign-off configuration with [power] macro_mw")
    parser.add_argument("--work", default=DEFAULT_WORK, help="scratch folder for OpenROAD and Verilator")
    parser.add_argument("--reuse", action="store_true", help="reuse WORK/session from an earlier run of the same RUN")
    parser.add_argument("--rtl", action="store_true", help="count bank loads in an RTL run of the workload")
    parser.add_argument("--rtl-src", help="source tree of the RTL run (default: the run's own, from its bench command)")
    parser.add_argument("--out", required=True, help="report to write (.rst)")
    args = parser.parse_args()
    started = time.time()
    run = os.path.abspath(args.run)
    instances_path = args.instances or os.path.join(run, "power/instances.tsv")
    report_path = args.report_json or os.path.join(run, "report.json")

    # 1. Inputs and the total, before any tool runs
    for part in ("power/power.tcl", "activity/activity.tcl", "layout/final.odb", "parasitics/TT.spef", "power/ports.sdc"):
        need(os.path.join(run, part))
    figures = read_report(report_path)
    stated_per = read_stated(args.limits)
    rows = read_tsv(instances_path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"],
                    ("internal_w", "switching_w", "leakage_w", "total_w"))
    signoff = {}
    for number, row in enumerate(rows, 2):
        if row["instance"] in signoff:
            fail(f"{instances_path}:{number}: instance {row['instance']} twice")
        if abs(row["internal_w"] + row["switching_w"] + row["leakage_w"] - row["total_w"]) > 1e-9 + 1e-6 * abs(row["total_w"]):
            fail(f"{instances_path}:{number}: total_w is not the sum of its parts")
        signoff[row["instance"]] = row
    liberty_w = sum(r["total_w"] for r in rows)
    macro_count = collections.Counter(r["cell"] for r in rows if r["cell"] in stated_per)
    stated_w = sum(stated_per[m] * n for m, n in macro_count.items()) * 1e-3
    table_mw = (liberty_w + stated_w) * 1e3
    if abs(table_mw - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the table's total {table_mw:.3f} mW (Liberty {liberty_w * 1e3:.3f} + stated SRAM {stated_w * 1e3:.3f}) "
             f"is not sign-off's power_mw {figures['power_mw']:.3f} within {TOLERANCE_MW} mW")
    checked = time.time()

    # 2. OpenROAD: clock trees, register split, activity, nets
    session = os.path.join(os.path.abspath(args.work), "session")
    os.makedirs(session, exist_ok=True)
    stamp_path = os.path.join(session, "run.txt")
    outputs = ["cells.tsv", "sram_pins.tsv", "flops.tsv", "nets.tsv"]
    reusable = args.reuse and os.path.exists(stamp_path) and open(stamp_path).read() == run and \
        all(os.path.exists(os.path.join(session, f)) for f in outputs)
    if not reusable:
        if os.path.exists(stamp_path):
            os.remove(stamp_path)
        run_openroad(run, session, os.path.join(session, "openroad.log"))
        with open(stamp_path, "w") as handle:
            handle.write(run)
    openroad_done = time.time()
    cells = {r["instance"]: r for r in read_tsv(os.path.join(session, "cells.tsv"),
             ["instance", "master", "kind", "clock", "region"])}
    sram_pins = read_tsv(os.path.join(session, "sram_pins.tsv"),
                         ["instance", "pin", "clock", "region", "internal_w", "switching_w", "leakage_w"],
                         ("internal_w", "switching_w", "leakage_w"))
    flop_cols = ("clock_density", "clock_duty", "output_density", "output_duty", "internal_w", "switching_w", "leakage_w",
                 "clock_internal_w", "clock_switching_w", "clock_leakage_w")
    flops = {r["instance"]: r for r in read_tsv(os.path.join(session, "flops.tsv"),
             ["instance", "clock_pin", "clock_density", "clock_duty", "output_pin", "output_density", "output_duty",
              "internal_w", "switching_w", "leakage_w", "clock_internal_w", "clock_switching_w", "clock_leakage_w"],
             flop_cols)}

    # The session must be sign-off's: same instances, and the same power for each register
    if set(cells) != set(signoff):
        extra, missing = sorted(set(cells) - set(signoff)), sorted(set(signoff) - set(cells))
        fail(f"instances differ between the session and {instances_path}: {len(extra)} only in the session "
             f"({extra[:3]}), {len(missing)} only in the table ({missing[:3]})")
    registers = {n for n, c in cells.items() if c["kind"] == "register"}
    if set(flops) != registers:
        fail(f"{len(registers ^ set(flops))} registers lack a power split, e.g. {sorted(registers ^ set(flops))[:3]}")
    worst = max(abs(f["internal_w"] + f["switching_w"] + f["leakage_w"] - signoff[n]["total_w"]) for n, f in flops.items())
    recomputed = sum(f["internal_w"] + f["switching_w"] + f["leakage_w"] for f in flops.values())
    original = sum(signoff[n]["total_w"] for n in flops)
    if abs(recomputed - original) * 1e3 > 0.01:
        fail(f"the session's register power {recomputed * 1e3:.4f} mW is not that of {instances_path}, {original * 1e3:.4f} mW")

    # 3. Classification
    comb_region = combinational_regions(cells, os.path.join(session, "nets.tsv"))
    for name, cell in cells.items():
        kind, master = cell["kind"], cell["master"]
        if kind == "physical":
            if signoff[name]["total_w"] != 0.0:
                fail(f"physical cell {name} ({master}) has power {signoff[name]['total_w']} W")
            continue
        if kind not in ("clock_net", "register", "sram", "other"):
            fail(f"instance {name}: unknown kind {kind}")
        if kind == "sram" and master not in stated_per:
            fail(f"SRAM {name} ({master}) has no stated power in {args.limits}")
        if kind == "other":
            if name.startswith("spare_") or name in comb_region or master.startswith("TIE"):
                cell["region"] = comb_region.get(name, "none")
                cell["clock"] = REGION_CLOCK.get(cell["region"], "-")
            else:
                fail(f"instance {name} ({master}) cannot be classified: it is on no clock tree, no register and drives none")
        if cell["region"] not in REGION_CLOCK:
            fail(f"instance {name} ({master}) is in region {cell['region']!r}, which the table does not know")

    # 4. Power parts, in W: (group, region, internal, switching, leakage, stated)
    parts = []
    leak_by_group = collections.Counter()
    for name, cell in cells.items():
        kind = cell["kind"]
        if kind == "physical":
            continue
        region = cell["region"]
        i, s, l = signoff[name]["internal_w"], signoff[name]["switching_w"], signoff[name]["leakage_w"]
        if kind == "clock_net":
            parts.append(("clock network", region, i, s, l, 0.0))
        elif kind == "other":
            parts.append(("combinational", region, i, s, l, 0.0))
        elif kind == "register":
            ci, cs = flops[name]["clock_internal_w"], flops[name]["clock_switching_w"]
            parts.append(("register clock pins", region, ci, cs, 0.0, 0.0))
            parts.append(("register data", region, i - ci, s - cs, l, 0.0))
        elif kind == "sram":
            group = f"SRAM {cell['master']}"
            pins = [p for p in sram_pins if p["instance"] == name]
            # Each clock pin's part to its own region; the rest and the stated power to the first (write or only) pin's region
            rest_i, rest_s = i, s
            first = sorted(pins, key=lambda p: (p["pin"] != "wclk", p["pin"]))[0]["region"]
            for pin in pins:
                parts.append((group, pin["region"], pin["internal_w"], pin["switching_w"], 0.0, 0.0))
                rest_i -= pin["internal_w"]
                rest_s -= pin["switching_w"]
            parts.append((group, first, rest_i, rest_s, l, stated_per[cell["master"]] * 1e-3))
    total_w = sum(p[2] + p[3] + p[4] + p[5] for p in parts)
    if abs(total_w * 1e3 - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"the classified total {total_w * 1e3:.3f} mW is not sign-off's power_mw {figures['power_mw']:.3f}")

    lines = []
    srams = sorted({c["master"] for c in cells.values() if c["kind"] == "sram"})
    lines += [f"Power of run {run} at TT over the workload window {figures['bench_load_start_ns']:.3f}.."
              f"{figures['bench_load_end_ns']:.3f} ns: {total_w * 1e3:.3f} mW (sign-off power_mw {figures['power_mw']:.3f}). "
              "1. By group, mW; leakage apart (by group in section 4):",
              ""]
    group_order = ["clock network", "register clock pins", "register data", "combinational"] + [f"SRAM {m}" for m in srams]
    count_by_group = collections.Counter()
    for name, cell in cells.items():
        kind = cell["kind"]
        if kind == "register":
            count_by_group["register clock pins"] += 1
            count_by_group["register data"] += 1
        elif kind == "clock_net":
            count_by_group["clock network"] += 1
        elif kind == "other":
            count_by_group["combinational"] += 1
        elif kind == "sram":
            count_by_group[f"SRAM {cell['master']}"] += 1
    rows_out = []
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
    for group, region, i, s, l, st in parts:
        acc = sums[group]
        acc[0] += i; acc[1] += s; acc[2] += l; acc[3] += st
    for group in group_order:
        i, s, l, st = sums[group]
        leak_by_group[group] = l
        rows_out.append([group, count_by_group[group], mw(i), mw(s), mw(st) if group.startswith("SRAM") else "-",
                         mw(i + s + st), pct(i + s + st, total_w)])
    leak = sum(leak_by_group.values())
    rows_out.append(["leakage (all groups)", "-", "-", "-", "-", mw(leak), pct(leak, total_w)])
    lines += table(["group", "cells", "internal", "switching", "stated", "power", "%"], rows_out,
                   ["total", sum(count_by_group[g] for g in group_order if g != "register data"),
                    mw(sum(sums[g][0] for g in group_order)), mw(sum(sums[g][1] for g in group_order)),
                    mw(sum(sums[g][3] for g in group_order)), mw(total_w), "100.0"])
    lines.append("")

    # Region table
    reg = collections.defaultdict(lambda: collections.Counter())
    region_counts = collections.defaultdict(collections.Counter)
    for group, region, i, s, l, st in parts:
        key = {"clock network": "clock", "register clock pins": "regclk", "register data": "regdata",
               "combinational": "comb"}.get(group, "sram")
        reg[region][key] += i + s + st
        reg[region]["leak"] += l
    for name, cell in cells.items():
        if cell["kind"] == "register":
            region_counts[cell["region"]]["regs"] += 1
        elif cell["kind"] == "sram":
            region_counts[cell["region"]]["srams"] += 1
    rows_out = []
    for region in REGION_ORDER:
        if region not in reg or (region == "none" and sum(reg[region].values()) < 0.5e-6):
            continue
        r = reg[region]
        total_r = sum(r.values())
        rows_out.append([region, REGION_CLOCK[region], region_counts[region]["regs"], region_counts[region]["srams"],
                         mw(r["clock"]), mw(r["regclk"]), mw(r["regdata"]), mw(r["comb"]), mw(r["sram"]), mw(r["leak"]),
                         mw(total_r), pct(total_r, total_w)])
    for region in reg:
        if region not in REGION_ORDER:
            fail(f"region {region} is not in the table's order")
    lines += ["2. By clock region, mW (sram: Liberty and stated; rules in section 5):", ""]
    lines += table(["region", "clock", "regs", "srams", "clk net", "reg clk", "reg data", "comb", "sram", "leak", "total", "%"],
                   rows_out, ["total", "", sum(c["regs"] for c in region_counts.values()),
                              sum(c["srams"] for c in region_counts.values()),
                              *[mw(sum(reg[x][k] for x in reg)) for k in ("clock", "regclk", "regdata", "comb", "sram", "leak")],
                              mw(total_w), "100.0"])
    lines.append("")
    domain = collections.Counter()
    for region, r in reg.items():
        domain[REGION_CLOCK[region]] += sum(r.values())
    lines += ["By clock domain:", ""]
    lines += table(["clock", "power", "%"], [[d, mw(v), pct(v, total_w)] for d, v in sorted(domain.items()) if d != "-" or v])
    lines.append("")

    # 5. Banks
    periods = {c: figures.get(f"period_{c}_ns") for c in ("clk_core", "clk_fe", "hclk")}
    window = figures["bench_load_end_ns"] - figures["bench_load_start_ns"]
    root_density = {}
    banks = collections.defaultdict(lambda: {"flops": 0, "power": 0.0, "clock": None, "regions": set(), "max_share": 0.0,
                                             "clock_share": 0.0})
    for name, cell in cells.items():
        if cell["kind"] != "register":
            continue
        bank = banks[bank_of(name)]
        bank["flops"] += 1
        bank["power"] += signoff[name]["total_w"]
        bank["regions"].add(cell["region"])
        if bank["clock"] not in (None, cell["clock"]):
            fail(f"bank {bank_of(name)} has registers on two clocks")
        bank["clock"] = cell["clock"]
        flop = flops.get(name)
        if flop is None:
            fail(f"register {name} has no activity record")
        period = periods.get(cell["clock"])
        if not period:
            fail(f"no period_{cell['clock']}_ns in {report_path}")
        # changes per cycle of the bank's (ungated) clock: one change is one output toggle
        share = flop["output_density"] * period * 1e-9
        bank["max_share"] = max(bank["max_share"], share)
        bank["clock_share"] = max(bank["clock_share"], flop["clock_density"] * period * 1e-9 / 2.0)
    rtl_note = "not run (no --rtl)"
    counts = found = None
    if args.rtl:
        log_lines = []
        src = os.path.abspath(args.rtl_src) if args.rtl_src else run_source(run)
        counts, found = rtl_counts(os.path.abspath(args.work), src, figures, list(banks), log_lines)
        missing = sorted(set(banks) - found)
        rtl_note = "; ".join(log_lines) + f"; {len(found)} of {len(banks)} banks found in the RTL trace" + \
            (f" (loads n/a for {', '.join(missing)})" if missing else "")
    rtl_done = time.time()

    def bank_row(name, bank):
        cycles = window / periods[bank["clock"]]
        if counts is not None and name in found:
            loads = pct(counts[name], cycles)
        else:
            loads = "n/a"
        regions = ",".join(sorted(bank["regions"]))
        return [name, regions, bank["flops"], mw(bank["power"]), f"{100.0 * bank['power'] / total_w:.2f}",
                f"{100 * bank['clock_share']:.1f}", f"{100 * bank['max_share']:.1f}", loads]

    heads = ["bank", "region", "flops", "power", "%", "clk %", "max bit %", "loads %"]
    top = sorted(banks.items(), key=lambda kv: -kv[1]["power"])[:25]
    lines += [f"3. Register banks ({len(banks)} banks, {sum(b['flops'] for b in banks.values())} registers)", "",
              "clk %: share of the clock's workload cycles in which the bank's clock pins get an edge (gating); "
              "max bit %: the largest output toggle rate of one bit per clock cycle (gate-level activity; an upper "
              "bound per bit, not the per-cycle union); loads %: share of cycles in which any bit changes (RTL "
              "workload run, per-cycle union).", "", "25 banks with the most power:", ""]
    lines += table(heads, [bank_row(n, b) for n, b in top])
    lines.append("")

    def idle_share(name, bank):
        if counts is not None and name in found:
            return counts[name] / (window / periods[bank["clock"]])
        return bank["max_share"]
    slow = [(n, b) for n, b in banks.items() if idle_share(n, b) < 0.5]
    slow.sort(key=lambda kv: (-kv[1]["flops"], -kv[1]["power"]))
    basis = "loads %" if counts is not None else "max bit % (no RTL run)"
    lines += [f"25 largest banks that load in under 50% of cycles (by {basis}; {len(slow)} such banks):", ""]
    lines += table(heads, [bank_row(n, b) for n, b in slow[:25]])
    lines.append("")

    # 4. Leakage by group
    lines += ["4. Leakage by group", ""]
    lines += table(["group", "leakage", "% of leakage", "% of total"],
                   [[g, mw(leak_by_group[g]), pct(leak_by_group[g], leak), pct(leak_by_group[g], total_w)] for g in group_order],
                   ["total", mw(leak), "100.0", pct(leak, total_w)])
    lines.append("")

    lines += ["5. Method", "",
              f"* Sources: {instances_path} (sign-off's per-instance Liberty power) plus the stated power per SRAM of "
              f"{args.limits} [power] macro_mw ({', '.join(f'{m} {stated_per[m]} mW x{macro_count[m]}' for m in sorted(macro_count))}"
              f" = {stated_w * 1e3:.3f} mW); Liberty {liberty_w * 1e3:.3f} + stated {stated_w * 1e3:.3f} = {table_mw:.3f} mW "
              f"against power_mw {figures['power_mw']:.3f} (limit {TOLERANCE_MW} mW). Sign-off's macro_power_mw "
              f"{figures['macro_power_mw']:.3f} is the SRAMs' Liberty power plus the stated part.",
              f"* Register split: OpenSTA in OpenROAD rebuilt sign-off's power session (its Liberty files, final.odb, TT.spef, "
              f"ports.sdc, activity.tcl; largest difference from instances.tsv over the registers {worst * 1e3:.2e} mW), then "
              "recomputed each register with the activity of every pin but its clock pin (D, SI, SE, resets, Q/QN) at zero; "
              "that is the clock-pin part, and the register's sign-off power less it is the data part (with all leakage).",
              "* Clock network: the cells that the tree walk of flow/backend.tcl (tree_walk, as clock_leaves uses it) meets "
              "from each clock's root mux, plus the root muxes, the regional and FIFO entry gates and any buffer between a "
              "clock port and its root mux.",
              "* Regions: a register or SRAM takes the region of the tree that reaches its clock pin: the regional gate's "
              "name (gate_region; FIFO entry gates count to their fe_channelN), else CLOCK_ungated (hclk for hclk). "
              "An SRAM's clock pins may lie in two regions: each pin's part (the SRAM's power less its power with that "
              "pin's activity at zero) goes to the pin's region; the rest, leakage and the stated power go to the "
              "wclk (else first) pin's region. A combinational cell takes the region of the registers and SRAMs it drives "
              "(breadth first backwards from their inputs; the most common region among its loads at the nearest level, "
              "ties alphabetical); a cell that drives none takes that of the registers driving it; what reaches neither "
              "(spare cells, their ties) is region none, shown only from 0.0005 mW: "
              f"{sum(1 for c in cells.values() if c['kind'] == 'other' and c['region'] == 'none')} cells, "
              f"{sum(reg['none'].values()) * 1e3:.6f} mW.",
              "* Banks: instance names less Yosys's $_..._ suffix and trailing bit indices ([N]); spare flops by cluster "
              "name. RTL loads: " + rtl_note + ".",
              f"* Run times: inputs and total check {checked - started:.1f} s, OpenROAD session "
              f"{openroad_done - checked:.1f} s{' (reused)' if reusable else ''}, RTL {rtl_done - openroad_done:.1f} s, "
              f"total {time.time() - started:.1f} s.", ""]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"power table: {total_w * 1e3:.3f} mW (sign-off {figures['power_mw']:.3f} mW), written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_table: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
