#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Each macro clock pin and the wrapper net that must enable its gate.
CLOCK_PINS = {
    "fakeram": {"clk": "macro_ce"},
    "fakeregfile": {"wclk": "macro_we", "rclk": "macro_re"},
}
GATE = "det_cg"


def fail(message):
    print(f"FAIL: {message}")
    print("macro gate check FAILED")
    return 1


def pin_table(master):
    for family, pins in CLOCK_PINS.items():
        if master.startswith(family + "_"):
            return pins
    return None


def find_wrappers(folder, files, masters):
    """Modules whose source instantiates a macro, found in the text."""
    wrappers = {}
    for file in files:
        text = (folder / file).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = [(match.start(), match.group(1)) for match in re.finditer(r"\bmodule\s+(\w+)", text)]
        for master in masters:
            for match in re.finditer(rf"\b{master}\s+(?:#\s*\(.*?\)\s*)?\w+\s*\(", text, flags=re.S):
                owners = [name for start, name in modules if start < match.start()]
                if owners:
                    wrappers.setdefault(owners[-1], set()).add(master)
    return wrappers


def elaborate(folder, design, wrappers, masters, platform, work):
    """Wrappers alone, with det_cg kept as a module and the kit cells as blackboxes."""
    libraries = sorted(platform.glob("lib/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib"))
    if not libraries:
        raise RuntimeError(f"no sequential cell library under {platform}/lib")
    libraries += [platform / "lib" / f"{master}.lib" for master in masters]
    missing = [str(library) for library in libraries if not library.is_file()]
    if missing:
        raise RuntimeError(f"libraries missing: {' '.join(missing)}")

    commands = [f"read_liberty -lib {library}" for library in libraries]
    slang = ["read_slang", "--keep-hierarchy"]
    for folder_name in design.get("inc", []):
        slang += ["-I", str(folder / folder_name)]
    for wrapper in sorted(wrappers):
        slang += ["--top", wrapper]
    slang += [str(folder / file) for file in design["files"]]
    commands.append(" ".join(slang))
    netlist = work / "wrappers.json"
    commands.append(f"write_json {netlist}")

    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not netlist.is_file():
        lines = log.read_text().splitlines() if log.is_file() else []
        lines = [line for line in lines if re.search(r"error", line, re.I)] or lines[-5:]
        lines = list(dict.fromkeys(lines + (result.stdout + result.stderr).strip().splitlines()))
        raise RuntimeError("yosys could not elaborate the wrappers:\n  " + "\n  ".join(lines[-15:]))
    return json.loads(netlist.read_text())


def net_name(module, bits):
    if all(bit in ("0", "1", "x", "z") for bit in bits):
        return f"{len(bits)}'b" + "".join(reversed(bits))
    names = [name for name, net in module["netnames"].items() if net["bits"] == bits]
    public = [name for name in names if not name.startswith("$")]
    if public:
        return sorted(public, key=len)[0]
    return "an unnamed net"


def gate_body(design, gate_type):
    """The det_cg must pass its four ports straight to one kit ICG cell."""
    module = design["modules"].get(gate_type)
    if module is None:
        return "its module is missing"
    cells = list(module["cells"].values())
    if len(cells) != 1 or not cells[0]["type"].startswith("ICG"):
        return f"holds {', '.join(cell['type'] for cell in cells) or 'no cell'}, not one ICG"
    connections = cells[0]["connections"]
    ports = module["ports"]
    for cell_pin, port in (("CLK", "clk"), ("ENA", "en"), ("SE", "scan_en"), ("GCLK", "gclk")):
        if port not in ports or connections.get(cell_pin) != ports[port]["bits"]:
            return f"{cells[0]['type']}.{cell_pin} is not its port {port}"
    return None


