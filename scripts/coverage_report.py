# ----------------------------------------------------------------------------
# coverage_report.py  Merged line and branch coverage of the RTL per module
# ----------------------------------------------------------------------------
import argparse
import collections
import json
import os
import sys

BLOCK_KINDS = {"block"}


def parse_key(text):
    fields = {}
    for item in text.split("\x01"):
        if "\x02" in item:
            name, value = item.split("\x02", 1)
            fields[name] = value
    return fields


def statement_lines(text):
    lines = set()
    for part in text.split(","):
        if not part:
            continue
        if "-" in part:
            first, last = part.split("-", 1)
            lines.update(range(int(first), int(last) + 1))
        else:
            lines.add(int(part))
    return lines


def read_counts(paths, root):
    points = collections.defaultdict(int)
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            first = handle.readline()
            if not first.startswith("# SystemC::Coverage"):
                sys.exit(f"{path}: not a coverage file")
            for number, line in enumerate(handle, 2):
                line = line.rstrip("\n")
                if not line.startswith("C '"):
                    sys.exit(f"{path}:{number}: unread line")
                key, count = line[3:].rsplit("' ", 1)
                fields = parse_key(key)
                source = os.path.relpath(os.path.realpath(fields["f"]), root)

                # the macro and cell models stand in for the kit's views
                if not source.startswith("rtl/") or source.startswith("rtl/models/"):
                    continue
                page = fields.get("page", "").split("/")[0]
                if page not in ("v_line", "v_branch"):
                    sys.exit(f"{path}:{number}: coverage of kind {page or 'unknown'}, which the report does not count")
                point = (source, int(fields["l"]), int(fields.get("n", 0)), page, fields.get("o", ""),
                         fields.get("S", fields["l"]))
                points[point] += int(count)
    return points


# A point counts once however many instances its module has, and is hit when
# any run hit it in any instance. Arms of if, case and conditional
# expressions are branches, and their statement lines count as lines too.
def summarize(points):
    modules = collections.defaultdict(lambda: {"lines": {}, "branches": {}})
    for (source, line, column, page, kind, statements), count in points.items():
        entry = modules[source]
        if page == "v_line" and kind in BLOCK_KINDS:
            for number in statement_lines(statements):
                entry["lines"][number] = entry["lines"].get(number, 0) + count
        else:
            branch = (line, column, page, kind)
            entry["branches"][branch] = entry["branches"].get(branch, 0) + count
            for number in statement_lines(statements):
                entry["lines"][number] = entry["lines"].get(number, 0) + count
    return modules


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".")
    parser.add_argument("--uncovered", help="file for the points that no run reached")
    parser.add_argument("--design", help="design file whose RTL list names the files expected")
    parser.add_argument("counts", nargs="+")
    arguments = parser.parse_args()

    root = os.path.realpath(arguments.root)
    points = read_counts(arguments.counts, root)
    if not points:
        sys.exit("no coverage point of the RTL was read")
    modules = summarize(points)

    # per-module table
    print(f"{'Module file':44s} {'Lines':>15s} {'%':>6s} {'Branches':>15s} {'%':>6s}")
    totals = [0, 0, 0, 0]
    missed = []
    for source in sorted(modules):
        lines = modules[source]["lines"]
        branches = modules[source]["branches"]
        line_hit = sum(1 for count in lines.values() if count > 0)
        branch_hit = sum(1 for count in branches.values() if count > 0)
        totals[0] += line_hit
        totals[1] += len(lines)
        totals[2] += branch_hit
        totals[3] += len(branches)
        print(f"{source:44s} {line_hit:>7d} of {len(lines):<4d} {percent(line_hit, len(lines)):6.1f} "
              f"{branch_hit:>7d} of {len(branches):<4d} {percent(branch_hit, len(branches)):6.1f}")
        missed += [f"{source}:{number} line" for number, count in sorted(lines.items()) if count == 0]
        missed += [f"{source}:{line}:{column} {kind or page} branch"
                   for (line, column, page, kind), count in sorted(branches.items()) if count == 0]
    print(f"{'all RTL':44s} {totals[0]:>7d} of {totals[1]:<4d} {percent(totals[0], totals[1]):6.1f} "
          f"{totals[2]:>7d} of {totals[3]:<4d} {percent(totals[2], totals[3]):6.1f}")
    print(f"FIGURE coverage_lines_pct {percent(totals[0], totals[1]):.1f}")
    print(f"FIGURE coverage_branches_pct {percent(totals[2], totals[3]):.1f}")

    # RTL without a procedure or a branch has no point to count
    if arguments.design:
        with open(arguments.design) as handle:
            expected = [name for name in json.load(handle)["files"] if not name.startswith("rtl/models/")]
        pointless = [name for name in expected if name not in modules]
        print(f"{len(pointless)} files have no line or branch point: {' '.join(pointless) or 'none'}")

    if arguments.uncovered:
        with open(arguments.uncovered, "w") as handle:
            handle.write("\n".join(missed) + "\n")


if __name__ == "__main__":
    main()
