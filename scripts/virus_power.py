#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# virus_power.py  Power-virus window and power from sign-off reports
# ----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

SLICE_CELL = "kvp_slice"
SRAM_CELLS = ("fakeram_256x128", "fakeram7_64x28")


def fail(message):
    print(f"virus_power: {message}", file=sys.stderr)
    sys.exit(2)


def read_report(run):
    path = Path(run) / "report.json"
    if not path.is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is no JSON report: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                "macro_power_mw", "workload_ns"):
        if key not in figures:
            fail(f"{path} has no figure {key}")
    return path, report, power, figures


def window(path, power):
    """Workload, mode, corner and window as the power check states them."""
    total = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", total or "")
    if not match:
        fail(f"{path}: unparsed power total '{total}'")
    counted = None
    for note in power.get("notes", []):
        found = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            counted = tuple(float(value) for value in found.groups())
    if counted is None:
        fail(f"{path}: no note gives the activity window")
    return {"workload": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "from_ns": counted[0], "to_ns": counted[1], "run_ns": counted[2]}


def instances(run):
    """Per-instance power in mW from the power check's table."""
    path = Path(run) / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"missing {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected columns {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: unparsed line")
            try:
                rows.append((fields[0], fields[1], 1e3 * float(fields[5])))
            except ValueError:
                fail(f"{path}:{number}: unparsed power")
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def activity(run):
    """Annotated pins of the activity file and their mean toggle rate per clock cycle."""
    path = Path(run) / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"missing {path}")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    densities = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            if not line.strip():
                continue
            # The file ends with the loop that applies the table
            if line.startswith("foreach "):
                break
            match = pattern.fullmatch(line.strip())
            if not match:
                fail(f"{path}:{number}: unparsed line")
            densities[match.group(1)] = float(match.group(2))
    clock = densities.get("clk")
    if not clock:
        fail(f"{path} gives no activity on clk")
    data = [value for name, value in densities.items() if name != "clk"]
    # The clock makes two transitions a cycle
    return path, len(densities), clock / 2, 2 * sum(data) / len(data) / clock


def run_log(run):
    path = Path(run) / "activity" / "run.log"
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    if "BENCH PASS" not in text:
        fail(f"{path}: the virus run did not pass")
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.MULTILINE))
    for key in ("virus_steady_cycles", "virus_steady_from_ns", "virus_steady_to_ns", "cycles"):
        if key not in figures:
            fail(f"{path} gives no FIGURE {key}")
    return figures


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header, *rows]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top sign-off output folder")
    parser.add_argument("--slice", required=True, help="slice sign-off output folder with power")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_path, _, top_power, top = read_report(args.top)
    slice_path, _, slice_power, block = read_report(args.slice)
    top_window = window(top_path, top_power)
    slice_window = window(slice_path, slice_power)
    for key in ("workload", "mode", "corner", "from_ns", "to_ns"):
        if top_window[key] != slice_window[key]:
            fail(f"the levels' power runs differ in {key}: {top_window[key]} and {slice_window[key]}")
    top_log = run_log(args.top)
    slice_log = run_log(args.slice)
    for key in ("virus_steady_from_ns", "virus_steady_to_ns"):
        if top_log[key] != slice_log[key]:
            fail(f"the levels' virus runs differ in {key}")
    if abs(float(top_log["virus_steady_from_ns"]) - top_window["from_ns"]) > 0.05 or \
            abs(float(top_log["virus_steady_to_ns"]) - top_window["to_ns"]) > 0.05:
        fail("the power window is not the virus run's steady state")

    # Top: its own cells, and each slice at the power the top's run gave it
    top_rows = instances(args.top)
    own = sum(power for _, cell, power in top_rows if cell != SLICE_CELL)
    slices = sorted(name for name, cell, _ in top_rows if cell == SLICE_CELL)
    if not slices:
        fail(f"the top's power table holds no {SLICE_CELL}")
    per_slice = top["macro_power_mw"] / len(slices)
    if abs(own + top["macro_power_mw"] - top["power_mw"]) > 1e-3 * top["power_mw"]:
        fail(f"the top's own cells ({own:.3f} mW) and its blocks ({top['macro_power_mw']:.3f} mW) "
             f"do not add up to its total {top['power_mw']:.3f} mW")

    # Slice: its SRAMs by Liberty and by the stated macro power
    slice_rows = instances(args.slice)
    sram_liberty = sum(power for _, cell, power in slice_rows if cell in SRAM_CELLS)
    sram_count = sum(1 for _, cell, _ in slice_rows if cell in SRAM_CELLS)
    sram_stated = block["macro_power_mw"] - sram_liberty
    if abs(per_slice - block["power_mw"]) > 0.01:
        fail(f"the top counts each slice at {per_slice:.3f} mW, the slice's run gives {block['power_mw']:.3f} mW")

    top_activity = activity(args.top)
    slice_activity = activity(args.slice)
    cycles = float(top_log["virus_steady_cycles"])

    lines = [
        "Power virus", "===========", "",
        f"Written by scripts/virus_power.py from the sign-off reports of {args.top_run} (top) and "
        f"{args.slice_run} (slice).", "",
    ]
    lines += table("The activity was taken over the window below, the steady state of every slice.",
                   ("Item", "Top", "Slice"), [
                       ("workload", top_window["workload"], slice_window["workload"]),
                       ("mode, corner", f"{top_window['mode']}, {top_window['corner']}",
                        f"{slice_window['mode']}, {slice_window['corner']}"),
                       ("window", f"{top_window['from_ns']} to {top_window['to_ns']} ns",
                        f"{slice_window['from_ns']} to {slice_window['to_ns']} ns"),
                       ("steady cycles", f"{cycles:.0f}", slice_log["virus_steady_cycles"]),
                       ("run length", f"{top_log['cycles']} cycles, {top_window['run_ns']} ns",
                        f"{slice_log['cycles']} cycles, {slice_window['run_ns']} ns"),
                       ("clock in the run", f"{top_activity[2] / 1e6:.1f} MHz", f"{slice_activity[2] / 1e6:.1f} MHz"),
                       ("annotated pins and ports", f"{top_activity[1]:,}", f"{slice_activity[1]:,}"),
                       ("mean toggles per cycle", f"{top_activity[3]:.4f}", f"{slice_activity[3]:.4f}"),
                   ])
    lines += table("The power of each part at that activity is given below in mW.",
                   ("Part", "Power mW", "Source"), [
                       ("top total", f"{top['power_mw']:.2f}", "top run, figure power_mw"),
                       ("top's own cells", f"{own:.2f}", f"top run, {len(top_rows) - len(slices):,} instances"),
                       (f"each of {len(slices)} slice instances", f"{per_slice:.2f}",
                        "top run, its blocks' power over their count"),
                       ("slice alone", f"{block['power_mw']:.2f}", "slice run, figure power_mw"),
                       ("slice clock", f"{block['clock_power_mw']:.2f}", "slice run, figure clock_power_mw"),
                       (f"slice SRAMs ({sram_count})", f"{block['macro_power_mw']:.2f}",
                        "slice run, figure macro_power_mw"),
                       ("of which Liberty", f"{sram_liberty:.2f}", "slice run, SRAM instances"),
                       ("of which stated at full access", f"{sram_stated:.2f}",
                        "slice run, macro power over the Liberty part"),
                   ])
    lines += table("Each slice instance is counted in the top's run at the slice's own power.",
                   ("Instance", "Power mW"), [(name, f"{per_slice:.2f}") for name in slices])
    Path(args.out).write_text("\n".join(lines))
    print(f"virus_power: wrote {args.out}")


if __name__ == "__main__":
    main()