def check_pin(design, wrapper, macro, master, pin, enable):
    module = design["modules"][wrapper]
    cell = module["cells"][macro]
    ports = module["ports"]
    bits = cell["connections"].get(pin)
    if bits is None:
        return None, [f"{master} has no pin {pin}"]
    if len(bits) != 1 or bits[0] in ("0", "1", "x", "z"):
        return None, [f"pin is tied to {net_name(module, bits)}"]
    bit = bits[0]

    # DRIVERS AND LOADS
    drivers = []
    loads = []
    for name, port in ports.items():
        if bit in port["bits"]:
            (drivers if port["direction"] == "input" else loads).append(("port", name))
    for name, other in module["cells"].items():
        directions = other.get("port_directions", {})
        for other_pin, other_bits in other["connections"].items():
            if bit in other_bits:
                target = drivers if directions.get(other_pin) == "output" else loads
                target.append((name, other_pin))

    if len(drivers) != 1:
        return None, [f"net {net_name(module, bits)} has {len(drivers)} drivers"]
    gate, gate_pin = drivers[0]
    if gate == "port":
        return None, [f"driven by the wrapper port {gate_pin}, not by a {GATE}"]
    gate_cell = module["cells"][gate]
    gate_type = gate_cell["type"]
    if not (gate_type == GATE or gate_type.startswith(GATE + "$")) or gate_pin != "gclk":
        return None, [f"driven by {gate}.{gate_pin} ({gate_type.split('$' + wrapper)[0]}), not by a {GATE}"]

    # GATE PINS
    problems = []
    connections = gate_cell["connections"]
    expected = module["netnames"].get(enable)
    if expected is None:
        problems.append(f"the wrapper has no net {enable}")
    elif connections.get("en") != expected["bits"]:
        problems.append(f"en is {net_name(module, connections.get('en', []))}, not {enable}")
    for gate_port, wrapper_port in (("scan_en", "test_mode"), ("clk", "clk")):
        if wrapper_port not in ports:
            problems.append(f"the wrapper has no port {wrapper_port}")
        elif connections.get(gate_port) != ports[wrapper_port]["bits"]:
            problems.append(f"{gate_port} is {net_name(module, connections.get(gate_port, []))}, "
                            f"not {wrapper_port}")
    others = [f"{name}.{load_pin}" for name, load_pin in loads if (name, load_pin) != (macro, pin)]
    if others:
        problems.append(f"gclk also drives {', '.join(others)}")
    body = gate_body(design, gate_type)
    if body:
        problems.append(f"{GATE} {body}")
    return gate, problems


def main(argv):
    parser = argparse.ArgumentParser(description="Check the clock gate on every macro clock pin.")
    parser.add_argument("folder", help="copy whose rtl/ is checked")
    parser.add_argument("--design", help="design.json with the file list (the folder's own by default)")
    parser.add_argument("--platform", default=str(ROOT / "build/platform"), help="platform folder")
    args = parser.parse_args(argv)

    folder = Path(args.folder)
    design_file = Path(args.design) if args.design else folder / "design.json"
    try:
        design = json.loads(design_file.read_text())
        files = design["files"]
        masters = design["macros"]
    except (OSError, ValueError, KeyError) as error:
        return fail(f"cannot read the file list and macros from {design_file}: {error}")
    unknown = [master for master in masters if pin_table(master) is None]
    if not masters or unknown:
        return fail(f"no clock pins known for macros {' '.join(unknown) or '(none listed)'}")

    try:
        wrappers = find_wrappers(folder, files, masters)
    except OSError as error:
        return fail(f"cannot read the RTL: {error}")
    if not wrappers:
        return fail(f"no module in {folder} instantiates {' '.join(masters)}")
    unwrapped = [master for master in masters if not any(master in used for used in wrappers.values())]
    if unwrapped:
        return fail(f"no wrapper instantiates {' '.join(unwrapped)}")

    with tempfile.TemporaryDirectory(prefix="macro_gates.") as work:
        try:
            netlist = elaborate(folder, design, wrappers, masters, Path(args.platform), Path(work))
        except (RuntimeError, OSError, ValueError, subprocess.TimeoutExpired) as error:
            return fail(str(error))

    # PINS
    checked = 0
    passed = 0
    for wrapper in sorted(wrappers):
        module = netlist["modules"].get(wrapper)
        if module is None:
            return fail(f"{wrapper} is missing from the elaborated netlist")
        macros = [(name, cell["type"]) for name, cell in sorted(module["cells"].items())
                  if cell["type"] in masters]
        if not macros:
            return fail(f"{wrapper} holds no macro after elaboration")
        for macro, master in macros:
            for pin, enable in pin_table(master).items():
                checked += 1
                gate, problems = check_pin(netlist, wrapper, macro, master, pin, enable)
                where = f"{wrapper} {macro}.{pin}"
                if problems:
                    print(f"{where}: MISS {gate or '-'}: {'; '.join(problems)}")
                else:
                    passed += 1
                    print(f"{where}: {gate} (en {enable}, scan_en test_mode, clk clk, no other load)")

    print(f"macro gate check: {passed} of {checked} macro clock pins gated as planned")
    if checked == 0 or passed != checked:
        print("macro gate check FAILED")
        return 1
    print("macro gate check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
