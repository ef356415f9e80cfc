#!/usr/bin/env python3
# usage: unit_cells.py BUILD_FOLDER OUTPUT_RST [FLAT_SYNTH_STAT]

import json
import os
import re
import subprocess
import sys

root = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
build = os.path.abspath(sys.argv[1])
output = os.path.abspath(sys.argv[2])
os.makedirs(build, exist_ok=True)

with open(os.path.join(root, "design.json")) as handle:
    design = json.load(handle)
top = design["top"]
files = [os.path.join(root, name) for name in design["files"]]
macros = design["macros"]


def setting(name, makefile="config.mk"):
    with open(os.path.join(root, "flow", makefile)) as handle:
        for line in handle:
            match = re.match(r"(?:export\s+)?%s\s*=\s*(.*)" % name, line)
            if match:
                return match.group(1).split()
    sys.exit("unit_cells: %s not found in flow/%s" % (name, makefile))


# liberty of the flow's corner and threshold voltages
flow_home = os.environ.get("FLOW_HOME")
if not flow_home:
    sys.exit("unit_cells: FLOW_HOME is not set")
platform = os.path.join(flow_home, "platforms", "asap7")
library = os.path.join(platform, "lib", "NLDM")
corner = {"WC": "SS", "TC": "TT", "BC": "FF"}[setting("CORNER")[0]]
threshold_tags = [name[:-2] for name in setting("ASAP7_USE_VT")]
primary = threshold_tags[0]

liberty = []
for tag in threshold_tags:
    liberty += [
        "%s/asap7sc7p5t_AO_%sVT_%s_nldm_211120.lib.gz" % (library, tag, corner),
        "%s/asap7sc7p5t_INVBUF_%sVT_%s_nldm_220122.lib.gz" % (library, tag, corner),
        "%s/asap7sc7p5t_OA_%sVT_%s_nldm_211120.lib.gz" % (library, tag, corner),
        "%s/asap7sc7p5t_SEQ_%sVT_%s_nldm_220123.lib" % (library, tag, corner),
        "%s/asap7sc7p5t_SIMPLE_%sVT_%s_nldm_211120.lib.gz" % (library, tag, corner),
    ]
liberty += ["%s/%s.lib" % (library, name) for name in macros]
for path in liberty:
    if not os.path.exists(path):
        sys.exit("unit_cells: missing Liberty file %s" % path)

dont_use = setting("DONT_USE_CELLS", "flow.mk")

# synthesis script
liberty_arguments = " ".join("-liberty %s" % path for path in liberty)
dont_use_arguments = " ".join("-dont_use %s" % cell for cell in dont_use)
period_ps = int(round(design["clocks"][0]["period_ns"] * 1000))
constraints = os.path.join(build, "abc.constr")
with open(constraints, "w") as handle:
    handle.write("set_driving_cell BUFx2_ASAP7_75t_%s\nset_load 3.898\n" % primary)

slang = ["-D SYNTHESIS", "--keep-hierarchy", "--compat=vcs", "--ignore-assertions", "--top", top]
slang += ["--blackboxed-module %s" % name for name in macros]

commands = ["read_liberty -overwrite -setattr liberty_cell -lib %s" % path for path in liberty]
commands += [
    "read_slang %s %s" % (" ".join(slang), " ".join(files)),
    "setattr -unset init",
    "hierarchy -check -top %s" % top,
]
commands += [
    "setattr -mod -set keep_hierarchy 1 %s/c:* %%M" % top,
    "synth -top %s -flatten -extra-map %s/platforms/common/lcu_kogge_stone.v -noabc" % (top, flow_home),
    "chformal -remove",
    "opt -purge",
    "dfflibmap %s %s" % (liberty_arguments, dont_use_arguments),
    "opt",
    "setundef -zero",
    "abc -script %s/scripts/abc_speed.script %s %s -constr %s -D %d"
    % (flow_home, liberty_arguments, dont_use_arguments, constraints, period_ps),
    "splitnets",
    "opt_clean -purge",
    "hilomap -singleton -hicell TIEHIx1_ASAP7_75t_%s H -locell TIELOx1_ASAP7_75t_%s L" % (primary, primary),
    "tee -o %s/stat.json stat -json %s" % (build, liberty_arguments),
    "write_verilog -noattr %s/units.v" % build,
]
script = os.path.join(build, "units.ys")
with open(script, "w") as handle:
    handle.write("\n".join(commands) + "\n")

log = os.path.join(build, "yosys.log")
result = subprocess.run(["yosys", "-q", "-l", log, "-s", script])
if result.returncode != 0:
    sys.exit("unit_cells: yosys failed, see %s" % log)

