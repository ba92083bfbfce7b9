#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate_join.py : one table of flow and sign-off endpoint slack
# -----------------------------------------------------------------------------

import hashlib
import json
import statistics
import sys
from pathlib import Path

SESSIONS = ("flow", "open")

# Readings in the order in which one setting after another moves from the
# flow's to sign-off's
STEPS = (
    ("flow_ps", "flow"),
    ("extraction_ps", "sign-off SPEF"),
    ("open_ps", "OpenROAD timer"),
    ("signoff_ps", "sign-off"),
)


def read_session(path):
    if not path.is_file():
        sys.exit(f"missing {path}")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
        row = dict(zip(header, fields))
        for key in header[4:]:
            try:
                row[key] = float(row[key])
            except ValueError:
                sys.exit(f"{path}:{number}: {key} is not a number")
        rows.append(row)
    if not rows:
        sys.exit(f"{path} holds no endpoints")
    return rows


def join_case(folder, case):
    sessions = {name: read_session(folder / f"{case}.{name}.tsv") for name in SESSIONS}
    joined = []
    for index, row in enumerate(sessions["flow"]):
        entry = dict(row)
        for name in SESSIONS[1:]:
            other = sessions[name]
            if len(other) != len(sessions["flow"]):
                sys.exit(f"{case}.{name}.tsv lists {len(other)} endpoints, the flow session {len(sessions['flow'])}")
            match = other[index]
            if (match["side"], match["endpoint"]) != (row["side"], row["endpoint"]):
                sys.exit(f"{case}.{name}.tsv row {index + 2} is {match['endpoint']}, not {row['endpoint']}")
            entry.update({key: value for key, value in match.items() if key.endswith("_ps")})
        joined.append(entry)
    return joined


def endpoint_table(case, rows):
    widths = (5, 76) + (9,) * len(STEPS)
    titles = ("side", "endpoint", "flow", "spef", "openroad", "signoff")
    lines = [f"{case}, slack in ps", ""]
    lines.append("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip())
    for row in rows:
        cells = [row["side"].ljust(widths[0]), row["endpoint"][:widths[1]].ljust(widths[1])]
        cells += [f"{row[key]:9.2f}" for key, _ in STEPS]
        lines.append("  ".join(cells))
    return lines


def step_summary(cases):
    lines = ["Change of slack at each step, ps: mean, least and largest over the listed endpoints", ""]
    titles = ["case", "side"] + [label for _, label in STEPS[1:]] + ["flow to sign-off"]
    lines.append("  ".join(f"{title:>19}" if i > 1 else f"{title:<10}" for i, title in enumerate(titles)))
    for case, rows in cases:
        for side in ("max", "min"):
            picked = [row for row in rows if row["side"] == side]
            cells = [f"{case:<10}", f"{side:<10}"]
            pairs = [(before, after) for (before, _), (after, _) in zip(STEPS, STEPS[1:])]
            pairs.append((STEPS[0][0], STEPS[-1][0]))
            for before, after in pairs:
                changes = [row[after] - row[before] for row in picked]
                cells.append(f"{statistics.mean(changes):+6.2f} {min(changes):+6.2f} {max(changes):+6.2f}")
            lines.append("  ".join(cells))
    return lines


def worst_summary(cases):
    lines = ["Worst listed slack, ps", ""]
    lines.append(f"{'case':<10}  {'side':<4}  {'flow':>8}  {'sign-off':>8}  {'gap':>7}")
    for case, rows in cases:
        for side in ("max", "min"):
            picked = [row for row in rows if row["side"] == side]
            flow = min(row["flow_ps"] for row in picked)
            signoff = min(row["signoff_ps"] for row in picked)
            lines.append(f"{case:<10}  {side:<4}  {flow:8.2f}  {signoff:8.2f}  {signoff - flow:+7.2f}")
    return lines


# Stops unless each file is the one that sign-off read under KEY, so that
# both sides of the table time the same layout and constraints.
def check_inputs(report, pairs):
    inputs = json.loads(Path(report).read_text())["inputs"]
    for pair in pairs:
        key, _, path = pair.partition("=")
        path = path or key
        if key not in inputs:
            sys.exit(f"{report} records no input {key}")
        digest = hashlib.sha256(Path(path).read_bytes()).hexdigest()
        if digest != inputs[key]:
            sys.exit(f"{path} differs from the {key} that sign-off read")
        print(f"{path}: as sign-off read it")


def main():
    if len(sys.argv) >= 3 and sys.argv[1] == "inputs":
        check_inputs(sys.argv[2], sys.argv[3:])
        return
    if len(sys.argv) < 3:
        sys.exit("usage: correlate_join.py FOLDER CASE... | inputs REPORT KEY[=PATH]...")
    folder = Path(sys.argv[1])
    cases = [(case, join_case(folder, case)) for case in sys.argv[2:]]
    lines = worst_summary(cases) + [""] + step_summary(cases)
    for case, rows in cases:
        lines += [""] + endpoint_table(case, rows)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
