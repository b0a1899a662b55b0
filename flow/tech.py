#!/usr/bin/env python3
# ASAP7 technology set-up

import glob
import gzip
import os
import re
import shutil
import sys

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
output = sys.argv[1] if len(sys.argv) > 1 else "build/tech"

flavours = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
corners = ["SS", "FF", "TT"]
groups = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
macros = ["fakeram_256x128", "fakeram_256x64", "fakeram7_128x64", "fakeram7_256x34", "fakeram7_256x32"]


def log(message):
    print(f"tech: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def drive(cell):
    base = cell.split("_ASAP7")[0]
    found = re.search(r"x(p?\d+(?:p\d+)?)(?:f|DC)?$", base)
    if not found:
        raise SystemExit(f"tech: no drive strength in cell name {cell}")
    text = found.group(1)
    return float("0." + text[1:]) if text.startswith("p") else float(text.replace("p", "."))


def tcl_list(name, items):
    body = " \\\n    ".join(items)
    return f"set {name} [list \\\n    {body} \\\n]\n\n"


# Copy standard-cell views
os.makedirs(os.path.join(output, "lib"), exist_ok=True)
libs = {corner: [] for corner in corners}
cells = {}
for flavour, tag in flavours.items():
    for corner in corners:
        for group in groups:
            pattern = os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*")
            found = sorted(set(os.path.realpath(path) for path in glob.glob(pattern)))
            if len(found) != 1:
                raise SystemExit(f"tech: expected one Liberty file for {pattern}, found {len(found)}")
            text = read_text(found[0])
            name = f"asap7sc7p5t_{group}_{flavour}_{corner}.lib"
            with open(os.path.join(output, "lib", name), "w") as handle:
                handle.write(text)
            libs[corner].append(os.path.abspath(os.path.join(output, "lib", name)))
            for cell in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
                cells[cell] = (flavour, group)
log(f"{len(cells)} standard cells in {sum(len(v) for v in libs.values())} Liberty files")

# Sort cells by role
sub_unit = sorted(cell for cell in cells if drive(cell) < 1.0)
delay_cells = sorted(cell for cell in sub_unit if re.match(r"HB[1-4]xp67_", cell))
no_scan_twin = sorted(cell for cell in cells if re.match(r"DFF[HL]Qx4_", cell))
barred = sorted(set(sub_unit) - set(delay_cells)) + no_scan_twin
scan_flops = sorted(cell for cell in cells if cell.startswith("SDF"))
gates = sorted(cell for cell in cells if cell.startswith("ICG"))
latches = sorted(cell for cell in cells if re.match(r"D[HL]Lx", cell))
clock_buffers = sorted(cell for cell in cells if cells[cell][0] == "LVT" and re.match(r"BUFx(4|6f|8|10|12f|16f)_", cell))
clock_inverters = sorted(cell for cell in cells if cells[cell][0] == "LVT" and re.match(r"(INVx\d+|CKINVDCx\d+(p\d+)?)_", cell))
if len(delay_cells) != 12 or not clock_buffers or not scan_flops:
    raise SystemExit("tech: cell lists are incomplete")
log(f"{len(sub_unit)} sub-unit-drive cells, {len(delay_cells)} kept for hold repair")

# Copy macro views, with and without power groups
os.makedirs(os.path.join(output, "macro"), exist_ok=True)
macro_libs = []
macro_libs_no_power = []
macro_lefs = []
for macro in macros:
    text = read_text(os.path.join(platform, "lib", "NLDM", f"{macro}.lib"))
    full = os.path.abspath(os.path.join(output, "macro", f"{macro}.lib"))
    with open(full, "w") as handle:
        handle.write(text)
    macro_libs.append(full)

    # Remove internal_power groups by brace matching, then the leakage figure
    stripped = []
    position = 0
    removed = 0
    for match in re.finditer(r"internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        stripped.append(text[position:match.start()])
        position = index + 1
        removed += 1
    stripped.append(text[position:])
    text = "".join(stripped)
    text, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", text, flags=re.M)
    if removed == 0 or leakage != 1 or "internal_power" in text:
        raise SystemExit(f"tech: power groups of {macro} were not removed cleanly")
    no_power = os.path.abspath(os.path.join(output, "macro", f"{macro}.no_power.lib"))
    with open(no_power, "w") as handle:
        handle.write(text)
    macro_libs_no_power.append(no_power)

    lef = os.path.join(platform, "lef", f"{macro}.lef")
    if not os.path.exists(lef):
        raise SystemExit(f"tech: no LEF for {macro}")
    macro_lefs.append(lef)
    log(f"{macro}: {removed} internal_power groups and the leakage removed")

# Write wire RC from the platform's correlation values
layer_lines = []
signal_line = None
for line in read_text(os.path.join(platform, "setRC.tcl")).splitlines():
    if re.match(r"\s*set_layer_rc\s+-(layer\s+M[1-7]|via)\s", line):
        layer_lines.append(line.strip())
    found = re.match(r"\s*set_wire_rc\s+-signal\s+(.*)", line)
    if found:
        signal_line = f"set_wire_rc -signal {found.group(1).strip()}"
if len(layer_lines) != 15 or signal_line is None:
    raise SystemExit(f"tech: setRC.tcl gave {len(layer_lines)} layer lines, expected 15 and a signal estimate")
with open(os.path.join(output, "rc.tcl"), "w") as handle:
    handle.write("# Wire RC before extraction\n\n")
    handle.write("# Layer and via values\n")
    handle.write("\n".join(layer_lines) + "\n\n")
    handle.write("# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero\n")
    handle.write("set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10\n")
    handle.write("set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10\n\n")
    handle.write("# Signal estimate\n")
    handle.write(signal_line + "\n\n")
    handle.write("# Estimate clock wires on M5, where the tree is routed, not at the platform's 51 ohm/um\n")
    handle.write("set_wire_rc -clock -layer M5\n")

# Write the Tcl set-up
lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in flavours.values()]
with open(os.path.join(output, "cells.tcl"), "w") as handle:
    handle.write("# Generated from the ASAP7 platform\n\n")
    handle.write(f"set tech_lef {os.path.join(platform, 'lef', 'asap7_tech_1x_201209.lef')}\n")
    handle.write(f"set tracks_tcl {os.path.join(platform, 'openRoad', 'make_tracks.tcl')}\n\n")
    handle.write(tcl_list("cell_lefs", lefs))
    handle.write(tcl_list("macro_lefs", macro_lefs))
    for corner in corners:
        handle.write(tcl_list(f"libs_{corner}", libs[corner]))
    handle.write(tcl_list("macro_libs", macro_libs))
    handle.write(tcl_list("macro_libs_no_power", macro_libs_no_power))
    handle.write(tcl_list("macro_masters", macros))
    handle.write("# Sub-unit drive and flops without a scan twin, barred everywhere\n")
    handle.write(tcl_list("dont_use", barred))
    handle.write("# Delay cells, free for hold repair alone\n")
    handle.write(tcl_list("hold_cells", delay_cells))
    handle.write("# Barred in synthesis on top of dont_use\n")
    handle.write(tcl_list("synth_dont_use", delay_cells + scan_flops + gates + latches))
    handle.write(tcl_list("clock_buffers", clock_buffers))
    handle.write(tcl_list("clock_inverters", clock_inverters))
    handle.write(tcl_list("clock_gates", gates))
    handle.write(tcl_list("scan_flops", scan_flops))
    handle.write("set clock_root_buffer BUFx12f_ASAP7_75t_L\n")
    handle.write("set tie_high {TIEHIx1_ASAP7_75t_L H}\n")
    handle.write("set tie_low {TIELOx1_ASAP7_75t_L L}\n")
    handle.write("set tap_cell TAPCELL_ASAP7_75t_L\n")
    handle.write("set lockup_latch DLLx1_ASAP7_75t_L\n")
    handle.write("set place_site asap7sc7p5t\n")
    handle.write("set signal_layers M2-M7\n")
    handle.write("set clock_layers M4-M7\n")
    handle.write("set supply_layers {M8 M9}\n")

# Write plain lists for review
for name, items in [("dont_use.txt", barred), ("hold_cells.txt", delay_cells),
                    ("clock_buffers.txt", clock_buffers + clock_inverters + gates)]:
    with open(os.path.join(output, name), "w") as handle:
        handle.write("\n".join(items) + "\n")
log(f"wrote {output}/cells.tcl, rc.tcl and the cell lists")
