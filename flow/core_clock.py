#!/usr/bin/env python3
"""Prints core_clk's period and setup uncertainty, in ps, of a level.

The sign-off configuration of each level sets them in its mode entries, as
the variables that constraints/core_clock.sdc reads; the Makefile exports
the same figures to the flow. Every mode of a level must give the same two
figures, and the script stops otherwise.

    python3 flow/core_clock.py signoff/LEVEL.toml
"""
import sys
import tomllib

NAMES = ("CORE_CLK_PERIOD_PS", "CORE_CLK_SETUP_UNCERTAINTY_PS")


def modes(path, seen=()):
    """The mode entries of a configuration and of every file it includes."""
    if path in seen:
        sys.exit(f"{path}: included twice")
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    include = data.get("include", [])
    if isinstance(include, str):
        include = [include]
    found = list(data.get("mode", []))
    for name in include:
        found += modes(name, seen + (path,))
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    entries = modes(sys.argv[1])
    if not entries:
        sys.exit(f"{sys.argv[1]}: no mode entries")
    figures = set()
    for entry in entries:
        values = entry.get("vars", {})
        missing = [name for name in NAMES if name not in values]
        if missing:
            sys.exit(f"{sys.argv[1]}: mode {entry.get('name')} sets no {', '.join(missing)}")
        figures.add(tuple(float(values[name]) for name in NAMES))
    if len(figures) != 1:
        sys.exit(f"{sys.argv[1]}: the modes give different core_clk figures: {sorted(figures)}")
    print(" ".join(f"{value:g}" for value in figures.pop()))


if __name__ == "__main__":
    main()
