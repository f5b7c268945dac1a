#!/usr/bin/env python3
import argparse
import shutil
import sys
import tomllib
from pathlib import Path


def main(argv):
    parser = argparse.ArgumentParser(description="Write one copy of the RTL and bench per mutant.")
    parser.add_argument("table", help="TOML table of mutants")
    parser.add_argument("copy", help="patched copy whose rtl and tb are mutated")
    parser.add_argument("out", help="folder for base and one folder per mutant")
    args = parser.parse_args(argv)

    table = tomllib.loads(Path(args.table).read_text())
    target = table["file"]
    mutants = table.get("mutant", [])
    if not mutants:
        sys.exit(f"{args.table}: no mutant")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or "base" in names:
        sys.exit(f"{args.table}: mutant names must be distinct and not 'base'")

    source = Path(args.copy)
    original = (source / target).read_text()
    out = Path(args.out)
    for name in ["base"] + names:
        for folder in ("rtl", "tb"):
            shutil.copytree(source / folder, out / name / folder)

    # MUTATIONS
    # Each text must occur exactly once, so that a mutant never lands on a
    # line that the table did not mean.
    for mutant in mutants:
        found = original.count(mutant["text"])
        if found != 1:
            sys.exit(f"{args.table}: mutant {mutant['name']}: its text occurs {found} times "
                     f"in {source / target}")
        if mutant["mutation"] == mutant["text"]:
            sys.exit(f"{args.table}: mutant {mutant['name']} changes nothing")
        mutated = original.replace(mutant["text"], mutant["mutation"])
        (out / mutant["name"] / target).write_text(mutated)
        print(f"{mutant['name']}: {' '.join(mutant['text'].split())} -> "
              f"{' '.join(mutant['mutation'].split())}")

    (out / "mutants.txt").write_text("\n".join(names) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
