#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_cases.py : spare cell check on good and faulty layouts
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parents[2] / "scripts"
sys.path.insert(0, str(SCRIPTS))
from check_floorplan import read_settings  # noqa: E402
from check_spares import read_cluster, read_pin_directions  # noqa: E402


def recount(text, name):
    body = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    count = len(re.findall(r"^\s*- ", body.group(1), re.M))
    return re.sub(rf"^{name} \d+ ;", f"{name} {count} ;", text, count=1, flags=re.M)


def add_connections(text, net, connections):
    start = text.index("\nNETS ")
    return text[:start] + re.sub(rf"^(\s*- {re.escape(net)} )", lambda m: m.group(1) + " ".join(connections) + " ",
                                 text[start:], count=1, flags=re.M)


def net_of(text, connection):
    found = text.index(f"( {connection} )", text.index("\nNETS "))
    return text[text.rindex("\n    - ", 0, found):].split()[1]


# Pins of logic cells in the nets, by direction
def logic_pins(text, directions, way):
    masters = dict(re.findall(r"^\s*- (\S+) (\S+) ", text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")], re.M))
    for match in re.finditer(r"\( ((?!PIN |spare_)\S+) (\S+) \)", text[text.index("\nNETS "):]):
        if directions.get(masters.get(match.group(1)), {}).get(match.group(2)) == way:
            yield f"{match.group(1)} {match.group(2)}"


def remove_connection(text, connection):
    start = text.index("\nNETS ")
    return text[:start] + re.sub(rf"\( {re.escape(connection)} \) ?", "", text[start:], count=1)


# A spare gate as an ECO uses it: inputs moved from the tie net to logic
# nets, and the output on a net of its own to a load taken from its net
def use_gate(text, gate, pins, sources, load):
    inputs = [pin for pin, way in pins.items() if way == "INPUT"]
    output = next(pin for pin, way in pins.items() if way == "OUTPUT")
    for pin, source in zip(inputs, sources):
        text = remove_connection(text, f"{gate} {pin}")
        text = add_connections(text, net_of(text, source), [f"( {gate} {pin} )"])
    text = remove_connection(text, load)
    text = text.replace("END NETS", f"    - {gate}_{output.lower()} ( {gate} {output} ) ( {load} ) + USE SIGNAL ;\nEND NETS", 1)
    return recount(text, "NETS")


# Spares placed on the grid over the die, as the insertion stage would
def insert_spares(text, settings, directions):
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows, columns = int(settings["spare_rows"]), int(settings["spare_columns"])
    clock = net_of(text, f"PIN {settings['scan_core_clock']}")
    scan_enable = net_of(text, "PIN scan_en")
    components, nets, flops = [], [], []
    for row in range(rows):
        for column in range(columns):
            x = (die[0] + (die[2] - die[0]) * (2 * column + 1) // (2 * columns)) // 54 * 54
            y = (die[1] + (die[3] - die[1]) * (2 * row + 1) // (2 * rows)) // 270 * 270
            tie = [f"( spare_r{row}_c{column}_tie0 L )"]
            for kind, master, count in read_cluster(settings):
                for index in range(count):
                    name = f"spare_r{row}_c{column}_{kind}{'_' if kind[-1].isdigit() else ''}{index}"
                    status = "PLACED" if master.startswith("SDF") else "FIXED"
                    components.append(f"    - {name} {master} + SOURCE USER + {status} ( {x} {y} ) N ;")
                    x += 1080
                    if master.startswith("SDF"):
                        tie.append(f"( {name} D )")
                        flops.append(name)
                    elif not master.startswith("TIE"):
                        tie += [f"( {name} {pin} )" for pin, way in directions[master].items() if way == "INPUT"]
            nets.append(f"    - spare_r{row}_c{column}_tie {' '.join(tie)} + USE SIGNAL ;")
    for index, flop in enumerate(flops):
        nets.append(f"    - spare_scan_{index} ( {flop} QN ) ( {flops[(index + 1) % len(flops)]} SI ) + USE SIGNAL ;")
    text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS", 1)
    text = text.replace("END NETS", "\n".join(nets) + "\nEND NETS", 1)
    text = add_connections(text, clock, [f"( {flop} CLK )" for flop in flops])
    text = add_connections(text, scan_enable, [f"( {flop} SE )" for flop in flops])
    return recount(recount(text, "COMPONENTS"), "NETS")


def edit_component(text, name, master=None, status=None, shift=0):
    def edit(match):
        words = match.group(0).split(" ( ")
        head = words[0].split()
        head[2] = master or head[2]
        head[-1] = status or head[-1]
        x, rest = words[1].split(" ", 1)
        return match.group(1) + " ".join(head) + f" ( {int(x) + shift} {rest}"
    return re.sub(rf"^(\s*)- {name} .*$", edit, text, count=1, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description="Run the spare cell check on a layout and on faulty copies of it.")
    parser.add_argument("reference", type=Path, help="layout of the insertion stage, or a layout without spares")
    parser.add_argument("--final", type=Path, help="final layout, else the reference")
    parser.add_argument("--settings", type=Path, default=Path("flow/seqx_portrait/settings.tcl"))
    parser.add_argument("--allow-used", action="store_true", help="run the check with spares in use accepted")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
    lefs = sorted((platform / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef"))
    if not lefs:
        print(f"no cell LEF in {platform / 'lef'}")
        return 1
    directions = read_pin_directions(lefs)
    reference = args.reference.read_text()
    if "- spare_" not in reference:
        reference = insert_spares(reference, settings, directions)
    final = args.final.read_text() if args.final else reference
    if "- spare_" not in final:
        final = insert_spares(final, settings, directions)
    names = re.findall(r"^\s*- (spare_\S+) (\S+)", final, re.M)
    gate = next(name for name, master in names if master.startswith(("NAND", "NOR", "AO", "OA", "XOR")))
    other = next(master for _, master in names if master.startswith("INV"))
    flops = [name for name, master in names if master.startswith("SDF")]
    output = next(name for name, master in names if master.startswith("INV"))
    prefix = re.match(r"spare_r\d+_c\d+_", gate).group(0)
    last = f"spare_r{int(settings['spare_rows']) - 1}_c{int(settings['spare_columns']) - 1}_"
    stranger = re.search(r"^\s*- \S+ \( ((?!PIN|spare_)\S+ \S+) \)", final[final.index("\nNETS "):], re.M).group(1)
    scan_enable = net_of(final, "PIN scan_en")

    # One spare NAND2 and one spare flop wired into the logic
    nand = next(name for name, master in names if master.startswith("NAND2"))
    nand_pins = directions[dict(names)[nand]]
    sources = logic_pins(final, directions, "OUTPUT")
    first, second = next(sources), next(sources)
    load = next(logic_pins(final, directions, "INPUT"))
    wired = use_gate(final, nand, nand_pins, [first, second], load)
    allow_used = args.allow_used
    flop_wired = add_connections(remove_connection(final, f"{flops[0]} D"), net_of(final, first), [f"( {flops[0]} D )"])

    cases = [
        ("good", final, "PASS", ""),
        ("flop moved and sized", edit_component(final, flops[0], master="SDFHx2_ASAP7_75t_L", status="PLACED", shift=1080), "PASS", ""),
        ("gate moved", edit_component(final, gate, shift=540), "FAIL", "moved"),
        ("gate sized", edit_component(final, gate, master=other), "FAIL", "sized"),
        ("gate not fixed", edit_component(final, gate, status="PLACED"), "FAIL", "not FIXED"),
        ("gate output connected", add_connections(final, scan_enable, [f"( {output} Y )"]), "FAIL",
         f"{scan_enable}, which PIN scan_en also drives" if allow_used else f"{output} Y is connected"),
        ("gate input off the tie net", re.sub(rf"\( {gate} B \) ", "", final, count=1), "FAIL",
         f"{gate} B is open" if allow_used else f"{gate} B is on None"),
        ("gate used", wired, "PASS" if allow_used else "FAIL", "" if allow_used else f"{nand} A is on"),
        ("used gate moved", edit_component(wired, nand, shift=54), "FAIL", "moved"),
        ("used gate sized", edit_component(wired, nand, master="NAND2xp5_ASAP7_75t_L"), "FAIL", "sized"),
        ("used gate not fixed", edit_component(wired, nand, status="PLACED"), "FAIL", "not FIXED"),
        ("used gate missing", recount(recount(re.sub(rf"\( {nand} \S+ \) ?|^\s*- {nand} .*\n", "", wired, flags=re.M), "COMPONENTS"), "NETS"),
         "FAIL", f"lacks {nand.rsplit('_', 1)[1]}"),
        ("flop used", flop_wired, "PASS" if allow_used else "FAIL", "" if allow_used else f"{flops[0]} D is on"),
        ("tie net reaches a logic pin", add_connections(final, f"{prefix}tie", [f"( {stranger} )"]), "FAIL", "outside its cluster"),
        ("cluster missing", recount(recount(re.sub(rf"\( {last}\S+ \S+ \) |^\s*- {last}\S+ .*\n", "", final, flags=re.M), "COMPONENTS"), "NETS"),
         "FAIL", f"cluster {last[6:-1].replace('_', ' ')} is missing"),
        ("flop not a scan flop", edit_component(final, flops[1], master="DFFHQNx1_ASAP7_75t_L"), "FAIL", "not a scan flop"),
        ("flop scan input open", re.sub(rf"\( {flops[2]} SI \) ", "", final, count=1), "FAIL", f"{flops[2]} SI is unconnected"),
        ("nets section cut", final[:final.index("\nEND NETS")], "FAIL", "no NETS section"),
    ]

    failures = 0
    with tempfile.TemporaryDirectory() as work:
        (Path(work) / "reference.def").write_text(reference)
        for label, text, expected, message in cases + [("missing file", None, "FAIL", "is missing")]:
            path = Path(work) / "final.def"
            if text is None:
                path.unlink()
            else:
                path.write_text(text)
            result = subprocess.run([sys.executable, str(SCRIPTS / "check_spares.py"), str(path), "--reference",
                                     str(Path(work) / "reference.def"), "--settings", str(args.settings)]
                                    + ["--allow-used"] * allow_used, capture_output=True, text=True)
            lines = result.stdout.strip().splitlines()
            verdict = "PASS" if result.returncode == 0 and lines and lines[-1] == "spare cells: PASS" else "FAIL"
            shown = next((line for line in lines if line.startswith("FAIL:") and message in line), lines[-1] if lines else "")
            correct = verdict == expected and (not message or message in result.stdout)
            failures += not correct
            faults = sum(1 for line in lines if line.startswith("FAIL:"))
            print(f"{label:<30} {verdict:<5} {faults:>3} {'as expected' if correct else 'WRONG':<12} {shown}")
            if label == "good":
                print("\n".join(lines), end="\n\n")
            if allow_used and label in ("gate used", "flop used"):
                print("\n".join(line for line in lines if line.startswith(("used spares", "  spare_"))), end="\n\n")
    print("spare cases: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