# counts
with open(os.path.join(build, "stat.json")) as handle:
    text = handle.read()
stat = json.loads(text[text.index("{"):])
modules = stat["modules"]


def module_key(name):
    return name[1:] if name.startswith("\\") else name


module_names = {module_key(key) for key in modules}


def classify(cell):
    if cell in macros:
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "flops"
    return "logic"


def counts(name):
    totals = {"flops": 0, "clock gates": 0, "logic": 0, "macros": 0}
    for cell, number in modules[name]["num_cells_by_type"].items():
        if module_key(cell) not in module_names:
            totals[classify(module_key(cell))] += number
    return totals


# instances of the units in the top netlist
netlist = open(os.path.join(build, "units.v")).read()
top_key = next(key for key in modules if module_key(key) == top)
top_body = re.search(r"module\s+\\?%s\b.*?endmodule" % re.escape(top), netlist, re.S).group(0)
rows = []
for key in sorted(modules):
    if key == top_key:
        continue
    module = module_key(key)
    pattern = r"^\s*\\?%s\s+(\\\S+|\w+)\s*\(" % re.escape(module)
    for instance in re.findall(pattern, top_body, re.M):
        rows.append(("``%s``" % instance.lstrip("\\"), "``%s``" % module.split("$")[0], counts(key)))

# data-flow order, as the top instantiates the units
top_file = next(path for path in files if re.search(r"^\s*module\s+%s\b" % top, open(path).read(), re.M))
top_text = open(top_file).read()
rows.sort(key=lambda row: (top_text.find(row[0].strip("`").split(".")[-1]), row[0]))
rows.append(("top level", "``%s``" % top, counts(top_key)))
rows.append(("total", "", {kind: sum(row[2][kind] for row in rows) for kind in rows[0][2]}))
total = rows[-1][2]

commit = subprocess.run(["git", "-C", root, "log", "-1", "--format=%h", "--", "rtl"],
                        capture_output=True, text=True).stdout.strip()
head = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"],
                      capture_output=True, text=True).stdout.strip()

print("%-28s %-24s %7s %7s %8s %7s" % ("instance", "module", "flops", "gates", "logic", "cells"))
for instance, module, number in rows:
    cells = number["flops"] + number["clock gates"] + number["logic"]
    print("%-28s %-24s %7d %7d %8d %7d" % (instance.strip("`"), module.strip("`"), number["flops"], number["clock gates"], number["logic"], cells))

# flat synthesis count of the flow, macros excluded
flat = None
if len(sys.argv) > 3 and os.path.exists(sys.argv[3]):
    text = open(sys.argv[3]).read()
    match = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
    if match:
        flat = int(match.group(1))
        for name in macros:
            macro = re.search(r"^\s*(\d+)\s+\S+\s+%s$" % name, text, re.M)
            flat -= int(macro.group(1)) if macro else 0
        flat_flops = sum(int(number) for number, cell in re.findall(r"^\s*(\d+)\s+\S+\s+(\S+)$", text, re.M)
                         if classify(cell) == "flops")
standard = total["flops"] + total["clock gates"] + total["logic"]

# table
lines = [
    "Cell count by unit",
    "==================",
    "",
    "This file is generated by flow/scripts/unit_cells.py (``make unit-cells``) at commit %s," % head,
    "from the RTL last changed in commit %s. The script synthesizes the RTL of design.json with" % commit,
    "Yosys onto the Liberty of the flow's synthesis (%s, %s, with its don't-use list)," % (corner, " ".join(setting("ASAP7_USE_VT"))),
    "keeps each unit that the top instantiates as a module of its own, and counts the mapped cells",
    "of each unit instance. The %d macros are not counted." % total["macros"],
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "",
    "   * - Instance",
    "     - Module",
    "     - Flops",
    "     - Clock gates",
    "     - Logic cells",
    "     - Standard cells",
]
for instance, module, number in rows:
    cells = number["flops"] + number["clock gates"] + number["logic"]
    lines += [
        "   * - %s" % instance,
        "     - %s" % module if module else "     -",
        "     - {:,}".format(number["flops"]),
        "     - {:,}".format(number["clock gates"]),
        "     - {:,}".format(number["logic"]),
        "     - {:,}".format(cells),
    ]
if flat:
    lines += [
        "",
        "The flow's flat synthesis netlist has {:,} standard cells and {:,} flops. The total here is".format(flat, flat_flops),
        "{:.1f}% {} it, with {:,} flops, because no optimization crosses a unit's ports here and ABC".format(
            abs(100.0 * (standard - flat) / flat), "above" if standard >= flat else "below", total["flops"]),
        "maps each unit on its own.",
    ]
with open(output, "w") as handle:
    handle.write("\n".join(lines) + "\n")
