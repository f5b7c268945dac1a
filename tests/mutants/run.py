#!/usr/bin/env python3
import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# The C++ is built without optimization: about a minute per build, against
# five with the default flags, for a run that takes seconds.
VERILATOR = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "--top-module", "det_slice_tb", "-j", "3", "--build-jobs", "3",
             "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
GATE_CHECK = ROOT / "scripts" / "check_macro_gates.py"


def write_copies(table, out):
    mutants = table.get("mutant", [])
    if not mutants:
        sys.exit("mutants: the table holds no mutant")
    names = [mutant["name"] for mutant in mutants]
    if len(set(names)) != len(names) or "base" in names:
        sys.exit("mutants: names must be distinct and not 'base'")
    for name in ["base"] + names:
        for folder in ("rtl", "tb"):
            shutil.copytree(ROOT / folder, out / name / folder)

    # Each text must occur exactly once in its file, so that a mutant never
    # lands on a line that the table did not mean.
    for mutant in mutants:
        original = (ROOT / mutant["file"]).read_text()
        found = original.count(mutant["text"])
        if found != 1:
            sys.exit(f"mutants: {mutant['name']}: its text occurs {found} times in {mutant['file']}")
        if mutant["mutation"] == mutant["text"]:
            sys.exit(f"mutants: {mutant['name']} changes nothing")
        (out / mutant["name"] / mutant["file"]).write_text(original.replace(mutant["text"], mutant["mutation"]))
    return names


def bench(folder, files, runs):
    """Build the copy once and play each run in turn; the first run that fails kills it."""
    sources = [str(folder / file) for file in files]
    sources += sorted(str(path) for path in (folder / "tb" / "cells").glob("ICG*.sv"))
    sources += sorted(str(path) for path in (folder / "tb" / "macros").glob("*.sv"))
    sources.append(str(folder / "tb" / "det_slice_tb.sv"))
    with open(folder / "build.log", "w") as log:
        built = subprocess.run(VERILATOR + ["-Mdir", str(folder / "obj"), "-o", "sim"] + sources,
                               stdout=log, stderr=subprocess.STDOUT, timeout=1800, cwd=ROOT)
    if built.returncode != 0:
        return "no build"
    for number, run in enumerate(runs):
        log_path = folder / f"run{number}.log"
        try:
            with open(log_path, "w") as log:
                status = subprocess.run([str(folder / "obj" / "sim")] + run, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=600, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            return f"failed in {run[0]}, time-out"
        lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
        text = "\n".join(lines)
        if status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text:
            continue
        first = next((line for line in lines if line.startswith("ERROR") or "%Error" in line),
                     lines[-1] if lines else "")
        return f"failed in {run[0]} (exit {status}), {first}"
    return "passed"


def structure(folder):
    result = subprocess.run([sys.executable, str(GATE_CHECK), str(folder), "--design", str(ROOT / "design.json")],
                            capture_output=True, text=True, cwd=ROOT)
    (folder / "gate_check.log").write_text(result.stdout + result.stderr)
    if result.returncode == 0 and "macro gate check passed" in result.stdout:
        return "passed"
    if "macro gate check FAILED" in result.stdout:
        miss = next((line for line in result.stdout.splitlines() if "MISS" in line or line.startswith("FAIL:")), "")
        return f"failed, {miss}"
    return "stopped"


def main(argv):
    parser = argparse.ArgumentParser(description="Run the bench on one copy of the RTL per hand-written mutant.")
    parser.add_argument("table", help="TOML table of mutants")
    parser.add_argument("out", help="folder for the copies")
    parser.add_argument("--test", action="append",
                        help="bench run, as the bench's +test= list; repeat for more runs (default: fullscale)")
    parser.add_argument("--structure", action="store_true",
                        help="check the macro gates of each mutant that the bench passes")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args(argv)

    if shutil.which("verilator") is None:
        sys.exit("mutants: verilator not found")
    table = tomllib.loads(Path(args.table).read_text())
    files = json.loads((ROOT / "design.json").read_text())["files"]
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    names = write_copies(table, out)
    run = [[f"+test={test}", "+period_ns=1.0"] for test in (args.test or ["fullscale"])]

    base = bench(out / "base", files, run)
    print(f"mutants: base {base}", flush=True)
    if base != "passed":
        sys.exit("mutants: the unmutated run does not pass")
    if args.structure:
        verdict = structure(out / "base")
        print(f"mutants: base structure {verdict}", flush=True)
        if verdict != "passed":
            sys.exit("mutants: the gate check does not pass on the unmutated copy")

    with ThreadPoolExecutor(max_workers=args.workers) as pool:
        verdicts = dict(zip(names, pool.map(lambda name: bench(out / name, files, run), names)))

    survived = []
    stopped = []
    by_bench = 0
    by_structure = 0
    for name in names:
        verdict = verdicts[name]
        if verdict == "no build":
            stopped.append(name)
            print(f"mutants: {name} does not build")
        elif verdict != "passed":
            by_bench += 1
            print(f"mutants: {name} killed by the bench, {verdict}")
        elif not args.structure:
            survived.append(name)
            print(f"mutants: {name} survived")
        else:
            check = structure(out / name)
            if check == "passed":
                survived.append(name)
                print(f"mutants: {name} survived the bench and the gate check")
            elif check == "stopped":
                stopped.append(name)
                print(f"mutants: the gate check stopped on {name}")
            else:
                by_structure += 1
                print(f"mutants: {name} killed by the gate check, {check}")

    print(f"mutants: {by_bench + by_structure} of {len(names)} killed, {by_bench} by the bench, "
          f"{by_structure} by the gate check")
    if stopped:
        print(f"mutants: no verdict for {' '.join(stopped)}")
    if survived:
        print(f"mutants: survived: {' '.join(survived)}")
    return 1 if survived or stopped else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
